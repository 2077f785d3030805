"""Kippen-PCD reference model tests"""

import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kp_model as model  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def chirp(length=64, bandwidth=0.8):
    n = np.arange(length)
    return np.exp(1j * np.pi * bandwidth * (n * n / length - n))


def chirp_replica():
    spectrum = np.fft.fft(chirp(), model.POINTS)
    spectrum *= 2000 / np.max(np.abs(np.concatenate([spectrum.real, spectrum.imag])))
    return np.stack([np.rint(spectrum.real), np.rint(spectrum.imag)], axis=1).astype(np.int64)


def to_complex(re, im):
    return np.asarray(re, dtype=float) + 1j * np.asarray(im, dtype=float)


def quantize(line):
    re = np.clip(np.rint(line.real), -32768, 32767)
    im = np.clip(np.rint(line.imag), -32768, 32767)
    return np.stack([re, im], axis=1).astype(np.int64)


# Rounding and saturation

def test_rne_ties_go_to_even():
    cases = [
        (1, 1, 0), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
        (65535, 1, 32768), (-65535, 1, -32768),
        (1024, 11, 0), (3072, 11, 2), (5120, 11, 2), (-1024, 11, 0), (-3072, 11, -2),
        (1025, 11, 1), (-1025, 11, -1), (-1023, 11, 0), (16384, 15, 0), (49152, 15, 2),
    ]
    for value, shift, expected in cases:
        assert int(model.rne(value, shift)) == expected, (value, shift)


def test_sat16_clamps_both_sides():
    assert int(model.sat16(32768)) == 32767
    assert int(model.sat16(-32769)) == -32768
    assert int(model.sat16(-32768)) == -32768
    assert int(model.sat16(32767)) == 32767


def test_twiddles_use_symmetric_clamp():
    assert (model.COS[0], model.SIN[0]) == (2047, 0)
    assert (model.COS[64], model.SIN[64]) == (0, 2047)
    assert (model.COS[32], model.SIN[32]) == (1448, 1448)
    assert (model.COS[16], model.SIN[16]) == (1892, 784)
    assert model.SIN[1] == 50
    assert model.COS[127] == -2047
    assert np.abs(model.COS).max() == 2047 and np.abs(model.SIN).max() == 2047


def test_cmul_rounds_and_saturates():
    assert tuple(map(int, model.cmul(32767, 0, 2047, 0))) == (32751, 0)
    assert tuple(map(int, model.cmul(32767, 0, 1448, -1448))) == (23167, -23167)
    assert tuple(map(int, model.cmul(32767, 32767, 1448, 1448))) == (0, 32767)
    assert tuple(map(int, model.cmul(-32768, -32768, 1448, 1448))) == (0, -32768)


# Full-scale opposite samples 128 apart

def test_first_forward_stage_saturates_difference():
    re = np.array([32767] * 128 + [-32768] * 128)
    im = np.zeros(256, dtype=np.int64)
    model.saturations.clear()
    re, im = model.forward_stage(re, im, 0)

    # Sum 32767 + -32768 halves to -0.5, a tie, so it rounds to 0.
    assert np.all(re[:128] == 0) and np.all(im[:128] == 0)

    # Difference 65535 halves to 32767.5, rounds to 32768 and saturates to 32767.
    assert model.saturations["forward"] == 128
    assert (int(re[128]), int(im[128])) == (32751, 0)
    assert (int(re[128 + 32]), int(im[128 + 32])) == (23167, -23167)
    assert (int(re[128 + 64]), int(im[128 + 64])) == (0, -32751)


def test_magnitude_formula():
    assert int(model.magnitude(-32768, -32768)) == 49152
    assert int(model.magnitude(3, -5)) == 7
    assert int(model.magnitude(5, 1)) == 5
    assert int(model.magnitude(7, 3)) == 9
    assert int(model.magnitude(0, 0)) == 0


# Against floating point

# The 12-bit twiddles and the rounding at every stage leave about 1.2 LSB rms on
# full-scale random data, so the transform limits are looser than for a chirp.

def test_forward_transform_matches_fft():
    rng = np.random.default_rng(1)
    samples = rng.integers(-20000, 20000, size=(256, 2))
    re, im = model.forward_transform(samples[:, 0], samples[:, 1])
    order = [model.bitrev(n, 8) for n in range(256)]
    fixed = np.zeros(256, dtype=complex)
    fixed[order] = to_complex(re, im)
    exact = np.fft.fft(to_complex(samples[:, 0], samples[:, 1])) / 256
    error = np.abs(fixed - exact)
    rms = np.sqrt(np.mean(error ** 2))
    print(f"    forward transform, largest error {error.max():.2f} LSB, rms {rms:.2f} LSB")
    assert error.max() < 6.0 and rms < 1.6


def test_inverse_transform_matches_ifft():
    rng = np.random.default_rng(2)
    spectrum = rng.integers(-20000, 20000, size=(256, 2))
    order = [model.bitrev(n, 8) for n in range(256)]
    re, im = model.inverse_transform(spectrum[order, 0], spectrum[order, 1])
    exact = np.fft.ifft(to_complex(spectrum[:, 0], spectrum[:, 1]))
    error = np.abs(to_complex(re, im) - exact)
    rms = np.sqrt(np.mean(error ** 2))
    print(f"    inverse transform, largest error {error.max():.2f} LSB, rms {rms:.2f} LSB")
    assert error.max() < 6.0 and rms < 1.6


def test_pulse_compression_matches_fast_convolution():
    rng = np.random.default_rng(3)
    replica = chirp_replica()
    line = np.zeros(256, dtype=complex)
    for gate, amplitude in ((10, 6000), (50, 3000), (100, 8000), (127, 5000)):
        line[gate:gate + 64] += amplitude * chirp() * np.exp(1j * rng.uniform(0, 2 * np.pi))
    line += 1000 * (rng.normal(size=256) + 1j * rng.normal(size=256))
    samples = quantize(line)
    re, im = model.range_line(samples, replica)
    spectrum = np.fft.fft(to_complex(samples[:, 0], samples[:, 1])) / 256
    exact = np.fft.ifft(spectrum * np.conj(to_complex(replica[:, 0], replica[:, 1])) / 2048)[:128]
    error = np.abs(to_complex(re, im) - exact)
    print(f"    pulse compression, peak {np.abs(exact).max():.1f}, largest error {error.max():.2f} LSB")
    assert error.max() < 3.0
    assert int(np.argmax(np.abs(to_complex(re, im)))) == 100


def float_magnitudes(pulses, wave, window, replicas):
    points = 8 if wave == 2 else 16
    half = np.zeros((16, 128), dtype=complex)
    for pulse in range(16):
        select, position, _ = model.pulse_tag(pulse, wave)
        replica = to_complex(replicas[select][:, 0], replicas[select][:, 1])
        spectrum = np.fft.fft(to_complex(pulses[pulse, :, 0], pulses[pulse, :, 1])) / 256
        half[position] += np.fft.ifft(spectrum * np.conj(replica) / 2048)[:128]
    weights = np.array(window[:points], dtype=float)[:, None] / 32768
    bins = np.fft.fft(half[:points] * weights, axis=0) / points
    re, im = np.abs(bins.real), np.abs(bins.imag)
    return np.maximum(re, im) + np.minimum(re, im) / 2


def test_cpi_matches_floating_point():
    rng = np.random.default_rng(4)
    replica = chirp_replica()
    window = [int(v) for v in np.rint(32767 * np.hanning(18)[1:17])]
    pulses = np.zeros((16, 256, 2), dtype=np.int64)
    for pulse in range(16):
        line = np.zeros(256, dtype=complex)
        line[30:94] += 8000 * chirp() * np.exp(2j * np.pi * 5 * pulse / 16)
        line[90:154] += 6000 * chirp() * np.exp(2j * np.pi * 12 * pulse / 16)
        line += 2000 * (rng.normal(size=256) + 1j * rng.normal(size=256))
        pulses[pulse] = quantize(line)
    fixed = model.cpi_magnitudes(pulses, 0, window, replica, replica)
    exact = float_magnitudes(pulses, 0, window, (replica, replica))
    error = np.abs(fixed - exact).max()
    print(f"    CPI magnitudes, peak {exact.max():.1f}, largest error {error:.2f} LSB")
    assert error < 3.0
    detections = {(b, g) for b, g, _ in model.cfar(fixed, 0x0C0)}
    assert (5, 30) in detections and (12, 90) in detections


# Corner turn, CFAR and reports

def test_pair_sum_saturates():
    ones = np.ones(128, dtype=np.int64)
    lines = [(30000 * ones, -30000 * ones) if p < 2 else (p * ones, -p * ones) for p in range(16)]
    model.saturations.clear()
    half_re, half_im = model.corner_turn(lines, 2)
    assert np.all(half_re[0] == 32767) and np.all(half_im[0] == -32768)
    assert np.all(half_re[1] == 2 + 3) and np.all(half_im[7] == -(14 + 15))
    assert model.saturations["pair"] == 256


def test_cfar_threshold_is_strict():
    cells = np.full(128, 16)
    cells[40] = 128
    cells[80] = 129
    detections = model.cfar([cells], 0x080)
    assert [(g, m) for _, g, m in detections] == [(80, 129)]


def test_cfar_uses_greatest_side_and_range_edges():
    cells = np.full(128, 10)
    cells[70:] = 100
    cells[0] = 200
    cells[127] = 1300
    cells[66] = 400
    detections = [(g, m) for _, g, m in model.cfar([cells], 0x0C0)]

    # Gate 66 sees 8 cells of 10 before it and 100 after it, so only the lagging side masks it.
    assert (66, 400) not in detections
    assert (0, 200) in detections and (127, 1300) in detections
    sums = model.noise_sums(cells)
    assert sums[0] == 80 and sums[127] == 800 and sums[66] == 10 + 7 * 100


def test_report_format():
    assert model.pack_report(17, 15, 127, True, 49152) == 0x1FFFC000
    assert model.pack_report(0, 0, 0, False, 1) == 0x00000001
    fields = model.unpack_report(0x5A2B1234)
    assert fields == {"cpi": 5, "bin": 10, "gate": 21, "pair": 1, "magnitude": 0x1234}


def test_channel_keeps_committed_set():
    replica = chirp_replica()
    channel = model.Channel(replica, replica)
    assert channel.window == [0x7FFF] * 16 and channel.threshold == 0x0C0
    silence = np.zeros((16, 256, 2), dtype=np.int64)
    channel.run_cpi(silence, 0, True, [0x4000] * 16, 0x0A0)
    channel.run_cpi(silence, 1, False)
    assert channel.window == [0x4000] * 16 and channel.threshold == 0x0A0
    for _ in range(14):
        channel.run_cpi(silence, 0)
    assert channel.cpi_count == 0


def test_channel_count_write():
    replica = chirp_replica()
    channel = model.Channel(replica, replica)
    silence = np.zeros((16, 256, 2), dtype=np.int64)
    assert channel.count_read == 0
    channel.run_cpi(silence, 0)
    channel.run_cpi(silence, 0)
    assert channel.count_read == 1

    # The next CPI takes the written count, and the ones after it count up.
    channel.write_count(0xE)
    assert channel.count_read == 0xE
    channel.run_cpi(silence, 0)
    assert channel.count_read == 0xE
    channel.run_cpi(silence, 0)
    assert channel.count_read == 0xF
    channel.run_cpi(silence, 0)
    assert channel.count_read == 0

    # Reports carry the written count in bits 31:28.
    pulses = np.zeros((16, 256, 2), dtype=np.int64)
    for pulse in range(16):
        pulses[pulse] = quantize(np.pad(8000 * chirp() * np.exp(2j * np.pi * 3 * pulse / 16), (40, 152)))
    channel.write_count(9)
    reports = channel.run_cpi(pulses, 0)
    assert reports and all(word >> 28 == 9 for word in reports)
    assert all(word >> 28 == 10 for word in channel.run_cpi(pulses, 0))

    # A compute reset returns the count to 0.
    channel.reset()
    assert channel.count_read == 0 and channel.cpi_count == 0


def test_channel_dropped_cpi():
    replica = chirp_replica()
    channel = model.Channel(replica, replica)
    assert not channel.cpi_dropped and channel.dropped_cpi == 0
    pulses = np.zeros((16, 256, 2), dtype=np.int64)
    for pulse in range(16):
        pulses[pulse] = quantize(np.pad(8000 * chirp() * np.exp(2j * np.pi * 3 * pulse / 16), (40, 152)))

    # A dropped CPI sends nothing, but takes its count and APPLY.
    channel.write_count(9)
    channel.write([0x4000] * 16, 0x0A0, True)
    assert channel.drop_cpi() == []
    assert channel.cpi_dropped and channel.dropped_cpi == 9 and channel.count_read == 9
    assert not channel.apply and channel.threshold == 0x0A0

    # The next CPI runs on the committed set with the next count.
    reports = channel.run_cpi(pulses, 0)
    assert reports and all(word >> 28 == 10 for word in reports)
    fresh = model.Channel(replica, replica)
    fresh.write_count(10)
    assert reports == fresh.run_cpi(pulses, 0, True, [0x4000] * 16, 0x0A0)
    assert channel.cpi_dropped and channel.dropped_cpi == 9

    # Writing 1 clears CPI_DROPPED only, and DROPPED_CPI holds until the
    # next drop.
    channel.clear_status(0x7F)
    assert channel.cpi_dropped
    channel.clear_status(0xF80)
    assert not channel.cpi_dropped and channel.dropped_cpi == 9
    channel.drop_cpi()
    assert channel.cpi_dropped and channel.dropped_cpi == 11

    # A compute reset clears both.
    channel.reset()
    assert not channel.cpi_dropped and channel.dropped_cpi == 0


# Committed cases

def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def test_committed_cases_match_model():
    folders = sorted(p for p in CASES.iterdir() if p.is_dir()) if CASES.is_dir() else []
    assert folders, f"no cases under {CASES}"
    for folder in folders:
        replica = np.array(read_hex(folder / "replica.hex"))
        replica = np.stack([model.to_signed(replica >> 12, 12), model.to_signed(replica, 12)], axis=1)
        words = read_hex(folder / "cpis.hex")
        windows = read_hex(folder / "window.hex")
        samples = np.array(read_hex(folder / "samples.hex"))
        samples = np.stack([model.to_signed(samples >> 16, 16), model.to_signed(samples, 16)], axis=1)
        expected = read_hex(folder / "reports.hex")
        counts = read_hex(folder / "counts.hex")
        assert read_hex(folder / "meta.hex") == [len(words)]
        assert len(windows) == 16 * len(words) and len(counts) == len(words)

        channel = model.Channel(replica[:256], replica[256:])
        reports = []
        first = 0
        for index, word in enumerate(words):
            pulses = (word >> 16) & 31
            assert pulses == 16
            window = windows[16 * index:16 * index + 16]
            cpi_samples = samples[first:first + 256 * pulses].reshape(pulses, 256, 2)
            first += 256 * pulses
            cpi_reports = channel.run_cpi(cpi_samples, word & 3, bool(word & 4), window,
                                          (word >> 4) & 0xFFF)
            assert len(cpi_reports) == counts[index], (folder.name, index)
            reports.extend(cpi_reports)
        assert first == len(samples)
        assert reports == expected, folder.name
        print(f"    case {folder.name}: {len(words)} CPIs, {len(reports)} reports match")


def main():
    tests = [(name, test) for name, test in globals().items()
             if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        print(f"{name} ...")
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
