#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_sum.py
# Static IR drop of both levels against their sum
# ---------------------------------------------------------------------------

import argparse
import json
import math
import sys

# The partition and the top drops add (Intrados-LPM Specification, section 11)
SUM_LIMIT_PCT = 3.0
LEVELS = ("lpm_channel", "intrados_lpm")


def level_drop(level, path):
    """Returns the level's ir_drop_pct and a note, or raises ValueError."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise ValueError(f"cannot read {path}: {error}")

    if report.get("name") != level:
        raise ValueError(f"{path} is the report of {report.get('name')!r}, not {level}")

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise ValueError(f"{path} has no ir check (not run)")

    # The check's own figure, which the report's summary repeats
    figure = check.get("figures", {}).get("ir_drop_pct")
    summary = report.get("figures", {}).get("ir_drop_pct")
    # A check lists each figure with its value and how it is recorded
    if isinstance(figure, dict):
        figure = figure.get("value")
    if figure is None:
        figure = summary
    if figure is None:
        raise ValueError(f"{path}: the ir check ({check.get('status')}) gives no ir_drop_pct")
    if isinstance(figure, bool) or not isinstance(figure, (int, float)) or not math.isfinite(figure):
        raise ValueError(f"{path}: ir_drop_pct is {figure!r}, not a number")
    if summary is not None and summary != figure:
        raise ValueError(f"{path}: ir_drop_pct is {figure} in the check and {summary} in the summary")
    return float(figure), f"check {check.get('status')}, verdict {report.get('verdict')}"


def main():
    parser = argparse.ArgumentParser(description="Sums the static IR drop of both levels.")
    parser.add_argument("--reports", default="build/signoff",
                        help="folder holding LEVEL/report.json (default build/signoff)")
    for level in LEVELS:
        parser.add_argument(f"--{level}", metavar="REPORT",
                            help=f"report.json of {level} (default REPORTS/{level}/report.json)")
    arguments = parser.parse_args()

    total = 0.0
    failures = []
    print(f"{'Level':<14} {'IR drop (%)':>12}   Source")
    print("-" * 78)
    for level in LEVELS:
        path = getattr(arguments, level) or f"{arguments.reports}/{level}/report.json"
        try:
            drop, note = level_drop(level, path)
        except ValueError as error:
            failures.append(str(error))
            print(f"{level:<14} {'missing':>12}   {path}")
            continue
        total += drop
        print(f"{level:<14} {drop:12.3f}   {path} ({note})")
    print("-" * 78)

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"IR DROP SUM FAIL: no figure for {len(failures)} of {len(LEVELS)} levels")
        return 1

    print(f"{'sum':<14} {total:12.3f}   limit {SUM_LIMIT_PCT:.1f}")
    if total > SUM_LIMIT_PCT:
        print(f"IR DROP SUM FAIL: {total:.3f}% over {SUM_LIMIT_PCT:.1f}%")
        return 1
    print(f"IR DROP SUM PASS: {total:.3f}% of {SUM_LIMIT_PCT:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
