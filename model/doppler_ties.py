"""Doppler rounding ties"""

from collections import Counter

import numpy as np

import kp_model as model

STAGES = 4
PARTS = ("re", "im")
NEIGHBOURS = ("even", "odd")

# Units of the Doppler engine that round, by twiddle index for the products
PRODUCT_UNITS = {0: "exit", 64: "exit", 32: "scale", 96: "scale"}


def product_unit(k):
    return PRODUCT_UNITS.get(k, "lane")


# Classes that the tie case must hold, each as (operation, stage, part, neighbour)

def required_classes():
    stages = {"window": (None,), "sum": range(STAGES), "difference": range(STAGES),
              "scale": (0, 1), "lane": (0,), "exit": (0, 1, 2), "magnitude": (None,)}
    return [(operation, stage, part, neighbour)
            for operation, stage_list in stages.items() for stage in stage_list
            for part in PARTS for neighbour in NEIGHBOURS]


class Trace:
    """Rounding of one Doppler pass that counts ties by class.

    A class in flip rounds its ties to the other neighbour. A unit in modes
    rounds its ties half up ("up") or half away from zero ("away").
    """

    def __init__(self, flip=(), modes=None):
        self.flip = frozenset(flip)
        self.modes = modes or {}
        self.ties = Counter()

    def round(self, value, shift, operation, stage, part):
        quotient = value >> shift
        remainder = value - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder != half:
            return quotient + (remainder > half)
        neighbour = NEIGHBOURS[quotient & 1]
        key = (operation, stage, part, neighbour)
        self.ties[key] += 1
        mode = self.modes.get(operation, "even")
        if mode == "up":
            up = 1
        elif mode == "away":
            up = int(value > 0)
        else:
            up = quotient & 1
        if key in self.flip:
            up = 1 - (quotient & 1)
        return quotient + up


def sat16(value):
    return max(-32768, min(32767, value))


def gate_magnitudes(column, coefficients, trace, points=16):
    """Magnitudes of one gate's bins, column as (re, im) pairs of int."""
    re = [sat16(trace.round(int(x) * int(w), 15, "window", None, "re")) for (x, _), w in zip(column, coefficients)]
    im = [sat16(trace.round(int(x) * int(w), 15, "window", None, "im")) for (_, x), w in zip(column, coefficients)]
    bits = points.bit_length() - 1
    for stage in range(bits):
        half = (points // 2) >> stage
        for base in range(0, points, 2 * half):
            for i in range(half):
                top = base + i
                bottom = top + half
                k = (i << stage) * (model.POINTS // points)
                c = int(model.COS[k])
                s = int(model.SIN[k])
                unit = product_unit(k)
                a_re, a_im, b_re, b_im = re[top], im[top], re[bottom], im[bottom]
                re[top] = sat16(trace.round(a_re + b_re, 1, "sum", stage, "re"))
                im[top] = sat16(trace.round(a_im + b_im, 1, "sum", stage, "im"))
                d_re = sat16(trace.round(a_re - b_re, 1, "difference", stage, "re"))
                d_im = sat16(trace.round(a_im - b_im, 1, "difference", stage, "im"))
                re[bottom] = sat16(trace.round(d_re * c + d_im * s, 11, unit, stage, "re"))
                im[bottom] = sat16(trace.round(d_im * c - d_re * s, 11, unit, stage, "im"))
    magnitudes = []
    for b in range(points):
        position = model.bitrev(b, bits)
        real, imag = abs(re[position]), abs(im[position])
        part = "re" if real < imag else "im"
        magnitudes.append(max(real, imag) + trace.round(min(real, imag), 1, "magnitude", None, part))
    return magnitudes


# Whole CPI with a traced Doppler pass

def corner_half(pulses, wave, replica_a, replica_b):
    replicas = (replica_a, replica_b)
    lines = []
    for pulse in range(model.PULSES):
        select, _, _ = model.pulse_tag(pulse, wave)
        lines.append(model.range_line(pulses[pulse], replicas[select]))
    return model.corner_turn(lines, wave)


def traced_magnitudes(half, window, wave, trace):
    half_re, half_im = half
    points = 8 if wave == 2 else 16
    coefficients = [int(c) for c in model.to_signed(np.asarray(window[:points]), 16)]
    magnitudes = np.zeros((points, model.GATES), dtype=np.int64)
    for gate in range(model.GATES):
        column = list(zip(half_re[:points, gate].tolist(), half_im[:points, gate].tolist()))
        magnitudes[:, gate] = gate_magnitudes(column, coefficients, trace, points)
    return magnitudes


def traced_reports(half, window, wave, threshold, cpi_count, trace):
    magnitudes = traced_magnitudes(half, window, wave, trace)
    pair = wave == 2
    return [model.pack_report(cpi_count, b, g, pair, m) for b, g, m in model.cfar(magnitudes, threshold)]


# Gate columns with ties

def unit_phasor(q):
    """W(-q) as integers of the twiddle table, for any angle index q."""
    q %= model.POINTS
    if q < model.POINTS // 2:
        return int(model.COS[q]), int(model.SIN[q])
    c, s = unit_phasor(q - model.POINTS // 2)
    return -c, -s


def tone(amplitude, bin_index, phase, points=16):
    column = []
    for p in range(points):
        c, s = unit_phasor(phase + (model.POINTS // points) * bin_index * p)
        column.append((int(model.rne(amplitude * c, 11)), int(model.rne(amplitude * s, 11))))
    return column


def candidate(index, low, span, ripple=True):
    """Column number index of the search: a tone with a small quadratic ripple.

    The mixed moduli (16 bins, 251 phases, span amplitudes and 7, 5, 3 for
    the ripple) make consecutive candidates differ in every parameter. Every
    value is even, because a lone echo reaches an odd gate value only over
    a narrow range of its amplitude, and an even value is found at once.
    """
    amplitude = low + index % span
    bin_index = index % 16
    phase = index % 251
    first, second, third = index % 7, index % 5, index % 3
    column = []
    for p, (re, im) in enumerate(tone(amplitude, bin_index, phase)):
        if ripple:
            re += (first * p * p + second * p + third) % 7 - 3
            im += (second * p * p + third * p + first) % 5 - 2
        column.append((2 * re, 2 * im))
    return column, bin_index


def seen_classes(column, coefficients, bin_index, wanted):
    """Classes of wanted whose ties, rounded the other way, change the bin."""
    trace = Trace()
    exact = gate_magnitudes(column, coefficients, trace)[bin_index]
    return {key for key in trace.ties if key in wanted
            and gate_magnitudes(column, coefficients, Trace(flip=[key]))[bin_index] != exact}


def search_columns(wanted, coefficients, low, span, limit):
    """Take candidates in order and keep each that adds a wanted class."""
    wanted = set(wanted)
    columns = []
    for index in range(limit):
        if not wanted:
            break
        column, bin_index = candidate(index, low, span)
        found = seen_classes(column, coefficients, bin_index, wanted)
        if found:
            wanted -= found
            columns.append((index, bin_index, sorted(found, key=str)))
    return columns, wanted


# Columns for the W(0) and W(64) ties
# Such a tie needs a difference of 1,024 at the butterfly, so each pattern
# places +u at some pulses and -u at others, with u = (1,024, 1,024) up to
# sign, under a window of 0x7FFF. The patterns reach one butterfly each: W(0)
# of stage 0, W(64) of stage 0, W(64) of stage 1, W(0) of stage 1 and W(64)
# of stage 2, in that order.

EXIT_BIG = 1024
EXIT_PATTERNS = (((0,), (8,)), ((4,), (12,)), ((2, 10), (6, 14)), ((0, 8), (4, 12)),
                 ((1, 5, 9, 13), (3, 7, 11, 15)))


def exit_candidate(index, pattern, low, span, ripple=True):
    """Candidate index of a pattern: a weak tone and ripple, plus +u and -u.

    Every value is a multiple of 4, because an echo of this size reaches
    only about one gate value in four over a step of its amplitude.
    """
    column, _ = candidate(index // 4, low // 2, span // 2, ripple)
    column = [(4 * (re // 4), 4 * (im // 4)) for re, im in column]
    plus, minus = EXIT_PATTERNS[pattern]
    sign_re = 1 - 2 * (index & 1)
    sign_im = 1 - 2 * ((index >> 1) & 1)
    for p in plus:
        column[p] = (column[p][0] + sign_re * EXIT_BIG, column[p][1] + sign_im * EXIT_BIG)
    for p in minus:
        column[p] = (column[p][0] - sign_re * EXIT_BIG, column[p][1] - sign_im * EXIT_BIG)
    return column


def search_exit(pattern, wanted, coefficients, low, span, limit, level=48):
    """First candidate of a pattern whose ties of every wanted class, each
    rounded the other way alone, change a bin of at least level."""
    for index in range(limit):
        column = exit_candidate(index, pattern, low, span)
        trace = Trace()
        exact = gate_magnitudes(column, coefficients, trace)
        if not set(wanted) <= set(trace.ties):
            continue
        if all(any(flipped != value and value >= level for flipped, value in
                   zip(gate_magnitudes(column, coefficients, Trace(flip=[key])), exact))
               for key in wanted):
            return index
    raise SystemExit(f"no column of pattern {pattern} shows {wanted} in {limit} candidates")


# Range lines with chosen gate values
# Each pulse is a sum of circular shifts of a 256-sample chirp that sweeps the
# whole sample rate. Its spectrum is flat, so the matched filter puts each
# shift into its own gate, and the gate values can be set one by one.

WAVEFORM_SCALE = 1 << 14


def waveform():
    n = np.arange(model.POINTS)
    return np.exp(1j * np.pi * (n * n / model.POINTS - n))


def waveform_table():
    line = WAVEFORM_SCALE * waveform()
    return np.rint(line.real).astype(np.int64), np.rint(line.imag).astype(np.int64)


def echo_sum(amplitudes, table):
    """Samples of a pulse from integer echo amplitudes per gate."""
    wave_re, wave_im = table
    total_re = np.zeros(model.POINTS, dtype=np.int64)
    total_im = np.zeros(model.POINTS, dtype=np.int64)
    for gate, (a_re, a_im) in amplitudes.items():
        shifted_re = np.roll(wave_re, gate)
        shifted_im = np.roll(wave_im, gate)
        total_re += a_re * shifted_re - a_im * shifted_im
        total_im += a_re * shifted_im + a_im * shifted_re
    samples = np.stack([model.rne(total_re, 14), model.rne(total_im, 14)], axis=1)
    return np.clip(samples, -32768, 32767)


DITHER_STEPS = 2000
NUDGES = sorted(((a, b) for a in range(-8, 9) for b in range(-8, 9)),
                key=lambda step: (abs(step[0]) + abs(step[1]), step))


def gate_errors(amplitudes, targets, replica, table):
    samples = echo_sum(amplitudes, table)
    out_re, out_im = model.range_line(samples, replica)
    errors = {gate: (re - int(out_re[gate]), im - int(out_im[gate])) for gate, (re, im) in targets.items()}
    return samples, {gate: error for gate, error in errors.items() if error != (0, 0)}


def realize(targets, fixed, replica, table, gain, rounds=40):
    """Find echo amplitudes so that the gates of targets take exactly their
    values, with the echoes of fixed left as they are."""
    amplitudes = dict(fixed)
    for gate, (re, im) in targets.items():
        amplitudes[gate] = (round(re / gain), round(im / gain))
    samples, errors = gate_errors(amplitudes, targets, replica, table)
    for _ in range(rounds):
        if not errors:
            return samples
        for gate, (error_re, error_im) in list(errors.items()):
            if gate not in errors:
                continue
            a_re, a_im = amplitudes[gate]
            if max(abs(error_re), abs(error_im)) > 2:
                amplitudes[gate] = (a_re + round(error_re / gain), a_im + round(error_im / gain))
                samples, errors = gate_errors(amplitudes, targets, replica, table)
                continue

            # Step the echo by a few units and keep a step that leaves fewer
            # gates wrong. The rounding in the range transforms couples the
            # gates by one unit, so a step can also move another gate.
            for step_re, step_im in NUDGES:
                amplitudes[gate] = (a_re + step_re, a_im + step_im)
                trial, after = gate_errors(amplitudes, targets, replica, table)
                if gate not in after and len(after) < len(errors):
                    samples, errors = trial, after
                    break
            else:
                amplitudes[gate] = (a_re + round(error_re / gain), a_im + round(error_im / gain))
                samples, errors = gate_errors(amplitudes, targets, replica, table)

    # Step the echo of a gate outside targets through a fixed sequence until
    # the rounding noise leaves every target exact. A large echo moves its
    # own gate in steps of up to four, so its last unit comes from the others.
    spare = min(gate for gate in amplitudes if gate not in targets)
    base_re, base_im = amplitudes[spare]
    for step in range(DITHER_STEPS):
        amplitudes[spare] = (base_re + (37 * step) % 61 - 30, base_im + (53 * step) % 59 - 29)
        samples, errors = gate_errors(amplitudes, targets, replica, table)
        if not errors:
            return samples
    raise SystemExit(f"no echo amplitudes give the {len(targets)} chosen gate values in {rounds} rounds"
                     f" and {DITHER_STEPS} steps of gate {spare}")
