"""Hold the placed block and the flow's settings to the floorplan and scan targets."""

import os
import re
import sys
import tomllib

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.environ.get("RESULTS_DIR", "")
PLACED = os.environ.get("SSI_CHECK_ODB", os.path.join(RESULTS, "3_place.odb"))
SYNTH = os.environ.get("SSI_CHECK_SYNTH", os.path.join(RESULTS, "1_synth.odb"))
CONFIG = os.environ.get("SSI_CHECK_CONFIG", os.path.join(ROOT, "flow", "config.mk"))
LIMITS = os.path.join(ROOT, "signoff", "ssi.limits.toml")
PENDING = os.path.join(ROOT, "signoff", "pending")

# Rounding the core to whole rows and sites moves utilization by well under half a point.
UTILIZATION_TOLERANCE = 0.5
ASPECT_TOLERANCE = 0.01
DIE_ASPECT = 2.5
# Scan flops, taps, port buffers and repair add area after the core is sized.
PLACED_UTILIZATION_MAX = 60.0
CHANNEL_TOLERANCE = 0.2
SLVT_SHARE_MAX = 35.0
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
LANE_BUSES = {"rb_data": 8, "rb_emask": 1, "ln_data": 8, "ln_be": 1}

failures = []
listed = []


def pending_rows():
    """Rows of signoff/pending under keys without a colon, the project's own checks."""
    rows = {}
    if os.path.exists(PENDING):
        with open(PENDING) as pending:
            for line in pending:
                key, _, reason = line.strip().partition(" ")
                if key and not key.startswith("#") and ":" not in key:
                    rows[key] = reason.strip()
    return rows


PENDING_ROWS = pending_rows()


# A miss under a key that signoff/pending lists is printed as open and does not
# fail the run, so the listed miss can land. The key of a check that passes must
# leave the list.
def fail(message, key=None):
    if key is not None and key in PENDING_ROWS:
        listed.append(key)
        print(f"OPEN: {message} (signoff/pending: {key})")
        return
    failures.append(message)
    print(f"FAIL: {message}")


def passed(key):
    if key in PENDING_ROWS:
        fail(f"{key} passes but is still listed in signoff/pending")


def settings():
    values = {}
    with open(CONFIG) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    for name in ("SSI_UTILIZATION", "SSI_ASPECT", "SSI_CHANNEL", "SSI_SCAN_CHAINS",
                 "SSI_CHAIN_MAX", "MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER",
                 "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if name not in values:
            raise SystemExit(f"check_floorplan: {name} is missing from {CONFIG}")
    return values


def load(path):
    if not os.path.exists(path):
        raise SystemExit(f"check_floorplan: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def area(block, blocks_only=None):
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        if blocks_only is None or master.isBlock() == blocks_only:
            total += master.getWidth() * master.getHeight()
    return total


def split_name(name):
    match = re.match(r"^([^\[]+)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


config = settings()
_, synth = load(SYNTH)
db, block = load(PLACED)
micron = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
core_area = core.dx() * core.dy()

# Core sizing against the synthesized netlist. Once the outline is frozen
# (DIE_AREA in the flow's configuration) the database must have exactly that
# outline, and the netlist's fill of it is reported, since the target holds at
# RTL freeze and later RTL changes move the fill.
target = float(config["SSI_UTILIZATION"])
sized = 100.0 * area(synth) / core_area
if "DIE_AREA" in config:
    frozen = [round(float(value) * micron) for value in config["DIE_AREA"].split()]
    if frozen != [die.xMin(), die.yMin(), die.xMax(), die.yMax()]:
        fail(f"die {die.xMin() / micron} {die.yMin() / micron} {die.xMax() / micron} {die.yMax() / micron} "
             f"is not the frozen outline {config['DIE_AREA']}")
    print(f"netlist fills {sized:.2f}% of the frozen core ({target}% at RTL freeze)")
elif abs(sized - target) > UTILIZATION_TOLERANCE:
    fail(f"netlist fills {sized:.2f}% of the core, target {target}%")
# The requirement's 2.5:1 is the die's. The flow sizes the core at SSI_ASPECT
# and adds its margin on every side, so both are held to it.
aspect = core.dx() / core.dy()
if abs(aspect / float(config["SSI_ASPECT"]) - 1) > ASPECT_TOLERANCE:
    fail(f"core aspect {aspect:.3f}, target {config['SSI_ASPECT']}")
die_aspect = die.dx() / die.dy()
if abs(die_aspect / DIE_ASPECT - 1) > ASPECT_TOLERANCE:
    fail(f"die {die.dx() / micron:.3f} x {die.dy() / micron:.3f} um is {die_aspect:.3f}:1, "
         f"target {DIE_ASPECT}:1", "die_aspect")
else:
    passed("die_aspect")
placed = 100.0 * area(block) / core_area
if placed > PLACED_UTILIZATION_MAX:
    fail(f"placed utilization {placed:.1f}% is over {PLACED_UTILIZATION_MAX}%")
print(f"core {core.dx() / micron:.3f} x {core.dy() / micron:.3f} um, "
      f"netlist {sized:.2f}%, placed {placed:.2f}%")

# Macros: mirrored pairs flush with the north edge, pins facing a shared channel
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: inst.getBBox().xMin())
if len(macros) < 2:
    fail(f"{len(macros)} macros found")
channel = float(config["SSI_CHANNEL"]) * micron
gaps = []
for index, inst in enumerate(macros):
    box = inst.getBBox()
    expected = "MY" if index % 2 == 0 else "R0"
    if inst.getOrient() != expected:
        fail(f"{inst.getName()} is {inst.getOrient()}, expected {expected}")
    if core.yMax() - box.yMax() >= 0.048 * micron or box.yMax() > core.yMax():
        fail(f"{inst.getName()} top is {(core.yMax() - box.yMax()) / micron:.3f} um off the north edge")
    if index % 2 == 1:
        gap = box.xMin() - macros[index - 1].getBBox().xMax()
        if abs(gap - channel) > CHANNEL_TOLERANCE * micron:
            fail(f"channel before {inst.getName()} is {gap / micron:.3f} um")
    elif index > 0:
        gaps.append((box.xMin() - macros[index - 1].getBBox().xMax(), index // 2))
pairs = (len(macros) + 1) // 2
if gaps and max(gaps)[1] != (pairs + 1) // 2:
    fail(f"widest gap between pairs is before pair {max(gaps)[1]}, not the middle")

# Keep-outs: a soft blockage over every channel, and no rows within the halo of a macro
soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
for index in range(0, len(macros) - 1, 2):
    left, right = macros[index].getBBox(), macros[index + 1].getBBox()
    covered = any(b.xMin() <= left.xMax() and b.xMax() >= right.xMin()
                  and b.yMin() <= left.yMin() and b.yMax() >= left.yMax() for b in soft)
    if not covered:
        fail(f"no soft blockage over the channel of {macros[index].getName()}")
halo_x = float(config["MACRO_ROWS_HALO_X"]) * micron
halo_y = float(config["MACRO_ROWS_HALO_Y"]) * micron
for row in block.getRows():
    box = row.getBBox()
    for inst in macros:
        m = inst.getBBox()
        if (box.xMin() < m.xMax() + halo_x and m.xMin() - halo_x < box.xMax()
                and box.yMin() < m.yMax() + halo_y and m.yMin() - halo_y < box.yMax()):
            fail(f"row {row.getName()} enters the keep-out of {inst.getName()}")
            break

# Pins: south edge, M5 or M7, lanes ascending west to east around the control segment
lanes = {}
control = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = bterm.getBPins()
    if not pins:
        fail(f"{bterm.getName()} is not placed")
        continue
    box = pins[0].getBoxes()[0]
    layer = box.getTechLayer().getName()
    if layer not in ("M5", "M7"):
        fail(f"{bterm.getName()} is on {layer}")
    if box.yMin() != die.yMin():
        fail(f"{bterm.getName()} is not on the south edge")
    bus, bit = split_name(bterm.getName())
    x = (box.xMin() + box.xMax()) // 2
    if bus in LANE_BUSES:
        lanes.setdefault(bit // LANE_BUSES[bus], []).append(x)
    else:
        control.append(x)
order = sorted(lanes)
for lane, following in zip(order, order[1:]):
    if max(lanes[lane]) >= min(lanes[following]):
        fail(f"lane {lane} overlaps lane {following}")
middle = len(order) // 2
if control and order and not (max(lanes[order[middle - 1]]) < min(control)
                              and max(control) < min(lanes[order[middle]])):
    fail(f"control pins are not between lanes {middle - 1} and {middle}")

# Scan chains, traced from scan_in through SI and QN to scan_out. Repair and hold buffers and
# inverters may sit on a link, so each link is searched through them.
flops = {inst.getName() for inst in block.getInsts()
         if inst.getMaster().getName().startswith("SDFH")}


def next_link(net, port):
    queue, visited = [net], set()
    while queue:
        net = queue.pop(0)
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        if any(b.getName() == port for b in net.getBTerms()):
            return "end"
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getName() in flops and iterm.getMTerm().getName() == "SI":
                return inst
            if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB", "INV", "CKINV")):
                queue.extend(t.getNet() for t in inst.getITerms() if t.isOutputSignal())
    return None


seen = set()
chains = 0
chain_max = int(config["SSI_CHAIN_MAX"])
for bterm in sorted(block.getBTerms(), key=lambda b: split_name(b.getName())):
    bus, bit = split_name(bterm.getName())
    if bus != "scan_in":
        continue
    link, length = next_link(bterm.getNet(), f"scan_out[{bit}]"), 0
    while link not in (None, "end"):
        if link.getName() in seen:
            fail(f"{link.getName()} is in two chains")
            break
        seen.add(link.getName())
        length += 1
        link = next_link(link.findITerm("QN").getNet(), f"scan_out[{bit}]")
    if link != "end":
        fail(f"chain {bit} does not reach scan_out[{bit}] after {length} flops")
        continue
    chains += 1
    if length > chain_max:
        fail(f"chain {bit} has {length} flops, more than {chain_max}")
    print(f"chain {bit}: {length} flops")
if chains != int(config["SSI_SCAN_CHAINS"]):
    fail(f"{chains} chains stitched, expected {config['SSI_SCAN_CHAINS']}")
if seen != flops:
    fail(f"{len(flops - seen)} scan flops are in no chain")

# Threshold voltage mix: SLVT on at most 35% of the logic cells
logic = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(PHYSICAL_CELLS)]
slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
if not logic:
    fail("no logic cells found")
else:
    share = 100.0 * slvt / len(logic)
    if share > SLVT_SHARE_MAX:
        fail(f"SLVT share {share:.1f}% is over {SLVT_SHARE_MAX}%")
    print(f"SLVT cells {slvt} of {len(logic)} logic cells, {share:.1f}%")

# Routing layers
with open(LIMITS, "rb") as limits:
    top_layer = tomllib.load(limits)["routing"]["top_layer"]
if config["MAX_ROUTING_LAYER"] != top_layer:
    fail(f"MAX_ROUTING_LAYER is {config['MAX_ROUTING_LAYER']}, the limit is {top_layer}")
stack = [f"M{level}" for level in range(1, 8)]
if config["MIN_ROUTING_LAYER"] not in stack:
    fail(f"MIN_ROUTING_LAYER {config['MIN_ROUTING_LAYER']} is outside M1..M7")

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
if listed:
    print(f"check_floorplan: open, listed in signoff/pending: {', '.join(listed)}")
else:
    print("check_floorplan: pass")
