#!/usr/bin/env python3
# ===========================================================================
# check_payload.py : payload reset values against the FFE fill
# ===========================================================================

import argparse
import os
import re
import sys

import eq_model as m

DOC_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc")
INTERFACE = os.path.join(DOC_DIR, "interface.rst")
SPECIFICATION = os.path.join(DOC_DIR, "specification.rst")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Spans of the data path
# ---------------------------------------------------------------------------

def fe_span(mode, k):
    """Sample indices x[] read by front-end output y[k]."""
    if mode == m.MODE_50G:
        return [k - i for i in range(m.FE_TAPS)]
    return [2 * k + 1 - i for i in range(m.FE_TAPS)]


def ffe_span(mode, index, taps):
    """Front-end output indices y[] read by FFE output z[index]."""
    count = taps if mode == m.MODE_50G else 2 * taps
    return [index - t for t in range(count)]


def reaches_cleared(mode, index, taps):
    for k in ffe_span(mode, index, taps):
        if k < 0:
            return True
        if any(n < 0 for n in fe_span(mode, k)):
            return True
    return False


def first_clean_step(mode, taps):
    dirty_steps = [j for j in range(m.STEPS)
                   if reaches_cleared(mode, 2 * j, taps) or reaches_cleared(mode, 2 * j + 1, taps)]
    first = max(dirty_steps) + 1 if dirty_steps else 0
    if first > m.STEPS - m.PAYLOAD_STEPS:
        raise CheckError(f"mode {mode}: no 48-step window without cleared samples")
    return first


# ---------------------------------------------------------------------------
# Document values
# ---------------------------------------------------------------------------

def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def interface_values(path):
    text = read_text(path)

    row = re.search(r"^0x00C\s+PAYLOAD\s+RW\s+.*reset\s+0x([0-9A-Fa-f]+)\s*$", text, re.M)
    if not row:
        raise CheckError(f"{path}: no PAYLOAD row with a reset value in the register map")
    reset = int(row.group(1), 16)

    taps = re.search(r"T\s*=\s*(\d+)\s+taps per output \(FFE_TAPS\)", text)
    if not taps:
        raise CheckError(f"{path}: no statement of FFE_TAPS in the FFE section")
    return reset & 0x1F, (reset >> 8) & 0x1F, int(taps.group(1))


def specification_values(path):
    """T, the lower bound of P and the first free step of each mode, as
    the payload window section states them."""
    text = read_text(path)

    section = re.search(r"^\d+ Payload window\n=+\n(.*?)^\d+ \w[^\n]*\n=+\n", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no payload window section")
    body = " ".join(section.group(1).split())

    taps = re.search(r"T is FFE_TAPS, the number of taps per output, set to (\d+)", " ".join(text.split()))
    if not taps:
        raise CheckError(f"{path}: no statement of FFE_TAPS")

    steps = {}
    for mode, name in ((m.MODE_50G, "50G"), (m.MODE_10G, "10G")):
        found = re.search(rf"In {name} mode .*?At T = (\d+) this gives step (\d+)\.", body)
        if not found:
            raise CheckError(f"{path}: payload window gives no first free step for {name}")
        if int(found.group(1)) != int(taps.group(1)):
            raise CheckError(f"{path}: {name} step is worked at T = {found.group(1)}, not T = {taps.group(1)}")
        steps[mode] = int(found.group(2))

    floor = re.search(r"P is at least (\d+)", body)
    if not floor:
        raise CheckError(f"{path}: payload window states no lower bound of P")
    return int(taps.group(1)), int(floor.group(1)), steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", default=INTERFACE, help="interface specification")
    parser.add_argument("--specification", default=SPECIFICATION, help="design specification")
    parser.add_argument("--p50", type=int, help="check this P for 50G instead of the reset value")
    parser.add_argument("--p10", type=int, help="check this P for 10G instead of the reset value")
    parser.add_argument("--taps", type=int, help="FFE taps per output instead of FFE_TAPS")
    args = parser.parse_args()

    try:
        p50, p10, interface_taps = interface_values(args.interface)
        spec_taps, spec_floor, spec_steps = specification_values(args.specification)
        if interface_taps != m.FFE_TAPS or spec_taps != m.FFE_TAPS:
            raise CheckError(f"documents give T = {interface_taps} and {spec_taps}, "
                             f"model FFE_TAPS = {m.FFE_TAPS}")
        if spec_floor != m.PAYLOAD_MIN:
            raise CheckError(f"specification bounds P at {spec_floor}, model PAYLOAD_MIN = {m.PAYLOAD_MIN}")
        if m.PAYLOAD_RESET != p50 | (p10 << 8):
            raise CheckError(f"model PAYLOAD_RESET {m.PAYLOAD_RESET:#06x} differs from the register map")

        taps = m.FFE_TAPS if args.taps is None else args.taps
        checked = {m.MODE_50G: p50 if args.p50 is None else args.p50,
                   m.MODE_10G: p10 if args.p10 is None else args.p10}
        failures = 0
        for mode, name in ((m.MODE_50G, "50G"), (m.MODE_10G, "10G")):
            clean = first_clean_step(mode, taps)
            if taps == spec_taps and clean != spec_steps[mode]:
                print(f"FAIL {name}: specification gives first free step {spec_steps[mode]}, spans give {clean}")
                failures += 1

            # P is never below 8, which keeps the 16-symbol lead-in of a
            # block out of the payload even where the FFE fills sooner
            required = max(clean, m.PAYLOAD_MIN)
            value = checked[mode]
            verdict = "ok" if value == required else "FAIL"
            print(f"{verdict:4s} {name}: T = {taps}, first step without cleared samples {clean}, "
                  f"P must be max({m.PAYLOAD_MIN}, {clean}) = {required}, P = {value}")
            if value != required:
                failures += 1
        if failures:
            print("check_payload FAILED")
            return 1
    except CheckError as error:
        print(f"check_payload: cannot check: {error}")
        return 2
    print("check_payload passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
