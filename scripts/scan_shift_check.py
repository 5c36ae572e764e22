#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
OPTIONS = ROOT / "tools" / "sim_gate.f"
FIX_FAKERAM = ROOT / "sim" / "fix_fakeram.sh"
PORT_BITS = 16
VT_SUFFIXES = ("L", "SL")


def fail(message):
    print(f"error: {message}")
    print("FAIL")
    sys.exit(1)


def read_chains(path):
    # chain INDEX clock CLOCK length N in PORT out PORT, then flop INDEX POSITION INSTANCE MASTER
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]",
                              " ".join(words))
        if header:
            current = int(header.group(1))
            if current in chains:
                fail(f"{path}:{number}: chain {current} given twice")
            chains[current] = {"length": int(header.group(3)), "names": [],
                               "in": int(header.group(4)), "out": int(header.group(5))}
            continue
        if (len(words) == 5 and words[0] == "flop" and words[1].isdigit() and words[2].isdigit()
                and current is not None and int(words[1]) == current
                and int(words[2]) == len(chains[current]["names"])):
            chains[current]["names"].append(words[3])
            continue
        fail(f"{path}:{number}: unparsed line: {line.strip()}")
    for index, chain in sorted(chains.items()):
        if chain["length"] != len(chain["names"]) or chain["length"] == 0:
            fail(f"{path}: chain {index} says length {chain['length']} but lists {len(chain['names'])} flops")
    return chains


def plain(name):
    return name.replace("\\", "").strip()


def read_instances(text):
    # instance name -> (cell, start of its statement)
    text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)
    instances = {}
    pattern = re.compile(r"(?m)^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
    for match in pattern.finditer(text):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[plain(match.group(2))] = (match.group(1), match.start())
    return instances


def cut_scan_input(text, instances, name):
    # leave the flop's SI pin open, so the chain breaks there
    start = instances[name][1]
    end = text.index(";", start)
    statement = text[start:end]
    match = re.search(r"\.SI\s*\(", statement)
    if not match:
        fail(f"no SI pin on {name}")
    depth = 1
    position = match.end()
    while depth:
        if statement[position] == "(":
            depth += 1
        elif statement[position] == ")":
            depth -= 1
        position += 1
    statement = statement[:match.end()] + ")" + statement[position:]
    return text[:start] + statement + text[end:]


def write_models(folder):
    # the kit ships RVT models only, so the LVT and SLVT cells get renamed copies
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]
    if len(sources) < 6 or not all(source.is_file() for source in sources):
        fail(f"cell models missing under {kit}")
    folder.mkdir(parents=True, exist_ok=True)
    models = list(sources)
    for suffix in VT_SUFFIXES:
        for source in sources:
            target = folder / f"{source.stem}_{suffix}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", source.read_text()))
            models.append(target)
    if subprocess.run(["sh", str(FIX_FAKERAM), str(folder)]).returncode != 0:
        fail("can't prepare the SRAM models")
    models += [folder / "fakeram_256x128.v", folder / "fakeram_256x64.v"]
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/pnr/final.v")
    parser.add_argument("--chains", default="build/pnr/scan_chains.txt")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--margin", type=int, default=64, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--cut-chain", type=int, help="run on a copy with one SI of this chain left open")
    args = parser.parse_args()

    simulator = os.environ.get("SIM", "")
    if not simulator:
        fail("SIM is not set; run through make, which takes the simulator command from tools/")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    for path in (args.netlist, args.chains, BENCH, OPTIONS, FIX_FAKERAM):
        if not Path(path).is_file():
            fail(f"missing {path}")

    chains = read_chains(args.chains)
    if sorted(chains) != list(range(PORT_BITS)):
        fail(f"chains {sorted(chains)} given, expected 0 to {PORT_BITS - 1}")
    for side in ("in", "out"):
        if sorted(chain[side] for chain in chains.values()) != list(range(PORT_BITS)):
            fail(f"every scan_{side} bit must start or end exactly one chain")

    # every listed flop must be a scan cell of the netlist
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    instances = read_instances(text)
    if not instances:
        fail(f"no instances read from {args.netlist}")
    listed = set()
    for index, chain in sorted(chains.items()):
        # repair may resize a flop after stitching, so the listed master can be out of date
        for name in chain["names"]:
            key = plain(name)
            if key not in instances:
                fail(f"chain {index}: {name} is not in {args.netlist}")
            if not instances[key][0].startswith("SDF"):
                fail(f"chain {index}: {name} is a {instances[key][0]}, not a scan flop")
            if key in listed:
                fail(f"chain {index}: {name} is listed twice")
            listed.add(key)
    # spare flops stay off the chains, and make check-spares holds them to that
    unlisted = sorted(name for name, (cell, _) in instances.items()
                      if cell.startswith("SDF") and name not in listed and not name.startswith("spare_"))
    spare_flops = sum(1 for name, (cell, _) in instances.items() if cell.startswith("SDF") and name.startswith("spare_"))
    plain_flops = sum(cell.startswith("DFF") for cell, _ in instances.values())

    netlist = Path(args.netlist)
    if args.cut_chain is not None:
        if args.cut_chain not in chains:
            fail(f"no chain {args.cut_chain} to cut")
        names = chains[args.cut_chain]["names"]
        victim = plain(names[len(names) // 2])
        netlist = work / "netlist_cut.v"
        netlist.write_text(cut_scan_input(text, instances, victim))
        print(f"cut: SI of {victim} (chain {args.cut_chain}) left open in {netlist}")

    # one random sequence per chain, so that crossed chains show too
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(PORT_BITS)]
    pattern_file = work / "pattern.hex"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            word = sum(pattern[bit][cycle] << bit for bit in range(PORT_BITS))
            handle.write(f"{word:04x}\n")

    models = write_models(work / "models")
    record_file = work / "record.txt"
    if record_file.exists():
        record_file.unlink()
    command = shlex.split(simulator) + ["-f", str(OPTIONS)]
    for model in models:
        command += ["-v", str(model)]
    command += [str(netlist), str(BENCH)]
    command += [f"+pattern={pattern_file}", f"+record={record_file}", f"+cycles={cycles}"]
    (work / "sim.cmd").write_text(shlex.join(command) + "\n")
    print(f"simulating {cycles} shift cycles, log in {work / 'sim.log'}")
    with open(work / "sim.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"simulation still running after {args.timeout} s")
        except OSError as error:
            fail(f"can't start the simulator: {error}")
    if result.returncode != 0:
        fail(f"simulation exited with {result.returncode}, see {work / 'sim.log'}")

    lines = record_file.read_text().split("\n") if record_file.exists() else []
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) != cycles:
        fail(f"{record_file} holds {len(lines)} samples, expected {cycles}")
    for number, line in enumerate(lines, 1):
        if not re.fullmatch(r"[01xzXZ]{%d}" % PORT_BITS, line):
            fail(f"{record_file}:{number}: unparsed line: {line}")
    observed = ["".join(line[PORT_BITS - 1 - bit] for line in lines).lower() for bit in range(PORT_BITS)]
    driven = ["".join(map(str, bits)) for bits in pattern]
    flipped = [bits.translate(str.maketrans("01", "10")) for bits in driven]

    # the chain's scan_out at cycle t carries its scan_in of cycle t - L, inverted once per inverting stage
    failing = 0
    checked = 0
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        seen = observed[chain["out"]][length:]
        straight = driven[chain["in"]][:cycles - length]
        inverted = flipped[chain["in"]][:cycles - length]
        checked += len(seen)
        if seen in (straight, inverted):
            polarity = "inverting" if seen == inverted else "non-inverting"
            print(f"chain {index}: length {length}, {len(seen)} bits match, {polarity}")
            continue
        failing += 1
        unknown = sum(bit not in "01" for bit in seen)
        misses = min(sum(a != b for a, b in zip(seen, straight)), sum(a != b for a, b in zip(seen, inverted)))
        print(f"chain {index}: length {length}, {misses} of {len(seen)} bits differ, {unknown} unknown")
        for source in range(PORT_BITS):
            for delay in range(1, cycles - args.margin // 2):
                tail = observed[chain["out"]][delay:]
                if tail in (driven[source][:cycles - delay], flipped[source][:cycles - delay]):
                    print(f"  scan_out[{chain['out']}] follows scan_in[{source}] after {delay} cycles")

    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_flops {len(listed)}")
    print(f"FIGURE scan_flops_off_chains {len(unlisted)}")
    print(f"FIGURE spare_flops {spare_flops}")
    print(f"FIGURE non_scan_flops {plain_flops}")
    for name in unlisted[:10]:
        print(f"scan flop on no chain: {name}")
    print(f"FIGURE scan_longest_chain {longest}")
    print(f"FIGURE scan_bits_checked {checked}")
    print(f"FIGURE scan_failing_chains {failing}")
    if failing or unlisted:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
