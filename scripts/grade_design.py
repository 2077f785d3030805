#!/usr/bin/env python3
"""Design file of a speed grade: design.json with another clk period."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period", type=float, required=True, help="clk period in ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.design} has {len(clocks)} clocks on port clk")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        try:
            with open(args.out) as handle:
                committed = handle.read()
        except OSError as error:
            sys.exit(f"grade_design: FAIL, {error}")
        if committed != text:
            sys.exit(f"grade_design: FAIL, {args.out} differs from {args.design} at clk {args.period} ns")
        print(f"grade_design: {args.out} equals {args.design} at clk {args.period} ns")
        return
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"grade_design: wrote {args.out}")


if __name__ == "__main__":
    main()
