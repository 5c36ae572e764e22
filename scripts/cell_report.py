#!/usr/bin/env python3
"""Cell list and Vt mix of a routed layout, written as reStructuredText."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_cells  # noqa: E402
import check_hold_buffers  # noqa: E402

CLOCK_PREFIXES = ("clkbuf_", "clkload")
PHYSICAL_KINDS = {"TAPCELL": "tap", "FILLER": "fill", "DECAP": "decap"}
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "views"


def output_pins(paths):
    """Output pin names of every LEF macro."""
    outputs = collections.defaultdict(set)
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", open(path).read(), re.M | re.S):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                if re.search(r"^\s*DIRECTION\s+OUTPUT\b", pin_body, re.M):
                    outputs[name].add(pin)
    return outputs


def clock_drivers(path, components, outputs):
    """Instances that drive a net the layout marks as a clock net."""
    text = open(path).read()
    match = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    drivers = set()
    if not match:
        return drivers
    for entry in match.group(1).split(";"):
        if not re.search(r"\+\s*USE\s+CLOCK\b", entry):
            continue
        connections = entry.split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if instance != "PIN" and pin in outputs.get(components.get(instance, ""), ()):
                drivers.add(instance)
    return drivers


def library_lefs(lib_dir):
    """Cell LEF files of the approved library in lib_dir, and the SRAMs' from the kit."""
    library = Path(lib_dir) / "library.json"
    if not library.is_file():
        sys.exit(f"error: missing {library}; give the LEF files with --lef")
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lef"
    return ([Path(lib_dir) / name for name in json.load(open(library))["lef"]]
            + [platform / f"{name}.lef" for name in sorted(check_cells.MACROS)])


def removed_reasons(path):
    counts = collections.Counter()
    for line in open(path):
        if line.strip():
            name, _, reason = line.rstrip("\n").partition("\t")
            if not reason:
                sys.exit(f"error: {path}: no reason for {name}")
            counts[reason] += 1
    return counts


def table(headers, rows, right=()):
    """A simple reStructuredText table; columns named in right are right-aligned."""
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[i]), *(len(row[i]) for row in cells)) if cells else len(headers[i])
              for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.rjust(width) if headers[i] in right else value.ljust(width)
                         for i, (value, width) in enumerate(zip(values, widths))).rstrip()
    return [rule, line(headers), rule] + [line(row) for row in cells] + [rule, ""]


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}" if whole else "0.00"


def vt_rows(instances, masters, areas):
    counts = collections.Counter()
    area = collections.Counter()
    for master in instances:
        flavour = check_cells.FLAVOURS[master.partition("_ASAP7_75t_")[2]]
        counts[flavour] += 1
        area[flavour] += areas[master]
    total_count = sum(counts.values())
    total_area = sum(area.values())
    rows = [[name, counts[name], percent(counts[name], total_count), f"{area[name]:.3f}",
             percent(area[name], total_area)] for name in check_cells.FLAVOURS.values()]
    rows.append(["all", total_count, "100.00" if total_count else "0.00", f"{total_area:.3f}",
                 "100.00" if total_area else "0.00"])
    return rows


def report(args):
    components = check_hold_buffers.read_components(args.def_file)
    lefs = args.lef or library_lefs(args.lib_dir)
    masters = check_hold_buffers.read_lef(lefs)
    approved = {line.strip() for line in open(Path(args.lib_dir) / "approved.txt") if line.strip()}
    if not approved:
        sys.exit("error: empty approved list")

    # removed cells are missing from the library's LEF files, so their sizes come from the kit's
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown and not any(master in approved for master in unknown):
        kit = sorted(Path(os.environ.get("FLOW_HOME", "")).glob("platforms/asap7/lef/asap7sc7p5t_28_*.lef"))
        if kit:
            sizes = check_hold_buffers.read_lef(kit)
            masters.update({master: sizes[master] for master in unknown if master in sizes})
    unknown = [master for master in unknown if master not in masters]
    if unknown:
        sys.exit(f"error: cells not in the LEF files: {' '.join(unknown[:10])}")
    areas = {name: area for name, (area, _) in masters.items()}
    removed = removed_reasons(Path(args.lib_dir) / "removed.txt")
    drivers = clock_drivers(args.def_file, components, output_pins(lefs))

    # the cell check's classes, with clock cells taken out of the logic
    kinds = {}
    for name, master in components.items():
        base, _, flavour = master.partition("_ASAP7_75t_")
        if master in check_cells.MACROS:
            kinds[name] = "macro"
        elif check_cells.PHYSICAL.match(base) and flavour in check_cells.FLAVOURS:
            kinds[name] = PHYSICAL_KINDS[check_cells.PHYSICAL.match(base).group(1)]
        elif master not in approved:
            kinds[name] = "off list"
        elif name in drivers or name.startswith(CLOCK_PREFIXES):
            kinds[name] = "clock"
        else:
            kinds[name] = "logic"
    by_kind = collections.defaultdict(list)
    for name, master in components.items():
        by_kind[kinds[name]].append(master)

    # limits, as the cell and hold-buffer checks count them
    standard = by_kind["logic"] + by_kind["clock"]
    slvt = sum(1 for master in standard if master.endswith("_ASAP7_75t_SL"))
    slvt_pct = 100.0 * slvt / len(standard) if standard else 0.0
    cell_area = 0.0
    for master in components.values():
        area, kind = masters[master]
        if kind[0] == "CORE" and not any(word in check_hold_buffers.PHYSICAL_CLASSES for word in kind[1:]):
            cell_area += area
    hold = [name for name in components if name.startswith("hold")]
    hold_area = sum(areas[components[name]] for name in hold)
    hold_pct = 100.0 * hold_area / cell_area if cell_area else 0.0
    off_list = sorted((name, components[name]) for name in components if kinds[name] == "off list")

    limits = [
        ["instances off the approved list", len(off_list), "0", "pass" if not off_list else "FAIL"],
        ["SLVT share of logic instances (%)", f"{slvt_pct:.2f}", f"at most {check_cells.SLVT_LIMIT_PCT:g}",
         "pass" if slvt_pct <= check_cells.SLVT_LIMIT_PCT else "FAIL"],
        ["hold-buffer share of cell area (%)", f"{hold_pct:.3f}", f"under {check_hold_buffers.LIMIT_PCT:g}",
         "pass" if hold_pct < check_hold_buffers.LIMIT_PCT else "FAIL"],
    ]
    failed = [row[0] for row in limits if row[3] == "FAIL"]

    counts = collections.Counter(components.values())
    clock_counts = collections.Counter(components[name] for name in components if kinds[name] == "clock")
    kind_of = {}
    for name, master in components.items():
        kind_of.setdefault(master, set()).add(kinds[name])

    title = "Cell list and Vt mix"
    text = [title, "=" * len(title), ""]
    text += [f"The layout ``{args.def_file}`` has {len(components)} instances of {len(counts)} masters. "
             "Logic cells are the standard cells other than clock cells, taps, fill and decap. Clock cells "
             "drive a clock net of the layout (tree buffers, SRAM clock buffers and clock gates). Areas are "
             "the cells' LEF sizes in square microns. This page is written by ``scripts/cell_report.py`` "
             "(``make views``).", ""]

    text += ["Limits", "------", ""]
    text += ["The SLVT share counts logic and clock cells together, and the hold-buffer share counts instances "
             "named ``hold*`` against the area of every standard cell but taps, fill and decap, as the cell "
             "and hold-buffer checks do.", ""]
    text += table(["figure", "value", "limit", "result"], limits, right=("value",))
    if off_list:
        text += table(["instance", "master"], off_list[:50])

    text += ["Vt mix", "------", ""]
    for kind, label in (("logic", "Logic cells"), ("clock", "Clock cells")):
        text += [f"{label}:", ""]
        text += table(["Vt", "instances", "share (%)", "area", "area share (%)"],
                      vt_rows(by_kind[kind], masters, areas),
                      right=("instances", "share (%)", "area", "area share (%)"))

    text += ["Physical and macro cells", "------------------------", ""]
    rows = []
    for kind in ("tap", "fill", "decap", "macro"):
        for master, count in sorted(collections.Counter(by_kind[kind]).items()):
            rows.append([kind, master, count, f"{count * areas[master]:.3f}"])
    text += table(["kind", "master", "instances", "area"], rows, right=("instances", "area"))

    text += ["Cells removed from the library", "------------------------------", ""]
    text += [f"The approved library keeps {len(approved)} cells, and {sum(removed.values())} were removed.", ""]
    text += table(["reason", "cells"], sorted(removed.items(), key=lambda item: -item[1]), right=("cells",))

    text += ["Masters", "-------", ""]
    rows = [[master, "/".join(sorted(kind_of[master])), count, clock_counts.get(master, 0),
             f"{count * areas[master]:.3f}"] for master, count in sorted(counts.items())]
    text += table(["master", "kind", "instances", "clock", "area"], rows, right=("instances", "clock", "area"))

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text))
    print(f"FIGURE instances {len(components)}")
    print(f"FIGURE logic_instances {len(by_kind['logic'])}")
    print(f"FIGURE clock_instances {len(by_kind['clock'])}")
    print(f"FIGURE off_list_instances {len(off_list)}")
    print(f"FIGURE slvt_pct {slvt_pct:.2f}")
    print(f"FIGURE hold_buffer_area_pct {hold_pct:.3f}")
    print(f"report: {args.out}")
    for name in failed:
        print(f"limit missed: {name}")
    print("FAIL" if failed else "PASS")
    return not failed


def self_test(args):
    cases = {"off_list.def": "instances off the approved list",
             "slvt_heavy.def": "SLVT share of logic instances",
             "hold_heavy.def": "hold-buffer share of cell area"}
    missed = 0
    with tempfile.TemporaryDirectory(prefix="cell_report_") as scratch:
        for case, limit in cases.items():
            command = [sys.executable, __file__, str(CASES / case), "--out", f"{scratch}/{case}.rst",
                       "--lib-dir", args.lib_dir] + sum((["--lef", lef] for lef in args.lef or []), [])
            run = subprocess.run(command, capture_output=True, text=True)
            expected = run.returncode != 0 and f"limit missed: {limit}" in run.stdout
            missed += not expected
            state = "failed as expected" if expected else "did not fail on its limit"
            print(f"self-test {case}: {state}: {run.stdout.strip().splitlines()[-2:]}")
    print(f"{len(cases) - missed} passed, {missed} failed")
    return missed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/pnr/final.def", help="routed layout")
    parser.add_argument("--out", default="build/views/cell_report.rst")
    parser.add_argument("--lib-dir", default="build/lib", help="folder of approved.txt and removed.txt")
    parser.add_argument("--lef", action="append", help="LEF with cell sizes (default: the library's and the SRAMs)")
    parser.add_argument("--self-test", action="store_true", help="show each limit failing on a bad layout")
    args = parser.parse_args()
    sys.exit(0 if (self_test(args) if args.self_test else report(args)) else 1)


if __name__ == "__main__":
    main()
