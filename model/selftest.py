#!/usr/bin/env python3
# ===========================================================================
# selftest.py : internal consistency checks of the reference model
# ===========================================================================

import argparse
import itertools
import random
import sys

import eq_model as m


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_rounding():
    cases = {0: 0, 127: 0, 128: 1, -128: 0, -129: -1, -384: -1, -385: -2,
             127 * 256 + 127: 127, 127 * 256 + 128: 127, -128 * 256 - 128: -128,
             -129 * 256: -128, 1 << 20: 127, -(1 << 20): -128}
    for value, expected in cases.items():
        got = m.round8(value)
        if got != expected:
            return f"round8({value}) = {got}, expected {expected}"
    return None


def check_modulo_compare(rng):
    for _ in range(20000):
        base = rng.randrange(0, 100000)
        a = base + rng.randrange(0, 512)
        b = base + rng.randrange(0, 512)
        if abs(a - b) >= 512:
            continue
        got = m.modulo_less(a % m.SM_MODULUS, b % m.SM_MODULUS)
        if got != (a < b):
            return f"modulo_less({a % 1024}, {b % 1024}) = {got} for unwrapped {a} < {b}"
    return None


def check_packing(rng):
    for _ in range(500):
        coefs = [rng.randrange(-512, 512) for _ in range(m.FE_TAPS)]
        word = m.pack_coefs(coefs)
        if m.unpack_coefs(word) != coefs:
            return f"coefficient packing of {coefs}"
        if word & ((3 << 30) | (3 << 62)):
            return "coefficient in the unused bits 31:30 or 63:62"
        taps = [rng.randrange(-512, 512) for _ in range(2 * m.FFE_TAPS)]
        if m.unpack_taps(m.pack_taps(taps)) != taps:
            return f"tap packing of {taps}"
    return None


def branch_levels(s, u0, u1):
    # level indices written out from the four-symbol history
    history = [(s >> 2) & 1, (s >> 1) & 1, s & 1]
    newest0 = [u0] + history
    newest1 = [u1, u0] + history[:2]
    index0 = sum(bit << (3 - i) for i, bit in enumerate(newest0))
    index1 = sum(bit << (3 - i) for i, bit in enumerate(newest1))
    return index0, index1


def check_branch_metrics(rng):
    for _ in range(200):
        levels = [rng.randrange(-128, 128) for _ in range(16)]
        z0 = rng.randrange(-128, 128)
        z1 = rng.randrange(-128, 128)
        shift = rng.randrange(0, 16)
        metrics = m.branch_metrics(z0, z1, levels, shift)
        for s, u0, u1 in itertools.product(range(8), range(2), range(2)):
            index0, index1 = branch_levels(s, u0, u1)
            energy = (z0 - levels[index0]) ** 2 + (z1 - levels[index1]) ** 2
            rounded = (energy + (1 << shift >> 1)) >> shift
            expected = min(127, rounded)
            if metrics[4 * s + 2 * u1 + u0] != expected:
                return f"branch metric of s={s} u0={u0} u1={u1}"
    return None


def brute_force(branches):
    """Smallest unwrapped path metric to each final state, over every
    start state and symbol sequence, and the paths that reach it."""
    steps = len(branches)
    best = {}
    for start in range(8):
        for symbols in itertools.product(range(2), repeat=2 * steps):
            state = start
            total = 0
            path = []
            for j in range(steps):
                u0, u1 = symbols[2 * j], symbols[2 * j + 1]
                total += branches[j][4 * state + 2 * u1 + u0]
                state = 4 * u1 + 2 * u0 + (state >> 2)
                path.append((state >> 1) & 3)
            if state not in best or total < best[state][0]:
                best[state] = (total, [path])
            elif total == best[state][0]:
                best[state][1].append(path)
    return best


def check_viterbi(rng):
    for trial in range(12):
        steps = 5
        limit = rng.choice((8, 40, 127))
        branches = [[rng.randrange(0, limit + 1) for _ in range(32)] for _ in range(steps)]
        offset = rng.randrange(0, 1024)
        metrics = [offset] * 8
        decisions = []
        for branch in branches:
            metrics, step_decisions = m.acs_step(metrics, branch)
            decisions.append(step_decisions)
        best = brute_force(branches)
        for state in range(8):
            if (best[state][0] + offset) % 1024 != metrics[state]:
                return f"trial {trial}: metric of state {state}"
        final = m.best_state(metrics)
        smallest = min(best[s][0] for s in range(8))
        lowest = min(s for s in range(8) if best[s][0] == smallest)
        if final != lowest:
            return f"trial {trial}: traceback start {final}, expected {lowest}"
        path = m.traceback(decisions, metrics, 0)
        if path not in best[final][1]:
            return f"trial {trial}: traced path is not a survivor"
    return None


def check_ties():
    metrics, decisions = m.acs_step([0] * 8, [5] * 32)
    if decisions != [0] * 8 or metrics != [5] * 8:
        return f"all-equal step gave decisions {decisions}"
    branch = [9] * 32
    for s in range(8):
        branch[4 * s] = 3 if s in (2, 3) else 9
    metrics, decisions = m.acs_step([0] * 8, branch)
    if decisions[0] != 2:
        return f"two-way tie gave j = {decisions[0]}, expected 2"
    if m.best_state([7, 3, 9, 3, 3, 8, 8, 8]) != 1:
        return "traceback start tie is not the lowest state"
    if m.best_state([1020, 1, 2, 1022, 5, 1023, 3, 4]) != 0:
        return "traceback start across the wrap"
    return None


def check_clean_block(rng):
    # noiseless target response through unit taps decides every symbol
    levels = []
    for index in range(16):
        signs = [1 if (index >> bit) & 1 else -1 for bit in (3, 2, 1, 0)]
        levels.append(round(40 * (signs[0] + 0.5 * signs[1] + 0.2 * signs[2] + 0.1 * signs[3])))
    bits = [rng.randrange(2) for _ in range(131)]
    z = [levels[8 * bits[n + 3] + 4 * bits[n + 2] + 2 * bits[n + 1] + bits[n]]
         for n in range(128)]
    decisions, metrics = m.detect(z, levels, 6)
    out = m.traceback(decisions, metrics, 0)
    for j in range(2, 64):
        if out[j] != bits[2 * j + 3] | (bits[2 * j + 4] << 1):
            return f"clean block decided step {j} wrongly"
    return None


CHECKS = [
    ("rounding", lambda rng: check_rounding()),
    ("modulo compare", check_modulo_compare),
    ("word packing", check_packing),
    ("branch metrics", check_branch_metrics),
    ("ACS against brute force", check_viterbi),
    ("tie rules", lambda rng: check_ties()),
    ("clean block", check_clean_block),
]


# ---------------------------------------------------------------------------
# Planted errors
# ---------------------------------------------------------------------------

def plant(name):
    if name == "compare-bit8":
        m.modulo_less = lambda a, b: (((a - b) % m.SM_MODULUS) >> 8) & 1 == 1
    elif name == "tie-high":
        original = m.modulo_less
        m.modulo_less = lambda a, b: a == b or original(a, b)
    elif name == "round-floor":
        m.round8 = lambda value: m.saturate8(value >> 8)
    elif name == "level-index":
        original = m.branch_metrics
        m.branch_metrics = lambda z0, z1, levels, shift: original(z1, z0, levels, shift)
    else:
        raise SystemExit(f"unknown planted error {name}")


def run_all(seed=20261219, quiet=False):
    rng = random.Random(seed)
    failures = 0
    for name, check in CHECKS:
        try:
            message = check(rng)
        except Exception as error:
            message = f"raised {type(error).__name__}: {error}"
        if message:
            failures += 1
            print(f"FAIL {name}: {message}")
        elif not quiet:
            print(f"ok   {name}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", choices=["compare-bit8", "tie-high", "round-floor", "level-index"],
                        help="run the checks against a model with this error")
    args = parser.parse_args()
    if args.plant:
        plant(args.plant)
    if not run_all():
        print("selftest FAILED")
        return 1
    print("selftest passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
