"""Kippen-PCD reference model"""

from collections import Counter

import numpy as np

POINTS = 256
GATES = 128
PULSES = 16
GUARD = 2
REFERENCE = 8

# Clamped values per step, for checking that a case reaches saturation.
saturations = Counter()


# Rounding and saturation

def rne(value, shift):
    # Shift arithmetically, so the quotient is the floor for negative values too.
    value = np.asarray(value, dtype=np.int64)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    round_up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + round_up


def sat16(value, step=None):
    value = np.asarray(value, dtype=np.int64)
    clamped = np.clip(value, -32768, 32767)
    if step is not None:
        saturations[step] += int(np.count_nonzero(clamped != value))
    return clamped


def to_signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def bitrev(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


# Twiddle table

def twiddle_table():
    angle = 2 * np.pi * np.arange(POINTS // 2) / POINTS
    cosine = np.clip(np.rint(2048 * np.cos(angle)), -2047, 2047).astype(np.int64)
    sine = np.clip(np.rint(2048 * np.sin(angle)), -2047, 2047).astype(np.int64)
    return cosine, sine


COS, SIN = twiddle_table()


def cmul(d_re, d_im, f_re, f_im, step=None):
    d_re = np.asarray(d_re, dtype=np.int64)
    d_im = np.asarray(d_im, dtype=np.int64)
    re = sat16(rne(d_re * f_re - d_im * f_im, 11), step)
    im = sat16(rne(d_re * f_im + d_im * f_re, 11), step)
    return re, im


# Butterfly index sets

def butterfly_tops(points, half):
    bases = np.arange(0, points, 2 * half)
    return (bases[:, None] + np.arange(half)[None, :]).ravel()


# Forward transform, decimation in frequency

def forward_stage(re, im, stage, step="forward"):
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    points = len(re)
    half = (points // 2) >> stage
    top = butterfly_tops(points, half)
    bottom = top + half
    k = ((top % half) << stage) * (POINTS // points)
    a_re, a_im = re[top], im[top]
    b_re, b_im = re[bottom], im[bottom]
    re[top] = sat16(rne(a_re + b_re, 1), step)
    im[top] = sat16(rne(a_im + b_im, 1), step)
    d_re = sat16(rne(a_re - b_re, 1), step)
    d_im = sat16(rne(a_im - b_im, 1), step)
    re[bottom], im[bottom] = cmul(d_re, d_im, COS[k], -SIN[k], step + "_product")
    return re, im


def forward_transform(re, im, step="forward"):
    stages = len(re).bit_length() - 1
    for stage in range(stages):
        re, im = forward_stage(re, im, stage, step)
    return re, im


# Replica multiply, conjugate spectrum in bit-reversed order

def replica_multiply(re, im, replica):
    replica = np.asarray(replica, dtype=np.int64)
    order = [bitrev(n, 8) for n in range(POINTS)]
    h_re = replica[order, 0]
    h_im = replica[order, 1]
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    out_re = sat16(rne(re * h_re + im * h_im, 11), "replica")
    out_im = sat16(rne(im * h_re - re * h_im, 11), "replica")
    return out_re, out_im


# Inverse transform, decimation in time

def inverse_transform(re, im):
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    for stage in range(8):
        half = 1 << stage
        top = butterfly_tops(POINTS, half)
        bottom = top + half
        k = (top % half) << (7 - stage)
        a_re, a_im = re[top], im[top]
        t_re, t_im = cmul(re[bottom], im[bottom], COS[k], SIN[k], "inverse_product")
        re[top] = sat16(rne(a_re + t_re, 1), "inverse")
        im[top] = sat16(rne(a_im + t_im, 1), "inverse")
        re[bottom] = sat16(rne(a_re - t_re, 1), "inverse")
        im[bottom] = sat16(rne(a_im - t_im, 1), "inverse")
    return re, im


def range_line(samples, replica):
    samples = np.asarray(samples, dtype=np.int64)
    re, im = forward_transform(samples[:, 0], samples[:, 1])
    re, im = replica_multiply(re, im, replica)
    re, im = inverse_transform(re, im)
    return re[:GATES], im[:GATES]


# Corner turn and pair sums

def pulse_tag(pulse, wave):
    """Replica (0 A, 1 B), position and pair add of one pulse."""
    if wave == 0:
        return 0, pulse, False
    if wave == 1:
        return 1, pulse, False
    if wave == 2:
        return pulse & 1, pulse >> 1, bool(pulse & 1)
    raise ValueError("wave select 3 is reserved")


def corner_turn(lines, wave):
    half_re = np.zeros((PULSES, GATES), dtype=np.int64)
    half_im = np.zeros((PULSES, GATES), dtype=np.int64)
    for pulse, (re, im) in enumerate(lines):
        _, position, pair_add = pulse_tag(pulse, wave)
        if pair_add:
            half_re[position] = sat16(half_re[position] + re, "pair")
            half_im[position] = sat16(half_im[position] + im, "pair")
        else:
            half_re[position] = re
            half_im[position] = im
    return half_re, half_im


# Doppler engine

def magnitude(re, im):
    re = np.abs(np.asarray(re, dtype=np.int64))
    im = np.abs(np.asarray(im, dtype=np.int64))
    return np.maximum(re, im) + rne(np.minimum(re, im), 1)


def doppler(half_re, half_im, window, wave):
    points = 8 if wave == 2 else 16
    bits = points.bit_length() - 1
    coefficients = to_signed(np.asarray(window[:points]), 16)
    magnitudes = np.zeros((points, GATES), dtype=np.int64)
    for gate in range(GATES):
        re = sat16(rne(half_re[:points, gate] * coefficients, 15), "window")
        im = sat16(rne(half_im[:points, gate] * coefficients, 15), "window")
        re, im = forward_transform(re, im, "doppler")
        order = [bitrev(b, bits) for b in range(points)]
        magnitudes[:, gate] = magnitude(re[order], im[order])
    return magnitudes


# CFAR detector, greatest-of

def noise_sums(cells, combine=max):
    cells = np.asarray(cells, dtype=np.int64)
    sums = np.zeros(GATES, dtype=np.int64)
    near = GUARD + 1
    far = GUARD + REFERENCE
    for gate in range(GATES):
        leading = int(cells[gate - far:gate - near + 1].sum()) if gate >= far else None
        lagging = int(cells[gate + near:gate + far + 1].sum()) if gate + far < GATES else None
        if leading is None:
            sums[gate] = lagging
        elif lagging is None:
            sums[gate] = leading
        else:
            sums[gate] = combine(leading, lagging)
    return sums


def cfar(magnitudes, threshold, combine=max):
    detections = []
    for bin_index, cells in enumerate(magnitudes):
        sums = noise_sums(cells, combine)
        for gate in range(GATES):
            if 128 * int(cells[gate]) > threshold * int(sums[gate]):
                detections.append((bin_index, gate, int(cells[gate])))
    return detections


# Reports

def pack_report(cpi_count, bin_index, gate, pair, value):
    return ((cpi_count & 15) << 28) | (bin_index << 24) | (gate << 17) | (int(pair) << 16) | value


def unpack_report(word):
    return {
        "cpi": word >> 28,
        "bin": (word >> 24) & 15,
        "gate": (word >> 17) & 127,
        "pair": (word >> 16) & 1,
        "magnitude": word & 0xFFFF,
    }


def cpi_magnitudes(pulses, wave, window, replica_a, replica_b):
    pulses = np.asarray(pulses, dtype=np.int64)
    if pulses.shape != (PULSES, POINTS, 2):
        raise ValueError(f"expected {PULSES} pulses of {POINTS} samples, got {pulses.shape}")
    replicas = (replica_a, replica_b)
    lines = []
    for pulse in range(PULSES):
        select, _, _ = pulse_tag(pulse, wave)
        lines.append(range_line(pulses[pulse], replicas[select]))
    half_re, half_im = corner_turn(lines, wave)
    return doppler(half_re, half_im, window, wave)


def process_cpi(pulses, wave, window, threshold, replica_a, replica_b, cpi_count):
    magnitudes = cpi_magnitudes(pulses, wave, window, replica_a, replica_b)
    pair = wave == 2
    return [pack_report(cpi_count, b, g, pair, m) for b, g, m in cfar(magnitudes, threshold)]


# CPI sequence with the register defaults and the apply bit

RESET_WINDOW = [0x7FFF] * PULSES
RESET_THRESHOLD = 0x0C0


class Channel:
    """Register state and CPI count of one channel's compute domain."""

    # cpi_count is the count that the next CPI takes, and count_read is what
    # the COUNT field of CPI_STATE reads.

    def __init__(self, replica_a, replica_b):
        self.replica_a = replica_a
        self.replica_b = replica_b
        self.reset()

    def reset(self):
        # A compute reset returns the staging and committed sets, APPLY, the
        # CPI count and the dropped-CPI fields of STATUS to their reset values
        # and keeps the replica RAM. Reports of the CPIs in flight are lost,
        # which the caller accounts for, because this model has no notion of
        # time.
        self.window = list(RESET_WINDOW)
        self.threshold = RESET_THRESHOLD
        self.staged_window = list(RESET_WINDOW)
        self.staged_threshold = RESET_THRESHOLD
        self.apply = False
        self.cpi_count = 0
        self.count_read = 0
        self.cpi_dropped = False
        self.dropped_cpi = 0

    def write(self, window=None, threshold=None, apply=False):
        if window is not None:
            self.staged_window = list(window)
        if threshold is not None:
            self.staged_threshold = threshold
        self.apply = self.apply or apply

    def write_count(self, value):
        # Set the count of the next CPI taken. COUNT reads the written value
        # until that CPI is taken, and a CPI already taken keeps its count.
        self.cpi_count = value & 15
        self.count_read = value & 15

    def take_cpi(self):
        # Copy the parameters at tbi_cpi and return the CPI's count.
        if self.apply:
            self.window = list(self.staged_window)
            self.threshold = self.staged_threshold
            self.apply = False
        count = self.cpi_count
        self.count_read = count
        self.cpi_count = (count + 1) & 15
        return count

    def start_cpi(self, pulses, wave):
        count = self.take_cpi()
        return process_cpi(pulses, wave, self.window, self.threshold,
                           self.replica_a, self.replica_b, count)

    def drop_cpi(self):
        # A CPI whose last window starts more than 64 cycles late sends no
        # report. It has taken its count and parameters like any other, and
        # STATUS keeps its count in DROPPED_CPI.
        self.dropped_cpi = self.take_cpi()
        self.cpi_dropped = True
        return []

    def clear_status(self, value):
        # DROPPED_CPI is read-only and holds until the next drop or reset.
        if value & 0x80:
            self.cpi_dropped = False

    def run_cpi(self, pulses, wave, apply=False, window=None, threshold=None):
        if apply:
            self.write(window, threshold, True)
        return self.start_cpi(pulses, wave)
