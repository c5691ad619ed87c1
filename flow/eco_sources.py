#!/usr/bin/env python3
# ============================================================================
# eco_sources.py - point a patched copy's design.json at its files
# ============================================================================
"""Rewrite the RTL and bench paths of SRC/design.json so that they name the
copies under SRC. Data folders stay in the project, since no patch touches
them. Exits 1 if a named file is missing from the copy."""

import argparse
import json
import os
import sys


def clock_period(text):
    port, _, period = text.partition("=")
    try:
        return port, float(period)
    except ValueError:
        raise argparse.ArgumentTypeError(f"expected PORT=PERIOD_NS, got {text}")


def main():
    parser = argparse.ArgumentParser(usage="eco_sources.py SRC_DIR [--clock PORT=PERIOD_NS]...")
    parser.add_argument("src")
    parser.add_argument("--clock", type=clock_period, action="append", default=[],
                        help="set the period and target of a clock, in ns")
    args = parser.parse_args()

    src = args.src.rstrip("/")
    path = os.path.join(src, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    missing = []

    def moved(name):
        target = os.path.join(src, name)
        if not os.path.isfile(target):
            missing.append(target)
        return target

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    if missing:
        sys.exit("eco_sources: missing " + " ".join(missing))

    # Speed grade
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for port, period in args.clock:
        if port not in clocks:
            sys.exit(f"eco_sources: no clock {port} in {path}")
        clocks[port]["period_ns"] = period
        clocks[port]["target_ns"] = period
        print(f"eco_sources: {port} at {period} ns")

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_sources: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files in {src}")


if __name__ == "__main__":
    main()
