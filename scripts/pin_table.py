#!/usr/bin/env python3
# ===========================================================================
# pin_table.py : pin table of the integration notes, from the abstract
# ===========================================================================

import argparse
import re
import sys
from collections import OrderedDict

ORDER = ["clk", "rst_n", "hclk", "hresetn", "smp_", "phase", "dec_", "ahb_",
         "scan_en", "test_mode", "scan_in", "scan_out", "VDD", "VSS"]


def fail(message):
    print(f"pin_table: FAIL: {message}")
    sys.exit(1)


def read_abstract(path):
    size = None
    pins = OrderedDict()
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE" and name is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": None, "shapes": []}
            elif name is None:
                continue
            elif words[0] == "DIRECTION":
                pins[name]["direction"] = words[1].lower()
            elif words[0] == "USE":
                pins[name]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = [float(value) for value in words[1:5]]
                pins[name]["shapes"].append((layer, box))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] in ("OBS", "END") and len(words) == 1 and name is None:
                break
    if size is None:
        fail(f"{path} gives no SIZE")
    if not pins:
        fail(f"{path} holds no PIN")
    return size, pins


def edge_of(box, size):
    width, height = size
    lx, ly, ux, uy = box
    edges = []
    if lx <= 0.0:
        edges.append("west")
    if ux >= width:
        edges.append("east")
    if ly <= 0.0:
        edges.append("south")
    if uy >= height:
        edges.append("north")
    if len(edges) != 1:
        return None
    return edges[0]


def rank(port):
    for index, prefix in enumerate(ORDER):
        if port == prefix or (prefix.endswith("_") and port.startswith(prefix)):
            return index
    return len(ORDER)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    size, pins = read_abstract(args.lef)

    # Buses grouped by port, each with its edge, layer and span
    ports = OrderedDict()
    supplies = OrderedDict()
    for pin, data in pins.items():
        if not data["shapes"]:
            fail(f"pin {pin} has no shape")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        port = match.group(1) if match else pin
        if data["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in data["shapes"]})
            xs = sorted((box[0] + box[2]) / 2 for _, box in data["shapes"])
            supplies[pin] = (layers, xs, data["shapes"])
            continue
        if len(data["shapes"]) != 1:
            fail(f"signal pin {pin} has {len(data['shapes'])} shapes, expected one")
        layer, box = data["shapes"][0]
        edge = edge_of(box, size)
        if edge is None:
            fail(f"pin {pin} does not touch exactly one edge of the die")
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        entry = ports.setdefault(port, {"direction": data["direction"], "edges": set(),
                                        "layers": set(), "along": []})
        entry["edges"].add(edge)
        entry["layers"].add(layer)
        entry["along"].append(along)

    rows = []
    for port in sorted(ports, key=lambda name: (rank(name), list(ports).index(name))):
        entry = ports[port]
        if len(entry["edges"]) != 1:
            fail(f"port {port} spans edges {sorted(entry['edges'])}")
        edge = entry["edges"].pop()
        axis = "y" if edge in ("west", "east") else "x"
        low = min(entry["along"])
        high = max(entry["along"])
        span = f"{axis} = {low:.3f}" if len(entry["along"]) == 1 else f"{axis} = {low:.3f} to {high:.3f}"
        rows.append((port, entry["direction"], str(len(entry["along"])), edge,
                     ", ".join(sorted(entry["layers"])), span))

    for supply, (layers, xs, shapes) in supplies.items():
        pitches = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
        lengths = sorted({round(box[3] - box[1], 3) for _, box in shapes})
        span = f"{len(xs)} straps, x = {xs[0]:.3f} to {xs[-1]:.3f}"
        if len(pitches) == 1:
            span += f", pitch {pitches[0]:.2f}"
        rows.append((supply, "inout", "", "top", ", ".join(layers), span))
        if len(lengths) != 1:
            fail(f"{supply} straps have lengths {lengths}")

    header = ("Port", "Direction", "Width", "Edge", "Layer", "Pin centres (um)")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    with open(args.out, "w") as out:
        out.write(".. " + "=" * 75 + "\n")
        out.write(".. integration_pins.rst : pin table, written by make pin-table\n")
        out.write(".. " + "=" * 75 + "\n\n")
        out.write(rule + "\n" + line(header) + "\n" + rule + "\n")
        for row in rows:
            out.write(line(row) + "\n")
        out.write(rule + "\n")
    print(f"pin_table: {len(ports)} ports and {len(supplies)} supplies from {args.lef} in {args.out}")


if __name__ == "__main__":
    main()
