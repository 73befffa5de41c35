#!/usr/bin/env python3
"""Logarithm of release 1.1: table, slopes and error bounds."""
import argparse
import math
import sys

FRACTION_BITS = 12

# Smallest exact score fall, in 1/64, of the words that the 1.0 logarithm misled in the speckle run
# over seeds 1 to 20 (seed 5, trace 1, gate 736)
SMALLEST_FALL = 0.175


def tables(segment_bits):
    """Rounded points of log2(1 + x) and the slopes between them."""
    segments = 1 << segment_bits
    base = [math.floor((1 << FRACTION_BITS) * math.log2(1 + index / segments) + 0.5) for index in range(segments + 1)]
    return base, [base[index + 1] - base[index] for index in range(segments)]


def logarithm(value, base, slope, segment_bits):
    """lg(v) in 1/4096 of a binary logarithm, lg(0) = lg(1) = 0."""
    if value <= 1:
        return 0
    rest_bits = FRACTION_BITS - segment_bits
    exponent = value.bit_length() - 1
    mantissa = ((value << FRACTION_BITS) >> exponent) - (1 << FRACTION_BITS)
    index = mantissa >> rest_bits
    rest = mantissa & ((1 << rest_bits) - 1)
    return (exponent << FRACTION_BITS) + base[index] + ((slope[index] * rest) >> rest_bits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--segment-bits", type=int, default=5, help="5 is the design's; others are for trials")
    segment_bits = parser.parse_args().segment_bits
    base, slope = tables(segment_bits)
    segments = 1 << segment_bits

    # Print the table for the RTL and the model
    print(f"logarithm_table: {segments} segments")
    print("logarithm_table: base", ", ".join(str(value) for value in base[:segments]))
    print("logarithm_table: slope", ", ".join(str(value) for value in slope))

    # Check every input of 19 bits
    print("logarithm_table: checking every value from 1 to 2^19 - 1")
    low = high = 0.0
    previous = -1
    for value in range(1, 1 << 19):
        result = logarithm(value, base, slope, segment_bits)
        if result < previous:
            print(f"logarithm_table: FAIL: lg({value}) = {result} is below lg({value - 1}) = {previous}")
            return 1
        previous = result
        error = result - (1 << FRACTION_BITS) * math.log2(value)
        low = min(low, error)
        high = max(high, error)
    if not low <= 0.0 <= high:
        print(f"logarithm_table: FAIL: error {low:.3f} to {high:.3f} outside its bounds")
        return 1
    width = high - low
    swing = 3 * width
    print(f"logarithm_table: error of lg {low:+.3f} to {high:+.3f} (1/4096), {low / 64:+.4f} to {high / 64:+.4f} (1/64)")
    print(f"logarithm_table: score error 2 lg(C) - lg(Er) {2 * low - high:+.3f} to {2 * high - low:+.3f} (1/4096)")
    print(f"logarithm_table: largest swing between two scores {swing:.3f} (1/4096), {swing / 64:.3f} (1/64)")
    if swing / 64 >= SMALLEST_FALL:
        print(f"logarithm_table: FAIL: the swing is not below the smallest fall of {SMALLEST_FALL} units of 1/64")
        return 1
    print("logarithm_table: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
