#!/usr/bin/env python3
"""Clock arrival at the block's registers, from the folder of a whole sign-off run."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("core_clk", "fabric_clk")
MEAN_TOLERANCE_PS = 0.5
PORT_SKEW = re.compile(r"^([0-9.]+) ns \(at most ([0-9.]+)\), (\S+) at ([0-9.]+), mean ([0-9.]+); "
                       r"0 of (\d+) port registers over$")


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def clock_gates(rows, path):
    gates = set()
    for number, fields in rows:
        if fields[0] != "cell":
            continue
        if len(fields) < 3:
            fail(f"{path}:{number}: cell row with {len(fields)} fields")
        if fields[1].startswith("ICG"):
            gates.update(fields[3:])
    return gates


def read_sinks(path):
    if not path.is_file():
        fail(f"missing {path}")
    rows = []
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("sink", "cell"):
                rows.append((number, fields))
    gates = clock_gates(rows, path)

    arrivals = {clock: [] for clock in CLOCKS}
    left_out = 0
    for number, fields in rows:
        if fields[0] != "sink":
            continue
        if len(fields) != 4:
            fail(f"{path}:{number}: sink row with {len(fields)} fields, expected 4")
        _, clock, pin, value = fields
        try:
            arrival = float(value)
        except ValueError:
            fail(f"{path}:{number}: arrival '{value}' is not a number")
        if not math.isfinite(arrival) or arrival <= 0:
            fail(f"{path}:{number}: arrival {value} at {pin}")
        if clock not in arrivals:
            fail(f"{path}:{number}: unknown clock {clock}")

        # SRAM clock pins and clock gates are not registers
        instance = pin.rsplit("/", 1)[0]
        if "u_macro" in pin or instance in gates:
            left_out += 1
            continue
        arrivals[clock].append(arrival * 1000.0)

    for clock, values in arrivals.items():
        if not values:
            fail(f"{path}: no sink rows of {clock}")
    return arrivals, left_out


def port_spread(report_path, mode):
    if not report_path.is_file():
        fail(f"missing {report_path}")
    report = json.loads(report_path.read_text())
    items = report.get("checks", {}).get("clocks", {}).get("items", [])
    found = {}
    for item in items:
        parts = item.get("name", "").split("/")
        if len(parts) != 4 or parts[0] != "port_skew" or parts[1] != mode:
            continue
        match = PORT_SKEW.match(item.get("text", ""))
        if not match or item.get("status") != "pass":
            fail(f"{report_path}: clocks item {item.get('name')} not read: {item.get('status')} {item.get('text')}")
        spread, limit, pin, _, _, count = match.groups()
        found[(parts[3], parts[2])] = (float(spread) * 1000.0, float(limit) * 1000.0, pin, int(count))
    for corner in CORNERS:
        for clock in CLOCKS:
            if (clock, corner) not in found:
                fail(f"{report_path}: no port_skew/{mode}/{corner}/{clock} item")
    return found


def run_means(report_path, mode):
    if not report_path.is_file():
        fail(f"missing {report_path}")
    figures = json.loads(report_path.read_text()).get("figures", {})
    means = {}
    for corner in CORNERS:
        for clock in CLOCKS:
            key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
            if not isinstance(figures.get(key), (int, float)):
                fail(f"{report_path}: no figure {key}")
            means[(clock, corner)] = figures[key] * 1000.0
    return means


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="folder of a whole sign-off run")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()
    run_mean = run_means(args.run / "report.json", args.mode)

    print("clock       corner  registers  min (ps)  mean (ps)  max (ps)  spread (ps)")
    for corner in CORNERS:
        arrivals, left_out = read_sinks(args.run / "timing" / args.mode / corner / "sta.tsv")
        for clock in CLOCKS:
            values = arrivals[clock]
            low, high = min(values), max(values)
            mean = sum(values) / len(values)

            # the sign-off run takes the same mean for its port budgets, so a difference means the sinks were misread
            if abs(mean - run_mean[(clock, corner)]) > MEAN_TOLERANCE_PS:
                fail(f"{clock} at {corner}: mean {mean:.2f} ps, the run's own {run_mean[(clock, corner)]:.2f} ps")
            print(f"{clock:<11} {corner:<6} {len(values):>10} {low:>9.1f} {mean:>10.1f} {high:>9.1f} {high - low:>12.1f}")
        if left_out:
            print(f"            {corner:<6} {left_out} sink rows of SRAMs or clock gates left out")

    print()
    print("port registers, largest distance from the mean clock arrival")
    spreads = port_spread(args.run / "report.json", args.mode)
    for clock in CLOCKS:
        for corner in CORNERS:
            spread, limit, pin, count = spreads[(clock, corner)]
            print(f"{clock:<11} {corner:<6} {count:>4} registers  {spread:5.1f} ps (limit {limit:.2f} ps)  {pin}")


if __name__ == "__main__":
    main()
