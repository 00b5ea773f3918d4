#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# antenna.py
# Antenna check of a level's GDS with the metal and gates inside macros
# ---------------------------------------------------------------------------
#
# The router's check_antennas reads macros from their abstracts, and the
# kit's antenna deck counts a driver or diode that only a higher metal
# joins to the gate. This check runs a copy of the kit's deck, made at run
# time in the work folder, in which:
#   - the diode flag is always 0, so every net is held to the ratio without
#     a diode (Ant.b, 200);
#   - a layer's metal counts towards the cumulative ratio only while no
#     diode or driver (diffusion over 0.16 um2) is joined to the gate by the
#     layers up to it.
# Any marker of any rule fails the check, except an Ant.b marker whose
# cumulative ratio is at most --stand (220): such a marker stands and is
# listed with its figure. A marker whose ratio cannot be read fails.
#
# Usage: antenna.py --gds GDS --top CELL --work DIR [--threads N] [--stand R]
# Writes DIR/antenna.txt and exits 1 on a fail, 2 if the check cannot run.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The edits to the kit's deck, each with the number of times it must apply
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]

# The cumulative ratio that each Ant.b category is judged on
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def cannot_run(message):
    print(f"ANTENNA CANNOT RUN: {message}")
    sys.exit(2)


def make_deck(work):
    root = os.environ.get("PDK_ROOT")
    if not root:
        cannot_run("PDK_ROOT is not set")
    deck_dir = os.path.join(root, DECK)
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        cannot_run(f"the kit's antenna deck is missing: {source}")
    text = open(source).read()
    for pattern, replacement, count in EDITS:
        text, made = re.subn(pattern, lambda m: replacement, text)
        if made != count:
            cannot_run(f"edit '{pattern}' applied {made} times, expected {count}")
    text, made = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if made != 1:
        cannot_run(f"script_dir set {made} times, expected 1")
    deck = os.path.abspath(os.path.join(work, "strict.drc"))
    with open(deck, "w") as out:
        out.write(text)
    return deck


def read_markers(report):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        cannot_run(f"report not read: {error}")
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon:", "box:", "edge-pair:", "edge:")):
                polygon = text
        markers.append((category, values, polygon))
    return markers


def centre(polygon):
    points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", polygon or "")
    if not points:
        return "?"
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--stand", type=float, default=220.0)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    if not os.path.isfile(args.gds):
        cannot_run(f"no GDS: {args.gds}")
    deck = make_deck(args.work)
    report = os.path.abspath(os.path.join(args.work, "antenna.lyrdb"))
    log = os.path.join(args.work, "klayout.log")
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as out:
        status = subprocess.call(
            ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
             "-rd", f"topcell={args.top}", "-rd", f"report={report}",
             "-rd", f"threads={args.threads}"],
            stdout=out, stderr=subprocess.STDOUT, cwd=args.work)
    if status != 0:
        cannot_run(f"klayout exited with status {status}, see {log}")
    if "Executing rule Ant.i" not in open(log).read():
        cannot_run(f"the deck did not reach its last rule, see {log}")

    markers = read_markers(report)
    failing, standing, unread = [], [], []
    # An Ant.b marker repeats at each layer above the first one over the
    # limit; each gate is listed once, with its highest ratio and the first
    # layer at which it is over the limit
    by_gate = {}
    for category, values, polygon in markers:
        match = re.match(r"Ant\.b_(\w+)$", category)
        if not match or match.group(1) not in CUMULATIVE:
            failing.append(f"{category} at {centre(polygon)}")
            continue
        ratio = values.get(CUMULATIVE[match.group(1)])
        if ratio is None:
            unread.append(f"{category} at {centre(polygon)}")
            continue
        key = centre(polygon)
        layer = list(CUMULATIVE).index(match.group(1))
        if key not in by_gate:
            by_gate[key] = (ratio, layer)
        else:
            by_gate[key] = (max(ratio, by_gate[key][0]), min(layer, by_gate[key][1]))
    for key, (ratio, layer) in sorted(by_gate.items(), key=lambda kv: -kv[1][0]):
        line = f"gate at {key}: cumulative ratio {ratio:.1f}, over {args.limit:.0f} from {list(CUMULATIVE)[layer]}"
        (standing if ratio <= args.stand else failing).append(line)

    verdict = "PASS" if not failing and not unread else "FAIL"
    lines = [
        f"antenna check of {args.gds} (cell {args.top})",
        f"deck: the kit's antenna deck with diodes counted only from the metal that joins them",
        f"markers in the report: {len(markers)}",
        f"gates over {args.limit:.0f} and up to {args.stand:.0f}, standing: {len(standing)}",
    ] + [f"  {line}" for line in standing] + [
        f"failing: {len(failing)}",
    ] + [f"  {line}" for line in failing] + [
        f"markers whose ratio could not be read: {len(unread)}",
    ] + [f"  {line}" for line in unread] + [
        f"ANTENNA {verdict}: {len(failing) + len(unread)} failing, {len(standing)} standing",
    ]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.work, "antenna.txt"), "w") as out:
        out.write(text)
    print(text, end="")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
