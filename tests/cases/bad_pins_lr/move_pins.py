#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="copy of a pin LEF with one pin dropped and the first shape of another moved")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--drop", required=True)
    parser.add_argument("--move", required=True)
    parser.add_argument("--step", type=float, required=True, help="move in um, along x")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    kept = []
    dropping = False
    moving = False
    dropped = moved = False
    for line in open(args.lef).read().splitlines():
        words = line.split()
        if words[:2] == ["PIN", args.drop]:
            dropping = True
        if dropping:
            if words[:2] == ["END", args.drop]:
                dropping = False
                dropped = True
            continue
        if words[:2] == ["PIN", args.move]:
            moving = True
        if moving and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = words[1:5]
            line = line[:line.index("RECT")] + f"RECT  {float(x0) + args.step:.3f} {y0} {float(x1) + args.step:.3f} {y1} ;"
            moving = False
            moved = True
        kept.append(line)
    if not dropped or not moved:
        sys.exit(f"{args.lef}: pin {args.drop if not dropped else args.move} not found")
    open(args.output, "w").write("\n".join(kept) + "\n")


if __name__ == "__main__":
    main()
