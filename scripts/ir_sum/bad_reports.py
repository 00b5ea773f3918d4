#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_reports.py
# Bad inputs for ir_sum: sum over the limit, missing figure
# ---------------------------------------------------------------------------

import argparse
import copy
import json
import os
import sys

# The limit and the levels come from ir_sum itself. No bytecode is left
# beside it in the checkout.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_sum import LEVELS, SUM_LIMIT_PCT


def write(report, path):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        json.dump(report, handle, indent=1)


def main():
    parser = argparse.ArgumentParser(description="Writes altered copies of both levels' reports.")
    parser.add_argument("--reports", default="build/signoff")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    reports = {}
    for level in LEVELS:
        with open(f"{arguments.reports}/{level}/report.json") as handle:
            reports[level] = json.load(handle)

    # The channel's drop is raised until the sum is 0.1 percentage point over
    # the limit, so that the limit itself is what fails.
    over = copy.deepcopy(reports)
    top_drop = over["intrados_lpm"]["figures"]["ir_drop_pct"]
    raised = round(SUM_LIMIT_PCT - top_drop + 0.1, 6)
    over["lpm_channel"]["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] = raised
    over["lpm_channel"].setdefault("figures", {})["ir_drop_pct"] = raised

    # The top's figure is dropped from the check and from the summary
    missing = copy.deepcopy(reports)
    missing["intrados_lpm"]["checks"]["ir"]["figures"].pop("ir_drop_pct", None)
    missing["intrados_lpm"].get("figures", {}).pop("ir_drop_pct", None)

    for case, altered in (("over", over), ("missing", missing)):
        for level, report in altered.items():
            write(report, f"{arguments.out}/{case}/{level}/report.json")
    print(f"channel drop raised to {raised}% in {arguments.out}/over, top figure removed in {arguments.out}/missing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
