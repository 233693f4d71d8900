#!/usr/bin/env python3
"""Reserved M7 tracks of an abstract with block M7 line ends on both neighbouring tracks."""

import argparse
import bisect
import collections
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the block's abstract")
    parser.add_argument("--within", type=float, default=0.1, help="largest y distance of the two line ends, um")
    parser.add_argument("--tracks", type=int, default=1371)
    parser.add_argument("--first", type=float, default=0.016, help="first reserved track, um from the west edge")
    parser.add_argument("--step", type=float, default=0.192, help="reserved track step, um")
    parser.add_argument("--pitch", type=float, default=0.064, help="M7 track pitch, um")
    parser.add_argument("--width", type=float, default=0.032, help="M7 minimum width, um")
    arguments = parser.parse_args()

    # Line ends of minimum-width M7 rectangles, by track centre in nm
    ends = collections.defaultdict(list)
    layer = None
    rectangles = 0
    with open(arguments.lef) as lef:
        for line in lef:
            match = re.match(r"\s*LAYER (\S+)", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", line)
            if match and layer == "M7":
                x0, y0, x1, y1 = map(float, match.groups())
                rectangles += 1
                if abs(x1 - x0 - arguments.width) < 1e-6:
                    ends[round((x0 + x1) / 2 * 1000)] += [y0, y1]
    if not rectangles:
        raise SystemExit(f"line_end_pairs: no M7 rectangle in {arguments.lef}")

    found = []
    for index in range(arguments.tracks):
        centre = round((arguments.first + index * arguments.step) * 1000)
        pitch = round(arguments.pitch * 1000)
        west = ends.get(centre - pitch, [])
        east = sorted(ends.get(centre + pitch, []))
        for y in sorted(west):
            position = bisect.bisect_left(east, y - arguments.within)
            if position < len(east) and east[position] <= y + arguments.within:
                found.append((index, y))
                break
    print(f"line_end_pairs: {rectangles} M7 rectangles, {len(found)} reserved tracks with line ends on both "
          f"sides within {arguments.within} um")
    for index, y in found:
        print(f"  track {index} at y = {y:.3f} um")


if __name__ == "__main__":
    main()
