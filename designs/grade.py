#!/usr/bin/env python3
"""Design file of a speed grade: design.json with the pixel clock's period and target changed."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clock", default="pix_clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"FAIL grade: {args.design} has {len(clocks)} clocks on port {args.clock}")

    # whole nanoseconds stay integers, as in design.json
    period = int(args.period_ns) if args.period_ns.is_integer() else args.period_ns
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period

    with open(args.out, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
