# =============================================================================
# make_cases.py
# Writes the testbench stream and expectation vectors
# =============================================================================

import cmath
import math
import os
import random
import sys
from dataclasses import dataclass

import numpy as np

import teesta_model as tm

CASE_DIR       = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SPOT_CHECKS    = 16

DELAY_TOLERANCE   = 0.35
DOPPLER_TOLERANCE = 0.30
GAIN_TOLERANCE    = 0.01


# -----------------------------------------------------------------------------
# Case list
# -----------------------------------------------------------------------------

@dataclass
class Case:
    name:          str
    seed:          int
    coarse:        int
    zoom:          int
    doppler_base:  int
    product_shift: int
    delay:         float
    doppler:       float
    gain:          complex
    reference_rms: float
    noise_rms:     float
    waveform:      str  = "tones"
    clamps:        bool = False
    linear:        bool = True
    truth:         bool = True
    trailing:      int  = 0


def polar(magnitude, degrees):
    return cmath.rect(magnitude, math.radians(degrees))


CASES = [
    Case("workload",     101, 4, 2, -4, 0, 100.40,  1.30, polar(0.50,   40), 700,  80),
    Case("short_0",      102, 1, 1, -4, 0,  23.00,  0.00, polar(0.80,  -30), 700,  40),
    Case("doppler_0",    103, 2, 1, -4, 0,  57.25,  2.45, polar(0.60,   75), 700,  60),
    Case("doppler_1",    104, 2, 1, -4, 0,  41.60, -1.45, polar(0.60, -110), 700,  60),
    Case("gain_0",       105, 2, 1, -4, 0,  12.00,  0.00, polar(0.25,    0), 700,  10, "paired"),
    Case("gain_1",       106, 2, 1, -4, 0,  31.00,  0.00, polar(0.70,  135), 700,  10, "paired"),
    Case("gain_2",       107, 2, 1, -4, 0,   8.00,  0.00, polar(1.10,  -75), 700,  10, "paired"),
    Case("gain_3",       108, 2, 1, -4, 1,  20.00,  0.00, polar(1.90,   12), 700,  10, "paired"),
    Case("continuous_0", 109, 2, 1, -4, 0,  64.00,  0.00, polar(0.90,   60), 700,   0, "paired"),
    Case("continuous_1", 110, 2, 1, -4, 0, 128.00,  0.00, polar(0.90,   60), 700,   0, "paired"),
    Case("continuous_2", 111, 2, 1, -4, 0, 192.00,  0.00, polar(0.90,   60), 700,   0, "paired"),
    Case("full_scale",   112, 3, 1, -4, 0,  37.00,  0.00, polar(1.00,    0), 2047,  0, "square", True, False, False),
    Case("zero_energy",  113, 1, 1, -4, 0,  50.00,  0.00, polar(0.00,    0), 0,   400, "tones", False, True, False),
    Case("leftover_0",   114, 1, 1, -3, 1,  70.00,  0.80, polar(0.60,   50), 700,  40, trailing=1),
    Case("leftover_1",   115, 1, 1, -3, 1,  33.40, -1.30, polar(0.80, -120), 700,  40),
]


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

def clamp12(x):
    return max(-2048, min(2047, int(round(x))))


def tone_reference(rng, rms, tones=96, band=0.30):
    """Continuous reference as a sum of tones, so any delay is exact."""
    frequencies = np.array([rng.uniform(-band, band) for _ in range(tones)])
    phases = np.array([rng.uniform(0, 2 * math.pi) for _ in range(tones)])
    amplitude = rms / math.sqrt(tones / 2)

    def at(t):
        t = np.asarray(t, dtype=float)
        return amplitude * np.exp(1j * (2 * math.pi * np.outer(t, frequencies) + phases)).sum(axis=1)
    return at


def square_reference(rng, length):
    """Full-scale QPSK on a random symbol per sample, usable at integer delays only."""
    symbols = np.array([complex(rng.choice((-2047, 2047)), rng.choice((-2047, 2047))) for _ in range(length)])

    def at(t):
        index = np.asarray(np.round(t), dtype=int)
        values = np.zeros(len(index), dtype=complex)
        inside = (index >= 0) & (index < length)
        values[inside] = symbols[index[inside]]
        return values
    return at


def paired_sign_reference(rng, amplitude, length):
    """QPSK whose segments differ from the previous one by a sign in each pair
    of samples, opposite within the pair, at integer delays only."""
    symbols = [complex(rng.choice((-1, 1)), rng.choice((-1, 1))) * amplitude for _ in range(256)]
    while len(symbols) < length + 256:
        sign = rng.choice((-1, 1))
        n = len(symbols)
        symbols.append(symbols[n - 256] * sign)
        symbols.append(symbols[n - 255] * -sign)
    symbols = np.array(symbols)

    def at(t):
        return symbols[np.asarray(np.round(t), dtype=int) + 256]
    return at


def make_stream(case, pair_count):
    rng = random.Random(case.seed)
    n = np.arange(pair_count)
    if case.waveform == "square":
        source = square_reference(rng, pair_count)
    elif case.waveform == "paired":
        source = paired_sign_reference(rng, case.reference_rms, pair_count)
    else:
        source = tone_reference(rng, max(case.reference_rms, 1))
    reference = source(n) if case.reference_rms else np.zeros(pair_count, dtype=complex)
    echo = case.gain * source(n - case.delay) * np.exp(2j * math.pi * case.doppler * n / 256)
    noise = np.array([complex(rng.gauss(0, case.noise_rms), rng.gauss(0, case.noise_rms)) for _ in n])
    composite = echo + noise
    return [((clamp12(r.real), clamp12(r.imag)), (clamp12(c.real), clamp12(c.imag)))
            for r, c in zip(reference, composite)]


# -----------------------------------------------------------------------------
# Physics checks
# -----------------------------------------------------------------------------

def float_grid(stream, segments, offsets, ps):
    """Power grid of an exact floating-point correlator with the chain's scaling."""
    grid = np.zeros((tm.ROWS, 256))
    for segment in segments:
        reference, composite = tm.segment_samples(stream, segment)
        r = np.fft.fft(np.array([complex(*x) for x in reference]))
        c = np.array([complex(*x) for x in composite])
        for row, offset in enumerate(offsets):
            rotated = np.fft.fft(c * np.exp(-2j * math.pi * offset * np.arange(256) / 2048))
            y = np.fft.ifft(rotated * np.conj(r)) * 2.0 ** -(7 + ps)
            grid[row] += np.abs(y) ** 2 / 256
    return grid


def grid_deviation(model_grid, exact_grid):
    scale = max(exact_grid.max(), 1.0)
    return float(np.max(np.abs(np.array(model_grid, dtype=float) - exact_grid)) / scale)


def check_chain(config, stream, result):
    """Compares both grids, the peak output and the gain with floating point."""
    failures = []
    ps = 8 + config.product_shift
    base = tm.signed(config.doppler_base, 8)
    coarse = result.segments[:config.coarse_count()]
    zoom = result.segments[config.coarse_count():]
    deviations = (grid_deviation(result.coarse_grid, float_grid(stream, coarse, [8 * (base + r) for r in range(8)], ps)),
                  grid_deviation(result.grid, float_grid(stream, zoom, result.zoom_offsets, ps)))
    for name, deviation in zip(("coarse", "zoom"), deviations):
        if deviation > 0.01:
            failures.append(f"{name} grid deviates by {100 * deviation:.2f}% of its peak")

    ideal = ideal_peak_output(stream, zoom[-1], result.zoom_delay, result.zoom_offsets[result.zoom_row])
    expected_y = ideal * 2.0 ** -(7 + ps)
    y = complex(*result.peak_output)
    if abs(y - expected_y) > 0.01 * abs(expected_y) + 8:
        failures.append(f"peak output {y} against {expected_y:.1f}")

    exact_gain = ideal / result.energy if result.energy else 0
    measured_gain = complex(*result.gain) / 16384
    if abs(measured_gain - exact_gain) > 0.01 * abs(exact_gain) + 0.002:
        failures.append(f"gain {measured_gain:.4f} against correlation {exact_gain:.4f}")
    return failures, max(deviations), exact_gain


def ideal_peak_output(stream, segment, delay, offset_eighths):
    reference, composite = tm.segment_samples(stream, segment)
    r = np.array([complex(*x) for x in reference])
    c = np.array([complex(*x) for x in composite])
    c = c * np.exp(-2j * math.pi * offset_eighths * np.arange(256) / 2048)
    return np.sum(np.roll(c, -delay) * np.conj(r))


def check_truth(case, result):
    """Compares the results with the echo that the stream was made from."""
    failures = []
    measured_delay = result.delay / 256
    delay_error = (measured_delay - case.delay + 128) % 256 - 128
    if abs(delay_error) > DELAY_TOLERANCE:
        failures.append(f"delay {measured_delay:.3f} against {case.delay:.3f}")

    measured_doppler = tm.signed(result.doppler, 16) / 2048
    if abs(measured_doppler - case.doppler) > DOPPLER_TOLERANCE:
        failures.append(f"Doppler {measured_doppler:.4f} against {case.doppler:.4f}")

    # The gain is compared only where the echo is on the sample grid and
    # has no Doppler, since both turn the phase and scale of the peak.
    measured_gain = complex(*result.gain) / 16384
    if case.delay == int(case.delay) and case.doppler == 0:
        tolerance = GAIN_TOLERANCE * abs(case.gain) + 0.002
        if case.waveform == "tones":
            tolerance += 3 * math.sqrt(case.delay) / (256 - case.delay) * abs(case.gain)
        if abs(measured_gain - case.gain) > tolerance:
            failures.append(f"gain {measured_gain:.4f} against {case.gain:.4f}")
    return failures


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------

def describe(case):
    return (f"generated by model/make_cases.py: {case.name}, delay {case.delay:.2f}, "
            f"Doppler {case.doppler:+.2f} bin, gain {abs(case.gain):.2f} at "
            f"{math.degrees(cmath.phase(case.gain)):.0f} deg, reference rms {case.reference_rms}, "
            f"noise rms {case.noise_rms}, {case.waveform}")


def spot_cells(result, rng):
    k1, d1 = result.zoom_row, result.zoom_delay
    cells = [(k1, d1)]
    for step in (-2, -1, 1, 2):
        cells.append((k1, (d1 + step) % 256))
    for row in (k1 - 1, k1 + 1):
        if 0 <= row < tm.ROWS:
            cells.append((row, d1))
    while len(cells) < SPOT_CHECKS:
        cell = (rng.randrange(tm.ROWS), rng.randrange(256))
        if cell not in cells:
            cells.append(cell)
    return cells


def write_case(case, config, stream, result):
    header = "// " + describe(case) + "\n"
    with open(os.path.join(CASE_DIR, f"{case.name}_stream.hex"), "w") as handle:
        handle.write(header)
        for reference, composite in stream:
            handle.write(f"{tm.pack_pair(reference, composite):012x}\n")

    registers = result.registers()
    words = [config.segments_register(), config.doppler_base & 0xFF, config.product_shift,
             len(stream), registers["RESULT_DELAY"], registers["RESULT_DOPPLER"],
             registers["RESULT_GAIN"], registers["RESULT_PEAK"], registers["RESULT_CELLS"],
             registers["RESULT_ENERGY"], registers["STATUS"], registers["DROP_COUNTS"]]
    cells = spot_cells(result, random.Random(case.seed))
    words.append(len(cells))
    for row, delay in cells:
        words += [row << 8 | delay, result.grid[row][delay]]
    with open(os.path.join(CASE_DIR, f"{case.name}_expect.hex"), "w") as handle:
        handle.write(header)
        for word in words:
            handle.write(f"{word:08x}\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def build(case):
    config = tm.Config(coarse_segments=case.coarse, zoom_segments=case.zoom,
                       doppler_base=case.doppler_base & 0xFF, product_shift=case.product_shift)
    pair_count = tm.POINTS * (config.coarse_count() + config.zoom_count())

    # Trailing segments follow those that the acquisition uses, so that one
    # is left unprocessed in a capture buffer when the acquisition ends
    pair_count += tm.POINTS * case.trailing
    stream = make_stream(case, pair_count)
    tm.clamp_count = 0
    result = tm.acquire(stream, config)
    return config, stream, result


def verify():
    """Reruns the model on the committed vectors and compares every word."""
    mismatches = 0
    for case in CASES:
        stream = tm.read_stream(os.path.join(CASE_DIR, f"{case.name}_stream.hex"))
        expected = tm.read_hex(os.path.join(CASE_DIR, f"{case.name}_expect.hex"))
        segments, base, shift = expected[0:3]
        config = tm.Config(coarse_segments=segments & 0xFF, zoom_segments=segments >> 8,
                           doppler_base=base, product_shift=shift)
        result = tm.acquire(stream, config)
        registers = result.registers()
        words = [segments, base, shift, len(stream)] + [registers[name] for name in (
            "RESULT_DELAY", "RESULT_DOPPLER", "RESULT_GAIN", "RESULT_PEAK", "RESULT_CELLS",
            "RESULT_ENERGY", "STATUS", "DROP_COUNTS")]
        count = expected[12]
        words.append(count)
        for address in expected[13:13 + 2 * count:2]:
            words += [address, result.grid[address >> 8][address & 0xFF]]
        if words != expected:
            mismatches += 1
            print(f"FAIL {case.name}: vectors differ from the model")
        else:
            print(f"pass {case.name}")
    return 1 if mismatches else 0


def main():
    if "--verify" in sys.argv[1:]:
        return verify()
    os.makedirs(CASE_DIR, exist_ok=True)
    failed = False
    print(f"{'case':13s} {'delay':>8s} {'true':>7s} {'Doppler':>8s} {'true':>6s} "
          f"{'gain':>16s} {'echo':>16s} {'grid':>6s} {'clamps':>6s} {'status':>6s}")
    for case in CASES:
        config, stream, result = build(case)
        write_case(case, config, stream, result)
        failures, deviation = [], float("nan")
        if case.linear:
            failures, deviation, _ = check_chain(config, stream, result)
        if case.truth:
            failures += check_truth(case, result)
        clamps = tm.clamp_count
        if bool(clamps) != case.clamps:
            failures.append(f"{clamps} values clamped to 16 bits")
        gain = complex(*result.gain) / 16384
        print(f"{case.name:13s} {result.delay / 256:8.3f} {case.delay:7.2f} "
              f"{tm.signed(result.doppler, 16) / 2048:8.4f} {case.doppler:6.2f} "
              f"{gain.real:7.4f}{gain.imag:+7.4f}j {case.gain.real:7.4f}{case.gain.imag:+7.4f}j "
              f"{100 * deviation:5.2f}% {clamps:6d} {result.status:6x}")
        for failure in failures:
            print(f"  FAIL {case.name}: {failure}")
        failed |= bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
