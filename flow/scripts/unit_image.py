# ===========================================================================
# unit_image.py : layout picture with cells coloured by unit
# ===========================================================================

import collections
import itertools
import os
import re
import struct
import sys
import zlib

import odb
import klayout.db as kdb
import klayout.lay as lay


def fail(message):
    print(f"unit_image: {message}", file=sys.stderr)
    sys.exit(1)


# ===========================================================================
# Colours and names
# ===========================================================================

UNITS = [
    ("fe_interp", 0x4477AA),
    ("ffe",       0x66CCEE),
    ("bmu",       0x228833),
    ("acs",       0xEE6677),
    ("traceback", 0xAA3377),
    ("core_regs", 0xCCBB44),
    ("ahb_slave", 0xEE8833),
]
OTHER_COLOUR  = 0x9A9A9A
FILLER_COLOUR = 0xE6E6E6
MEMORY_COLOUR = 0x3A3A3A

# The reversal buffer is part of the traceback but is drawn with the rest,
# so that the traceback colour shows the survivor logic alone
GREY_BRANCHES = ["u_traceback/u_reverse_buffer"]

MEMORIES = [
    ("u_fe_interp/u_coef_mem",  "coef"),
    ("u_ffe/u_tap_mem",         "taps"),
    ("u_traceback/u_surv_mem0", "surv0"),
    ("u_traceback/u_surv_mem1", "surv1"),
]

PIN_GROUPS = [
    ("smp_",              r"smp_",                       0x1F5FBF),
    ("phase",             r"phase",                      0x00A0A0),
    ("dec_",              r"dec_",                       0xB0208F),
    ("ahb_",              r"ahb_",                       0xE06000),
    ("scan_, test_mode",  r"scan_|test_mode",            0x208020),
    ("clocks and resets", r"(clk|hclk|rst_n|hresetn)$",  0xD01010),
]

# ===========================================================================
# Database
# ===========================================================================

database = os.environ.get("EQ_DB", "")
image = os.environ.get("EQ_OUT", "")
if not image:
    fail("EQ_OUT names no picture")
if not os.path.isfile(database):
    fail(f"no database at '{database}'")

db = odb.read_db(odb.dbDatabase.create(), database)
block = db.getChip().getBlock() if db and db.getChip() else None
if block is None:
    fail(f"{database} holds no block")

microns = block.getDbUnitsPerMicron()
delimiter = block.getHierarchyDelimiter()


def box_of(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def um(value):
    return round(value * microns)


die = box_of(block.getDieArea())

# ===========================================================================
# Cells by unit
# ===========================================================================

# Synthesis keeps the hierarchy, so a cell's name starts with the instance
# of its unit (u_acs/...). The flow's own cells (clock tree, port, repair
# and hold buffers) carry the source type TIMING, also inside a unit.
unit_of_instance = {f"u_{unit}": unit for unit, _ in UNITS}
cell_boxes = collections.defaultdict(list)
macros = {}

for inst in block.getInsts():
    kind = inst.getMaster().getType()
    name = inst.getName()
    if kind == "BLOCK":
        macros[name] = inst
        continue
    if not inst.isPlaced():
        continue
    box = box_of(inst.getBBox())

    if kind.startswith("CORE_SPACER"):
        group = "filler"
    elif kind not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        group = "other"
    elif kind == "CORE" and inst.getSourceType() == "TIMING":
        group = "other"
    elif any(name.startswith(branch + delimiter) for branch in GREY_BRANCHES):
        group = "other"
    else:
        group = unit_of_instance.get(name.split(delimiter, 1)[0], "other")
    cell_boxes[group].append(box)

for unit, _ in UNITS:
    if not cell_boxes[unit]:
        fail(f"unit {unit} matches no placed cell under u_{unit}{delimiter}")

# ===========================================================================
# Memories, keep-out and pins
# ===========================================================================

memory_boxes = []
for path, label in MEMORIES:
    found = [name for name in macros if name.startswith(path + delimiter)]
    if len(found) != 1:
        fail(f"memory {path} matches {len(found)} macros, expected one")
    inst = macros.pop(found[0])
    size = re.search(r"\d+x\d+$", inst.getMaster().getName())
    memory_boxes.append((box_of(inst.getBBox()), label, size.group(0) if size else ""))
if macros:
    fail(f"macros without a label: {', '.join(sorted(macros))}")

keepouts = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
if not keepouts:
    fail("no hard placement blockage for the keep-out")

pin_boxes = collections.defaultdict(list)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    group = next((label for label, pattern, _ in PIN_GROUPS if re.match(pattern, bterm.getName())), None)
    if group is None:
        fail(f"pin {bterm.getName()} is in no pin group")
    for bpin in bterm.getBPins():
        pin_boxes[group].append(box_of(bpin.getBBox()))
for label, _, _ in PIN_GROUPS:
    if not pin_boxes[label]:
        fail(f"pin group {label} matches no pin")

# ===========================================================================
# Drawing
# ===========================================================================

layout = kdb.Layout()
layout.dbu = 1.0 / microns
top = layout.create_cell("eq_slice_units")
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "2")

layer_numbers = itertools.count(1)


def layer(colour, filled=True, width=0):
    number = next(layer_numbers)
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.text_color = colour
    props.dither_pattern = 0 if filled else 1
    props.width = width
    view.insert_layer(view.end_layers(), props)
    return top.shapes(layout.layer(number, 0))


def text(shapes, string, x, y, size, centre=False, rotate=False):
    shape = kdb.Text(string, kdb.Trans(1 if rotate else 0, False, round(x), round(y)))
    shape.size = round(size)
    shape.halign = kdb.HAlign.HAlignCenter if centre else kdb.HAlign.HAlignLeft
    shape.valign = kdb.VAlign.VAlignCenter
    shapes.insert(shape)


# Later layers are drawn on top
layer(0xFFFFFF).insert(die)
for group, colour in [("filler", FILLER_COLOUR), ("other", OTHER_COLOUR)] + UNITS:
    shapes = layer(colour)
    for box in cell_boxes[group]:
        shapes.insert(box)
layer(0x202020, filled=False, width=1).insert(die)

# Memories, labelled along their long side
memory_shapes = layer(MEMORY_COLOUR, width=1)
memory_text = layer(0xFFFFFF)
for box, label, size in memory_boxes:
    memory_shapes.insert(box)
    rotate = box.height() > 1.5 * box.width()
    across = box.width() if rotate else box.height()
    along = box.height() if rotate else box.width()
    height = min(across / 2.6, along / (0.9 * max(len(label), len(size)) + 1.0), um(2.6))
    centre = box.center()
    for line, shift in ((label, 0.65 * height), (size, -0.65 * height)):
        if rotate:
            text(memory_text, line, centre.x - shift, centre.y, height, centre=True, rotate=True)
        else:
            text(memory_text, line, centre.x, centre.y + shift, height, centre=True)

keepout_shapes = layer(0x000000, filled=False, width=2)
keepout_text = layer(0x000000)
for box in keepouts:
    keepout_shapes.insert(box)
    centre = box.center()
    text(keepout_text, "keep-out", centre.x, centre.y + um(1.3), um(1.5), centre=True)
    text(keepout_text, f"{box.width() / microns:.0f} x {box.height() / microns:.0f} um",
         centre.x, centre.y - um(1.3), um(1.5), centre=True)

# Pins as marks outside the die edge
mark_length = um(2.4)
mark_half = um(0.16)
for label, _, colour in PIN_GROUPS:
    shapes = layer(colour)
    for box in pin_boxes[label]:
        x, y = box.center().x, box.center().y
        if box.left <= die.left:
            shapes.insert(kdb.Box(die.left - mark_length, y - mark_half, die.left, y + mark_half))
        elif box.right >= die.right:
            shapes.insert(kdb.Box(die.right, y - mark_half, die.right + mark_length, y + mark_half))
        elif box.bottom <= die.bottom:
            shapes.insert(kdb.Box(x - mark_half, die.bottom - mark_length, x + mark_half, die.bottom))
        else:
            shapes.insert(kdb.Box(x - mark_half, die.top, x + mark_half, die.top + mark_length))

# ===========================================================================
# Title and legend
# ===========================================================================

margin = um(4.0)
left = die.left - margin + um(1.0)
words = layer(0x000000)

source = os.path.join(*os.path.normpath(database).split(os.sep)[-2:])
title_y = die.top + mark_length + um(3.6)
text(words, f"eq_slice, placed cells by unit ({source})", left, title_y, um(2.6))

units = [(unit, "cell", colour) for unit, colour in UNITS]
rows = [
    units[:4],
    units[4:] + [("other cells", "cell", OTHER_COLOUR)],
    [("fillers", "cell", FILLER_COLOUR), ("memories", "cell", MEMORY_COLOUR), ("keep-out", "outline", 0x000000)],
    [(f"{label} pins", "pin", colour) for label, _, colour in PIN_GROUPS[:4]],
    [(f"{label} pins", "pin", colour) for label, _, colour in PIN_GROUPS[4:]],
]

# Entries stand in four columns, and a long label moves the next one on
legend_size = um(2.0)
swatch = um(2.2)
column_width = (die.width() + 2 * margin) // 4
y = die.bottom - mark_length - um(3.6)
for row in rows:
    used = left
    for column, (label, style, colour) in enumerate(row):
        x = left + column * column_width
        while x < used:
            x += column_width
        square = kdb.Box(x, y - swatch // 2, x + swatch, y + swatch // 2)
        if style == "pin":
            layer(colour).insert(kdb.Box(x + swatch // 2 - mark_half, square.bottom,
                                         x + swatch // 2 + mark_half, square.top))
        elif style == "outline":
            layer(colour, filled=False, width=2).insert(square)
        else:
            layer(colour).insert(square)
            layer(OTHER_COLOUR, filled=False, width=1).insert(square)
        text(words, label, x + swatch + um(1.0), y, legend_size)
        used = x + swatch + um(2.0) + round(0.9 * len(label) * legend_size)
    y -= um(3.4)

note_y = y + um(0.4)
text(words, "Generated from the database by flow/scripts/unit_image.py. "
     "Supply mesh and wiring are not drawn.", left, note_y, um(1.7))

# ===========================================================================
# Picture
# ===========================================================================

canvas = kdb.Box(die.left - margin, note_y - um(2.4), die.right + margin, title_y + um(3.0))
width = 800
height = round(width * canvas.height() / canvas.width())
view.max_hier()
pixels = view.get_pixels_with_options(width, height, 0, 3, 0, kdb.DBox(canvas) * layout.dbu)

# The oversampled picture holds thousands of blended colours and makes a
# PNG of about 300 kB. It is written with a palette of the 256 commonest
# colours instead, each other colour taking the nearest of them.
raster = [[pixels.pixel(x, y) & 0xFFFFFF for x in range(width)] for y in range(height)]
counts = collections.Counter(colour for line in raster for colour in line)
palette = [colour for colour, _ in counts.most_common(256)]
index = {colour: number for number, colour in enumerate(palette)}


def distance(first, second):
    return sum((((first >> shift) & 0xFF) - ((second >> shift) & 0xFF)) ** 2 for shift in (16, 8, 0))


for colour in counts:
    if colour not in index:
        index[colour] = index[min(palette, key=lambda entry: distance(colour, entry))]

scanlines = bytearray()
for line in raster:
    scanlines.append(0)
    scanlines.extend(index[colour] for colour in line)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(image, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    stream.write(chunk(b"PLTE", b"".join(colour.to_bytes(3, "big") for colour in palette)))
    stream.write(chunk(b"IDAT", zlib.compress(bytes(scanlines), 9)))
    stream.write(chunk(b"IEND", b""))

summary = ", ".join(f"{group} {len(cell_boxes[group])}" for group in [unit for unit, _ in UNITS] + ["other", "filler"])
print(f"unit_image: {image}, {width} x {height} pixels, {os.path.getsize(image)} bytes")
print(f"unit_image: cells {summary}")
