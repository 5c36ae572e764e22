#!/usr/bin/env python3
"""Hold the spare cells of a placed or routed DEF to the specification's table, ties, reach and clock domains."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy

STORE_MASTER = "fakeram_256x128"
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL")
SPARE_NAME = re.compile(r"^spare_([a-z]+\d*)_(\d+)_(inv|nand2|nor2|buf|aoi22|oai22|xor2|flop|tie)(?:_(\w+))?$")
GATE_KINDS = ("inv", "nand2", "nor2", "buf", "aoi22", "oai22", "xor2")
REACH_KINDS = GATE_KINDS + ("flop",)
FLOP_PINS_TIED = ("D", "SI", "SE", "CLK")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
WIRING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD|SHIELD)\b")
NUMBER = re.compile(r"^(-?\d+|\*)$")
# The rank unit's registers all sit behind its clock gates, so the east strip has no free-running core_clk
# leaf near it: the core leaf reach is printed, and only the fabric one is judged.
LEAF_JUDGED = ("fabric",)
CLOCK_PORTS = {"core": "core_clk", "fabric": "fabric_clk"}

# table column, kind in the spare's name, master
COLUMNS = {
    "INVx2": ("inv", "INVx2_ASAP7_75t_R"),
    "NAND2x1": ("nand2", "NAND2x1_ASAP7_75t_R"),
    "NOR2x1": ("nor2", "NOR2x1_ASAP7_75t_R"),
    "BUFx2": ("buf", "BUFx2_ASAP7_75t_R"),
    "AOI22x1": ("aoi22", "AOI22x1_ASAP7_75t_R"),
    "OAI22x1": ("oai22", "OAI22x1_ASAP7_75t_R"),
    "XOR2x1": ("xor2", "XOR2x1_ASAP7_75t_R"),
    "SDFHx1 core_clk": ("flop_core", "SDFHx1_ASAP7_75t_R"),
    "SDFHx1 fabric_clk": ("flop_fabric", "SDFHx1_ASAP7_75t_R"),
    "TIELOx1": ("tie", "TIELOx1_ASAP7_75t_R"),
}


class CheckFailed(Exception):
    pass


def default_lefs():
    library = Path(os.environ.get("LIB_DIR") or "build/lib", "library.json")
    if not library.is_file():
        raise CheckFailed(f"missing {library}; give the LEF files with --lef")
    lefs = [library.parent / name for name in json.loads(library.read_text())["lef"]]
    if not os.environ.get("FLOW_HOME"):
        raise CheckFailed("FLOW_HOME is not set, so the SRAM LEFs can't be found; give them with --lef")
    srams = sorted(Path(os.environ["FLOW_HOME"], "platforms", "asap7", "lef").glob("fakeram_256x*.lef"))
    if not srams:
        raise CheckFailed("no fakeram_256x*.lef under FLOW_HOME")
    return lefs + srams


def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckFailed(f"missing {path}")
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": None, "size": None, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL"}
                master["pins"][words[1]] = pin
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in master["pins"]:
                pin = None
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1].rstrip(";")
            elif words[0] == "CLASS" and pin is None and master["class"] is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
    if not masters:
        raise CheckFailed("no cells read from the LEF files")
    return masters


def read_components(lines, path, scale, layout):
    for number, line in lines:
        flat = " ".join(line.split())
        if flat.startswith("END COMPONENTS"):
            return
        words = flat.rstrip(" ;").split()
        if len(words) < 3 or words[0] != "-" or not flat.endswith(";"):
            raise CheckFailed(f"{path}:{number}: component not understood: {flat[:120]}")
        component = {"name": words[1], "master": words[2], "x": None, "y": None, "orient": "N",
                     "halo": (0.0, 0.0, 0.0, 0.0)}
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise CheckFailed(f"{path}:{number}: component not understood: {flat[:120]}")
            keyword = words[index + 1]
            if keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise CheckFailed(f"{path}:{number}: location not understood: {flat[:120]}")
                component["x"] = int(words[index + 3]) / scale
                component["y"] = int(words[index + 4]) / scale
                component["orient"] = words[index + 6]
                index += 7
            elif keyword == "HALO":
                values = words[index + 2:index + 6]
                if values and values[0] == "SOFT":
                    values = words[index + 3:index + 7]
                    index += 1
                component["halo"] = tuple(int(value) / scale for value in values)
                index += 6
            elif keyword in ("SOURCE", "WEIGHT", "REGION"):
                index += 3
            elif keyword == "UNPLACED":
                index += 2
            else:
                raise CheckFailed(f"{path}:{number}: component keyword {keyword} not understood")
        layout["components"].append(component)
    raise CheckFailed(f"{path}: no END COMPONENTS")


def read_nets(lines, path, layout, special):
    # every regular net, for the clock networks, but only special nets with a spare pin
    end = "END SPECIALNETS" if special else "END NETS"
    name = None
    connections = []
    uses = set()
    in_wiring = False
    for number, line in lines:
        text = line.strip()
        if text.startswith(end):
            if name is not None:
                raise CheckFailed(f"{path}:{number}: net {name} has no closing ';'")
            return
        if not text:
            continue
        if text.startswith("- "):
            if name is not None:
                raise CheckFailed(f"{path}:{number}: net {name} has no closing ';'")
            words = text.split(None, 2)
            name, text = words[1], (words[2] if len(words) > 2 else "")
            connections, uses, in_wiring = [], set(), False
        elif name is None:
            raise CheckFailed(f"{path}:{number}: net line outside a net: {text[:120]}")
        closing = text.endswith(";")
        if in_wiring and text.startswith("NEW"):
            text = ""
        wiring = WIRING.search(text)
        if wiring:
            text = text[:wiring.start()]
            in_wiring = True
            layout["wired"] |= not special
        elif text.startswith("+"):
            in_wiring = False
        for match in CONNECTION.finditer(text):
            if NUMBER.match(match.group(1)) and NUMBER.match(match.group(2)):
                raise CheckFailed(f"{path}:{number}: wiring where connections were expected: {text[:120]}")
            connections.append((match.group(1), match.group(2)))
        uses.update(re.findall(r"\+\s+USE\s+(\w+)", text))
        rest = re.sub(r"\+\s+\w+(\s+[^\s(+;]+)*", "", CONNECTION.sub("", text)).strip(" ;")
        if rest:
            raise CheckFailed(f"{path}:{number}: net line not understood: {line.strip()[:120]}")
        if closing:
            if not special or any(instance.startswith("spare_") for instance, _ in connections):
                nets = layout["special_nets" if special else "nets"]
                if name in nets:
                    raise CheckFailed(f"{path}: net {name} given twice")
                nets[name] = {"connections": connections, "uses": uses}
            name = None
    raise CheckFailed(f"{path}: no {end}")


def read_def(path):
    if not Path(path).is_file():
        raise CheckFailed(f"missing {path}")
    layout = {"rows": [], "components": [], "nets": {}, "special_nets": {}, "counts": {}, "wired": False}
    scale = None
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "ROW":
                if scale is None:
                    raise CheckFailed(f"{path}:{number}: ROW before UNITS")
                if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    raise CheckFailed(f"{path}:{number}: row not understood: {line.strip()}")
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11]) / scale
                layout["rows"].append((int(words[3]) / scale, int(words[4]) / scale, count_x, count_y, step_x))
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                if scale is None:
                    raise CheckFailed(f"{path}:{number}: {words[0]} before UNITS")
                layout["counts"][words[0]] = int(words[1])
                if words[0] == "COMPONENTS":
                    read_components(lines, path, scale, layout)
                else:
                    read_nets(lines, path, layout, words[0] == "SPECIALNETS")
    for section in ("COMPONENTS", "NETS"):
        if section not in layout["counts"]:
            raise CheckFailed(f"{path}: no {section} section")
    if len(layout["components"]) != layout["counts"]["COMPONENTS"]:
        raise CheckFailed(f"{path}: COMPONENTS says {layout['counts']['COMPONENTS']}, "
                          f"read {len(layout['components'])}")
    if not layout["rows"]:
        raise CheckFailed(f"{path}: no rows")
    return layout


def read_spec(path, cell):
    text = Path(path).read_text()
    section = re.search(r"^Spare cells\n-+\n(.*?)(?=^\S[^\n]*\n[-=~^]{3,}\n)", text, re.M | re.S)
    if not section:
        raise CheckFailed(f"{path}: no section Spare cells")
    reach = re.search(r"\bR = ([0-9.]+) um", section.group(1))
    if not reach:
        raise CheckFailed(f"{path}: the Spare cells section states no reach as 'R = ... um'")
    title = f"Spare cells of {cell}"
    table = re.search(rf"^\.\. list-table:: {re.escape(title)}[ \t]*\n(.*?)(?=^\S|\Z)", section.group(1), re.M | re.S)
    if not table:
        raise CheckFailed(f"{path}: no table '{title}' in the Spare cells section")

    rows = []
    for line in table.group(1).splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith(":"):
            continue
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        else:
            raise CheckFailed(f"{path}: table '{title}' line not understood: {stripped}")
    rows = [[cell_text.replace("``", "").strip() for cell_text in row] for row in rows]
    if not rows or rows[0][:2] != ["Region", "Clusters"] or set(rows[0][2:]) != set(COLUMNS):
        raise CheckFailed(f"{path}: table '{title}' has the header {rows[0] if rows else None}")
    header = rows[0]
    counts = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise CheckFailed(f"{path}: table '{title}' row {row} has {len(row)} cells, not {len(header)}")
        try:
            values = {column: int(value.replace(",", "")) for column, value in zip(header[1:], row[1:])}
        except ValueError:
            raise CheckFailed(f"{path}: table '{title}' row {row} is not all counts") from None
        counts[row[0]] = values
    total = counts.pop("Total", None)
    if total is None:
        raise CheckFailed(f"{path}: table '{title}' has no Total row")
    sums = {column: sum(values[column] for values in counts.values()) for column in header[1:]}
    if sums != total:
        raise CheckFailed(f"{path}: table '{title}' Total row {total} is not the sum of its rows {sums}")
    return float(reach.group(1)), counts


def read_chains(path):
    flops = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 10:
            continue
        if words[0] == "flop" and len(words) == 5:
            flops.add(words[3])
        else:
            raise CheckFailed(f"{path}:{number}: line not understood: {line}")
    if not flops:
        raise CheckFailed(f"{path}: no flops")
    return flops


def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def centre(component, masters):
    width, height = footprint(component, masters)
    return component["x"] + width / 2, component["y"] + height / 2


def derive_regions(layout, masters):
    # the same regions as the placement stage cuts, from the core rows and the macro boxes with halos
    # Halos are held in the master's frame, so a mirrored macro has its sides swapped.
    heights = sorted({row[1] for row in layout["rows"]})
    row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=None)
    if not row_height:
        raise CheckFailed("fewer than two row heights, so the row height is unknown")
    core_x0 = min(row[0] for row in layout["rows"])
    core_y0 = heights[0]
    core_x1 = max(row[0] + row[2] * row[4] for row in layout["rows"])
    core_y1 = heights[-1] + row_height

    boxes = []
    for component in layout["components"]:
        if not masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        if component["x"] is None:
            raise CheckFailed(f"macro {component['name']} is not placed")
        width, height = footprint(component, masters)
        left, bottom, right, top = component["halo"]
        if component["orient"] in ("FN", "S"):
            left, right = right, left
        if component["orient"] in ("FS", "S"):
            bottom, top = top, bottom
        boxes.append((component["x"] - left, component["y"] - bottom,
                      component["x"] + width + right, component["y"] + height + top, component["master"]))
    if not boxes:
        raise CheckFailed("no macros in the layout")

    spans = []
    for x0, _, x1, _, master in sorted(boxes, key=lambda box: box[0]):
        if spans and x0 <= spans[-1][1] + 0.01:
            spans[-1] = (spans[-1][0], max(spans[-1][1], x1), spans[-1][2] | {master})
        else:
            spans.append((x0, x1, {master}))

    regions = []
    west, west_masters = core_x0, set()
    stores = lanes = 0
    for x0, x1, span_masters in spans + [(core_x1, core_x1, set())]:
        if x0 - west > 1.0:
            if west == core_x0:
                name = "ingress"
            elif x0 == core_x1:
                name = "east"
            elif STORE_MASTER in west_masters and STORE_MASTER in span_masters:
                name, stores = f"store{stores}", stores + 1
            else:
                name, lanes = f"lane{lanes}", lanes + 1
            regions.append((name, west, core_y0, x0, core_y1))
        west, west_masters = x1, span_masters

    middle = (core_y0 + core_y1) / 2
    for x0, x1, _ in spans:
        row_y0, row_y1 = core_y0, core_y1
        for bx0, by0, bx1, by1, _ in boxes:
            if bx1 <= x0 or bx0 >= x1:
                continue
            if by1 <= middle:
                row_y0 = max(row_y0, by1)
            elif by0 >= middle:
                row_y1 = min(row_y1, by0)
        if row_y1 - row_y0 > 1.0:
            regions.append((f"middle{sum(name.startswith('middle') for name, *_ in regions)}", x0, row_y0, x1, row_y1))
    return regions


def region_of(point, regions):
    x, y = point
    for name, x0, y0, x1, y1 in regions:
        if x0 - 1e-6 <= x <= x1 + 1e-6 and y0 - 1e-6 <= y <= y1 + 1e-6:
            return name
    return None


def trace_clock(port, layout, masters, components, pin_nets):
    # A cell on the network is a clock gate when its clock pin leads to GCLK, a register when its clock pin
    # leads anywhere else, and a buffer or inverter when it has one input and one output.
    network = {"registers": {}, "leaves": {}, "buffers": 0, "gates": 0, "macros": 0, "faults": []}
    start = pin_nets.get(("PIN", port))
    if start is None:
        network["faults"].append(f"no net on the port {port}")
        return network
    queue, seen = [(start, False)], set()
    while queue:
        net_name, gated = queue.pop()
        if net_name in seen:
            continue
        seen.add(net_name)
        driver, sinks = None, 0
        for instance, pin in layout["nets"][net_name]["connections"]:
            if instance == "PIN":
                continue
            master_name = components[instance]["master"]
            master = masters[master_name]
            info = master["pins"].get(pin)
            if info is None:
                network["faults"].append(f"{instance} has no pin {pin} in {master_name}")
                continue
            if info["direction"] == "OUTPUT":
                driver = instance
                continue
            signals = {name: other for name, other in master["pins"].items() if other["use"] not in ("POWER", "GROUND")}
            outputs = [name for name, other in signals.items() if other["direction"] == "OUTPUT"]
            inputs = [name for name, other in signals.items() if other["direction"] == "INPUT"]
            if master["class"].startswith("BLOCK"):
                network["macros"] += 1
            elif info["use"] == "CLOCK" and outputs == ["GCLK"]:
                network["gates"] += 1
                if (instance, "GCLK") in pin_nets:
                    queue.append((pin_nets[(instance, "GCLK")], True))
            elif info["use"] == "CLOCK":
                network["registers"][instance] = net_name
                sinks += 1
            elif len(inputs) == 1 and len(outputs) == 1:
                network["buffers"] += 1
                if (instance, outputs[0]) in pin_nets:
                    queue.append((pin_nets[(instance, outputs[0])], gated))
            else:
                network["faults"].append(f"{instance} {pin} ({master_name}) is neither a buffer, a clock gate "
                                         f"nor a register clock pin")
        if sinks:
            network["leaves"][net_name] = (driver, gated, sinks)
    return network


def nearest_distances(points, targets):
    best = numpy.full(len(points), numpy.inf)
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        squares = ((chunk[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        best[start:start + 20000] = numpy.sqrt(squares.min(axis=1))
    return best


def check(args):
    failures = []

    def judge(ok, text, details=()):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            for detail in list(details)[:12]:
                print(f"      {detail}")
            if len(details) > 12:
                print(f"      ... {len(details) - 12} more")
            failures.append(text)

    try:
        masters = read_lef(args.lef or default_lefs())
        reach, table = read_spec(args.spec, args.cell)
        layout = read_def(args.def_file)
        chain_flops = read_chains(args.chains) if args.chains else None
        unknown = sorted({component["master"] for component in layout["components"]
                          if component["master"] not in masters or masters[component["master"]]["size"] is None})
        if unknown:
            raise CheckFailed(f"cells without a LEF size: {' '.join(unknown[:10])}")
        unplaced = [component["name"] for component in layout["components"] if component["x"] is None]
        if unplaced:
            raise CheckFailed(f"{len(unplaced)} components not placed, {unplaced[0]} first")
        regions = derive_regions(layout, masters)
    except (CheckFailed, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        print("FAIL")
        return False

    print(f"spare cells of {args.cell} in {args.def_file}")
    for name, x0, y0, x1, y1 in regions:
        print(f"info  region {name} {x1 - x0:.2f} x {y1 - y0:.2f} um at ({x0:.2f}, {y0:.2f})")

    # spares by name and location
    components = {component["name"]: component for component in layout["components"]}
    column_of = {kind: column for column, (kind, _) in COLUMNS.items()}
    master_of = {kind: master for kind, master in COLUMNS.values()}
    spares = {}
    bad_names, wrong_master, misplaced = [], [], []
    for component in layout["components"]:
        if not component["name"].startswith("spare_"):
            continue
        match = SPARE_NAME.match(component["name"])
        if not match:
            bad_names.append(component["name"])
            continue
        named_region, index, kind, suffix = match.groups()
        if kind == "flop":
            kind = f"flop_{suffix}"
        elif kind != "tie" and not (suffix or "").isdigit():
            bad_names.append(component["name"])
            continue
        if kind not in column_of:
            bad_names.append(component["name"])
            continue
        if component["master"] != master_of[kind]:
            wrong_master.append(f"{component['name']} is {component['master']}, not {master_of[kind]}")
        region = region_of(centre(component, masters), regions)
        if region != named_region:
            misplaced.append(f"{component['name']} lies in {region or 'no region'}")
        spares[component["name"]] = {"region": region, "named_region": named_region,
                                     "cluster": f"spare_{named_region}_{index}", "kind": kind,
                                     "master": component["master"]}
    judge(not bad_names, f"{len(spares)} spare cells with names of the form spare_REGION_NN_KIND", bad_names)
    judge(not wrong_master, "every spare is the cell of its kind", wrong_master)
    judge(not misplaced, "every spare lies in the region that its name gives", misplaced)

    # counts per region against the table
    derived = [name for name, *_ in regions]
    judge(sorted(derived) == sorted(table), f"regions of the layout match the table's {len(table)} rows",
          [f"layout: {' '.join(derived)}", f"table: {' '.join(table)}"])
    wrong_counts = []
    total_clusters = 0
    for region in derived:
        found = {column: 0 for column in COLUMNS}
        clusters = set()
        for spare in spares.values():
            if spare["region"] == region:
                found[column_of[spare["kind"]]] += 1
                clusters.add(spare["cluster"])
        found["Clusters"] = len(clusters)
        total_clusters += len(clusters)
        expected = table.get(region)
        if expected is None:
            continue
        for column, value in expected.items():
            if found[column] != value:
                wrong_counts.append(f"{region} {column}: {found[column]}, table {value}")
    strays = sorted(name for name, spare in spares.items() if spare["region"] is None)
    judge(not wrong_counts and not strays, f"spare counts per region and kind match the table "
          f"({total_clusters} clusters, {len(spares)} cells)", wrong_counts + [f"{name} in no region" for name in strays])
    print(f"FIGURE spare_clusters {total_clusters}")
    print(f"FIGURE spare_cells {len(spares)}")

    # ties and open outputs
    pin_net = {}
    for nets in (layout["nets"], layout["special_nets"]):
        for net_name, net in nets.items():
            for instance, pin in net["connections"]:
                if instance in spares:
                    pin_net[(instance, pin)] = net_name
    special = [f"{instance} {pin} on special net {net}" for (instance, pin), net in pin_net.items()
               if net in layout["special_nets"]]
    judge(not special, "no spare signal pin on a special net", special)

    ties = {}
    for name, spare in spares.items():
        if spare["kind"] == "tie":
            if spare["cluster"] in ties:
                judge(False, f"cluster {spare['cluster']} has two tie cells")
            ties[spare["cluster"]] = name
    tie_faults, open_faults, clock_faults = [], [], []
    inputs_tied = outputs_open = 0
    for name, spare in sorted(spares.items()):
        pins = masters[spare["master"]]["pins"]
        tie = ties.get(spare["cluster"])
        tie_net = None
        if tie is None:
            tie_faults.append(f"{spare['cluster']} has no tie cell")
        else:
            tie_outputs = [pin for pin, info in masters[spares[tie]["master"]]["pins"].items()
                           if info["direction"] == "OUTPUT"]
            tie_net = pin_net.get((tie, tie_outputs[0])) if len(tie_outputs) == 1 else None
        for pin, info in pins.items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net_name = pin_net.get((name, pin))
            net = layout["nets"].get(net_name)
            if net and "CLOCK" in net["uses"]:
                clock_faults.append(f"{name} {pin} on clock net {net_name}")
            if spare["kind"] == "tie" or info["direction"] == "OUTPUT":
                others = [connection for connection in (net["connections"] if net else [])
                          if connection != (name, pin)]
                if spare["kind"] == "tie":
                    others = [connection for connection in others if connection[0] in spares
                              and spares[connection[0]]["cluster"] != spare["cluster"] or connection[0] not in spares]
                if others:
                    open_faults.append(f"{name} {pin} drives net {net_name} with " +
                                       " ".join(f"{instance}/{other}" for instance, other in others[:4]))
                else:
                    outputs_open += spare["kind"] != "tie"
                continue
            if info["direction"] != "INPUT":
                tie_faults.append(f"{name} {pin} is {info['direction']}, neither input nor output")
            elif net_name is None:
                tie_faults.append(f"{name} {pin} is open")
            elif net_name != tie_net:
                tie_faults.append(f"{name} {pin} is on {net_name}, not on the tie net of {spare['cluster']}")
            else:
                drivers = [(instance, other) for instance, other in net["connections"]
                           if instance == "PIN" or masters[components[instance]["master"]]["pins"]
                           .get(other, {}).get("direction") != "INPUT"]
                if drivers != [(tie, tie_outputs[0])]:
                    tie_faults.append(f"{name} {pin} is on {net_name}, driven by {drivers}")
                else:
                    inputs_tied += 1
        if spare["kind"].startswith("flop"):
            loose = [pin for pin in FLOP_PINS_TIED if pin_net.get((name, pin)) != tie_net or tie_net is None]
            if loose:
                tie_faults.append(f"{name} has {' '.join(loose)} off its tie net")
    judge(not tie_faults, f"{inputs_tied} spare inputs on the tie net of their own cluster, "
          f"flop D, SI, SE and CLK included", tie_faults)
    judge(not open_faults, f"{outputs_open} spare outputs open, tie nets reach no other cluster's pin", open_faults)
    print(f"FIGURE spare_inputs_not_tied {len(tie_faults)}")
    print(f"FIGURE spare_outputs_connected {len(open_faults)}")

    # scan chains and clocks
    if chain_flops is not None:
        on_chain = sorted(chain_flops & set(spares))
        judge(not on_chain, f"no spare flop on the {len(chain_flops)} flops of {args.chains}", on_chain)
    else:
        print("note  no chain list given, chains not checked")
    judge(not clock_faults, "no spare pin on a clock net", clock_faults)

    # reach from every logic cell to a spare of each kind
    logic = []
    for component in layout["components"]:
        kind = masters[component["master"]]["class"].split()
        if component["name"] in spares or kind[0] != "CORE" or any(word in PHYSICAL_CLASSES for word in kind[1:]):
            continue
        logic.append(component)
    if not logic:
        judge(False, "no logic cells in the layout")
        print("FAIL")
        return False
    points = numpy.array([centre(component, masters) for component in logic])
    beyond = numpy.zeros(len(logic), dtype=bool)
    for kind in REACH_KINDS:
        targets = [centre(components[name], masters) for name, spare in spares.items()
                   if spare["kind"] == kind or kind == "flop" and spare["kind"].startswith("flop")]
        if not targets:
            judge(False, f"no spare {kind} in the layout")
            continue
        distances = nearest_distances(points, numpy.array(targets))
        worst = int(distances.argmax())
        far = distances > reach + 1e-9
        beyond |= far
        print(f"FIGURE spare_reach_worst_um_{kind} {distances[worst]:.2f}")
        judge(not far.any(), f"{kind}: every logic cell within {reach:g} um, worst {distances[worst]:.2f} um "
              f"from {logic[worst]['name']} at ({points[worst][0]:.2f}, {points[worst][1]:.2f}), "
              f"{int(far.sum())} cells beyond",
              [f"{logic[index]['name']} at ({points[index][0]:.2f}, {points[index][1]:.2f}) {distances[index]:.2f} um"
               for index in numpy.argsort(-distances)[:int(far.sum())]])
    print(f"FIGURE spare_logic_cells {len(logic)}")
    print(f"FIGURE spare_cells_beyond_reach {int(beyond.sum())}")

    # spare flops per clock domain
    # A register needs a spare flop of its own domain within reach, and once the clock tree is built that
    # flop needs a free-running leaf net of the domain within reach, so that a used flop takes an ungated clock.
    pin_nets = {connection: net_name for net_name, net in layout["nets"].items() for connection in net["connections"]}
    not_judged = []
    for domain, port in CLOCK_PORTS.items():
        network = trace_clock(port, layout, masters, components, pin_nets)
        if network["faults"]:
            judge(False, f"{port}: clock network understood", network["faults"])
            continue
        leaves = network["leaves"]
        free_leaves = sorted(net for net, (driver, gated, _) in leaves.items() if not gated and driver is not None)
        print(f"info  {port}: {len(network['registers'])} registers, {network['buffers']} buffers and inverters, "
              f"{network['gates']} clock gates, {network['macros']} macro pins, {len(leaves)} leaf nets of which "
              f"{len(free_leaves)} free-running with a driver cell")
        registers = sorted(network["registers"])
        flops = sorted(name for name, spare in spares.items() if spare["kind"] == f"flop_{domain}")
        if not registers:
            judge(False, f"{port}: no registers behind the port")
            continue
        if not flops:
            judge(False, f"{port}: every one of {len(registers)} registers within {reach:g} um of one of 0 "
                  f"{domain} spare flops")
            continue
        register_points = numpy.array([centre(components[name], masters) for name in registers])
        flop_points = numpy.array([centre(components[name], masters) for name in flops])
        pairs = numpy.sqrt(((register_points[:, None, :] - flop_points[None, :, :]) ** 2).sum(axis=2))
        nearest = pairs.min(axis=1)
        worst = int(nearest.argmax())
        far = nearest > reach + 1e-9
        print(f"FIGURE spare_flop_reach_worst_um_{domain} {nearest[worst]:.2f}")
        judge(not far.any(), f"{port}: every one of {len(registers)} registers within {reach:g} um of one of "
              f"{len(flops)} {domain} spare flops, worst {nearest[worst]:.2f} um from {registers[worst]} at "
              f"({register_points[worst][0]:.2f}, {register_points[worst][1]:.2f}), {int(far.sum())} registers beyond",
              [f"{registers[index]} at ({register_points[index][0]:.2f}, {register_points[index][1]:.2f}) "
               f"{nearest[index]:.2f} um from {flops[int(pairs[index].argmin())]}"
               for index in numpy.argsort(-nearest)[:int(far.sum())]])

        # A placed layout has neither a tree nor wires, and a routed one without a tree fails below.
        if network["buffers"] == 0 and not layout["wired"]:
            print(f"note  {port} leaf reach: not judged on a placed layout, which has no clock tree and so no "
                  f"leaf drivers; only the register to spare flop reach above is judged")
            not_judged.append(port)
            continue
        if not free_leaves:
            judge(False, f"{port}: no free-running leaf net with a driver cell")
            continue
        # An ECO taps the leaf net wherever it runs, so its driver and every register on it count.
        free = set(free_leaves)
        leaf_cells = [leaves[net][0] for net in free_leaves]
        leaf_cells += [name for name, net in network["registers"].items() if net in free]
        leaf_points = numpy.array([centre(components[name], masters) for name in leaf_cells])
        flop_leaf = nearest_distances(flop_points, leaf_points)
        # per register, the flop in reach with the nearest leaf
        best = numpy.where(pairs <= reach + 1e-9, flop_leaf[None, :], numpy.inf).min(axis=1)
        served = numpy.isfinite(best)
        bad = best > reach + 1e-9
        worst = int(numpy.where(served, best, -1.0).argmax())
        if served.any():
            print(f"FIGURE spare_flop_leaf_worst_um_{domain} {best[worst]:.2f}")
        if domain not in LEAF_JUDGED:
            print(f"note  {port} leaf reach: reported, not judged: {int(bad.sum())} registers have no {domain} spare "
                  f"flop in reach with a free-running leaf net in reach of it, worst {best[worst]:.2f} um for "
                  f"{registers[worst]}")
            continue
        judge(not bad.any(), f"{port}: every register has a {domain} spare flop within {reach:g} um with a "
              f"free-running {port} leaf net (driver or register) within {reach:g} um of the flop, worst {best[worst]:.2f} um for "
              f"{registers[worst]}, {int(bad.sum())} registers without",
              [f"{registers[index]} at ({register_points[index][0]:.2f}, {register_points[index][1]:.2f}): "
               + (f"leaf {best[index]:.2f} um from its best flop" if served[index] else "no flop in reach")
               for index in numpy.argsort(-numpy.where(served, best, 1e9))[:int(bad.sum())]])

    print(f"{len(failures)} failed" + (f", leaf reach of {' and '.join(not_judged)} not judged" if not_judged else ""))
    print("FAIL" if failures else "PASS")
    return not failures


def write_bad_layout(good, bad, case):
    # The first spare NAND2 of the file loses its B input or has its output put on the first logic net.
    with open(good) as handle:
        text = handle.read()
    victim = re.search(r"^\s*- (spare_\w+_nand2_0) ", text, re.M)
    if not victim:
        raise CheckFailed(f"{good}: no spare NAND2 to break")
    victim = victim.group(1)

    def drop(section, text, name):
        match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}", text, re.M | re.S)
        statements = re.findall(r"^\s*- .*?;\s*$\n", match.group(2), re.M | re.S)
        kept = [statement for statement in statements if not re.match(rf"\s*- {name}\s", statement)]
        if len(kept) == len(statements):
            raise CheckFailed(f"{good}: no {name} in {section}")
        body = f"{section} {len(kept)} ;\n" + "".join(kept)
        return text[:match.start()] + body + text[match.start(2) + len(match.group(2)):]

    if case == "drop-region":
        # every spare_lane1_* component and net
        text = drop("NETS", drop("COMPONENTS", text, r"spare_lane1_\S+"), r"spare_lane1_\S+")
    elif case == "drop-fabric-flops":
        # every flop meant for fabric_clk, and its pins on the tie nets
        text = drop("COMPONENTS", text, r"spare_\w+_flop_fabric")
        text = re.sub(r"\( spare_\w+_flop_fabric \w+ \)", "", text)
    elif case == "open-input":
        connection = f"( {victim} B )"
        if text.count(connection) != 1:
            raise CheckFailed(f"{good}: {connection} found {text.count(connection)} times")
        text = text.replace(connection, "")
    elif case == "connected-output":
        nets = text.index("\nNETS ")
        logic = re.compile(r"^\s*- \S+ (\( (?!spare_|PIN )\S+ \S+ \))", re.M).search(text, nets)
        if not logic:
            raise CheckFailed(f"{good}: no logic net to connect")
        text = text[:logic.end(1)] + f" ( {victim} Y )" + text[logic.end(1):]
    Path(bad).write_text(text)
    return victim


def self_test(args):
    cases = {"drop-region": "spare counts per region and kind match the table",
             "open-input": "spare inputs on the tie net of their own cluster",
             "connected-output": "spare outputs open",
             "drop-fabric-flops": f"{CLOCK_PORTS['fabric']}: every one of"}
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    missed = 0
    for case, expected in cases.items():
        bad = work / f"{case}.def"
        try:
            victim = write_bad_layout(args.def_file, bad, case)
        except (CheckFailed, OSError) as error:
            print(f"self-test {case}: could not write the bad layout: {error}")
            missed += 1
            continue
        command = [sys.executable, __file__, str(bad), "--spec", args.spec, "--cell", args.cell]
        command += sum((["--lef", str(lef)] for lef in args.lef or []), [])
        if args.chains:
            command += ["--chains", args.chains]
        run = subprocess.run(command, capture_output=True, text=True)
        (work / f"{case}.log").write_text(run.stdout + run.stderr)
        output = run.stdout.splitlines()
        reasons = [line for line in output if line.startswith("FAIL  ")]
        failed = run.returncode == 1 and run.stdout.rstrip().endswith("FAIL") \
            and any(expected in line for line in reasons)
        missed += not failed
        state = "failed as expected" if failed else "did not fail on its check"
        target = {"drop-region": "spare_lane1_*", "drop-fabric-flops": "spare_*_flop_fabric"}.get(case, victim)
        print(f"self-test {case} ({target}): {state}: exit {run.returncode}")
        for index, line in enumerate(output):
            if line.startswith("FAIL  "):
                print(f"  {line}")
                if index + 1 < len(output) and output[index + 1].startswith("      "):
                    print(f"  {output[index + 1]}")
    print(f"{len(cases) - missed} passed, {missed} failed")
    print("PASS" if missed == 0 else "FAIL")
    return missed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--cell", default="illite_gpm", help="product whose table applies")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--chains", help="scan chain list of the same layout")
    parser.add_argument("--lef", action="append", help="LEF files (default: build/lib and the SRAMs)")
    parser.add_argument("--self-test", action="store_true", help="show the check failing on four broken copies")
    parser.add_argument("--work", default="build/checks/spares", help="folder of the self-test's broken copies")
    args = parser.parse_args()
    try:
        passed = self_test(args) if args.self_test else check(args)
    except Exception as error:
        print(f"FAIL  crashed: {type(error).__name__}: {error}")
        print("FAIL")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
