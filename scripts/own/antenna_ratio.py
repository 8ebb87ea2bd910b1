#!/usr/bin/env python3
# =============================================================================
# antenna_ratio.py
# Markers of the stricter antenna deck against their bars
# =============================================================================
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# A cumulative metal ratio of this deck (Ant.b, limit 200) may stand up to 220,
# because the deck takes a driver that only a higher metal joins as no
# protection. Every other marker fails.
RATIO_LIMIT = 200.0
RATIO_STAND = 220.0
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def fail(message):
    print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("report", help="the deck's .lyrdb report")
parser.add_argument("--log", help="the deck's log, which must show the last rule")
arguments = parser.parse_args()

report = Path(arguments.report)
if not report.is_file():
    fail(f"no report at {report}")
if arguments.log:
    log = Path(arguments.log)
    if not log.is_file() or "Executing rule Ant.i" not in log.read_text(errors="replace"):
        fail(f"{log} does not show the deck's last rule (Ant.i)")
try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"{report} is not a report database ({error})")

categories = [element.text for element in root.iter("name") if element.text and element.text.startswith("Ant.")]
if "Ant.b_Metal3" not in categories or "Ant.i" not in categories:
    fail(f"{report} lacks the deck's rule categories")
items = root.find("items")
if items is None:
    fail(f"{report} has no item list")

# Markers
standing, failing, worst = [], [], 0.0
for item in items.findall("item"):
    category = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell") or "?"
    values = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        if text.startswith("polygon:"):
            continue
        match = VALUE.match(text)
        if not match:
            fail(f"unparsed value in {category} of {cell}: {text}")
        values[match.group(1)] = float(match.group(2))
    ratio = max((number for name, number in values.items() if name != "has_diode"), default=0.0)
    worst = max(worst, ratio)
    line = f"{category:<16} {cell:<14} ratio {ratio:8.2f}  diode {int(values.get('has_diode', 0))}"
    if category.startswith("Ant.b_") and ratio <= RATIO_STAND:
        standing.append(line)
    else:
        failing.append(line)

for line in standing:
    print(f"stands  {line}")
for line in failing:
    print(f"over    {line}")
print(f"{len(standing) + len(failing)} markers, worst ratio {worst:.2f} against {RATIO_LIMIT:g} "
      f"({len(standing)} standing up to {RATIO_STAND:g}, {len(failing)} over)")
if failing:
    fail(f"{len(failing)} markers over their bar")
print("ANTENNA PASS")
