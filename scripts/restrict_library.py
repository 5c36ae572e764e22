#!/usr/bin/env python3
"""Build the yield-approved ASAP7 cell library from the installed views.

Removed, and nothing else changed:
  * every cell below x1 drive (a drive name with 'xp', such as NAND2xp5 or HB1xp67)
  * AOI and OAI cells with a three-input term (AOI31, OAI333, ...)
  * every SLVT flop, latch and clock gate
Physical-only cells (taps, fillers, decaps) have no drive and stay.
"""

import argparse
import gzip
import json
import os
import re
import sys

FAMILIES = {"INVBUF": "220122", "SIMPLE": "211120", "AO": "211120", "OA": "211120", "SEQ": "220123"}
VTS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ["SS", "TT", "FF"]
BRACES = re.compile(r"[{}]")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def removal_reason(cell):
    base, _, flavour = cell.partition("_ASAP7_75t_")
    reasons = []
    if PHYSICAL.match(base):
        return None
    if re.search(r"xp\d", base):
        reasons.append("below x1 drive")
    match = re.match(r"^(AOI|OAI)(\d+)", base)
    if match and "3" in match.group(2):
        reasons.append("AOI/OAI with a three-input term")
    if flavour == "SL" and re.match(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)", base):
        reasons.append("SLVT flop, latch or clock gate")
    return ", ".join(reasons) or None


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def split_cells(text):
    """Yield (name, start, end) of every top-level cell group."""
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        depth = 0
        for brace in BRACES.finditer(text, match.end() - 1):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                break
        yield match.group(1), match.start(), brace.end()


def filter_liberty(source, target, removed):
    text = open_text(source).read()
    kept_parts = []
    last = 0
    kept = []
    for name, start, end in split_cells(text):
        reason = removal_reason(name)
        if reason:
            removed[name] = reason
            kept_parts.append(text[last:start])
            last = end
        else:
            kept.append(name)
    kept_parts.append(text[last:])
    with open(target, "w") as handle:
        handle.write("".join(kept_parts))
    return kept


def filter_lef(source, target, removed):
    lines = open(source).read().split("\n")
    out = []
    kept = []
    skipping = None
    for line in lines:
        if skipping is None:
            match = re.match(r"^MACRO\s+(\S+)", line)
            if match:
                reason = removal_reason(match.group(1))
                if reason:
                    removed[match.group(1)] = reason
                    skipping = match.group(1)
                    continue
                kept.append(match.group(1))
            out.append(line)
        elif re.match(r"^END\s+" + re.escape(skipping) + r"\s*$", line):
            skipping = None
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", help="the kit's platform folder (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.platform:
        if not os.environ.get("FLOW_HOME"):
            sys.exit("error: FLOW_HOME is not set, and no --platform was given")
        args.platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    nldm = os.path.join(args.platform, "lib", "NLDM")
    os.makedirs(args.out, exist_ok=True)
    removed = {}
    approved = set()
    index = {corner: [] for corner in CORNERS}

    for corner in CORNERS:
        for vt in VTS:
            for family, date in FAMILIES.items():
                pattern = re.compile(rf"^asap7sc7p5t_{family}_{vt}_{corner}_nldm_{date}\.lib(\.gz)?$")
                matches = sorted(name for name in os.listdir(nldm) if pattern.match(name))
                if len(matches) != 1:
                    sys.exit(f"error: expected one Liberty file for {family} {vt} {corner}, found {matches}")
                source = os.path.join(nldm, matches[0])
                target = os.path.join(args.out, matches[0].replace(".gz", ""))
                approved.update(filter_liberty(source, target, removed))
                index[corner].append(os.path.basename(target))

    lef_dir = os.path.join(args.platform, "lef")
    lefs = []
    for flavour in VTS.values():
        name = f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        filter_lef(os.path.join(lef_dir, name), os.path.join(args.out, name), removed)
        lefs.append(name)

    with open(os.path.join(args.out, "removed.txt"), "w") as handle:
        for name in sorted(removed):
            handle.write(f"{name}\t{removed[name]}\n")
    with open(os.path.join(args.out, "approved.txt"), "w") as handle:
        for name in sorted(approved):
            handle.write(name + "\n")
    with open(os.path.join(args.out, "library.json"), "w") as handle:
        json.dump({"liberty": index, "lef": lefs}, handle, indent=1)
    print(f"approved {len(approved)} logic cells, removed {len(removed)}")


if __name__ == "__main__":
    main()
