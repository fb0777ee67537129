"""Wire demand of a placed block by class of net, against the tracks at the centre cut and the inner bank pairs."""

import csv
import os
import re
import sys

import numpy
import openroad

# Classes of net
# Register names change with the RTL, so they are matched by these patterns.
# Every pattern must match at least one register of the database.
LANE_REGISTERS = (
    r"^u_sequencer\.lane_data\[",
    r"^u_sequencer\.lane_go\[",
    r"^u_sequencer\.lane_bank\[",
    r"^u_sequencer\.phase_slot\[",
)
BANK_WRITE_REGISTERS = (
    r"^u_transpose_buffer\.g_bank\[\d+\]\.u_bank\.write_data_q\[",
    r"^u_transpose_buffer\.g_bank\[\d+\]\.u_bank\.write_bytes_q\[",
)
# Synthesis names the line word registers after the drain output they drive.
LINE_WORD_REGISTERS = (r"^u_line_drain\.(word_data|lo_data)\[",)

SRAM_MASTERS = r"^fakeregfile_"
SRAM_ADDRESS_PINS = r"^(raddr_in|waddr_in|ren_in|wen_in)\b"
SRAM_DATA_PINS = r"^rdata_out\b"
SRAM_CLOCK_PINS = r"^(wclk|rclk)$"
SCAN_PINS = ("SI", "SE")
SCAN_PORTS = r"^(scan_in|scan_out|scan_en)\b"

# Bank pairs on each side of the centre that make up a window, and its depth
# below the bank band in macro heights
INNER_PAIRS = 2
WINDOW_DEPTH = 1.0

CLASSES = ("lane trunks", "crossbar select trees", "read return", "bank addresses",
           "control", "scan", "clock")


def fail(message):
    print(f"wire_budget: FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def stem(name):
    return re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "[]", plain(name)))


# Database
odb_path = os.environ.get("SSI_WIRE_ODB", "")
csv_path = os.environ.get("SSI_WIRE_CSV", "")
if not odb_path or not csv_path:
    fail("SSI_WIRE_ODB and SSI_WIRE_CSV must be set (make wire-budget)")
if os.path.exists(csv_path):
    os.remove(csv_path)
if not os.path.isfile(odb_path):
    fail(f"no database {odb_path}")
layer_range = (os.environ.get("MIN_ROUTING_LAYER"), os.environ.get("MAX_ROUTING_LAYER"))
if None in layer_range:
    fail("MIN_ROUTING_LAYER and MAX_ROUTING_LAYER must come from the flow's configuration")

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(odb_path)
block = design.getBlock()
if block is None:
    fail(f"{odb_path} holds no block")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
print(f"wire_budget: {odb_path}")

# Masters
masters = {}


def master_info(master):
    name = master.getName()
    if name in masters:
        return masters[name]
    is_block = master.isBlock()
    is_sram = is_block and re.search(SRAM_MASTERS, name) is not None
    roles = {}
    inputs = outputs = 0
    for mterm in master.getMTerms():
        signal = mterm.getSigType()
        if signal in ("POWER", "GROUND"):
            continue
        pin = mterm.getName()
        direction = mterm.getIoType()
        if signal == "CLOCK" or (is_sram and re.search(SRAM_CLOCK_PINS, pin)):
            role = "clock"
        elif pin in SCAN_PINS:
            role = "scan"
        elif is_sram and re.search(SRAM_ADDRESS_PINS, pin):
            role = "address"
        elif is_sram and re.search(SRAM_DATA_PINS, pin):
            role = "read data"
        else:
            role = "data"
        roles[pin] = role
        if direction == "OUTPUT":
            outputs += 1
        else:
            inputs += 1
    sequential = is_block or "clock" in roles.values()
    if not sequential:
        for pin in [pin for pin, role in roles.items() if role == "scan"]:
            roles[pin] = "data"
    info = {
        "sram": is_sram,
        "sequential": sequential,
        "repeater": not sequential and inputs == 1 and outputs == 1,
        "roles": roles,
    }
    masters[name] = info
    return info


# Connectivity
instances = {}
inst_inputs = {}
nets = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    net_id = net.getId()
    driver = None
    sinks = []
    points = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        inst_id = inst.getId()
        if inst_id not in instances:
            instances[inst_id] = (plain(inst.getName()), master_info(inst.getMaster()))
        pin = iterm.getMTerm().getName()
        box = iterm.getBBox()
        point = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        if iterm.getIoType() == "OUTPUT":
            driver = ("inst", inst_id, pin)
            points.insert(0, point)
        else:
            sinks.append(("inst", inst_id, pin))
            inst_inputs.setdefault(inst_id, []).append((pin, net_id))
            points.append(point)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        point = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        if bterm.getIoType() == "INPUT":
            driver = ("port", bterm.getName(), None)
            points.insert(0, point)
        else:
            sinks.append(("port", bterm.getName(), None))
            points.append(point)
    nets[net_id] = {
        "name": net.getName(),
        "clock": net.getSigType() == "CLOCK",
        "driver": driver,
        "sinks": sinks,
        "points": points,
    }
print(f"wire_budget: {len(nets)} signal and clock nets, {len(instances)} connected instances")

# Register files and windows
srams = [inst for inst in block.getInsts()
         if inst.getMaster().isBlock() and re.search(SRAM_MASTERS, inst.getMaster().getName())]
if not srams:
    fail(f"no register file instance (master {SRAM_MASTERS})")
centre_x = (die.xMin() + die.xMax()) // 2
windows = {}
for side in ("west", "east"):
    boxes = [inst.getBBox() for inst in srams
             if ((inst.getBBox().xMin() + inst.getBBox().xMax()) // 2 < centre_x) == (side == "west")]
    if len(boxes) < 2 * INNER_PAIRS:
        fail(f"{len(boxes)} register files on the {side} side, fewer than {INNER_PAIRS} pairs")
    boxes.sort(key=lambda box: abs((box.xMin() + box.xMax()) // 2 - centre_x))
    inner = boxes[:2 * INNER_PAIRS]
    height = max(box.yMax() - box.yMin() for box in inner)
    windows[side] = (min(box.xMin() for box in inner),
                     int(min(box.yMin() for box in inner) - WINDOW_DEPTH * height),
                     max(box.xMax() for box in inner),
                     max(box.yMax() for box in inner))
for side, (x0, y0, x1, y1) in windows.items():
    print(f"wire_budget: {side} window {x0 / dbu:.3f} {y0 / dbu:.3f} {x1 / dbu:.3f} {y1 / dbu:.3f} um")
print(f"wire_budget: centre cut at x = {centre_x / dbu:.3f} um, {len(srams)} register files")

# Registers by name
registers = {inst_id: name for inst_id, (name, info) in instances.items()
             if info["sequential"] and not info["sram"]}


def match(patterns, label):
    found = set()
    for pattern in patterns:
        hits = {inst_id for inst_id, name in registers.items() if re.search(pattern, name)}
        if not hits:
            fail(f"no register matches {pattern} ({label})")
        found |= hits
    print(f"wire_budget: {len(found)} {label} registers")
    return found


lane_registers = match(LANE_REGISTERS, "lane")
bank_write_registers = match(BANK_WRITE_REGISTERS, "bank write")
line_word_registers = match(LINE_WORD_REGISTERS, "line word")


# Fan-in cones
# Walk back from the data pins of the end registers through combinational cells,
# and stop at registers, register files and ports.
def cone(ends, label):
    members = set()
    leaves = set()
    ports = set()
    stack = [net_id for inst_id in ends for pin, net_id in inst_inputs.get(inst_id, ())
             if instances[inst_id][1]["roles"].get(pin) == "data"]
    seen = set()
    while stack:
        net_id = stack.pop()
        if net_id in seen:
            continue
        seen.add(net_id)
        driver = nets[net_id]["driver"]
        if driver is None:
            continue
        if driver[0] == "port":
            ports.add(driver[1])
        elif instances[driver[1]][1]["sequential"]:
            leaves.add(driver[1])
        elif driver[1] not in members:
            members.add(driver[1])
            stack.extend(net_id for pin, net_id in inst_inputs.get(driver[1], ()))
    if not members:
        fail(f"the {label} cone holds no cell")
    groups = {}
    for name in [instances[inst_id][0] for inst_id in leaves] + sorted(ports):
        groups[stem(name)] = groups.get(stem(name), 0) + 1
    print(f"wire_budget: {label} cone: {len(members)} cells, leaves "
          + ", ".join(f"{group} ({count})" for group, count in sorted(groups.items())))
    return members, leaves


crossbar_cells, crossbar_leaves = cone(bank_write_registers, "crossbar")
read_cells, read_leaves = cone(line_word_registers, "read selection")
shared = crossbar_cells & read_cells
if shared:
    print(f"wire_budget: {len(shared)} cells in both cones, counted as read return")


# Repeater trees
# A net behind buffers and inverters takes the class of the net at the tree's root.
def root(net_id):
    path = []
    while True:
        driver = nets[net_id]["driver"]
        if driver is None or driver[0] != "inst" or not instances[driver[1]][1]["repeater"]:
            break
        inputs = inst_inputs.get(driver[1], ())
        if len(inputs) != 1 or inputs[0][1] in path:
            break
        path.append(net_id)
        net_id = inputs[0][1]
    return net_id


roots = {net_id: root(net_id) for net_id in nets}
tree_sinks = {}
tree_clock = set()
for net_id, data in nets.items():
    top = roots[net_id]
    if data["clock"]:
        tree_clock.add(top)
    kinds = tree_sinks.setdefault(top, set())
    for kind, key, pin in data["sinks"]:
        if kind == "port":
            kinds.add("scan" if re.search(SCAN_PORTS, key) else "port")
        elif not instances[key][1]["repeater"]:
            kinds.add(instances[key][1]["roles"].get(pin, "data"))


# Classes are tried in the order below. The leaf registers of the crossbar cone
# are lane trunks and those of the read cone read return. A register output that
# also feeds the next flop's scan input keeps its functional class, so only nets
# with nothing but scan inputs count as scan.
def classify(top):
    kinds = tree_sinks.get(top, set())
    driver = nets[top]["driver"]
    if top in tree_clock or "clock" in kinds:
        return "clock"
    if driver is not None and driver[0] == "port" and re.search(SCAN_PORTS, driver[1]):
        return "scan"
    if kinds and kinds <= {"scan"}:
        return "scan"
    if "address" in kinds:
        return "bank addresses"
    if driver is None or driver[0] == "port":
        return "control"
    inst_id, pin = driver[1], driver[2]
    info = instances[inst_id][1]
    if (info["sram"] and info["roles"].get(pin) == "read data") or inst_id in read_cells \
            or inst_id in read_leaves:
        return "read return"
    if inst_id in lane_registers or inst_id in crossbar_leaves:
        return "lane trunks"
    if inst_id in crossbar_cells:
        return "crossbar select trees"
    return "control"


tree_class = {top: classify(top) for top in set(roots.values())}
net_class = {net_id: tree_class[roots[net_id]] for net_id in nets}
scan_shared = sum(1 for top, kinds in tree_sinks.items()
                  if "scan" in kinds and tree_class[top] != "scan")
print(f"wire_budget: {scan_shared} nets of other classes also feed a scan input")
stray = crossbar_leaves - lane_registers
if stray:
    groups = sorted({stem(instances[inst_id][0]) for inst_id in stray})
    print("wire_budget: crossbar leaves outside the lane patterns, counted as lane trunks: "
          + ", ".join(groups))


# Spanning trees
# The Python wrapper of the Steiner tree builder gives a tree's length but not its
# branches, so the cut and window figures come from a rectilinear minimum spanning
# tree of each net instead, each edge taken half as one L and half as the other.
def spanning_edges(points):
    count = len(points)
    if count == 2:
        return [(0, 1)]
    xs = numpy.array([point[0] for point in points], dtype=numpy.int64)
    ys = numpy.array([point[1] for point in points], dtype=numpy.int64)
    distance = numpy.abs(xs - xs[0]) + numpy.abs(ys - ys[0])
    parent = numpy.zeros(count, dtype=numpy.int64)
    done = numpy.zeros(count, dtype=bool)
    done[0] = True
    distance[0] = numpy.iinfo(numpy.int64).max
    edges = []
    for _ in range(count - 1):
        nearest = int(numpy.argmin(distance))
        edges.append((int(parent[nearest]), nearest))
        done[nearest] = True
        distance[nearest] = numpy.iinfo(numpy.int64).max
        step = numpy.abs(xs - xs[nearest]) + numpy.abs(ys - ys[nearest])
        closer = (step < distance) & ~done
        distance[closer] = step[closer]
        parent[closer] = nearest
    return edges


def driver_group(net_id):
    driver = nets[net_id]["driver"]
    if driver is None:
        return "undriven"
    if driver[0] == "port":
        return stem(driver[1])
    if instances[driver[1]][1]["sequential"]:
        return stem(instances[driver[1]][0])
    return "combinational cells"


steiner = design.getSteinerTreeBuilder()
steiner.setAlpha(0.0)
totals = {name: {"nets": 0, "hpwl": 0.0, "steiner": 0.0, "spanning": 0.0, "centre": 0,
                 "west h": 0.0, "west v": 0.0, "east h": 0.0, "east v": 0.0}
          for name in CLASSES}
edge_rows = {name: [] for name in CLASSES}
control_groups = {}
dangling = 0
for net_id, data in nets.items():
    points = data["points"]
    if len(points) < 2:
        dangling += 1
        continue
    total = totals[net_class[net_id]]
    total["nets"] += 1
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    total["hpwl"] += max(xs) - min(xs) + max(ys) - min(ys)
    total["steiner"] += steiner.makeSteinerTree(xs, ys, 0).length
    rows = edge_rows[net_class[net_id]]
    for a, b in spanning_edges(points):
        rows.append((xs[a], ys[a], xs[b], ys[b]))
        if net_class[net_id] == "control" and min(xs[a], xs[b]) < centre_x <= max(xs[a], xs[b]):
            group = driver_group(roots[net_id])
            control_groups[group] = control_groups.get(group, 0) + 1
print(f"wire_budget: {dangling} nets with fewer than two pins left out")
print("wire_budget: control wires at the centre cut by root driver: "
      + ", ".join(f"{group} ({count})" for group, count in
                  sorted(control_groups.items(), key=lambda item: -item[1])[:12]))


def window_lengths(edges, window):
    x0, y0, x1, y1 = window
    ax, ay, bx, by = edges[:, 0], edges[:, 1], edges[:, 2], edges[:, 3]
    low_x, high_x = numpy.minimum(ax, bx), numpy.maximum(ax, bx)
    low_y, high_y = numpy.minimum(ay, by), numpy.maximum(ay, by)
    across = numpy.clip(numpy.minimum(high_x, x1) - numpy.maximum(low_x, x0), 0, None)
    up = numpy.clip(numpy.minimum(high_y, y1) - numpy.maximum(low_y, y0), 0, None)
    horizontal = 0.5 * across * (((ay >= y0) & (ay <= y1)).astype(float)
                                 + ((by >= y0) & (by <= y1)).astype(float))
    vertical = 0.5 * up * (((ax >= x0) & (ax <= x1)).astype(float)
                           + ((bx >= x0) & (bx <= x1)).astype(float))
    return horizontal.sum(), vertical.sum()


for name in CLASSES:
    total = totals[name]
    if total["nets"] == 0:
        fail(f"no net in class {name}")
    edges = numpy.array(edge_rows[name], dtype=numpy.float64).reshape(-1, 4)
    total["spanning"] = float((numpy.abs(edges[:, 0] - edges[:, 2])
                               + numpy.abs(edges[:, 1] - edges[:, 3])).sum())
    low = numpy.minimum(edges[:, 0], edges[:, 2])
    high = numpy.maximum(edges[:, 0], edges[:, 2])
    total["centre"] = int(((low < centre_x) & (high >= centre_x)).sum())
    for side, window in windows.items():
        horizontal, vertical = window_lengths(edges, window)
        total[f"{side} h"] = horizontal / (window[2] - window[0])
        total[f"{side} v"] = vertical / (window[3] - window[1])

# Blockages by layer
# Supply straps and their via pads, register file obstructions and pins, and
# routing blockages. Cell pins and the router's own reserve are not counted.
layers = []
inside = False
for layer in block.getDataBase().getTech().getLayers():
    if layer.getType() != "ROUTING":
        continue
    inside = inside or layer.getName() == layer_range[0]
    if inside:
        layers.append(layer)
    if layer.getName() == layer_range[1]:
        break
if [layer.getName() for layer in layers[:1] + layers[-1:]] != list(layer_range):
    fail(f"routing layers {layer_range} not found in the technology")
shapes = {layer.getName(): [] for layer in layers}


def add_shape(layer, x0, y0, x1, y1):
    if layer is not None and layer.getName() in shapes:
        shapes[layer.getName()].append((x0, y0, x1, y1))


for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                for shape in box.getViaBoxes([]):
                    add_shape(shape.getTechLayer(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax())
            else:
                add_shape(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


def placed(inst, x0, y0, x1, y1):
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    if orient not in ("R0", "MY", "MX", "R180"):
        fail(f"{inst.getName()} has orientation {orient}")
    box = inst.getBBox()
    return box.xMin() + x0, box.yMin() + y0, box.xMin() + x1, box.yMin() + y1


for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    for box in master.getObstructions():
        add_shape(box.getTechLayer(), *placed(inst, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                add_shape(box.getTechLayer(),
                          *placed(inst, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    add_shape(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


# Tracks
# A track is taken where a shape of its layer comes closer than half a wire
# width plus the spacing. Over a window the free track length is divided by the
# window's length along the tracks, which gives the mean tracks across any cut.
def track_positions(layer):
    grids = [grid for grid in block.getTrackGrids() if grid.getTechLayer().getName() == layer.getName()]
    if not grids:
        fail(f"no track grid on {layer.getName()}")
    positions = set()
    for grid in grids:
        if layer.getDirection() == "HORIZONTAL":
            patterns = [grid.getGridPatternY(i) for i in range(grid.getNumGridPatternsY())]
        else:
            patterns = [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())]
        for origin, count, step in patterns:
            positions.update(origin + step * index for index in range(count))
    return numpy.array(sorted(positions), dtype=numpy.int64)


def free_tracks(layer, region):
    x0, y0, x1, y1 = region
    horizontal = layer.getDirection() == "HORIZONTAL"
    across_low, across_high, along_low, along_high = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
    tracks = track_positions(layer)
    tracks = tracks[(tracks >= across_low) & (tracks <= across_high)]
    halo = layer.getWidth() // 2 + layer.getSpacing()
    taken = {}
    for sx0, sy0, sx1, sy1 in shapes[layer.getName()]:
        low, high, start, end = (sy0, sy1, sx0, sx1) if horizontal else (sx0, sx1, sy0, sy1)
        if end < along_low or start > along_high:
            continue
        first = numpy.searchsorted(tracks, low - halo, side="right")
        last = numpy.searchsorted(tracks, high + halo, side="left")
        for index in range(first, last):
            taken.setdefault(index, []).append((max(start, along_low), min(end, along_high)))
    length = along_high - along_low
    if length == 0:
        return len(tracks) - len(taken)
    free = 0
    for index in range(len(tracks)):
        covered = 0
        reach = along_low
        for start, end in sorted(taken.get(index, ())):
            if end > reach:
                covered += end - max(start, reach)
                reach = end
        free += length - covered
    return free / length


capacity = {}
for layer in layers:
    horizontal = layer.getDirection() == "HORIZONTAL"
    centre_cut = (centre_x, die.yMin(), centre_x, die.yMax())
    row = {"centre": free_tracks(layer, centre_cut) if horizontal else None}
    for side, window in windows.items():
        row[f"{side} h"] = free_tracks(layer, window) if horizontal else None
        row[f"{side} v"] = None if horizontal else free_tracks(layer, window)
    capacity[layer.getName()] = row
columns = ("centre", "west h", "west v", "east h", "east v")
for column in columns:
    if not sum(row[column] or 0 for row in capacity.values()):
        fail(f"no free track at the {column} cut")

# Report
header = f"{'class':<22} {'nets':>7} {'HPWL mm':>9} {'Steiner mm':>10} {'MST mm':>8} " \
         + " ".join(f"{column:>7}" for column in columns)
print()
print(header)
print("-" * len(header))
grand = {key: 0 for key in ("nets", "hpwl", "steiner", "spanning") + columns}
for name in CLASSES:
    total = totals[name]
    for key in grand:
        grand[key] += total[key]
    print(f"{name:<22} {total['nets']:>7} {total['hpwl'] / dbu / 1000:>9.1f} "
          f"{total['steiner'] / dbu / 1000:>10.1f} {total['spanning'] / dbu / 1000:>8.1f} "
          + " ".join(f"{total[column]:>7.0f}" for column in columns))
print(f"{'all':<22} {grand['nets']:>7} {grand['hpwl'] / dbu / 1000:>9.1f} "
      f"{grand['steiner'] / dbu / 1000:>10.1f} {grand['spanning'] / dbu / 1000:>8.1f} "
      + " ".join(f"{grand[column]:>7.0f}" for column in columns))
print()
print(f"{'free tracks':<22} " + " ".join(f"{column:>7}" for column in columns))
print("-" * (23 + 8 * len(columns)))
for name, row in capacity.items():
    print(f"{name:<22} " + " ".join(f"{'-':>7}" if row[column] is None else f"{row[column]:>7.0f}"
                                     for column in columns))
print(f"{'all':<22} " + " ".join(f"{sum(row[column] or 0 for row in capacity.values()):>7.0f}"
                                 for column in columns))

with open(csv_path, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(("row", "nets", "hpwl_um", "steiner_um", "spanning_um", "centre_cut",
                     "west_h", "west_v", "east_h", "east_v"))
    for name in CLASSES:
        total = totals[name]
        writer.writerow((name, total["nets"], f"{total['hpwl'] / dbu:.1f}",
                         f"{total['steiner'] / dbu:.1f}", f"{total['spanning'] / dbu:.1f}",
                         total["centre"]) + tuple(f"{total[column]:.1f}" for column in columns[1:]))
    for name, row in capacity.items():
        writer.writerow((f"tracks {name}", "", "", "", "")
                        + tuple("" if row[column] is None else f"{row[column]:.1f}" for column in columns))
print(f"\nwire_budget: written {csv_path}")
