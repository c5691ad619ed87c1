#!/usr/bin/env python3
# ============================================================================
# clock_power_check.py - clock power over the virus window against a target
# ============================================================================
"""Reads the clock power that the sign-off's power analysis reports over the
power-virus window (the power check's figure clock_power_mw in its
report.json) and fails above
the target. A missing report, a power check that did not pass, or a figure
that is missing or not a number fails too."""

import argparse
import json
import math
import sys


def fail(message):
    print(f"clock_power: FAIL: {message}")
    return 1


def write_excerpt(report_path, excerpt_path):
    report = json.load(open(report_path))
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        return fail(f"{report_path} holds no power check")
    excerpt = {
        "generated": f"by flow/clock_power_check.py --write-excerpt from the power check of a sign-off "
                     f"report of {report.get('name', 'an unnamed configuration')}",
        "name": report.get("name"),
        "checks": {"power": {key: power[key] for key in ("status", "figures", "notes") if key in power}},
    }
    with open(excerpt_path, "w") as stream:
        json.dump(excerpt, stream, indent=1, sort_keys=True)
        stream.write("\n")
    print(f"clock_power: wrote {excerpt_path}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a sign-off run that ran the power check")
    parser.add_argument("--limit-mw", type=float, help="largest clock power allowed, mW")
    parser.add_argument("--write-excerpt", metavar="FILE",
                        help="write the report's power check alone to FILE, for a test that runs without a layout")
    args = parser.parse_args()
    if args.write_excerpt:
        return write_excerpt(args.report, args.write_excerpt)
    if args.limit_mw is None:
        parser.error("--limit-mw is required")

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return fail(f"cannot read {args.report}: {error}")

    checks = report.get("checks")
    power = checks.get("power") if isinstance(checks, dict) else None
    if not isinstance(power, dict):
        return fail(f"{args.report} holds no power check")
    status = power.get("status")
    if status != "pass":
        return fail(f"the power check of {args.report} ended {status!r}, not pass")

    figures = power.get("figures")
    entry = figures.get("clock_power_mw") if isinstance(figures, dict) else None
    value = entry.get("value") if isinstance(entry, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        return fail(f"the power check of {args.report} gives no clock power figure (clock_power_mw: {entry!r})")

    # The analysis must say that its activity is that of the virus window
    notes = power.get("notes") if isinstance(power.get("notes"), list) else []
    window = next((n for n in notes if isinstance(n, str) and n.startswith("activity is counted from")), None)
    if window is None:
        return fail(f"the power check of {args.report} does not say over which window its activity was counted")

    total = figures.get("power_mw", {}).get("value") if isinstance(figures.get("power_mw"), dict) else None
    share = f", {100.0 * value / total:.1f}% of {total:.2f} mW" if isinstance(total, (int, float)) and total > 0 else ""
    line = f"clock power over the virus window {value:.2f} mW{share}, target at most {args.limit_mw:.2f} mW ({window})"
    if value > args.limit_mw:
        return fail(line)
    print(f"clock_power: PASS: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
