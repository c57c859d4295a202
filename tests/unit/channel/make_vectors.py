#!/usr/bin/env python3
"""Random RS(544,514) codewords for the channel testbench."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from keila_model import rs  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    generator = random.Random(args.seed)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)

    # Write one codeword a line, c(i) in bits 10i+9:10i
    with open(args.out, "w") as handle:
        for index in range(args.count):
            payload = [generator.randrange(1024) for _ in range(rs.K)]
            codeword = rs.encode(payload)
            if any(rs.syndromes(codeword)):
                sys.exit("encoder gave a codeword with nonzero syndromes")
            handle.write("%01360x\n" % rs.to_bus(codeword))
            if (index + 1) % 16 == 0:
                print("make_vectors: %d of %d codewords" % (index + 1, args.count), flush=True)
    print("make_vectors: wrote %s" % args.out, flush=True)


if __name__ == "__main__":
    main()
