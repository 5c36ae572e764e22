#!/usr/bin/env python3
"""Count the core_clk setup endpoints of scripts/endpoint_classes.tcl by class, with their worst slack."""

import argparse
import re
import sys

PORT_INTERFACES = ("pred", "recon", "desc", "split", "ahb", "scan")
CLASS_ORDER = (
    ["lane blend", "lane cost tree", "lane, other", "rank"]
    + [f"port {name}" for name in PORT_INTERFACES]
    + ["SRAM in", "SRAM out", "crossing", "other"]
)
SRAM = re.compile(r"\.u_macro/")
BIT = re.compile(r"\[\d+\]")


def fail(message):
    print(f"error: {message}")
    print("FAIL")
    sys.exit(1)


def port_interface(name):
    prefix = name.split("_")[0]
    return f"port {prefix}" if prefix in PORT_INTERFACES else None


def is_port(name):
    return "/" not in name


def classify(start, end, start_clock, end_clock):
    if start_clock != end_clock and start_clock != "none":
        return "crossing"
    if is_port(start):
        return port_interface(start) or "other"
    if is_port(end):
        return port_interface(end) or "other"
    if SRAM.search(end):
        return "SRAM in"
    if SRAM.search(start):
        return "SRAM out"
    if start.startswith("u_lane_field") and end.startswith("u_lane_field"):
        if "blend_sum" in end:
            return "lane blend"
        if "tree_sum" in end:
            return "lane cost tree"
        return "lane, other"
    if start.startswith("u_rank") or end.startswith("u_rank"):
        return "rank"
    return "other"


def register(pin):
    """Instance name without bit index and pin, so that a bus counts as one row of the register list."""
    instance = pin.rsplit("/", 1)[0]
    return BIT.sub("[*]", re.sub(r"\$_\w+$", "", instance))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="file written by scripts/endpoint_classes.tcl")
    parser.add_argument("--fail-below-ps", type=float, default=None,
                        help="fail when an endpoint of a class is below this slack")
    parser.add_argument("--registers", type=int, default=3, help="worst registers listed per class")
    args = parser.parse_args()

    try:
        lines = open(args.endpoints).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.endpoints}: {error.strerror}")
    if len(lines) < 3 or not lines[0].startswith("# run ") or lines[1].split("\t")[0] != "slack_ps":
        fail(f"{args.endpoints}: not an endpoint list")
    if lines[-1] != "end":
        fail(f"{args.endpoints}: the list does not end with 'end', so it is cut short")

    header = lines[0]
    period = re.search(r"period (\S+) ps bound (\S+) ps", header)
    if not period:
        fail(f"{args.endpoints}: no period and bound in '{header}'")
    classes = {}
    for number, line in enumerate(lines[2:-1], start=3):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{args.endpoints}:{number}: expected 5 fields, read '{line}'")
        try:
            slack = float(fields[0])
        except ValueError:
            fail(f"{args.endpoints}:{number}: slack '{fields[0]}' is not a number")
        name = classify(fields[2], fields[1], fields[3], fields[4])
        entry = classes.setdefault(name, {"count": 0, "failing": 0, "worst": None, "registers": {}})
        entry["count"] += 1
        entry["failing"] += slack < 0
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, fields[2], fields[1])
        key = register(fields[1])
        entry["registers"][key] = min(slack, entry["registers"].get(key, slack))

    print(f"core_clk setup endpoints below {period.group(2)} ps at a period of {period.group(1)} ps "
          f"({header[2:]})")
    print()
    print(f"{'class':<16} {'endpoints':>9} {'below 0':>8} {'worst ps':>9}  worst path")
    failed = []
    for name in CLASS_ORDER:
        entry = classes.get(name)
        if not entry:
            print(f"{name:<16} {0:>9} {0:>8} {'':>9}")
            continue
        slack, start, end = entry["worst"]
        print(f"{name:<16} {entry['count']:>9} {entry['failing']:>8} {slack:>9.1f}  {start} -> {end}")
        for register_name, worst in sorted(entry["registers"].items(), key=lambda item: item[1])[:args.registers]:
            print(f"{'':<16} {'':>9} {'':>8} {worst:>9.1f}  {register_name}")
        if args.fail_below_ps is not None and slack < args.fail_below_ps:
            failed.append(name)
    total = sum(entry["count"] for entry in classes.values())
    print(f"{'total':<16} {total:>9} {sum(entry['failing'] for entry in classes.values()):>8}")
    if failed:
        print(f"FAIL: below {args.fail_below_ps} ps in {', '.join(failed)}")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
