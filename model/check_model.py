#!/usr/bin/env python3
"""Sample path model check."""

import argparse
import sys
from pathlib import Path

import numpy as np

# Import the sibling modules without leaving a bytecode cache in the checkout.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_vectors  # noqa: E402
import rxdfe_model as model  # noqa: E402

RAW_RATE = 180.0e6
OUTPUT_RATE = RAW_RATE / model.DECIMATION
PASSBAND_HZ = 9.0e6
FULL_SCALE = (1 << (model.RAW_WIDTH - 1)) - 1

# limits
RIPPLE_DB = 0.025
REJECTION_DB = 60.0
LEVEL_TOLERANCE_DB = 0.02
DC_TOLERANCE = 1
OUTPUT_RESIDUAL = 0.5

# Run the tone checks at state 30, where the output is large enough that its rounding cannot mask 60 dB.
TONE_STATE = 30
TONE_AMPLITUDE = 1800.0
TONE_SAMPLES = 16384
SETTLE_OUTPUTS = 2 * model.LEAD + 2

# Steps on both antennas: a tone at 2.3 MHz, and lanes whose buffers start with N = 6 and N = 7.
STEP_TONE_HZ = 2.3e6
STEP_TONE_AMPLITUDE = 1400.0
STEP_LANE_LATENCIES = (13, 15)
STEP_HOLD_LSB = 1.5


class Checker:
    def __init__(self):
        self.missed = []

    def expect(self, condition, text):
        print(f"  {'ok  ' if condition else 'MISS'} {text}")
        if not condition:
            self.missed.append(text)


def tone(frequency, amplitude, count, start=0.0):
    n = np.arange(count)
    signal = amplitude * np.exp(1j * (2.0 * np.pi * frequency / RAW_RATE * n + start))
    return np.round(signal.real).astype(np.int64), np.round(signal.imag).astype(np.int64)


def settled(result):
    z = result["out_i"] + 1j * result["out_q"]
    return z[SETTLE_OUTPUTS:], result["centre"][SETTLE_OUTPUTS:]


def tone_amplitude(result, frequency):
    """Complex amplitude of the output at the raw-rate frequency, which may alias."""
    z, centres = settled(result)
    return np.mean(z * np.exp(-2j * np.pi * frequency / RAW_RATE * centres))


def nominal_gain(state, table):
    return table[state] / 2.0**model.GAIN_FRACTION / 4.0


def check_passband(checker, taps, table):
    print(f"passband tones, -9 to 9 MHz, state {TONE_STATE}, amplitude {TONE_AMPLITUDE:g}")
    gains = []
    for frequency in np.arange(-9.0e6, 9.0e6 + 1.0, 0.5e6):
        raw_i, raw_q = tone(frequency, TONE_AMPLITUDE, TONE_SAMPLES)
        result = model.run_antenna(raw_i, raw_q, 0, tags=TONE_STATE, table=table, taps=taps, dc_enable=False)
        measured = abs(tone_amplitude(result, frequency))
        gains.append(20.0 * np.log10(measured / (TONE_AMPLITUDE * nominal_gain(TONE_STATE, table))))
    gains = np.array(gains)
    print(f"  gain relative to the table gain / 4: {gains.min():+.4f} to {gains.max():+.4f} dB")
    checker.expect(gains.max() - gains.min() <= RIPPLE_DB,
                   f"passband ripple {gains.max() - gains.min():.4f} dB p-p (limit {RIPPLE_DB})")
    checker.expect(np.abs(gains).max() <= RIPPLE_DB,
                   f"passband gain error {np.abs(gains).max():.4f} dB (limit {RIPPLE_DB})")


def alias_frequencies():
    for fold in range(1, model.DECIMATION):
        for offset in np.arange(-9.0e6, 9.0e6 + 1.0, 1.5e6):
            frequency = fold * OUTPUT_RATE + offset
            yield (frequency + RAW_RATE / 2) % RAW_RATE - RAW_RATE / 2


def check_alias_tones(checker, taps, table):
    print(f"alias-band tones, state {TONE_STATE}, amplitude {TONE_AMPLITUDE:g}")
    worst = (np.inf, 0.0)
    for frequency in alias_frequencies():
        raw_i, raw_q = tone(frequency, TONE_AMPLITUDE, TONE_SAMPLES)
        for phase in (0, 5):
            result = model.run_antenna(raw_i, raw_q, phase, tags=TONE_STATE, table=table, taps=taps, dc_enable=False)
            measured = abs(tone_amplitude(result, frequency))
            rejection = -20.0 * np.log10(max(measured, 1e-9) / (TONE_AMPLITUDE * nominal_gain(TONE_STATE, table)))
            worst = min(worst, (rejection, frequency))
    checker.expect(worst[0] >= REJECTION_DB,
                   f"worst tone rejection {worst[0]:.1f} dB at {worst[1] / 1e6:+.2f} MHz (limit {REJECTION_DB:g})")


def check_alias_noise(checker, taps, table):
    print(f"alias-band noise, state {TONE_STATE}")
    count = 1 << 16
    rng = np.random.default_rng(7)

    # Keep only the bins that fold onto -9 to 9 MHz
    spectrum = np.fft.fft(rng.normal(size=count) + 1j * rng.normal(size=count))
    frequencies = np.fft.fftfreq(count, 1.0 / RAW_RATE)
    folded = (frequencies + OUTPUT_RATE / 2) % OUTPUT_RATE - OUTPUT_RATE / 2
    near_zero = np.abs(frequencies) <= OUTPUT_RATE / 2
    spectrum[(np.abs(folded) > PASSBAND_HZ) | near_zero] = 0.0
    noise = np.fft.ifft(spectrum)
    noise *= 350.0 / np.sqrt(np.mean(np.abs(noise) ** 2) / 2.0)
    raw_i = np.round(noise.real).astype(np.int64)
    raw_q = np.round(noise.imag).astype(np.int64)

    result = model.run_antenna(raw_i, raw_q, 3, tags=TONE_STATE, table=table, taps=taps, dc_enable=False)
    z, _ = settled(result)
    output = np.fft.fft(z)
    bins = np.abs(np.fft.fftfreq(len(z), 1.0 / OUTPUT_RATE)) <= PASSBAND_HZ
    output_power = np.sum(np.abs(output[bins]) ** 2) / len(z) ** 2
    input_power = np.mean(raw_i.astype(float) ** 2 + raw_q.astype(float) ** 2)
    rejection = 10.0 * np.log10(input_power * nominal_gain(TONE_STATE, table) ** 2 / output_power)
    checker.expect(rejection >= REJECTION_DB,
                   f"noise rejection {rejection:.1f} dB over the folding bands (limit {REJECTION_DB:g})")


def check_level(checker, taps, table):
    print("full-scale tone at 1 MHz, state 0")
    raw_i, raw_q = tone(1.0e6, FULL_SCALE, TONE_SAMPLES)
    result = model.run_antenna(raw_i, raw_q, 0, tags=0, table=table, taps=taps, dc_enable=False)
    measured = abs(tone_amplitude(result, 1.0e6))
    expected = FULL_SCALE / 4.0
    level = 20.0 * np.log10(measured / (1 << (model.OUT_WIDTH - 1)))
    print(f"  output amplitude {measured:.2f} LSB ({level:.2f} dBFS of 16 bits), peak {np.abs(settled(result)[0].real).max():.0f}")
    error = 20.0 * np.log10(measured / expected)
    checker.expect(abs(error) <= LEVEL_TOLERANCE_DB,
                   f"output level {error:+.4f} dB from {expected:g} LSB (limit {LEVEL_TOLERANCE_DB})")


def check_dc(checker, taps, table):
    shift = model.DC_SHIFT_DEFAULT
    offset = (300, -200)
    cycles = 12 << shift
    print(f"DC removal, offset {offset}, shift {shift}, {cycles} cycles")
    rng = np.random.default_rng(11)
    # Place a whole number of tone periods in the last 2048 outputs
    tail = 2048
    raw_i, raw_q = tone(420 * OUTPUT_RATE / tail, 400.0, 2 * cycles)
    raw_i += offset[0] + np.round(rng.normal(0.0, 20.0, 2 * cycles)).astype(np.int64)
    raw_q += offset[1] + np.round(rng.normal(0.0, 20.0, 2 * cycles)).astype(np.int64)

    # Compare the estimate with the first-order response of the loop
    _, _, estimate_i, estimate_q = model.dc_loop(raw_i, raw_q, shift)
    response = 1.0 - (1.0 - 2.0**-shift) ** np.arange(cycles)
    for estimate, value in zip((estimate_i, estimate_q), offset):
        error = np.abs(estimate - value * response).max()
        checker.expect(error <= 2, f"estimate of {value:+d} tracks the loop response within {error:.1f} LSB (limit 2)")
        inside = np.abs(estimate - value) <= DC_TOLERANCE
        first = np.argmax(inside & np.flip(np.cumprod(np.flip(inside)).astype(bool)))
        print(f"  {value:+d} held within {DC_TOLERANCE} LSB from cycle {first} ({first / 90.0:.0f} us)")
        settle = 1.25 * (1 << shift) * np.log(abs(value) / DC_TOLERANCE)
        checker.expect(inside[-1] and first <= settle,
                       f"settled within {DC_TOLERANCE} LSB by cycle {first} (limit {settle:.0f})")

    # Check the residual offset at the output
    result = model.run_antenna(raw_i, raw_q, 0, tags=0, table=table, taps=taps, dc_shift=shift)
    residual = (result["out_i"][-tail:].mean(), result["out_q"][-tail:].mean())
    checker.expect(max(abs(value) for value in residual) <= OUTPUT_RESIDUAL,
                   f"output residual ({residual[0]:+.3f}, {residual[1]:+.3f}) LSB (limit {OUTPUT_RESIDUAL})")

    # Check the exact end point, the shift of 0 and the hold
    flat = np.full(2 * cycles, -77, dtype=np.int64)
    _, _, exact, _ = model.dc_loop(flat, flat, shift)
    checker.expect(exact[-1] == -77, f"noiseless offset of -77 settles to {exact[-1]}")
    zero = model.dc_loop(flat[:4000], flat[:4000], 0)[2]
    one = model.dc_loop(flat[:4000], flat[:4000], 1)[2]
    checker.expect(np.array_equal(zero, one), "shift 0 acts as shift 1")
    valid = np.arange(2000) < 1000
    held = model.dc_loop(flat[:4000], flat[:4000], 4, valid=valid)[2]
    checker.expect(np.all(held[1000:] == held[1000]), f"estimate held at {held[1000]} while the lane is down")


def check_steps(checker, taps, table):
    print("step queue and compensation on the exact sample")
    count = 4096
    raw = np.full(count, 1000, dtype=np.int64)
    for latency in (16, 17, 0, 511):
        queue = model.StepQueue(latency, initial=0)
        queue.change(100, 6)
        queue.change(700, 2)
        tags = queue.tags(count)
        compensated = model.compensate(raw, tags, table)
        changes = [int(index) + 1 for index in np.flatnonzero(np.diff(compensated))]
        expected = [200 + latency, 1400 + latency]
        checker.expect(changes == expected, f"latency {latency}: gain changes at raw samples {changes}, expected {expected}")
        values = (int(compensated[expected[0]]), int(compensated[expected[1]]))
        wanted = tuple((1000 * int(table[state]) + 512) >> 10 for state in (6, 2))
        checker.expect(values == wanted, f"latency {latency}: compensated values {values}, expected {wanted}")

    # Check that an output carries the tag of its centre sample
    queue = model.StepQueue(16, initial=0)
    queue.change(500, 9)
    tags = queue.tags(count)
    for phase in range(model.PHASES):
        result = model.run_antenna(raw, raw, phase, tags=tags, table=table, taps=taps, dc_enable=False)
        first = int(result["centre"][np.argmax(result["out_tag"] == 9)])
        checker.expect(first - 1016 in range(8), f"phase {phase}: first output of state 9 is centred on raw {first}")

    # Check that each antenna's queue keeps its own latency
    queues = model.step_queues((13, 15))
    for queue in queues:
        queue.change(100, 6)
    changes = [int(np.argmax(queue.tags(count) == 6)) for queue in queues]
    checker.expect(changes == [213, 215], f"latencies 13 and 15: antennas change state at raw samples {changes}")
    try:
        model.StepQueue(model.STEP_LATENCY_MAX + 1)
        refused = False
    except model.ModelError:
        refused = True
    checker.expect(refused, f"a step latency of {model.STEP_LATENCY_MAX + 1} is refused (9-bit register)")

    # Check the table defaults
    gains = model.default_gain_table()
    checker.expect(gains[0] == 1024 and gains[20] == 10240 and gains[31] == 36333,
                   f"gain table defaults {gains[0]}, {gains[20]}, {gains[31]} at states 0, 20, 31")


def attenuated_tone(tags, count):
    """A tone at the converter input, attenuated by 1 dB per code of each sample's state."""
    n = np.arange(count)
    signal = STEP_TONE_AMPLITUDE * np.exp(2j * np.pi * STEP_TONE_HZ / RAW_RATE * n)
    signal *= 10.0 ** (-np.asarray(tags, dtype=float) / 20.0)
    return np.round(signal.real).astype(np.int64), np.round(signal.imag).astype(np.int64)


def check_antenna_latencies(checker, taps, table):
    print("steps on both antennas, each lane at its own latency")
    cycles = 2400
    count = 2 * cycles
    steps = [(cycle, 6 if k % 2 == 0 else 0) for k, cycle in enumerate(range(300, cycles - 200, 200))]

    # The converter applies each code at the lane's own pin-to-stage-A latency.
    converter = model.step_queues(STEP_LANE_LATENCIES)
    for queue in converter:
        for cycle, code in steps:
            queue.change(cycle, code)

    # Compensate with a latency for each antenna, then with antenna 0's for both
    for settings, held in ((STEP_LANE_LATENCIES, True), ((STEP_LANE_LATENCIES[0],) * model.ANTENNAS, False)):
        compensation = model.step_queues(settings)
        for queue in compensation:
            for cycle, code in steps:
                queue.change(cycle, code)
        for antenna in range(model.ANTENNAS):
            raw_i, raw_q = attenuated_tone(converter[antenna].tags(count), count)
            tags = compensation[antenna].tags(count)
            result = model.run_antenna(raw_i, raw_q, 0, tags=tags, table=table, taps=taps)
            magnitude = np.abs(settled(result)[0])
            level = float(np.median(magnitude))
            error = float(np.abs(magnitude - level).max())
            text = (f"latency {settings[antenna]} against lane {STEP_LANE_LATENCIES[antenna]}: "
                    f"antenna {antenna} output within {error:.2f} LSB of its level {level:.1f}")
            if held:
                checker.expect(error <= STEP_HOLD_LSB, f"{text} (limit {STEP_HOLD_LSB})")
            elif settings[antenna] != STEP_LANE_LATENCIES[antenna]:
                checker.expect(error > 10 * STEP_HOLD_LSB, f"{text}, so the check sees a wrong latency")


def check_corrector(checker, taps, table):
    print("IQ model with reset taps and training off")
    rng = np.random.default_rng(5)
    raw_i = rng.integers(-1500, 1500, 4096)
    raw_q = rng.integers(-1500, 1500, 4096)
    for phase in (0, 7):
        plain = model.run_antenna(raw_i, raw_q, phase, tags=31, table=table, taps=taps)
        try:
            corrector = model.make_corrector(train=False)
        except model.ModelError as error:
            checker.expect(False, str(error))
            return
        through = model.run_antenna(raw_i, raw_q, phase, tags=31, table=table, taps=taps, corrector=corrector)
        same = np.array_equal(plain["out_i"], through["out_i"]) and np.array_equal(plain["out_q"], through["out_q"])
        checker.expect(same, f"phase {phase}: IQ model output equals the delayed, rounded HB3 output")


def check_vectors(checker, taps, folder):
    print(f"vectors in {folder}")
    for name, text in make_vectors.build(taps).items():
        path = folder / name
        if not path.is_file():
            checker.expect(False, f"{name} missing")
        else:
            checker.expect(path.read_text() == text, f"{name} matches the model")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--coefficients", type=Path, default=model.COEFFICIENTS)
    parser.add_argument("--vectors", type=Path, default=model.ROOT / "tests" / "cases")
    parser.add_argument("--skip-vectors", action="store_true", help="do not compare the vector files")
    args = parser.parse_args()

    print(f"reading {args.coefficients}")
    try:
        taps = model.load_coefficients(args.coefficients)
    except model.ModelError as error:
        print(f"FAIL: {error}")
        return 1
    table = model.default_gain_table()

    checker = Checker()
    check_passband(checker, taps, table)
    check_alias_tones(checker, taps, table)
    check_alias_noise(checker, taps, table)
    check_level(checker, taps, table)
    check_dc(checker, taps, table)
    check_steps(checker, taps, table)
    check_antenna_latencies(checker, taps, table)
    check_corrector(checker, taps, table)
    if not args.skip_vectors:
        check_vectors(checker, taps, args.vectors)

    print()
    if checker.missed:
        for text in checker.missed:
            print(f"FAIL: {text}")
        return 1
    print("PASS: every figure met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
