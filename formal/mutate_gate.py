#!/usr/bin/env python3
"""Copy the RTL with one stage clock gate of the rank unit made faulty."""

import argparse
import pathlib
import re
import shutil
import sys

GATE_FILE = "gpm_clock_gate.sv"
ENABLE_LINE = "assign enable = en | ~rst_n;"

# enable term of each fault, as the mutant list words it
FAULTS = {
    "reset-low": "en | ~1'b0",
    "reset-term-high": "en | 1'b1",
    "reset-high": "en | ~1'b1",
    "enable-low": "1'b0 | ~rst_n",
}


def fail(message):
    print(f"mutate_gate: {message}", file=sys.stderr)
    sys.exit(1)


def faulty_gate(text, fault):
    if text.count(ENABLE_LINE) != 1:
        fail(f"{GATE_FILE} no longer holds '{ENABLE_LINE}' exactly once")
    text = text.replace(ENABLE_LINE, f"assign enable = FAULTY ? ({FAULTS[fault]}) : (en | ~rst_n);")
    text, count = re.subn(r"module\s+gpm_clock_gate\s*\(", "module gpm_clock_gate_fault #(\n  parameter bit FAULTY = 1'b0\n) (", text)
    if count != 1:
        fail(f"no module header in {GATE_FILE}")
    return text


def faulty_stage(text, module, stage):
    start = text.find("begin : g_stage")
    if start < 0:
        fail(f"{module} has no g_stage loop")
    position = text.find("gpm_clock_gate u_gate (", start)
    if position < 0:
        fail(f"{module} has no u_gate in its g_stage loop")
    replacement = f"gpm_clock_gate_fault #(.FAULTY (s == {stage})) u_gate ("
    return text[:position] + replacement + text[position + len("gpm_clock_gate u_gate ("):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--module", required=True, choices=("gpm_sort16", "gpm_merge32"))
    parser.add_argument("--stage", required=True, type=int)
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    arguments = parser.parse_args()

    sources = sorted(arguments.rtl.glob("*.sv"))
    if not sources:
        fail(f"no sources in {arguments.rtl}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    for source in sources:
        shutil.copyfile(source, arguments.out / source.name)

    gate = (arguments.rtl / GATE_FILE).read_text()
    (arguments.out / "gpm_clock_gate_fault.sv").write_text(faulty_gate(gate, arguments.fault))

    target = arguments.out / f"{arguments.module}.sv"
    target.write_text(faulty_stage(target.read_text(), arguments.module, arguments.stage))
    print(f"{arguments.out}: {arguments.module} g_stage[{arguments.stage}].u_gate {arguments.fault}")


if __name__ == "__main__":
    main()
