#!/usr/bin/env python3
"""Splice the wiring of the touched nets, routed in a scratch session, into the patched DEF."""

import argparse
import re
import sys
from pathlib import Path

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_entries(path, wanted):
    """Entries of the NETS section for the wanted nets, each as its lines."""
    entries = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in wanted else None
                if current:
                    entries[current] = []
            if current:
                entries[current].append(line)
                if stripped.endswith(";"):
                    current = None
    return entries


def connections(lines):
    head = " ".join(line.strip() for line in lines).split(" + ", 1)[0]
    return sorted(CONNECTION.findall(head[2:].split(None, 1)[1] if len(head.split()) > 2 else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched_def")
    parser.add_argument("scratch_def")
    parser.add_argument("touched_nets")
    parser.add_argument("output_def")
    args = parser.parse_args()

    touched = set(Path(args.touched_nets).read_text().split())
    routed = net_entries(args.scratch_def, touched)
    missing = sorted(touched - set(routed))
    if missing:
        print(f"eco_splice: error: {len(missing)} touched nets not in the scratch layout: {' '.join(missing[:10])}",
              file=sys.stderr)
        return 1

    patched = net_entries(args.patched_def, touched)
    for name in sorted(touched):
        if connections(routed[name]) != connections(patched.get(name, [])):
            print(f"eco_splice: error: net {name} has other pins in the scratch layout", file=sys.stderr)
            return 1
        if len(connections(routed[name])) > 1 and not any("ROUTED" in line for line in routed[name]):
            print(f"eco_splice: error: net {name} was not routed", file=sys.stderr)
            return 1

    spliced = 0
    inside = False
    skipping = False
    with open(args.patched_def) as source, open(args.output_def, "w") as target:
        for line in source:
            if not inside:
                inside = line.startswith("NETS ")
                target.write(line)
                continue
            if line.startswith("END NETS"):
                inside = False
                target.write(line)
                continue
            stripped = line.strip()
            if stripped.startswith("- ") and stripped.split()[1] in touched:
                target.writelines(routed[stripped.split()[1]])
                spliced += 1
                skipping = not stripped.endswith(";")
                continue
            if skipping:
                skipping = not stripped.endswith(";")
                continue
            target.write(line)
    if spliced != len(touched):
        print(f"eco_splice: error: spliced {spliced} of {len(touched)} nets", file=sys.stderr)
        return 1
    print(f"eco_splice: {spliced} nets spliced into {args.output_def}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
