#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco1_splice.py
# Routed nets of ECO 1 spliced into the patched DEF
# ---------------------------------------------------------------------------
"""Takes the NETS entries of the named nets from the route session's DEF and
puts them in place of the same entries of the patched DEF, whose other nets
keep their released wiring."""

import argparse
import re
import sys


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS$", text, re.S | re.M)
    if not match:
        sys.exit(f"ECO SPLICE FAIL: no NETS section in {path}")
    return match


def entries(body, path):
    found = {}
    for entry in re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M):
        name = entry.split()[1]
        if name in found:
            sys.exit(f"ECO SPLICE FAIL: net {name} twice in {path}")
        found[name] = entry
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, nargs="+", help="files listing the routed nets")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = []
    for path in arguments.nets:
        with open(path) as handle:
            names += [line.strip() for line in handle if line.strip()]

    with open(arguments.patched) as handle:
        patched = handle.read()
    with open(arguments.routed) as handle:
        routed = handle.read()
    patched_nets = nets_section(patched, arguments.patched)
    routed_entries = entries(nets_section(routed, arguments.routed).group(2), arguments.routed)
    patched_entries = entries(patched_nets.group(2), arguments.patched)

    for name in names:
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f"ECO SPLICE FAIL: net {name} is missing from one of the DEF files")
        if "+ ROUTED" not in routed_entries[name]:
            sys.exit(f"ECO SPLICE FAIL: net {name} has no route in {arguments.routed}")

    wanted = set(names)
    body = re.sub(r"^\s*- .*?;\s*$",
                  lambda entry: routed_entries[entry.group(0).split()[1]] if entry.group(0).split()[1] in wanted
                  else entry.group(0),
                  patched_nets.group(2), flags=re.S | re.M)
    spliced = patched[:patched_nets.start(2)] + body + patched[patched_nets.end(2):]
    with open(arguments.out, "w") as handle:
        handle.write(spliced)
    print(f"ECO SPLICE: {len(names)} nets taken from {arguments.routed}")


if __name__ == "__main__":
    main()
