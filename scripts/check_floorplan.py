"""Floorplan, scan and flow settings against the targets: openroad -python scripts/check_floorplan.py FLOORPLAN.odb PLACED.odb"""

import math
import os
import re
import sys

import odb

SETTINGS = ["flow/config.mk", "flow/stages.mk"]
LIMITS = "signoff/prach_detector.limits.toml"

PIN_SIDES = [
    ("s_axis_tone_*", "west"),
    ("m_axis_result_*", "east"),
    ("s_axil_*", "east"),
    ("clk", "south"),
    ("axi_clk", "south"),
    ("rst_n", "south"),
    ("axi_rst_n", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]
SPARE_ROLES = {"nand2", "nor2", "inv", "xor2", "aoi22", "ao22", "mux_inv", "flop0", "flop1", "tie"}
ASPECT = 1.5
UTILIZATION_TOLERANCE = 2.0
M7_SHARE = (0.30, 0.37)
EPSILON = 0.001

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def settings():
    values = {}
    for path in SETTINGS:
        for line in open(path):
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check_floorplan: no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise SystemExit(f"check_floorplan: cannot read {path}")
    return database.getChip().getBlock()


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def overlaps_y(a, b):
    return a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


config = settings()
floorplan = load(sys.argv[1])
placed = load(sys.argv[2])
dbu = placed.getDbUnitsPerMicron()
tech = placed.getDataBase().getTech()
core = box_um(placed.getCoreArea(), dbu)
die = box_um(placed.getDieArea(), dbu)
core_width = core[2] - core[0]
core_height = core[3] - core[1]

# Outline as fixed at RTL freeze
frozen_width = float(config["CORE_WIDTH"])
frozen_height = float(config["CORE_HEIGHT"])
print(f"core {core_width:.3f} x {core_height:.3f} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
if abs(core_width - frozen_width) > EPSILON or abs(core_height - frozen_height) > EPSILON:
    fail(f"outline: the core is {core_width:.3f} x {core_height:.3f} um, the frozen outline {frozen_width:.3f} x {frozen_height:.3f} um")
margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
if max(margins) - min(margins) > EPSILON:
    fail(f"outline: the core is not centred in the die (margins {margins})")
halo_minimum = float(config["MACRO_HALO"])
row_minimum = float(config["MACRO_ROWS"])

# Routing layers
limits = open(LIMITS).read()
limits_top = re.search(r'^top_layer\s*=\s*"(\w+)"', limits, re.M).group(1)
limits_supply = re.search(r'^top_supply_layer\s*=\s*"(\w+)"', limits, re.M).group(1)
for key, expected in (("MIN_ROUTING_LAYER", "M2"), ("MAX_ROUTING_LAYER", limits_top)):
    if config.get(key) != expected:
        fail(f"settings: {key} is {config.get(key)}, expected {expected}")
for name, level, expected in (
    ("lowest", placed.getMinRoutingLayer(), "M2"),
    ("highest", placed.getMaxRoutingLayer(), limits_top),
):
    if level != tech.findLayer(expected).getRoutingLevel():
        fail(f"layers: the database's {name} routing level is {level}, {expected} is {tech.findLayer(expected).getRoutingLevel()}")
print(f"routing layers M2 to {limits_top}, supply up to {limits_supply}")

# Utilization as planned: flops at their scan size, grown, plus macros
masters = {master.getName(): master for lib in floorplan.getDataBase().getLibs() for master in lib.getMasters()}
cell_area = 0.0
scan_area = 0.0
macro_area = 0.0
for inst in floorplan.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    if master.isBlock():
        macro_area += area
    elif master.getType() != "CORE_WELLTAP":
        cell_area += area
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master.getName())
        if match:
            twin = masters[f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"]
            scan_area += (twin.getWidth() - master.getWidth()) * master.getHeight() / dbu**2
growth = float(config["CELL_GROWTH"])
target = float(config["CORE_UTILIZATION"])
planned = 100 * ((cell_area + scan_area) * growth + macro_area) / (core_width * core_height)
print(f"planned utilization {planned:.1f}% (({cell_area:.0f} + {scan_area:.0f}) um2 x {growth} + {macro_area:.0f} um2 over {core_width:.1f} x {core_height:.1f} um)")
if abs(planned - target) > UTILIZATION_TOLERANCE:
    fail(f"utilization: planned {planned:.1f}%, the target is {target:.0f}%")

# Filler and decap fill what the logic leaves, so they are not counted
placed_area = sum(
    inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu**2
    for inst in placed.getInsts()
    if inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")
    and not re.match(r"(DECAP|FILLER)", inst.getMaster().getName())
)
placed_utilization = 100 * placed_area / (core_width * core_height)
print(f"placed utilization {placed_utilization:.1f}%")
if placed_utilization > target + UTILIZATION_TOLERANCE:
    fail(f"utilization: placed {placed_utilization:.1f}% is over the planned {target:.0f}%, so CELL_GROWTH is too small")

aspect = core_width / core_height
print(f"aspect {aspect:.3f}")
if abs(aspect / ASPECT - 1) > 0.02:
    fail(f"aspect {aspect:.3f} is not {ASPECT} within 2%")

# Rows, by height
rows = {}
for row in placed.getRows():
    box = box_um(row.getBBox(), dbu)
    rows.setdefault(round(box[1], 3), []).append(box)


def rows_beside(macro_box, side):
    """Lengths of the row segments that end next to one vertical side of a macro."""
    lengths = []
    for segments in rows.values():
        if segments[0][3] <= macro_box[1] or segments[0][1] >= macro_box[3]:
            continue
        for segment in segments:
            gap = macro_box[0] - segment[2] if side == "west" else segment[0] - macro_box[2]
            if -EPSILON <= gap <= halo_minimum + 2.0:
                lengths.append(segment[2] - segment[0])
    return lengths


# Macros
macros = [inst for inst in placed.getInsts() if inst.getMaster().isBlock()]
print(f"macros {len(macros)}")
if not macros:
    fail("macros: none in the placed database")
boxes = []
for inst in macros:
    name = inst.getName()
    box = box_um(inst.getBBox(), dbu)
    boxes.append((name, box))
    orient = inst.getOrient()
    if orient not in ("R0", "MY"):
        fail(f"macro {name}: orientation {orient}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"macro {name}: placement status {inst.getPlacementStatus()}")
    if box[0] < core[0] - EPSILON or box[1] < core[1] - EPSILON or box[2] > core[2] + EPSILON or box[3] > core[3] + EPSILON:
        fail(f"macro {name}: outside the core")

    halo = inst.getHalo()
    if halo is None:
        fail(f"macro {name}: no halo")
    else:
        widths = [halo.xMin() / dbu, halo.yMin() / dbu, halo.xMax() / dbu, halo.yMax() / dbu]
        if min(widths) < halo_minimum - EPSILON:
            fail(f"macro {name}: halo {min(widths):.2f} um")

    entering = [
        y for y, segments in rows.items() for segment in segments
        if segment[0] < box[2] + halo_minimum - EPSILON and segment[2] > box[0] - halo_minimum + EPSILON
        and segment[1] < box[3] + halo_minimum - EPSILON and segment[3] > box[1] - halo_minimum + EPSILON
    ]
    if entering:
        fail(f"macro {name}: {len(entering)} rows enter its keep-out, the first at y {min(entering)}")

    # Each vertical edge is flush with the core or faces rows of MACRO_ROWS at least.
    for side, flush in (("west", abs(box[0] - core[0]) < EPSILON), ("east", abs(box[2] - core[2]) < EPSILON)):
        beside = rows_beside(box, side)
        short = [length for length in beside if length < row_minimum - EPSILON]
        if short:
            fail(f"macro {name}: rows of {min(short):.2f} um on its {side} side")
        if not beside and not flush:
            fail(f"macro {name}: its {side} edge neither meets the core edge nor faces rows")
    pin_side = "west" if orient == "R0" else "east"
    if not rows_beside(box, pin_side):
        fail(f"macro {name}: its pin edge ({pin_side}) faces no rows")

channel = row_minimum + 2 * halo_minimum
for index, (name, box) in enumerate(boxes):
    for other, other_box in boxes[index + 1:]:
        if box[0] < other_box[2] - EPSILON and other_box[0] < box[2] - EPSILON and overlaps_y(box, other_box):
            fail(f"macros {name} and {other} overlap")
        elif overlaps_y(box, other_box):
            gap = max(other_box[0] - box[2], box[0] - other_box[2])
            if gap < channel - EPSILON:
                fail(f"macros {name} and {other}: {gap:.2f} um apart side by side, {channel:.1f} needed")

# Pin sides
for bterm in placed.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    expected = next((side for pattern, side in PIN_SIDES if glob_match(pattern, name)), None)
    if expected is None:
        fail(f"pin {name}: no side in the floorplan")
        continue
    pins = bterm.getBPins()
    if not pins or not pins[0].getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
        fail(f"pin {name}: not placed")
        continue
    box = box_um(pins[0].getBBox(), dbu)
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    side = min(distances, key=distances.get)
    if side != expected:
        fail(f"pin {name}: on the {side} edge, expected {expected}")
    if expected == "south":
        middle = (box[0] + box[2]) / 2
        third = (die[2] - die[0]) / 3
        if not die[0] + third <= middle <= die[2] - third:
            fail(f"pin {name}: at x {middle:.1f}, outside the middle third of the south edge")

# M7 reservation
bands = []
for obstruction in placed.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
        bands.append(box_um(box, dbu))
bands.sort()
share = sum(band[2] - band[0] for band in bands) / (die[2] - die[0])
print(f"M7 reserved {100 * share:.1f}% in {len(bands)} bands")
if not M7_SHARE[0] <= share <= M7_SHARE[1]:
    fail(f"M7 reservation {100 * share:.1f}% is not one third")
for band in bands:
    if band[1] > die[1] + EPSILON or band[3] < die[3] - EPSILON:
        fail(f"M7 band at x {band[0]:.1f} does not span the block")
if len(bands) > 2:
    pitches = [b[0] - a[0] for a, b in zip(bands, bands[1:])]
    if max(pitches) - min(pitches) > 0.01 or max(pitches) > 0.1 * (die[2] - die[0]):
        fail(f"M7 bands are not evenly spaced: pitches {min(pitches):.2f} to {max(pitches):.2f} um")

# Power grid
supply_layers = {}
vias_in_bands = 0
for net_name in ("VDD", "VSS"):
    net = placed.findNet(net_name)
    if net is None or not net.isSpecial() or not net.getSWires():
        fail(f"supply: {net_name} has no grid")
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers = {shape.getTechLayer().getName() for shape in via.getBoxes() if shape.getTechLayer()}
                if "M7" in layers:
                    x0, x1 = box.xMin() / dbu, box.xMax() / dbu
                    if any(x0 < band[2] and x1 > band[0] for band in bands):
                        vias_in_bands += 1
            else:
                supply_layers.setdefault(net_name, set()).add(box.getTechLayer().getName())
for net_name, layers in supply_layers.items():
    print(f"supply {net_name}: {' '.join(sorted(layers))}")
    for layer in ("M1", "M2", "M5", "M6", "M8", limits_supply):
        if layer not in layers:
            fail(f"supply: {net_name} has no straps on {layer}")
    if "M7" in layers:
        fail(f"supply: {net_name} has straps on M7, which carries vias only")
if vias_in_bands:
    fail(f"supply: {vias_in_bands} power vias on M7 inside the reserved bands")

unpowered = [
    f"{inst.getName()}/{iterm.getMTerm().getName()}"
    for inst in placed.getInsts() for iterm in inst.getITerms()
    if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None
]
if unpowered:
    fail(f"supply: {len(unpowered)} supply pins are not connected, such as {' '.join(unpowered[:3])}")

# Scan flops
plain = 0
scan = 0
scan_enable = placed.findBTerm("scan_en").getNet()
loose = 0
for inst in placed.getInsts():
    name = inst.getMaster().getName()
    if name.startswith("DFF"):
        plain += 1
    elif name.startswith("SDFH") and not inst.getName().startswith("spare_"):
        scan += 1
        enable = inst.findITerm("SE").getNet()
        if enable is None:
            loose += 1
print(f"scan flops {scan}, plain flops {plain}")
if plain:
    fail(f"scan: {plain} flops are not scan flops")
if scan == 0:
    fail("scan: no scan flops")
if loose:
    fail(f"scan: {loose} scan flops have no scan enable")
if scan_enable is None:
    fail("scan: scan_en drives nothing")

# Spare groups
groups = {}
for inst in placed.getInsts():
    match = re.fullmatch(r"spare_(\d+)_(\d+)_(\w+)", inst.getName())
    if match:
        groups.setdefault((int(match.group(1)), int(match.group(2))), {})[match.group(3)] = inst
pitch = float(config["SPARE_PITCH"])
centres = []
for key, members in sorted(groups.items()):
    missing = SPARE_ROLES - set(members)
    if missing:
        fail(f"spare group {key}: missing {sorted(missing)}")
        continue
    points = []
    for role, inst in members.items():
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED"):
            fail(f"spare {inst.getName()}: not placed")
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is None:
                fail(f"spare {inst.getName()}: input {iterm.getMTerm().getName()} is not tied")
        box = box_um(inst.getBBox(), dbu)
        points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    if max(xs) - min(xs) > 10 or max(ys) - min(ys) > 10:
        fail(f"spare group {key}: spread over {max(xs) - min(xs):.1f} x {max(ys) - min(ys):.1f} um")
    centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
print(f"spare groups {len(centres)} complete of {len(groups)}")
if not centres:
    fail("spare groups: none")

# Every row point lies within SPARE_PITCH of a group.
far = 0
worst = 0.0
for y in sorted(rows)[::9]:
    for segment in rows[y]:
        x = segment[0]
        while x <= segment[2]:
            distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
            worst = max(worst, distance)
            if distance > pitch:
                far += 1
            x += 2.5
print(f"spare coverage: farthest row point {worst:.1f} um from a group")
if far:
    fail(f"spare groups: {far} row points farther than {pitch:.0f} um from a group")

print("CHECK FLOORPLAN " + ("FAILED" if failures else "PASSED"))
sys.exit(1 if failures else 0)
