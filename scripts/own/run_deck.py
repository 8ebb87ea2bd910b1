#!/usr/bin/env python3
# =============================================================================
# run_deck.py
# One of the sign-off's own KLayout decks on a GDS, outside the sign-off
# =============================================================================
# Runs the deck as the sign-off does, with $input, $top_cell and $report set,
# and fails on any marker, on a KLayout error, and on a report that is
# missing, unreadable or lists none of the deck's rules.
import argparse
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path


def fail(message):
    print(f"DECK FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("deck", help="the KLayout deck")
parser.add_argument("gds")
parser.add_argument("top", help="the top cell")
parser.add_argument("work", help="folder for the report and log")
parser.add_argument("--rule", action="append", required=True,
                    help="a rule the deck must report, markers or none; may be repeated")
arguments = parser.parse_args()

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
report = work / (Path(arguments.deck).stem + ".lyrdb")
log = work / (Path(arguments.deck).stem + ".log")
report.unlink(missing_ok=True)
if not Path(arguments.gds).is_file():
    fail(f"no GDS {arguments.gds}")

with open(log, "w") as log_file:
    status = subprocess.run(["klayout", "-b", "-r", arguments.deck, "-rd", f"input={Path(arguments.gds).resolve()}",
                             "-rd", f"top_cell={arguments.top}", "-rd", f"report={report.resolve()}"],
                            stdout=log_file, stderr=subprocess.STDOUT).returncode
if status != 0:
    fail(f"KLayout exited with {status}, see {log}")
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"no readable report {report}: {error}")

categories = {element.findtext("name") for element in root.findall("categories/category")}
missing = [rule for rule in arguments.rule if rule not in categories]
if missing:
    fail(f"the report lists no rule {', '.join(missing)}")

counts = {}
for item in root.iter("item"):
    rule = item.findtext("category", "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
    if counts[rule] <= 5:
        print(f"marker {rule}: {item.findtext('values/value', '').strip()}")
for rule in sorted(categories):
    print(f"{rule:12s} {counts.get(rule, 0)} markers")
if counts:
    fail(", ".join(f"{rule}: {count} markers" for rule, count in sorted(counts.items())))
print(f"deck {Path(arguments.deck).name}: no marker in {arguments.top}")
