#!/usr/bin/env python3
"""Writes the lane testbench's stimulus and expected bins from the reference model."""
import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import fre_model as model  # noqa: E402


def lane_word(values, lane, bits):
    word = 0
    for k in range(8):
        word |= (int(values[8 * lane + k]) & ((1 << bits) - 1)) << (bits * k)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", type=int, default=1)
    parser.add_argument("--tw-bits", type=int)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lane = args.lane
    T = args.tw_bits or model.tw_bits()
    os.makedirs(args.out, exist_ok=True)

    # tile A is preceded by a cut-off tile in the same set, C saturates and
    # follows a drain, and B gets a NORM below its headroom, as when another
    # lane holds larger sums, so that its column shifts reach the limit of 7
    cut = model.TileDesc(seed=0x7100, kind=0, value=0xFF, repeats=1, gain=7)
    tiles = [
        ("cut", cut, 0, 300, None),
        ("A", model.TileDesc(seed=0x7200, kind=0, value=0xFF, repeats=2, gain=3,
                             shifts=model.random_shifts(11)), 0, None, None),
        ("B", model.TileDesc(seed=0x7300, kind=2, value=20, spot=32 * 5 + 20, repeats=1, gain=7,
                             shifts=model.extreme_shifts()), 1, None, 1),
        ("C", model.TileDesc(seed=0x7400, kind=0, value=0xFF, repeats=3, gain=6,
                             shifts=model.ism_shifts(1.5, (3, -2))), 0, None, None),
    ]
    weights = model.weight_table(T)

    pixel_lines, plan_lines, expect_lines = [], [], []
    for name, desc, tile_set, limit, forced_norm in tiles:
        counts = model.counts(desc)
        for repeat in range(desc.repeats):
            for pixel in range(model.PIXELS if limit is None else limit):
                pixel_lines.append(f"{lane_word(counts[repeat][pixel], lane, 8):016x}")
        pixels = len(counts) * model.PIXELS if limit is None else limit
        sums = model.lane_sums(desc)
        norm = model.tile_norm(sums) if forced_norm is None else forced_norm
        headroom = model.tile_norm(sums[8 * lane:8 * lane + 8])
        shifts = lane_word(desc.shifts, lane, 16)
        # set, gain, pixels, norm, expected headroom, shift vectors
        plan_lines.append(f"{tile_set:x} {desc.gain:x} {pixels:x} {norm:x} {headroom:x} {shifts:032x}")
        if limit is not None:
            continue
        for k in range(8):
            element = 8 * lane + k
            sx, sy = model.shift_vector(desc.shifts[element])
            z, shift = model.lane_forward(sums[element], norm, sx, sy, weights[element], T)
            for value in z:
                zr = int(np.real(value)) & 0xFFFFF
                zi = int(np.imag(value)) & 0xFFFFF
                expect_lines.append(f"{shift:x}{k:x}{zi:05x}{zr:05x}")
        print(f"tile {name}: set {tile_set} norm {norm} lane headroom {headroom}")

    weight_lines = [f"{lane_word(weights[:, r], lane, 16):032x}" for r in range(model.RADIAL_BINS)]
    for name, lines in (("pixels", pixel_lines), ("plan", plan_lines), ("weights", weight_lines),
                        ("expect", expect_lines)):
        with open(os.path.join(args.out, f"{name}.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
