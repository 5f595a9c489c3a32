#!/usr/bin/env python3
# IQ correction and LMS training model

import argparse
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

        # pending updates by the frame that applies them
        self.pending = {}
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

        # tap deltas for the lags that have a tap on both sides of the centre
        if own:
            lags = range(trained_lags(taps))
            delta_re = [saturate(round_shift(grad_re[k], self.step_shift), DELTA_WIDTH) for k in lags]
            delta_im = [saturate(round_shift(grad_im[k], self.step_shift), DELTA_WIDTH) for k in lags]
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

def band_noise(count, bandwidth, rms, seed):
    rng = np.random.default_rng(seed)
    spectrum = rng.normal(size=count) + 1j * rng.normal(size=count)
    frequency = np.fft.fftfreq(count, 1 / SAMPLE_RATE)
    spectrum[np.abs(frequency) > bandwidth] = 0
    signal = np.fft.ifft(spectrum)
    return signal * rms / np.sqrt(np.mean(np.abs(signal) ** 2) / 2)


def impair(signal, gain, phase_degrees):
    phase = np.radians(phase_degrees)
    i = signal.real
    q = gain * (signal.imag * np.cos(phase) + signal.real * np.sin(phase))
    return i, q


def quantise(values):
    limit = (1 << (DATA_WIDTH - 1)) - 1
    return np.clip(np.round(values), -limit - 1, limit).astype(np.int64)


def image_rejection(model, gain, phase_degrees, frequencies, count=4096):
    """Worst image rejection over test tones, corrected with the model's taps frozen."""
    worst = None
    for frequency in frequencies:
        bin_index = int(round(frequency * count / SAMPLE_RATE))
        tone = 0.25 * 2 ** 17 * np.exp(2j * np.pi * bin_index * np.arange(count + 64) / count)
        i, q = impair(tone, gain, phase_degrees)
        probe = IqCorrection(model.taps, train=False)
        probe.working = list(model.working)
        out = probe.run(quantise(i), quantise(q))[64:]
        spectrum = np.fft.fft(out[:, 0] + 1j * out[:, 1])
        wanted = np.abs(spectrum[bin_index]) ** 2
        image = np.abs(spectrum[-bin_index]) ** 2
        rejection = 10 * np.log10(wanted / max(image, 1e-3))
        worst = rejection if worst is None else min(worst, rejection)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, nargs="+", default=[6, 8], help="TAPS settings to check")
    arguments = parser.parse_args()
    failures = 0
    frequencies = (0.5e6, 2e6, 4e6, 6e6, 8.5e6)
    gain = 1.06
    phase_degrees = 4.0
    schedule = ((10, 20000), (13, 40000), (15, 100000))
    rejection_goal = 38.0
    tone_shift = 14
    tone_count = 60000
    drift_limit = 48

    for taps in arguments.taps:
        # mismatch on band noise, step shift lowered as the taps settle
        print(f"TAPS={taps}: noise to 10.5 MHz, gain {gain}, phase {phase_degrees} deg", flush=True)
        model = IqCorrection(taps)
        before = image_rejection(model, gain, phase_degrees, frequencies)
        noise = band_noise(sum(count for _, count in schedule), 10.5e6, 2 ** 17 / 8, seed=taps)
        i, q = impair(noise, gain, phase_degrees)
        i = quantise(i)
        q = quantise(q)
        start = 0
        for shift, count in schedule:
            model.step_shift = shift
            model.run(i[start:start + count], q[start:start + count])
            start += count
            print(f"  step shift {shift}, {count} samples", flush=True)
        after = image_rejection(model, gain, phase_degrees, frequencies)
        verdict = "pass" if before < 30 and after >= rejection_goal else "FAIL"
        failures += verdict != "pass"
        print(f"  image rejection {before:.1f} dB before, {after:.1f} dB after (goal {rejection_goal:.0f} dB): {verdict}")
        print(f"  taps QQ {model.working[:taps]} QI {model.working[taps:]}")

        # balanced tone at +2 MHz, -6 dBFS
        print(f"TAPS={taps}: balanced tone at +2 MHz, step shift {tone_shift}", flush=True)
        model = IqCorrection(taps, step_shift=tone_shift)
        start = default_taps(taps)
        tone = 0.5 * 2 ** 17 * np.exp(2j * np.pi * 2e6 / SAMPLE_RATE * np.arange(tone_count))
        drift = 0
        for index in range(0, tone_count, 1000):
            model.run(quantise(tone.real[index:index + 1000]), quantise(tone.imag[index:index + 1000]))
            drift = max(drift, max(abs(a - b) for a, b in zip(model.working, start)))
        verdict = "pass" if drift <= drift_limit else "FAIL"
        failures += verdict != "pass"
        print(f"  largest tap drift {drift} LSB over {tone_count} samples (limit {drift_limit}): {verdict}")

    print("iq_model: " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
