#!/usr/bin/env python3
"""Error vector that a residual carrier offset per pilot interval adds to the equalized data.

The model equalizes the same blocks with and without the offset, with a flat channel, no noise, alpha = 0 and the
pilot of the model's tests, and the difference is taken against the symbol level. The unique word at the start of
each data block is left out. Run from the repository's top folder: python3 -m model.offset_error
"""
import numpy as np

from model.tests.generator import Link, constant_offset, default_config, regular

CASES = [(2, 10), (2, 20), (2, 90), (4, 24), (4, 29)]


def equalized(spacing, degrees, seed=1):
    cfg = default_config(P=spacing, alpha=0)
    offset = constant_offset(np.deg2rad(degrees), spacing)
    link = Link(cfg, np.random.default_rng(seed), taps=((0, 1.0),), offset=offset)
    blocks, sent = link.frame(regular(spacing, 8))
    out = link.model().run(blocks)
    data = [(block, symbols) for block, symbols in zip(out, sent) if not block.pilot]
    z = np.concatenate([((block.i + 1j * block.q) / (16 * link.amplitude))[64:] for block, _ in data])
    return z, np.concatenate([symbols[64:] for _, symbols in data])


def added_error(spacing, degrees):
    reference, symbols = equalized(spacing, 0)
    z, _ = equalized(spacing, degrees)
    return np.sqrt(np.mean(np.abs(z - reference) ** 2) / np.mean(np.abs(symbols) ** 2))


def main():
    print("P  degrees per interval  added error vector")
    for spacing, degrees in CASES:
        print(f"{spacing}  {degrees:>20}  {100 * added_error(spacing, degrees):5.1f}%")


if __name__ == "__main__":
    main()
