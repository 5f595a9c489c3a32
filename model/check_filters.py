#!/usr/bin/env python3
"""Half-band decimator response check."""

import argparse
import json
import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent

PASSBAND_HZ = 9.0e6
WIDTH = 18
FRACTION = 17
CENTRE = 1 << (FRACTION - 1)

# name, input rate, taps
FILTERS = (
    ("hb1", 180.0e6, 7),
    ("hb2", 90.0e6, 11),
    ("hb3", 45.0e6, 35),
)

# Limits: worst rejection over the folding bands (dB, at least) and passband
# ripple (dB peak to peak, at most). The requirement is 60 dB at every stage.
# The per-filter rejection limits are the figures of the quantised designs,
# rounded down, so a damaged coefficient shows even when 60 dB still holds.
LIMITS = {
    "hb1": {"rejection_db": 72.0, "ripple_db": 0.005},
    "hb2": {"rejection_db": 68.0, "ripple_db": 0.008},
    "hb3": {"rejection_db": 63.0, "ripple_db": 0.015},
    "cascade": {"rejection_db": 63.0, "ripple_db": 0.025},
}
REQUIRED_REJECTION_DB = 60.0

GRID = 4096


class CheckError(Exception):
    pass


def response(taps, rate, freqs):
    """Complex response of integer taps at freqs (Hz), gain 1.0 = 2**17."""
    n = np.arange(len(taps))
    phase = np.exp(-2j * np.pi * np.outer(freqs, n) / rate)
    return phase @ (np.asarray(taps, dtype=float) / 2.0**FRACTION)


def band(low, high):
    return np.linspace(low, high, GRID)


def folding_bands(output_rate, top):
    """Bands that fold onto 0 to PASSBAND_HZ after decimation to output_rate."""
    bands = []
    k = 1
    while k * output_rate - PASSBAND_HZ < top:
        bands.append((k * output_rate - PASSBAND_HZ, min(k * output_rate + PASSBAND_HZ, top)))
        k += 1
    return bands


def ripple_db(magnitude):
    return 20.0 * np.log10(magnitude.max() / magnitude.min())


def rejection_db(magnitude):
    return -20.0 * np.log10(magnitude.max())


def measure(filters):
    """Measure each filter and the cascade. filters maps name to integer taps."""
    results = {}

    # each filter at its own rate
    for name, rate, _ in FILTERS:
        taps = filters[name]
        passband = np.abs(response(taps, rate, band(0.0, PASSBAND_HZ)))
        bands = folding_bands(rate / 2, rate / 2)
        worst = [rejection_db(np.abs(response(taps, rate, band(*b)))) for b in bands]
        results[name] = {
            "ripple_db": ripple_db(passband),
            "gain_db": 20.0 * np.log10(abs(response(taps, rate, [0.0])[0])),
            "bands": list(zip(bands, worst)),
        }

    # cascade at the input rate
    input_rate = FILTERS[0][1]
    output_rate = FILTERS[-1][1] / 2

    def cascade(freqs):
        total = np.ones(len(freqs), dtype=complex)
        for name, rate, _ in FILTERS:
            total *= response(filters[name], rate, freqs)
        return np.abs(total)

    bands = folding_bands(output_rate, input_rate / 2)
    results["cascade"] = {
        "ripple_db": ripple_db(cascade(band(0.0, PASSBAND_HZ))),
        "gain_db": 20.0 * np.log10(cascade(np.array([0.0]))[0]),
        "bands": [(b, rejection_db(cascade(band(*b)))) for b in bands],
    }
    return results


def report(results):
    """Print the results and return the list of missed figures."""
    missed = []
    print(f"{'filter':8} {'band (MHz)':>16} {'rejection (dB)':>15} {'limit':>7}")
    for name, result in results.items():
        limit = max(LIMITS[name]["rejection_db"], REQUIRED_REJECTION_DB)
        for (low, high), worst in result["bands"]:
            flag = "" if worst >= limit else "  MISSED"
            print(f"{name:8} {low / 1e6:7.2f} to {high / 1e6:5.2f} {worst:15.2f} {limit:7.1f}{flag}")
            if worst < limit:
                missed.append(f"{name} rejection {worst:.2f} dB over {low / 1e6:.2f} to {high / 1e6:.2f} MHz")
    print()
    print(f"{'filter':8} {'DC gain (dB)':>13} {'ripple 0 to 9 MHz (dB p-p)':>27} {'limit':>7}")
    for name, result in results.items():
        limit = LIMITS[name]["ripple_db"]
        flag = "" if result["ripple_db"] <= limit else "  MISSED"
        print(f"{name:8} {result['gain_db']:13.5f} {result['ripple_db']:27.5f} {limit:7.3f}{flag}")
        if result["ripple_db"] > limit:
            missed.append(f"{name} passband ripple {result['ripple_db']:.5f} dB")
    return missed


def load_coefficients(path):
    """Read and validate the coefficient file."""
    if not path.is_file():
        raise CheckError(f"missing coefficient file {path}")
    try:
        data = json.loads(path.read_text())
        if data["coefficient_width"] != WIDTH or data["coefficient_fraction"] != FRACTION:
            raise CheckError("coefficient format is not signed 18-bit with 17 fraction bits")
        filters = {entry["name"]: entry for entry in data["filters"]}
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise CheckError(f"cannot parse {path}: {error}") from error

    taps = {}
    for name, rate, count in FILTERS:
        if name not in filters:
            raise CheckError(f"{name} missing from {path}")
        entry = filters[name]
        values = entry.get("taps")
        if entry.get("input_rate_hz") != rate:
            raise CheckError(f"{name} input rate is not {rate / 1e6:g} MS/s")
        if not isinstance(values, list) or not all(type(v) is int for v in values):
            raise CheckError(f"{name} taps are not a list of integers")
        if len(values) != count:
            raise CheckError(f"{name} has {len(values)} taps, expected {count}")
        if any(not -(1 << (WIDTH - 1)) <= v < (1 << (WIDTH - 1)) for v in values):
            raise CheckError(f"{name} has a tap outside the signed {WIDTH}-bit range")
        if values != values[::-1]:
            raise CheckError(f"{name} taps are not symmetric")
        middle = count // 2
        if values[middle] != CENTRE:
            raise CheckError(f"{name} centre tap is {values[middle]}, expected {CENTRE}")
        if any(values[middle + k] != 0 for k in range(2, middle + 1, 2)):
            raise CheckError(f"{name} has a nonzero tap at an even offset from the centre")
        taps[name] = values
    return taps


def load_package(path):
    """Read the localparams of the SystemVerilog package."""
    if not path.is_file():
        raise CheckError(f"missing package {path}")
    pattern = re.compile(r"localparam\s+logic\s+signed\s+\[17:0\]\s+(HB\d)_H(\d+)\s*=\s*(-?)18'sd(\d+)\s*;")
    values = {}
    for match in pattern.finditer(path.read_text()):
        value = int(match.group(4)) * (-1 if match.group(3) else 1)
        values[(match.group(1).lower(), int(match.group(2)))] = value
    if not values:
        raise CheckError(f"no coefficients parsed from {path}")
    return values


def compare_package(taps, package):
    """Check that the package holds exactly the distinct taps of each filter."""
    expected = {}
    for name, _, count in FILTERS:
        middle = count // 2
        expected[(name, 0)] = taps[name][middle]
        for k in range(1, middle + 1, 2):
            expected[(name, k)] = taps[name][middle + k]
    if package != expected:
        differences = sorted(set(package.items()) ^ set(expected.items()))
        raise CheckError(f"package and coefficient file differ: {differences[:6]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--coefficients", type=Path, default=ROOT / "model" / "coefficients.json")
    parser.add_argument("--package", type=Path, default=ROOT / "rtl" / "rxdfe_coeffs_pkg.sv")
    args = parser.parse_args()

    try:
        print(f"reading {args.coefficients}")
        taps = load_coefficients(args.coefficients)
        print(f"reading {args.package}")
        compare_package(taps, load_package(args.package))
        print("package matches the coefficient file")
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    print()
    missed = report(measure(taps))
    print()
    if missed:
        for item in missed:
            print(f"FAIL: {item}")
        return 1
    print("PASS: every figure met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
