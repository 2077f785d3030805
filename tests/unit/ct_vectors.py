#!/usr/bin/env python3
"""Corner-turn, Doppler and CFAR unit-test vectors

Writes memory images and expected results for the unit testbenches of the
corner-turn writer and banks, the Doppler engine and the CFAR detector. The
arithmetic follows the specification's sections on twiddle factors, the
forward transform, the corner turn and pair sums, the Doppler engine and the
CFAR detector, and is written here with plain integers so that it does not
share code with the reference model. When the reference model can be
imported, the Doppler and CFAR results are also checked against it. The
columns of the doppler16ties pass are the tie columns that the reference
model's case generator searches, so that pass needs the model, but its
expected magnitudes are computed here too.

Usage: ct_vectors.py OUTDIR [--seed N] [--corrupt NAME]
"""

import argparse
import math
import random
import sys
from pathlib import Path

GATES = 128
WORDS = 512
CFAR_DELAY = 22
BIN_SLOTS = 129


# Arithmetic of the specification

def rne(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def clamp_twiddle(value):
    return max(-2047, min(2047, round(value)))


def twiddle(k):
    angle = 2 * math.pi * k / 256
    return clamp_twiddle(2048 * math.cos(angle)), clamp_twiddle(2048 * math.sin(angle))


def bitrev(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


TWIDDLE_CLAMPS = {"count": 0}


def forward_transform(re, im):
    points = len(re)
    stages = points.bit_length() - 1
    re = list(re)
    im = list(im)
    for stage in range(stages):
        half = (points // 2) >> stage
        for base in range(0, points, 2 * half):
            for i in range(half):
                top = base + i
                bottom = top + half
                c, s = twiddle((i << stage) * 256 // points)
                a_re, a_im = re[top], im[top]
                b_re, b_im = re[bottom], im[bottom]
                re[top] = sat16(rne(a_re + b_re, 1))
                im[top] = sat16(rne(a_im + b_im, 1))
                d_re = sat16(rne(a_re - b_re, 1))
                d_im = sat16(rne(a_im - b_im, 1))
                # factor W(k) = (c, -s)
                product_re = rne(d_re * c + d_im * s, 11)
                product_im = rne(d_im * c - d_re * s, 11)
                TWIDDLE_CLAMPS["count"] += (sat16(product_re) != product_re) + (sat16(product_im) != product_im)
                re[bottom] = sat16(product_re)
                im[bottom] = sat16(product_im)
    return re, im


def magnitude(re, im):
    a = abs(re)
    b = abs(im)
    return max(a, b) + rne(min(a, b), 1)


def doppler_gate(samples, window, points):
    re = [sat16(rne(samples[p][0] * window[p], 15)) for p in range(points)]
    im = [sat16(rne(samples[p][1] * window[p], 15)) for p in range(points)]
    re, im = forward_transform(re, im)
    bits = points.bit_length() - 1
    return [magnitude(re[bitrev(b, bits)], im[bitrev(b, bits)]) for b in range(points)]


def noise_sum(cells, gate):
    leading = sum(cells[gate - 10:gate - 2]) if gate >= 10 else None
    lagging = sum(cells[gate + 3:gate + 11]) if gate <= 117 else None
    if leading is None:
        return lagging, "lagging"
    if lagging is None:
        return leading, "leading"
    return max(leading, lagging), "both"


def cfar(magnitudes, threshold, pair, cpi_count):
    reports = []
    kinds = {"lagging": 0, "leading": 0, "both": 0, "greatest_matters": 0}
    for bin_index, cells in enumerate(magnitudes):
        for gate in range(GATES):
            noise, kind = noise_sum(cells, gate)
            if 128 * cells[gate] > threshold * noise:
                kinds[kind] += 1
                word = (cpi_count << 28) | (bin_index << 24) | (gate << 17) | (int(pair) << 16) | cells[gate]
                reports.append((CFAR_DELAY + BIN_SLOTS * bin_index + gate, word))
            elif kind == "both":
                leading = sum(cells[gate - 10:gate - 2])
                lagging = sum(cells[gate + 3:gate + 11])
                if 128 * cells[gate] > threshold * min(leading, lagging):
                    kinds["greatest_matters"] += 1
    return reports, kinds


# Corner-turn layout

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_sample(re, im):
    return (to_unsigned(re, 16) << 16) | to_unsigned(im, 16)


def unpack_sample(word):
    re = (word >> 16) & 0xFFFF
    im = word & 0xFFFF
    return re - 0x10000 if re & 0x8000 else re, im - 0x10000 if im & 0x8000 else im


def location(gate, position):
    return (gate & 1) * WORDS + ((gate >> 1) << 3) + (position >> 1), position & 1


def half_image(slots):
    """slots[gate][position] -> 1024 words of 64 bits, macro 0 first"""
    image = [0] * (2 * WORDS)
    for gate in range(GATES):
        for position in range(16):
            index, upper = location(gate, position)
            image[index] |= slots[gate][position] << (32 * upper)
    return image


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


# Cases

FULL_SCALE = [32767, -32768, -32767, 32766]


def random_sample(rng):
    if rng.random() < 0.25:
        return rng.choice(FULL_SCALE), rng.choice(FULL_SCALE)
    return rng.randint(-32768, 32767), rng.randint(-32768, 32767)


def doppler_case(rng, points, full_window):
    window = [rng.randint(0, 0xFFFF) for _ in range(16)]
    if full_window:
        window = [0x7FFF] * 16
        window[12] = 0x8000
    window[0] = 0x7FFF
    window[1] = 0x8000
    signed_window = [w - 0x10000 if w & 0x8000 else w for w in window]
    slots = []
    for gate in range(GATES):
        if gate == 5:
            # full-scale column against a window of -1 and +1
            samples = [(-32768, -32768)] * 16
        elif gate == 6:
            samples = [(32767, -32768) if p % 2 == 0 else (-32768, 32767) for p in range(16)]
        elif full_window and gate in (7, 8, 9, 10):
            # full-scale halves that clamp the twiddled differences of stage 0
            # (gates 7, 9) and stage 1 or the first 8-point stage (gates 8, 10)
            span = 8 if gate in (7, 9) else 4
            high, low = ((32767, 32767), (-32768, -32768)) if gate in (7, 8) else ((32767, -32768), (-32768, 32767))
            samples = [high if p % (2 * span) < span else low for p in range(16)]
        else:
            samples = [random_sample(rng) for _ in range(16)]
        slots.append([pack_sample(re, im) for re, im in samples])
    before = half_image(slots)
    after_slots = [list(column) for column in slots]
    columns = []
    for gate in range(GATES):
        samples = [unpack_sample(word) for word in slots[gate]]
        magnitudes = doppler_gate(samples, signed_window, points)
        columns.append(magnitudes)
        for bin_index, value in enumerate(magnitudes):
            after_slots[gate][bin_index] = value
    return window, before, half_image(after_slots), columns, signed_window


def tie_case():
    """Doppler columns with rounding ties in every stage, from the reference model's search"""
    sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
    try:
        import doppler_ties
        import gen_cases
    except ImportError as error:
        raise SystemExit(f"ct_vectors: the tie columns need the reference model ({error})")
    window = [gen_cases.TIE_WINDOW] * 16
    wanted = [key for key in doppler_ties.required_classes() if key[0] != "exit"]
    numbers, missing = doppler_ties.search_columns(wanted, window, gen_cases.TIE_LOW, gen_cases.TIE_SPAN,
                                                   gen_cases.TIE_CANDIDATES)
    if missing:
        raise SystemExit(f"ct_vectors: no tie column for {sorted(missing, key=str)}")
    slots = []
    for gate in range(GATES):
        if gate < len(numbers):
            samples, _ = doppler_ties.candidate(numbers[gate][0], gen_cases.TIE_LOW, gen_cases.TIE_SPAN)
        else:
            samples = [(FULL_SCALE[(gate + p) % 4], FULL_SCALE[(3 * gate + p) % 4]) for p in range(16)]
        slots.append([pack_sample(re, im) for re, im in samples])
    after_slots = [list(column) for column in slots]
    columns = []
    for gate in range(GATES):
        samples = [unpack_sample(word) for word in slots[gate]]
        magnitudes = doppler_gate(samples, window, 16)
        columns.append(magnitudes)
        after_slots[gate][:16] = magnitudes
    return window, half_image(slots), half_image(after_slots), columns, len(numbers)


def cfar_case(rng, bins, threshold):
    magnitudes = []
    for bin_index in range(bins):
        cells = [rng.randint(0, 3000) for _ in range(GATES)]
        # targets at and near both range edges and in the middle
        for gate in (0, 2, 9, 10, 60, 117, 118, 125, 127):
            if rng.random() < 0.7:
                cells[gate] = rng.randint(20000, 49152)
        # a clutter edge, where only the greatest-of rule rejects a cell
        edge = 40 + 3 * bin_index
        for gate in range(edge, edge + 8):
            cells[gate] = rng.randint(30000, 40000)
        cells[edge - 6] = rng.randint(12000, 20000)
        cells[edge + 15] = rng.randint(12000, 20000)
        magnitudes.append(cells)
    magnitudes[bins - 1][127] = 49152
    slots = [[magnitudes[b][g] if b < bins else 0 for b in range(16)] for g in range(GATES)]
    return magnitudes, half_image(slots)


def writer_case(rng):
    def line(extreme):
        values = []
        for gate in range(256):
            if gate < GATES and rng.random() < 0.3:
                values.append(pack_sample(rng.choice(extreme), rng.choice(extreme)))
            else:
                values.append(pack_sample(rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
        return values

    line_a = line([32767, 30000, -32768, -30000])
    line_b = line([32767, 20000, -32768, -20000])
    store_position = 5
    pair_position = 3
    initial = [[pack_sample(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(16)]
               for _ in range(GATES)]
    final = [list(column) for column in initial]
    saturated = 0
    for gate in range(GATES):
        final[gate][store_position] = line_a[gate]
        final[gate][pair_position] = line_a[gate]
    for gate in range(GATES):
        a_re, a_im = unpack_sample(final[gate][pair_position])
        b_re, b_im = unpack_sample(line_b[gate])
        total_re = sat16(a_re + b_re)
        total_im = sat16(a_im + b_im)
        saturated += (total_re != a_re + b_re) + (total_im != a_im + b_im)
        final[gate][pair_position] = pack_sample(total_re, total_im)
    return line_a, line_b, half_image(initial), half_image(final), store_position, pair_position, saturated


# Cross-check with the reference model

def model_check(checks, cfar_runs):
    sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
    try:
        import numpy as np
        import kp_model
    except ImportError as error:
        print(f"ct_vectors: reference model not importable ({error}), cross-check skipped")
        return
    for name, (points, columns, window) in checks.items():
        wave = 0 if points == 16 else 2
        re = np.zeros((16, GATES), dtype=np.int64)
        im = np.zeros((16, GATES), dtype=np.int64)
        for gate, (samples) in enumerate(columns["samples"]):
            for position, (a, b) in enumerate(samples):
                re[position, gate] = a
                im[position, gate] = b
        expected = kp_model.doppler(re, im, [w & 0xFFFF for w in window], wave)
        for gate in range(GATES):
            if [int(v) for v in expected[:, gate]] != columns["magnitudes"][gate]:
                raise SystemExit(f"ct_vectors: {name} gate {gate} differs from the reference model")
    for magnitudes, threshold, reports in cfar_runs:
        detections = kp_model.cfar(np.asarray(magnitudes), threshold)
        words = [(b, g, m) for b, g, m in detections]
        mine = [((w >> 24) & 15, (w >> 17) & 127, w & 0xFFFF) for _, w in reports]
        if words != mine:
            raise SystemExit("ct_vectors: CFAR detections differ from the reference model")
    print("ct_vectors: Doppler and CFAR results agree with the reference model")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=["doppler16", "doppler8", "doppler16full", "doppler8full",
                                              "doppler16ties", "cfar16", "writer"])
    args = parser.parse_args()
    out = Path(args.outdir)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    full_rng = random.Random(args.seed + 1000)

    print("ct_vectors: Doppler, 16 and 8 points")
    checks = {}
    for points, name, full_window in ((16, "doppler16", False), (8, "doppler8", False),
                                      (16, "doppler16full", True), (8, "doppler8full", True)):
        TWIDDLE_CLAMPS["count"] = 0
        # the full-window cases draw from their own generator, so the other cases keep their data
        window, before, after, magnitudes, signed_window = doppler_case(full_rng if full_window else rng, points,
                                                                        full_window)
        print(f"ct_vectors: {name} clamps {TWIDDLE_CLAMPS['count']} twiddled parts")
        if full_window and TWIDDLE_CLAMPS["count"] == 0:
            raise SystemExit(f"ct_vectors: {name} clamps no twiddled part")
        samples = []
        for gate in range(GATES):
            column = []
            for position in range(16):
                index, upper = location(gate, position)
                column.append(unpack_sample((before[index] >> (32 * upper)) & 0xFFFFFFFF))
            samples.append(column)
        checks[name] = (points, {"samples": samples, "magnitudes": magnitudes}, signed_window)
        if args.corrupt == name:
            after[17] ^= 1
            print(f"ct_vectors: {name} expected word 17 corrupted on request")
        write_hex(out / f"{name}_window.hex", window, 4)
        write_hex(out / f"{name}_before.hex", before, 16)
        write_hex(out / f"{name}_after.hex", after, 16)

    print("ct_vectors: Doppler, 16 points with rounding ties")
    window, before, after, magnitudes, count = tie_case()
    print(f"ct_vectors: doppler16ties holds {count} tie columns")
    samples = []
    for gate in range(GATES):
        column = []
        for position in range(16):
            index, upper = location(gate, position)
            column.append(unpack_sample((before[index] >> (32 * upper)) & 0xFFFFFFFF))
        samples.append(column)
    checks["doppler16ties"] = (16, {"samples": samples, "magnitudes": magnitudes}, window)
    if args.corrupt == "doppler16ties":
        after[17] ^= 1
        print("ct_vectors: doppler16ties expected word 17 corrupted on request")
    write_hex(out / "doppler16ties_window.hex", window, 4)
    write_hex(out / "doppler16ties_before.hex", before, 16)
    write_hex(out / "doppler16ties_after.hex", after, 16)

    print("ct_vectors: CFAR, 16 and 8 bins")
    cfar_runs = []
    for bins, name, threshold, cpi_count in ((16, "cfar16", 0x0C0, 9), (8, "cfar8", 0x0A0, 3)):
        magnitudes, image = cfar_case(rng, bins, threshold)
        reports, kinds = cfar(magnitudes, threshold, bins == 8, cpi_count)
        print(f"ct_vectors: {name} {len(reports)} reports, lagging only {kinds['lagging']}, "
              f"leading only {kinds['leading']}, both sides {kinds['both']}, "
              f"rejected only by greatest-of {kinds['greatest_matters']}")
        if min(kinds.values()) == 0:
            raise SystemExit(f"ct_vectors: {name} misses a range edge or the greatest-of choice")
        cfar_runs.append((magnitudes, threshold, reports))
        written = list(reports)
        if args.corrupt == name:
            written[3] = (written[3][0], written[3][1] ^ 0x10)
            print(f"ct_vectors: {name} expected report 3 corrupted on request")
        write_hex(out / f"{name}_cells.hex", image, 16)
        write_hex(out / f"{name}_reports.hex", [(cycle << 32) | word for cycle, word in written], 12)
        write_hex(out / f"{name}_setup.hex", [threshold, cpi_count, len(reports)], 4)

    print("ct_vectors: corner-turn writer, store and pair add")
    line_a, line_b, initial, final, store_position, pair_position, saturated = writer_case(rng)
    print(f"ct_vectors: pair add saturates {saturated} parts")
    if saturated == 0:
        raise SystemExit("ct_vectors: the pair add case does not saturate")
    if args.corrupt == "writer":
        final[40] ^= 1 << 40
        print("ct_vectors: writer expected word 40 corrupted on request")
    write_hex(out / "writer_line_a.hex", line_a, 8)
    write_hex(out / "writer_line_b.hex", line_b, 8)
    write_hex(out / "writer_initial.hex", initial, 16)
    write_hex(out / "writer_final.hex", final, 16)
    write_hex(out / "writer_setup.hex", [store_position, pair_position], 1)

    model_check(checks, cfar_runs)
    print(f"ct_vectors: written to {out}")


if __name__ == "__main__":
    main()
