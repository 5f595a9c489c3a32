# Sample path reference model

import json
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
COEFFICIENTS = ROOT / "model" / "coefficients.json"

RAW_WIDTH = 12
DATA_WIDTH = 18
OUT_WIDTH = 16

STATES = 32
GAIN_WIDTH = 16
GAIN_FRACTION = 10

COEFF_WIDTH = 18
COEFF_FRACTION = 17
FILTER_NAMES = ("hb1", "hb2", "hb3")
FILTER_LENGTHS = {"hb1": 7, "hb2": 11, "hb3": 35}

DC_FRACTION = 16
DC_SHIFT_DEFAULT = 12

ANTENNAS = 2
STEP_LATENCY_DEFAULT = 16
STEP_LATENCY_MAX = 511
QUEUE_DEPTH = 8

# raw samples per output sample, and the number of decimation phases
DECIMATION = 8
PHASES = 8

# outputs listed ahead of the one centred on raw sample p
LEAD = 11


class ModelError(Exception):
    pass


def saturate(values, width):
    high = (1 << (width - 1)) - 1
    return np.clip(values, -high - 1, high)


def round_shift(values, shift):
    return (values + (1 << (shift - 1))) >> shift


# Gain table

def default_gain_table():
    return np.array([int(np.floor(1024.0 * 10.0 ** (state / 20.0) + 0.5)) for state in range(STATES)], dtype=np.int64)


# Coefficients

def load_coefficients(path=COEFFICIENTS):
    """Read the decimator taps, either the designer's file or a flat {"hb1": [...], ...} object."""
    path = Path(path)
    if not path.is_file():
        raise ModelError(f"missing coefficient file {path}")
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ModelError(f"cannot parse {path}: {error}") from error

    if isinstance(data, dict) and isinstance(data.get("filters"), list):
        if data.get("coefficient_fraction", COEFF_FRACTION) != COEFF_FRACTION:
            raise ModelError(f"{path} does not use {COEFF_FRACTION} fraction bits")
        entries = {entry.get("name"): entry.get("taps") for entry in data["filters"] if isinstance(entry, dict)}
    elif isinstance(data, dict):
        entries = data
    else:
        raise ModelError(f"{path} is not a JSON object")

    limit = 1 << (COEFF_WIDTH - 1)
    centre = 1 << (COEFF_FRACTION - 1)
    taps = {}
    for name in FILTER_NAMES:
        values = entries.get(name)
        count = FILTER_LENGTHS[name]
        if not isinstance(values, list) or not all(type(value) is int for value in values):
            raise ModelError(f"{name} taps missing or not integers in {path}")
        if len(values) != count:
            raise ModelError(f"{name} has {len(values)} taps, expected {count}")
        if any(not -limit <= value < limit for value in values):
            raise ModelError(f"{name} has a tap outside the signed {COEFF_WIDTH}-bit range")
        if values != values[::-1]:
            raise ModelError(f"{name} taps are not symmetric")
        middle = count // 2
        if values[middle] != centre:
            raise ModelError(f"{name} centre tap is {values[middle]}, expected {centre}")
        if any(values[middle + k] != 0 for k in range(2, middle + 1, 2)):
            raise ModelError(f"{name} has a nonzero tap at an even offset from the centre")
        taps[name] = np.array(values, dtype=np.int64)
    return taps


def half_span(taps):
    """Raw samples from an output's centre to either end of its window."""
    return sum((len(taps[name]) // 2) << stage for stage, name in enumerate(FILTER_NAMES))


# Step queue

class StepQueue:
    """Tags of one antenna's raw samples at stage A from the code changes at its pin register."""

    def __init__(self, latency=STEP_LATENCY_DEFAULT, initial=0):
        if not isinstance(latency, (int, np.integer)) or not 0 <= latency <= STEP_LATENCY_MAX:
            raise ModelError(f"step latency {latency} outside 0 to {STEP_LATENCY_MAX}")
        self.latency = int(latency)
        self.initial = initial
        self.steps = []

    def change(self, cycle, code):
        # Keep at most QUEUE_DEPTH steps pending; a change into a full queue replaces the newest one.
        sample = 2 * cycle + self.latency
        pending = [step for step in self.steps if step[0] > 2 * cycle + 1]
        if len(pending) >= QUEUE_DEPTH:
            self.steps.remove(pending[-1])
        self.steps.append((sample, code))

    def tags(self, count):
        tags = np.full(count, self.initial, dtype=np.int64)
        for sample, code in sorted(self.steps, key=lambda step: step[0]):
            if sample < count:
                tags[max(sample, 0):] = code
        return tags


def step_queues(latencies=(STEP_LATENCY_DEFAULT,) * ANTENNAS, initial=0):
    """One step queue for each antenna, at GC_STEP_LATENCY0 and GC_STEP_LATENCY1."""
    latencies = tuple(latencies)
    if len(latencies) != ANTENNAS:
        raise ModelError(f"{len(latencies)} step latencies given, expected one for each of {ANTENNAS} antennas")
    return [StepQueue(latency, initial) for latency in latencies]


# DC removal

def dc_loop(raw_i, raw_q, shift=DC_SHIFT_DEFAULT, enable=True, valid=None, start=(0, 0)):
    """Remove the offset estimate; returns the 13-bit samples and the estimate in force in each cycle."""
    raw_i = np.asarray(raw_i, dtype=np.int64)
    raw_q = np.asarray(raw_q, dtype=np.int64)
    if len(raw_i) != len(raw_q) or len(raw_i) % 2:
        raise ModelError("I and Q need the same, even number of raw samples")
    cycles = len(raw_i) // 2
    if valid is None:
        valid = np.ones(cycles, dtype=bool)
    valid = np.asarray(valid, dtype=bool)
    shift = max(int(shift), 1)

    # Zero the samples of cycles in which the lane is down
    mask = np.repeat(valid, 2)
    raw_i = np.where(mask, raw_i, 0)
    raw_q = np.where(mask, raw_q, 0)

    outputs = []
    estimates = []
    for raw, acc in ((raw_i, start[0]), (raw_q, start[1])):
        pairs = (raw[0::2] + raw[1::2]) << DC_FRACTION
        estimate = np.empty(cycles, dtype=np.int64)
        acc = int(acc)
        for cycle in range(cycles):
            estimate[cycle] = acc
            if enable and valid[cycle]:
                acc += (int(pairs[cycle]) - acc) >> shift
        dc = round_shift(estimate, DC_FRACTION + 1)
        outputs.append(raw - np.repeat(dc, 2))
        estimates.append(dc)
    return outputs[0], outputs[1], estimates[0], estimates[1]


# Gain compensation

def compensate(samples, tags, table=None):
    table = default_gain_table() if table is None else np.asarray(table, dtype=np.int64)
    gains = table[np.asarray(tags, dtype=np.int64)]
    return saturate(round_shift(np.asarray(samples, dtype=np.int64) * gains, GAIN_FRACTION), DATA_WIDTH)


# Decimators

def decimate(samples, taps, first):
    """Half-band filter, keeping the outputs centred on samples first, first + 2, ..."""
    middle = len(taps) // 2
    full = np.convolve(samples, taps)
    centres = np.arange(first, len(samples), 2)
    return saturate(round_shift(full[centres + middle], COEFF_FRACTION), DATA_WIDTH)


def phase_split(phase):
    """HB1, HB2 and HB3 centre parities for a decimation phase."""
    if not 0 <= phase < PHASES:
        raise ModelError(f"decimation phase {phase} outside 0 to {PHASES - 1}")
    return phase & 1, (phase >> 1) & 1, (phase >> 2) & 1


# IQ correction and output

def output_round(values):
    return saturate(round_shift(np.asarray(values, dtype=np.int64), 2), OUT_WIDTH)


def correct_default(i_samples, q_samples):
    """Corrector with its reset taps (QQ centre 1.0, QI zero) and the output rounding."""
    return output_round(i_samples), output_round(q_samples)


def make_corrector(taps=6, step_shift=10, train=True):
    """IQ corrector and trainer of one antenna, from the IQ model."""
    try:
        import iq_model
    except ImportError as error:
        raise ModelError(f"cannot import the IQ model: {error}") from error
    return iq_model.IqCorrection(taps, step_shift=step_shift, train=train)


def correct_with(corrector, i_samples, q_samples, tags, early_tags):
    """Pass samples through an IQ model corrector, realigned to the sample index."""
    # Feed zeros after the last sample to flush the corrector's centre delay.
    delay = corrector.centre
    count = len(i_samples)
    out = np.zeros((count, 2), dtype=np.int64)
    flush = np.zeros(delay, dtype=np.int64)
    i_samples = np.concatenate([i_samples, flush])
    q_samples = np.concatenate([q_samples, flush])
    tags = np.concatenate([tags, np.full(delay, tags[-1] if count else 0)])
    early_tags = np.concatenate([early_tags, np.full(delay, early_tags[-1] if count else 0)])
    for frame in range(count + delay):
        corrector.early_change(int(early_tags[frame]))
        result = corrector.step(int(i_samples[frame]), int(q_samples[frame]), int(tags[frame]))
        if frame >= delay:
            out[frame - delay] = result
    return out[:, 0], out[:, 1]


# Whole chain

def run_antenna(raw_i, raw_q, phase, tags=0, table=None, taps=None, dc_shift=DC_SHIFT_DEFAULT,
                dc_enable=True, valid=None, lead=LEAD, initial_tag=None, corrector=None):
    """Run one antenna from raw samples to output samples of one decimation phase.

    Output k is centred on raw sample 8 * (k - lead) + phase. Raw samples before
    sample 0 are zero, as at stage A before the lane first comes up after a core
    reset. Only outputs whose whole window lies inside the given samples are kept.
    Without a corrector the IQ unit keeps its reset taps and does not train.
    """
    taps = load_coefficients() if taps is None else taps
    raw_i = np.asarray(raw_i, dtype=np.int64)
    raw_q = np.asarray(raw_q, dtype=np.int64)
    count = len(raw_i)
    tags = np.broadcast_to(np.asarray(tags, dtype=np.int64), (count,)).copy()
    if initial_tag is None:
        initial_tag = int(tags[0]) if count else 0
    hb1_first, hb2_first, hb3_first = phase_split(phase)

    # Remove the offset and compensate
    dc_i, dc_q, estimate_i, estimate_q = dc_loop(raw_i, raw_q, dc_shift, dc_enable, valid)
    comp_i = compensate(dc_i, tags, table)
    comp_q = compensate(dc_q, tags, table)

    # Place zeros ahead of sample 0 for the lead outputs
    padding = DECIMATION * lead
    comp_i = np.concatenate([np.zeros(padding, dtype=np.int64), comp_i])
    comp_q = np.concatenate([np.zeros(padding, dtype=np.int64), comp_q])

    # Decimate by eight
    hb1_i = decimate(comp_i, taps["hb1"], hb1_first)
    hb1_q = decimate(comp_q, taps["hb1"], hb1_first)
    hb2_i = decimate(hb1_i, taps["hb2"], hb2_first)
    hb2_q = decimate(hb1_q, taps["hb2"], hb2_first)
    hb3_i = decimate(hb2_i, taps["hb3"], hb3_first)
    hb3_q = decimate(hb2_q, taps["hb3"], hb3_first)

    # Tag each output with its centre sample
    centres = DECIMATION * (np.arange(len(hb3_i)) - lead) + phase
    out_tags = np.where(centres >= 0, tags[np.clip(centres, 0, max(count - 1, 0))], initial_tag)

    # Correct IQ
    if corrector is None:
        out_i, out_q = correct_default(hb3_i, hb3_q)
    else:
        # Take the tag at HB3's input from its newest sample in the output's window.
        newest = np.clip(centres + (len(taps["hb3"]) // 2) * 4, 0, max(count - 1, 0))
        early_tags = np.where(centres + (len(taps["hb3"]) // 2) * 4 >= 0, tags[newest], initial_tag)
        out_i, out_q = correct_with(corrector, hb3_i, hb3_q, out_tags, early_tags)

    # Keep the outputs with a whole window
    keep = centres + half_span(taps) <= count - 1
    centres = centres[keep]
    hb3_i = hb3_i[keep]
    hb3_q = hb3_q[keep]
    out_i = out_i[keep]
    out_q = out_q[keep]
    out_tags = out_tags[keep]
    return {
        "out_i": out_i,
        "out_q": out_q,
        "out_tag": out_tags,
        "centre": centres,
        "hb3_i": hb3_i,
        "hb3_q": hb3_q,
        "dc_i": estimate_i,
        "dc_q": estimate_q,
    }
