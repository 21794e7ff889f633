# ============================================================================
# rxd_model.py : bit-exact word-level reference model
# ============================================================================

import copy
import dataclasses
import pathlib
import re

PACKAGE_FILE = pathlib.Path(__file__).resolve().parents[1] / "rtl" / "rxd_pkg.sv"


def read_package(path=PACKAGE_FILE):
    text = pathlib.Path(path).read_text()
    constants = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        constants[name] = int(value)
    literal = r"localparam\s+logic\s*\[[^\]]*\]\s*(\w+)\s*=\s*\d+'([hHdDbB])([0-9a-fA-F_]+)\s*;"
    bases = {"h": 16, "d": 10, "b": 2}
    for name, base, digits in re.findall(literal, text):
        constants[name] = int(digits.replace("_", ""), bases[base.lower()])
    return constants


PACKAGE = read_package()
FFE_TAPS = PACKAGE["FFE_TAPS"]
WORD_SAMPLES = PACKAGE["WORD_SAMPLES"]
TILES = PACKAGE["TILES"]
TILE_SAMPLES = PACKAGE["TILE_SAMPLES"]
TAIL_DELAY = PACKAGE["TAIL_DELAY"]
EPOCH_WORDS = PACKAGE["EPOCH_WORDS"]
EPOCH_DEPTH = PACKAGE["EPOCH_DEPTH"]

PAM4 = 0
NRZ = 1

# PAM4 level index to symbol (Gray)
PAM4_SYMBOL = (0b00, 0b01, 0b11, 0b10)

IDENTITY_MAP = (0, 1, 2, 3)


# ============================================================================
# Number formats
# ============================================================================

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value < low:
        return low
    if value > high:
        return high
    return value


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sm_decode(code):
    magnitude = code & 0x7F
    return -magnitude if code & 0x80 else magnitude


def sm_encode(value):
    if value < 0:
        return 0x80 | -value
    return value


def sign(value):
    return 1 if value >= 0 else -1


def ffe_output(raw):
    return saturate(round_shift(raw, 4), 10)


def iir_update(previous, drive, shift):
    return saturate(previous - round_shift(previous, shift) + drive, 16)


def accumulate(accumulator, step):
    return saturate(accumulator + step, 24)


def tap_of(accumulator):
    return max(-127, accumulator >> 16)


def tail_state(history, word, segment_start):
    if word - TAIL_DELAY >= segment_start:
        return history[word - TAIL_DELAY]
    return 0


# ============================================================================
# Levels, slicers and maps
# ============================================================================

def level(state, mode):
    if mode == NRZ:
        return 2 * (state & 1) - 1
    return 2 * state - 3


def nrz_next(state, bit):
    return 2 * (state & 1) + bit


def nrz_offset(h1, h2, state):
    return h1 * (2 * (state & 1) - 1) + h2 * (2 * (state >> 1) - 1)


def compose(outer, inner):
    return tuple(outer[inner[u]] for u in range(4))


def tile_maps(maps):
    result = []
    for tile in range(len(maps) // TILE_SAMPLES):
        combined = IDENTITY_MAP
        for position in range(tile * TILE_SAMPLES, (tile + 1) * TILE_SAMPLES):
            combined = compose(maps[position], combined)
        result.append(combined)
    return result


def exclusive_prefix(tiles):
    prefixes = []
    running = IDENTITY_MAP
    for tile_map in tiles:
        prefixes.append(running)
        running = compose(tile_map, running)
    return prefixes, running


def resolve_by_tiles(maps, start):
    """Decisions and final state as the tiles and the top form them."""
    prefixes, full = exclusive_prefix(tile_maps(maps))
    decisions = []
    for tile, prefix in enumerate(prefixes):
        state = prefix[start]
        for position in range(tile * TILE_SAMPLES, (tile + 1) * TILE_SAMPLES):
            state = maps[position][state]
            decisions.append(state)
    return decisions, full[start]


# ============================================================================
# Configuration record
# ============================================================================

def default_ffe_taps(taps=None):
    taps = FFE_TAPS if taps is None else taps
    return [0x40 if i == PACKAGE["PRECURSORS"] else 0x00 for i in range(taps)]


@dataclasses.dataclass
class Config:
    mode: int = PAM4
    k: int = 4
    mu_f: int = 0
    mu_d: int = 0
    ffe_adapt: bool = False
    dfe_adapt: bool = False
    th_lo: int = -128
    th_mid: int = 0
    th_hi: int = 128
    dl: int = 64
    lookahead: list = dataclasses.field(default_factory=lambda: [0] * WORD_SAMPLES)
    ffe_taps: list = dataclasses.field(default_factory=default_ffe_taps)
    dfe_taps: list = dataclasses.field(default_factory=lambda: [0, 0])

    def replace(self, **changes):
        result = copy.deepcopy(self)
        for name, value in changes.items():
            if not hasattr(result, name):
                raise AttributeError(f"no configuration field {name}")
            setattr(result, name, copy.deepcopy(value))
        return result


@dataclasses.dataclass
class WordResult:
    word: int
    restart: bool
    mode: int
    symbols: list
    sym_data: int
    ffe_taps: list
    dfe_taps: list
    y: list
    tail: list
    v: list
    candidates: list
    maps: list
    states: list
    decisions: list
    errors: list
    decision_sum: int
    drive: int
    tail_state: int
    iir_state: int
    ffe_correlation: list
    dfe_correlation: list
    ffe_accumulators: list
    dfe_accumulators: list


# ============================================================================
# Word-level model
# ============================================================================

class RxdModel:
    def __init__(self, config=None, taps=None):
        self.taps = FFE_TAPS if taps is None else taps
        self.reload(config if config is not None else Config(ffe_taps=default_ffe_taps(self.taps)))

    def reload(self, config):
        """Core reset followed by the reload from the register file."""
        if len(config.ffe_taps) != self.taps or len(config.lookahead) != WORD_SAMPLES:
            raise ValueError("configuration does not match the model size")
        self.config = copy.deepcopy(config)
        self.samples = [0] * (self.taps - 1)
        self.dfe_state = 0
        self.iir = 0
        self.iir_history = {}
        self.ffe_accumulators = [sm_decode(code) * 65536 for code in config.ffe_taps]
        self.dfe_accumulators = [sm_decode(code) * 65536 for code in config.dfe_taps]
        self.word = 0
        self.segment_start = 0
        self.last_mode = None
        self.ffe_in_use = [tap_of(a) for a in self.ffe_accumulators]
        self.dfe_in_use = [tap_of(b) for b in self.dfe_accumulators]
        self.snapshot = None
        self.snapshot_due = False

    def set_config(self, config=None, **changes):
        """Configuration for every later word."""
        base = self.config if config is None else config
        self.config = base.replace(**changes)

    def write_ffe_tap(self, index, code):
        """Tap register write at the boundary in front of the next word."""
        self.ffe_accumulators[index] = sm_decode(code) * 65536

    def write_dfe_tap(self, index, code):
        self.dfe_accumulators[index] = sm_decode(code) * 65536

    def process_word(self, samples):
        if len(samples) != WORD_SAMPLES:
            raise ValueError("a word holds 64 samples")
        config = self.config
        mode = config.mode
        word = self.word
        taps = self.taps

        # restart and segment
        restart = word == 0 or mode != self.last_mode
        if restart:
            self.segment_start = word

        # taps in use at epoch boundaries
        if self.snapshot_due:
            self.snapshot = ([tap_of(a) for a in self.ffe_accumulators],
                             [tap_of(b) for b in self.dfe_accumulators])
            self.snapshot_due = False
        if word % EPOCH_WORDS == 0 and word > 0:
            self.ffe_in_use, self.dfe_in_use = copy.deepcopy(self.snapshot)
        ffe = self.ffe_in_use
        h1, h2 = self.dfe_in_use

        # FFE and tail subtraction
        history = self.samples + list(samples)
        lookahead = [sm_decode(code) for code in config.lookahead]
        tail_in = tail_state(self.iir_history, word, self.segment_start)
        y = []
        tail = []
        v = []
        for j in range(WORD_SAMPLES):
            base = j + taps - 1
            raw = 0
            for i in range(taps):
                raw += ffe[i] * history[base - i]
            y.append(ffe_output(raw))
            tail.append(round_shift(tail_in * lookahead[j], 12))
            v.append(y[j] - tail[j])

        # speculative slicers
        if mode == NRZ:
            offsets = [nrz_offset(h1, h2, u) for u in range(4)]
        else:
            offsets = [h1 * level(u, PAM4) for u in range(4)]
        candidates = []
        maps = []
        for j in range(WORD_SAMPLES):
            row = [v[j] - offsets[u] for u in range(4)]
            if mode == NRZ:
                entry = tuple(nrz_next(u, 1 if row[u] >= 0 else 0) for u in range(4))
            else:
                entry = tuple((row[u] >= config.th_lo) + (row[u] >= config.th_mid)
                              + (row[u] >= config.th_hi) for u in range(4))
            candidates.append(row)
            maps.append(entry)

        # serial resolution
        state = 0 if restart else self.dfe_state
        states = [state]
        for j in range(WORD_SAMPLES):
            state = maps[j][state]
            states.append(state)
        decisions = states[1:]

        # symbols
        if mode == NRZ:
            symbols = [d & 1 for d in decisions]
        else:
            symbols = [PAM4_SYMBOL[d] for d in decisions]
        sym_data = 0
        for j, symbol in enumerate(symbols):
            sym_data |= symbol << (2 * j)

        # IIR state
        decision_sum = sum(level(d, mode) for d in decisions)
        drive = 16 * decision_sum
        previous = 0 if restart else self.iir
        iir = iir_update(previous, drive, config.k)

        # LMS correlations
        errors = []
        ffe_correlation = [0] * taps
        dfe_correlation = [0, 0]
        for j in range(WORD_SAMPLES):
            before = states[j]
            error = candidates[j][before] - config.dl * level(decisions[j], mode)
            errors.append(error)
            error_sign = sign(error)
            base = j + taps - 1
            for i in range(taps):
                ffe_correlation[i] += error_sign * sign(history[base - i])
            if mode == NRZ:
                dfe_correlation[0] += error_sign * (2 * (before & 1) - 1)
                dfe_correlation[1] += error_sign * (2 * (before >> 1) - 1)
            else:
                dfe_correlation[0] += error_sign * sign(level(before, PAM4))

        # accumulators
        if config.ffe_adapt:
            step = 1 << config.mu_f
            self.ffe_accumulators = [accumulate(a, -c * step)
                                     for a, c in zip(self.ffe_accumulators, ffe_correlation)]
        if config.dfe_adapt:
            step = 1 << config.mu_d
            self.dfe_accumulators = [accumulate(b, c * step)
                                     for b, c in zip(self.dfe_accumulators, dfe_correlation)]

        # state after the word
        self.dfe_state = states[-1]
        self.iir = iir
        self.iir_history[word] = iir
        self.iir_history.pop(word - TAIL_DELAY - 1, None)
        self.samples = history[len(history) - (taps - 1):] if taps > 1 else []
        self.last_mode = mode
        self.word = word + 1
        if (word + EPOCH_DEPTH) % EPOCH_WORDS == 0:
            self.snapshot_due = True

        return WordResult(
            word=word, restart=restart, mode=mode, symbols=symbols, sym_data=sym_data,
            ffe_taps=list(ffe), dfe_taps=[h1, h2], y=y, tail=tail, v=v,
            candidates=candidates, maps=maps, states=states, decisions=decisions,
            errors=errors, decision_sum=decision_sum, drive=drive, tail_state=tail_in,
            iir_state=iir, ffe_correlation=ffe_correlation, dfe_correlation=dfe_correlation,
            ffe_accumulators=list(self.ffe_accumulators),
            dfe_accumulators=list(self.dfe_accumulators))


# ============================================================================
# Status views
# ============================================================================

def status_views(model):
    """Values of the RO registers FFE_NOW, DFE_NOW and IIR_STATE."""
    ffe_now = [sm_encode(tap_of(a)) for a in model.ffe_accumulators]
    dfe_now = sm_encode(tap_of(model.dfe_accumulators[0]))
    dfe_now |= sm_encode(tap_of(model.dfe_accumulators[1])) << 8
    return {"ffe_now": ffe_now, "dfe_now": dfe_now, "iir_state": model.iir & 0xFFFFFFFF}
