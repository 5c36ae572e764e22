#!/usr/bin/env python3
"""Copy the RTL with one lane of the lane field made faulty (a register output stuck, one read inverted in the
next value of a register, or its pipeline gate), or with only some lanes kept in the field."""

import argparse
import pathlib
import re
import shutil
import sys

from mutate_gate import FAULTS, GATE_FILE, faulty_gate

LANE_FILE = "gpm_lane.sv"
FIELD_FILE = "gpm_lane_field.sv"
LANE_INSTANCE = "gpm_lane #("


def fail(message):
    print(f"mutate_lane: {message}", file=sys.stderr)
    sys.exit(1)


def lane_module(text):
    text, count = re.subn(r"module\s+gpm_lane\s*#\(", "module gpm_lane_fault #(\n  parameter bit FAULTY = 1'b0,", text)
    if count != 1:
        fail(f"no parameterized module header in {LANE_FILE}")
    return text


def stuck_register(text, register, bit, value):
    declaration = re.search(rf"^(\s*logic\s*(?:\[(\d+):0\])?\s+){register};\s*$", text, re.MULTILINE)
    if not declaration:
        fail(f"{LANE_FILE} declares no register {register}")
    width = int(declaration.group(2)) + 1 if declaration.group(2) else 1
    if not 0 <= bit < width:
        fail(f"{register} has no bit {bit}")

    text, count = re.subn(rf"^(\s*){register}(\s*)<=", rf"\1{register}_register\2<=", text, flags=re.MULTILINE)
    if count == 0:
        fail(f"{register} is never assigned with <= in {LANE_FILE}")

    # every reader, the register's own next value included, sees the stuck bit
    mask = f"{width}'d{1 << bit}"
    forced = f"{register}_register | {mask}" if value else f"{register}_register & ~{mask}"
    added = (f"{declaration.group(1)}{register}_register;\n\n"
             f"  assign {register} = FAULTY ? ({forced}) : {register}_register;\n")
    return text[:declaration.end()] + "\n" + added + text[declaration.end():]


def inverted_read(text, register, read):
    if not re.search(rf"^\s*logic\s+{read};\s*$", text, re.MULTILINE):
        fail(f"{LANE_FILE} declares no one-bit signal {read}")
    assignments = [match for match in re.finditer(rf"^(\s*{register}\s*<=)([^;]*);", text, re.MULTILINE)
                   if re.search(rf"\b{read}\b", match.group(2))]
    if len(assignments) != 1:
        fail(f"{LANE_FILE} does not read {read} in exactly one assignment of {register}")
    match = assignments[0]
    expression, count = re.subn(rf"\b{read}\b", f"(FAULTY ? ~{read} : {read})", match.group(2))
    if count != 1:
        fail(f"{read} is read {count} times in the next value of {register}")
    return text[:match.start(2)] + expression + text[match.end(2):]


def faulty_pipe_gate(text, gate):
    old = f"gpm_clock_gate {gate} ("
    if text.count(old) != 1:
        fail(f"{LANE_FILE} does not instantiate '{old}' exactly once")
    return text.replace(old, f"gpm_clock_gate_fault #(.FAULTY (FAULTY)) {gate} (")


def faulty_field(text, lane):
    if text.count(LANE_INSTANCE) != 1:
        fail(f"{FIELD_FILE} does not instantiate gpm_lane exactly once")
    return text.replace(LANE_INSTANCE, f"gpm_lane_fault #(\n      .FAULTY      (l == {lane}),")


def kept_lanes(text, lanes):
    start = text.find("gpm_lane_fault #(")
    end = text.find(");", start)
    if start < 0 or end < 0:
        fail(f"no gpm_lane instance in {FIELD_FILE}")
    end += len(");")
    condition = " || ".join(f"l == {lane}" for lane in lanes)
    instance = text[start:end].replace("\n", "\n  ")
    replacement = (f"if ({condition}) begin : g_kept\n      {instance}\n    end else begin : g_cut\n"
                   "      assign lane_word[l] = '0;\n"
                   "      assign lane_cost_valid[l] = 1'b0;\n"
                   "      assign grp_cost[17*l +: 17] = '0;\n"
                   "    end")
    return text[:start] + replacement + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--lane", required=True, type=int)
    parser.add_argument("--keep", type=lambda text: [int(lane) for lane in text.split(",")],
                        help="lanes left in the field, the others cut out (comma separated)")
    target = parser.add_mutually_exclusive_group()
    target.add_argument("--register", help="register whose output is stuck, or whose next value reads --invert")
    target.add_argument("--gate", help="clock gate instance of the lane")
    parser.add_argument("--bit", default=0, type=int)
    change = parser.add_mutually_exclusive_group()
    change.add_argument("--value", choices=(0, 1), type=int, help="stuck value of a register bit")
    change.add_argument("--invert", help="one-bit signal read inverted in the next value of --register")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="fault of a clock gate")
    arguments = parser.parse_args()
    if arguments.register and arguments.value is None and arguments.invert is None:
        fail("--register needs --value or --invert")
    if arguments.gate and arguments.fault is None:
        fail("--gate needs --fault")

    sources = sorted(arguments.rtl.glob("*.sv"))
    if not sources:
        fail(f"no sources in {arguments.rtl}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    for source in sources:
        shutil.copyfile(source, arguments.out / source.name)

    lane = lane_module((arguments.rtl / LANE_FILE).read_text())
    change = "unchanged"
    if arguments.register and arguments.invert:
        lane = inverted_read(lane, arguments.register, arguments.invert)
        change = f"{arguments.invert} inverted in the next value of {arguments.register}"
    elif arguments.register:
        lane = stuck_register(lane, arguments.register, arguments.bit, arguments.value)
        change = f"{arguments.register}[{arguments.bit}] stuck at {arguments.value}"
    elif arguments.gate:
        gate = (arguments.rtl / GATE_FILE).read_text()
        (arguments.out / "gpm_clock_gate_fault.sv").write_text(faulty_gate(gate, arguments.fault))
        lane = faulty_pipe_gate(lane, arguments.gate)
        change = f"{arguments.gate} {arguments.fault}"
    (arguments.out / "gpm_lane_fault.sv").write_text(lane)

    field = arguments.out / FIELD_FILE
    text = faulty_field(field.read_text(), arguments.lane)
    if arguments.keep:
        if arguments.lane not in arguments.keep:
            fail(f"lane {arguments.lane} is not kept")
        text = kept_lanes(text, arguments.keep)
        print(f"{arguments.out}: lanes {arguments.keep} kept")
    field.write_text(text)
    print(f"{arguments.out}: g_lane[{arguments.lane}].u_lane {change}")


if __name__ == "__main__":
    main()
