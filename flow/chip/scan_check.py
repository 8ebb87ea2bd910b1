# =============================================================================
# scan_check.py
# Traces the chip scan chains against their description
# =============================================================================
import json
import re
import sys

import odb

database_path, chains_path = sys.argv[1], sys.argv[2]
lane_chains_path = "build/lane/scan_chains.json"
lane_netlist = "build/lane/synth.v"

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
description = json.load(open(chains_path))
errors = []


def plain(name):
    return name.replace("\\", "")


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_buf_") or name.startswith("sg13g2_dlygate")


def sinks(net):
    """Input pins behind a net, through any buffers that repair added."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            out = inst.findITerm("X").getNet()
            if out is not None:
                found += sinks(out)
        else:
            found.append(iterm)
    for bterm in net.getBTerms():
        found.append(bterm)
    return found


def source(iterm):
    """Driver of an input pin, back through any buffers."""
    net = iterm.getNet()
    if net is None:
        return None
    for driver in net.getITerms():
        if driver.isOutputSignal():
            inst = driver.getInst()
            if is_buffer(inst):
                return source(inst.findITerm("A"))
            return driver
    return None


def term_name(term):
    if isinstance(term, odb.dbBTerm):
        return "port " + term.getName()
    return plain(term.getInst().getName()) + "/" + term.getMTerm().getName()


# Scan enable
# -----------
enable_pad = block.findInst("pad_scan_en").findITerm("p2c")
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
plain_flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_df", inst.getMaster().getName())]
for inst in plain_flops:
    errors.append(f"{plain(inst.getName())} is not a scan flop")
for inst in flops + [i for i in block.getInsts() if i.getMaster().getName() == "sg13g2_slgcp_1"]:
    driver = source(inst.findITerm("SCE"))
    if driver is None or driver.getInst().getName() != "pad_scan_en":
        errors.append(f"{plain(inst.getName())}/SCE is not driven from scan_en")

# Chains
# ------
if description.get("level") != "chip" or len(description["chains"]) != 6:
    errors.append("the description does not hold six chip chains")

lane_length = None
try:
    lane = json.load(open(lane_chains_path))
    lane_length = {chain["name"]: len(chain["cells"]) for chain in lane["chains"]}
    length_note = f"lane chains from {lane_chains_path}"
except (OSError, KeyError, ValueError):
    lane_flops = len(re.findall(r"^\s*sg13g2_s?dfr\w*\s", open(lane_netlist).read(), re.M))
    length_note = f"lane chains taken as half of the {lane_flops} flops in {lane_netlist}"

seen = set()
lengths = {}
for index, chain in enumerate(description["chains"]):
    name = chain["name"]
    cells = chain["cells"]
    lane_name, ports = chain["lane_segment"].split(" ")
    lane_in, lane_out = ports.split("->")

    # Pad, flops, lockup and lane entry in shift order
    net = block.findInst(f"pad_{chain['scan_in'].replace('[', '_').rstrip(']')}").findITerm("p2c").getNet()
    expected = cells + chain["lockups"]
    for position, cell in enumerate(expected):
        targets = [t for t in sinks(net) if isinstance(t, odb.dbITerm)
                   and t.getMTerm().getName() in ("SCD", "D")
                   and t.getInst().getMaster().getName() in ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_dllrq_1")
                   and (t.getMTerm().getName() == "SCD" or t.getInst().getMaster().getName() == "sg13g2_dllrq_1")]
        names = [plain(t.getInst().getName()) for t in targets]
        if names != [cell]:
            errors.append(f"{name}: position {position} expects {cell}, the net {plain(net.getName())} reaches {names}")
            break
        seen.add(cell)
        net = targets[0].getInst().findITerm("Q").getNet()
    else:
        entry = [t for t in sinks(net) if isinstance(t, odb.dbITerm) and t.getInst().getMaster().getName() == "demod_lane"]
        if [term_name(t) for t in entry] != [f"{lane_name}/{lane_in}"]:
            errors.append(f"{name}: the lockup reaches {[term_name(t) for t in entry]}, not {lane_name}/{lane_in}")

    # Lane exit to the pad
    exit_term = block.findInst(lane_name)
    pad = block.findInst(f"pad_{chain['scan_out'].replace('[', '_').rstrip(']')}")
    reached = False
    if exit_term is not None and pad is not None:
        for mux in sinks(exit_term.findITerm(lane_out).getNet()):
            inst = mux.getInst() if isinstance(mux, odb.dbITerm) else None
            if inst is not None and inst.getMaster().getName().startswith("sg13g2_mux2") and mux.getMTerm().getName() == "A1":
                driver = source(pad.findITerm("c2p"))
                select = source(inst.findITerm("S"))
                reached = (driver is not None and driver.getInst() == inst
                           and select is not None and select.getInst().getName() == "pad_test_mode")
    if not reached:
        errors.append(f"{name}: {lane_name}/{lane_out} does not reach {chain['scan_out']} through a test_mode mux")

    if cells and cells[-1].endswith(".u_stage1"):
        errors.append(f"{name}: the chip segment ends on the synchronizer stage {cells[-1]}")

    if lane_length is not None:
        lane_chain = f"chain{lane_in[-2]}"
        if lane_chain not in lane_length:
            errors.append(f"{name}: {lane_chains_path} has no {lane_chain}")
        lengths[name] = len(cells) + lane_length.get(lane_chain, 0)
    else:
        lengths[name] = len(cells) + lane_flops // 2

missing = {plain(inst.getName()) for inst in flops} - seen
if missing:
    errors.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[:3]}")

if lengths:
    longest, shortest = max(lengths.values()), min(lengths.values())
    if longest > 1.10 * shortest:
        errors.append(f"chain lengths {shortest} to {longest} differ by more than 10%")

for name, length in lengths.items():
    print(f"{name:8s} {length:6d} flops")
print(length_note)
for error in errors:
    print("error:", error)
print(f"scan check of {database_path}: {'FAIL' if errors else 'PASS'}")
sys.exit(1 if errors else 0)
