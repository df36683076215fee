#!/usr/bin/env python3
# Bit-exact outputs for a sample file

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tsc_model as model  # noqa: E402


def read_samples(path):
    samples = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            value = int(text, 0)
            if not -2048 <= value <= 2047:
                raise SystemExit(f"{path}:{number}: sample {value} is not a signed 12-bit value")
            samples.append(value)
    if len(samples) % model.LANES:
        raise SystemExit(f"{path}: {len(samples)} samples is not a whole number of {model.LANES}-sample words")
    return samples


def read_configuration(path, taps):
    sets = [model.nominal_coefficients(taps) for _ in range(model.LANES)]
    delays = [0] * model.LANES
    if path is None:
        return sets, delays
    with open(path) as source:
        configuration = json.load(source)
    delays = configuration.get("delays", delays)
    if "coefficients" in configuration:
        sets = configuration["coefficients"]
    if len(delays) != model.LANES or len(sets) != model.LANES:
        raise SystemExit(f"{path}: give {model.LANES} delays and {model.LANES} coefficient sets")
    for k, coefficient_set in enumerate(sets):
        if len(coefficient_set) != 4 or any(len(row) != taps for row in coefficient_set):
            raise SystemExit(f"{path}: tile {k} needs 4 rows of {taps} coefficients")
    return sets, delays


def main():
    parser = argparse.ArgumentParser(description="Compute dac_data for samples on sample_data, lane 0 first.")
    parser.add_argument("samples", help="text file with one signed sample a line, in time order")
    parser.add_argument("--configuration", help="JSON with 'delays' (16 words) and optionally 'coefficients'")
    parser.add_argument("--output", help="file for the output samples, one a line (default: standard output)")
    args = parser.parse_args()

    taps = model.taps_from_package()
    samples = read_samples(args.samples)
    sets, delays = read_configuration(args.configuration, taps)
    words = [samples[m:m + model.LANES] for m in range(0, len(samples), model.LANES)]
    print(f"run_samples: {len(words)} words, TAPS {taps}", file=sys.stderr)

    # Map each input word to its output word
    outputs = model.block_outputs(words, [(0, sets, delays)], taps=taps)
    text = "".join(f"{value}\n" for word in outputs for value in word)
    if args.output:
        Path(args.output).write_text(text)
        print(f"run_samples: wrote {args.output}", file=sys.stderr)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
