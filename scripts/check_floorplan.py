"""Floorplan and flow settings check: openroad -python scripts/check_floorplan.py FLOORPLAN.odb PLACED.odb"""

import math
import re
import sys

import odb

CONFIG = "flow/config.mk"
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
ROW_MINIMUM = 14.0

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def settings():
    values = {}
    for line in open(CONFIG):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


config = settings()
floorplan = load(sys.argv[1])
placed = load(sys.argv[2])
dbu = placed.getDbUnitsPerMicron()
core = box_um(placed.getCoreArea(), dbu)
die = box_um(placed.getDieArea(), dbu)
core_width = core[2] - core[0]
core_height = core[3] - core[1]

# Flow settings
limits_top = re.search(r'top_layer\s*=\s*"(\w+)"', open(LIMITS).read()).group(1)
if config.get("MAX_ROUTING_LAYER") != limits_top:
    fail(f"settings: MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, the limits give {limits_top}")
tech = placed.getDataBase().getTech()
top_level = tech.findLayer(limits_top).getRoutingLevel()
if placed.getMaxRoutingLayer() != top_level:
    fail(f"settings: the database's top routing level is {placed.getMaxRoutingLayer()}, {limits_top} is {top_level}")

# Utilization as planned: synthesized cells grown by CELL_GROWTH, plus macros
cell_area = 0.0
macro_area = 0.0
for inst in floorplan.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    if master.isBlock():
        macro_area += area
    elif not master.getName().startswith("TAPCELL"):
        cell_area += area
growth = float(config["CELL_GROWTH"])
utilization = 100 * (cell_area * growth + macro_area) / (core_width * core_height)
print(f"utilization {utilization:.1f}% ({cell_area:.0f} um2 x {growth} + {macro_area:.0f} um2 over {core_width:.1f} x {core_height:.1f} um)")
if not 50 <= utilization <= 54:
    fail(f"utilization {utilization:.1f}% is outside 50-54%")

aspect = core_width / core_height
print(f"aspect {aspect:.3f}")
if abs(aspect / 1.5 - 1) > 0.02:
    fail(f"aspect {aspect:.3f} is not 1.5 within 2%")

# Rows, by height
rows = {}
for row in placed.getRows():
    box = box_um(row.getBBox(), dbu)
    rows.setdefault(round(box[1], 3), []).append(box)


def row_segments_beside(macro_box, side):
    """Lengths of the row segments that end next to a side of a macro."""
    lengths = []
    for y, segments in rows.items():
        top = segments[0][3]
        if top <= macro_box[1] or y >= macro_box[3]:
            continue
        for segment in segments:
            edge = segment[2] if side == "west" else segment[0]
            gap = macro_box[0] - edge if side == "west" else edge - macro_box[2]
            if -0.001 <= gap <= 4.0:
                lengths.append((gap, segment[2] - segment[0]))
    return lengths


# Macros
halo_minimum = float(config["MACRO_HALO"])
macros = [inst for inst in placed.getInsts() if inst.getMaster().isBlock()]
print(f"macros {len(macros)}")
boxes = []
for inst in macros:
    name = inst.getName()
    box = box_um(inst.getBBox(), dbu)
    boxes.append((name, box))
    orient = str(inst.getOrient())
    if orient not in ("R0", "MY"):
        fail(f"macro {name}: orientation {orient}")
    halo = inst.getHalo()
    if halo is None:
        fail(f"macro {name}: no halo")
    else:
        widths = [halo.xMin() / dbu, halo.yMin() / dbu, halo.xMax() / dbu, halo.yMax() / dbu]
        if min(widths) < halo_minimum - 1e-6:
            fail(f"macro {name}: halo {min(widths):.2f} um")
    if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
        fail(f"macro {name}: outside the core")
    if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
        fail(f"macro {name}: placement status {inst.getPlacementStatus()}")

    # no row inside the halo
    for y, segments in rows.items():
        for segment in segments:
            if (segment[0] < box[2] + halo_minimum - 0.001 and segment[2] > box[0] - halo_minimum + 0.001
                    and segment[1] < box[3] + halo_minimum - 0.001 and segment[3] > box[1] - halo_minimum + 0.001):
                fail(f"macro {name}: a row at y {y} lies within its halo")
                break

    # rows beside it are at least 14 um long, and the pin edge faces rows
    for side in ("west", "east"):
        beside = row_segments_beside(box, side)
        short = [length for gap, length in beside if length < ROW_MINIMUM - 0.001]
        if short:
            fail(f"macro {name}: rows of {min(short):.1f} um on its {side} side")
    pin_side = "west" if orient == "R0" else "east"
    if not row_segments_beside(box, pin_side):
        fail(f"macro {name}: its pin edge ({pin_side}) faces no rows")

for index, (name, box) in enumerate(boxes):
    for other, other_box in boxes[index + 1:]:
        if box[0] < other_box[2] - 0.001 and other_box[0] < box[2] - 0.001 and box[1] < other_box[3] - 0.001 and other_box[1] < box[3] - 0.001:
            fail(f"macros {name} and {other} overlap")

# Pin sides
for bterm in placed.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    expected = next((side for pattern, side in PIN_SIDES if glob_match(pattern, name)), None)
    pins = bterm.getBPins()
    if not pins:
        fail(f"pin {name}: not placed")
        continue
    box = box_um(pins[0].getBBox(), dbu)
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    side = min(distances, key=distances.get)
    if expected and side != expected:
        fail(f"pin {name}: on the {side} edge, expected {expected}")
    if expected == "south":
        middle = (box[0] + box[2]) / 2
        third = (die[2] - die[0]) / 3
        if not die[0] + third <= middle <= die[2] - third:
            fail(f"pin {name}: at x {middle:.1f}, outside the middle of the south edge")

# M7 reservation
m7 = tech.findLayer("M7")
bands = []
for obstruction in placed.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
        bands.append(box_um(box, dbu))
bands.sort()
share = sum(band[2] - band[0] for band in bands) / (die[2] - die[0])
print(f"M7 reserved {100 * share:.1f}% in {len(bands)} bands")
if not 0.30 <= share <= 0.37:
    fail(f"M7 reservation {100 * share:.1f}% is not about one third")
for band in bands:
    if band[1] > die[1] + 0.001 or band[3] < die[3] - 0.001:
        fail(f"M7 band at x {band[0]:.1f} does not span the block")
if len(bands) > 2:
    pitches = [b[0] - a[0] for a, b in zip(bands, bands[1:])]
    if max(pitches) - min(pitches) > 0.01 or max(pitches) > 0.1 * (die[2] - die[0]):
        fail(f"M7 bands are not evenly spaced: pitches {min(pitches):.2f} to {max(pitches):.2f} um")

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
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    if max(xs) - min(xs) > 10 or max(ys) - min(ys) > 10:
        fail(f"spare group {key}: spread over {max(xs) - min(xs):.1f} x {max(ys) - min(ys):.1f} um")
    centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
print(f"spare groups {len(centres)} complete of {len(groups)}")

# every row point lies within SPARE_PITCH of a group
far = 0
worst = 0.0
for y in sorted(rows)[::18]:
    for segment in rows[y]:
        x = segment[0]
        while x <= segment[2]:
            distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
            worst = max(worst, distance)
            if distance > pitch:
                far += 1
            x += 5.0
print(f"spare coverage: farthest row point {worst:.1f} um from a group")
if far:
    fail(f"spare groups: {far} row points farther than {pitch} um from a group")

# Supplies
for inst in placed.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            fail(f"supply: {inst.getName()}/{iterm.getMTerm().getName()} is not connected")
            break
for net_name in ("VDD", "VSS"):
    net = placed.findNet(net_name)
    if net is None or not net.isSpecial() or not net.getSWires():
        fail(f"supply: {net_name} has no grid")

print("CHECK FLOORPLAN " + ("FAILED" if failures else "PASSED"))
sys.exit(1 if failures else 0)
