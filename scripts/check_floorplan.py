#!/usr/bin/env python3
"""Hold a placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import re
import subprocess
import sys
from pathlib import Path

SETTINGS_DUMP = """
source flow/settings.tcl
foreach name {tech_lef lib_dir macro_lefs row_height} {
  puts "$name\\t[set $name]"
}
foreach group {floorplan pins route pdn scan} {
  foreach key [lsort [array names $group]] {
    puts "$group.$key\\t[set ${group}($key)]"
  }
}
"""

COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?"
    r"(?:\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?"
    r"(?:\s+\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+))?$")
PIN_NAME = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)")
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")


class CheckFailed(Exception):
    pass


def read_settings(path):
    result = subprocess.run(["tclsh"], input=SETTINGS_DUMP.replace("flow/settings.tcl", str(path)),
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckFailed(f"settings could not be read: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        if "\t" not in line:
            raise CheckFailed(f"settings line not understood: {line!r}")
        key, value = line.split("\t", 1)
        values[key] = value
    return values


def read_lef_sizes(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def section(text, keyword):
    match = re.search(rf"^{keyword}\s+\d+\s*;(.*?)^END {keyword}", text, re.S | re.M)
    if not match:
        raise CheckFailed(f"no {keyword} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise CheckFailed(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": [],
              "pins": [], "special_layers": set()}

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        layout["rows"].append((x / scale, y / scale, count_x, count_y, step_x / scale, step_y / scale))
    if not layout["rows"]:
        raise CheckFailed(f"{path}: no rows")

    for statement in section(text, "COMPONENTS"):
        flat = " ".join(statement.split())
        match = COMPONENT.match(flat)
        if not match:
            raise CheckFailed(f"{path}: component not understood: {flat[:120]}")
        name, master, status, x, y, orient, *halo = match.groups()
        layout["components"].append({
            "name": name, "master": master, "status": status,
            "x": int(x) / scale if x else None, "y": int(y) / scale if y else None, "orient": orient,
            "halo": [int(value) / scale for value in halo] if halo[0] is not None else [0.0] * 4})

    for statement in section(text, "PINS"):
        flat = " ".join(statement.split())
        name = PIN_NAME.match(flat)
        if not name:
            raise CheckFailed(f"{path}: pin not understood: {flat[:120]}")
        place = PIN_PLACE.search(flat)
        layout["pins"].append({
            "name": name.group(1), "special": "+ SPECIAL" in flat or re.search(r"USE (POWER|GROUND)", flat),
            "layers": PIN_LAYER.findall(flat),
            "location": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None})

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", special.group(1)))
    return layout


def core_box(layout, row_height):
    x0 = min(row[0] for row in layout["rows"])
    y0 = min(row[1] for row in layout["rows"])
    x1 = max(row[0] + row[2] * row[4] for row in layout["rows"])
    y1 = max(row[1] + row_height for row in layout["rows"])
    return x0, y0, x1, y1


def cell_areas(layout, masters):
    cells = taps = macros = 0.0
    for component in layout["components"]:
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckFailed(f"no LEF size for {component['master']} ({component['name']})")
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"] == "CORE WELLTAP":
            taps += area
        else:
            cells += area
    return cells, taps, macros


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckFailed(f"layer {name} is not a metal layer")
    return int(match.group(1))


def macro_box(component, masters, with_halo):
    width, height = masters[component["master"]]["size"]
    x0, y0 = component["x"], component["y"]
    box = [x0, y0, x0 + width, y0 + height]
    if with_halo:
        left, bottom, right, top = component["halo"]
        # halos are kept in the master's frame, so a mirrored macro has its sides swapped
        if component["orient"] in ("FN", "S"):
            left, right = right, left
        box = [box[0] - left, box[1] - bottom, box[2] + right, box[3] + top]
    return box


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6
            and min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 10:
            chains[int(words[1])] = {"clock": words[3], "length": int(words[5]), "in": words[7],
                                     "out": words[9], "flops": []}
        elif words[0] == "flop" and len(words) == 5 and int(words[1]) in chains:
            chain = chains[int(words[1])]
            if int(words[2]) != len(chain["flops"]):
                raise CheckFailed(f"{path}:{number}: position {words[2]} out of order")
            chain["flops"].append((words[3], words[4]))
        else:
            raise CheckFailed(f"{path}:{number}: line not understood: {line}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF written by the placement stage")
    parser.add_argument("--chains", required=True, help="scan chain list")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    failures = []

    def judge(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    try:
        settings = read_settings(args.settings)
        library = json.loads(Path(settings["lib_dir"], "library.json").read_text())
        lefs = [settings["tech_lef"]] + [str(Path(settings["lib_dir"], name)) for name in library["lef"]]
        masters = read_lef_sizes(lefs + settings["macro_lefs"].split())
        start = read_def(args.floorplan)
        placed = read_def(args.placed)
        chains = read_chains(args.chains)
    except (CheckFailed, OSError, KeyError, ValueError, subprocess.SubprocessError) as error:
        print(f"FAIL  {error}")
        return 1

    try:
        # starting utilization and outline
        target = float(settings["floorplan.utilization"])
        row_height = float(settings["row_height"])
        x0, y0, x1, y1 = core_box(start, row_height)
        core_area = (x1 - x0) * (y1 - y0)
        cells, taps, macros = cell_areas(start, masters)
        utilization = 100.0 * (cells + macros) / core_area
        judge(abs(utilization - target) <= 2.0,
              f"floorplan utilization {utilization:.1f} % (cells {cells:.0f} um2, macros {macros:.0f} um2, "
              f"core {core_area:.0f} um2), target {target:.0f} +/- 2 %")
        placed_cells, placed_taps, placed_macros = cell_areas(placed, masters)
        px0, py0, px1, py1 = core_box(placed, row_height)
        print(f"info  placed utilization {100.0 * (placed_cells + placed_taps + placed_macros) / ((px1 - px0) * (py1 - py0)):.1f} % "
              f"with taps ({placed_cells:.0f} um2 cells, {placed_taps:.0f} um2 taps)")

        die = placed["die"]
        width, height = die[2] - die[0], die[3] - die[1]
        ratio = width / height
        low, high = float(settings["floorplan.aspect_min"]), float(settings["floorplan.aspect_max"])
        judge(low <= ratio <= high, f"outline {width:.2f} x {height:.2f} um, ratio {ratio:.2f} (allowed {low} to {high})")

        # pins
        sides = {side: settings[f"pins.{side}"].split() for side in ("west", "east", "north", "south")}
        wrong = []
        signal_pins = [pin for pin in placed["pins"] if not pin["special"]]
        for pin in signal_pins:
            expected = [side for side, patterns in sides.items()
                        if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns)]
            if pin["location"] is None:
                wrong.append(f"{pin['name']} (not placed)")
            elif len(expected) != 1:
                wrong.append(f"{pin['name']} (no single side in the settings)")
            elif pin_side(pin["location"], die) != expected[0]:
                wrong.append(f"{pin['name']} ({pin_side(pin['location'], die)}, not {expected[0]})")
        judge(not wrong, f"{len(signal_pins)} signal pins on their sides" + (f": {', '.join(wrong[:10])}" if wrong else ""))

        # macros
        blocks = [component for component in placed["components"]
                  if masters[component["master"]]["class"].startswith("BLOCK")]
        unplaced = [block["name"] for block in blocks if block["x"] is None]
        judge(not unplaced, f"{len(blocks)} macros placed" + (f": unplaced {', '.join(unplaced)}" if unplaced else ""))
        blocks = [block for block in blocks if block["x"] is not None]
        turned = [f"{block['name']} {block['orient']}" for block in blocks if block["orient"] not in ("N", "FN")]
        judge(not turned, "macros in N or FN" + (f": {', '.join(turned)}" if turned else ""))
        clashes = []
        for first in blocks:
            for second in blocks:
                if first is second:
                    continue
                if overlap(macro_box(first, masters, False), macro_box(second, masters, False)):
                    if first["name"] < second["name"]:
                        clashes.append(f"{first['name']} overlaps {second['name']}")
                elif overlap(macro_box(first, masters, True), macro_box(second, masters, False)):
                    clashes.append(f"{second['name']} inside the halo of {first['name']}")
        judge(not clashes, "no macro overlaps another or lies in its halo" + (f": {'; '.join(clashes[:6])}" if clashes else ""))
        keep_out = [macro_box(block, masters, True) for block in blocks]
        intruders = []
        for component in placed["components"]:
            master = masters[component["master"]]
            if master["class"].startswith("BLOCK") or component["x"] is None:
                continue
            box = [component["x"], component["y"], component["x"] + master["size"][0], component["y"] + master["size"][1]]
            if any(overlap(box, zone) for zone in keep_out):
                intruders.append(component["name"])
        judge(not intruders, "no standard cell inside a macro or its halo" + (f": {', '.join(intruders[:6])}" if intruders else ""))

        # routing layers
        signal_top = layer_number(settings["route.signal_top"])
        supply_top = layer_number(settings["pdn.top_layer"])
        judge(signal_top <= 7, f"signal routing up to {settings['route.signal_top']} (at most M7)")
        judge(supply_top <= 9, f"supply grid up to {settings['pdn.top_layer']} (at most M9)")
        high_pins = [pin["name"] for pin in signal_pins if any(layer_number(layer) > 7 for layer in pin["layers"])]
        judge(not high_pins, "signal pins on M7 or below" + (f": {', '.join(high_pins[:6])}" if high_pins else ""))
        high_supply = sorted(layer for layer in placed["special_layers"]
                             if re.fullmatch(r"M\d+", layer) and layer_number(layer) > 9)
        judge(not high_supply, "supply wires on M9 or below" + (f": {', '.join(high_supply)}" if high_supply else ""))

        # scan chains
        count = int(settings["scan.chains"])
        fabric = int(settings["scan.fabric_chain"])
        judge(sorted(chains) == list(range(count)), f"{len(chains)} scan chains, {count} expected")
        component_masters = {component["name"]: component["master"] for component in placed["components"]}
        # spare flops stay off the chains, and make check-spares holds them to that
        scan_flops = {name for name, master in component_masters.items()
                      if master.startswith("SDF") and not name.startswith("spare_")}
        on_chains = [flop for chain in chains.values() for flop, _ in chain["flops"]]
        judge(len(on_chains) == len(set(on_chains)) and set(on_chains) == scan_flops,
              f"{len(on_chains)} chain positions cover the {len(scan_flops)} scan flops exactly once")
        bad_clock = [str(index) for index, chain in chains.items()
                     if chain["clock"] != (settings["scan.fabric_clock"] if index == fabric else settings["scan.core_clock"])]
        judge(not bad_clock, f"chain {fabric} on {settings['scan.fabric_clock']}, the rest on {settings['scan.core_clock']}"
              + (f": wrong clock on chains {', '.join(bad_clock)}" if bad_clock else ""))
        lengths = [len(chains[index]["flops"]) for index in chains if index != fabric]
        judge(bool(lengths) and max(lengths) - min(lengths) <= 1,
              f"core chain lengths {min(lengths, default=0)} to {max(lengths, default=0)} (differ by one at most)")
        stated = [str(index) for index, chain in chains.items() if chain["length"] != len(chain["flops"])]
        judge(not stated, "stated chain lengths match their flop lists" + (f": chains {', '.join(stated)}" if stated else ""))
        sync_ends = [f"{index} ({chain['flops'][-1][0]})" for index, chain in chains.items()
                     if chain["flops"] and fnmatch.fnmatchcase(chain["flops"][-1][0], settings["scan.sync_first_stage"])]
        judge(not sync_ends, "no chain ends on a synchronizer's first stage" + (f": {', '.join(sync_ends)}" if sync_ends else ""))
    except (CheckFailed, KeyError, ValueError) as error:
        judge(False, str(error))

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
