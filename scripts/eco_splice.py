#!/usr/bin/env python3
"""Splice the wiring of the touched nets, routed in a scratch session, into the patched DEF, whose cells must be
those of the release layout."""

import argparse
import re
import sys
from pathlib import Path

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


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


def components(path):
    """Master and placement of every cell in the COMPONENTS section."""
    cells = {}
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            stripped = line.strip()
            if stripped.startswith("- "):
                entry = []
            entry.append(stripped)
            if stripped.endswith(";"):
                words = " ".join(entry).split()
                place = PLACEMENT.search(" ".join(entry))
                cells[words[1]] = (words[2], place.groups() if place else None)
    raise ValueError(f"{path} has no complete COMPONENTS section")


def changed_cells(release, patched):
    """Error lines for cells that the patched layout adds, drops, resizes or moves."""
    errors = []
    if len(patched) != len(release):
        errors.append(f"cell count changed from {len(release)} to {len(patched)}")
    added = sorted(set(patched) - set(release))
    removed = sorted(set(release) - set(patched))
    if added:
        errors.append(f"{len(added)} cells added: {' '.join(added[:10])}")
    if removed:
        errors.append(f"{len(removed)} cells removed: {' '.join(removed[:10])}")
    for kind, index in (("resized", 0), ("moved", 1)):
        names = sorted(name for name in set(patched) & set(release) if patched[name][index] != release[name][index])
        if names:
            errors.append(f"{len(names)} cells {kind}: {' '.join(names[:10])}")
    return errors


def connections(lines):
    head = " ".join(line.strip() for line in lines).split(" + ", 1)[0]
    return sorted(CONNECTION.findall(head[2:].split(None, 1)[1] if len(head.split()) > 2 else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched_def")
    parser.add_argument("scratch_def")
    parser.add_argument("touched_nets")
    parser.add_argument("output_def")
    parser.add_argument("--release", required=True, help="the release layout, whose cells the change keeps")
    args = parser.parse_args()

    try:
        errors = changed_cells(components(args.release), components(args.patched_def))
    except (OSError, ValueError) as error:
        errors = [str(error)]
    if errors:
        for line in errors:
            print(f"eco_splice: error: {line}", file=sys.stderr)
        return 1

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
