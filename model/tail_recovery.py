#!/usr/bin/env python3
# ============================================================================
# tail_recovery.py : tail canceller lock and recovery after error bursts
# ============================================================================

import argparse
import copy
import math
import multiprocessing
import sys
import time

import numpy as np

import rxd_model as model

WORD = model.WORD_SAMPLES
TAIL_WORDS = model.TAIL_DELAY
PRECURSORS = model.PACKAGE["PRECURSORS"]

SHIFT = 8
RHO = (1.0 - 2.0 ** -SHIFT) ** (1.0 / WORD)
CODES_PER_LEVEL = 16
NOISE_RMS = 1.0
GAIN = 0.002
CASE_WARMUP = 2000
CASE_BURST = 4
BURST_KINDS = ("+63", "-63", "random")
MAX_JOBS = 4
PARTS = ("case", "sweep", "gain", "monitor", "clear")


# ============================================================================
# Lane
# ============================================================================

def lane_samples(seed, words, gain):
    """ADC words of a PAM4 lane with noise and a geometric postcursor tail."""
    rng = np.random.default_rng(seed)
    levels = rng.choice(np.array([-3, -1, 1, 3]), size=(words, WORD))
    noise = rng.normal(0.0, NOISE_RMS, size=(words, WORD))
    amplitude = CODES_PER_LEVEL * levels.astype(float)

    # tail from earlier samples of the same word
    delay = np.arange(WORD)[:, None] - np.arange(WORD)[None, :]
    inside = np.where(delay > 0, gain * RHO ** np.maximum(delay, 0), 0.0)
    tail = amplitude @ inside.T

    # tail carried in from earlier words
    weights = gain * RHO ** (WORD - np.arange(WORD))
    position = RHO ** np.arange(WORD)
    carry = 0.0
    for w in range(words):
        tail[w] += carry * position
        carry = carry * RHO ** WORD + amplitude[w] @ weights

    samples = np.clip(np.rint(amplitude + tail + noise), -64, 63).astype(int)
    return samples, levels


def symbol_errors(decided, levels, word):
    """Decision j of word w against the symbol sent at 64w + j - 2."""
    flat = levels.reshape(-1)
    first = word * WORD - PRECURSORS
    skip = max(0, -first)
    return int(np.count_nonzero(decided[skip:] != flat[first + skip:first + WORD]))


def burst_samples(kind, length, seed):
    if kind == "+63":
        return np.full((length, WORD), 63)
    if kind == "-63":
        return np.full((length, WORD), -63)
    rng = np.random.default_rng(1000 * seed + length)
    return rng.integers(-64, 64, size=(length, WORD))


# ============================================================================
# Configuration
# ============================================================================

def full_code(gain):
    # 2^12 for rnd_12, times the FFE gain of 4, times 16 codes per level over U = 16 D
    return 4 * 2 ** 12 * gain * RHO ** (TAIL_WORDS * WORD)


def lookahead_codes(gain, fraction):
    codes = []
    for j in range(WORD):
        value = math.floor(fraction * full_code(gain) * RHO ** j + 0.5)
        if value > 127:
            raise ValueError(f"lookahead coefficient {value} exceeds 127 (g = {gain}, f = {fraction:.3f})")
        codes.append(model.sm_encode(value))
    return codes


def lane_config(gain, fraction):
    return model.Config(mode=model.PAM4, k=SHIFT, th_lo=-128, th_mid=0, th_hi=128,
                        lookahead=lookahead_codes(gain, fraction))


def step(lane, samples):
    result = lane.process_word(samples.tolist())
    decided = 2 * np.array(result.decisions) - 3
    return decided, result.iir_state


# ============================================================================
# Runs
# ============================================================================

def case_task(job):
    """The reported case: 2000 words, 4 words of +63, then a long stretch."""
    seed, fraction, after, block = job
    words = CASE_WARMUP + CASE_BURST + after
    samples, levels = lane_samples(seed, words, GAIN)
    samples[CASE_WARMUP:CASE_WARMUP + CASE_BURST] = 63
    lane = model.RxdModel(lane_config(GAIN, fraction))
    before = 0
    errors = []
    states = []
    for w in range(words):
        decided, state = step(lane, samples[w])
        wrong = symbol_errors(decided, levels, w)
        if w < CASE_WARMUP:
            before += wrong
        elif w >= CASE_WARMUP + CASE_BURST:
            errors.append(wrong)
            states.append(state)
    errors = np.array(errors)
    rates = errors[:after // block * block].reshape(-1, block).sum(axis=1) / (block * WORD)
    return dict(seed=seed, fraction=fraction, before=before, rates=rates,
                low=min(states), high=max(states))


def plain_lane_task(job):
    """Symbol error rate of the lane without lookahead coefficients."""
    seed, words, skip = job
    samples, levels = lane_samples(seed, words, GAIN)
    lane = model.RxdModel(lane_config(GAIN, 0.0))
    wrong = 0
    for w in range(words):
        decided, _ = step(lane, samples[w])
        if w >= skip:
            wrong += symbol_errors(decided, levels, w)
    return dict(seed=seed, rate=wrong / ((words - skip) * WORD))


def sweep_task(job):
    """Every burst from one warm lane, each judged against the undisturbed lane."""
    gain, fraction, seed, lengths, kinds, warmup, window, hold, settle = job
    words = warmup + max(lengths) + window
    samples, levels = lane_samples(seed, words, gain)
    lane = model.RxdModel(lane_config(gain, fraction))

    # warm-up
    healthy_states = []
    for w in range(warmup):
        _, state = step(lane, samples[w])
        if w >= warmup // 2:
            healthy_states.append(state)
    warm = copy.deepcopy(lane)

    # undisturbed lane
    reference = []
    healthy_errors = 0
    for w in range(warmup, words):
        decided, state = step(lane, samples[w])
        reference.append(decided)
        healthy_errors += symbol_errors(decided, levels, w)
        healthy_states.append(state)

    # bursts
    outcomes = []
    locked_states = []
    for kind in kinds:
        for length in lengths:
            trial = copy.deepcopy(warm)
            burst = burst_samples(kind, length, seed)
            for w in range(length):
                step(trial, burst[w])
            last_wrong = -1
            peak = 0
            states = []
            recovered = False
            for t in range(window):
                w = warmup + length + t
                decided, state = step(trial, samples[w])
                states.append(state)
                peak = max(peak, abs(state))
                if np.any(decided != reference[length + t]):
                    last_wrong = t
                elif t - last_wrong >= hold:
                    recovered = True
                    break
            locked_states.extend(states[settle:last_wrong + 1])
            outcomes.append(dict(kind=kind, length=length, recovered=recovered,
                                 time=last_wrong + 1, peak=peak))
    return dict(gain=gain, fraction=fraction, seed=seed, outcomes=outcomes,
                healthy_errors=healthy_errors, healthy_symbols=(words - warmup) * WORD,
                healthy_states=np.abs(np.array(healthy_states)),
                locked_states=np.abs(np.array(locked_states, dtype=int)),
                coefficient=max(model.sm_decode(c) for c in lookahead_codes(gain, fraction)))


def data_states_task(job):
    """IIR state of an error-free lane, which follows from the sent symbols alone."""
    seed, words = job
    rng = np.random.default_rng(seed)
    states = np.empty(words, dtype=int)
    state = 0
    for w in range(words):
        total = int(rng.choice(np.array([-3, -1, 1, 3]), size=WORD).sum())
        state = model.iir_update(state, 16 * total, SHIFT)
        states[w] = abs(state)
    return states[1000:]


def clear_task(job):
    """Lock the lane, then clear it by IIR = 0 or by a mode change."""
    seed, offset, actions, lock_words, window, hold = job
    start = CASE_WARMUP + CASE_BURST + lock_words + offset
    words = start + max(n for _, n in actions) + window
    samples, levels = lane_samples(seed, words, GAIN)
    config = lane_config(GAIN, 1.0)

    # undisturbed lane
    lane = model.RxdModel(config)
    reference = [step(lane, samples[w])[1] for w in range(words)]

    # lock
    samples[CASE_WARMUP:CASE_WARMUP + CASE_BURST] = 63
    lane = model.RxdModel(config)
    locked_wrong = 0
    for w in range(start):
        decided, _ = step(lane, samples[w])
        if w >= start - 200:
            locked_wrong += symbol_errors(decided, levels, w)

    outcomes = []
    for action, held in actions:
        trial = copy.deepcopy(lane)

        # clearing writes
        if action == "IIR = 0":
            trial.set_config(config, k=0)
        else:
            trial.set_config(config, mode=model.NRZ)
        for w in range(start, start + held):
            step(trial, samples[w])
        trial.set_config(config)

        # rebuild
        last_wrong = -1
        wrong_total = 0
        peak = 0
        distance = 0
        recovered = False
        for t in range(window):
            w = start + held + t
            decided, state = step(trial, samples[w])
            peak = max(peak, abs(state))
            distance = abs(state - reference[w])
            wrong = symbol_errors(decided, levels, w)
            wrong_total += wrong
            if wrong:
                last_wrong = t
            elif t - last_wrong >= hold:
                recovered = True
                break
        outcomes.append(dict(action=action, held=held, locked=locked_wrong > 0,
                             recovered=recovered, time=last_wrong + 1, wrong=wrong_total,
                             peak=peak, distance=distance))
    return outcomes


# ============================================================================
# Tables
# ============================================================================

def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print()
    print(title)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    sys.stdout.flush()


def burst_name(kind, length):
    return f"{'r' if kind == 'random' else kind[0]}{length}"


def sweep_rows(results, lengths, kinds):
    rows = []
    for fraction in sorted({r["fraction"] for r in results}):
        group = [r for r in results if r["fraction"] == fraction]
        outcomes = [o for r in group for o in r["outcomes"]]
        recovered = [o for o in outcomes if o["recovered"]]
        longest = max((o["time"] for o in recovered), default=0)
        worst = [o for o in recovered if o["time"] == longest]
        cells = []
        for kind in kinds:
            for length in lengths:
                chosen = [o for o in outcomes if o["kind"] == kind and o["length"] == length]
                locked = sum(not o["recovered"] for o in chosen)
                cells.append(f"L{locked}" if locked else str(max(o["time"] for o in chosen)))
        errors = sum(r["healthy_errors"] for r in group)
        symbols = sum(r["healthy_symbols"] for r in group)
        rows.append([f"{fraction:.3f}", group[0]["coefficient"], f"{errors}/{symbols}",
                     f"{len(recovered)}/{len(outcomes)}", longest,
                     burst_name(worst[0]["kind"], worst[0]["length"]) if worst and longest > 1 else "-"]
                    + cells)
    return rows


def percentile_row(name, values):
    if len(values) == 0:
        return [name, 0, "-", "-", "-", "-", "-"]
    return ([name, len(values)] + [int(np.percentile(values, p)) for p in (50, 99, 99.9, 99.99)]
            + [int(values.max())])


def parse_list(text, kind=float):
    return [kind(item) for item in text.split(",") if item]


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Tail canceller lock and recovery on the reference model.")
    parser.add_argument("--parts", default=",".join(PARTS), help="any of " + ",".join(PARTS))
    parser.add_argument("--seeds", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"processes, at most {MAX_JOBS}")
    parser.add_argument("--case-words", type=int, default=8000, help="words after the burst in the reported case")
    parser.add_argument("--plain-words", type=int, default=10000, help="words of the lane with LA = 0")
    parser.add_argument("--fractions", default="0.50,0.55,0.60,0.65,0.70,0.75,0.80,0.85,0.88,0.90,0.95,1.00")
    parser.add_argument("--lengths", default="1,2,4,8,16", help="burst lengths in words")
    parser.add_argument("--gains", default="0.001,0.003")
    parser.add_argument("--gain-codes", default="24,26,27,28,29,30,31",
                        help="largest lookahead coefficient of each f in the tail size runs")
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--window", type=int, default=3000, help="words after a burst before it counts as locked")
    parser.add_argument("--hold", type=int, default=200, help="clean words that end a recovery")
    parser.add_argument("--monitor-words", type=int, default=200000, help="words per seed of the data-only IIR state")
    parser.add_argument("--clear-holds", default="1,2,4,8,14,15,16,32", help="words held at IIR = 0")
    parser.add_argument("--clear-offsets", default="0,9,18,27,36,45")
    parser.add_argument("--lock-words", type=int, default=300, help="words of lock before the clearing write")
    parser.add_argument("--clear-window", type=int, default=1500)
    args = parser.parse_args()

    parts = parse_list(args.parts, str)
    unknown = [p for p in parts if p not in PARTS]
    if unknown:
        parser.error(f"unknown parts {unknown}")
    jobs = max(1, min(args.jobs, MAX_JOBS))
    seeds = list(range(1, args.seeds + 1))
    lengths = parse_list(args.lengths, int)
    kinds = list(BURST_KINDS)
    settle = min(200, args.window // 2)
    began = time.time()
    sweep = []
    by_gain = []

    try:
        with multiprocessing.get_context("fork").Pool(jobs) as pool:

            # reported case
            if "case" in parts:
                fractions = (1.0, 0.9, 0.75)
                cases = pool.map(case_task, [(s, f, args.case_words, 1000) for f in fractions for s in seeds])
                rows = []
                for r in cases:
                    rates = r["rates"]
                    rows.append([f"{r['fraction']:.2f}", r["seed"], r["before"], f"{rates[0]:.4f}",
                                 f"{rates.min():.4f}", f"{rates.max():.4f}", f"{rates[-1]:.4f}",
                                 r["low"], r["high"]])
                table(f"Reported case: g = {GAIN}, k = {SHIFT}, {CASE_WARMUP} words, {CASE_BURST} words of +63, "
                      f"then {args.case_words} words (SER per 1000-word block after the burst)",
                      ["f", "seed", "errors before", "SER first", "SER min", "SER max", "SER last",
                       "S min", "S max"], rows)

                plain = pool.map(plain_lane_task, [(s, args.plain_words, 1000) for s in seeds])
                rates = [r["rate"] for r in plain]
                table(f"Lane with LA = 0, SER over words 1000 to {args.plain_words}",
                      ["seed", "SER"], [[r["seed"], f"{r['rate']:.4f}"] for r in plain]
                      + [["mean", f"{np.mean(rates):.4f}"]])

            # fraction sweep at the reported tail
            header = ["f", "a max", "healthy errors", "recovered", "longest", "worst burst"]
            if "sweep" in parts:
                fractions = parse_list(args.fractions)
                sweep = pool.map(sweep_task, [(GAIN, f, s, lengths, kinds, args.warmup, args.window,
                                               args.hold, settle) for f in fractions for s in seeds])
                table(f"Recovery against f at g = {GAIN} ({len(seeds)} seeds; words after the burst until "
                      f"the last wrong decision, Ln = n seeds not recovered in {args.window} words; "
                      "column +n, -n or rn is a burst of n words)",
                      header + [burst_name(k, n) for k in kinds for n in lengths],
                      sweep_rows(sweep, lengths, kinds))

            # tail size
            if "gain" in parts:
                gain_lengths = [n for n in lengths if n >= 4] or lengths
                gains = parse_list(args.gains)
                by_gain = pool.map(sweep_task, [(g, c / full_code(g), s, gain_lengths, kinds, args.warmup,
                                                 args.window, args.hold, settle)
                                                for g in gains for c in parse_list(args.gain_codes)
                                                for s in seeds])
                for g in gains:
                    table(f"Recovery against f at g = {g} (full cancel {full_code(g):.1f}, "
                          f"{len(seeds)} seeds, as above)",
                          header + [burst_name(k, n) for k in kinds for n in gain_lengths],
                          sweep_rows([r for r in by_gain if r["gain"] == g], gain_lengths, kinds))

            # IIR_STATE in healthy and locked operation
            if "monitor" in parts:
                every = sweep + by_gain
                # an error-free lane's state depends on its seed alone, so one lane per seed
                clean = {}
                for r in every:
                    if r["healthy_errors"] == 0:
                        clean.setdefault(r["seed"], r["healthy_states"])
                clean = list(clean.values())
                data = pool.map(data_states_task, [(100 + s, args.monitor_words) for s in seeds])
                healthy = np.concatenate(clean) if clean else np.zeros(0, dtype=int)
                locked = (np.concatenate([r["locked_states"] for r in every]) if every
                          else np.zeros(0, dtype=int))
                data = np.concatenate(data)
                table("Magnitude of IIR_STATE per word (error-free undisturbed lanes, the sent symbols alone, "
                      f"and words from {settle} words after a burst up to its last wrong decision)",
                      ["words of", "count", "50%", "99%", "99.9%", "99.99%", "max"],
                      [percentile_row("healthy lanes", healthy), percentile_row("sent symbols", data),
                       percentile_row("locked", locked)])
                rows = []
                for bound in (8192, 12288, 14336, 16384):
                    rows.append([bound, f"{np.mean(healthy > bound):.2e}" if len(healthy) else "-",
                                 f"{np.mean(data > bound):.2e}",
                                 f"{np.mean(locked > bound):.3f}" if len(locked) else "-"])
                table("Share of words with |IIR_STATE| above a bound",
                      ["bound", "healthy lanes", "sent symbols", "locked"], rows)
                peaks = [o["peak"] for r in every for o in r["outcomes"] if o["recovered"]]
                if peaks:
                    print(f"\nLargest |IIR_STATE| on the way to a recovery: {max(peaks)}")

            # clearing
            if "clear" in parts:
                actions = [("IIR = 0", n) for n in parse_list(args.clear_holds, int)] + [("NRZ", 1), ("NRZ", 16)]
                offsets = parse_list(args.clear_offsets, int)
                outcomes = pool.map(clear_task, [(s, o, actions, args.lock_words, args.clear_window, args.hold)
                                                 for s in seeds for o in offsets])
                outcomes = [o for group in outcomes for o in group]
                rows = []
                for action, held in actions:
                    group = [o for o in outcomes if o["action"] == action and o["held"] == held]
                    locked = [o for o in group if o["locked"]]
                    cleared = [o for o in locked if o["recovered"]]
                    rows.append([action, held, f"{len(cleared)}/{len(locked)}",
                                 max((o["time"] for o in cleared), default="-"),
                                 max((o["wrong"] for o in cleared), default="-"),
                                 max((o["peak"] for o in cleared), default="-"),
                                 max((o["distance"] for o in cleared), default="-")])
                table(f"Clearing a lock at f = 1.00 (write {args.lock_words} to {args.lock_words + max(offsets)} "
                      f"words after the burst, {len(seeds)} seeds x {len(offsets)} offsets, locked cases only; "
                      f"counted from the first word with k = {SHIFT} or PAM4 again)",
                      ["write", "words held", "cleared", "last wrong word", "wrong symbols",
                       "peak |S|", "|S - S undisturbed| at end"], rows)
    except Exception as error:
        print(f"tail_recovery: run failed: {error!r}", file=sys.stderr)
        return 1

    print(f"\nwall time {time.time() - began:.1f} s with {jobs} processes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
