# ============================================================================
# test_rxd_model.py : reference model and interface emulation tests
# ============================================================================

import random
import unittest
from unittest import mock

import gen_cases
import rxd_model

PACKAGE = rxd_model.read_package()
TAPS = PACKAGE["FFE_TAPS"]
TAIL = PACKAGE["TAIL_DELAY"]
EPOCH = PACKAGE["EPOCH_WORDS"]
DEPTH = PACKAGE["EPOCH_DEPTH"]
APPLY = PACKAGE["CFG_APPLY"]
WORD = 64
LATENCY = 14


# ============================================================================
# Stimulus and decoding
# ============================================================================

def clamp(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def main_cursor(value=0x40):
    taps = [0x00] * TAPS
    taps[2] = value
    return taps


def plain_config(**changes):
    base = rxd_model.Config(ffe_taps=main_cursor())
    return base.replace(**changes)


def run_words(config, words, changes=None):
    """Processes words; changes maps a word index to configuration changes."""
    engine = rxd_model.RxdModel(config)
    results = []
    for index, samples in enumerate(words):
        if changes and index in changes:
            engine.set_config(**changes[index])
        results.append(engine.process_word(samples))
    return results


def random_words(rng, count, low=-64, high=63):
    return [[rng.randint(low, high) for _ in range(WORD)] for _ in range(count)]


def pam4_words(rng, count):
    return [[16 * rng.choice((-3, -1, 1, 3)) + rng.randint(-6, 6) for _ in range(WORD)]
            for _ in range(count)]


def sm_byte(value):
    return (0x80 | -value) if value < 0 else value


def assert_same(tc, actual, expected, what):
    """List comparison that names the first difference (difflib is slow on long lists)."""
    if len(actual) != len(expected):
        tc.fail(f"{what}: {len(actual)} items against {len(expected)}")
    for index, (a, e) in enumerate(zip(actual, expected)):
        if a != e:
            tc.fail(f"{what}: item {index} is {a}, expected {e}")


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def decode_lines(run):
    """Port values per line, by the vector layout."""
    lines = []
    for inputs, outputs, mask in run.lines:
        lines.append({
            "core_rst_n": field(inputs, 515, 1),
            "adc_valid": field(inputs, 513, 1),
            "cfg_phase": field(outputs, 170, 1),
            "sym_valid": field(outputs, 169, 1),
            "sym_data": field(outputs, 41, 128),
            "rvalid": field(outputs, 0, 1),
            "rdata": field(outputs, 3, 32),
            "handshake": field(outputs, 40, 2) << 3 | field(outputs, 35, 2) << 1 | field(outputs, 0, 1),
            "handshake_known": field(mask, 40, 1)})
    return lines


def bench_run(name="test", seed=1):
    run = gen_cases.Run(name, seed)
    run.power_up()
    return run


def adapting_bench(pattern, garbage, emulator_class=gen_cases.Emulator):
    run = gen_cases.Run("bubbles", 5)
    run.emulator = emulator_class()
    run.power_up()
    run.program([(gen_cases.CTRL, gen_cases.ctrl(0, True, True)),
                 (gen_cases.STEP, gen_cases.step_value(11, 11))]
                + gen_cases.ffe_settings([0, 0, 40]))
    run.settle()
    words = pam4_words(random.Random(9), 10 * EPOCH)
    feed = gen_cases.Feed(words, pattern, random.Random(3) if garbage else None)
    run.stream(feed)
    run.drain()
    return run


# ============================================================================
# Checks (each raises AssertionError through the test case)
# ============================================================================

def check_rounded_decay(tc):
    tc.assertEqual(rxd_model.iir_update(15, 0, 4), 14)
    tc.assertEqual(rxd_model.iir_update(-15, 0, 4), -14)
    tc.assertEqual(15 - (15 >> 4), 15, "a plain shift keeps +15")

    # D = 0 words after a charge, through the model
    charge = [[40] * WORD for _ in range(20)]
    alternate = [[40 if j % 2 == 0 else -40 for j in range(WORD)] for _ in range(150)]
    results = run_words(plain_config(mode=rxd_model.NRZ), charge + alternate)
    state = 0
    states = []
    for result in results:
        previous = 0 if result.restart else state
        state = clamp(previous - ((previous + 8) >> 4) + 16 * result.decision_sum, 16)
        tc.assertEqual(result.iir_state, state)
        states.append(state)
    tc.assertTrue(all(r.decision_sum == 0 for r in results[21:]))
    pairs = set(zip(states, states[1:]))
    tc.assertIn((15, 14), pairs)
    tc.assertEqual(states[-1], 7)


def check_ffe_saturation(tc):
    taps = [0x7F] * TAPS
    taps[1] = 0x85
    words = [[63] * WORD, [-64] * WORD, [(5 * j) % 128 - 64 for j in range(WORD)]]
    results = run_words(plain_config(ffe_taps=taps), words)
    history = [0] * (TAPS - 1)
    seen = set()
    for samples, result in zip(words, results):
        stream = history + samples
        for j in range(WORD):
            raw = sum(rxd_model.sm_decode(taps[i]) * stream[j + TAPS - 1 - i] for i in range(TAPS))
            expected = clamp((raw + 8) >> 4, 10)
            tc.assertEqual(result.y[j], expected)
            seen.add(expected)
        history = stream[-(TAPS - 1):]
    tc.assertIn(511, seen)
    tc.assertIn(-512, seen)


def check_state_saturation(tc):
    words = [[63] * WORD for _ in range(20)] + [[-64] * WORD for _ in range(40)]
    results = run_words(plain_config(k=15, ffe_taps=[0x7F] * TAPS), words)
    state = 0
    for result in results:
        previous = 0 if result.restart else state
        state = clamp(previous - ((previous + (1 << 14)) >> 15) + 16 * result.decision_sum, 16)
        tc.assertEqual(result.iir_state, state)
    states = [r.iir_state for r in results]
    tc.assertIn(32767, states)
    tc.assertIn(-32768, states)


def check_accumulator_saturation(tc):
    config = plain_config(ffe_adapt=True, dfe_adapt=True, mu_f=15, mu_d=15)
    words = [[30 + (j % 3)] * WORD for j in range(60)] + [[-30] * WORD for _ in range(60)]
    results = run_words(config, words)
    ffe = [rxd_model.sm_decode(code) * 65536 for code in config.ffe_taps]
    dfe = [0, 0]
    seen = set()
    for index, result in enumerate(results):
        ffe = [clamp(a - c * (1 << 15), 24) for a, c in zip(ffe, result.ffe_correlation)]
        dfe = [clamp(b + c * (1 << 15), 24) for b, c in zip(dfe, result.dfe_correlation)]
        tc.assertEqual(result.ffe_accumulators, ffe)
        tc.assertEqual(result.dfe_accumulators, dfe)
        seen.update(ffe + dfe[:1])
        if index % EPOCH == 0 and index >= EPOCH:
            source = results[index - DEPTH]
            expected = [max(-127, a >> 16) for a in source.ffe_accumulators]
            tc.assertEqual(result.ffe_taps, expected)
    tc.assertIn((1 << 23) - 1, seen)
    tc.assertIn(-(1 << 23), seen)
    tc.assertTrue(any(-127 in r.ffe_taps for r in results))


def check_gray_map(tc):
    gray = {0: 0b00, 1: 0b01, 2: 0b11, 3: 0b10}
    levels = [-48, -16, 16, 48]
    word = [levels[(j // 3) % 4] for j in range(WORD)]
    result = run_words(plain_config(), [word, word])[1]
    tc.assertEqual(set(result.decisions), {0, 1, 2, 3})
    for j, decision in enumerate(result.decisions):
        tc.assertEqual(decision, levels.index(word[(j - 2) % WORD]))
        tc.assertEqual(result.symbols[j], gray[decision])
        tc.assertEqual(field(result.sym_data, 2 * j, 2), gray[decision])

    result = run_words(plain_config(mode=rxd_model.NRZ), [word, word])[1]
    for j, decision in enumerate(result.decisions):
        tc.assertEqual(result.symbols[j], 1 if word[(j - 2) % WORD] > 0 else 0)
        tc.assertEqual(result.symbols[j], decision & 1)


def direct_form(results, mode, h1, h2, thresholds):
    """Decision feedback written out in the plain serial form."""
    decisions = []
    previous = [0, 0]
    for result in results:
        if result.restart:
            previous = [0, 0]
        for j in range(WORD):
            if mode == rxd_model.NRZ:
                z = result.v[j] - h1 * (2 * previous[0] - 1) - h2 * (2 * previous[1] - 1)
                decision = 1 if z >= 0 else 0
            else:
                z = result.v[j] - h1 * (2 * previous[0] - 3)
                decision = sum(1 for threshold in thresholds if z >= threshold)
            decisions.append(decision)
            previous = [decision, previous[0]]
    return decisions


def check_nrz_state_bits(tc):
    rng = random.Random(4)
    config = plain_config(mode=rxd_model.NRZ, dfe_taps=[sm_byte(30), sm_byte(-20)])
    results = run_words(config, random_words(rng, 6))
    expected = direct_form(results, rxd_model.NRZ, 30, -20, ())
    assert_same(tc, [d & 1 for r in results for d in r.decisions], expected, "NRZ decisions")
    for n in range(1, len(expected)):
        result = results[n // WORD]
        tc.assertEqual(result.decisions[n % WORD], 2 * expected[n - 1] + expected[n])

    config = plain_config(dfe_taps=[sm_byte(-25), sm_byte(40)], th_lo=-100, th_mid=10, th_hi=90)
    results = run_words(config, random_words(rng, 6))
    expected = direct_form(results, rxd_model.PAM4, -25, 40, (-100, 10, 90))
    assert_same(tc, [d for r in results for d in r.decisions], expected, "PAM4 decisions")


def check_tile_resolution(tc):
    rng = random.Random(6)
    for mode in (rxd_model.PAM4, rxd_model.NRZ):
        config = plain_config(mode=mode, dfe_taps=[sm_byte(45), sm_byte(-35)],
                              th_lo=-150, th_mid=-20, th_hi=110)
        for result in run_words(config, random_words(rng, 8)):
            decisions, final = rxd_model.resolve_by_tiles(result.maps, result.states[0])
            assert_same(tc, decisions, result.decisions, "tile decisions")
            tc.assertEqual(final, result.states[-1])


def check_restart(tc):
    rng = random.Random(8)
    lookahead = [sm_byte(20 + j % 9) for j in range(WORD)]
    config = plain_config(lookahead=lookahead, k=3)
    change = 40
    words = pam4_words(rng, change + 2 * TAIL)
    results = run_words(config, words, {change: {"mode": rxd_model.NRZ}})
    for w in range(TAIL, change):
        tc.assertEqual(results[w].tail_state, results[w - TAIL].iir_state)
    tc.assertTrue(results[change].restart)
    tc.assertEqual(results[change].states[0], 0)
    tc.assertEqual(results[change].iir_state, clamp(16 * results[change].decision_sum, 16))
    for w in range(change, change + TAIL):
        tc.assertEqual(results[w].tail_state, 0, f"word {w}")
    tc.assertNotEqual(results[change].iir_state, 0)
    tc.assertEqual(results[change + TAIL].tail_state, results[change].iir_state)


def check_epochs(tc):
    rng = random.Random(10)
    config = plain_config(ffe_adapt=True, dfe_adapt=True, mu_f=10, mu_d=11,
                          ffe_taps=main_cursor(0x30))
    results = run_words(config, pam4_words(rng, 6 * EPOCH))
    initial = [rxd_model.sm_decode(code) for code in config.ffe_taps]
    changed = False
    for w, result in enumerate(results):
        epoch = w // EPOCH
        if epoch == 0:
            expected = initial
            expected_dfe = [0, 0]
        else:
            source = results[epoch * EPOCH - DEPTH]
            expected = [max(-127, a >> 16) for a in source.ffe_accumulators]
            expected_dfe = [max(-127, b >> 16) for b in source.dfe_accumulators]
        tc.assertEqual(result.ffe_taps, expected, f"word {w}")
        tc.assertEqual(result.dfe_taps, expected_dfe, f"word {w}")
        changed |= expected != initial
    tc.assertTrue(changed)


def check_tap_write(tc):
    rng = random.Random(12)
    config = plain_config(ffe_adapt=True, mu_f=9)
    engine = rxd_model.RxdModel(config)
    words = pam4_words(rng, 4 * EPOCH)
    results = []
    for w, samples in enumerate(words):
        if w == 2 * EPOCH - DEPTH + 1:
            engine.write_ffe_tap(3, 0x85)
            tc.assertEqual(engine.ffe_accumulators[3], -5 * 65536)
        results.append(engine.process_word(samples))
    written = 2 * EPOCH - DEPTH + 1
    expected = clamp(-5 * 65536 - results[written].ffe_correlation[3] * (1 << 9), 24)
    tc.assertEqual(results[written].ffe_accumulators[3], expected)
    for w in range(2 * EPOCH, 3 * EPOCH):
        tc.assertEqual(results[w].ffe_taps[3], -5)


def check_sign_magnitude(tc):
    tc.assertEqual(rxd_model.sm_decode(0x80), 0)
    tc.assertEqual(rxd_model.sm_decode(0xFF), -127)
    tc.assertEqual(rxd_model.sm_decode(0x7F), 127)
    tc.assertEqual(rxd_model.sm_encode(0), 0x00)
    tc.assertEqual(rxd_model.sm_encode(-1), 0x81)
    words = random_words(random.Random(14), 3)
    negative_zero = main_cursor()
    negative_zero[4] = 0x80
    first = run_words(plain_config(ffe_taps=negative_zero), words)
    second = run_words(plain_config(), words)
    tc.assertEqual([r.y for r in first], [r.y for r in second])


def check_rounding(tc):
    for value, shift, expected in ((-8, 4, 0), (8, 4, 1), (-24, 4, -1), (-9, 4, -1),
                                   (7, 4, 0), (2047, 12, 0), (-2049, 12, -1), (5, 0, 5)):
        tc.assertEqual(rxd_model.round_shift(value, shift), expected, (value, shift))


def random_pattern(seed, share):
    rng = random.Random(seed)
    while True:
        yield 1 if rng.random() < share else 0


def check_bubbles(tc, emulator_class=gen_cases.Emulator):
    full = adapting_bench(gen_cases.full_pattern(), False, emulator_class)
    sparse = adapting_bench(random_pattern(2, 0.4), True, emulator_class)
    tc.assertEqual(len(full.words()), 10 * EPOCH)
    assert_same(tc, sparse.symbol_stream(), full.symbol_stream(), "symbols with bubbles")
    first = full.words()[0].result.ffe_taps
    tc.assertNotEqual(full.words()[-1].result.ffe_taps, first)


class CycleTaps(gen_cases.Emulator):
    """Taps taken from the accumulators as they stand at capture (DR-3)."""

    def before_word(self, edge):
        views = self.views.after(edge - 1)
        self.model.ffe_in_use = [rxd_model.sm_decode(code) for code in views["ffe_now"]]
        dfe = views["dfe_now"]
        self.model.dfe_in_use = [rxd_model.sm_decode(dfe & 0xFF), rxd_model.sm_decode(dfe >> 8)]


def check_cycle_timing(tc):
    run = gen_cases.Run("timing", 1)
    run.idle(6)
    run.core_rst_n = run.cfg_rst_n = 1
    run.read(gen_cases.ID)
    feed = gen_cases.Feed(gen_cases.SampleSource(random.Random(3)).words(200))
    run.stream(feed, until=lambda: len(run.words()) >= 5)
    run.drain()
    lines = decode_lines(run)
    release = next(k for k, line in enumerate(lines) if line["core_rst_n"]) + 1
    regfile = next(e[1] for e in run.emulator.log if e[0] == "regfile_release")
    tc.assertEqual(regfile, release + 4)
    tc.assertEqual(run.emulator.ready_edge, regfile + 125)
    tc.assertEqual([lines[k]["cfg_phase"] for k in range(release, release + 6)],
                   [0, 0, 0, 1, 0, 1])
    inputs = [k for k, line in enumerate(lines) if line["adc_valid"]]
    accepted = [k for k in inputs if k + 1 >= run.emulator.ready_edge]
    outputs = [k for k, line in enumerate(lines) if line["sym_valid"]]
    tc.assertLess(inputs[0] + 1, run.emulator.ready_edge)
    tc.assertEqual(accepted[0] + 1, run.emulator.ready_edge)
    tc.assertEqual([k + LATENCY for k in accepted], outputs)
    for k, word in zip(outputs, run.words()):
        tc.assertEqual(lines[k]["sym_data"], word.result.sym_data)
    reads = [line["rdata"] for line in lines if line["rvalid"]]
    tc.assertEqual(reads[0], 0x52580100 | TAPS)


def check_read_before_write(tc):
    run = bench_run()
    run.write(gen_cases.CTRL, 0x3)
    first = run.read(gen_cases.CTRL)
    run.settle()
    second = run.read(gen_cases.CTRL)
    run.settle()
    log = run.emulator.log
    write_edge = next(e[1] for e in log if e[0] == "write")
    read_edge = next(e[1] for e in log if e[0] == "read")
    tc.assertEqual(write_edge, read_edge)
    tc.assertEqual(first.result, 0x8)
    tc.assertEqual(second.result, 0x3)


def check_config_boundary(tc):
    run = bench_run()
    feed = gen_cases.Feed(gen_cases.SampleSource(random.Random(4)).words(80))
    run.stream(feed, words=10)
    run.write(gen_cases.IIR, 9)
    run.stream(feed)
    run.drain()
    write_edge = next(e[1] for e in run.emulator.log if e[0] == "write")
    for word in run.words():
        tc.assertEqual(word.config.k, 9 if word.edge >= write_edge + APPLY else 4, word.edge)
    tc.assertTrue(any(w.edge == write_edge + APPLY for w in run.words()))


def check_write_cancel(tc):
    run = bench_run()
    run.align()
    run.write(gen_cases.THR1, 0x0038_0070)
    run.core_rst_n = 0
    reset_edge = run.line + 1
    run.idle(12)
    run.core_rst_n = 1
    run.settle()
    log = run.emulator.log
    writes = [e[1] for e in log if e[0] == "write" and e[2] == gen_cases.THR1]
    tc.assertEqual(len(writes), 1)
    tc.assertGreaterEqual(writes[0], run.emulator.ready_edge)
    tc.assertEqual([e[1] for e in log if e[0] == "write_cancelled"], [reset_edge + 2])
    tc.assertEqual(run.emulator.registers.values[gen_cases.THR1], 0x0038_0070)


def check_cfg_reset_transfers(tc):
    run = bench_run()
    late_mask = []
    for shifted in (False, True):
        held = run.read(gen_cases.IIR_STATE, delay=1 << 20)
        run.stream(gen_cases.Feed([]), until=lambda: held.seen >= 2)
        run.align()
        if shifted:
            run.step()
        late_mask.append(run.allowed_now())
        run.cfg_reset(True)
        run.idle(12)
        run.align()
        run.cfg_reset(False)
        after = run.read(gen_cases.CTRL)
        run.settle()
        tc.assertTrue(held.lost and not held.done)
        tc.assertEqual(after.result, 0x8)
    tc.assertEqual(late_mask, [True, False])
    lines = decode_lines(run)
    reads = sum(1 for k in range(1, len(lines)) if lines[k]["rvalid"] and not lines[k - 1]["rvalid"])
    tc.assertEqual(reads, 4)
    for k in range(1, len(lines)):
        if lines[k]["handshake_known"] and lines[k - 1]["handshake_known"]:
            if lines[k]["handshake"] != lines[k - 1]["handshake"]:
                tc.assertEqual(lines[k]["cfg_phase"], 0, f"handshake change at line {k}")


def check_gate_expectations(tc):
    run = bench_run()
    run.program([(gen_cases.CTRL, gen_cases.ctrl(0))])
    run.settle()
    source = random.Random(4)
    run.stream(gen_cases.Feed(pam4_words(source, 5)))
    run.idle(60)
    run.write(gen_cases.la(3), 0x0102_0304)
    run.settle()
    run.idle(60)
    run.write(gen_cases.CTRL, gen_cases.ctrl(0, gating=False))
    run.settle()
    run.idle(60)
    run.stream(gen_cases.Feed(pam4_words(source, 5)))
    run.idle(60)
    run.write(gen_cases.CTRL, gen_cases.ctrl(0))
    run.settle()
    run.idle(60)
    run.core_rst_n = 0
    run.idle(10)
    run.core_rst_n = 1
    run.wait_ready()
    run.idle(60)
    bits = run.gate_expectations()
    emulator = run.emulator

    def flagged(flag, first, last):
        return [edge for edge in range(max(0, first), min(len(bits), last + 1)) if bits[edge] & flag]

    stages = gen_cases.STAGES_CLOSED
    tile = gen_cases.TILE_CLOSED
    opened = gen_cases.ALL_OPEN
    for word in emulator.accepted:
        tc.assertEqual(flagged(stages | tile, word.edge - 3, word.edge + 15), [], f"word at {word.edge}")
    writes = [entry[1] for entry in emulator.log if entry[0] == "write"]
    for edge in writes:
        tc.assertEqual(flagged(tile, edge - 4, edge + 24), [], f"write at {edge}")
    tc.assertEqual(flagged(stages | tile | opened, 0, emulator.core_resets[0].ready + 4), [])
    gated_off, gated_on = writes[-2:]
    tc.assertEqual(flagged(opened, gated_off - 4, gated_off + 24), [])
    tc.assertTrue(flagged(opened, gated_off + 25, gated_off + 40))
    tc.assertEqual(flagged(stages | tile, gated_off - 4, gated_on + 24), [])
    tc.assertTrue(flagged(stages, gated_on + 25, gated_on + 40))
    tc.assertEqual(flagged(opened, gated_on - 4, len(bits)), [])
    reset = emulator.core_resets[-1]
    tc.assertEqual(flagged(stages, reset.assert_edge, reset.release + 8), [])
    tc.assertTrue(bits[reset.release + 9] & stages, "stage gates checked from E + 9")
    tc.assertEqual(flagged(tile | opened, reset.assert_edge, reset.ready + 4), [])
    tc.assertTrue(flagged(tile, reset.ready + 5, len(bits)))


def check_register_map(tc):
    for name in ("ID", "CTRL", "IIR", "STEP", "THR0", "THR1", "STATUS", "IIR_STATE",
                 "FFE_TAP", "FFE_NOW", "DFE_TAP", "DFE_NOW", "LA"):
        tc.assertEqual(getattr(gen_cases, name), PACKAGE["ADDR_" + name], name)


# ============================================================================
# Tests
# ============================================================================

CHECKS = {
    "rounded_decay": check_rounded_decay,
    "ffe_saturation": check_ffe_saturation,
    "state_saturation": check_state_saturation,
    "accumulator_saturation": check_accumulator_saturation,
    "gray_map": check_gray_map,
    "nrz_state_bits": check_nrz_state_bits,
    "tile_resolution": check_tile_resolution,
    "restart": check_restart,
    "epochs": check_epochs,
    "tap_write": check_tap_write,
    "sign_magnitude": check_sign_magnitude,
    "rounding": check_rounding,
    "bubbles": check_bubbles,
    "cycle_timing": check_cycle_timing,
    "read_before_write": check_read_before_write,
    "config_boundary": check_config_boundary,
    "register_map": check_register_map,
    "write_cancel": check_write_cancel,
    "cfg_reset_transfers": check_cfg_reset_transfers,
    "gate_expectations": check_gate_expectations,
}


def plain_shift(previous, drive, shift):
    return clamp(previous - (previous >> shift) + drive, 16)


def wrapped_state(previous, drive, shift):
    value = previous - rxd_model.round_shift(previous, shift) + drive
    return ((value + 32768) & 0xFFFF) - 32768


def swapped_compose(outer, inner):
    return tuple(inner[outer[u]] for u in range(4))


def ignore_segment(history, word, segment_start):
    return history.get(word - TAIL, 0)


def early_mask(self, line):
    return any(line >= start and (end is None or line < end) for start, end in self.cfg_windows)


def adding_write(self, index, code):
    self.ffe_accumulators[index] += rxd_model.sm_decode(code) * 65536


def toward_zero(value, shift):
    if shift == 0:
        return value
    return int((value + (1 << (shift - 1))) / (1 << shift))


# wrong variants: (check, object, attribute, replacement)
VARIANTS = {
    "plain_shift": ("rounded_decay", rxd_model, "iir_update", plain_shift),
    "no_sat10": ("ffe_saturation", rxd_model, "ffe_output", lambda raw: rxd_model.round_shift(raw, 4)),
    "wrapped_state": ("state_saturation", rxd_model, "iir_update", wrapped_state),
    "no_sat24": ("accumulator_saturation", rxd_model, "accumulate", lambda a, step: a + step),
    "no_tap_clamp": ("accumulator_saturation", rxd_model, "tap_of", lambda a: a >> 16),
    "binary_map": ("gray_map", rxd_model, "PAM4_SYMBOL", (0b00, 0b01, 0b10, 0b11)),
    "swapped_nrz_state": ("nrz_state_bits", rxd_model, "nrz_next", lambda u, b: 2 * b + (u & 1)),
    "swapped_nrz_taps": ("nrz_state_bits", rxd_model, "nrz_offset",
                         lambda h1, h2, u: h2 * (2 * (u & 1) - 1) + h1 * (2 * (u >> 1) - 1)),
    "swapped_compose": ("tile_resolution", rxd_model, "compose", swapped_compose),
    "no_restart": ("restart", rxd_model, "tail_state", ignore_segment),
    "depth_one": ("epochs", rxd_model, "EPOCH_DEPTH", 1),
    "adding_write": ("tap_write", rxd_model.RxdModel, "write_ffe_tap", adding_write),
    "twos_complement": ("sign_magnitude", rxd_model, "sm_decode",
                        lambda code: code - 256 if code & 0x80 else code),
    "toward_zero": ("rounding", rxd_model, "round_shift", toward_zero),
    "cycle_taps": ("bubbles", None, None, None),
    "latency_13": ("cycle_timing", gen_cases, "OUTPUT_EDGE", 12),
    "write_before_read": ("read_before_write", gen_cases.Emulator, "READ_BEFORE_WRITE", False),
    "apply_7": ("config_boundary", gen_cases, "CFG_APPLY", APPLY - 1),
    "status_moved": ("register_map", gen_cases, "STATUS", 0x020),
    "no_cancel": ("write_cancel", gen_cases.Emulator, "_cancel_write", lambda self, edge: None),
    "slave_kept": ("cfg_reset_transfers", gen_cases.Emulator, "_reset_slave", lambda self: None),
    "mask_at_g2": ("cfg_reset_transfers", gen_cases.Emulator, "_cfg_forced", early_mask),
    "gates_no_margin": ("gate_expectations", gen_cases, "GATE_MARGIN", 0),
    "gates_late_after_reset": ("gate_expectations", gen_cases, "RESET_LEAVES", 8),
}


class ModelTests(unittest.TestCase):
    pass


class WrongVariantTests(unittest.TestCase):
    """Every check must fail on a deliberately wrong variant."""


def make_test(check):
    def test(self):
        check(self)
    return test


def make_variant_test(check_name, target, attribute, replacement):
    def test(self):
        with self.assertRaises(self.failureException):
            if check_name == "bubbles":
                check_bubbles(self, CycleTaps)
            else:
                with mock.patch.object(target, attribute, replacement):
                    CHECKS[check_name](self)
    return test


for _name, _check in CHECKS.items():
    setattr(ModelTests, "test_" + _name, make_test(_check))
for _name, _variant in VARIANTS.items():
    setattr(WrongVariantTests, "test_" + _name, make_variant_test(*_variant))


if __name__ == "__main__":
    unittest.main()
