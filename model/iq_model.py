#!/usr/bin/env python3
# IQ correction and LMS training model

import argparse
import multiprocessing
import sys

import numpy as np

DATA_WIDTH = 18
OUT_WIDTH = 16
TAP_WIDTH = 16
TAP_FRACTION = 14
OPERAND_WIDTH = 10
DELTA_WIDTH = 17
PREACC_WIDTH = 24
ENTRY_WIDTH = 32
BLOCK = 8
STATES = 32
UPDATE_DELAY = 3
SAMPLE_RATE = 22.5e6


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return low if value < low else high if value > high else value


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def centre(taps):
    return taps // 2


def default_taps(taps):
    words = [0] * (2 * taps)
    words[centre(taps)] = 1 << TAP_FRACTION
    return words


def trained_lags(taps):
    return (taps - 1) // 2 + 1


def operand(value, shift):
    return saturate(round_shift(value, shift), OPERAND_WIDTH)


class IqCorrection:
    """One antenna's corrector, trainer and accumulator banks, one call per sample."""

    def __init__(self, taps=6, step_shift=10, train=True):
        self.taps = taps
        self.centre = centre(taps)
        self.step_shift = step_shift
        self.train = train

        # tap sets and tap memory
        self.memory = {state: default_taps(taps) for state in range(STATES)}
        self.working = default_taps(taps)
        self.working_state = 0
        self.standby = None
        self.standby_state = None
        self.early_tag = 0

        # delay lines and gradient histories, newest first
        self.q_line = [0] * taps
        self.i_line = [0] * taps
        self.tag_line = [0] * (self.centre + 1)
        self.i_history = [0] * taps
        self.q_history = [0] * taps

        # pending updates by the frame that applies them, and the remainders of the last deltas
        self.pending = {}
        self.remainder_re = [0] * trained_lags(taps)
        self.remainder_im = [0] * trained_lags(taps)
        self.last_swap = -UPDATE_DELAY - 1
        self.frame = 0

        # blocks and accumulators
        self.preacc = [0] * (2 * taps)
        self.block_clean = True
        self.block_tag = 0
        self.block_bank = 0
        self.active_bank = 0
        self.bank_swap_frames = set()
        self.accumulators = {}
        self.fresh = [[False] * STATES for _ in range(2)]
        self.discard_count = 0
        self.flushes = 0

    def early_change(self, tag):
        """The tag at HB3's input changed before the next capture."""
        if tag == self.early_tag:
            return
        self.early_tag = tag
        if tag == self.working_state:
            self.standby = None
            self.standby_state = None
        else:
            self.standby = list(self.memory[tag])
            self.standby_state = tag

    def correct(self):
        acc = 0
        for index in range(self.taps):
            acc += self.working[index] * self.q_line[index]
            acc += self.working[self.taps + index] * self.i_line[index]
        return acc

    def config_write(self, state, word, value):
        """A tap word write; the working set takes it after the cycle's training update."""
        if word >= self.taps:
            return
        low = ((value & 0xFFFF) ^ 0x8000) - 0x8000
        high = (((value >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
        targets = [self.memory[state]]
        if state == self.working_state:
            targets.append(self.working)
        if self.standby is not None and state == self.standby_state:
            targets.append(self.standby)
        for target in targets:
            target[2 * word] = low
            target[2 * word + 1] = high

    def delta(self, term, remainder, lag):
        """Step of one lag: the term and the last remainder, shifted down, keeping the low bits."""
        value = term + remainder[lag]
        remainder[lag] = value & ((1 << self.step_shift) - 1)
        return saturate(value >> self.step_shift, DELTA_WIDTH)

    def drain(self):
        """Apply the updates still in flight after the last sample."""
        for frame in sorted(self.pending):
            delta_re, delta_im = self.pending[frame]
            if self.train and frame - UPDATE_DELAY >= self.last_swap:
                self.apply(delta_re, delta_im)
        self.pending = {}

    def apply(self, delta_re, delta_im):
        taps = self.taps
        for index in range(taps):
            lag = abs(self.centre - index)
            if lag >= len(delta_re):
                continue
            self.working[index] = saturate(self.working[index] + delta_re[lag], TAP_WIDTH)
            qi = taps + index
            self.working[qi] = saturate(self.working[qi] - delta_im[lag], TAP_WIDTH)

    def step(self, i_in, q_in, tag_in, writes=()):
        taps = self.taps
        frame = self.frame
        self.frame += 1

        # bank swap takes effect for blocks that begin from this frame on
        if frame in self.bank_swap_frames:
            self.active_bank ^= 1
            self.fresh[self.active_bank] = [False] * STATES

        # capture
        self.q_line = [q_in] + self.q_line[:-1]
        self.i_line = [i_in] + self.i_line[:-1]
        self.tag_line = [tag_in] + self.tag_line[:-1]
        tag = self.tag_line[self.centre]

        # own state, swap or skip
        own = tag == self.working_state
        if not own and self.standby is not None and tag == self.standby_state:
            self.memory[self.working_state] = list(self.working)
            self.working = self.standby
            self.working_state = tag
            self.standby = None
            self.standby_state = None
            self.last_swap = frame
            own = True

        # apply the update of three frames back unless a swap came since
        update = self.pending.pop(frame, None)
        if update is not None and self.train and frame - UPDATE_DELAY >= self.last_swap:
            self.apply(*update)

        # configuration writes granted in the capture cycle
        for state, word, value in writes:
            self.config_write(state, word, value)

        # corrector
        acc = self.correct()
        i_centre = self.i_line[self.centre]
        y = saturate(round_shift(acc, TAP_FRACTION), DATA_WIDTH)
        out_i = saturate(round_shift(i_centre, 2), OUT_WIDTH)
        out_q = saturate(round_shift(y, 2), OUT_WIDTH)

        # gradient terms at lags 0..TAPS-1
        op_i = operand(i_centre, DATA_WIDTH - OPERAND_WIDTH)
        op_q = operand(acc, DATA_WIDTH - OPERAND_WIDTH + TAP_FRACTION)
        self.i_history = [op_i] + self.i_history[:-1]
        self.q_history = [op_q] + self.q_history[:-1]
        grad_re = [op_i * self.i_history[k] - op_q * self.q_history[k] for k in range(taps)]
        grad_im = [op_i * self.q_history[k] + op_q * self.i_history[k] for k in range(taps)]

        # tap deltas for the lags that have a tap on both sides of the centre, every sample
        lags = range(trained_lags(taps))
        delta_re = [self.delta(grad_re[k], self.remainder_re, k) for k in lags]
        delta_im = [self.delta(grad_im[k], self.remainder_im, k) for k in lags]
        if own:
            self.pending[frame + UPDATE_DELAY] = (delta_re, delta_im)

        # pre-accumulate over the block
        position = frame % BLOCK
        terms = grad_re + grad_im
        if position == 0:
            self.preacc = list(terms)
            self.block_clean = own
            self.block_tag = tag
            self.block_bank = self.active_bank
        else:
            self.preacc = [wrap(a + b, PREACC_WIDTH) for a, b in zip(self.preacc, terms)]
            self.block_clean = self.block_clean and own and tag == self.block_tag

        # flush or discard
        if position == BLOCK - 1:
            if self.block_clean:
                self.flush(self.block_bank, self.block_tag)
            else:
                self.discard_count = min(self.discard_count + 1, 0xFFFF)

        return out_i, out_q

    def flush(self, bank, state):
        fresh = self.fresh[bank][state]
        for entry, value in enumerate(self.preacc):
            key = (bank, state, entry)
            base = self.accumulators.get(key, 0) if fresh else 0
            self.accumulators[key] = wrap(base + value, ENTRY_WIDTH)
        self.fresh[bank][state] = True
        self.flushes += 1

    def unload(self, bank, state, entry):
        if entry >= 2 * self.taps or not self.fresh[bank][state]:
            return 0
        return self.accumulators.get((bank, state, entry), 0)

    def tap_word(self, state, word):
        if state == self.working_state:
            source = self.working
        elif self.standby is not None and state == self.standby_state:
            source = self.standby
        else:
            source = self.memory[state]
        if 2 * word + 1 >= len(source):
            return 0
        return (source[2 * word] & 0xFFFF) | ((source[2 * word + 1] & 0xFFFF) << 16)

    def run(self, i_samples, q_samples, tags=None, early=None):
        """Drive a sequence; early maps a frame to the early tag seen before its capture."""
        count = len(i_samples)
        tags = [0] * count if tags is None else tags
        early = {} if early is None else early
        out = np.zeros((count, 2), dtype=np.int64)
        for frame in range(count):
            if self.frame in early:
                self.early_change(early[self.frame])
            out[frame] = self.step(int(i_samples[frame]), int(q_samples[frame]), int(tags[frame]))
        return out


# Signals for the checks

def band_noise(count, low, high, rms, seed):
    """Complex noise between two frequencies, periodic over the record."""
    rng = np.random.default_rng(seed)
    spectrum = rng.normal(size=count) + 1j * rng.normal(size=count)
    frequency = np.fft.fftfreq(count, 1 / SAMPLE_RATE)
    spectrum[(frequency < low) | (frequency > high)] = 0
    signal = np.fft.ifft(spectrum)
    return signal * rms / np.sqrt(np.mean(np.abs(signal) ** 2) / 2)


def tones(count, frequencies, amplitudes):
    n = np.arange(count)
    return sum(amplitude * np.exp(1j * (2 * np.pi * frequency / SAMPLE_RATE * n + 0.7 * index))
               for index, (frequency, amplitude) in enumerate(zip(frequencies, amplitudes)))


def delay(values, seconds):
    """Delay a record that is periodic over its length."""
    frequency = np.fft.rfftfreq(len(values), 1 / SAMPLE_RATE)
    return np.fft.irfft(np.fft.rfft(values) * np.exp(-2j * np.pi * frequency * seconds), len(values))


def impair(signal, gain, phase_degrees, q_delay=0.0):
    phase = np.radians(phase_degrees)
    i = signal.real
    q = gain * (signal.imag * np.cos(phase) + signal.real * np.sin(phase))
    if q_delay:
        q = delay(q, q_delay)
    return i, q


def quantise(values):
    limit = (1 << (DATA_WIDTH - 1)) - 1
    return np.clip(np.round(values), -limit - 1, limit).astype(np.int64)


def image_rejection(model, mismatch, frequencies, count=4096):
    """Image rejection at each test tone, corrected with the model's taps frozen."""
    results = []
    for frequency in frequencies:
        bin_index = int(round(frequency * count / SAMPLE_RATE))
        tone = 0.25 * 2 ** 17 * np.exp(2j * np.pi * bin_index * np.arange(count) / count)
        i, q = impair(tone, *mismatch)
        i = np.concatenate([i[-64:], i])
        q = np.concatenate([q[-64:], q])
        probe = IqCorrection(model.taps, train=False)
        probe.working = list(model.working)
        out = probe.run(quantise(i), quantise(q))[64:]
        spectrum = np.fft.fft(out[:, 0] + 1j * out[:, 1])
        wanted = np.abs(spectrum[bin_index]) ** 2
        image = np.abs(spectrum[-bin_index]) ** 2
        results.append(10 * np.log10(wanted / max(image, 1e-3)))
    return results


def train(taps, signal, mismatch, schedule, quiet=False):
    """Train from the default taps, lowering the step as the taps settle."""
    model = IqCorrection(taps)
    i, q = impair(signal, *mismatch)
    i = quantise(i)
    q = quantise(q)
    start = 0
    for shift, count in schedule:
        model.step_shift = shift
        model.run(i[start:start + count], q[start:start + count])
        start += count
        if not quiet:
            print(f"  step shift {shift}, {count} samples", flush=True)
    return model


def noise_run(job):
    """Train on the noise record of one seed and return the rejection at each test tone."""
    taps, seed, mismatch, frequencies, schedule = job
    total = sum(count for _, count in schedule)
    signal = band_noise(total, -10.5e6, 10.5e6, 2 ** 17 / 8, seed=seed)
    model = train(taps, signal, mismatch, schedule, quiet=True)
    return taps, seed, image_rejection(model, mismatch, frequencies)


def noise_seeds(taps_list, seeds, jobs, mismatch, frequencies, schedule, goal):
    """Repeat the noise case over seeds 0 to seeds-1 and report the worst record per TAPS."""
    print(f"noise to 10.5 MHz, gain {mismatch[0]}, phase {mismatch[1]} deg, seeds 0 to {seeds - 1}, "
          f"{jobs} processes", flush=True)
    before = {taps: image_rejection(IqCorrection(taps), mismatch, frequencies) for taps in taps_list}
    results = {taps: {} for taps in taps_list}
    work = [(taps, seed, mismatch, frequencies, schedule) for taps in taps_list for seed in range(seeds)]

    # longest runs first to keep the processes busy to the end
    work.sort(key=lambda job: -job[0])
    with multiprocessing.Pool(jobs) as pool:
        for done, (taps, seed, rejection) in enumerate(pool.imap_unordered(noise_run, work), 1):
            results[taps][seed] = rejection
            worst = int(np.argmin(rejection))
            print(f"  [{done}/{len(work)}] TAPS={taps} seed {seed}: {rejection[worst]:.1f} dB "
                  f"at {frequencies[worst] / 1e6:g} MHz", flush=True)

    # worst record per TAPS
    for taps in taps_list:
        worst_before = int(np.argmin(before[taps]))
        seed = min(results[taps], key=lambda key: min(results[taps][key]))
        rejection = results[taps][seed]
        worst = int(np.argmin(rejection))
        below = sum(min(value) < goal for value in results[taps].values())
        print(f"TAPS={taps}: before training {before[taps][worst_before]:.1f} dB "
              f"at {frequencies[worst_before] / 1e6:g} MHz, after training worst {rejection[worst]:.1f} dB "
              f"(seed {seed}, {frequencies[worst] / 1e6:g} MHz), {below} of {seeds} below {goal:.0f} dB")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, nargs="+", default=[6, 8], help="TAPS settings to check")
    parser.add_argument("--noise-seeds", type=int, default=0,
                        help="run only the noise case, over seeds 0 to N-1, and report the worst")
    parser.add_argument("--jobs", type=int, default=4, help="processes for --noise-seeds")
    arguments = parser.parse_args()
    failures = 0
    frequencies = (0.5e6, 2e6, 4e6, 6e6, 8.5e6)
    both_sides = frequencies + tuple(-f for f in frequencies)
    mismatch = (1.06, 4.0)
    schedule = ((10, 20000), (13, 40000), (15, 100000))
    rejection_goal = 38.0
    tone_shift = 14
    tone_count = 60000
    drift_limit = 48
    four_tones = (0.9e6, 2.7e6, -4.3e6, 6.6e6)
    four_amplitudes = tuple(level * 10 ** (30 / 20) for level in (500, 400, 400, 300))
    four_schedule = ((10, 20000), (13, 40000), (15, 40000))
    q_delay = 1e-9
    delay_schedule = ((10, 20000), (13, 40000))
    sides = (("above", 0.3e6, 10.5e6, frequencies, both_sides[5:]),
             ("below", -10.5e6, -0.3e6, both_sides[5:], frequencies))

    def verdict(passed):
        nonlocal failures
        failures += not passed
        return "pass" if passed else "FAIL"

    if arguments.noise_seeds > 0:
        return noise_seeds(arguments.taps, arguments.noise_seeds, arguments.jobs,
                           mismatch, frequencies, schedule, rejection_goal)

    for taps in arguments.taps:
        # mismatch on band noise, step shift lowered as the taps settle
        print(f"TAPS={taps}: noise to 10.5 MHz, gain {mismatch[0]}, phase {mismatch[1]} deg", flush=True)
        before = min(image_rejection(IqCorrection(taps), mismatch, frequencies))
        total = sum(count for _, count in schedule)
        model = train(taps, band_noise(total, -10.5e6, 10.5e6, 2 ** 17 / 8, seed=taps), mismatch, schedule)
        after = min(image_rejection(model, mismatch, frequencies))
        passed = before < 30 and after >= rejection_goal
        print(f"  image rejection {before:.1f} dB before, {after:.1f} dB after (goal {rejection_goal:.0f} dB): {verdict(passed)}")
        print(f"  taps QQ {model.working[:taps]} QI {model.working[taps:]}")

        # the testbench's four tones, trained for as long as the noise
        print(f"TAPS={taps}: four tones at 0.9, 2.7, -4.3 and 6.6 MHz, same mismatch", flush=True)
        total = sum(count for _, count in four_schedule)
        model = train(taps, tones(total, four_tones, four_amplitudes), mismatch, four_schedule)
        after = min(image_rejection(model, mismatch, four_tones))
        print(f"  image rejection {after:.1f} dB (goal {rejection_goal:.0f} dB): {verdict(after >= rejection_goal)}")

        # 1 ns Q delay on a one-sided signal; the empty side is a limit of the criterion
        for side, low, high, trained, empty in sides:
            print(f"TAPS={taps}: noise {low / 1e6:g} to {high / 1e6:g} MHz, Q delayed by {q_delay * 1e9:g} ns", flush=True)
            total = sum(count for _, count in delay_schedule)
            signal = band_noise(total, low, high, 2 ** 17 / 8, seed=10 * taps + (side == "below"))
            model = train(taps, signal, (1.0, 0.0, q_delay), delay_schedule)
            before = min(image_rejection(IqCorrection(taps), (1.0, 0.0, q_delay), trained))
            after = min(image_rejection(model, (1.0, 0.0, q_delay), trained))
            other = min(image_rejection(model, (1.0, 0.0, q_delay), empty))
            print(f"  signal side {before:.1f} dB before, {after:.1f} dB after (goal {rejection_goal:.0f} dB): "
                  f"{verdict(after >= rejection_goal)}")
            print(f"  empty side {other:.1f} dB after (limit, not checked)")

        # balanced tone at +2 MHz, -6 dBFS
        print(f"TAPS={taps}: balanced tone at +2 MHz, step shift {tone_shift}", flush=True)
        model = IqCorrection(taps, step_shift=tone_shift)
        start = default_taps(taps)
        tone = tones(tone_count, (2e6,), (0.5 * 2 ** 17,))
        drift = 0
        for index in range(0, tone_count, 1000):
            model.run(quantise(tone.real[index:index + 1000]), quantise(tone.imag[index:index + 1000]))
            drift = max(drift, max(abs(a - b) for a, b in zip(model.working, start)))
        print(f"  largest tap drift {drift} LSB over {tone_count} samples (limit {drift_limit}): {verdict(drift <= drift_limit)}")

    print("iq_model: " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
