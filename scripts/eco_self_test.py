#!/usr/bin/env python3
"""Feed each stop of the metal-only stage a bad input through its own script, and a good one beside it.

A bad case passes only when its script exits non-zero with the stop's own message, so a crash, a missing
tool or a time-out never counts as a stop that fired.
"""

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

TIMEOUT_S = 600


def run(command, environment=None, log=None):
    """Exit code and combined output of a command, or None for a command that could not run."""
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S,
                              env=None if environment is None else environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        text = f"{error}\n"
        code = None
    else:
        text = done.stdout + done.stderr
        code = done.returncode
    if log:
        Path(log).write_text(text)
    return code, text


class Cases:
    def __init__(self):
        self.outcomes = []

    def expect(self, case, code, text, must_fail, message):
        if code is None:
            verdict, ok = "could not run", False
        elif must_fail:
            ok = code != 0 and message in text
            verdict = "stopped as expected" if ok else (
                f"exit {code} without '{message}'" if code != 0 else "PASSED, so the stop misses it")
        else:
            ok = code == 0 and message in text
            verdict = "passed as expected" if ok else f"exit {code}, expected a pass with '{message}'"
        line = next((line for line in text.splitlines() if message in line), "")
        print(f"self-test {case}: {verdict}" + (f": {line.strip()}" if ok and line else ""))
        self.outcomes.append(ok)


def route_cases(cases, args, work):
    folder = work / "route"
    folder.mkdir()
    shutil.copy(args.cases / "route_touched_nets.txt", folder / "touched_nets.txt")
    command = shlex.split(args.pnr) + ["flow/eco_metal_route.tcl"]

    def session(report, name):
        environment = dict(os.environ, ECO_METAL_DIR=str(folder), ECO_METAL_CHECK_REPORT=str(report))
        return run(command, environment, folder / f"{name}.log")

    code, text = session(args.cases / "drc_held.rpt", "held")
    cases.expect("router report with violations between held wires only", code, text, False,
                 "0 router violations on touched nets, 2 between held wires")
    code, text = session(args.cases / "drc_touched.rpt", "touched")
    cases.expect("router report with a short on a touched bus bit", code, text, True,
                 "1 router violations on touched nets")
    missing = folder / "missing.rpt"
    code, text = session(missing, "missing")
    cases.expect("router report that is missing", code, text, True, str(missing))


def splice_cases(cases, args, work):
    folder = work / "splice"
    folder.mkdir()

    def splice(patched, name):
        command = [sys.executable, "scripts/eco_splice.py", str(patched), str(args.cases / "scratch.def"),
                   str(args.cases / "touched_nets.txt"), str(folder / f"{name}.def"),
                   "--release", str(args.cases / "release.def")]
        return run(command, log=folder / f"{name}.log")

    code, text = splice(args.cases / "patched.def", "good")
    cases.expect("splice of a patched layout with the release cells", code, text, False, "2 nets spliced")
    for name, message in (("added", "cell count changed from 5 to 6"), ("removed", "cell count changed from 5 to 4"),
                          ("moved", "1 cells moved: u_read"), ("resized", "1 cells resized: u_read")):
        code, text = splice(args.cases / f"patched_cell_{name}.def", name)
        cases.expect(f"splice of a patched layout with one cell {name}", code, text, True, message)


def design_cases(cases, args, work):
    folder = work / "design"
    copy = folder / "src"
    copy.mkdir(parents=True)
    shutil.copytree("rtl", copy / "rtl")
    shutil.copytree("tb", copy / "tb")
    defines = json.loads(Path(args.design).read_text()).get("defines") or {}
    if not defines:
        print(f"self-test: error: {args.design} sets no define to override")
        cases.outcomes.append(False)
        return
    name = "GPM_REVISION" if "GPM_REVISION" in defines else next(iter(defines))

    def design(overrides, label):
        path = folder / f"{label}.json"
        path.write_text(json.dumps(overrides) + "\n")
        command = [sys.executable, "scripts/eco_design.py", "--design", str(args.design), "--copy", str(copy),
                   "--defines", str(path), "--out", str(folder / f"design_{label}.json")]
        return run(command, log=folder / f"{label}.log")

    changed = str(int(defines[name]) + 1) if defines[name].isdigit() else defines[name] + "1"
    code, text = design({name: changed}, "changed")
    cases.expect(f"define override {name} = {changed}", code, text, False, f"{name} = {changed}")
    code, text = design(dict(defines), "unchanged")
    cases.expect("define overrides equal to the product's, with the RTL unpatched", code, text, True,
                 "leaves the RTL and its defines as they are")
    code, text = design({name + "X": changed}, "misspelt")
    cases.expect(f"define override of {name}X, which the product does not set", code, text, True,
                 f"sets no define {name}X")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs a layout script")
    parser.add_argument("--cases", type=Path, default=Path("tests/cases/eco_metal"))
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="the product's design description")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()

    shutil.rmtree(args.work, ignore_errors=True)
    args.work.mkdir(parents=True)
    cases = Cases()
    route_cases(cases, args, args.work)
    splice_cases(cases, args, args.work)
    design_cases(cases, args, args.work)
    failed = cases.outcomes.count(False)
    print(f"{len(cases.outcomes) - failed} passed, {failed} failed")
    return 0 if cases.outcomes and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
