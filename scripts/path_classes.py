#!/usr/bin/env python3
"""Worst paths by class and SRAM timing, from the reports of scripts/worst_paths.tcl."""

import argparse
import os
import re
import sys
import textwrap
from pathlib import Path

TOP_COUNT = 10
SLACK_TOLERANCE_NS = 0.0005
INTERFACES = ("pred", "recon", "desc", "split", "ahb", "scan")
CLASS_ORDER = ("template read to lane", "lane internal", "lane to rank", "rank internal")
SRAM_GROUPS = {
    "read": "rd_out",
    "address": "addr_in, ce_in",
    "write": "wd_in, we_in",
}

PIN_ROW = re.compile(
    r"^\s*(?:(\d+)\s+(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\(([^()]+)\)$"
)
LABEL_ROW = re.compile(r"^\s*(?:-?\d+\.\d+\s+)?(-?\d+\.\d+)\s+(?:[\^v]\s+)?([a-z_][a-z_ ]*(?:\([a-z ]+\))?)$")
TOTAL_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
CLOCK_NOTE = re.compile(r"clock(?:ed by)? (\S+)$")
NOISE = re.compile(r"^(\[(WARNING|INFO) [A-Z]+-\d+\].*|No paths found\.|\s*)$")


class ReportError(Exception):
    pass


def fail(message):
    print(f"error: {message}")
    print("FAIL")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


# report parsing

def parse_path(lines, source):
    path = {"rows": [], "required_rows": []}
    at = 0

    def take(pattern, what):
        nonlocal at
        if at >= len(lines):
            raise ReportError(f"{source}: path ends before {what}")
        match = re.match(pattern, lines[at])
        if not match:
            raise ReportError(f"{source}: expected {what}, read '{lines[at]}'")
        at += 1
        return match

    # a short name carries its description on the same line
    for key, word in (("start", "Startpoint"), ("end", "Endpoint")):
        match = take(rf"^{word}: (\S+)(?: \((.*)\))?$", word)
        path[key] = match.group(1)
        if match.group(2) is None:
            path[key + "_note"] = take(r"^\s+\((.*)\)$", f"{word} description").group(1)
        else:
            path[key + "_note"] = match.group(2)
    path["group"] = take(r"^Path Group: (.+)$", "Path Group").group(1)
    path["type"] = take(r"^Path Type: (max|min)$", "Path Type").group(1)
    take(r"^$", "blank line")
    take(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", "column header")
    take(r"^-+$", "rule")

    section = "arrival"
    for line in lines[at:]:
        pin = PIN_ROW.match(line)
        label = LABEL_ROW.match(line)
        total = TOTAL_ROW.match(line)
        slack = SLACK_ROW.match(line)
        if pin:
            fanout, _, _, delay, time, _, name, cell = pin.groups()
            row = {"driver": fanout is not None, "delay": float(delay), "time": float(time), "pin": name, "cell": cell}
            path["rows" if section == "arrival" else "required_rows"].append(row)
        elif total:
            if total.group(2) == "data arrival time" and section == "arrival":
                path["arrival"] = float(total.group(1))
                section = "required"
            elif total.group(2) == "data required time" and section == "required":
                path["required"] = float(total.group(1))
                section = "summary"
        elif slack:
            path["slack"] = float(slack.group(1))
            section = "done"
        elif label or re.match(r"^-+$", line) or line.strip() == "":
            pass
        else:
            raise ReportError(f"{source}: cannot parse '{line}'")
    for key in ("arrival", "required", "slack"):
        if key not in path:
            raise ReportError(f"{source}: path {path['start']} to {path['end']} has no {key}")

    path["start_port"] = path["start_note"].startswith("input port")
    path["end_port"] = path["end_note"].startswith("output port")
    launch = CLOCK_NOTE.search(path["start_note"])
    capture = CLOCK_NOTE.search(path["end_note"])
    path["launch"] = launch.group(1) if launch else None
    path["capture"] = capture.group(1) if capture else None
    return path


def parse_report(text, source):
    paths = []
    block = None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("Startpoint: "):
            if block is not None:
                raise ReportError(f"{source}:{number}: new path before the slack of the last one")
            block = [line]
            first = number
        elif block is not None:
            block.append(line)
            if SLACK_ROW.match(line):
                paths.append(parse_path(block, f"{source}:{first}"))
                block = None
        elif not NOISE.match(line):
            raise ReportError(f"{source}:{number}: cannot parse '{line}'")
    if block is not None:
        raise ReportError(f"{source}:{first}: path has no slack")
    return paths


def split_data_path(path, sram_masters):
    rows = path["rows"]
    if path["start_port"]:
        starts = [i for i, row in enumerate(rows) if row["pin"] == path["start"] and row["cell"] == "in"]
    else:
        starts = [i for i, row in enumerate(rows) if row["pin"].rpartition("/")[0] == path["start"]]
    if not starts:
        raise ReportError(f"no row of startpoint {path['start']} in its path")
    start = starts[0]
    shares = {"wire": 0.0, "cell": 0.0, "sram": 0.0}
    for row in rows[start + 1:]:
        if not row["driver"]:
            shares["wire"] += row["delay"]
        elif row["cell"] in sram_masters:
            shares["sram"] += row["delay"]
        else:
            shares["cell"] += row["delay"]

    # Each printed delay and time is rounded to 0.1 ps, so the sum may drift by that much per row.
    data = path["arrival"] - rows[start]["time"]
    stages = len(rows) - start
    if abs(sum(shares.values()) - data) > 0.00006 * stages + 0.0002:
        raise ReportError(f"stage delays of {path['start']} to {path['end']} do not add up to its data path")
    path["data"] = data
    path["shares"] = shares


# units and classes

def interface(port):
    prefix = port.split("_")[0]
    if prefix in INTERFACES:
        return prefix + "_"
    return re.sub(r"\[\d+\]$", "", port)


def unit(name):
    parts = name.split(".")
    if parts[0] in ("u_lane_field", "u_rank") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def classify(path):
    if path["launch"] and path["capture"] and path["launch"] != path["capture"]:
        return "crossing"
    if path["start_port"]:
        return f"{interface(path['start'])} ports"
    if path["end_port"]:
        return f"{interface(path['end'])} ports"
    start = unit(path["start"])
    end = unit(path["end"])
    if start == "u_store" and end.startswith("u_lane_field"):
        return "template read to lane"
    if start.startswith("u_lane_field") and end.startswith("u_lane_field"):
        return "lane internal"
    if start.startswith("u_lane_field") and end.startswith("u_rank"):
        return "lane to rank"
    if start.startswith("u_rank") and end.startswith("u_rank"):
        return "rank internal"
    return "other"


def class_rank(name):
    if name in CLASS_ORDER:
        return (CLASS_ORDER.index(name), name)
    if name.endswith(" ports"):
        known = name[:-len(" ports")].rstrip("_")
        return (len(CLASS_ORDER) + 1, str(INTERFACES.index(known)) if known in INTERFACES else name)
    return (len(CLASS_ORDER) + 2 + (name == "other"), name)


def side_name(path, is_start):
    name = path["start"] if is_start else path["end"]
    if path["start_port" if is_start else "end_port"]:
        return interface(name)
    return unit(name)


def describe(path, sram_masters):
    split_data_path(path, sram_masters)
    path["class"] = classify(path)
    path["units"] = (side_name(path, True), side_name(path, False))
    return path


# run folder outputs

def read_table(path, columns):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise ReportError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise ReportError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    return rows


def read_summary(folder):
    summary = {"reference": {}}
    lines = read_text(folder / "summary.tsv").splitlines()
    if not lines or lines[-1] != "end":
        raise ReportError(f"{folder / 'summary.tsv'} is incomplete")
    for line in lines[:-1]:
        key, _, value = line.partition("\t")
        if key == "reference":
            clock, _, pin = value.partition("\t")
            summary["reference"][clock] = pin
        else:
            summary[key] = value
    for key in ("run", "mode", "corner", "worst_max", "worst_min", "registers", "arrival_mean", "arrival_min",
                "arrival_max"):
        if key not in summary:
            raise ReportError(f"{folder / 'summary.tsv'} has no {key}")
    return summary


def read_sram_paths(folder, sram_masters):
    found = {}
    sections = re.split(r"^### sram ", read_text(folder / "sram_paths.rpt"), flags=re.M)
    if sections[0].strip():
        raise ReportError(f"{folder / 'sram_paths.rpt'}: text before the first section")
    for section in sections[1:]:
        heading, _, body = section.partition("\n")
        fields = heading.split()
        if len(fields) != 4 or fields[2] not in SRAM_GROUPS or fields[3] not in ("max", "min"):
            raise ReportError(f"{folder / 'sram_paths.rpt'}: bad section '{heading}'")
        name, master, group, side = fields
        source = f"{folder.name}/sram_paths.rpt {heading}"
        paths = [describe(path, sram_masters) for path in parse_report(body, source)]
        found[(name, group, side)] = min(paths, key=lambda path: path["slack"]) if paths else None
    return found


def read_corner(folder):
    folder = Path(folder)
    summary = read_summary(folder)
    srams = read_table(folder / "sram_clock.tsv", ["sram", "master", "early", "late", "middle"])
    masters = {row["master"] for row in srams}
    reports = {}
    for side, file in (("max", "setup_paths.rpt"), ("min", "hold_paths.rpt")):
        paths = parse_report(read_text(folder / file), f"{folder.name}/{file}")
        reports[side] = sorted((describe(path, masters) for path in paths), key=lambda path: path["slack"])
    sram_paths = read_sram_paths(folder, masters)
    for row in srams:
        for group in SRAM_GROUPS:
            for side in ("max", "min"):
                if (row["sram"], group, side) not in sram_paths:
                    raise ReportError(f"{folder / 'sram_paths.rpt'} has no {group} {side} section for {row['sram']}")
    return {"summary": summary, "srams": srams, "paths": reports, "sram_paths": sram_paths}


def signoff_facts(run, mode, corner):
    facts = run / "timing" / mode / corner / "sta.tsv"
    worst = {}
    nearest = {}
    sinks = []
    for line in read_text(facts).splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "nearest" and len(fields) == 2:
            clock, _, pin = fields[1].partition(",")
            nearest[clock] = pin
        elif fields[0] == "sink" and len(fields) == 4 and fields[1] == "core_clk":
            sinks.append(float(fields[3]))
    if set(worst) != {"max", "min"}:
        raise ReportError(f"{facts} has no worst slack rows")
    return {"worst": worst, "nearest": nearest, "sinks": sinks}


def compare_with_signoff(corner):
    summary = corner["summary"]
    run = Path(summary["run"])
    facts = signoff_facts(run, summary["mode"], summary["corner"])
    problems = []
    checks = []
    for side in ("max", "min"):
        ours = float(summary[f"worst_{side}"])
        theirs = facts["worst"][side]
        checks.append((summary["corner"], side, ours, theirs))
        if abs(ours - theirs) > SLACK_TOLERANCE_NS:
            problems.append(f"{summary['corner']} worst {side} slack {ours:.6f} ns, sign-off {theirs:.6f} ns")
        reported = corner["paths"][side]
        if not reported or abs(reported[0]["slack"] - ours) > 0.00006:
            problems.append(f"{summary['corner']} worst {side} path in the report is not the worst slack {ours:.6f} ns")
    for clock, pin in facts["nearest"].items():
        if summary["reference"].get(clock) != pin:
            problems.append(f"{summary['corner']} port reference of {clock} is {summary['reference'].get(clock)}, "
                            f"sign-off {pin}")
    if facts["sinks"]:
        mean = sum(facts["sinks"]) / len(facts["sinks"])
        if int(summary["registers"]) != len(facts["sinks"]) or abs(float(summary["arrival_mean"]) - mean) > 0.0005:
            problems.append(f"{summary['corner']} register clock arrival: {summary['registers']} registers, mean "
                            f"{summary['arrival_mean']} ns, sign-off {len(facts['sinks'])} and {mean:.6f} ns")
    return checks, problems


# reStructuredText

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def ps(value):
    return "" if value is None else f"{value * 1000:+.1f}"


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) else " "
            lines.append(f"   {'*' if index == 0 else ' '} - {text}")
    return "\n".join(lines) + "\n"


def paragraph(text):
    return textwrap.fill(text, 110, break_long_words=False, break_on_hyphens=False) + "\n"


def literal(name):
    return f"``{name}``"


def class_label(name):
    if name.endswith(" ports"):
        return f"{literal(name[:-len(' ports')])} ports"
    return name


def path_rows(paths):
    ordered = sorted(paths, key=lambda path: (class_rank(path["class"]), path["slack"]))
    rows = []
    for path in ordered:
        shares = path["shares"]
        total = sum(shares.values())
        rows.append([
            class_label(path["class"]), literal(path["start"]), literal(path["end"]),
            " to ".join(literal(name) for name in path["units"]), ps(path["slack"]),
            f"{path['data'] * 1000:.1f}",
            *[f"{100 * shares[key] / total:.0f}" if total > 0 else "" for key in ("wire", "cell", "sram")],
        ])
    return rows


def class_rows(slow, fast):
    names = {path["class"] for path in slow["paths"]["max"] + fast["paths"]["min"]}
    rows = []
    for name in sorted(names, key=class_rank):
        setup = [path["slack"] for path in slow["paths"]["max"] if path["class"] == name]
        hold = [path["slack"] for path in fast["paths"]["min"] if path["class"] == name]
        rows.append([class_label(name), len(setup), ps(min(setup)) if setup else "",
                     len(hold), ps(min(hold)) if hold else ""])
    return rows


def worst_of(corner, sram, groups, side):
    paths = [corner["sram_paths"][(sram, group, side)] for group in groups]
    slacks = [path["slack"] for path in paths if path]
    return min(slacks) if slacks else None


def sram_class_rows(slow, fast):
    rows = []
    for kind, master_name in (("template", "fakeram_256x128"), ("weight", "fakeram_256x64")):
        names = [row["sram"] for row in slow["srams"] if row["master"] == master_name]
        for group in SRAM_GROUPS:
            label = f"{kind} {'read' if group == 'read' else 'write'}"
            cells = [label, SRAM_GROUPS[group]]
            for corner, side in ((slow, "max"), (fast, "min")):
                candidates = [(corner["sram_paths"][(name, group, side)], name) for name in names]
                candidates = [(path["slack"], name) for path, name in candidates if path]
                if candidates:
                    slack, name = min(candidates)
                    cells += [ps(slack), literal(name)]
                else:
                    cells += ["no path", ""]
            rows.append(cells)
    return rows


def sram_rows(slow, fast, mean):
    fast_clock = {row["sram"]: float(row["middle"]) for row in fast["srams"]}
    rows = []
    for row in sorted(slow["srams"], key=lambda row: (row["master"] != "fakeram_256x128", natural(row["sram"]))):
        name = row["sram"]
        arrival = float(row["middle"])
        into = ("address", "write")
        rows.append([
            literal(name), f"{arrival * 1000:.1f}", f"{fast_clock[name] * 1000:.1f}" if name in fast_clock else "",
            f"{(mean - arrival) * 1000:+.1f}",
            ps(worst_of(slow, name, ["read"], "max")), ps(worst_of(fast, name, ["read"], "min")),
            ps(worst_of(slow, name, into, "max")), ps(worst_of(fast, name, into, "min")),
        ])
    return rows


def checkout_folder(run):
    # the run's folder as seen from the checkout that make runs in (the working folder), also where build/
    # is a link to another disk
    root = Path.cwd()
    real = Path(os.path.realpath(run))
    for base in (root / "build", root):
        try:
            return str(Path(base.name if base != root else "") / real.relative_to(os.path.realpath(base)))
        except ValueError:
            continue
    raise ReportError(f"{run} lies outside the checkout and its build folder")


def config_name(config):
    # the run's name in a sign-off configuration: its name key, else the file's stem
    import tomllib
    try:
        with open(config, "rb") as handle:
            return tomllib.load(handle).get("name", Path(config).stem)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"cannot read the configuration {config}: {error}")


def write_document(slow, fast, checks, output, record, config):
    run = Path(slow["summary"]["run"])
    mode = slow["summary"]["mode"]
    slow_name = slow["summary"]["corner"]
    fast_name = fast["summary"]["corner"]
    mean = float(slow["summary"]["arrival_mean"])
    if config_name(config) != run.name:
        raise ReportError(f"{config} names the run {config_name(config)}, not {run.name}")
    out = [f".. generated by scripts/path_classes.py from sign-off record {record}, the whole run of "
           f"{config} in {checkout_folder(run)}\n"]
    out.append("Worst paths and SRAM timing\n===========================\n")
    out.append(paragraph(
        f"The tables below come from the {mode} mode of sign-off record {record} (configuration "
        f"{literal(config)}), timed again with its "
        f"own libraries, parasitics and constraints. Setup is taken at {slow_name} and hold at {fast_name}. "
        "Slacks and delays are in ps."
    ))

    out.append("Agreement with the sign-off run\n-------------------------------\n")
    out.append(paragraph(
        "Every worst slack below agrees with the sign-off run within 0.5 ps, and so do the port reference "
        "registers and the mean register clock arrival."
    ))
    out.append(table("Worst slack", ["corner", "check", "this run", "sign-off"],
                     [[corner, "setup" if side == "max" else "hold", ps(ours), ps(theirs)]
                      for corner, side, ours, theirs in checks]))
    out.append(paragraph(
        "The clock arrival of a register is the middle of its early and late arrival. Only the rising-edge "
        "registers of ``core_clk`` are counted, without SRAMs and clock gates."
    ))
    arrival_rows = []
    for corner in (slow, fast):
        summary = corner["summary"]
        figures = [f"{float(summary[key]) * 1000:.1f}" for key in ("arrival_mean", "arrival_min", "arrival_max")]
        arrival_rows.append([summary["corner"], summary["registers"], *figures])
    out.append(table("Register clock arrival of core_clk", ["corner", "registers", "mean", "minimum", "maximum"],
                     arrival_rows))

    out.append("Worst paths\n-----------\n")
    out.append(paragraph(
        "A unit is the instance path prefix of a register or SRAM, and a port is named by its interface prefix. "
        "Paths between ``core_clk`` and ``fabric_clk`` are crossings, and paths with a port count on that "
        "port's interface. Of the rest, template read to lane paths start in ``u_store`` and end in "
        "``u_lane_field``, lane paths stay in ``u_lane_field``, lane to rank paths end in ``u_rank``, and rank "
        "paths stay in ``u_rank``."
    ))
    out.append(paragraph(
        "The data path runs from the launching clock pin (or the input port) to the endpoint. Its delay is "
        "split into wire (net delay at input pins), cells, and the clock-to-output arc of an SRAM, in percent."
    ))
    header = ["class", "start", "end", "units", "slack", "data path", "wire %", "cell %", "SRAM %"]
    widths = [12, 30, 30, 16, 6, 6, 5, 5, 5]
    out.append(table(f"Ten worst setup paths ({mode}, {slow_name})", header,
                     path_rows(slow["paths"]["max"][:TOP_COUNT]), widths))
    out.append(table(f"Ten worst hold paths ({mode}, {fast_name})", header,
                     path_rows(fast["paths"]["min"][:TOP_COUNT]), widths))
    out.append(paragraph(
        f"The classes of all reported paths ({slow['summary']['path_count']} worst endpoints per path group) "
        "are counted below."
    ))
    out.append(table("Paths by class", ["class", f"setup paths ({slow_name})", "worst setup",
                                        f"hold paths ({fast_name})", "worst hold"], class_rows(slow, fast)))

    out.append("SRAMs\n-----\n")
    out.append(paragraph(
        "Read paths leave ``rd_out``. The write rows cover the address and chip enable, which reads use as well, "
        "and the write data and write enable. Neither macro has a write mask."
    ))
    out.append(table("Worst slack out of and into each SRAM class",
                     ["class", "pins", f"setup ({slow_name})", "SRAM", f"hold ({fast_name})", "SRAM"],
                     sram_class_rows(slow, fast)))
    out.append(paragraph(
        f"The lead of an SRAM is the mean register clock arrival at {slow_name} ({mean * 1000:.1f} ps) minus "
        "its own clock arrival. Into-SRAM slack is the worst over the address, chip enable, write data and "
        "write enable pins."
    ))
    out.append(table("Clock and slack of each SRAM",
                     ["SRAM", f"clock {slow_name}", f"clock {fast_name}", f"lead {slow_name}",
                      f"read setup {slow_name}", f"read hold {fast_name}", f"into setup {slow_name}",
                      f"into hold {fast_name}"],
                     sram_rows(slow, fast, mean), [34, 7, 7, 7, 7, 7, 7, 7]))
    Path(output).write_text("\n".join(out))


# self-test

def self_test(folder):
    folder = Path(folder)
    masters = {row["master"] for row in read_table(folder / "sram_clock.tsv", ["sram", "master", "early", "late",
                                                                                  "middle"])}
    paths = [describe(path, masters) for path in parse_report(read_text(folder / "two_paths.rpt"), "two_paths.rpt")]
    expected = read_table(folder / "expected.tsv", ["start", "end", "class", "units", "slack", "data", "wire",
                                                    "cell", "sram"])
    if len(paths) != len(expected):
        raise ReportError(f"parsed {len(paths)} paths, expected {len(expected)}")
    for path, want in zip(paths, expected):
        got = {"start": path["start"], "end": path["end"], "class": path["class"],
               "units": " to ".join(path["units"])}
        for key, value in got.items():
            if value != want[key]:
                raise ReportError(f"{key} of path {path['start']} is '{value}', expected '{want[key]}'")
        numbers = {"slack": path["slack"], "data": path["data"], **path["shares"]}
        for key, value in numbers.items():
            if abs(value - float(want[key])) > 0.00005:
                raise ReportError(f"{key} of path {path['start']} is {value:.4f}, expected {want[key]}")
    print(f"self-test: {len(paths)} paths parsed as expected from {folder}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", help="worst_paths.tcl output of the setup corner")
    parser.add_argument("--fast", help="worst_paths.tcl output of the hold corner")
    parser.add_argument("--output", help="reStructuredText file to write")
    parser.add_argument("--record", type=int, help="number of the sign-off record that the run made")
    parser.add_argument("--config", help="sign-off configuration of the run, as given to the sign-off command")
    parser.add_argument("--self-test", nargs="?", const=str(Path(__file__).resolve().parent.parent / "tests" /
                                                             "cases" / "path_classes"),
                        metavar="FOLDER", help="check the parser on a hand-cut report")
    args = parser.parse_args()

    try:
        if args.self_test:
            self_test(args.self_test)
            print("PASS")
            return
        if not (args.slow and args.fast and args.output and args.record and args.config):
            fail("give --slow, --fast, --output, --record and --config, or --self-test")
        slow = read_corner(args.slow)
        fast = read_corner(args.fast)
        if os.path.realpath(slow["summary"]["run"]) != os.path.realpath(fast["summary"]["run"]):
            fail(f"{args.slow} and {args.fast} come from different sign-off runs")
        if slow["summary"]["mode"] != fast["summary"]["mode"]:
            fail(f"{args.slow} and {args.fast} time different modes")
        checks = []
        problems = []
        for corner in (slow, fast):
            corner_checks, corner_problems = compare_with_signoff(corner)
            checks += corner_checks
            problems += corner_problems
        for problem in problems:
            print(f"error: {problem}")
        if problems:
            print("FAIL")
            sys.exit(1)
        write_document(slow, fast, checks, args.output, args.record, args.config)
    except ReportError as error:
        fail(str(error))
    print(f"wrote {args.output}")
    print("PASS")


if __name__ == "__main__":
    main()
