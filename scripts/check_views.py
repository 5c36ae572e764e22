#!/usr/bin/env python3
"""Read back the hand-off views and check each one against the routed block."""

import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
ARC_TOLERANCE_PS = 1.0
SLACK_TOLERANCE_PS = 1.0
OPTIMISM_TOLERANCE_PS = 0.1
GEOMETRY_TOLERANCE_UM = 0.0005
SESSION_TIMEOUT_S = 900
PRODUCT_CELLS = ("illite_gpm", "illite_gpm_l8")
VIEW_SUFFIXES = (".gds", ".lef", ".v", ".lib", ".spef", ".sdc")
UNPARSED_CASE = "tests/cases/views_budget_unparsed.sdc"
HELPER_WORDS = re.compile(r"^[ \t]*source\b|at_mean_arrival|mean_clock_arrival|/opt/signoff", re.M)
ENVIRONMENT_WORDS = re.compile(r"\benv\(")


class Result:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.notes = []
        self.failed_at = set()

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)

    @property
    def passed(self):
        return not self.failures

    def lines(self):
        status = "PASS" if self.passed else "FAIL"
        text = [f"{status} {self.name}"]
        text += [f"  {line}" for line in self.notes]
        text += [f"  error: {line}" for line in self.failures[:20]]
        if len(self.failures) > 20:
            text.append(f"  error: {len(self.failures) - 20} more")
        return text


# layout facts

def read_def(path):
    """Design name, die box, pins and routing layers of a DEF, in microns."""
    design = None
    die = None
    units = None
    pins = {}
    layers = set()
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1 and design is None:
                design = words[1]
            elif words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = numbers[:4]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] in ("PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
            elif section == "PINS":
                entry.append(line)
                if line.rstrip().endswith(";"):
                    name, pin = parse_def_pin(" ".join(entry))
                    pins[name] = pin
                    entry = []
            elif section in ("NETS", "SPECIALNETS"):
                for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)", line):
                    layers.add(match.group(1))
    if die is None or units is None or design is None:
        raise ValueError(f"{path}: no DESIGN, DIEAREA or UNITS")
    die = [value / units for value in die]
    for pin in pins.values():
        pin["rects"] = [(layer, *[value / units for value in box]) for layer, *box in pin["rects"]]
    return {"design": design, "die": die, "pins": pins, "layers": layers}


def orient_box(box, orientation):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    points = [turn(x, y) for x, y in corners]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def parse_def_pin(text):
    name = text.split()[1]
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
    use = re.search(r"\+\s*USE\s+(\w+)", text)
    rects = []
    for port in re.split(r"\+\s*PORT\b", text)[1:]:
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
        if not place:
            raise ValueError(f"DEF pin {name} has a port without a location")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *box in re.findall(
                r"\+\s*LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            x0, y0, x1, y1 = orient_box([int(value) for value in box], orientation)
            rects.append((layer, x + x0, y + y0, x + x1, y + y1))
    return name, {"direction": direction.group(1) if direction else "",
                  "use": use.group(1) if use else "SIGNAL", "rects": rects}


def read_facts(path, result):
    if not Path(path).is_file():
        result.fail(f"no read-back facts in {path}")
        return []
    return [line.rstrip("\n").split() for line in open(path) if line.strip()]


# GDS, read by KLayout's Python

def gds_facts(path, original=None):
    """Top cells and outline of a GDS file and, given the layout's own GDS, whether both hold the same
    cells and shapes once the top cell carries the same name."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].dbbox() if tops else None
    facts = {"tops": tops, "bbox": [box.left, box.bottom, box.right, box.top] if box else None}
    if original:
        reference = kdb.Layout()
        reference.read(original)
        facts["original_tops"] = [cell.name for cell in reference.top_cells()]
        if len(tops) == 1 and len(facts["original_tops"]) == 1:
            layout.top_cell().name = reference.top_cell().name
            facts["same"] = kdb.LayoutDiff().compare(reference, layout, kdb.LayoutDiff.Silent)
    return facts


def check_gds(gds, layout, klayout_python, result, cell, original=None):
    if not klayout_python:
        result.fail("no Python with the klayout module given (--klayout-python)")
        return
    if not Path(gds).is_file():
        result.fail(f"missing {gds}")
        return
    identical = original is not None and sha256(gds) == sha256(original)
    command = [klayout_python, __file__, "gds-facts", str(gds)]
    if original is not None and not identical:
        command.append(str(original))
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        result.fail(f"KLayout read of {gds} did not finish: {error}")
        return
    if run.returncode != 0:
        result.fail(f"KLayout could not read {gds}: {run.stderr.strip()[-300:]}")
        return
    facts = json.loads(run.stdout)
    if facts["tops"] != [cell]:
        result.fail(f"top cells {facts['tops']}, expected only {cell}")
    die = layout["die"]
    if facts["bbox"] is None or any(abs(a - b) > GEOMETRY_TOLERANCE_UM for a, b in zip(facts["bbox"], die)):
        result.fail(f"bounding box {facts['bbox']} um, die {die} um")
    result.note("top cell {}, bounding box {:.3f} x {:.3f} um".format(
        ", ".join(facts["tops"]), *(facts["bbox"][2:] if facts["bbox"] else [0, 0])))
    if original is None:
        return
    if identical:
        result.note(f"identical to {original}")
    elif facts.get("same"):
        result.note(f"same cells and shapes as {original}, whose top cell {facts['original_tops'][0]} is renamed")
    else:
        result.fail(f"cells or shapes differ from {original}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# cell name in the text of each view

def head_text(path, size=1 << 16):
    with open(path, errors="replace") as handle:
        return handle.read(size)


def check_lef_name(text, cell, result):
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    foreign = re.findall(r"^\s*FOREIGN\s+(\S+)", text, re.M)
    ends = [name for name in re.findall(r"^\s*END\s+(\S+)\s*$", text, re.M) if name in macros]
    if macros != [cell] or foreign != [cell] or ends != [cell]:
        result.fail(f"MACRO {macros}, FOREIGN {foreign}, END {ends}, expected only {cell}")


def check_netlist_name(text, cell, result):
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != [cell]:
        result.fail(f"netlist modules {modules}, expected only {cell}")


def check_spef_name(text, cell, result):
    names = re.findall(r'^\*DESIGN\s+"([^"]*)"', text, re.M)
    if names != [cell]:
        result.fail(f"SPEF *DESIGN {names}, expected {cell}")


def check_sdc_name(path, text, cell, mode, corner, result):
    if Path(path).name != f"{cell}_{mode}_{corner}.sdc":
        result.fail(f"file name {Path(path).name}, expected {cell}_{mode}_{corner}.sdc")
    for name in re.findall(r"^\s*current_design\s+(\S+)", text, re.M):
        if name.strip("{}\"") != cell:
            result.fail(f"current_design {name}, expected {cell}")


def check_liberty_name(text, cell, corner, result):
    libraries = re.findall(r'^\s*library\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if libraries != [f"{cell}_{corner}"]:
        result.fail(f"library {libraries}, expected {cell}_{corner}")
    if cells != [cell]:
        result.fail(f"cells {cells}, expected only {cell}")


def view_modes(periods):
    """Constraint modes: the first grade's functional mode and shift, then func_PERIOD for each further grade."""
    return MODES + [f"func_{period}" for period in periods[1:]]


def view_names(cell, corners, modes=MODES):
    names = {f"{cell}.gds", f"{cell}.lef", f"{cell}.v"}
    for corner in corners:
        names |= {f"{cell}_{corner}.lib", f"{cell}_{corner}.spef"}
        names |= {f"{cell}_{mode}_{corner}.sdc" for mode in modes}
    return names


def check_folder_names(views, cell, corners, result, modes=MODES):
    """Every view of the folder present, and none under another name."""
    expected = view_names(cell, corners, modes)
    found = {path.name for path in Path(views).iterdir() if path.suffix in VIEW_SUFFIXES}
    if expected - found:
        result.fail(f"missing views: {' '.join(sorted(expected - found)[:6])}")
    if found - expected:
        result.fail(f"views under another name: {' '.join(sorted(found - expected)[:6])}")
    result.note(f"{len(found & expected)} views, each named for {cell}")


# abstract

def check_lef(facts_file, layout, ports, result, cell):
    rows = read_facts(facts_file, result)
    if not rows:
        return
    size = None
    macro = None
    pins = {}
    obstructions = set()
    for row in rows:
        if row[0] == "size":
            size = [float(row[1]), float(row[2])]
        elif row[0] == "pin":
            name, direction, use, layer = row[1:5]
            pin = pins.setdefault(name, {"direction": direction, "use": use, "rects": []})
            pin["rects"].append((layer, *[float(value) for value in row[5:9]]))
        elif row[0] == "obs":
            obstructions.add(row[1])
        elif row[0] == "macro":
            macro = row[1]
        else:
            result.fail(f"unparsed read-back line: {' '.join(row)}")
    if macro != cell:
        result.fail(f"the read-back found macro {macro}, expected {cell}")
    x0, y0, x1, y1 = layout["die"]
    if size is None or abs(size[0] - (x1 - x0)) > GEOMETRY_TOLERANCE_UM or abs(size[1] - (y1 - y0)) > GEOMETRY_TOLERANCE_UM:
        result.fail(f"abstract size {size}, die {x1 - x0:.3f} x {y1 - y0:.3f} um")
    if x0 != 0 or y0 != 0:
        result.fail(f"die origin ({x0}, {y0}) is not 0, 0")

    for name, direction in ports.items():
        if name not in pins:
            result.fail(f"netlist port {name} has no pin")
        elif pins[name]["direction"].lower() != direction.lower():
            result.fail(f"pin {name} is {pins[name]['direction']}, the netlist port {direction}")

    sides = {}
    for name, pin in layout["pins"].items():
        if name not in pins:
            result.fail(f"layout pin {name} is missing from the abstract")
            continue
        expected = sorted(pin["rects"])
        found = sorted(pins[name]["rects"])
        if len(expected) != len(found) or any(
                a[0] != b[0] or any(abs(p - q) > GEOMETRY_TOLERANCE_UM for p, q in zip(a[1:], b[1:]))
                for a, b in zip(expected, found)):
            result.fail(f"pin {name}: abstract {found[:2]}, layout {expected[:2]}")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, px0, py0, px1, py1 in found:
            edges = [side for side, touches in (("west", abs(px0 - x0) <= GEOMETRY_TOLERANCE_UM),
                                                ("east", abs(px1 - x1) <= GEOMETRY_TOLERANCE_UM),
                                                ("south", abs(py0 - y0) <= GEOMETRY_TOLERANCE_UM),
                                                ("north", abs(py1 - y1) <= GEOMETRY_TOLERANCE_UM)) if touches]
            if not edges:
                result.fail(f"pin {name} on {layer} is not on the die edge")
            for side in edges:
                sides.setdefault((side, layer), 0)
                sides[(side, layer)] += 1
    extra = sorted(set(pins) - set(layout["pins"]))
    if extra:
        result.fail(f"abstract pins that the layout lacks: {' '.join(extra[:10])}")

    missing = sorted(layout["layers"] - obstructions)
    if missing:
        result.fail(f"no blockage on the routing layers {' '.join(missing)}")
    result.note(f"{len(pins)} pins, {len(ports)} netlist ports; signal pins by edge and layer: "
                + ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(sides.items())))
    result.note(f"blockages on {' '.join(sorted(obstructions))}; layout routes on {' '.join(sorted(layout['layers']))}")


# netlist and parasitics

def design_facts(path, result):
    facts = {"instances": None, "ports": {}, "counts": {}, "drivers": []}
    for row in read_facts(path, result):
        if row[0] == "instances":
            facts["instances"] = int(row[1])
        elif row[0] == "port":
            facts["ports"][row[1]] = row[2]
        elif row[0] in ("unannotated", "partially_unannotated"):
            facts["counts"][row[0]] = int(row[1])
        elif row[0] == "driver":
            facts["drivers"].append((row[1], row[2], row[3]))
        else:
            result.fail(f"unparsed read-back line: {' '.join(row)}")
    return facts


def check_netlist(facts, database_file, result):
    rows = read_facts(database_file, result)
    expected = int(rows[0][1]) if rows and rows[0][0] == "instances" else None
    if expected is None:
        result.fail(f"no instance count in {database_file}")
    elif facts["instances"] != expected:
        result.fail(f"netlist has {facts['instances']} instances, the database {expected}")
    else:
        result.note(f"{facts['instances']} instances, as in the database")


def check_spef(facts, result):
    counts = facts["counts"]
    if set(counts) != {"unannotated", "partially_unannotated"}:
        result.fail(f"annotation report not understood: {counts}")
        return
    listed = {kind: sum(1 for driver in facts["drivers"] if driver[0] == kind) for kind in counts}
    if listed != counts:
        result.fail(f"annotation counts {counts}, drivers listed {listed}")
    floating = 0
    for kind, name, loads in facts["drivers"]:
        if kind == "unannotated" and loads in ("0", "unconnected"):
            floating += 1
        else:
            result.fail(f"{kind} driver {name} with {loads} loads")
    result.note(f"{counts['unannotated']} unannotated and {counts['partially_unannotated']} partially annotated "
                f"drivers; {floating} of them drive no load (no net or a net with no wire)")


# constraints

DELAY_LINE = re.compile(r"^\s*set_(input|output)_delay\b.*$", re.M)


def port_slack_rows(path, result, columns):
    """{(port, side): fields after the side} of a slack table with the given number of columns."""
    rows = {}
    if not Path(path).is_file():
        result.fail(f"no slacks in {path}")
        return rows
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != columns or fields[1] not in ("max", "min"):
            result.fail(f"{path}: unparsed line {line.strip()}")
            continue
        if fields[2] != "none":
            try:
                float(fields[2])
            except ValueError:
                result.fail(f"{path}: unparsed slack {line.strip()}")
                continue
        rows[(fields[0], fields[1])] = fields[2:]
    return rows


def check_sdc(sdc, own_file, readback_file, result, table=None):
    """Every port's slack with the delivered constraints against the block's own, both checks."""
    if not Path(sdc).is_file():
        result.fail(f"missing {sdc}")
        return
    text = open(sdc).read()
    for match in HELPER_WORDS.finditer(text):
        line = text[text.rfind("\n", 0, match.start()) + 1:text.find("\n", match.start())]
        result.fail(f"{sdc} still depends on the helper: {line.strip()}")
    for match in ENVIRONMENT_WORDS.finditer(text):
        line = text[text.rfind("\n", 0, match.start()) + 1:text.find("\n", match.start())]
        result.fail(f"{sdc} reads the environment: {line.strip()}")
    for match in DELAY_LINE.finditer(text):
        if not re.match(r"^set_\w+_delay -clock \w+ -(max|min) -?[\d.]+ ", match.group(0)):
            result.fail(f"port delay without a clock and a number: {match.group(0)}")
    own = port_slack_rows(own_file, result, 4)
    readback = port_slack_rows(readback_file, result, 3)
    if set(own) != set(readback):
        result.fail(f"ports differ from the block's own timing: {sorted(set(own) ^ set(readback))[:4]}")
    if not own:
        result.fail("no port compared")
        return

    optimism = (-float("inf"), None)
    groups = {}
    compared = 0
    for key in sorted(own):
        slack, group = own[key]
        other = readback.get(key, [None])[0]
        if other is None:
            continue
        if (slack == "none") != (other == "none"):
            result.fail(f"{key[0]} {key[1]}: {slack} in the block's timing, {other} with {sdc}")
            continue
        if slack == "none":
            continue
        compared += 1
        difference = float(other) - float(slack)
        if difference > optimism[0]:
            optimism = (difference, key)
        if difference > OPTIMISM_TOLERANCE_PS:
            result.fail(f"{key[0]} {key[1]}: slack {float(other):.3f} ps, {difference:.3f} ps more than "
                        f"the block's own {float(slack):.3f} ps")
        entry = groups.setdefault((group, key[1]), {"ports": 0, "pessimism": (-float("inf"), None),
                                                    "own": float("inf"), "delivered": float("inf")})
        entry["ports"] += 1
        entry["pessimism"] = max(entry["pessimism"], (-difference, key[0]))
        entry["own"] = min(entry["own"], float(slack))
        entry["delivered"] = min(entry["delivered"], float(other))
    for (group, side), entry in groups.items():
        if abs(entry["delivered"] - entry["own"]) > SLACK_TOLERANCE_PS:
            result.fail(f"group {group} {side}: worst slack {entry['delivered']:.3f} ps, "
                        f"the block's own {entry['own']:.3f} ps")
    pessimism = max((entry["pessimism"] + (group, side) for (group, side), entry in groups.items()),
                    default=(0.0, "-", "-", "-"))
    result.note(f"{len(own)} port checks, {compared} timed; worst optimism {optimism[0]:+.3f} ps "
                f"({optimism[1][0]} {optimism[1][1]}), largest pessimism {pessimism[0]:.3f} ps "
                f"({pessimism[1]} {pessimism[3]}) (optimism tolerance {OPTIMISM_TOLERANCE_PS} ps)")
    if table is not None:
        for (group, side), entry in sorted(groups.items()):
            amount, port = entry["pessimism"]
            table.append((group, side, entry["ports"], amount, port))


def check_core_period(clocks_file, period, result):
    """The core clock period that the read-back took from a functional mode's constraints."""
    periods = {}
    if Path(clocks_file).is_file():
        for line in open(clocks_file):
            fields = line.split()
            if len(fields) == 2:
                periods[fields[0]] = fields[1]
    if "core_clk" not in periods:
        result.fail(f"no core_clk period in {clocks_file}")
        return
    try:
        found = float(periods["core_clk"])
    except ValueError:
        result.fail(f"{clocks_file}: unparsed period {periods['core_clk']}")
        return
    if abs(found - period) > 1e-3:
        result.fail(f"core_clk period {found:g} ps, the grade's is {period:g} ps")
    else:
        result.note(f"core_clk period {found:g} ps")


# Liberty

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"unreadable text at character {position}")
        position = match.end()
        if match.group(1) is not None:
            yield match.group(1)[1:-1]
        elif match.group(2) is not None:
            yield ("symbol", match.group(2))
        elif match.group(3) is not None:
            yield match.group(3)


def parse_liberty(text):
    tokens = [token for token in liberty_tokens(text)]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError("the file ends inside a group")
        position += 1
        return tokens[position - 1]

    def arguments():
        values = []
        while True:
            token = take()
            if token == ("symbol", ")"):
                return values
            if token != ("symbol", ","):
                values.append(token)

    def body(group):
        while True:
            name = take()
            if name == ("symbol", "}"):
                return group
            if isinstance(name, tuple):
                raise ValueError(f"unexpected {name[1]} in {group.kind}")
            symbol = take()
            if symbol == ("symbol", ":"):
                words = []
                while True:
                    token = take()
                    if token == ("symbol", ";"):
                        break
                    words.append(token if isinstance(token, str) else token[1])
                group.attributes[name] = " ".join(words)
            elif symbol == ("symbol", "("):
                values = arguments()
                if position < len(tokens) and tokens[position] == ("symbol", "{"):
                    take()
                    group.groups.append(body(Group(name, values)))
                else:
                    if position < len(tokens) and tokens[position] == ("symbol", ";"):
                        take()
                    group.attributes.setdefault(name, []).append(values)
            else:
                raise ValueError(f"unexpected token after {name}")

    kind = take()
    if take() != ("symbol", "("):
        raise ValueError("no library group")
    library = Group(kind, arguments())
    if take() != ("symbol", "{"):
        raise ValueError("no library body")
    body(library)
    if position != len(tokens):
        raise ValueError("text after the library group")
    return library


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


INDEX_SNAP = 5e-4


def axis_weights(axis, point):
    """(index, weight) pairs of a linear lookup on one axis, extended beyond its ends. A point within
    INDEX_SNAP of an index reads that index alone."""
    for index, value in enumerate(axis):
        if abs(point - value) <= INDEX_SNAP:
            return [(index, 1.0)]
    if len(axis) == 1:
        return [(0, 1.0)]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return [(index, 1.0 - share), (index + 1, share)]


def table_axes(table, templates):
    """Variable and index of each axis of a Liberty table."""
    template = templates.get(table.args[0]) if table.args else None
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}") if template else None
        if variable is None:
            break
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        axes.append((variable, [float(value) for value in index[0][0].split(",")]))
    return axes


def table_rows(table, templates):
    if not hasattr(table, "parsed"):
        table.parsed = (table_axes(table, templates),
                        [[float(value) for value in row.split(",")] for row in table.attributes["values"][0]])
    return table.parsed


def table_value(table, templates, point):
    """Value of a Liberty table at the given variables, and the entry read when the point lies on an
    index of every axis (None otherwise)."""
    axes, rows = table_rows(table, templates)
    if not axes:
        return rows[0][0], ()
    weights = [axis_weights(axis, point[name]) for name, axis in axes]
    entry = tuple(pairs[0][0] for pairs in weights) if all(len(pairs) == 1 for pairs in weights) else None
    if len(axes) == 1:
        return sum(weight * rows[0][index] for index, weight in weights[0]), entry
    value = sum(first_weight * second_weight * rows[first][second]
                for first, first_weight in weights[0] for second, second_weight in weights[1])
    return value, entry


def model_arcs(library):
    """Every timing group of the model's one cell, by pin, timing type, related pin and early flag."""
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the model")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    arcs = {}
    for pin in pins_of(cells[0]):
        capacitance = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.find("timing"):
            key = (pin.args[0], timing.attributes.get("timing_type"), timing.attributes.get("related_pin"),
                   "sdf_cond" in timing.attributes)
            arcs.setdefault(key, []).append((timing, capacitance))
    return arcs, templates


def model_constraints(text):
    def number(pattern):
        match = re.search(pattern, text, re.M)
        if not match:
            raise ValueError(f"the model constraints have no line matching {pattern}")
        return float(match.group(1))
    # The model session sets the port slews and loads of each comparison point itself.
    if re.search(r"^\s*(set_driving_cell|set_input_transition)", text, re.M):
        raise ValueError("the model constraints set port slews, which the comparison points would not override")
    facts = {
        "setup_uncertainty": number(r"^set_clock_uncertainty -setup (\S+) \[all_clocks\]"),
        "hold_uncertainty": number(r"^set_clock_uncertainty -hold (\S+) \[all_clocks\]"),
        "late": number(r"^set_timing_derate -late (\S+) -cell_delay\s*$"),
        "early": number(r"^set_timing_derate -early (\S+) -cell_delay\s*$"),
    }
    if facts["late"] != number(r"^set_timing_derate -late (\S+) -net_delay\s*$") or \
            facts["early"] != number(r"^set_timing_derate -early (\S+) -net_delay\s*$"):
        raise ValueError("cell and net derates differ")
    # ports bounded by a delay that ignores the clock tree, which the model gives as a clocked check
    facts["max_delay"] = {match.group(2): float(match.group(1)) for match in re.finditer(
        r"^set_max_delay (\S+) -ignore_clock_latency -from \[get_ports \{?([\w\[\]]+)\}?\]\s*$", text, re.M)}
    # a port with a budget on one clock that reaches registers of another through a bound between the clocks
    facts["clock_max_delay"] = {(match.group(2), match.group(3)): float(match.group(1)) for match in re.finditer(
        r"^set_max_delay (\S+) -ignore_clock_latency -from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]\s*$",
        text, re.M)}
    facts["input_budget"] = {(match.group(3), match.group(1)): float(match.group(2)) for match in re.finditer(
        r"^set_input_delay -clock (\w+) -max (\S+) \[get_ports \{?([\w\[\]]+)\}?\]\s*$", text, re.M)}
    return facts


def launch_clock(facts, port, capture):
    """The clock of the port's budget from which a bound between clocks reaches the capture clock."""
    for (name, launch) in facts["input_budget"]:
        if name == port and launch != capture and (launch, capture) in facts["clock_max_delay"]:
            return launch
    return None


# Arc kinds: how the model's value is read, what it must equal in the flat timing, and the sign of a
# pessimistic difference.
# Setup S = T - U - B - slack for a budget B (late data, early capture clock); a port bounded by
# set_max_delay D -ignore_clock_latency gives S = D - slack - early clock arrival at the register, and a
# port with budget B on another clock, bounded by D between the clocks, gives S = D - B - slack - early.
# Hold H = B - U - slack. A clock-to-output arc is the arrival at the port from the ideal clock edge.
# A pulse width arc is the port's pulse width less the worst slack of the clock's pins.
ARC_KINDS = {
    ("input", "max"): ("setup", "setup_rising", False, ("rise_constraint", "fall_constraint"), max, 1),
    ("input", "min"): ("hold", "hold_rising", False, ("rise_constraint", "fall_constraint"), max, 1),
    ("output", "max"): ("clock-to-output max", "rising_edge", False, ("cell_rise", "cell_fall"), max, 1),
    ("output", "min"): ("clock-to-output min", "rising_edge", True, ("cell_rise", "cell_fall"), min, -1),
}
ARC_ORDER = ["setup", "hold", "clock-to-output max", "clock-to-output min", "input-to-output max",
             "input-to-output min", "clock tree min", "clock tree max", "minimum period", "pulse width"]
RECORD_FIELDS = {"arc": 15, "through": 7, "tree": 7, "period": 4, "pulse": 7}


def read_points(ports_file, result):
    """The flat timing of the model session, as a list of ((i, j), records)."""
    points = []
    for line in open(ports_file):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "point" and len(fields) == 3 and all(field.isdigit() for field in fields[1:]):
            points.append(((int(fields[1]), int(fields[2])), []))
        elif not points:
            result.fail(f"{ports_file}: a record before the first point: {line.strip()}")
        else:
            points[-1][1].append(fields)
    return points


def point_label(variables, names):
    parts = {"clock": f"clock {variables.get('clock_slew', 0):g} ps", "data": f"data {variables.get('data_slew', 0):g} ps",
             "load": f"load {variables.get('load', 0):g} fF"}
    return ", ".join(parts[name] for name in names)


def check_arcs(liberty_text, ports_file, model_sdc, corner, result, report, rows=None):
    """Every model arc against the flat timing at every point of the model session. A point more than
    OPTIMISM_TOLERANCE_PS optimistic fails, and so does one more than ARC_TOLERANCE_PS pessimistic
    (for pulse width arcs, against the flat timing without the clock reconvergence credit, which the
    model writer leaves out). Every entry of every compared table must be read on its indices."""
    try:
        library = parse_liberty(liberty_text)
        arcs, templates = model_arcs(library)
        facts = model_constraints(open(model_sdc).read())
    except (OSError, ValueError, KeyError, IndexError) as error:
        result.fail(f"model not checked: {error}")
        return
    if not Path(ports_file).is_file():
        result.fail(f"no flat port timing in {ports_file}")
        return
    points = read_points(ports_file, result)
    rows = [] if rows is None else rows
    used = set()
    entries = {}

    def model_value(key, names, pick, variables):
        found = arcs.get(key, [])
        if len(found) != 1:
            result.fail(f"{key[0]}: {len(found)} {key[1]} arcs to {key[2]} in the model, the flat timing has 1")
            return None
        used.add(key)
        timing, capacitance = found[0]
        variables = dict(variables, total_output_net_capacitance=variables["load"] + capacitance,
                         related_pin_transition=variables["clock_slew"], input_net_transition=variables["clock_slew"],
                         constrained_pin_transition=variables["data_slew"])
        if "through" in variables:
            variables["input_net_transition"] = variables["data_slew"]
        values = []
        try:
            for table in timing.groups:
                if table.kind not in names:
                    continue
                value, entry = table_value(table, templates, variables)
                values.append(value)
                axes, rows_of_table = table_rows(table, templates)
                seen = entries.setdefault((key, table.kind), (
                    max(1, len(rows_of_table)) * max(1, len(rows_of_table[0])), set()))
                if entry is not None:
                    seen[1].add(entry)
            if not values:
                result.fail(f"{key[0]} {key[1]}: no {' or '.join(names)} table")
                return None
            return pick(values)
        except (ValueError, KeyError, IndexError) as error:
            result.fail(f"{key[0]} {key[1]}: table not read: {error}")
            return None

    def compare(variables, label_names, kind, name, clock, model, expected, sign, detail, bound=None):
        if model is None:
            return
        label = point_label(variables, label_names)
        optimism = sign * (expected - model)
        pessimism = sign * (model - (expected if bound is None else bound))
        arc = clock if kind in ("clock tree min", "clock tree max", "pulse width") else name
        rows.append({"label": label, "kind": kind, "name": name, "arc": arc, "clock": clock, "flat": expected,
                     "model": model, "optimism": optimism, "pessimism": pessimism, "detail": detail,
                     "variables": variables})
        if optimism > OPTIMISM_TOLERANCE_PS:
            result.failed_at.add((label, name))
            result.fail(f"at {label}: {name} {kind}: model {model:.3f} ps, flat timing {expected:.3f} ps, "
                        f"{optimism:.3f} ps optimistic")
        elif pessimism > ARC_TOLERANCE_PS:
            result.failed_at.add((label, name))
            result.fail(f"at {label}: {name} {kind}: model {model:.3f} ps, flat timing "
                        f"{expected if bound is None else bound:.3f} ps, {pessimism:.3f} ps pessimistic")

    for _, records in points:
        for fields in records:
            if RECORD_FIELDS.get(fields[0]) != len(fields):
                result.fail(f"{ports_file}: unparsed line {' '.join(fields)}")
                continue
            try:
                if fields[0] == "arc":
                    port, direction, side, clock, period, budget, slack, arrival, required, early, late = fields[1:12]
                    variables = {"clock_slew": float(fields[12]), "data_slew": float(fields[13]),
                                 "load": float(fields[14])}
                    kind, timing_type, early_group, names, pick, sign = ARC_KINDS[(direction, side)]
                    if clock == "-":
                        result.fail(f"{port} {side}: the flat timing has an unclocked path, which no arc models")
                        continue
                    slack, arrival = float(slack), float(arrival)
                    model = model_value((port, timing_type, clock, early_group), names, pick, variables)
                    if kind == "setup" and budget != "none":
                        expected = float(period) - facts["setup_uncertainty"] - float(budget) - slack
                        detail = f"budget {float(budget):.2f}, slack {slack:.2f}"
                    elif kind == "setup" and port in facts["max_delay"]:
                        expected = facts["max_delay"][port] - slack - float(early)
                        detail = f"max delay {facts['max_delay'][port]:g}, slack {slack:.2f}, clock {float(early):.2f}"
                    elif kind == "setup" and launch_clock(facts, port, clock):
                        launch = launch_clock(facts, port, clock)
                        bound = facts["clock_max_delay"][(launch, clock)]
                        launch_budget = facts["input_budget"][(port, launch)]
                        expected = bound - launch_budget - slack - float(early)
                        detail = (f"max delay {bound:g} from {launch}, budget {launch_budget:.2f}, slack {slack:.2f}, "
                                  f"clock {float(early):.2f}")
                    elif kind == "hold" and budget != "none":
                        expected = float(budget) - facts["hold_uncertainty"] - slack
                        detail = f"budget {float(budget):.2f}, slack {slack:.2f}"
                    elif kind.startswith("clock-to-output"):
                        expected = arrival
                        detail = f"slack {slack:.2f}"
                    else:
                        result.fail(f"{port} {kind}: no budget and no max delay, so the flat value is unknown")
                        continue
                    label_names = ("clock", "load") if direction == "output" else ("clock", "data")
                    compare(variables, label_names, kind, port, clock, model, expected, sign, detail)
                elif fields[0] == "through":
                    source, target, side, arrival = fields[1:5]
                    variables = {"clock_slew": 0.0, "data_slew": float(fields[5]), "load": float(fields[6]),
                                 "through": True}
                    key = (target, "combinational", source, side == "min")
                    model = model_value(key, ("cell_rise", "cell_fall"), max if side == "max" else min, variables)
                    compare(variables, ("data", "load"), f"input-to-output {side}", f"{source}->{target}", "-", model,
                            float(arrival), 1 if side == "max" else -1, "")
                elif fields[0] == "tree":
                    clock = fields[1]
                    times = dict(zip(("min_rise", "min_fall", "max_rise", "max_fall"), map(float, fields[2:6])))
                    variables = {"clock_slew": float(fields[6]), "data_slew": 0.0, "load": 0.0}
                    for side in ("min", "max"):
                        for edge in ("rise", "fall"):
                            model = model_value((clock, f"{side}_clock_tree_path", None, False), (f"cell_{edge}",),
                                                max, variables)
                            compare(variables, ("clock",), f"clock tree {side}", f"{clock} {edge}", clock, model,
                                    times[f"{side}_{edge}"], 1 if side == "max" else -1, "")
                elif fields[0] == "period":
                    clock = fields[1]
                    variables = {"clock_slew": float(fields[3]), "data_slew": 0.0, "load": 0.0}
                    model = model_value((clock, "minimum_period", clock, False), ("rise_constraint", "fall_constraint"),
                                        max, variables)
                    compare(variables, ("clock",), "minimum period", clock, clock, model, float(fields[2]), 1, "")
                elif fields[0] == "pulse":
                    clock = fields[1]
                    high, low, high_bare, low_bare = map(float, fields[2:6])
                    variables = {"clock_slew": float(fields[6]), "data_slew": 0.0, "load": 0.0}
                    for table, polarity, need, bare in (("rise_constraint", "high", high, high_bare),
                                                        ("fall_constraint", "low", low, low_bare)):
                        model = model_value((clock, "min_pulse_width", clock, False), (table,), max, variables)
                        compare(variables, ("clock",), "pulse width", f"{clock} {polarity}", clock, model, need, 1,
                                f"without the reconvergence credit {bare:.2f}", bound=bare)
            except (ValueError, KeyError) as error:
                result.fail(f"{ports_file}: unparsed line {' '.join(fields)} ({error})")

    # every entry of every compared table read on its indices
    missing = sorted((key, kind, total - len(seen)) for (key, kind), (total, seen) in entries.items()
                     if len(seen) < total)
    for key, kind, count in missing[:10]:
        result.fail(f"{key[0]} {key[1]} (related {key[2]}): {count} entries of the {kind} table never compared")
    if len(missing) > 10:
        result.fail(f"{len(missing) - 10} more tables with entries never compared")

    left = sorted(key for key in arcs if key not in used)
    for key in left:
        result.fail(f"model arc {key[1]} of {key[0]} (related {key[2]}) has no path in the flat timing")
    if not rows:
        result.fail("no arc compared")
    kinds = {}
    for row in rows:
        entry = kinds.setdefault(row["kind"], {"count": 0, "arcs": set(), "optimism": row, "pessimism": row})
        entry["count"] += 1
        entry["arcs"].add(row["arc"])
        if row["optimism"] > entry["optimism"]["optimism"]:
            entry["optimism"] = row
        if row["pessimism"] > entry["pessimism"]["pessimism"]:
            entry["pessimism"] = row
    for kind in ARC_ORDER:
        if kind not in kinds and not kind.startswith("input-to-output"):
            result.fail(f"no {kind} arc compared")

    summary = []
    for kind in ARC_ORDER:
        if kind not in kinds:
            continue
        entry = kinds[kind]
        worst, largest = entry["optimism"], entry["pessimism"]
        text = (f"{kind}: {len(entry['arcs'])} arcs, {entry['count']} comparisons, worst optimism "
                f"{worst['optimism']:+.3f} ps ({worst['name']} at {worst['label']}), largest pessimism "
                f"{largest['pessimism']:.3f} ps ({largest['name']} at {largest['label']})")
        if kind == "pulse width":
            credit = max((row for row in rows if row["kind"] == kind), key=lambda row: -row["optimism"])
            text += (f" beyond the flat timing without its reconvergence credit, and up to {-credit['optimism']:.3f} ps "
                     f"({credit['name']} at {credit['label']}) against the flat timing with it")
        summary.append(text)
    if not any(kind.startswith("input-to-output") for kind in kinds):
        summary.append("input-to-output: none in the model or the flat timing")
    total = sum(count for count, _ in entries.values())
    read = sum(len(seen) for _, seen in entries.values())
    worst = max(rows, key=lambda row: row["optimism"], default=None)
    largest = max(rows, key=lambda row: row["pessimism"], default=None)
    result.note(f"{len(rows)} arc comparisons of {len(used)} arcs at {len(points)} points, {read} of {total} table "
                f"entries compared on their indices (optimism limit {OPTIMISM_TOLERANCE_PS} ps, pessimism limit "
                f"{ARC_TOLERANCE_PS} ps)")
    if worst:
        result.note(f"worst optimism {worst['optimism']:+.3f} ps ({worst['name']} {worst['kind']} at {worst['label']}), "
                    f"largest pessimism {largest['pessimism']:.3f} ps ({largest['name']} {largest['kind']} at "
                    f"{largest['label']})")
    for line in summary:
        result.note(line)

    report.append(f"corner {corner}")
    report.append(f"  setup uncertainty {facts['setup_uncertainty']:g} ps, hold uncertainty "
                  f"{facts['hold_uncertainty']:g} ps, derates {facts['late']:g} late and {facts['early']:g} early")
    report.append(f"  {len(rows)} comparisons at {len(points)} points, {read} of {total} table entries on their indices")
    for line in summary:
        report.append(f"  {line}")
    report.append("")
    report.append(f"  {'point':<30} {'arc':<20} {'port':<26} {'clock':<11} {'flat':>9} {'model':>9} {'optimism':>8}  from")
    for row in sorted(rows, key=lambda row: -row["optimism"]):
        report.append(f"  {row['label']:<30} {row['kind']:<20} {row['name']:<26} {row['clock']:<11} {row['flat']:9.3f} "
                      f"{row['model']:9.3f} {row['optimism']:+8.3f}  {row['detail']}")
    report.append("")


CORRECTION_NOTE = re.compile(r"timing_type\s*:\s*(\w+)\s*;\s*/\* raised to the flat timing at (\d+) of (\d+) points, "
                             r"at most ([-\d.]+) ps \*/(\s*sdf_cond\s*:)?")
LOWERING_NOTE = re.compile(r"/\* lowered to the flat timing at (\d+) of (\d+) points, at most ([-\d.]+) ps \*/\s*"
                           r"timing_type\s*:\s*(\w+)\s*;(?:\s*/\* raised[^*]*\*/)?(\s*sdf_cond\s*:)?")


def read_corrections(path, result):
    """The arcs of the model writer's correction report."""
    arcs = []
    if not Path(path).is_file():
        result.fail(f"no correction report in {path}")
        return arcs
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "arc" and len(fields) == 11 and fields[7] in ("yes", "no") and fields[10] in ("yes", "no"):
                arcs.append({"pin": fields[1], "type": fields[2], "related": fields[3], "points": int(fields[4]),
                             "short": int(fields[5]), "largest": float(fields[6]), "corrected": fields[7] == "yes",
                             "high": int(fields[8]), "excess": float(fields[9]), "lowered": fields[10] == "yes"})
            else:
                result.fail(f"{path}: unparsed line {line.strip()}")
        except ValueError:
            result.fail(f"{path}: unparsed line {line.strip()}")
    if not arcs:
        result.fail(f"{path}: no arc")
    return arcs


def check_corrections(liberty_text, path, corner, result, report):
    """The corrections that the writer reports are the ones the model carries."""
    arcs = read_corrections(path, result)
    reported = {(arc["pin"], arc["type"], arc["related"]): arc for arc in arcs if arc["corrected"]}
    written = {}
    for match in CORRECTION_NOTE.finditer(liberty_text):
        start = liberty_text.rfind('pin("', 0, match.start())
        pin = liberty_text[start + 5:liberty_text.index('"', start + 5)] if start >= 0 else "?"
        group = liberty_text.rfind("timing()", 0, match.start())
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', liberty_text[group:match.start()])
        kind = match.group(1) + ("_early" if match.group(5) else "")
        written[(pin, kind, related.group(1) if related else "-")] = (int(match.group(2)), int(match.group(3)),
                                                                      float(match.group(4)))
    for key in sorted(set(reported) | set(written)):
        name = f"{key[0]} {key[1]} (related {key[2]})"
        if key not in written:
            result.fail(f"{name}: correction reported, none in the model")
        elif key not in reported:
            result.fail(f"{name}: correction in the model, none reported")
        elif written[key][:2] != (reported[key]["short"], reported[key]["points"]) or \
                abs(written[key][2] - reported[key]["largest"]) > 0.0005:
            result.fail(f"{name}: the model notes {written[key]}, the report {reported[key]['short']} of "
                        f"{reported[key]['points']} points and {reported[key]['largest']:.3f} ps")
    reported_low = {(arc["pin"], arc["type"], arc["related"]): arc for arc in arcs if arc["lowered"]}
    written_low = {}
    for match in LOWERING_NOTE.finditer(liberty_text):
        start = liberty_text.rfind('pin("', 0, match.start())
        pin = liberty_text[start + 5:liberty_text.index('"', start + 5)] if start >= 0 else "?"
        group = liberty_text.rfind("timing()", 0, match.start())
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', liberty_text[group:match.start()])
        kind = match.group(4) + ("_early" if match.group(5) else "")
        written_low[(pin, kind, related.group(1) if related else "-")] = (int(match.group(1)), int(match.group(2)),
                                                                          float(match.group(3)))
    for key in sorted(set(reported_low) | set(written_low)):
        name = f"{key[0]} {key[1]} (related {key[2]})"
        if key not in written_low:
            result.fail(f"{name}: lowering reported, none in the model")
        elif key not in reported_low:
            result.fail(f"{name}: lowering in the model, none reported")
        elif written_low[key][:2] != (reported_low[key]["high"], reported_low[key]["points"]) or \
                abs(written_low[key][2] - reported_low[key]["excess"]) > 0.0005:
            result.fail(f"{name}: the model notes lowering {written_low[key]}, the report {reported_low[key]['high']} of "
                        f"{reported_low[key]['points']} points and {reported_low[key]['excess']:.3f} ps")
    if not arcs:
        return
    corrected = [arc for arc in arcs if arc["corrected"]]
    kinds = {}
    for arc in corrected:
        kinds[arc["type"]] = kinds.get(arc["type"], 0) + 1
    text = f"{len(corrected)} of {len(arcs)} compared arcs raised to the flat timing"
    if corrected:
        largest = max(corrected, key=lambda arc: arc["largest"])
        text += (f" ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), at "
                 f"{sum(arc['short'] for arc in corrected)} of {sum(arc['points'] for arc in corrected)} of their "
                 f"points; largest optimism before {largest['largest']:.3f} ps ({largest['pin']} {largest['type']})")
    left = max((arc for arc in arcs if not arc["corrected"]), key=lambda arc: arc["largest"], default=None)
    if left:
        text += f"; largest optimism left uncorrected {left['largest']:.3f} ps ({left['pin']} {left['type']})"
    lowered = [arc for arc in arcs if arc["lowered"]]
    if lowered:
        most = max(lowered, key=lambda arc: arc["excess"])
        text += (f"; {len(lowered)} arcs lowered to it at {sum(arc['high'] for arc in lowered)} points, largest "
                 f"pessimism before {most['excess']:.3f} ps ({most['pin']} {most['type']})")
    result.note(text)

    report.append(f"corrections at {corner}")
    report.append(f"  {text}")
    report.append(f"  {'port':<26} {'arc':<18} {'related':<11} {'points':>6} {'short':>6} {'largest (ps)':>12}")
    for arc in sorted(corrected, key=lambda arc: -arc["largest"]):
        report.append(f"  {arc['pin']:<26} {arc['type']:<18} {arc['related']:<11} {arc['points']:6d} {arc['short']:6d} "
                      f"{arc['largest']:12.3f}")
    report.append("")


def check_liberty(liberty, facts_file, ports, session_ok, result):
    if not session_ok:
        result.fail(f"the timer did not read {liberty} back")
    rows = read_facts(facts_file, result)
    pins = {row[1]: row[2] for row in rows if row[0] == "pin"}
    if rows and not pins:
        result.fail("no pins read back")
    for name, direction in ports.items():
        if pins.get(name) != direction:
            result.fail(f"port {name} ({direction}) is {pins.get(name, 'missing')} in the model")
    result.note(f"{len(pins)} pins read back by the timer")


# sessions

def run_session(pnr, check, corner, reports, views, extra=None):
    environment = dict(os.environ, VIEW_CHECK=check, VIEW_CORNER=corner, VIEWS_DIR=str(views),
                       VIEW_REPORTS=str(reports))
    environment.update(extra or {})
    log = Path(reports) / f"readback_{check}_{corner}.log"
    command = shlex.split(pnr) + ["flow/views_check.tcl"]
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                  timeout=SESSION_TIMEOUT_S).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        with open(log, "a") as handle:
            handle.write(f"\n{error}\n")
        return False
    return code == 0


def run_parser(pnr, source, log):
    environment = dict(os.environ, VIEW_PARSE_ONLY=str(source))
    try:
        with open(log, "w") as handle:
            code = subprocess.run(shlex.split(pnr) + ["flow/views.tcl"], stdout=handle, stderr=subprocess.STDOUT,
                                  env=environment, timeout=SESSION_TIMEOUT_S).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        with open(log, "a") as handle:
            handle.write(f"\n{error}\n")
        return False
    return code == 0


def session_result(name, ok, log):
    result = Result(name)
    if not ok:
        tail = open(log).read().strip().splitlines()[-3:] if Path(log).is_file() else []
        result.fail(f"read-back session failed, see {log}: {' | '.join(tail)}")
    return result


def check_all(args):
    views = Path(args.views)
    reports = views / "reports"
    reports.mkdir(parents=True, exist_ok=True)
    layout = read_def(args.def_file)
    cell = args.cell
    results = []
    report = ["Liberty model arcs against the flat timing of the block", ""]
    pessimism = ["Largest pessimism of the delivered constraints against the block's own, by budget line (ps)", ""]

    modes = view_modes(args.periods)
    result = Result("names")
    check_folder_names(views, cell, args.corners, result, modes)
    if layout["design"] != cell:
        result.note(f"the layout's design {layout['design']} is handed off as {cell}")
    results.append(result)

    result = Result("gds")
    check_gds(views / f"{cell}.gds", layout, args.klayout_python, result, cell, args.gds)
    results.append(result)

    netlist = views / f"{cell}.v"
    netlist_text = netlist.read_text() if netlist.is_file() else ""
    design_ok = {corner: run_session(args.pnr, "design", corner, reports, views,
                                     {"CELL": cell, "VIEW_MODES": " ".join(modes)})
                 for corner in args.corners}
    facts = {}
    for corner in args.corners:
        result = session_result(f"netlist {corner}", design_ok[corner], reports / f"readback_design_{corner}.log")
        facts[corner] = design_facts(reports / f"readback_design_{corner}.txt", result)
        check_netlist(facts[corner], reports / "database.txt", result)
        if corner == args.corners[0]:
            check_netlist_name(netlist_text, cell, result)
            result.note(f"module {cell}; equivalence with the RTL is proved by the layout equivalence step on "
                        "the final netlist")
            if Path(args.netlist).is_file():
                original = Path(args.netlist).read_text()
                if netlist_text == original:
                    result.note(f"identical to {args.netlist}")
                elif netlist_text == re.sub(rf"^(\s*module\s+){re.escape(layout['design'])}\b",
                                            rf"\g<1>{cell}", original, count=1, flags=re.M):
                    result.note(f"identical to {args.netlist} apart from the module name")
        results.append(result)
    del netlist_text
    ports = facts[args.corners[0]]["ports"]

    ok = run_session(args.pnr, "lef", args.corners[0], reports, views, {"CELL": cell})
    result = session_result("lef", ok, reports / f"readback_lef_{args.corners[0]}.log")
    if not ports:
        result.fail("no netlist ports read back")
    lef = views / f"{cell}.lef"
    check_lef_name(lef.read_text() if lef.is_file() else "", cell, result)
    check_lef(reports / "readback_lef.txt", layout, ports, result, cell)
    results.append(result)

    for corner in args.corners:
        log = reports / f"readback_design_{corner}.log"
        result = session_result(f"spef {corner}", design_ok[corner], log)
        spef = views / f"{cell}_{corner}.spef"
        check_spef_name(head_text(spef) if spef.is_file() else "", cell, result)
        check_spef(facts[corner], result)
        results.append(result)

        for mode in modes:
            result = session_result(f"sdc {mode} {corner}", design_ok[corner], log)
            table = []
            sdc = views / f"{cell}_{mode}_{corner}.sdc"
            check_sdc_name(sdc, sdc.read_text() if sdc.is_file() else "", cell, mode, corner, result)
            if mode.startswith("func"):
                period = float(mode[5:]) if mode != "func" else args.periods[0]
                check_core_period(reports / f"readback_clocks_{mode}_{corner}.txt", period, result)
            check_sdc(sdc, reports / f"slack_{mode}_{corner}_own.txt",
                      reports / f"readback_slack_{mode}_{corner}.txt", result, table)
            results.append(result)
            pessimism.append(f"{mode} {corner}")
            pessimism.append(f"  {'ports':<60} {'check':<5} {'count':>5} {'pessimism':>9}  port")
            for group, side, count, amount, port in table:
                pessimism.append(f"  {group:<60} {side:<5} {count:5d} {round(amount, 3) + 0.0:9.3f}  {port}")
            pessimism.append("")

        liberty = views / f"{cell}_{corner}.lib"
        ok_liberty = run_session(args.pnr, "liberty", corner, reports, views, {"CELL": cell})
        result = Result(f"liberty {corner}")
        check_liberty(liberty, reports / f"readback_liberty_{corner}.txt", ports, ok_liberty, result)
        if liberty.is_file():
            liberty_text = liberty.read_text()
            check_liberty_name(liberty_text, cell, corner, result)
            check_arcs(liberty_text, reports / f"ports_{corner}.txt",
                       reports / f"{cell}_model_{corner}.sdc", corner, result, report)
            check_corrections(liberty_text, reports / f"corrections_{corner}.txt", corner, result, report)
            del liberty_text
        else:
            result.fail(f"missing {liberty}")
        results.append(result)

    (views / "timing_arcs.txt").write_text("\n".join(report) + "\n")
    (views / "port_slacks.txt").write_text("\n".join(pessimism) + "\n")
    lines = []
    for result in results:
        lines += result.lines()
    failed = [result.name for result in results if not result.passed]
    lines.append(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    (views / "views_check.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return not failed


# bad inputs, each of which must fail its check

def group_end(text, start):
    """Position just after the brace that closes the group opening at or after start."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, text.index("{", start)):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced group")


def shift_entries(text, port, timing_type, early, conditions, amount, kinds=None):
    """The model text with the table entries of one arc that a lookup at the given variables reads
    moved by an amount, in every table of the arc on those variables (or in the tables named). A
    load is given without the pin's own capacitance."""
    library = parse_liberty(text)
    arcs, templates = model_arcs(library)
    timing, capacitance = arcs[(port, timing_type, next(key[2] for key in arcs
                                                       if key[:2] == (port, timing_type)), early)][0]
    conditions = {variable: value + (capacitance if variable == "total_output_net_capacitance" else 0.0)
                  for variable, value in conditions.items()}
    pin_start = text.index(f'pin("{port}")')
    pin_end = group_end(text, pin_start)
    position = pin_start
    while True:
        position = text.index("timing()", position, pin_end)
        end = group_end(text, position)
        body = text[position:end]
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", body) and bool(re.search(r"sdf_cond\s*:", body)) == early:
            break
        position = end
    tables = {table.kind: table for table in timing.groups}
    changed = []
    last = 0
    for match in re.finditer(r'(\w+)\((\w+)\) \{(?:\s*index_\d\("[^"]*"\);)*\s*values\((.*?)\);', body, re.S):
        if match.group(1) not in tables or (kinds and match.group(1) not in kinds):
            continue
        axes = table_axes(tables[match.group(1)], templates)
        names = [name for name, _ in axes]
        if any(variable not in names for variable in conditions):
            continue
        hits = [{index for index, weight in axis_weights(axis, conditions[name]) if weight != 0.0}
                if name in conditions else set(range(len(axis))) for name, axis in axes]
        rows = re.findall(r'"([^"]*)"', match.group(3))
        new_rows = []
        for row_index, row in enumerate(rows):
            numbers = row.split(",")
            for column, number in enumerate(numbers):
                place = (row_index, column) if len(axes) == 2 else (column,)
                if all(index in hit for index, hit in zip(place, hits)):
                    numbers[column] = f"{float(number) + amount:.3f}"
            new_rows.append(",".join(numbers))
        replacement = iter(new_rows)
        values = re.sub(r'"[^"]*"', lambda _: f'"{next(replacement)}"', match.group(3))
        changed.append(body[last:match.start(3)] + values)
        last = match.end(3)
    if not changed:
        raise ValueError(f"no table of the {timing_type} arc of {port} has the variables {', '.join(conditions)}")
    body = "".join(changed) + body[last:]
    return text[:position] + body + text[end:]


def self_test(args):
    views = Path(args.views)
    reports = views / "reports"
    corner = args.corners[0]
    cell = args.cell
    stale = next(name for name in PRODUCT_CELLS if name != cell)
    layout = read_def(args.def_file)
    ports = design_facts(reports / f"readback_design_{corner}.txt", Result("ports"))["ports"]
    if not ports:
        print(f"error: run the views check first; no ports in {reports}")
        return False
    scratch = Path(tempfile.mkdtemp(prefix="views_self_test_", dir="/tmp"))
    bad_reports = scratch / "reports"
    bad_reports.mkdir()
    for mode in MODES:
        shutil.copy(reports / f"slack_{mode}_{corner}_own.txt", bad_reports)
    outcomes = []
    controls = []

    def expect_failure(case, result):
        outcomes.append((case, result))
        state = "failed as expected" if not result.passed else "PASSED, so the check misses it"
        reason = result.failures[0] if result.failures else ""
        print(f"self-test {case}: {state}: {reason}")

    def session(check, extra):
        return run_session(args.pnr, check, corner, bad_reports, views, dict(extra, CELL=cell))

    # GDS with another top cell and outline
    bad_gds = scratch / "other.gds"
    code = ("import klayout.db as kdb, sys; layout = kdb.Layout(); layout.dbu = 0.001; "
            "cell = layout.create_cell('other'); "
            "cell.shapes(layout.layer(1, 0)).insert(kdb.Box(0, 0, 10000, 10000)); layout.write(sys.argv[1])")
    subprocess.run([args.klayout_python, "-c", code, str(bad_gds)], check=False)
    result = Result("gds")
    check_gds(bad_gds, layout, args.klayout_python, result, cell)
    expect_failure("gds with another top cell", result)

    # views that keep the other product's cell name
    stale_gds = scratch / f"{stale}.gds"
    subprocess.run([args.klayout_python, str(Path(__file__).parent / "rename_gds_top.py"), str(views / f"{cell}.gds"),
                    str(stale_gds), "--name", stale], capture_output=True, check=False)
    result = Result("gds")
    check_gds(stale_gds, layout, args.klayout_python, result, cell, args.gds)
    expect_failure(f"gds with the top cell {stale}", result)
    stale_gds.unlink(missing_ok=True)

    # GDS under the cell's name with one shape of the top cell moved by one grid step
    moved_gds = scratch / "moved.gds"
    code = ("import klayout.db as kdb, sys; layout = kdb.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); "
            "layer = next(index for index in layout.layer_indexes() if not top.shapes(index).is_empty()); "
            "shape = next(iter(top.shapes(layer).each())); shape.transform(kdb.Trans(4, 0)); "
            "layout.write(sys.argv[2])")
    subprocess.run([args.klayout_python, "-c", code, str(views / f"{cell}.gds"), str(moved_gds)], check=False)
    result = Result("gds")
    check_gds(moved_gds, layout, args.klayout_python, result, cell, args.gds)
    expect_failure("gds with one shape of the top cell moved by 4 database units", result)
    moved_gds.unlink(missing_ok=True)

    lef_text = (views / f"{cell}.lef").read_text()
    stale_lef = scratch / f"{stale}.lef"
    stale_lef.write_text(re.sub(rf"^(\s*(?:MACRO|FOREIGN|END)\s+){cell}\b", rf"\g<1>{stale}", lef_text, flags=re.M))
    result = Result("lef")
    check_lef_name(stale_lef.read_text(), cell, result)
    if not session("lef", {"VIEW_LEF": str(stale_lef)}):
        result.fail(f"the read-back session stopped, see {bad_reports / f'readback_lef_{corner}.log'}")
    expect_failure(f"lef with the macro {stale}", result)

    liberty_text = (views / f"{cell}_{corner}.lib").read_text()
    stale_liberty = scratch / f"{stale}_{corner}.lib"
    stale_liberty.write_text(re.sub(rf'^(\s*(?:library|cell)\s*\(\s*"?){cell}(?=_{corner}\b|[")\s])', rf"\g<1>{stale}", liberty_text,
                                    flags=re.M))
    ok = session("liberty", {"VIEW_LIBERTY": str(stale_liberty)})
    result = Result("liberty")
    check_liberty_name(stale_liberty.read_text(), cell, corner, result)
    check_liberty(stale_liberty, bad_reports / f"readback_liberty_{corner}.txt", ports, ok, result)
    expect_failure(f"liberty with the library {stale}_{corner} and the cell {stale}", result)
    stale_liberty.unlink()

    result = Result("netlist")
    check_netlist_name(re.sub(rf"^module {cell}\b", f"module {stale}", head_text(views / f"{cell}.v"), flags=re.M),
                       cell, result)
    expect_failure(f"netlist with the module {stale}", result)

    result = Result("spef")
    check_spef_name(head_text(views / f"{cell}_{corner}.spef").replace(f'*DESIGN "{cell}"', f'*DESIGN "{stale}"'),
                    cell, result)
    expect_failure(f"spef with the design {stale}", result)

    result = Result("sdc")
    stale_sdc = scratch / f"{stale}_func_{corner}.sdc"
    check_sdc_name(stale_sdc, f"current_design {stale}\n", cell, "func", corner, result)
    expect_failure(f"sdc named {stale_sdc.name} with current_design {stale}", result)

    folder = scratch / "folder"
    folder.mkdir()
    for name in view_names(cell, args.corners) - {f"{cell}.lef"}:
        (folder / name).touch()
    (folder / f"{stale}.lef").touch()
    result = Result("names")
    check_folder_names(folder, cell, args.corners, result)
    expect_failure(f"views folder with {stale}.lef in place of {cell}.lef", result)

    # abstract with one signal pin moved along its edge
    text = lef_text
    match = re.search(r"(PIN (\w+)\n(?:(?!END).*\n)*?\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)", text)
    moved = f"{float(match.group(3)):.3f} {float(match.group(4)) + 0.864:.3f} {float(match.group(5)):.3f} {float(match.group(6)) + 0.864:.3f}"
    bad_lef = scratch / "moved.lef"
    bad_lef.write_text(text[:match.start(3)] + moved + text[match.end(6):])
    ok = session("lef", {"VIEW_LEF": str(bad_lef)})
    result = session_result("lef", ok, bad_reports / f"readback_lef_{corner}.log")
    check_lef(bad_reports / "readback_lef.txt", layout, ports, result, cell)
    expect_failure(f"lef with pin {match.group(2)} moved by 0.864 um", result)

    # Liberty model cut short
    bad_liberty = scratch / "cut.lib"
    bad_liberty.write_text(liberty_text[:len(liberty_text) * 3 // 5])
    ok = session("liberty", {"VIEW_LIBERTY": str(bad_liberty)})
    result = Result("liberty")
    check_liberty(bad_liberty, bad_reports / f"readback_liberty_{corner}.txt", ports, ok, result)
    check_arcs(bad_liberty.read_text(), reports / f"ports_{corner}.txt",
               reports / f"{cell}_model_{corner}.sdc", corner, result, [])
    expect_failure("liberty cut short", result)

    # correction report missing or cut short, and a model without one arc's correction note
    corrections = reports / f"corrections_{corner}.txt"
    result = Result("liberty corrections")
    check_corrections(liberty_text, scratch / "missing.txt", corner, result, [])
    expect_failure("correction report missing", result)

    lines = corrections.read_text().splitlines()
    first = next(index for index, line in enumerate(lines) if line.startswith("arc"))
    lines[first] = lines[first].rsplit("\t", 1)[0]
    short_report = scratch / "corrections_short.txt"
    short_report.write_text("\n".join(lines) + "\n")
    result = Result("liberty corrections")
    check_corrections(liberty_text, short_report, corner, result, [])
    expect_failure("correction report with its first arc line cut short", result)

    note = CORRECTION_NOTE.search(liberty_text)
    if note is None:
        controls.append(("model without one correction note", False))
        print("self-test model without one correction note: FAILED to make the bad model: the model has no note")
    else:
        start = liberty_text.index("/*", note.start())
        end = liberty_text.index("*/", start) + 2
        result = Result("liberty corrections")
        check_corrections(liberty_text[:start] + liberty_text[end:], corrections, corner, result, [])
        expect_failure("model without its first correction note", result)

    # a report that claims a lowering the model lacks, and a model without its first lowering note
    lines = corrections.read_text().splitlines()
    first = next(index for index, line in enumerate(lines) if line.startswith("arc") and line.endswith("\tno"))
    fields = lines[first].split("\t")
    lines[first] = "\t".join(fields[:8] + ["1", "0.600", "yes"])
    claimed = scratch / "corrections_claimed.txt"
    claimed.write_text("\n".join(lines) + "\n")
    result = Result("liberty corrections")
    check_corrections(liberty_text, claimed, corner, result, [])
    expect_failure(f"correction report claiming a lowering of {fields[1]} {fields[2]}", result)
    low = LOWERING_NOTE.search(liberty_text)
    if low is not None:
        result = Result("liberty corrections")
        check_corrections(liberty_text[:low.start()] + liberty_text[low.start():].replace(low.group(0)[:low.group(0).index("*/") + 2], "", 1),
                          corrections, corner, result, [])
        expect_failure("model without its first lowering note", result)
    else:
        print(f"self-test: no arc of the {corner} model is lowered, so the case of a model without a lowering note is not made")

    # The arc cases count only the differences that the delivered model does not already have.
    ports_file = reports / f"ports_{corner}.txt"
    model_sdc = reports / f"{cell}_model_{corner}.sdc"
    baseline = Result("liberty arcs")
    rows = []
    check_arcs(liberty_text, ports_file, model_sdc, corner, baseline, [], rows)
    known = set(baseline.failures)
    known_at = set(baseline.failed_at)
    if known:
        print(f"self-test: the delivered model already has {len(known)} arc differences over the limits, "
              "which the arc cases leave out")

    def arc_result(text):
        result = Result("liberty arcs")
        check_arcs(text, ports_file, model_sdc, corner, result, [])
        result.failures = [failure for failure in result.failures if failure not in known]
        result.failed_at -= known_at
        return result

    def exact_case(case, text, expected):
        """A bad model that must fail at exactly the expected comparisons and nowhere else."""
        result = arc_result(text)
        exact = result.failed_at == expected and all(failure.startswith("at ") for failure in result.failures)
        if not result.passed and not exact:
            result.failures.insert(0, f"but not at exactly {sorted(expected)[:3]}: failed at {sorted(result.failed_at)[:3]}")
            controls.append((case, False))
        expect_failure(case, result)

    def bad_model(case, *arguments):
        try:
            return shift_entries(liberty_text, *arguments)
        except (ValueError, KeyError, StopIteration) as error:
            controls.append((case, False))
            print(f"self-test {case}: FAILED to make the bad model: {error}")
            return None

    # Liberty model with one setup arc 10 ps larger, for rising and falling data
    port = next(fields[1] for fields in (line.rstrip("\n").split("\t") for line in open(ports_file))
                if fields[0] == "arc" and fields[2:4] == ["input", "max"] and fields[6] != "none")
    position = liberty_text.index("setup_rising", liberty_text.index(f'pin("{port}")'))
    changed = liberty_text
    for _ in range(2):
        value = re.compile(r'values\("(-?[\d.]+)').search(changed, position)
        changed = changed[:value.start(1)] + f"{float(value.group(1)) + 10:.2f}" + changed[value.end(1):]
        position = value.end()
    result = arc_result(changed)
    expect_failure(f"liberty with the setup arc of {port} 10 ps larger", result)

    # the same for a setup arc that a delay bound between clocks gives, from a port with a budget on another clock
    facts = model_constraints(model_sdc.read_text())
    bounded = next((fields for fields in (line.rstrip("\n").split("\t") for line in open(ports_file))
                    if fields[0] == "arc" and fields[2:4] == ["input", "max"] and fields[6] == "none"
                    and launch_clock(facts, fields[1], fields[4])), None)
    case = "liberty with a setup arc bounded between clocks 10 ps larger"
    group = bounded and re.search(rf'pin\("{re.escape(bounded[1])}"\) \{{\n(?:(?!\s*pin\().*\n)*?'
                                  rf'\s*related_pin : "{bounded[4]}";\n\s*timing_type : setup_rising;\n', liberty_text)
    if not group:
        controls.append((case, False))
        print(f"self-test {case}: FAILED to find such an arc in the model")
    else:
        changed = liberty_text
        position = group.end()
        for _ in range(2):
            value = re.compile(r'values\("(-?[\d.]+)').search(changed, position)
            changed = changed[:value.start(1)] + f"{float(value.group(1)) + 10:.2f}" + changed[value.end(1):]
            position = value.end()
        result = arc_result(changed)
        expect_failure(f"liberty with the setup arc of {bounded[1]} to {bounded[4]}, bounded between clocks, "
                       "10 ps larger", result)

    # Liberty model with one clock-to-output arc as the writer leaves it, without the late derate
    late = model_constraints(model_sdc.read_text())["late"]
    match = re.search(r'pin\("(\w+)"\) \{\n(?:(?!\s*pin\().*\n)*?\s*timing_type : rising_edge;\n'
                      r'(?!\s*sdf_cond)((?:(?!\s*timing\(\)).*\n)*?)\s*\}\n\s*(?:timing\(\)|\})', liberty_text)
    group = re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{[^{}]*?values\()(.*?)(\);)", lambda table: table.group(1) + re.sub(
        r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) / late:.3f}", table.group(2)) + table.group(3),
        match.group(2), flags=re.S)
    underated = liberty_text[:match.start(2)] + group + liberty_text[match.end(2):]
    result = arc_result(underated)
    expect_failure(f"liberty with the clock-to-output arc of {match.group(1)} without derate", result)
    del changed, underated

    # flat timing at one point only, and without point lines
    lines = open(ports_file).read().split("\n")
    second_point = next(index for index, line in enumerate(lines) if line.startswith("point") and index > 5)
    one_point = scratch / "ports_one_point.txt"
    one_point.write_text("\n".join(lines[:second_point]) + "\n")
    result = Result("liberty arcs")
    check_arcs(liberty_text, one_point, model_sdc, corner, result, [])
    expect_failure("flat timing at the first point only", result)
    no_points = scratch / "ports_no_points.txt"
    no_points.write_text("\n".join(line for line in lines if not line.startswith("point")) + "\n")
    result = Result("liberty arcs")
    check_arcs(liberty_text, no_points, model_sdc, corner, result, [])
    expect_failure("flat timing without point lines", result)

    # One entry of a setup table 0.2 ps optimistic, at a clock and a data slew between 0 and 40 ps,
    # where the model meets the flat timing most closely. It must fail there and nowhere else.
    setup_rows = [row for row in rows if row["kind"] == "setup" and
                  0 < row["variables"]["clock_slew"] < 40 and 0 < row["variables"]["data_slew"] < 40]
    row = max(setup_rows, key=lambda row: row["optimism"])
    amount = row["optimism"] - 0.2
    case = (f"liberty with the setup arc of {row['name']} {-amount:.3f} ps smaller at {row['label']}, "
            f"0.2 ps optimistic")
    changed = bad_model(case, row["name"], "setup_rising", False,
                        {"related_pin_transition": row["variables"]["clock_slew"],
                         "constrained_pin_transition": row["variables"]["data_slew"]}, amount)
    if changed is not None:
        exact_case(case, changed, {(row["label"], row["name"])})

    # one entry of a pulse width table 0.2 ps below the flat timing with its reconvergence credit
    row = max((row for row in rows if row["kind"] == "pulse width"), key=lambda row: row["optimism"])
    clock, polarity = row["name"].split()
    amount = row["optimism"] - 0.2
    case = f"liberty with the {polarity} pulse width of {clock} {-amount:.3f} ps smaller at {row['label']}"
    changed = bad_model(case, clock, "min_pulse_width", False,
                        {"related_pin_transition": row["variables"]["clock_slew"]}, amount,
                        ("rise_constraint" if polarity == "high" else "fall_constraint",))
    if changed is not None:
        exact_case(case, changed, {(row["label"], row["name"])})

    # Liberty models 10 ps larger only where the comparison reads the largest data slew of a setup
    # arc or the largest load of a clock-to-output arc. Each must fail at exactly those comparisons.
    output = next(row["name"] for row in rows if row["kind"] == "clock-to-output max")
    for name, variable, port, timing_type, kind in (
            ("data_slew", "constrained_pin_transition", port, "setup_rising", "setup"),
            ("load", "total_output_net_capacitance", output, "rising_edge", "clock-to-output max")):
        selected = [row for row in rows if row["kind"] == kind and row["name"] == port]
        largest = max(row["variables"][name] for row in selected)
        unit = "fF" if name == "load" else "ps"
        case = f"liberty with the {kind} arc of {port} 10 ps larger at {name.replace('_', ' ')} {largest:g} {unit}"
        changed = bad_model(case, port, timing_type, False, {variable: largest}, 10.0)
        if changed is not None:
            exact_case(case, changed, {(row["label"], row["name"]) for row in selected
                                       if row["variables"][name] == largest})
        del changed

    # parasitics without one net that has loads
    spef_text = (views / f"{cell}_{corner}.spef").read_text()
    net = re.compile(r"^\*D_NET .*?^\*END\n", re.M | re.S)
    for match in net.finditer(spef_text):
        if len(re.findall(r"^\*[IP] ", match.group(0), re.M)) >= 2:
            break
    bad_spef = scratch / "less.spef"
    bad_spef.write_text(spef_text[:match.start()] + spef_text[match.end():])
    del spef_text
    ok = session("design", {"VIEW_SPEF": str(bad_spef)})
    result = session_result("spef", ok, bad_reports / f"readback_design_{corner}.log")
    check_spef(design_facts(bad_reports / f"readback_design_{corner}.txt", result), result)
    expect_failure(f"spef without the first net that has a load ({match.group(0).split()[1]})", result)
    bad_spef.unlink()

    # netlist without one filler
    netlist_text = (views / f"{cell}.v").read_text()
    filler = re.search(r"^\s*(?:FILLER|DECAP)\w* (\S+) \(\);\n", netlist_text, re.M)
    bad_netlist = scratch / "less.v"
    bad_netlist.write_text(netlist_text[:filler.start()] + netlist_text[filler.end():])
    del netlist_text
    ok = session("design", {"VIEW_NETLIST": str(bad_netlist)})
    result = session_result("netlist", ok, bad_reports / f"readback_design_{corner}.log")
    check_netlist(design_facts(bad_reports / f"readback_design_{corner}.txt", result), reports / "database.txt", result)
    expect_failure(f"netlist without {filler.group(1)}", result)
    bad_netlist.unlink()

    # constraints with one port delay 5 ps optimistic, and with every input budget 5 ps pessimistic
    sdc_text = (views / f"{cell}_func_{corner}.sdc").read_text()
    line = re.search(r"^set_input_delay -clock (\S+) -max (\S+) (\[get_ports .*\]|\$\w+)$", sdc_text, re.M)
    target = line.group(3)
    if target.startswith("$"):
        target = re.search(rf"^set {re.escape(target[1:])} (\[get_ports .*\])$", sdc_text, re.M).group(1)
    port = next(name for name in target[len("[get_ports "):-1].strip("{}").split() if not re.search(r"[*?]", name))
    bad_sdc = scratch / "optimistic.sdc"
    bad_sdc.write_text(sdc_text + f"set_input_delay -clock {line.group(1)} -max {float(line.group(2)) - 5:.3f} "
                                  f"[get_ports {{{port}}}]\n")
    ok = session("design", {"VIEW_SDC_FUNC": str(bad_sdc)})
    result = session_result("sdc", ok, bad_reports / f"readback_design_{corner}.log")
    check_sdc(bad_sdc, reports / f"slack_func_{corner}_own.txt", bad_reports / f"readback_slack_func_{corner}.txt",
              result)
    expect_failure(f"sdc with the input delay of {port} 5 ps smaller", result)

    bad_sdc = scratch / "pessimistic.sdc"
    bad_sdc.write_text(re.sub(r"^(set_input_delay -clock \S+ -max )(\S+)",
                              lambda match: f"{match.group(1)}{float(match.group(2)) + 5:.3f}", sdc_text, flags=re.M))
    ok = session("design", {"VIEW_SDC_FUNC": str(bad_sdc)})
    result = session_result("sdc", ok, bad_reports / f"readback_design_{corner}.log")
    check_sdc(bad_sdc, reports / f"slack_func_{corner}_own.txt", bad_reports / f"readback_slack_func_{corner}.txt",
              result)
    expect_failure("sdc with every input budget 5 ps larger", result)

    helper_sdc = scratch / "helper.sdc"
    helper_sdc.write_text(sdc_text.replace("set_propagated_clock [all_clocks]", "source /opt/signoff/sdc.tcl", 1))
    result = Result("sdc")
    check_sdc(helper_sdc, reports / f"slack_func_{corner}_own.txt", reports / f"readback_slack_func_{corner}.txt",
              result)
    expect_failure("sdc that sources the helper", result)

    # a functional file that still reads the core period from the environment, and one read back at another period
    env_sdc = scratch / "environment.sdc"
    env_sdc.write_text(sdc_text + "set core_period $::env(CORE_PERIOD_PS)\n")
    result = Result("sdc")
    check_sdc(env_sdc, reports / f"slack_func_{corner}_own.txt", reports / f"readback_slack_func_{corner}.txt",
              result)
    expect_failure("sdc that reads the core period from the environment", result)

    clocks_text = (reports / f"readback_clocks_func_{corner}.txt").read_text()
    other = next(period for period in args.periods[1:] + [args.periods[0] - 42] if period != args.periods[0])
    bad_clocks = scratch / "clocks.txt"
    bad_clocks.write_text(re.sub(r"^core_clk \S+$", f"core_clk {other}", clocks_text, flags=re.M))
    result = Result("sdc")
    check_core_period(bad_clocks, args.periods[0], result)
    expect_failure(f"functional constraints read back at {other} ps for the {args.periods[0]} ps grade", result)

    # the writer's budget parser, on a line that it can't resolve and on the shift mode's two-clock input
    log = bad_reports / "parse_unparsed.log"
    result = session_result("budget parser", run_parser(args.pnr, UNPARSED_CASE, log), log)
    expect_failure(f"budget parser on {UNPARSED_CASE}", result)

    log = bad_reports / "parse_shift.log"
    ok = run_parser(args.pnr, "constraints/shift.sdc", log)
    clocks = sorted(re.findall(r"^budget .*\bclock (\w+) add (\d) value \S+ ports \{\[get_ports scan_en\]\}$",
                               log.read_text() if log.is_file() else "", re.M))
    passed = ok and clocks == [("core_clk", "0"), ("core_clk", "0"), ("fabric_clk", "1"), ("fabric_clk", "1")]
    controls.append(("budget parser on constraints/shift.sdc", passed))
    print("self-test budget parser on constraints/shift.sdc: " + (
        "read scan_en on core_clk, and on fabric_clk with -add_delay" if passed
        else f"FAILED on a good file: scan_en read as {clocks}, parser {'ran' if ok else 'stopped'}"))

    shutil.rmtree(scratch)
    missed = [case for case, result in outcomes if result.passed] + [case for case, passed in controls if not passed]
    print(f"{len(outcomes) + len(controls) - len(missed)} passed, {len(missed)} failed")
    return not missed


def main():
    if len(sys.argv) in (3, 4) and sys.argv[1] == "gds-facts":
        print(json.dumps(gds_facts(*sys.argv[2:])))
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", default="illite_gpm", help="name of the block in every view")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def", help="the routed layout")
    parser.add_argument("--gds", default="build/pnr/final.gds", help="the GDS that the view copies")
    parser.add_argument("--netlist", default="build/pnr/final.v", help="the netlist that equivalence proves")
    parser.add_argument("--pnr", required=True, help="command that runs a layout script")
    parser.add_argument("--klayout-python", default=os.environ.get("PYTHON_EXE", ""))
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--periods", nargs="+", type=int, default=[709],
                        help="core periods of the product's grades in ps, the plain functional mode's first")
    parser.add_argument("--self-test", action="store_true", help="show each check failing on a bad input")
    args = parser.parse_args()
    passed = self_test(args) if args.self_test else check_all(args)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
