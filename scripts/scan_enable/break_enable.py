#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# break_enable.py
# Bad netlist for the scan enable check
# ---------------------------------------------------------------------------

import argparse
import re
import sys

# A scan flop's instance, up to the end of its statement
SCAN_FLOP = re.compile(r"\bsg13g2_sdf\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\);")


def main():
    parser = argparse.ArgumentParser(description="Ties or cuts the SCE pin of one scan flop in a netlist copy.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", required=True, choices=("tied", "cut"))
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # The middle scan flop of the file
    flops = list(SCAN_FLOP.finditer(text))
    if not flops:
        print(f"{arguments.netlist} holds no scan flop")
        return 1
    flop = flops[len(flops) // 2]

    connection = "1'b1" if arguments.fault == "tied" else ""
    body, count = re.subn(r"\.SCE\s*\([^()]*\)", f".SCE({connection})", flop.group(2))
    if count != 1:
        print(f"{flop.group(1)} has {count} SCE connections")
        return 1

    start, end = flop.span(2)
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + body + text[end:])

    # The check's failure must name this pin
    name = flop.group(1).lstrip("\\")
    with open(arguments.out + ".pin", "w") as handle:
        handle.write(f"{name}/SCE\n")
    print(f"{arguments.fault} {name}/SCE in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
