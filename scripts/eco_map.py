#!/usr/bin/env python3
"""Map a metal-only change onto pin moves in a routed DEF: revision ties, and a recipe of new logic on spare cells."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_([a-z]+\d*)_(\d+)_(inv|nand2|nor2|buf|aoi22|oai22|xor2|flop)_(\w+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
REVISION_TIE = re.compile(r"u_revision\.g_bit\\?\[(\d+)\\?\]\.u_tie_(high|low)$")
RECIPE_LINE = re.compile(r"^(\S+)\s*=\s*(\w+)\s*\((.*)\)$")

# spare kinds: input pins in order, output pin
GATES = {
    "inv": (("A",), "Y"),
    "buf": (("A",), "Y"),
    "nand2": (("A", "B"), "Y"),
    "nor2": (("A", "B"), "Y"),
    "xor2": (("A", "B"), "Y"),
    "aoi22": (("A1", "A2", "B1", "B2"), "Y"),
    "oai22": (("A1", "A2", "B1", "B2"), "Y"),
}
FLOP_PINS = ("CLK", "D")
FLOP_OUTPUT = "QN"

# functions that the spares lack, built from the ones they have
COMPOSED = {"and2": "nand2", "or2": "nor2", "xnor2": "xor2"}

CLOCK_BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_INVERTER = re.compile(r"^(INV|CKINV)")
DATA_BUFFER = re.compile(r"^BUFx")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE")


class MapError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"pins": {}, "size": (0.0, 0.0), "block": False}
                pin = None
            elif name is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def default_lefs(lib_dir):
    library = Path(lib_dir, "library.json")
    if not library.is_file():
        raise MapError(f"missing {library}")
    lefs = [library.parent / name for name in json.loads(library.read_text())["lef"]]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise MapError("FLOW_HOME is not set, so the SRAM LEFs can't be found")
    return lefs + sorted(Path(flow_home, "platforms", "asap7", "lef").glob("fakeram_256x*.lef"))


class Layout:
    def __init__(self, def_path, masters):
        self.masters = masters
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.dbu = 1000
        self.read(def_path)
        self.plain_cells = {plain(name): name for name in self.cells}

    def read(self, def_path):
        section = None
        entry = []
        with open(def_path) as handle:
            for line in handle:
                stripped = line.strip()
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    self.dbu = int(stripped.split()[3])
                    continue
                if section is None:
                    for name in ("COMPONENTS", "PINS", "NETS"):
                        if stripped.startswith(name + " "):
                            section = name
                    continue
                if stripped.startswith("END "):
                    section = None
                    continue
                if stripped.startswith("- "):
                    entry = [stripped]
                else:
                    entry.append(stripped)
                if stripped.endswith(";"):
                    self.take(section, " ".join(entry))
                    entry = []

    def take(self, section, text):
        words = text.split()
        name = words[1]
        if section == "COMPONENTS":
            place = PLACEMENT.search(text)
            x, y = (int(place.group(1)), int(place.group(2))) if place else (0, 0)
            self.cells[name] = {"master": words[2], "x": x, "y": y}
        elif section == "PINS":
            place = PLACEMENT.search(text)
            net = words[words.index("NET") + 1] if "NET" in words else name
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            self.ports[name] = {"net": net, "input": direction == "INPUT",
                                "x": int(place.group(1)) if place else 0, "y": int(place.group(2)) if place else 0}
        elif section == "NETS":
            head = text.split(" + ", 1)[0]
            pins = [(inst, pin) for inst, pin in CONNECTION.findall(head[len(name) + 2:])]
            self.nets[name] = pins
            for inst, pin in pins:
                if inst != "PIN":
                    self.pin_net[(inst, pin)] = name

    # geometry
    def centre(self, inst):
        cell = self.cells[inst]
        width, height = self.masters.get(cell["master"], {"size": (0.0, 0.0)})["size"]
        return (cell["x"] + width * self.dbu / 2, cell["y"] + height * self.dbu / 2)

    def point(self, inst, pin):
        if inst == "PIN":
            port = self.ports[pin]
            return (port["x"], port["y"])
        return self.centre(inst)

    def direction(self, inst, pin):
        return self.masters[self.cells[inst]["master"]]["pins"].get(pin, "INPUT")

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.port_is_input(pin):
                    return inst, pin
            elif self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def port_is_input(self, port):
        return self.ports[port]["input"]

    def loads(self, net):
        result = []
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if not self.port_is_input(pin):
                    result.append((inst, pin))
            elif self.direction(inst, pin) != "OUTPUT":
                result.append((inst, pin))
        return result

    def master(self, inst):
        return self.cells[inst]["master"]

    def register(self, name):
        exact = self.plain_cells.get(name)
        if exact:
            return exact
        found = [raw for key, raw in self.plain_cells.items() if key.startswith(name + "$")]
        if len(found) != 1:
            raise MapError(f"register {name} matches {len(found)} cells of the layout")
        return found[0]

    def output_net(self, inst, pin):
        return self.pin_net.get((inst, pin))


class Mapper:
    def __init__(self, layout, change):
        self.layout = layout
        self.change = change
        self.edits = []
        self.touched = set()
        self.created = set()
        self.pins_before = {}
        self.used = []
        self.freed = []
        self.swapped = []
        self.spares = self.free_spares()

    # spares whose inputs are on their cluster's tie net and whose output is open
    def free_spares(self):
        spares = {}
        for name in self.layout.cells:
            match = SPARE_NAME.match(name)
            if not match:
                continue
            kind = match.group(3)
            if kind == "flop":
                kind = "flop_" + match.group(4)
                inputs, output = FLOP_PINS, FLOP_OUTPUT
            else:
                inputs, output = GATES[kind]
            tie = f"spare_{match.group(1)}_{match.group(2)}_tie_lo"
            if self.layout.output_net(name, output) is not None:
                continue
            if any(self.layout.pin_net.get((name, pin)) != tie for pin in inputs):
                continue
            spares.setdefault(kind, []).append(name)
        return spares

    def nearest_spare(self, kind, point):
        pool = self.spares.get(kind, [])
        if not pool:
            raise MapError(f"no free spare of kind {kind} is left")
        best = min(pool, key=lambda name: distance(self.layout.centre(name), point))
        pool.remove(best)
        return best

    # edits on the layout's connectivity, recorded for the router's session
    def remember(self, net):
        if net not in self.pins_before:
            self.pins_before[net] = len(self.layout.nets.get(net, []))

    def connect(self, inst, pin, net):
        self.remember(net)
        if net not in self.layout.nets:
            self.layout.nets[net] = []
            self.created.add(net)
            self.edits.append(f"create {net}")
        old = self.layout.pin_net.get((inst, pin))
        if old == net:
            return
        if old is not None:
            self.remember(old)
            self.layout.nets[old].remove((inst, pin))
            self.touched.add(old)
        self.layout.nets[net].append((inst, pin))
        self.layout.pin_net[(inst, pin)] = net
        self.touched.add(net)
        self.edits.append(f"connect {inst} {pin} {net}")

    def disconnect(self, inst, pin):
        old = self.layout.pin_net.pop((inst, pin), None)
        if old is None:
            return
        self.remember(old)
        self.layout.nets[old].remove((inst, pin))
        self.touched.add(old)
        self.edits.append(f"disconnect {inst} {pin}")

    # revision bits: each tie pair takes the side that the new netlist reads
    def revision(self, synth_path):
        text = Path(synth_path).read_text()
        wanted = {}
        for match in re.finditer(r"u_revision\.g_bit\[(\d+)\]\.u_tie_(high|low)\s*\(\s*\.(H|L)\(([^()]+)\)\s*\)", text):
            bit, side, _, net = match.groups()
            net = net.strip()
            if len(re.findall(r"\(\s*" + re.escape(net) + r"\s*\)", text)) > 1:
                wanted[int(bit)] = side
        pairs = {}
        for name in self.layout.cells:
            match = REVISION_TIE.search(name)
            if match:
                pairs.setdefault(int(match.group(1)), {})[match.group(2)] = name
        if len(pairs) != 8 or len(wanted) != 8:
            raise MapError(f"expected 8 revision tie pairs, found {len(pairs)} in the layout and "
                            f"{len(wanted)} read in the new netlist")
        for bit in sorted(pairs):
            high, low = pairs[bit]["high"], pairs[bit]["low"]
            high_net = self.layout.output_net(high, "H")
            low_net = self.layout.output_net(low, "L")
            read_side = "high" if len(self.layout.nets.get(high_net, [])) > 1 else "low"
            if read_side == wanted[bit]:
                continue
            self.disconnect(high, "H")
            self.disconnect(low, "L")
            self.connect(high, "H", low_net)
            self.connect(low, "L", high_net)
            self.swapped.append((bit, read_side, wanted[bit], low_net if wanted[bit] == "high" else high_net))

    # nets equal to a net through data buffers, so that a new load can tap the nearest one
    def buffered_copies(self, net):
        copies = [net]
        index = 0
        while index < len(copies):
            for inst, pin in self.layout.loads(copies[index]):
                if inst != "PIN" and DATA_BUFFER.match(self.layout.master(inst)):
                    out = self.layout.output_net(inst, "Y")
                    if out and out not in copies:
                        copies.append(out)
            index += 1
        return copies

    def net_distance(self, net, point):
        pins = self.layout.nets.get(net, [])
        if not pins:
            return float("inf")
        return min(distance(self.layout.point(inst, pin), point) for inst, pin in pins)

    def net_point(self, net):
        source = self.layout.driver(net)
        if source is None:
            pins = self.layout.nets.get(net, [])
            if not pins:
                raise MapError(f"net {net} has no pins")
            source = pins[0]
        return self.layout.point(*source)

    # free-running leaves of a clock: nets reached from the port through buffers and pairs of inverters
    def clock_leaves(self, port):
        if port not in self.layout.ports:
            raise MapError(f"clock port {port} is not in the layout")
        start = self.layout.ports[port]["net"]
        leaves = []
        queue = [(start, 0)]
        seen = {start}
        while queue:
            net, inversions = queue.pop()
            sinks = 0
            for inst, pin in self.layout.loads(net):
                if inst == "PIN":
                    continue
                master = self.layout.master(inst)
                if CLOCK_BUFFER.match(master) or CLOCK_INVERTER.match(master):
                    out = self.layout.output_net(inst, "Y")
                    if out and out not in seen:
                        seen.add(out)
                        queue.append((out, inversions + bool(CLOCK_INVERTER.match(master))))
                elif REGISTER.match(master) and not master.startswith("ICG") and pin == "CLK":
                    sinks += 1
            if sinks and inversions % 2 == 0:
                leaves.append(net)
        if not leaves:
            raise MapError(f"no free-running leaf of {port} drives a register")
        return leaves

    def dead_sweep(self):
        queue = sorted(self.touched)
        while queue:
            net = queue.pop()
            if net not in self.layout.nets or self.layout.loads(net):
                continue
            source = self.layout.driver(net)
            if source is None or source[0] == "PIN":
                continue
            inst = source[0]
            master = self.layout.master(inst)
            if (SPARE_NAME.match(inst) or REGISTER.match(master) or TIE.match(master)
                    or self.layout.masters[master]["block"]):
                continue
            inputs = [net_name for (cell, pin), net_name in list(self.layout.pin_net.items()) if cell == inst]
            for (cell, pin) in [key for key in self.layout.pin_net if key[0] == inst]:
                self.disconnect(cell, pin)
            self.freed.append((inst, master))
            queue.extend(inputs)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Recipe:
    """Nodes of new logic in terms of registers' pins and ports, mapped onto the nearest free spares."""

    def __init__(self, mapper, path):
        self.mapper = mapper
        self.layout = mapper.layout
        self.gates = []
        self.nodes = {}
        self.targets = []
        self.inverted = {}
        prefix = "eco_" + re.sub(r"\W", "_", mapper.change)
        self.prefix = prefix
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = RECIPE_LINE.match(line)
            if not match:
                raise MapError(f"{path}:{number}: not NAME = FUNCTION(ARGUMENTS)")
            name, function, arguments = match.groups()
            arguments = [word.strip() for word in arguments.split(",") if word.strip()]
            try:
                self.add(name, function, arguments)
            except MapError as error:
                raise MapError(f"{path}:{number}: {error}")

    # a gate: a spare kind, its input sources and the net that it drives
    def gate(self, kind, sources, net):
        gate = {"kind": kind, "sources": sources, "net": net, "spare": None, "loads": []}
        self.gates.append(gate)
        for source in sources:
            if "kind" in source:
                source["loads"].append(gate)
        return gate

    def add(self, name, function, arguments):
        if name.endswith(".d"):
            register = self.layout.register(name[:-2])
            node_name = plain(register).split("$")[0].replace(".", "_") + "_d"
        else:
            register = None
            node_name = name
            if name in self.nodes:
                raise MapError(f"{name} is given twice")
        net = f"{self.prefix}_{node_name}"
        if function == "flop":
            if len(arguments) != 2:
                raise MapError("flop takes a clock port and a data source")
            clock, data = arguments
            gate = self.gate("flop_" + re.sub(r"_clk$", "", clock), [self.source(data)], net + "_n")
            gate["clock"] = clock
        elif function in COMPOSED:
            inner = self.gate(COMPOSED[function], [self.source(word) for word in arguments], net + "_n")
            gate = self.gate("inv", [inner], net)
        elif function in GATES:
            if len(arguments) != len(GATES[function][0]):
                raise MapError(f"{function} takes {len(GATES[function][0])} inputs")
            gate = self.gate(function, [self.source(word) for word in arguments], net)
        else:
            raise MapError(f"unknown function {function}")
        if register is not None:
            self.targets.append((register, "D", gate))
            gate["loads"].append((register, "D"))
        else:
            self.nodes[name] = gate

    # an argument: a node, a flop node's .qn, a register's .q, .qn or .d, or a port
    def source(self, word):
        if word in self.nodes:
            if self.nodes[word]["kind"].startswith("flop"):
                raise MapError(f"{word} is a flop, whose output is {word}.qn")
            return self.nodes[word]
        base, _, pin = word.rpartition(".")
        if base in self.nodes and pin == "qn":
            return self.nodes[base]
        if base in self.nodes and pin == "q":
            return self.invert(self.nodes[base], word)
        if word in self.layout.ports:
            return {"existing": self.layout.ports[word]["net"], "copies": True}
        if pin not in ("q", "qn", "d"):
            raise MapError(f"{word} is no node, register pin or port")
        register = self.layout.register(base)
        if pin == "d":
            net = self.layout.output_net(register, "D")
            if net is None:
                raise MapError(f"{base} has no D net")
            return {"existing": net, "copies": False}
        pins = self.layout.masters[self.layout.master(register)]["pins"]
        have = "QN" if "QN" in pins else "Q"
        net = self.layout.output_net(register, have)
        if net is None:
            raise MapError(f"{base} drives no net from {have}")
        existing = {"existing": net, "copies": True}
        if (pin == "qn") == (have == "QN"):
            return existing
        return self.invert(existing, word)

    def invert(self, source, word):
        if word not in self.inverted:
            self.inverted[word] = self.gate("inv", [source], f"{self.prefix}_{word.replace('.', '_')}")
        return self.inverted[word]

    def point(self, source):
        if isinstance(source, dict) and "existing" in source:
            return self.mapper.net_point(source["existing"])
        if isinstance(source, tuple):
            return self.layout.centre(source[0])
        if source.get("spare"):
            return self.layout.centre(source["spare"])
        return None

    # the spare nearest to the placed cells around it, gates in recipe order
    def assign(self):
        for gate in self.gates:
            points = [self.point(source) for source in gate["sources"] + gate["loads"]]
            points = [point for point in points if point is not None]
            if not points:
                points = [self.reference(gate, set())]
            anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            gate["spare"] = self.mapper.nearest_spare(gate["kind"], anchor)

    def reference(self, gate, seen):
        seen.add(id(gate))
        points = []
        for other in gate["sources"] + gate["loads"]:
            point = self.point(other)
            if point is None and "kind" in other and id(other) not in seen:
                point = self.reference(other, seen)
            if point is not None:
                points.append(point)
        if not points:
            raise MapError("a group of recipe gates touches no cell of the layout")
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def wire(self):
        mapper = self.mapper
        for gate in self.gates:
            spare = gate["spare"]
            here = self.layout.centre(spare)
            if gate["kind"].startswith("flop"):
                leaves = mapper.clock_leaves(gate["clock"])
                clock_net = min(leaves, key=lambda net: mapper.net_distance(net, here))
                mapper.connect(spare, "CLK", clock_net)
                gate["clock_net"] = clock_net
                pins, output = ("D",), FLOP_OUTPUT
            else:
                pins, output = GATES[gate["kind"]]
            for pin, source in zip(pins, gate["sources"]):
                if "existing" in source:
                    copies = mapper.buffered_copies(source["existing"]) if source["copies"] else [source["existing"]]
                    net = min(copies, key=lambda name: mapper.net_distance(name, here))
                else:
                    net = source["net"]
                mapper.connect(spare, pin, net)
            mapper.connect(spare, output, gate["net"])
        for register, pin, gate in self.targets:
            mapper.connect(register, pin, gate["net"])
        for gate in self.gates:
            mapper.used.append((gate["spare"], gate["kind"], gate["net"], gate.get("clock_net")))


def write_outputs(mapper, out_dir, release_def):
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    # a net of one pin has no wire before or after
    touched = sorted(net for net in mapper.touched
                     if len(mapper.layout.nets.get(net, [])) > 1 or mapper.pins_before.get(net, 0) > 1)
    touched = [net for net in touched if mapper.layout.nets.get(net)]
    empty = sorted(net for net in mapper.touched if not mapper.layout.nets.get(net) and net not in mapper.created)
    edits = mapper.edits + [f"destroy {net}" for net in empty]
    (out / "edits.txt").write_text("".join(line + "\n" for line in edits))
    (out / "touched_nets.txt").write_text("".join(net + "\n" for net in touched))

    lines = [f"change {mapper.change} on {release_def}", ""]
    for bit, old, new, net in mapper.swapped:
        lines.append(f"revision bit {bit}: net {net} moves from u_tie_{old} to u_tie_{new}")
    for spare, kind, net, clock_net in mapper.used:
        clock = f", clock {clock_net}" if clock_net else ""
        lines.append(f"spare {spare} ({kind}) drives {net}{clock}")
    for inst, master in mapper.freed:
        lines.append(f"freed {inst} ({master}), left placed")
    lines.append("")
    lines.append(f"{len(touched)} nets routed again: {' '.join(touched)}")
    if empty:
        lines.append(f"{len(empty)} nets left without pins and removed: {' '.join(empty)}")
    (out / "mapping.txt").write_text("\n".join(lines) + "\n")
    print("\n".join("eco_map: " + line for line in lines if line))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="release layout")
    parser.add_argument("--synth", required=True, help="netlist synthesized from the changed sources")
    parser.add_argument("--recipe", help="new logic in terms of registers' pins, ports and spare kinds")
    parser.add_argument("--change", required=True)
    parser.add_argument("--lib-dir", default=os.environ.get("LIB_DIR", "build/lib"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layout = Layout(args.def_file, read_lef(default_lefs(args.lib_dir)))
        mapper = Mapper(layout, args.change)
        mapper.revision(args.synth)
        if args.recipe:
            recipe = Recipe(mapper, args.recipe)
            recipe.assign()
            recipe.wire()
        mapper.dead_sweep()
        if not mapper.edits:
            raise MapError("the change needs no edit of the layout")
        write_outputs(mapper, args.out, args.def_file)
    except MapError as error:
        print(f"eco_map: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
