import array
import collections
import glob
import math
import os
import re

import pya

# make picture draws doc/LEVEL_placement.png with this script from the level's
# final DEF. Text needs Qt's font database, which klayout -zz does not load, so
# it runs in klayout -z with QT_QPA_PLATFORM=offscreen. PICTURE_MARKED may name
# a file of instance names, one a line (an ECO's added cells), which are then
# drawn in a colour of their own and ringed.

# UNITS
# Instance name pattern, legend name, what the unit does and its colour, in
# data-flow order. The first match counts. A named group in the pattern labels
# each of its values on the picture (lane 0, lane 1 and so on) in place of the
# unit's name.
UNITS = {
    "gemv_slice": [
        (r"u_input\.", "u_input", "stream input", "#1f77b4"),
        (r"u_stream_buffer\.", "u_stream_buffer", "stream buffer", "#6baed6"),
        (r"u_chunk_table\.", "u_chunk_table", "chunk pointers and scales", "#17becf"),
        (r"u_fetch\.", "u_fetch", "chunk fetch", "#2ca02c"),
        (r"u_code_limits\.", "u_code_limits", "code table limits", "#bcbd22"),
        (r"g_lane\[(?P<lane>\d*[02468])\]\.u_decoder\.", "g_lane[even].u_decoder", "table decoders", "#ff7f0e"),
        (r"g_lane\[(?P<lane>\d*[13579])\]\.u_decoder\.", "g_lane[odd].u_decoder", "table decoders", "#fdb863"),
        (r"u_crossbar\.", "u_crossbar", "lane crossbar", "#d62728"),
        (r"u_tile\.", "u_tile", "activation tile", "#9467bd"),
        (r"u_mac\.", "u_mac", "MAC array", "#e377c2"),
        (r"u_scale\.", "u_scale", "group scaling", "#8c564b"),
        (r"u_accumulator\.", "u_accumulator", "FP32 accumulator", "#393b79"),
        (r"u_ctrl\.", "u_ctrl", "slice control", "#7f7f7f"),
        (r"(clkbuf|u_root_gate)", "clock tree", "buffers and root gate", "#000000"),
    ],
    "gemv_engine": [
        (r"u_weight_distributor\.", "u_weight_distributor", "weight stream to the slices", "#1f77b4"),
        (r"u_slice[0-3]$", "u_slice0..3", "slices (abstracts)", "#f2e6c9"),
        (r"u_act_banks\.", "u_act_banks", "activation banks", "#9467bd"),
        (r"u_tile_broadcast\.", "u_tile_broadcast", "activation tile broadcast", "#e377c2"),
        (r"u_result_drain\.", "u_result_drain", "result drain", "#2ca02c"),
        (r"u_reg_port\.", "u_reg_port", "register port", "#d62728"),
        (r"u_reg_file\.", "u_reg_file", "code table and job registers", "#ff7f0e"),
        (r"u_job_ctrl\.", "u_job_ctrl", "job control", "#8c564b"),
        (r"u_(core|reg)_reset\.", "u_*_reset", "reset synchronizers", "#bcbd22"),
        # Registers of the top's own always blocks keep their signal name
        # followed by the register type.
        (r"[a-z][a-z0-9_]*(\[\d+\])*\$_[A-Z]", "gemv_engine", "slice job and reset staging", "#4d4d4d"),
        (r"clkbuf", "clock tree", "buffers", "#000000"),
    ],
}
OTHER_COLOUR = "#c7c7c7"
MARKED_COLOUR = "#00e5ff"

# Clock buffers sit wherever their registers are, so they get no label on the
# picture.
UNLABELLED = {"clock tree"}

# Marked cells closer than this many pixels on the picture share one ring.
MARKED_REACH = 50

# Nets wider than this (clock roots, scan enable, resets) would carry one
# unit's name across the die, so the walk leaves them out.
WALK_FANOUT = 64

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# MARKED NAMES
marked_file = os.environ.get("PICTURE_MARKED", "")
marked_names = []
if marked_file:
    try:
        with open(marked_file) as lines:
            marked_names = [line.strip().replace("\\", "") for line in lines if line.strip()]
    except OSError as error:
        raise RuntimeError(f"cannot read the marked cells: {error}")
    if not marked_names:
        raise RuntimeError(f"{marked_file} names no instance")

# READ LEF
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = sorted(glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(kit, "lef", macro + ".lef") for macro in os.environ.get("MACROS", "").split()]
block_lefs = os.environ.get("BLOCK_LEFS", "").split()
lef_files += block_lefs

Master = collections.namedtuple("Master", "width height block outputs clocks supplies spots")
masters = {}
partitions = set()
for path in lef_files:
    macro = None
    pin = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = Master(0.0, 0.0, False, set(), set(), set(), {})
                if path in block_lefs:
                    partitions.add(macro)
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                masters[macro] = masters[macro]._replace(width=float(words[1]), height=float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[macro] = masters[macro]._replace(block=words[1] in ("BLOCK", "RING", "PAD"))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                masters[macro].outputs.add(pin)
            elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                masters[macro].clocks.add(pin)
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                masters[macro].supplies.add(pin)
            elif words[0] == "RECT" and pin is not None and pin not in masters[macro].spots:
                x0, y0, x1, y1 = [float(word) for word in words[-5:-1]]
                masters[macro].spots[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None

# READ DEF
Component = collections.namedtuple("Component", "name master box")
components = []
orients = {}
index_of = {}
pins = []
nets = []
regions = []
design = None
units_per_micron = 1000
die = None
section = None
net = None
wiring = False
with open(os.environ["PICTURE_DEF"]) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "END" and len(words) > 1:
            section = None
            continue
        if keyword in ("COMPONENTS", "PINS", "NETS", "REGIONS"):
            section = keyword
            continue
        if section is None:
            if keyword == "DESIGN":
                design = words[1]
            elif keyword == "UNITS":
                units_per_micron = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif keyword in ("SPECIALNETS", "GROUPS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES"):
                section = keyword
        elif section == "COMPONENTS" and keyword == "-":
            name = words[1].replace("\\", "")
            master = masters.get(words[2])
            if master is None:
                raise RuntimeError(f"no LEF view of {words[2]} ({name})")
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                    break
            else:
                raise RuntimeError(f"{name} is not placed")
            width = master.width * units_per_micron
            height = master.height * units_per_micron
            if orient in ("E", "W", "FE", "FW"):
                raise RuntimeError(f"{name} is turned ({orient}), which the picture does not draw")
            orients[name] = orient
            index_of[name] = len(components)
            components.append(Component(name, words[2], (x, y, x + width, y + height)))
        elif section == "PINS":
            if keyword == "-":
                pins.append({"name": words[1], "net": words[3], "signal": "USE" not in words
                             or words[words.index("USE") + 1] in ("SIGNAL", "CLOCK", "RESET", "SCAN")})
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    pins[-1]["at"] = (int(words[at + 2]), int(words[at + 3]))
        elif section == "NETS":
            if keyword == "-":
                net = []
                nets.append(net)
                wiring = False
                words = words[2:]
            if wiring:
                continue
            position = 0
            while position < len(words):
                if words[position] == "(":
                    net.append((words[position + 1].replace("\\", ""), words[position + 2]))
                    position += 4
                elif words[position] in ("+", ";"):
                    wiring = True
                    break
                else:
                    position += 1
        elif section == "REGIONS" and keyword == "-":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            regions.append((words[1], numbers[:4]))

# MARKED INSTANCES
marked = []
if marked_file:
    unknown = sorted({name for name in marked_names if name not in index_of})
    if unknown:
        raise RuntimeError(f"{marked_file}: {len(unknown)} of its names are not in the DEF, "
                           f"such as {', '.join(unknown[:3])}")
    marked = sorted({index_of[name] for name in marked_names})

if design not in UNITS:
    raise RuntimeError(f"no unit table for design {design}")
if die is None or not components:
    raise RuntimeError("DEF without die area or components")
units = UNITS[design]
patterns = [re.compile(pattern) for pattern, _, _, _ in units]

# SEED UNITS FROM NAMES
count = len(components)
unit_of = [None] * count
tagged = collections.defaultdict(list)
drawn = [not PHYSICAL.match(component.master) for component in components]
for number, component in enumerate(components):
    if not drawn[number]:
        continue
    for unit, pattern in enumerate(patterns):
        found = pattern.match(component.name)
        if found:
            unit_of[number] = unit
            for group, value in found.groupdict().items():
                tagged[f"{group} {value}"].append(number)
            break
for unit, (_, name, _, _) in enumerate(units):
    if unit not in unit_of:
        raise RuntimeError(f"no instance of {design} matches unit {name}")

# Hardened blocks are drawn as units of their own and never hand their name on
# to the buffers around them.
walkable = [drawn[number] and components[number].master not in partitions for number in range(count)]

# CONNECTIVITY
# Only registers and macros keep their hierarchical names through synthesis. A
# cell without one takes the unit of the registers that it drives, found by a
# walk upstream from the named cells, and failing that (output buffers, for
# example) the unit of its neighbours. Cells that share a clock net have
# nothing else in common, so the second walk leaves clock nets out.
drivers_of = [[] for _ in range(count)]
neighbours_of = [[] for _ in range(count)]
pin_cells = collections.defaultdict(list)
for net in nets:
    cells = []
    driver = None
    port = None
    clock = False
    for instance, pin in net:
        if instance == "PIN":
            port = pin
            continue
        number = index_of.get(instance)
        if number is None or not walkable[number]:
            continue
        cells.append(number)
        master = masters[components[number].master]
        if pin in master.outputs:
            driver = number
        clock = clock or pin in master.clocks
    if port is not None:
        pin_cells[port] = cells
    if len(cells) < 2 or len(cells) > WALK_FANOUT:
        continue
    for number in cells:
        if driver is not None and number != driver:
            drivers_of[number].append(driver)
        if not clock:
            neighbours_of[number].extend(other for other in cells if other != number)


def walk(next_of):
    frontier = [number for number in range(count) if unit_of[number] is not None]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for number in frontier:
            for other in next_of[number]:
                if unit_of[other] is None and walkable[other]:
                    votes[other][unit_of[number]] += 1
        frontier = sorted(votes)
        for number in frontier:
            ranked = sorted(votes[number].items(), key=lambda item: (-item[1], item[0]))
            unit_of[number] = ranked[0][0]


walk(drivers_of)
walk(neighbours_of)

cells_in = collections.Counter(unit_of[number] for number in range(count) if drawn[number]
                               and not masters[components[number].master].block)
print(f"{design}: {sum(cells_in.values())} cells")
for unit, (_, name, _, _) in enumerate(units):
    print(f"  {name:24s} {cells_in[unit]:7d}")
print(f"  {'no unit':24s} {cells_in[None]:7d}")

# PICTURE SIZE
width = int(os.environ["PICTURE_WIDTH"])
die_x0, die_y0, die_x1, die_y1 = die
font_family = "DejaVu Sans"
centred = int(pya.Qt.AlignCenter)


def font(pixels, bold=False):
    result = pya.QFont(font_family)
    result.setPixelSize(pixels)
    result.setBold(bold)
    return result


def text_width(text, text_font):
    return pya.QFontMetrics(text_font).horizontalAdvance(text)


def side_of(x, y):
    distances = {"W": x - die_x0, "E": die_x1 - x, "S": y - die_y0, "N": die_y1 - y}
    return min(distances, key=distances.get)


signal_pins = [pin for pin in pins if pin["signal"] and "at" in pin]
sides = {side_of(*pin["at"]) for pin in signal_pins}
plain_font = font(11)
pin_band = 34
margin = {side: (pin_band if side in sides else 10) for side in "WENS"}
title_height = 24
scale = (width - margin["W"] - margin["E"]) / (die_x1 - die_x0)
die_width = round((die_x1 - die_x0) * scale)
die_height = round((die_y1 - die_y0) * scale)
die_left = margin["W"]
die_top = title_height + margin["N"]


def to_x(x):
    return die_left + (x - die_x0) * scale


def to_y(y):
    return die_top + (die_y1 - y) * scale


# LEGEND LAYOUT
entries = []
for unit, (_, name, description, colour) in enumerate(units):
    blocks = sum(1 for number, component in enumerate(components)
                 if unit_of[number] == unit and component.master in partitions)
    if blocks:
        entries.append((name, description, f"{blocks} blocks", colour))
    elif cells_in[unit]:
        entries.append((name, description, f"{cells_in[unit]:,} cells", colour))
if cells_in[None]:
    entries.append(("no unit", "repeaters and ties", f"{cells_in[None]:,} cells", OTHER_COLOUR))
if marked:
    entries.append(("ECO", "cells added, ringed", f"{len(marked):,} cells", MARKED_COLOUR))

name_font = font(11, True)
swatch = 11
entry_width = max(swatch + 6 + text_width(name, name_font) + 6 + text_width(description + "  " + amount, plain_font)
                  for name, description, amount, _ in entries) + 18
legend_columns = max(1, min(len(entries), (width - 20) // entry_width))
legend_rows = -(-len(entries) // legend_columns)
row_height = 17
legend_top = die_top + die_height + margin["S"] + 10
note = ("Units in data-flow order. Cells without a hierarchical name take the unit of the registers they drive. "
        "Pin ticks take the colour of the unit they reach.")
if regions:
    note += " Dashed: placement region."
note_font = font(10)
note_lines = [""]
for word in note.split():
    if note_lines[-1] and text_width(note_lines[-1] + " " + word, note_font) > width - 20:
        note_lines.append(word)
    else:
        note_lines[-1] = (note_lines[-1] + " " + word).strip()
note_height = 14 * len(note_lines) + 4
height = legend_top + legend_rows * row_height + note_height + 6

# CELLS
# Each pixel takes the colour of the unit that covers most of it and stays
# empty where cells cover less than a third of it. Smoothing would mix
# neighbouring units into colours that the legend does not have.
pixels = die_width * die_height
unit_area = [array.array("d", bytes(8 * pixels)) for _ in range(len(units) + 1)]
best_area = array.array("d", bytes(8 * pixels))
best_unit = array.array("i", [-1]) * pixels
covered = array.array("d", bytes(8 * pixels))
for number, component in enumerate(components):
    if not drawn[number] or masters[component.master].block:
        continue
    unit = len(units) if unit_of[number] is None else unit_of[number]
    areas = unit_area[unit]
    x0, y0, x1, y1 = component.box
    left, right = (x0 - die_x0) * scale, (x1 - die_x0) * scale
    top, bottom = (die_y1 - y1) * scale, (die_y1 - y0) * scale
    for row in range(int(top), min(math.ceil(bottom), die_height)):
        height_share = min(bottom, row + 1) - max(top, row)
        for column in range(int(left), min(math.ceil(right), die_width)):
            index = row * die_width + column
            share = height_share * (min(right, column + 1) - max(left, column))
            areas[index] += share
            covered[index] += share
            if areas[index] > best_area[index]:
                best_area[index] = areas[index]
                best_unit[index] = unit

rgb = [int(colour[1:], 16) | 0xff000000 for _, _, _, colour in units] + [int(OTHER_COLOUR[1:], 16) | 0xff000000]
cell_image = pya.QImage(die_width, die_height, pya.QImage.Format_RGB32)
cell_image.fill(pya.QColor("#ececec"))
for index in range(pixels):
    if covered[index] >= 1 / 3:
        cell_image.setPixel(index % die_width, index // die_width, rgb[best_unit[index]])

image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
painter.drawImage(die_left, die_top, cell_image)


def pen(colour, line_width, style=pya.Qt.SolidLine):
    return pya.QPen(pya.QBrush(pya.QColor(colour)), line_width, style)


def lighter(colour, share):
    channels = [int(colour[start:start + 2], 16) for start in (1, 3, 5)]
    return pya.QColor(*[round(255 - (255 - channel) * share) for channel in channels])


def draw_fitted(text, left, top, box_width, box_height, largest, bold=False):
    # Runs along the longer side of the box, in the largest size that fits.
    upright = box_height > box_width * 1.2
    length, across = (box_height, box_width) if upright else (box_width, box_height)
    size = largest
    while size > 7 and (text_width(text, font(size, bold)) > length - 6 or size > across - 4):
        size -= 1
    painter.save()
    painter.setFont(font(size, bold))
    painter.translate(left + box_width / 2, top + box_height / 2)
    if upright:
        painter.rotate(-90)
    painter.drawText(pya.QRectF(-length / 2, -across / 2, length, across), centred, text)
    painter.restore()


# MACROS AND BLOCKS
painter.setPen(pen("#202020", 1.5))
for number, component in enumerate(components):
    if not masters[component.master].block:
        continue
    unit = unit_of[number]
    colour = units[unit][3] if unit is not None else OTHER_COLOUR
    x0, y0, x1, y1 = component.box
    left, top, box_width, box_height = to_x(x0), to_y(y1), (x1 - x0) * scale, (y1 - y0) * scale
    partition = component.master in partitions
    painter.setBrush(pya.QBrush(lighter(colour, 1.0 if partition else 0.35)))
    painter.drawRect(pya.QRectF(left, top, box_width, box_height))
    name = re.sub(r"(\.u_sram)?\.u_macro$", "", component.name)
    if partition:
        name = f"{name} ({component.master})"
    draw_fitted(name, left + 2, top + 2, box_width - 4, box_height - 4, 16 if partition else 11, partition)

# Pins of macros and blocks, as short ticks inside their edge
painter.setPen(pen("#202020", 1))
for component in components:
    master = masters[component.master]
    if not master.block:
        continue
    x0, y0, x1, y1 = component.box
    orient = orients[component.name]
    for pin, (x, y) in master.spots.items():
        if pin in master.supplies:
            continue
        x *= units_per_micron
        y *= units_per_micron
        if orient in ("FN", "S"):
            x = master.width * units_per_micron - x
        if orient in ("FS", "S"):
            y = master.height * units_per_micron - y
        left, right = to_x(x0), to_x(x1)
        top, bottom = to_y(y1), to_y(y0)
        spot_x, spot_y = to_x(x0 + x), to_y(y0 + y)
        reach = {"W": spot_x - left, "E": right - spot_x, "N": spot_y - top, "S": bottom - spot_y}
        edge = min(reach, key=reach.get)
        if edge in "WE":
            edge_x = left if edge == "W" else right
            painter.drawLine(pya.QLineF(edge_x, spot_y, edge_x + (3 if edge == "W" else -3), spot_y))
        else:
            edge_y = top if edge == "N" else bottom
            painter.drawLine(pya.QLineF(spot_x, edge_y, spot_x, edge_y + (3 if edge == "N" else -3)))

# REGIONS
painter.setBrush(pya.QBrush())
painter.setPen(pen("#202020", 1, pya.Qt.DashLine))
for name, (x0, y0, x1, y1) in regions:
    painter.drawRect(pya.QRectF(to_x(x0), to_y(y1), (x1 - x0) * scale, (y1 - y0) * scale))

# RINGS
# Marked cells within reach of each other on the picture share a ring, and
# rings that would overlap are joined. The largest ring comes first.
spots = []
for number in marked:
    x0, y0, x1, y1 = components[number].box
    spots.append((to_x((x0 + x1) / 2), to_y((y0 + y1) / 2)))
leader = list(range(len(spots)))


def group_leader(index):
    while leader[index] != index:
        leader[index] = leader[leader[index]]
        index = leader[index]
    return index


buckets = collections.defaultdict(list)
for index, (x, y) in enumerate(spots):
    buckets[(int(x // MARKED_REACH), int(y // MARKED_REACH))].append(index)
for (column, row), members in buckets.items():
    for index in members:
        for other_column in (column - 1, column, column + 1):
            for other_row in (row - 1, row, row + 1):
                for other in buckets.get((other_column, other_row), []):
                    if other < index and math.dist(spots[index], spots[other]) <= MARKED_REACH:
                        leader[group_leader(index)] = group_leader(other)

ring_padding = 7
boxes = {}
for index, number in enumerate(marked):
    x0, y0, x1, y1 = components[number].box
    group = group_leader(index)
    left, top, right, bottom, members = boxes.get(group, (math.inf, math.inf, -math.inf, -math.inf, 0))
    boxes[group] = (min(left, to_x(x0) - ring_padding), min(top, to_y(y1) - ring_padding),
                    max(right, to_x(x1) + ring_padding), max(bottom, to_y(y0) + ring_padding), members + 1)
rings = list(boxes.values())
joined = True
while joined:
    joined = False
    for first in range(len(rings)):
        for second in range(first + 1, len(rings)):
            one, other = rings[first], rings[second]
            if one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]:
                rings[first] = (min(one[0], other[0]), min(one[1], other[1]), max(one[2], other[2]),
                                max(one[3], other[3]), one[4] + other[4])
                del rings[second]
                joined = True
                break
        if joined:
            break
rings.sort(key=lambda ring: -ring[4])

if marked:
    print(f"marked: {len(marked)} cells of {marked_file} in {len(rings)} rings")

# MARKED CELLS
# Each is drawn at least 3 pixels wide, since a cell is often less than a
# pixel at this size. The ring is dark under light so that it shows on any
# unit, and unit labels go on top.
painter.setPen(pen("#000000", 0.6))
painter.setBrush(pya.QBrush(pya.QColor(MARKED_COLOUR)))
for number in marked:
    x0, y0, x1, y1 = components[number].box
    box_width = max(3.0, (x1 - x0) * scale)
    box_height = max(3.0, (y1 - y0) * scale)
    centre_x, centre_y = to_x((x0 + x1) / 2), to_y((y0 + y1) / 2)
    painter.drawRect(pya.QRectF(centre_x - box_width / 2, centre_y - box_height / 2, box_width, box_height))

painter.setBrush(pya.QBrush())
for left, top, right, bottom, members in rings:
    for colour, line_width in (("#000000", 4.5), (MARKED_COLOUR, 2.0)):
        painter.setPen(pen(colour, line_width))
        painter.drawRoundedRect(pya.QRectF(left, top, right - left, bottom - top), 5, 5)

# UNIT LABELS
# A unit is named where its label covers the most of its own cells, in a place
# that no other label or macro takes. Small units choose first, since a large
# one has more places to go.
groups = []
for unit, (_, name, _, colour) in enumerate(units):
    members = [number for number in range(count) if unit_of[number] == unit and drawn[number]
               and not masters[components[number].master].block]
    if name not in UNLABELLED and not patterns[unit].groupindex and len(members) >= 0.01 * sum(cells_in.values()):
        groups.append((name, members, colour))
for tag in sorted(tagged, key=lambda text: (text.split()[0], int(text.split()[1]))):
    groups.append((tag, tagged[tag], units[unit_of[tagged[tag][0]]][3]))

taken = [(to_x(x0), to_y(y1), to_x(x1), to_y(y0)) for x0, y0, x1, y1 in
         (component.box for component in components if masters[component.master].block)]
macro_count = len(taken)
tag_font = font(10, True)
step = 4
columns = die_width // step + 1
rows = die_height // step + 1
for text, members, colour in sorted(groups, key=lambda group: len(group[1])):
    # Cell area by bin of step pixels, summed from the top left corner
    area = [[0.0] * (columns + 1) for _ in range(rows + 1)]
    for number in members:
        x0, y0, x1, y1 = components[number].box
        column = int((to_x((x0 + x1) / 2) - die_left) // step)
        row = int((to_y((y0 + y1) / 2) - die_top) // step)
        area[min(row, rows - 1) + 1][min(column, columns - 1) + 1] += (x1 - x0) * (y1 - y0)
    for row in range(1, rows + 1):
        for column in range(1, columns + 1):
            area[row][column] += area[row - 1][column] + area[row][column - 1] - area[row - 1][column - 1]

    box_width = text_width(text, tag_font) + 8
    box_height = 15
    span_x = -(-box_width // step)
    span_y = -(-box_height // step)
    candidates = []
    for row in range(0, rows - span_y, 2):
        for column in range(0, columns - span_x, 2):
            own_area = (area[row + span_y][column + span_x] - area[row][column + span_x]
                        - area[row + span_y][column] + area[row][column])
            if own_area > 0:
                candidates.append((-own_area, row, column))
    for _, row, column in sorted(candidates):
        left = die_left + column * step
        top = die_top + row * step
        box = (left, top, left + box_width, top + box_height)
        if all(box[2] < other[0] or box[0] > other[2] or box[3] < other[1] or box[1] > other[3] for other in taken):
            taken.append(box)
            painter.setPen(pen(colour, 1.5))
            painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255, 215)))
            painter.drawRect(pya.QRectF(left, top, box_width, box_height))
            painter.setPen(pen("#101010", 1))
            painter.setFont(tag_font)
            painter.drawText(pya.QRectF(left, top, box_width, box_height), centred, text)
            break

# RING LABELS
# Each beside its ring, inside the die and clear of the other labels; macros
# may lie under it. A ring whose label finds no such place keeps no label, but
# the largest always gets one.
labels = taken[macro_count:]
for left, top, right, bottom, members in rings:
    text = f"ECO, {members} cell{'' if members == 1 else 's'}"
    box_width = text_width(text, tag_font) + 8
    box_height = 15
    middle = (top + bottom - box_height) / 2
    places = [(left, top - box_height - 3), (left, bottom + 3), (right + 3, middle), (left - box_width - 3, middle),
              (right + 3, top), (right + 3, bottom - box_height), (left - box_width - 3, top)]
    for label_left, label_top in places:
        box = (label_left, label_top, label_left + box_width, label_top + box_height)
        inside = (box[0] >= die_left and box[1] >= die_top and box[2] <= die_left + die_width
                  and box[3] <= die_top + die_height)
        if inside and all(box[2] < other[0] or box[0] > other[2] or box[3] < other[1] or box[1] > other[3]
                          for other in labels):
            break
    else:
        if members < rings[0][4]:
            continue
        label_left = min(max(places[0][0], die_left), die_left + die_width - box_width)
        label_top = min(max(places[0][1], die_top), die_top + die_height - box_height)
    labels.append((label_left, label_top, label_left + box_width, label_top + box_height))
    painter.setPen(pen("#000000", 1.5))
    painter.setBrush(pya.QBrush(pya.QColor(MARKED_COLOUR)))
    painter.drawRect(pya.QRectF(label_left, label_top, box_width, box_height))
    painter.setPen(pen("#000000", 1))
    painter.setFont(tag_font)
    painter.drawText(pya.QRectF(label_left, label_top, box_width, box_height), centred, text)

# DIE
painter.setBrush(pya.QBrush())
painter.setPen(pen("#000000", 1.5))
painter.drawRect(pya.QRectF(die_left, die_top, die_width, die_height))

# PINS
# Every signal pin is a tick on its edge in the colour of the unit it reaches.
# Runs of pins that share a name prefix get one label beside the edge.
tick = 6
for pin in signal_pins:
    x, y = pin["at"]
    side = side_of(x, y)
    reached = [unit_of[number] for number in pin_cells.get(pin["name"], [])]
    unit = collections.Counter(reached).most_common(1)[0][0] if reached else None
    painter.setPen(pen(units[unit][3] if unit is not None else OTHER_COLOUR, 1.2))
    if side in "WE":
        edge = die_left if side == "W" else die_left + die_width
        outward = -tick if side == "W" else tick
        painter.drawLine(pya.QLineF(edge, to_y(y), edge + outward, to_y(y)))
    else:
        edge = die_top if side == "N" else die_top + die_height
        outward = -tick if side == "N" else tick
        painter.drawLine(pya.QLineF(to_x(x), edge, to_x(x), edge + outward))


def prefix(name):
    base = name.split("[")[0]
    return base.split("_")[0] + "_*" if "_" in base else base


for side in sorted(sides):
    along = sorted(((pin["at"][1] - die_y0 if side in "WE" else pin["at"][0] - die_x0) * scale, pin["name"])
                   for pin in signal_pins if side_of(*pin["at"]) == side)
    runs = []
    for position, name in along:
        if runs and runs[-1]["prefix"] == prefix(name):
            runs[-1]["end"] = position
            runs[-1]["names"].append(name)
        else:
            runs.append({"prefix": prefix(name), "start": position, "end": position, "names": [name]})
    labels = []
    for run in runs:
        text = run["names"][0] if len(run["names"]) == 1 else f"{run['prefix']} ({len(run['names'])})"
        labels.append([run["start"], run["end"], text])
    # Labels that would overlap are joined into one
    merged = []
    for start, end, text in labels:
        if merged:
            previous = merged[-1]
            previous_right = (previous[0] + previous[1] + text_width(previous[2], plain_font)) / 2
            if previous_right + 6 > (start + end - text_width(text, plain_font)) / 2:
                previous[1] = end
                previous[2] += ", " + text
                continue
        merged.append([start, end, text])
    painter.setFont(plain_font)
    for start, end, text in merged:
        painter.setPen(pen("#202020", 1))
        painter.save()
        if side in "WE":
            edge = die_left - tick - 3 if side == "W" else die_left + die_width + tick + 3
            painter.translate(edge, die_top + die_height)
            painter.rotate(-90)
            offset = -1 if side == "W" else 1
        else:
            edge = die_top - tick - 3 if side == "N" else die_top + die_height + tick + 3
            painter.translate(die_left, edge)
            offset = -1 if side == "N" else 1
        if end > start:
            painter.drawLine(pya.QLineF(start, 0, end, 0))
        centre = (start + end) / 2
        box_width = text_width(text, plain_font) + 4
        box = pya.QRectF(centre - box_width / 2, 1 if offset > 0 else -17, box_width, 16)
        painter.drawText(box, centred, text)
        painter.restore()

# TITLE
painter.setPen(pen("#000000", 1))
painter.setFont(font(13, True))
placed = sum(cells_in.values())
title = (f"{design} placement, {(die_x1 - die_x0) / units_per_micron:.1f} x "
         f"{(die_y1 - die_y0) / units_per_micron:.1f} um, {placed:,} standard cells")
if marked:
    title += f", {len(marked):,} added by the ECO"
painter.drawText(pya.QPointF(die_left, 17), title)

# LEGEND
for position, (name, description, amount, colour) in enumerate(entries):
    column, row = divmod(position, legend_rows)
    x = 10 + column * entry_width
    y = legend_top + row * row_height
    painter.setPen(pen("#202020", 1))
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawRect(pya.QRectF(x, y + 2, swatch, swatch))
    painter.setFont(name_font)
    painter.drawText(pya.QPointF(x + swatch + 6, y + 12), name)
    painter.setFont(plain_font)
    painter.drawText(pya.QPointF(x + swatch + 12 + text_width(name, name_font), y + 12),
                     f"{description}  {amount}")
painter.setFont(note_font)
painter.setPen(pen("#404040", 1))
for line, text in enumerate(note_lines):
    painter.drawText(pya.QPointF(10, legend_top + legend_rows * row_height + 12 + line * 14), text)
painter.end()

image.setText("Comment", f"Generated by flow/lib/placement_picture.py from the final DEF of {design}")
if not image.save(os.environ["PICTURE_PNG"]):
    raise RuntimeError("cannot write " + os.environ["PICTURE_PNG"])
print(f"{os.environ['PICTURE_PNG']}: {width} x {height}")
