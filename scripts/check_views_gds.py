# ===========================================================================
# check_views_gds.py : layout view read back in KLayout
# ===========================================================================

import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"check_views: FAIL: gds: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: check_views_gds.py VIEWS_DIR")
views = sys.argv[1]

# ===========================================================================
# Read
# ===========================================================================

layout = kdb.Layout()
try:
    layout.read(f"{views}/eq_slice.gds")
except RuntimeError as error:
    fail(f"eq_slice.gds cannot be read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != ["eq_slice"]:
    fail(f"{len(tops)} top cells ({' '.join(tops[:5])}), expected eq_slice alone")
top = layout.top_cell()

# ===========================================================================
# Outline against the abstract
# ===========================================================================

with open(f"{views}/eq_slice.lef") as lef:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.M)
if size is None:
    fail("eq_slice.lef has no SIZE")
width, height = float(size.group(1)), float(size.group(2))

box = top.dbbox()
outline = (box.left, box.bottom, box.right, box.top)
if any(abs(value - expected) > 0.001 for value, expected in zip(outline, (0.0, 0.0, width, height))):
    fail(f"the layout spans {outline}, the abstract 0 0 {width} {height}")

# ===========================================================================
# Cells
# ===========================================================================

# Every cell placed in the block must carry its own layout, since an empty
# one means that its GDS was not merged. The platform's memories are
# abstracts only, so their cells stay empty and the chip takes them as
# black boxes.
ABSTRACT_ONLY = {"fakeram7_128x64", "fakeram7_64x21"}

used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
empty = sorted(name for name in used if layout.cell(name).is_empty())
missing = [name for name in empty if name not in ABSTRACT_ONLY]
if missing:
    fail(f"{len(missing)} placed cells have no shapes: {' '.join(missing[:10])}")

layers = sorted({f"{info.layer}/{info.datatype}" for info in layout.layer_infos()})
print(f"check_views: gds: eq_slice {width:.2f} x {height:.2f} um, {len(used)} cells placed, "
      f"{top.child_instances()} instances, {len(layers)} layers")
if empty:
    print(f"check_views: gds: {' '.join(empty)} empty, abstracts only")
