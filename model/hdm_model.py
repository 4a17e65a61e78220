#!/usr/bin/env python3
"""Reference model of the Hadamard drift-time demultiplexer (hdm_top)."""

import argparse
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

ROWS = 127
ORDER = 128
BINS = 256
SLICES = 4
BEATS = BINS // SLICES
BIN_MAX = (1 << 16) - 1
CEILING = 1 << 24
RECORDS = 8
STROBE_CYCLES = 64
FRAME_BEATS = ROWS * BEATS


# gate sequence

def gate_states():
    state = 0x7F
    states = []
    for _ in range(ROWS):
        states.append(state)
        state = ((state << 1) & 0x7F) | (((state >> 6) ^ (state >> 5)) & 1)
    return states


STATES = gate_states()
CHIPS = [(state >> 6) & 1 for state in STATES]


def chip(n):
    return CHIPS[n % ROWS]


def parity(value):
    return bin(value).count("1") & 1


# permutations

def hin(d):
    return STATES[d % ROWS]


def find_hout(d):
    matches = []
    for h in range(1, ORDER):
        if all(parity(h & STATES[e]) == chip(e - d) for e in range(ROWS)):
            matches.append(h)
    if len(matches) != 1:
        raise ValueError(f"hout({d}) has {len(matches)} solutions")
    return matches[0]


HOUT = [find_hout(d) for d in range(ROWS)]


# acquisition

def spectrum_of(history, index, drift):
    """Spectrum of strobe `index` from the gate history (chip per strobe index)."""
    total = np.zeros(BINS, dtype=np.int64)
    for t in range(ROWS):
        if history.get(index - t, 0):
            total += drift[t]
    return total


def acquire(drift=None, periods=1, latency=0, lead=3, trail=2, dense=None,
            rng=None, priming=True, pairing="fifo"):
    """Run one acquisition at one strobe every STROBE_CYCLES cycles.

    `lead` strobes run before the START, `trail` after the last kept one.
    Spectra are built from `drift` and the real gate history, or drawn at
    random when `dense` is set. Returns the frame, the saturation flag and
    the kept spectra in row order of their strobes.
    """
    kept_total = ROWS * periods
    gated_total = ROWS * (periods + 1) if priming else kept_total
    strobes = lead + gated_total + trail
    history = {}
    for index in range(strobes):
        n = index - lead
        history[index] = chip(n) if 0 <= n < gated_total else 0

    # spectra in strobe order
    spectra = []
    for index in range(strobes):
        if dense:
            spectrum = rng.integers(0, dense + 1, BINS, dtype=np.int64)
        else:
            spectrum = spectrum_of(history, index, drift)
        if spectrum.max() > BIN_MAX:
            raise ValueError("bin exceeds 16 bits")
        spectra.append(spectrum)

    # strobe records by arrival order
    events = []
    for index in range(strobes):
        time = index * STROBE_CYCLES
        events.append((time, 0, index))
        events.append((time + latency, 1, index))
    events.sort()
    records = []
    pops = []
    started = lead * STROBE_CYCLES
    counted = 0
    for time, kind, index in events:
        if kind == 0:
            records.append(index)
            if len(records) > RECORDS:
                raise OverflowError("strobe record FIFO overflow")
        else:
            if not records:
                raise LookupError("spectrum with no strobe record")
            owner = records.pop(0)
            if pairing == "count" and time >= started:
                owner = lead + counted
                counted += 1
            pops.append((owner, index))

    # accumulate kept spectra
    first_kept = lead + (ROWS if priming else 0)
    frame = np.zeros((ROWS, BINS), dtype=np.int64)
    saturated = False
    kept = []
    for owner, index in pops:
        n = owner - first_kept
        if not 0 <= n < kept_total:
            continue
        row = n % ROWS
        total = frame[row] + spectra[index]
        saturated |= bool((total > CEILING).any())
        frame[row] = np.minimum(total, CEILING)
        kept.append((row, spectra[index]))
    return frame, saturated, kept


def accumulate(spectra_by_row, periods):
    frame = np.zeros((ROWS, BINS), dtype=np.int64)
    saturated = False
    for _ in range(periods):
        for row in range(ROWS):
            total = frame[row] + spectra_by_row[row]
            saturated |= bool((total > CEILING).any())
            frame[row] = np.minimum(total, CEILING)
    return frame, saturated


# transform

def transform(frame):
    work = np.zeros((ORDER, frame.shape[1]), dtype=np.int64)
    for d in range(ROWS):
        work[hin(d)] = frame[d]
    span = 1
    while span < ORDER:
        for base in range(0, ORDER, 2 * span):
            low = work[base:base + span].copy()
            high = work[base + span:base + 2 * span].copy()
            work[base:base + span] = low + high
            work[base + span:base + 2 * span] = low - high
        span *= 2
    result = np.array([work[HOUT[d]] for d in range(ROWS)], dtype=np.int64)
    if result.min() < -(1 << 31) or result.max() >= (1 << 31):
        raise OverflowError("result exceeds 32 bits")
    return result


def hadamard_formula(frame):
    """R[d][k] as written in the interface, by brute force."""
    stored = np.zeros((ORDER, frame.shape[1]), dtype=np.int64)
    for d in range(ROWS):
        stored[hin(d)] = frame[d]
    result = np.zeros((ROWS, frame.shape[1]), dtype=np.int64)
    for d in range(ROWS):
        signs = np.array([1 - 2 * parity(HOUT[d] & w) for w in range(ORDER)], dtype=np.int64)
        result[d] = signs @ stored
    return result


# result stream

def result_beats(result):
    beats = []
    for d in range(ROWS):
        for j in range(BEATS):
            word = 0
            for i in range(SLICES):
                word |= (int(result[d][SLICES * j + i]) & 0xFFFFFFFF) << (32 * i)
            beats.append((word, d == ROWS - 1 and j == BEATS - 1))
    return beats


def spectrum_beats(spectrum):
    beats = []
    for j in range(BEATS):
        word = 0
        for i in range(SLICES):
            word |= int(spectrum[SLICES * j + i]) << (16 * i)
        beats.append(word)
    return beats


# direct inverse

def s_matrix():
    return [[chip(e - t) for t in range(ROWS)] for e in range(ROWS)]


def exact_inverse(matrix):
    size = len(matrix)
    work = [[Fraction(value) for value in row] + [Fraction(int(i == j)) for j in range(size)]
            for i, row in enumerate(matrix)]
    for col in range(size):
        pivot = next(r for r in range(col, size) if work[r][col] != 0)
        work[col], work[pivot] = work[pivot], work[col]
        scale = work[col][col]
        work[col] = [value / scale for value in work[col]]
        for r in range(size):
            factor = work[r][col]
            if r != col and factor != 0:
                pivot_row = work[col]
                work[r] = [a - factor * b for a, b in zip(work[r], pivot_row)]
    return [row[size:] for row in work]


def direct_result(inverse64, frame):
    """-64 * S^-1 * F, with S^-1 given as exact integers scaled by 64."""
    return -(inverse64 @ frame)


# self test

class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, label):
        print(("pass " if condition else "FAIL ") + label)
        if not condition:
            self.failures += 1


def peaks(rng, count=2, amplitude=200):
    drift = np.zeros((ROWS, BINS), dtype=np.int64)
    for k in range(BINS):
        for _ in range(count):
            drift[rng.integers(ROWS)][k] += rng.integers(1, amplitude + 1)
    return drift


def selftest():
    rng = np.random.default_rng(7)
    checker = Checker()

    # sequence and permutations
    checker.check(len(set(STATES)) == ROWS and 0 not in STATES, "gate register visits all 127 nonzero states")
    checker.check(sum(CHIPS) == 64, "gate sequence has 64 ones per period")
    checker.check(sorted(HOUT) == list(range(1, ORDER)), "hout is a permutation of 1 to 127")
    checker.check(sorted(hin(d) for d in range(ROWS)) == list(range(1, ORDER)), "hin is a permutation of 1 to 127")

    # exact inverse of the S-matrix
    matrix = s_matrix()
    inverse = exact_inverse(matrix)
    scaled = [[value * 64 for value in row] for row in inverse]
    integral = all(value.denominator == 1 for row in scaled for value in row)
    checker.check(integral, "64 * S^-1 is an integer matrix")
    inverse64 = np.array([[int(value) for value in row] for row in scaled], dtype=np.int64)
    identity = np.array(matrix, dtype=np.int64) @ inverse64
    checker.check(np.array_equal(identity, 64 * np.eye(ROWS, dtype=np.int64)), "S * (64 S^-1) = 64 I")

    # any frame, saturated values included
    frame = rng.integers(0, CEILING + 1, (ROWS, BINS), dtype=np.int64)
    frame[rng.integers(ROWS), :] = CEILING
    frame[:, rng.integers(BINS)] = CEILING
    result = transform(frame)
    checker.check(np.array_equal(result, direct_result(inverse64, frame)), "random frame: transform = -64 S^-1 F")
    checker.check(np.array_equal(result, hadamard_formula(frame)), "random frame: transform = Hadamard formula")
    ceiling = np.full((ROWS, 4), CEILING, dtype=np.int64)
    checker.check(np.array_equal(transform(ceiling), direct_result(inverse64, ceiling)), "frame at the ceiling fits 32 bits")

    # peaks through the real gate history
    drift = peaks(rng)
    for periods in (1, 3):
        for latency in (0, 100, 300, 448):
            frame, saturated, kept = acquire(drift, periods, latency, lead=8)
            exact = np.array_equal(transform(frame), -64 * periods * drift)
            rows = sorted(row for row, _ in kept) == sorted(list(range(ROWS)) * periods)
            checker.check(exact and rows and not saturated,
                          f"peaks M={periods} latency={latency}: R = -64 M x")
    frame, _, _ = acquire(drift, 1, 100, lead=8)
    checker.check(np.array_equal(direct_result(inverse64, frame), -64 * drift), "peaks: direct inverse = -64 M x")

    # faults of the plan stay visible
    frame, _, _ = acquire(drift, 1, 0, lead=8, priming=False)
    checker.check(not np.array_equal(transform(frame), -64 * drift), "missing priming period is detected")
    frame, _, _ = acquire(drift, 1, 100, lead=8, pairing="count")
    checker.check(not np.array_equal(transform(frame), -64 * drift), "counting spectra from the start is detected")
    try:
        acquire(drift, 1, 9 * STROBE_CYCLES, lead=8)
        overflow = False
    except OverflowError:
        overflow = True
    checker.check(overflow, "latency of nine strobe periods overflows the record FIFO")

    # saturation
    flat = np.full((ROWS, BINS), 1023, dtype=np.int64)
    spectra = {row: spectrum_of({i: chip(i) for i in range(3 * ROWS)}, row + ROWS, flat) for row in range(ROWS)}
    frame, saturated = accumulate(spectra, 257)
    checker.check(saturated and frame.max() == CEILING, "257 periods of 65,472 saturate at 2^24")
    frame, saturated = accumulate(spectra, 256)
    checker.check(not saturated, "256 periods of 65,472 stay below 2^24")
    mixed = rng.integers(0, 256, (ROWS, BINS), dtype=np.int64)
    mixed[:, :8] = BIN_MAX
    frame, saturated = accumulate({row: mixed[row] for row in range(ROWS)}, 257)
    result = transform(frame)
    checker.check(saturated and np.array_equal(result, direct_result(inverse64, frame)),
                  "saturated frame: transform = -64 S^-1 F")

    # result stream
    beats = result_beats(result)
    lasts = [index for index, (_, last) in enumerate(beats) if last]
    checker.check(len(beats) == FRAME_BEATS and lasts == [FRAME_BEATS - 1], "packet of 8,128 beats, tlast on the last")
    d, j, i = 5, 17, 3
    field = (beats[d * BEATS + j][0] >> (32 * i)) & 0xFFFFFFFF
    checker.check(field == int(result[d][4 * j + i]) & 0xFFFFFFFF, "beat packing: bin 4j+i in bits 32i+31:32i")

    print(f"{checker.failures} failed")
    return 1 if checker.failures else 0


# case files for the testbench

def write_case(folder, seed):
    rng = np.random.default_rng(seed)
    spectra = rng.integers(0, BIN_MAX + 1, (ROWS, BINS), dtype=np.int64)
    frame, saturated = accumulate({row: spectra[row] for row in range(ROWS)}, 1)
    result = transform(frame)
    assert not saturated and np.array_equal(result, hadamard_formula(frame))
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    origin = f"// generated by model/hdm_model.py --write-case {folder} --seed {seed}, do not edit\n"
    with open(folder / "dense_frame_spectra.hex", "w") as out:
        out.write(origin)
        out.write("// kept spectra of one frame with M = 1, rows 0 to 126, 64 beats each\n")
        for row in range(ROWS):
            for word in spectrum_beats(spectra[row]):
                out.write(f"{word:016x}\n")
    with open(folder / "dense_frame_results.hex", "w") as out:
        out.write(origin)
        out.write("// result packet of that frame, 8,128 beats\n")
        for word, _ in result_beats(result):
            out.write(f"{word:032x}\n")
    print(f"wrote {folder}/dense_frame_spectra.hex and dense_frame_results.hex")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--write-case", metavar="FOLDER")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    status = 0
    if args.selftest:
        status = selftest()
    if args.write_case:
        write_case(args.write_case, args.seed)
    if not (args.selftest or args.write_case):
        parser.print_help()
    return status


if __name__ == "__main__":
    sys.exit(main())
