#!/usr/bin/env python3
"""Lane bins, tile parameters and expected output beats for the combine's unit
testbench, from the reference model's combine, accumulate and inverse."""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import fre_model  # noqa: E402

LANES = 4
ELEMENTS = 8
BINS = 1024
LIMIT = 1 << 19


def lane_bins(rng, kind, tile_index):
    """z[element][lane] as (re, im) arrays, R[element][lane], valid[element][lane]."""
    z = np.zeros((ELEMENTS, LANES, 2, BINS), dtype=np.int64)
    shifts = rng.integers(0, 8, (ELEMENTS, LANES))
    valid = np.ones((ELEMENTS, LANES), dtype=bool)
    if kind == "random":
        z = rng.integers(-LIMIT, LIMIT, z.shape)
    elif kind == "small":
        # no alignment shift and tiny bins, so that Q is negative
        shifts[:, :] = 7
        bits = int(rng.integers(1, 5))
        z = rng.integers(-(1 << bits), 1 << bits, z.shape)
    elif kind == "scaled":
        bits = int(rng.integers(8, 20))
        z = rng.integers(-(1 << bits), 1 << bits, z.shape)
        valid[rng.integers(0, ELEMENTS), 1 + rng.integers(0, LANES - 1)] = False
        valid[rng.integers(0, ELEMENTS), 1 + rng.integers(0, LANES - 1)] = False
    elif kind == "zero":
        pass
    elif kind == "peak":
        # one bin at the largest sum, so that pass 1 rounds up to 32768
        shifts[:, :] = 0
        z[:, 0, 0, 5] = LIMIT - 1
        z[:, 1:, :, 200] = rng.integers(-1000, 1000, (ELEMENTS, LANES - 1, 2))
    elif kind == "negative":
        shifts[:, :] = 0
        z[:, :, :, :] = -LIMIT
        z[:, :, :, 7::3] = rng.integers(-LIMIT, 0, z[:, :, :, 7::3].shape)
    else:
        raise ValueError(kind)
    return z, shifts, valid


def expected(z, shifts, valid, gain, norm, T):
    slot_sums = []
    for element in range(ELEMENTS):
        lanes = []
        for lane in range(LANES):
            if valid[element, lane]:
                lanes.append(z[element, lane, 0] + 1j * z[element, lane, 1])
            else:
                lanes.append(None)
        slot_sums.append(fre_model.combine(lanes, list(shifts[element])))
    acc, q = fre_model.accumulate(slot_sums)
    pixels, up = fre_model.inverse(acc, q, T)
    exponent = q + 2 - gain - norm - up
    return fre_model.beats(pixels, exponent), exponent, q, up


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kinds", default="random,peak,small,scaled,zero,negative,random")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    T = fre_model.tw_bits()
    os.makedirs(args.out, exist_ok=True)
    kinds = args.kinds.split(",")
    with open(os.path.join(args.out, "tiles.hex"), "w") as tiles, \
            open(os.path.join(args.out, "elements.hex"), "w") as elements, \
            open(os.path.join(args.out, "bins.hex"), "w") as bins, \
            open(os.path.join(args.out, "beats.hex"), "w") as beats:
        for index, kind in enumerate(kinds):
            z, shifts, valid = lane_bins(rng, kind, index)
            gain = int(rng.integers(0, 8))
            norm = int(rng.integers(0, 15))
            tile_beats, exponent, q, up = expected(z, shifts, valid, gain, norm, T)
            print(f"tile {index} {kind}: GAIN {gain} NORM {norm} Q {q} U {up} EXP {exponent}")
            tiles.write(f"{gain:x} {norm:x} {exponent & 0x7F:02x}\n")
            for element in range(ELEMENTS):
                mask = sum(1 << lane for lane in range(LANES) if valid[element, lane])
                word = mask << 12
                for lane in range(LANES):
                    word |= int(shifts[element, lane]) << (3 * lane)
                elements.write(f"{word:04x}\n")
                for b in range(BINS):
                    line = 0
                    for lane in range(LANES):
                        re = int(z[element, lane, 0, b]) & 0xFFFFF
                        im = int(z[element, lane, 1, b]) & 0xFFFFF
                        line |= ((im << 20) | re) << (40 * lane)
                    bins.write(f"{line:040x}\n")
            for _, data in tile_beats:
                beats.write(f"{data:016x}\n")


if __name__ == "__main__":
    main()
