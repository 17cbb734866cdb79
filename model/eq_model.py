#!/usr/bin/env python3
# ===========================================================================
# eq_model.py : bit-exact reference model of eq_slice
# ===========================================================================

import sys

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

FFE_TAPS        = 7
FE_TAPS         = 6
STATES          = 8
BRANCHES        = 32
STEPS           = 64
PAYLOAD_STEPS   = 48
SM_BITS         = 10
SM_MODULUS      = 1 << SM_BITS
BM_LIMIT        = 127

MODE_50G        = 0
MODE_10G        = 1
BLOCK_BEATS     = (64, 128)

# Cycle counts that the model relies on to call an outcome decided.
# TAP_LOAD_CYCLES is the specified bound. DRAIN_CYCLES and
# HANDSHAKE_CYCLES are the margins that the scripts keep before a core reset
# and after one.
TAP_LOAD_CYCLES  = 16
DRAIN_CYCLES     = 600
HANDSHAKE_CYCLES = 100

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

ADDR_CTRL       = 0x000
ADDR_STATUS     = 0x004
ADDR_BM_SHIFT   = 0x008
ADDR_PAYLOAD    = 0x00C
ADDR_OPENED     = 0x010
ADDR_ABORTED    = 0x014
ADDR_DROPPED    = 0x018
ADDR_LEVELS     = 0x100
LEVEL_WORDS     = 8
ADDR_FE_COEF    = 0x400
FE_COEF_WORDS   = 128
ADDR_FFE_TAPS   = 0x800
FFE_TAP_WORDS   = 64

BM_SHIFT_RESET  = 0x0606
PAYLOAD_RESET   = 0x0808
PAYLOAD_MIN     = 8
PAYLOAD_MAX     = 16

OKAY            = 0
ERROR           = 1

COEF_LSB        = (0, 10, 20, 32, 42, 52)


class Undecidable(Exception):
    """The outcome depends on timing that the model does not know."""


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate8(value):
    return max(-128, min(127, value))


def round8(value):
    # Python's >> on a negative int is an arithmetic shift
    return saturate8((value + 128) >> 8)


def modulo_less(a, b):
    return (((a - b) % SM_MODULUS) >> (SM_BITS - 1)) == 1


# ---------------------------------------------------------------------------
# Memory word formats
# ---------------------------------------------------------------------------

def unpack_coefs(word):
    return [to_signed(word >> lsb, 10) for lsb in COEF_LSB]


def pack_coefs(coefs):
    word = 0
    for lsb, coef in zip(COEF_LSB, coefs):
        word |= (coef & 0x3FF) << lsb
    return word


def coef_word_address(mode, phase):
    return (mode << 6) | phase


def tap_word_address(mode, profile, word):
    return (mode << 5) | (profile << 4) | word


def unpack_taps(words):
    taps = []
    for word in words:
        taps.append(to_signed(word, 10))
        taps.append(to_signed(word >> 10, 10))
    return taps


def pack_taps(taps):
    padded = list(taps) + [0] * (2 * FFE_TAPS - len(taps))
    return [(padded[2 * w] & 0x3FF) | ((padded[2 * w + 1] & 0x3FF) << 10)
            for w in range(FFE_TAPS)]


def unpack_levels(words, mode):
    levels = []
    for word in words[4 * mode:4 * mode + 4]:
        for b in range(4):
            levels.append(to_signed(word >> (8 * b), 8))
    return levels


def pack_levels(levels):
    return [sum((levels[4 * i + b] & 0xFF) << (8 * b) for b in range(4))
            for i in range(4)]


# ---------------------------------------------------------------------------
# Data path
# ---------------------------------------------------------------------------

def beat_samples(beats):
    samples = []
    for _, data in beats:
        samples.append(to_signed(data, 8))
        samples.append(to_signed(data >> 8, 8))
    return samples


def front_end(mode, samples, coef_sets):
    def x(n):
        return samples[n] if n >= 0 else 0

    y = []
    for k, coefs in enumerate(coef_sets):
        if mode == MODE_50G:
            for n in (2 * k, 2 * k + 1):
                y.append(round8(sum(coefs[i] * x(n - i) for i in range(FE_TAPS))))
        else:
            n = 2 * k + 1
            y.append(round8(sum(coefs[i] * x(n - i) for i in range(FE_TAPS))))
    return y


def ffe(mode, y, taps):
    count = FFE_TAPS if mode == MODE_50G else 2 * FFE_TAPS
    z = []
    for m in range(len(y)):
        total = 0
        for t in range(count):
            if m - t >= 0:
                total += taps[t] * y[m - t]
        z.append(round8(total))
    return z


def branch_metrics(z0, z1, levels, shift):
    half = (1 << (shift - 1)) if shift > 0 else 0
    metrics = [0] * BRANCHES
    for s in range(STATES):
        for u0 in range(2):
            for u1 in range(2):
                e0 = z0 - levels[8 * u0 + s]
                e1 = z1 - levels[8 * u1 + 4 * u0 + (s >> 1)]
                metric = (e0 * e0 + e1 * e1 + half) >> shift
                metrics[4 * s + 2 * u1 + u0] = min(BM_LIMIT, metric)
    return metrics


def acs_step(state_metrics, branch):
    new_metrics = [0] * STATES
    decisions = [0] * STATES
    for target in range(STATES):
        u1 = target >> 2
        u0 = (target >> 1) & 1
        best = None
        best_j = 0
        for j in range(4):
            s = 4 * (target & 1) + j
            candidate = (state_metrics[s] + branch[4 * s + 2 * u1 + u0]) % SM_MODULUS
            if best is None or modulo_less(candidate, best):
                best = candidate
                best_j = j
        new_metrics[target] = best
        decisions[target] = best_j
    return new_metrics, decisions


def best_state(state_metrics):
    best = 0
    for s in range(1, STATES):
        if modulo_less(state_metrics[s], state_metrics[best]):
            best = s
    return best


def traceback(decisions, state_metrics, first):
    state = best_state(state_metrics)
    bits = {}
    for step in range(len(decisions) - 1, first - 1, -1):
        bits[step] = (state >> 1) & 3
        state = 4 * (state & 1) + decisions[step][state]
    return [bits[step] for step in range(first, len(decisions))]


def detect(z, levels, shift):
    state_metrics = [0] * STATES
    decisions = []
    for j in range(len(z) // 2):
        branch = branch_metrics(z[2 * j], z[2 * j + 1], levels, shift)
        state_metrics, step_decisions = acs_step(state_metrics, branch)
        decisions.append(step_decisions)
    return decisions, state_metrics


def block_decisions(mode, beats, coef_sets, taps, levels, shift, payload):
    """Payload decisions (dec_bits of each of the 48 beats) of one block."""
    y = front_end(mode, beat_samples(beats), coef_sets)
    z = ffe(mode, y, taps)
    decisions, state_metrics = detect(z, levels, shift)
    return traceback(decisions, state_metrics, payload)[:PAYLOAD_STEPS]


def expect_word(bits, first, last, tag):
    return (bits & 3) | (int(first) << 2) | (int(last) << 3) | ((tag & 0xFF) << 8)


EXPECT_END = 0x80000000


# ---------------------------------------------------------------------------
# Slice: registers, framing and the state that decides responses
# ---------------------------------------------------------------------------

class Slice:
    """Core and fabric state as seen at the ports, one script entry at a time.

    Values that depend on timing the model does not know are None, and an
    entry whose outcome depends on one raises Undecidable.
    """

    def __init__(self):
        self.coef_memory = [[None, None] for _ in range(FE_COEF_WORDS)]
        self.tap_memory = [None] * FFE_TAP_WORDS
        self.outputs = []
        self.blocks = []
        self.status_seen = True
        self._reset_core()
        self.handshake_wait = 0

    def _reset_core(self):
        self.run = 0
        self.mode = MODE_50G
        self.profile = 0
        self.bm_shift = BM_SHIFT_RESET
        self.payload = PAYLOAD_RESET
        self.levels = [0] * LEVEL_WORDS
        self.opened = 0
        self.aborted = 0
        self.beats_dropped = 0
        self.starts_dropped = 0
        self.block = None
        self.taps = None
        self.taps_ready = False
        self.load_countdown = None
        self.dirty = False
        self.since_close = None

    # ---- state ------------------------------------------------------------

    def busy(self):
        if self.run or self.block is not None:
            return True
        if self.dirty:
            return None
        return False

    def status(self):
        busy = self.busy()
        if busy is None or self.taps_ready is None or self.handshake_wait > 0:
            return None
        return int(busy) | (int(self.taps_ready) << 1) | (int(self.status_seen) << 3)

    def _tick(self, cycles):
        if self.load_countdown is not None:
            self.load_countdown -= cycles
            if self.load_countdown <= 0:
                self.load_countdown = None
                self.taps_ready = True
        if self.since_close is not None:
            self.since_close += cycles
        self.handshake_wait = max(0, self.handshake_wait - cycles)

    def _loaded_taps(self):
        # 50G reads only the words of taps 0 to T-1
        count = FFE_TAPS if self.mode == MODE_50G else 2 * FFE_TAPS
        words = [self.tap_memory[tap_word_address(self.mode, self.profile, w)]
                 for w in range((count + 1) // 2)]
        if None in words:
            return None
        return unpack_taps(words)

    def _start_load(self, certain):
        loaded = self._loaded_taps()
        if certain or (self.taps_ready is True and self.taps == loaded):
            self.taps = loaded
            self.taps_ready = None
            self.load_countdown = TAP_LOAD_CYCLES
        else:
            self.taps = None
            self.taps_ready = None
            self.load_countdown = None

    def _check_access(self, address):
        if self.handshake_wait > 0 and address != ADDR_STATUS:
            raise Undecidable("access too soon after a core reset")

    # ---- address decode ---------------------------------------------------

    @staticmethod
    def region(address):
        if address & 3:
            return None
        if address in (ADDR_CTRL, ADDR_STATUS, ADDR_BM_SHIFT, ADDR_PAYLOAD):
            return "reg"
        if address in (ADDR_OPENED, ADDR_ABORTED, ADDR_DROPPED):
            return "counter"
        if ADDR_LEVELS <= address < ADDR_LEVELS + 4 * LEVEL_WORDS:
            return "levels"
        if ADDR_FE_COEF <= address < ADDR_FE_COEF + 8 * FE_COEF_WORDS:
            return "coef"
        if ADDR_FFE_TAPS <= address < ADDR_FFE_TAPS + 4 * FFE_TAP_WORDS:
            return "taps"
        return None

    def _require_idle(self):
        busy = self.busy()
        if busy is None:
            raise Undecidable("STATUS.busy is not known here")
        return busy

    # ---- AHB accesses -----------------------------------------------------

    def write(self, address, data):
        self._check_access(address)
        region = self.region(address)
        data &= 0xFFFFFFFF
        if region is None or region == "counter":
            return ERROR

        if address == ADDR_STATUS:
            if data & 0x8:
                self.status_seen = False
            return OKAY

        if address == ADDR_CTRL:
            run = data & 1
            mode = (data >> 1) & 1
            profile = (data >> 2) & 1
            busy = self.busy()
            same = (mode, profile) == (self.mode, self.profile)
            if busy is None and not same:
                raise Undecidable("CTRL mode change with STATUS.busy unknown")
            if busy and not same:
                return ERROR
            self.mode = mode
            self.profile = profile
            self.run = run
            if run:
                if busy is False:
                    self._start_load(certain=True)
                elif busy is None:
                    self._start_load(certain=False)
                self.dirty = True
            return OKAY

        if address == ADDR_PAYLOAD:
            fields = (data & 0x1F, (data >> 8) & 0x1F)
            if any(f < PAYLOAD_MIN or f > PAYLOAD_MAX for f in fields):
                return ERROR

        if self._require_idle():
            return ERROR

        if address == ADDR_BM_SHIFT:
            self.bm_shift = data & 0x0F0F
        elif address == ADDR_PAYLOAD:
            self.payload = data & 0x1F1F
        elif region == "levels":
            self.levels[(address - ADDR_LEVELS) >> 2] = data
        elif region == "coef":
            offset = address - ADDR_FE_COEF
            self.coef_memory[offset >> 3][(offset >> 2) & 1] = data
        elif region == "taps":
            self.tap_memory[(address - ADDR_FFE_TAPS) >> 2] = data & 0x1FFFFF
        return OKAY

    def read(self, address):
        """Returns (response, data); data is None when it is not known."""
        self._check_access(address)
        region = self.region(address)
        if region is None:
            return ERROR, None
        if address == ADDR_STATUS:
            return OKAY, self.status()
        if address == ADDR_CTRL:
            return OKAY, self.run | (self.mode << 1) | (self.profile << 2)
        if address == ADDR_BM_SHIFT:
            return OKAY, self.bm_shift
        if address == ADDR_PAYLOAD:
            return OKAY, self.payload
        if address == ADDR_OPENED:
            return OKAY, self.opened
        if address == ADDR_ABORTED:
            return OKAY, self.aborted
        if address == ADDR_DROPPED:
            return OKAY, self.beats_dropped | (self.starts_dropped << 16)
        if region == "levels":
            return OKAY, self.levels[(address - ADDR_LEVELS) >> 2]
        if self._require_idle():
            return ERROR, None
        if region == "coef":
            offset = address - ADDR_FE_COEF
            return OKAY, self.coef_memory[offset >> 3][(offset >> 2) & 1]
        return OKAY, self.tap_memory[(address - ADDR_FFE_TAPS) >> 2]

    # ---- sample port ------------------------------------------------------

    def beat(self, valid, start, phase, data):
        self._tick(1)
        if not valid:
            return
        self.dirty = True

        if start:
            if self.block is not None:
                self.aborted = (self.aborted + 1) & 0xFFFF
                self.block = None
            if self.run and self.taps_ready is None:
                raise Undecidable("start while the tap load may still run")
            if self.run and self.taps_ready:
                self.block = {"tag": self.opened & 0xFF, "beats": []}
                self.opened = (self.opened + 1) & 0xFFFF
            else:
                self.starts_dropped = (self.starts_dropped + 1) & 0xFFFF
                return
        elif self.block is None:
            self.beats_dropped = (self.beats_dropped + 1) & 0xFFFF
            return

        self.block["beats"].append((phase & 0x3F, data & 0xFFFF))
        if len(self.block["beats"]) == BLOCK_BEATS[self.mode]:
            self._close_block()

    def _close_block(self):
        block = self.block
        self.block = None
        self.since_close = 0
        mode = self.mode

        coef_sets = []
        for phase, _ in block["beats"]:
            halves = self.coef_memory[coef_word_address(mode, phase)]
            if None in halves:
                raise Undecidable("block uses an unwritten coefficient word")
            coef_sets.append(unpack_coefs(halves[0] | (halves[1] << 32)))
        if self.taps is None:
            raise Undecidable("block uses unknown taps")

        levels = unpack_levels(self.levels, mode)
        shift = (self.bm_shift >> (8 * mode)) & 0xF
        payload = (self.payload >> (8 * mode)) & 0x1F
        bits = block_decisions(mode, block["beats"], coef_sets, self.taps,
                               levels, shift, payload)
        for i, value in enumerate(bits):
            self.outputs.append(expect_word(value, i == 0, i == PAYLOAD_STEPS - 1,
                                            block["tag"]))
        self.blocks.append({"tag": block["tag"], "mode": mode,
                            "payload": payload, "bits": bits})

    # ---- other entries ----------------------------------------------------

    def idle(self, cycles):
        self._tick(cycles)

    def wait_idle(self):
        if self.run or self.block is not None:
            raise Undecidable("WAIT_IDLE with run set or a block open never ends")
        self._tick(TAP_LOAD_CYCLES)
        self.dirty = False
        self.since_close = None

    def core_reset(self):
        if self.since_close is not None and self.since_close < DRAIN_CYCLES:
            raise Undecidable("core reset while decisions may be in flight")
        self._reset_core()
        self.status_seen = True
        self.handshake_wait = HANDSHAKE_CYCLES
        self._tick(16)

    def fabric_reset(self):
        self.status_seen = False


# ---------------------------------------------------------------------------
# Script entries
# ---------------------------------------------------------------------------

OP_BEAT         = 0x0
OP_WRITE        = 0x1
OP_READ         = 0x2
OP_IDLE         = 0x3
OP_WAIT_IDLE    = 0x4
OP_CORE_RESET   = 0x5
OP_FABRIC_RESET = 0x6
OP_END          = 0xF


def entry_beat(valid, start, phase, data):
    return ((int(start) << 25) | (int(valid) << 24) | ((phase & 0x3F) << 16)
            | (data & 0xFFFF))


def entry_write(address, data, response):
    return ((OP_WRITE << 60) | (response << 48) | ((address & 0xFFF) << 32)
            | (data & 0xFFFFFFFF))


def entry_read(address, response, compare, data):
    return ((OP_READ << 60) | (int(compare) << 49) | (response << 48)
            | ((address & 0xFFF) << 32) | (data & 0xFFFFFFFF))


def entry_idle(cycles):
    return (OP_IDLE << 60) | cycles


def entry_wait_idle():
    return OP_WAIT_IDLE << 60


def entry_core_reset(picoseconds):
    return (OP_CORE_RESET << 60) | picoseconds


def entry_fabric_reset(cycles):
    return (OP_FABRIC_RESET << 60) | cycles


def entry_end():
    return OP_END << 60


def read_memh(path, width):
    """Hex words of a $readmemh file, comments dropped."""
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            for token in text.split():
                if token.startswith("@") or len(token) > width // 4:
                    raise ValueError(f"{path}:{number}: unexpected token {token!r}")
                words.append(int(token, 16))
    return words


class ScriptMismatch(Exception):
    """A script's own expectation disagrees with the model."""


def run_script(entries):
    """Runs script entries on a fresh model, checks every response and read
    expectation written in them, and returns the expected decision words."""
    model = Slice()
    for index, entry in enumerate(entries):
        opcode = entry >> 60
        address = (entry >> 32) & 0xFFF
        data = entry & 0xFFFFFFFF
        expected = (entry >> 48) & 1
        where = f"entry {index} ({entry:016x})"

        if opcode == OP_BEAT:
            model.beat((entry >> 24) & 1, (entry >> 25) & 1, (entry >> 16) & 0x3F,
                       entry & 0xFFFF)
        elif opcode == OP_WRITE:
            response = model.write(address, data)
            if response != expected:
                raise ScriptMismatch(f"{where}: write response {response}, script says {expected}")
        elif opcode == OP_READ:
            response, value = model.read(address)
            if response != expected:
                raise ScriptMismatch(f"{where}: read response {response}, script says {expected}")
            if (entry >> 49) & 1:
                if value is None:
                    raise Undecidable(f"{where}: compared read of an unknown value")
                if value != data:
                    raise ScriptMismatch(f"{where}: read {value:08x}, script says {data:08x}")
        elif opcode == OP_IDLE:
            model.idle(data)
        elif opcode == OP_WAIT_IDLE:
            model.wait_idle()
        elif opcode == OP_CORE_RESET:
            model.core_reset()
        elif opcode == OP_FABRIC_RESET:
            model.fabric_reset()
        elif opcode == OP_END:
            if index != len(entries) - 1:
                raise ScriptMismatch(f"{where}: END before the last entry")
            return model.outputs + [EXPECT_END]
        else:
            raise ScriptMismatch(f"{where}: unknown opcode {opcode:x}")
    raise ScriptMismatch("script has no END entry")


# ---------------------------------------------------------------------------
# Replay of case files
# ---------------------------------------------------------------------------

def replay(script_path):
    """Runs one script and compares with the expect file beside it."""
    expect_path = script_path.replace(".script.memh", ".expect.memh")
    if expect_path == script_path:
        raise ScriptMismatch(f"{script_path}: not a .script.memh file")
    produced = run_script(read_memh(script_path, 64))
    expected = read_memh(expect_path, 32)
    if produced != expected:
        for index, (got, want) in enumerate(zip(produced, expected)):
            if got != want:
                raise ScriptMismatch(f"{expect_path}: word {index} is {want:08x}, model gives {got:08x}")
        raise ScriptMismatch(f"{expect_path}: {len(expected)} words, model gives {len(produced)}")
    return len(produced) - 1


def main(arguments):
    if not arguments:
        print("usage: eq_model.py CASE.script.memh ...")
        return 2
    failures = 0
    for path in arguments:
        try:
            beats = replay(path)
            print(f"ok   {path}: {beats} decision beats")
        except (OSError, ValueError, ScriptMismatch, Undecidable) as error:
            failures += 1
            print(f"FAIL {path}: {error}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
