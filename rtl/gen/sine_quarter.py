#!/usr/bin/env python3
"""Quarter sine table of the blocker extractor"""

import math
import sys

POINTS = 64
AMPLITUDE = 2047


def main():
    print(f"Writing Q(r) = floor({AMPLITUDE} sin(2 pi r / 256) + 1/2) for r = 0..{POINTS}", file=sys.stderr)
    values = []
    for index in range(POINTS + 1):
        exact = AMPLITUDE * math.sin(2.0 * math.pi * index / (4 * POINTS)) + 0.5

        # Stop on a value so close to an integer that double precision could round it either way.
        if abs(exact - round(exact)) < 1e-9:
            raise SystemExit(f"entry {index} lies on a rounding boundary")

        values.append(math.floor(exact))

    # Q(64) is the default item, so that every item of the case can be reached.
    for index, value in enumerate(values[:POINTS]):
        print(f"      7'd{index}: quarter_sine = 11'd{value};")
    print(f"      default: quarter_sine = 11'd{values[POINTS]};")


if __name__ == "__main__":
    main()
