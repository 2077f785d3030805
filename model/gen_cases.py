#!/usr/bin/env python3
"""Kippen-PCD test case generator"""

import sys
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kp_model as model  # noqa: E402
import doppler_tie_mutant  # noqa: E402
import doppler_ties  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
SEED = 20240611


# Waveforms

def chirp(length=64, bandwidth=0.8):
    n = np.arange(length)
    return np.exp(1j * np.pi * bandwidth * (n * n / length - n))


BARKER13 = [1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1]


def barker(oversample=4):
    return np.repeat(np.array(BARKER13, dtype=complex), oversample)


def golay_pair(length=32, oversample=2):
    first = np.array([1.0])
    second = np.array([1.0])
    while len(first) < length:
        first, second = np.concatenate([first, second]), np.concatenate([first, -second])
    return (np.repeat(first, oversample).astype(complex),
            np.repeat(second, oversample).astype(complex))


def replica_spectrum(waveform, peak=2000):
    spectrum = np.fft.fft(waveform, model.POINTS)
    largest = np.max(np.abs(np.concatenate([spectrum.real, spectrum.imag])))
    scaled = spectrum * peak / largest
    re = np.clip(np.rint(scaled.real), -2048, 2047)
    im = np.clip(np.rint(scaled.imag), -2048, 2047)
    return np.stack([re, im], axis=1).astype(np.int64)


# Doppler windows in Q1.15

def window_coefficients(shape, points=16):
    n = np.arange(points)
    if shape == "rectangular":
        values = np.ones(points)
    elif shape == "hann":
        values = 0.5 - 0.5 * np.cos(2 * np.pi * (n + 0.5) / points)
    elif shape == "hamming":
        values = 0.54 - 0.46 * np.cos(2 * np.pi * (n + 0.5) / points)
    elif shape == "blackman":
        phase = 2 * np.pi * (n + 0.5) / points
        values = 0.42 - 0.5 * np.cos(phase) + 0.08 * np.cos(2 * phase)
    else:
        raise ValueError(shape)
    coefficients = [int(v) for v in np.clip(np.rint(values * 32767), 0, 32767)]
    # Pad an 8-point window with a ramp so that a wrong point count shows up.
    return coefficients + [0x1000 * (p + 1) for p in range(16 - points)]


# Scene

# A target with detected None sits near the threshold and may go either way.
@dataclass
class Target:
    gate: int
    bin: int
    amplitude: float
    detected: bool = True


@dataclass
class Cpi:
    wave: int
    targets: list
    apply: bool = True
    window: list = None
    threshold: int = model.RESET_THRESHOLD
    noise: float = 3000.0
    clutter: list = None
    pulses: np.ndarray = None
    faint: int = 8


def doppler_points(wave):
    return 8 if wave == 2 else 16


def delayed(waveform, gate):
    line = np.zeros(model.POINTS, dtype=complex)
    line[gate:gate + len(waveform)] = waveform
    return line


def cpi_samples(rng, cpi, waveforms):
    points = doppler_points(cpi.wave)
    phases = rng.uniform(0, 2 * np.pi, len(cpi.targets))
    reflectivity = np.zeros(model.POINTS, dtype=complex)
    for first, last, level in cpi.clutter or []:
        count = last - first + 1
        reflectivity[first:last + 1] = level * (rng.normal(size=count) + 1j * rng.normal(size=count))
    pulses = np.zeros((model.PULSES, model.POINTS, 2), dtype=np.int64)
    for pulse in range(model.PULSES):
        select, position, _ = model.pulse_tag(pulse, cpi.wave)
        waveform = waveforms[select]
        line = np.zeros(model.POINTS, dtype=complex)
        for target, phase in zip(cpi.targets, phases):
            rotation = np.exp(1j * (phase + 2 * np.pi * target.bin * position / points))
            line += target.amplitude * rotation * delayed(waveform, target.gate)
        if cpi.clutter:
            line += np.convolve(reflectivity, waveform)[:model.POINTS]
        line += cpi.noise * (rng.normal(size=model.POINTS) + 1j * rng.normal(size=model.POINTS))
        pulses[pulse, :, 0] = np.clip(np.rint(line.real), -32768, 32767)
        pulses[pulse, :, 1] = np.clip(np.rint(line.imag), -32768, 32767)
    return pulses


# Faint targets near the threshold, so that every bit of T decides some cell

FAINT_LEVEL = 0.5


def faint_targets(rng, cpi, threshold):
    points = doppler_points(cpi.wave)
    level = FAINT_LEVEL * cpi.noise * threshold / 192
    return [Target(int(rng.integers(4, 124)), int(rng.integers(0, points)),
                   level * float(rng.uniform(0.6, 1.6)), None)
            for _ in range(cpi.faint)]


# Saturating pulses

def full_scale_pulses(rng, replicas, waveforms):
    pulses = np.zeros((model.PULSES, model.POINTS, 2), dtype=np.int64)
    n = np.arange(model.POINTS)

    # Write opposite full-scale values 128 apart so that the first stage halves 65,535.
    pulses[0, :128] = (32767, -32768)
    pulses[0, 128:] = (-32768, 32767)

    # Write alternating corners, which put all energy into bin 128.
    pulses[1, :, 0] = np.where(n % 2 == 0, 32767, -32768)
    pulses[1, :, 1] = pulses[1, :, 0]

    # Place full-scale tones on the largest replica bins, in phase with the replica.
    for pulse in range(2, 8):
        replica = replicas[pulse & 1]
        spectrum = replica[:, 0] + 1j * replica[:, 1]
        ranked = np.argsort(-np.abs(spectrum), kind="stable")
        k = int(ranked[pulse // 2])
        tone = np.exp(1j * (2 * np.pi * k * n / model.POINTS + np.angle(spectrum[k])))
        pulses[pulse, :, 0] = np.clip(np.rint(32767 * tone.real), -32768, 32767)
        pulses[pulse, :, 1] = np.clip(np.rint(32767 * tone.imag), -32768, 32767)

    # Overdrive two moving targets so that most samples clip.
    for pulse in range(8, 16):
        waveform = waveforms[pulse & 1]
        position = pulse >> 1
        line = 40000 * np.exp(2j * np.pi * 3 * position / 8) * delayed(waveform, 40)
        line += 40000 * np.exp(2j * np.pi * 6 * position / 8) * delayed(waveform, 90)
        line += 8000 * (rng.normal(size=model.POINTS) + 1j * rng.normal(size=model.POINTS))
        pulses[pulse, :, 0] = np.clip(np.rint(line.real), -32768, 32767)
        pulses[pulse, :, 1] = np.clip(np.rint(line.imag), -32768, 32767)
    return pulses


# Doppler rounding tie

TIE_GATE = 70
TIE_PULSE = 7
TIE_STEP = 60.0
TIE_LIMIT = 30000.0


def gate_magnitudes(column, window):
    coefficients = model.to_signed(np.asarray(window[:model.PULSES]), 16)
    re = model.sat16(model.rne(column[:, 0] * coefficients, 15))
    im = model.sat16(model.rne(column[:, 1] * coefficients, 15))
    re, im = model.forward_transform(re, im, "doppler")
    order = [model.bitrev(b, 4) for b in range(model.PULSES)]
    return model.magnitude(re[order], im[order])


def tie_pulses(pulses, replica, waveform, window):
    """Add an echo to one pulse at TIE_GATE, raised until a W(32) or W(96)
    product of that gate's Doppler transform ties and the tie reaches a bin."""
    lines = [model.range_line(pulses[p], replica) for p in range(model.PULSES)]
    column = np.array([[re[TIE_GATE], im[TIE_GATE]] for re, im in lines])
    echo = delayed(waveform, TIE_GATE)
    amplitude = TIE_STEP
    while amplitude <= TIE_LIMIT:
        line = pulses[TIE_PULSE, :, 0] + 1j * pulses[TIE_PULSE, :, 1] + amplitude * echo
        samples = np.stack([np.clip(np.rint(line.real), -32768, 32767),
                            np.clip(np.rint(line.imag), -32768, 32767)], axis=1).astype(np.int64)
        re, im = model.range_line(samples, replica)
        column[TIE_PULSE] = re[TIE_GATE], im[TIE_GATE]
        exact = gate_magnitudes(column, window)
        with doppler_tie_mutant.active():
            rounded_up = gate_magnitudes(column, window)
        changed = np.nonzero(exact != rounded_up)[0]
        if len(changed):
            tied = pulses.copy()
            tied[TIE_PULSE] = samples
            print(f"  echo {amplitude:.0f} in pulse {TIE_PULSE} at gate {TIE_GATE} ties in bins {[int(b) for b in changed]}")
            return tied
        amplitude += TIE_STEP
    raise SystemExit(f"no echo up to {TIE_LIMIT:.0f} in pulse {TIE_PULSE} makes a Doppler tie at gate {TIE_GATE}")


# Case definitions

# Raise the noise for Barker CPIs because that replica has less gain, so that the
# CFAR reference cells stay above the rounding floor.
BARKER_NOISE = 7500.0


def chirp_case():
    replicas = (replica_spectrum(chirp()), replica_spectrum(barker()))
    waveforms = (chirp(), barker())
    cpis = [
        Cpi(wave=0, apply=False,
            targets=[Target(20, 3, 6000), Target(45, 0, 5000), Target(77, 9, 4000),
                     Target(110, 14, 8000)]),
        Cpi(wave=0, window=window_coefficients("hamming"), threshold=0x0A0,
            targets=[Target(21, 3, 6000), Target(45, 0, 5000), Target(76, 9, 4000),
                     Target(108, 14, 8000), Target(60, 6, 5000)]),
    ]
    return replicas, waveforms, cpis


def barker_case():
    replicas = (replica_spectrum(chirp()), replica_spectrum(barker()))
    waveforms = (chirp(), barker())
    cpis = [
        Cpi(wave=1, window=window_coefficients("blackman"), threshold=0x0B0, noise=BARKER_NOISE,
            targets=[Target(12, 7, 14000), Target(50, 1, 12000), Target(93, 12, 16000)]),
        Cpi(wave=1, window=window_coefficients("hann"), threshold=0x090, noise=BARKER_NOISE,
            targets=[Target(13, 7, 14000), Target(50, 1, 12000), Target(92, 12, 16000),
                     Target(117, 4, 10000)]),
    ]
    return replicas, waveforms, cpis


def pair_case():
    first, second = golay_pair()
    replicas = (replica_spectrum(first), replica_spectrum(second))
    waveforms = (first, second)
    cpis = [
        Cpi(wave=2, window=window_coefficients("hamming", 8), threshold=0x0B0,
            targets=[Target(30, 2, 6000), Target(64, 5, 5000), Target(100, 7, 7000)]),
        Cpi(wave=2, apply=False,
            targets=[Target(31, 2, 6000), Target(64, 5, 5000), Target(99, 7, 7000),
                     Target(15, 0, 4000)]),
        Cpi(wave=0, window=window_coefficients("hann"), threshold=0x0C0,
            targets=[Target(32, 4, 7000), Target(70, 11, 6000), Target(98, 15, 7000)]),
    ]
    return replicas, waveforms, cpis


def workload_case():
    replicas = (replica_spectrum(chirp()), replica_spectrum(barker()))
    waveforms = (chirp(), barker())
    cpis = [
        Cpi(wave=0, window=window_coefficients("hann"), threshold=0x0B0,
            targets=[Target(8, 2, 6000), Target(70, 9, 5000), Target(127, 15, 8000)]),
        Cpi(wave=2, window=window_coefficients("hamming", 8), threshold=0x0C0,
            targets=[Target(40, 3, 6000), Target(90, 0, 5000), Target(126, 7, 8000)]),
        Cpi(wave=1, window=window_coefficients("blackman"), threshold=0x090, noise=BARKER_NOISE,
            targets=[Target(25, 6, 14000), Target(60, 12, 12000), Target(127, 15, 16000)]),
        Cpi(wave=0, window=window_coefficients("rectangular"), threshold=0x0A0,
            targets=[Target(16, 4, 5000), Target(83, 10, 6000), Target(125, 15, 8000)]),
    ]
    return replicas, waveforms, cpis


def saturation_case():
    replicas = (replica_spectrum(chirp(), 2600), replica_spectrum(barker(), 2600))
    waveforms = (chirp(), barker())
    rng = np.random.default_rng([SEED, 7])

    # List the two overdriven targets of the last eight pulses for the detection check only.
    cpis = [Cpi(wave=2, window=window_coefficients("rectangular"), threshold=0x060,
                targets=[Target(40, 3, 0), Target(90, 6, 0)],
                pulses=full_scale_pulses(rng, replicas, waveforms))]

    # Draw a plain CPI, then add the echo that makes a Doppler tie at the tie gate.
    rng = np.random.default_rng([SEED, 7, 1])
    plain = Cpi(wave=0, window=window_coefficients("hamming"), threshold=0x070,
                targets=[Target(TIE_GATE, 7, 8000), Target(22, 2, 6000), Target(104, 12, 7000)])
    scene = replace(plain, targets=plain.targets + faint_targets(rng, plain, plain.threshold))
    pulses = tie_pulses(cpi_samples(rng, scene, waveforms), replicas[0], waveforms[0], plain.window)
    cpis.append(replace(plain, pulses=pulses))
    return replicas, waveforms, cpis


def cfar_edges_case():
    replicas = (replica_spectrum(chirp()), replica_spectrum(barker()))
    waveforms = (chirp(), barker())
    targets = [Target(0, 2, 6000), Target(1, 5, 6000), Target(2, 8, 6000), Target(3, 11, 6000),
               Target(124, 3, 6000), Target(125, 6, 6000), Target(126, 9, 6000),
               Target(127, 13, 6000), Target(58, 0, 5000, detected=False)]
    cpis = [Cpi(wave=0, window=window_coefficients("hann"), threshold=0x050, targets=targets,
                clutter=[(64, 100, 1500)], faint=0)]
    return replicas, waveforms, cpis


def replica_busy_case():
    replicas = (replica_spectrum(chirp()), replica_spectrum(barker()))
    waveforms = (chirp(), barker())

    # A rectangular window weights the last pulse fully, so a replica that
    # changed under that pulse shows in the reports. Three replica changes put
    # the last window of a CPI in each of the three work buffers once.
    cpis = [
        Cpi(wave=0, window=window_coefficients("rectangular"), threshold=0x0B0,
            targets=[Target(18, 2, 6000), Target(66, 9, 5000), Target(104, 13, 8000)]),
        Cpi(wave=1, window=window_coefficients("rectangular"), threshold=0x090, noise=BARKER_NOISE,
            targets=[Target(30, 5, 14000), Target(72, 11, 12000), Target(115, 1, 16000)]),
        Cpi(wave=0, window=window_coefficients("rectangular"), threshold=0x0A0,
            targets=[Target(19, 2, 6000), Target(65, 9, 5000), Target(50, 6, 5000)]),
        Cpi(wave=1, window=window_coefficients("hamming"), threshold=0x0A0, noise=BARKER_NOISE,
            targets=[Target(28, 4, 14000), Target(81, 10, 12000), Target(110, 14, 16000)]),
    ]
    return replicas, waveforms, cpis


# Doppler ties without a random draw
# The tie columns come from an ordered search, the floor and the graded cells
# from fixed formulas, so the case does not depend on NumPy's generator.

TIE_WINDOW = 0x7800
TIE_CPIS = 2
TIE_LOW = 48
TIE_SPAN = 31
TIE_CANDIDATES = 100000
FLOOR_LEVEL = 12
GRADED_CELLS = 32
GRADED_LOW = 16
GRADED_STEP = 1
PLAIN_TIES = False

# W(0) and W(64) ties, per CPI: pattern, stage and the neighbours of the real
# and imaginary parts. No two patterns of a CPI share a pulse, so that no
# sample carries two echoes of about 23,000.
EXIT_PLAN = (
    ((0, 0, "even", "odd"), (1, 0, "odd", "even"), (2, 1, "even", "odd"), (4, 2, "even", "odd")),
    ((3, 1, "odd", "even"), (4, 2, "odd", "even")),
)
EXIT_SPACING = 32
EXIT_WINDOW = 0x7FFF


def floor_phase(gate, pulse):
    return 7 * gate * gate + 3 * gate * pulse * pulse + 5 * pulse + 11 * gate


def place_columns(columns, first_gate):
    """Give each column a gate, keeping columns of one bin out of each other's reference cells."""
    placed = {}
    for column, bin_index in columns:
        for gate in range(first_gate, model.GATES - 2):
            clear = all(abs(gate - other) >= model.GUARD + model.REFERENCE + 1
                        for other, (_, other_bin) in placed.items() if other_bin == bin_index)
            if gate not in placed and all(abs(gate - other) > 1 for other in placed) and clear:
                placed[gate] = (column, bin_index)
                break
        else:
            raise SystemExit(f"no gate left for a tie column in bin {bin_index}")
    return placed


def tie_pulses_plan(placed, replica, table, gain):
    """Samples of one CPI: tie columns exact, graded cells and floor from formulas."""
    used = set(placed)
    free = [gate for gate in range(model.GATES) if gate not in used]
    graded = {}
    for index in range(GRADED_CELLS):
        gate = free[(index * 5) % len(free)]
        bin_index = (index * 7 + 3) % 16
        amplitude = GRADED_LOW + GRADED_STEP * index
        graded[gate] = tone_amplitudes(amplitude, bin_index, index * 37)
    pulses = np.zeros((model.PULSES, model.POINTS, 2), dtype=np.int64)
    for pulse in range(model.PULSES):
        fixed = {}
        for gate in range(model.GATES):
            if gate in graded:
                re, im = graded[gate][pulse]
            elif gate not in used:
                c, s = doppler_ties.unit_phasor(floor_phase(gate, pulse))
                re, im = FLOOR_LEVEL * c / 2048, FLOOR_LEVEL * s / 2048
            else:
                continue
            fixed[gate] = (round(re / gain), round(im / gain))
        targets = {gate: column[pulse] for gate, (column, _) in placed.items()}
        pulses[pulse] = doppler_ties.realize(targets, fixed, replica, table, gain)
    return pulses


def tone_amplitudes(amplitude, bin_index, phase):
    return [(amplitude * c / 2048, amplitude * s / 2048)
            for c, s in (doppler_ties.unit_phasor(phase + 16 * bin_index * p) for p in range(model.PULSES))]


def doppler_ties_case():
    replicas = (replica_spectrum(doppler_ties.waveform(), 2047), replica_spectrum(barker()))
    waveforms = (doppler_ties.waveform(), barker())
    window = [TIE_WINDOW] * model.PULSES
    table = doppler_ties.waveform_table()

    # Measure the gate value of one echo for the amplitude steps.
    probe = 16000
    gain = int(model.range_line(doppler_ties.echo_sum({0: (probe, 0)}, table), replicas[0])[0][0]) / probe

    # Search the tie columns and share them out between the CPIs.
    wanted = [key for key in doppler_ties.required_classes() if key[0] != "exit"]
    columns, missing = doppler_ties.search_columns(wanted, window, TIE_LOW, TIE_SPAN, TIE_CANDIDATES)
    if missing:
        raise SystemExit(f"no tie column found for classes {sorted(missing, key=str)}")
    print(f"  {len(columns)} tie columns, gain {gain:.5f} per echo unit")
    cpis = []
    for index in range(TIE_CPIS):
        share = [doppler_ties.candidate(number, TIE_LOW, TIE_SPAN, not PLAIN_TIES)
                 for number, _, _ in columns[index::TIE_CPIS]]
        placed = place_columns(share, 3 + index)
        pulses = tie_pulses_plan(placed, replicas[0], table, gain)
        targets = [Target(gate, bin_index, 0) for gate, (_, bin_index) in sorted(placed.items())]
        cpis.append(Cpi(wave=0, window=window, threshold=0x0C0 - 0x10 * (index % 2), targets=targets,
                        pulses=pulses, faint=0))

    # Add the CPIs of the W(0) and W(64) ties.
    window = [EXIT_WINDOW] * model.PULSES
    for plan in EXIT_PLAN:
        placed = {}
        for position, (pattern, stage, real, imaginary) in enumerate(plan):
            wanted = [("exit", stage, "re", real), ("exit", stage, "im", imaginary)]
            number = doppler_ties.search_exit(pattern, wanted, window, TIE_LOW, TIE_SPAN, TIE_CANDIDATES)
            column = doppler_ties.exit_candidate(number, pattern, TIE_LOW, TIE_SPAN, not PLAIN_TIES)
            magnitudes = doppler_ties.gate_magnitudes(column, window, doppler_ties.Trace())
            placed[EXIT_SPACING // 2 + EXIT_SPACING * position] = (column, int(np.argmax(magnitudes)))
        pulses = tie_pulses_plan(placed, replicas[0], table, gain)
        targets = [Target(gate, bin_index, 0) for gate, (_, bin_index) in sorted(placed.items())]
        cpis.append(Cpi(wave=0, window=window, threshold=0x0C0 - 0x10 * (len(cpis) % 2), targets=targets,
                        pulses=pulses, faint=0))
    return replicas, waveforms, cpis


CASE_BUILDERS = {
    "chirp": chirp_case,
    "barker": barker_case,
    "pair": pair_case,
    "workload": workload_case,
    "saturation": saturation_case,
    "cfar_edges": cfar_edges_case,
    "replica_busy": replica_busy_case,
    "doppler_ties": doppler_ties_case,
}


# Threshold choice
# Flipping any bit of T must change the reports, so that a stuck threshold bit
# cannot pass. A new draw of noise and faint targets is taken when no T fits.

THRESHOLD_SPAN = 40
DRAWS = 12


def cell_terms(magnitudes):
    scaled = np.concatenate([128 * np.asarray(cells, dtype=np.int64) for cells in magnitudes])
    sums = np.concatenate([model.noise_sums(cells) for cells in magnitudes])
    return scaled, sums


def dead_bits(terms, threshold):
    scaled, sums = terms
    detected = scaled > threshold * sums
    return [bit for bit in range(12)
            if np.array_equal(scaled > (threshold ^ (1 << bit)) * sums, detected)]


def scene_fits(terms, threshold, cpi):
    scaled, sums = terms
    detected = scaled > threshold * sums
    for target in cpi.targets:
        if target.detected is not None and detected[target.bin * model.GATES + target.gate] != target.detected:
            return False
    return 1 <= int(detected.sum()) <= 60


def candidates(nominal):
    for distance in range(THRESHOLD_SPAN + 1):
        for value in (nominal - distance, nominal + distance):
            if 0 < value < 4096 and (distance > 0 or value == nominal):
                yield value


def draw_group(name, group, cpis, waveforms, replicas, windows, draw):
    drawn = []
    for index in group:
        cpi = cpis[index]
        if cpi.pulses is not None:
            drawn.append((cpi, cpi.pulses))
            continue
        rng = np.random.default_rng([SEED, sum(map(ord, name)), index, draw])
        scene = replace(cpi, targets=cpi.targets + faint_targets(rng, cpi, cpis[group[0]].threshold))
        drawn.append((scene, cpi_samples(rng, scene, waveforms)))
    terms = [cell_terms(model.cpi_magnitudes(pulses, scene.wave, windows[index], *replicas))
             for (scene, pulses), index in zip(drawn, group)]
    return drawn, terms


def pick_group(name, group, cpis, waveforms, replicas, windows, before):
    leader = cpis[group[0]]
    for draw in range(DRAWS):
        drawn, terms = draw_group(name, group, cpis, waveforms, replicas, windows, draw)
        if not leader.apply:
            if all(scene_fits(t, before, scene) for t, (scene, _) in zip(terms, drawn)):
                return drawn, before, draw
            continue
        for threshold in candidates(leader.threshold):
            if threshold == before:
                continue
            if all(scene_fits(t, threshold, scene) and not dead_bits(t, threshold)
                   for t, (scene, _) in zip(terms, drawn)):
                return drawn, threshold, draw
    raise SystemExit(f"case {name} CPI {group[0]}: no threshold within {THRESHOLD_SPAN} of"
                     f" 0x{leader.threshold:03x} in {DRAWS} draws makes every bit count")


def run_case(name):
    replicas, waveforms, cpis = CASE_BUILDERS[name]()

    # group each CPI with APPLY and the CPIs that keep its set
    groups = []
    for index, cpi in enumerate(cpis):
        if cpi.apply or not groups:
            groups.append([index])
        else:
            groups[-1].append(index)
    windows = []
    window = model.RESET_WINDOW
    for cpi in cpis:
        window = cpi.window if cpi.apply else window
        windows.append(window)

    # pick the scene and threshold of each group
    scenes = []
    threshold = model.RESET_THRESHOLD
    for group in groups:
        drawn, threshold, draw = pick_group(name, group, cpis, waveforms, replicas, windows, threshold)
        for (scene, pulses), index in zip(drawn, group):
            scene.threshold = threshold
            scenes.append((scene, pulses))
            print(f"  CPI {index}: draw {draw}, threshold 0x{threshold:03x}")

    channel = model.Channel(*replicas)
    results = []
    applied = False
    for index, (cpi, pulses) in enumerate(scenes):
        applied = applied or cpi.apply
        model.saturations.clear()
        reports = channel.run_cpi(pulses, cpi.wave, cpi.apply, cpi.window, cpi.threshold)
        results.append({
            "cpi": cpi,
            "pulses": pulses,
            "window": list(channel.window),
            "threshold": channel.threshold,
            "reports": reports,
            "replicas": replicas,
            "saturations": dict(model.saturations),
        })
        cells = [(model.unpack_report(r)["bin"], model.unpack_report(r)["gate"]) for r in reports]
        missed = [(t.bin, t.gate) for t in cpi.targets if t.detected and (t.bin, t.gate) not in cells]
        unmasked = [(t.bin, t.gate) for t in cpi.targets if t.detected is False and (t.bin, t.gate) in cells]
        magnitudes = model.cpi_magnitudes(pulses, cpi.wave, channel.window, *replicas)
        dead = dead_bits(cell_terms(magnitudes), channel.threshold)
        print(f"  CPI {index}: wave {cpi.wave}, apply {int(cpi.apply)},"
              f" threshold 0x{channel.threshold:03x}, {len(reports)} reports")
        if missed:
            raise SystemExit(f"case {name} CPI {index}: targets (bin, gate) not detected: {missed}")
        if unmasked:
            raise SystemExit(f"case {name} CPI {index}: masked targets (bin, gate) detected: {unmasked}")
        if not 1 <= len(reports) <= 60:
            raise SystemExit(f"case {name} CPI {index}: {len(reports)} reports, expected 1 to 60")
        if dead and applied:
            raise SystemExit(f"case {name} CPI {index}: flipping threshold bits {dead} changes no report")
        if dead:
            print(f"  CPI {index}: runs on the reset threshold, bits {dead} change no report")
    return replicas, results


# Case checks

def check_last_bin(results):
    for index, result in enumerate(results):
        last = doppler_points(result["cpi"].wave) - 1
        gates = [model.unpack_report(r)["gate"] for r in result["reports"]
                 if model.unpack_report(r)["bin"] == last]
        if not any(gate >= 120 for gate in gates):
            raise SystemExit(f"CPI {index}: no report in bin {last} at gate 120 or above")
        print(f"  CPI {index}: last report at bin {last} gate {max(gates)}")


CFAR_VARIANTS = {
    "two-sided average": lambda lead, lag: (lead + lag) // 2,
    "smallest-of": min,
    "leading only": lambda lead, lag: lead,
    "lagging only": lambda lead, lag: lag,
}


def check_greatest_of(results):
    result = results[0]
    magnitudes = model.cpi_magnitudes(result["pulses"], result["cpi"].wave, result["window"],
                                      *result["replicas"])
    greatest = set(model.cfar(magnitudes, result["threshold"]))
    for variant, combine in CFAR_VARIANTS.items():
        other = set(model.cfar(magnitudes, result["threshold"], combine))
        changed = sorted((b, g) for b, g, _ in greatest ^ other)
        if not changed:
            raise SystemExit(f"{variant} CFAR gives the same reports as greatest-of")
        print(f"  {variant} differs from greatest-of at (bin, gate) {changed[:6]}")


def check_saturation(results):
    counts = results[0]["saturations"]
    print("  clamped values per step: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))
    for step in ("forward", "forward_product", "replica"):
        if counts.get(step, 0) == 0:
            raise SystemExit(f"no saturation in step {step}")


def check_doppler_tie(results):
    changed = 0
    for index, result in enumerate(results):
        cpi = result["cpi"]
        with doppler_tie_mutant.active():
            rounded_up = model.process_cpi(result["pulses"], cpi.wave, result["window"], result["threshold"],
                                           *result["replicas"], index)
        differ = sorted(set(rounded_up) ^ set(result["reports"]))
        if differ:
            changed += 1
            cells = sorted({(model.unpack_report(r)["bin"], model.unpack_report(r)["gate"]) for r in differ})
            print(f"  CPI {index}: round-half-up in the Doppler scale unit changes the reports at (bin, gate) {cells}")
    if not changed:
        raise SystemExit("round-half-up in the Doppler scale unit gives the same reports")


TIE_UNITS = ("window", "sum", "difference", "scale", "lane", "exit", "magnitude")


def tie_reports(result, index, trace):
    cpi = result["cpi"]
    half = doppler_ties.corner_half(result["pulses"], cpi.wave, *result["replicas"])
    return doppler_ties.traced_reports(half, result["window"], cpi.wave, result["threshold"], index, trace)


def check_doppler_ties(results):
    required = doppler_ties.required_classes()
    ties = {}
    seen = set()
    for index, result in enumerate(results):
        cpi = result["cpi"]

        # check the traced pass against the model
        trace = doppler_ties.Trace()
        if tie_reports(result, index, trace) != result["reports"]:
            raise SystemExit(f"CPI {index}: the traced Doppler pass differs from the model")
        for key, count in trace.ties.items():
            ties[key] = ties.get(key, 0) + count

        # round each class of ties the other way alone
        for key in trace.ties:
            if key not in seen and tie_reports(result, index, doppler_ties.Trace(flip=[key])) != result["reports"]:
                seen.add(key)
        print(f"  CPI {index}: wave {cpi.wave}, {sum(trace.ties.values())} ties, "
              f"{len(seen)} classes seen in the reports so far")

    # list the classes
    exits = [("exit", stage, part, neighbour) for stage in range(doppler_ties.STAGES)
             for part in doppler_ties.PARTS for neighbour in doppler_ties.NEIGHBOURS]
    for key in sorted(set(required) | set(ties) | set(exits), key=str):
        operation, stage, part, neighbour = key
        where = "" if stage is None else f" stage {stage}"
        mark = "in reports" if key in seen else "not in reports"
        if key not in required:
            mark += ", not required"
        print(f"  {operation}{where} {part} {neighbour}: {ties.get(key, 0)} ties, {mark}")
    missing = [key for key in required if key not in seen]
    if missing:
        raise SystemExit(f"{len(missing)} tie classes change no report: {missing}")

    # round half up and half away, one unit at a time
    for mode in ("up", "away"):
        for unit in TIE_UNITS:
            changed = [index for index, result in enumerate(results)
                       if tie_reports(result, index, doppler_ties.Trace(modes={unit: mode})) != result["reports"]]
            print(f"  {unit} rounding half {mode}: reports change in CPIs {changed}")

            # W(0) and W(64) ties fall at +-1023.5 only, where rounding half
            # away from zero and half to even agree.
            if not changed and (unit, mode) != ("exit", "away"):
                raise SystemExit(f"{unit} rounding half {mode} gives the same reports")


CASE_CHECKS = {
    "workload": [check_last_bin],
    "cfar_edges": [check_greatest_of],
    "saturation": [check_saturation, check_doppler_tie],
    "doppler_ties": [check_doppler_ties, check_doppler_tie],
}


# Files

def write_hex(folder, name, content, values, digits):
    lines = [
        "// Generated by model/gen_cases.py from the reference model. Do not edit.",
        "// Regenerate with: python3 model/gen_cases.py",
        f"// Case {folder.name}, {name}: {content}",
    ]
    mask = (1 << (4 * digits)) - 1
    lines += [f"{int(v) & mask:0{digits}x}" for v in values]
    (folder / name).write_text("\n".join(lines) + "\n")


def cpi_word(wave, apply, threshold, pulses=model.PULSES):
    return wave | (int(apply) << 2) | (threshold << 4) | (pulses << 16)


def write_case(name, replicas, results):
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)

    replica_words = [((int(re) & 0xFFF) << 12) | (int(im) & 0xFFF)
                     for replica in replicas for re, im in replica]
    write_hex(folder, "replica.hex", "H_A(k) then H_B(k), {I[11:0], Q[11:0]}",
              replica_words, 6)

    words = [cpi_word(r["cpi"].wave, r["cpi"].apply, r["threshold"]) for r in results]
    write_hex(folder, "cpis.hex", "per CPI {pulses[20:16], threshold[15:4], apply[2], wave[1:0]}",
              words, 8)

    windows = [w for r in results for w in r["window"]]
    write_hex(folder, "window.hex", "16 window coefficients per CPI, Q1.15", windows, 4)

    samples = [((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)
               for r in results for i, q in r["pulses"].reshape(-1, 2)]
    write_hex(folder, "samples.hex", "256 samples per pulse, {I[15:0], Q[15:0]}", samples, 8)

    reports = [word for r in results for word in r["reports"]]
    write_hex(folder, "reports.hex", "expected reports in order", reports, 8)

    counts = [len(r["reports"]) for r in results]
    write_hex(folder, "counts.hex", "expected reports per CPI", counts, 4)

    write_hex(folder, "meta.hex", "number of CPIs", [len(results)], 4)


# Threshold bits across the cases

def committed_thresholds(name):
    lines = (CASES / name / "cpis.hex").read_text().splitlines()
    words = [int(line, 16) for line in lines if line and not line.startswith("//")]
    return [(word >> 4) & 0xFFF for word in words if word & 4]


def check_threshold_bits(picked):
    thresholds = [t for name in CASE_BUILDERS
                  for t in (picked[name] if name in picked else committed_thresholds(name))]
    for bit in range(4):
        values = {(t >> bit) & 1 for t in thresholds}
        if values != {0, 1}:
            raise SystemExit(f"threshold bit {bit} is {values.pop()} in every CPI with APPLY")
    print("threshold bits 0 to 3 take both values: " + ", ".join(f"0x{t:03x}" for t in thresholds))


def negative_tie_check():
    """Build the tie case from plain tones, without the ripple that makes
    most of its ties, and require the tie check to fail on it."""
    global PLAIN_TIES
    PLAIN_TIES = True
    print("case doppler_ties from plain tones, where the tie check must fail")
    try:
        _, results = run_case("doppler_ties")
    except SystemExit as error:
        print(f"negative tie check not run: the plain case cannot be built ({error})")
        return 1
    try:
        check_doppler_ties(results)
    except SystemExit as error:
        print(f"negative tie check: the check fails as it must ({error})")
        return 0
    print("negative tie check FAILED: the check passes on the plain tones")
    return 1


def main():
    if sys.argv[1:] == ["--negative-ties"]:
        sys.exit(negative_tie_check())
    names = sys.argv[1:] or list(CASE_BUILDERS)
    generated = {}
    for name in names:
        print(f"case {name}")
        replicas, results = run_case(name)
        for check in CASE_CHECKS.get(name, []):
            check(results)
        generated[name] = (replicas, results)
    check_threshold_bits({name: [r["threshold"] for r in results if r["cpi"].apply]
                          for name, (_, results) in generated.items()})
    for name, (replicas, results) in generated.items():
        write_case(name, replicas, results)
        print(f"  wrote {CASES / name}")


if __name__ == "__main__":
    main()
