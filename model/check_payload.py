#!/usr/bin/env python3
# ===========================================================================
# check_payload.py : payload reset values against the FFE fill
# ===========================================================================

import argparse
import os
import re
import sys

import eq_model as m

INTERFACE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "interface.rst")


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
# Specification values
# ---------------------------------------------------------------------------

def documented_values(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    row = re.search(r"^0x00C\s+PAYLOAD\s+RW\s+.*reset\s+0x([0-9A-Fa-f]+)\s*$", text, re.M)
    if not row:
        raise CheckError(f"{path}: no PAYLOAD row with a reset value in the register map")
    reset = int(row.group(1), 16)

    taps = re.search(r"T\s*=\s*(\d+)\s+taps per output \(FFE_TAPS\)", text)
    if not taps:
        raise CheckError(f"{path}: no statement of FFE_TAPS in the FFE section")
    return reset & 0x1F, (reset >> 8) & 0x1F, int(taps.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", default=INTERFACE, help="interface specification")
    parser.add_argument("--p50", type=int, help="check this P for 50G instead of the reset value")
    parser.add_argument("--p10", type=int, help="check this P for 10G instead of the reset value")
    parser.add_argument("--taps", type=int, help="FFE taps per output instead of FFE_TAPS")
    args = parser.parse_args()

    try:
        p50, p10, documented_taps = documented_values(args.interface)
        if documented_taps != m.FFE_TAPS:
            raise CheckError(f"specification has T = {documented_taps}, model FFE_TAPS = {m.FFE_TAPS}")
        if m.PAYLOAD_RESET != p50 | (p10 << 8):
            raise CheckError(f"model PAYLOAD_RESET {m.PAYLOAD_RESET:#06x} differs from the specification")

        taps = m.FFE_TAPS if args.taps is None else args.taps
        checked = {m.MODE_50G: p50 if args.p50 is None else args.p50,
                   m.MODE_10G: p10 if args.p10 is None else args.p10}
        failures = 0
        for mode, name in ((m.MODE_50G, "50G"), (m.MODE_10G, "10G")):
            # the 16-symbol lead-in of a block puts P at 8 or later
            clean = first_clean_step(mode, taps)
            required = max(clean, m.PAYLOAD_MIN)
            value = checked[mode]
            verdict = "ok" if value == required else "FAIL"
            print(f"{verdict:4s} {name}: T = {taps}, first step without cleared samples {clean}, "
                  f"P must be {required}, P = {value}")
            if value != required:
                failures += 1
        if failures:
            print("check_payload: PAYLOAD reset value does not match the FFE fill")
            return 1
    except CheckError as error:
        print(f"check_payload: cannot check: {error}")
        return 2
    print("check_payload passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
