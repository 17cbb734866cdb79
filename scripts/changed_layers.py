#!/usr/bin/env python3
# ===========================================================================
# changed_layers.py : metal and via masks that differ between layouts
# ===========================================================================

import argparse
import os
import sys
import time

import klayout.db as kdb

started = time.time()

# Drawing layers of M1 to M9 and V1 to V8, in stack order. The numbers are
# those of the ASAP7 platform's KLayout layer properties
# ($FLOW_HOME/platforms/asap7/KLayout/asap7.lyp), which agree with the PDK's
# layer map ($PDK_ROOT/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap).
# The drawing datatype is 0 on every one of them.
ROUTING = [
    ("M1", 19), ("V1", 21),
    ("M2", 20), ("V2", 25),
    ("M3", 30), ("V3", 35),
    ("M4", 40), ("V4", 45),
    ("M5", 50), ("V5", 55),
    ("M6", 60), ("V6", 65),
    ("M7", 70), ("V7", 75),
    ("M8", 80), ("V8", 85),
    ("M9", 90),
]
ROUTING_NUMBERS = {number for _, number in ROUTING}

parser = argparse.ArgumentParser(description="Count the metal and via layers that differ between two GDS files.")
parser.add_argument("--start", required=True, help="GDS before the ECO")
parser.add_argument("--final", required=True, help="GDS after the ECO")
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--keep", required=True, help="comma-separated layers that must not change, e.g. M8,V8,M9")
parser.add_argument("--out", help="copy of the report")
arguments = parser.parse_args()

report = []


def say(line):
    print(line)
    report.append(line)


def finish(verdict):
    say(f"changed_layers: {verdict} ({time.time() - started:.1f} s)")
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write("\n".join(report) + "\n")
    sys.exit(0 if verdict.startswith("PASS") else 1)


keep = [name.strip().upper() for name in arguments.keep.split(",") if name.strip()]
unknown = [name for name in keep if name not in dict(ROUTING)]
if unknown:
    finish(f"FAIL: --keep names {' '.join(unknown)}, which is not one of M1 to M9 or V1 to V8")

# ===========================================================================
# Read
# ===========================================================================


def read(path):
    if not os.path.isfile(path):
        finish(f"FAIL: {path} does not exist")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        finish(f"FAIL: {path} cannot be read: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        finish(f"FAIL: {path} has no cell {arguments.top}")
    return layout, top


start, start_top = read(arguments.start)
final, final_top = read(arguments.final)

# ===========================================================================
# Flat XOR of every layer
# ===========================================================================

# Every layer/datatype of either file is compared, so that a base layer
# present on one side only counts as a difference. Texts are not compared
# (pin names in the standard cells, port labels in the top cell) because
# they are on no mask.
keys = sorted({(info.layer, info.datatype) for layout in (start, final) for info in layout.layer_infos()}
              | {(number, 0) for _, number in ROUTING})


def count(layout, top, key):
    return kdb.Region(top.begin_shapes_rec(layout.layer(*key))).count()


# The processor scales both inputs to the finer database unit, so that no
# off-grid difference is rounded away.
processor = kdb.TilingProcessor()
processor.threads = 4
processor.tile_size(20.0, 20.0)
processor.dbu = min(start.dbu, final.dbu)
differences = {}
for index, key in enumerate(keys):
    for side, layout, top in (("start", start, start_top), ("final", final, final_top)):
        processor.input(f"{side}{index}", top.begin_shapes_rec(layout.layer(*key)))
    differences[key] = kdb.Region()
    processor.output(f"xor{index}", differences[key])
    processor.queue(f"_output(xor{index}, start{index} ^ final{index})")
processor.execute("changed_layers")

square_um = processor.dbu * processor.dbu
area = {key: differences[key].area() * square_um for key in keys}

# ===========================================================================
# Routing layers
# ===========================================================================

failures = []
changed = []
say(f"{'layer':<6}{'gds':>7}{'start':>11}{'final':>11}{'xor um2':>13}  changed")
for name, number in ROUTING:
    key = (number, 0)
    count_start, count_final = count(start, start_top, key), count(final, final_top, key)
    difference = not differences[key].is_empty()
    say(f"{name:<6}{f'{number}/0':>7}{count_start:>11}{count_final:>11}{area[key]:>13.4f}  {'yes' if difference else 'no'}")
    if difference:
        changed.append(name)
    if count_start == 0 and count_final == 0:
        failures.append(f"{name} ({number}/0) holds no shape in either file")
    if difference and name in keep:
        failures.append(f"{name} changed, but --keep lists it")

metals = [name for name in changed if name.startswith("M")]
vias = [name for name in changed if name.startswith("V")]
say(f"changed masks: {len(metals)} metal ({' '.join(metals) or 'none'}), "
    f"{len(vias)} via ({' '.join(vias) or 'none'})")

# ===========================================================================
# Pin, label and base layers
# ===========================================================================

# The pin, label, net and blockage datatypes of the routing layers make no
# mask, so a difference there is only reported. Every other layer is base
# and must stay exactly as it was.
annotations = [key for key in keys if key[0] in ROUTING_NUMBERS and key[1] != 0]
base = [key for key in keys if key[0] not in ROUTING_NUMBERS]

annotations_changed = [key for key in annotations if not differences[key].is_empty()]
for key in annotations_changed:
    say(f"pin or label layer {key[0]}/{key[1]} differs, xor {area[key]:.4f} um2 (reported only)")
say(f"pin and label layers: {len(annotations)} compared, {len(annotations_changed)} changed")

base_changed = [key for key in base if not differences[key].is_empty()]
for key in base_changed:
    count_start, count_final = count(start, start_top, key), count(final, final_top, key)
    say(f"base layer {key[0]}/{key[1]} differs: {count_start} and {count_final} shapes, xor {area[key]:.4f} um2")
    failures.append(f"base layer {key[0]}/{key[1]} changed")
say(f"base layers: {len(base)} compared, {len(base_changed)} changed")
if not any(count(start, start_top, key) + count(final, final_top, key) for key in base):
    failures.append("no base layer holds a shape in either file")

for failure in failures:
    say(f"changed_layers: {failure}")
summary = f"{len(metals)} metal and {len(vias)} via layers changed"
finish(f"FAIL: {summary}, {len(failures)} error{'s' if len(failures) > 1 else ''}" if failures else f"PASS: {summary}")
