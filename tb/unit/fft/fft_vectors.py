#!/usr/bin/env python3
"""Stimulus and expected output of the transform's unit testbench at any
twiddle width, from the reference model's fft32."""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import fre_model  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inverse", type=int, choices=(0, 1), required=True)
    parser.add_argument("--tw-bits", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=64)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    extremes = np.array([-32768, -32767, -1, 0, 1, 32766, 32767])
    re = np.zeros((args.frames, 32), dtype=np.int64)
    im = np.zeros((args.frames, 32), dtype=np.int64)
    for frame in range(args.frames):
        style = frame % 4
        if style == 0:
            re[frame], im[frame] = rng.integers(-32768, 32768, 32), rng.integers(-32768, 32768, 32)
        elif style == 1:
            re[frame], im[frame] = rng.choice(extremes, 32), rng.choice(extremes, 32)
        elif style == 2:
            scale = 1 << int(rng.integers(0, 16))
            re[frame], im[frame] = rng.integers(-scale, scale, 32), rng.integers(-scale, scale, 32)
        else:
            re[frame] = rng.integers(-32768, 32768, 32)
    out_re, out_im = fre_model.fft32(re, im, bool(args.inverse), args.tw_bits)

    os.makedirs(args.out, exist_ok=True)
    for name, (real, imaginary) in (("in.hex", (re, im)), ("out.hex", (out_re, out_im))):
        with open(os.path.join(args.out, name), "w") as handle:
            for r, i in zip(real.ravel(), imaginary.ravel()):
                handle.write(f"{(int(i) & 0xFFFF) << 16 | (int(r) & 0xFFFF):08x}\n")


if __name__ == "__main__":
    main()
