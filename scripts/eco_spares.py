#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones as cones  # noqa: E402
from eco_cones import EcoError, base_master, is_flop, is_macro  # noqa: E402

# Random patterns per net. A net that is 1 (or 0) in fewer than RARE of them is not matched,
# because rare nets such as address decodes share the all-zero signature.
PATTERNS = 8192
RARE = 64
MASK = (1 << PATTERNS) - 1

# Ports that scan insertion drives, held at 0 as in functional mode.
TEST_PORTS = re.compile(r"^(scan_|test_)")


# LIBERTY FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = base_master(match.group(1))
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def parse_function(text):
    """A Liberty function as a Python expression over pin values, with M as all ones."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()&|^*+']", text)
    if "".join(items) != re.sub(r"\s+", "", text):
        raise EcoError(f"unparsed function {text!r}")
    position = 0
    pins = set()

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def atom():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise EcoError(f"unbalanced function {text!r}")
            result = f"({inner})"
        elif token == "!":
            result = f"(M ^ {atom()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            pins.add(token)
            result = f"p['{token}']"
        else:
            raise EcoError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = atom()
        while peek() == "^":
            take()
            result = f"({result} ^ {atom()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("|", "+"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if position != len(items):
        raise EcoError(f"trailing text in function {text!r}")
    return expression, pins


def verilog_function(text):
    expression, _ = parse_function(text)
    expression = re.sub(r"p\['(\w+)'\]", r"\1", expression)
    return expression.replace("(M ^ ", "(~").replace("M", "1'b1")


# SIGNATURES
class Signatures:
    """Bit-parallel random simulation of a flat netlist in functional mode."""

    def __init__(self, flat, functions, sources, tag):
        self.flat = flat
        self.tag = tag
        self.functions = functions
        self.sources = sources
        self.values = {}
        self.compiled = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = random.getrandbits(PATTERNS)
        return self.sources[key]

    def gate(self, master):
        base = base_master(master)
        if base not in self.compiled:
            table = self.functions.get(base)
            if not table:
                raise EcoError(f"no Liberty function for {master}")
            self.compiled[base] = {pin: eval("lambda p, M: " + parse_function(text)[0])
                                   for pin, text in table.items()}
        return self.compiled[base]

    def leaf_value(self, net):
        """The value of a net that no gate computes, or None."""
        if net.startswith("const"):
            return MASK if net == "const1" else 0
        if net in self.flat.primary_inputs:
            port = self.flat.primary_inputs[net]
            return 0 if TEST_PORTS.match(port) else self.source("port:" + port)
        driver = self.flat.driver.get(net)
        if driver is None:
            return 0
        instance, pin = driver
        master = self.flat.cells[instance][0]
        if is_flop(master) or master.startswith("ICG"):
            # Yosys numbers a few registers, and such a number means nothing in the other netlist.
            name = cones.stem(instance)
            if re.fullmatch(r"_\d+_", name.rpartition("/")[2]):
                name = f"{self.tag}:{name}"
            state = self.source("reg:" + name)
            return MASK ^ state if pin.startswith("QN") else state
        if is_macro(master):
            return self.source(f"macro:{instance}/{pin}")
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            found = self.leaf_value(current)
            if found is not None:
                self.values[current] = found
                stack.pop()
                continue
            instance, pin = self.flat.driver[current]
            master, pins = self.flat.cells[instance]
            function = self.gate(master).get(pin)
            if function is None:
                raise EcoError(f"{instance}/{pin} ({master}) has no function")
            missing = [n for p, n in pins.items() if p != pin and n not in self.values
                       and self.flat.direction(master, p) == "input"]
            if missing:
                if len(stack) > 200000:
                    raise EcoError(f"combinational loop through {instance}")
                stack.extend(missing)
                continue
            inputs = {p: self.values[n] for p, n in pins.items() if self.flat.direction(master, p) == "input"}
            self.values[current] = function(inputs, MASK)
            stack.pop()
        return self.values[net]


def informative(signature):
    ones = bin(signature).count("1")
    return RARE <= ones <= PATTERNS - RARE


# PATCH ON SPARES
class SparePatch(cones.Patch):
    """The cone patch, with every net that the start database already computes taken from it."""

    def __init__(self, tag, new, base, placed, points, functions):
        super().__init__(tag, new, base, placed, points)
        random.seed(1)
        shared = {}
        self.placed_signatures = Signatures(placed, functions, shared, "placed")
        self.new_signatures = Signatures(new, functions, shared, "new")
        self.index = {}
        self.inverted = {}
        self.matched = 0
        self.matched_inverted = 0
        self.build_index()

    def build_index(self):
        preferred = {}
        self.classes = defaultdict(list)
        self.class_of = {}
        for net, (instance, _) in self.placed.driver.items():
            if net.startswith("const"):
                continue
            master = self.placed.cells[instance][0]
            if "spare_" in instance or master.startswith(("TIE", "ICG")) or is_macro(master):
                continue
            signature = self.placed_signatures.value(net)
            if not informative(signature):
                continue
            self.classes[signature].append(net)
            self.class_of[net] = signature
            # A logic gate's own net is taken ahead of the buffers behind it.
            rank = (base_master(master).startswith(("BUF", "HB")), net.count("/"), net)
            if signature not in preferred or rank < preferred[signature][0]:
                preferred[signature] = (rank, net)
        self.index = {signature: net for signature, (_, net) in preferred.items()}

    def leaf(self, net):
        found = super().leaf(net)
        if found is not None:
            return found
        if net in self.new.primary_inputs or net.startswith("const"):
            return None
        driver = self.new.driver.get(net)
        if driver and is_flop(self.new.cells[driver[0]][0]):
            return None
        signature = self.new_signatures.value(net)
        if not informative(signature):
            return None
        if signature in self.index:
            self.matched += 1
            return self.index[signature]
        if (MASK ^ signature) in self.index:
            placed_net = self.index[MASK ^ signature]
            if placed_net not in self.inverted:
                name = self.new_net(net)
                self.cells[f"{placed_net.rpartition('/')[0] or 'eco'}/eco_{self.tag}_inv{len(self.inverted)}"
                           .lstrip("/")] = ("INVx1_ASAP7_75t_R", {"A": placed_net, "Y": name})
                self.inverted[placed_net] = name
            self.matched_inverted += 1
            return self.inverted[placed_net]
        return None


# MAPPING ONTO SPARE FUNCTIONS
def map_cells(cells, external, functions, spare_masters, libs, work):
    """Maps the patch's gates onto the spare functions with Yosys and ABC."""
    inputs = set()
    outputs = set()
    driven = {}
    lines = []
    for name, (master, connections) in sorted(cells.items()):
        table = functions[base_master(master)]
        for pin, net in connections.items():
            if pin in table:
                driven[net] = name
    read = set()
    for name, (master, connections) in sorted(cells.items()):
        table = functions[base_master(master)]
        for pin, net in connections.items():
            if pin not in table:
                read.add(net)
    for net in read:
        if net not in driven:
            inputs.add(net)
    outputs = {net for net in driven if net not in read or net in external}
    names = {}

    def wire(net):
        if net == "const0":
            return "1'b0"
        if net == "const1":
            return "1'b1"
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    for name, (master, connections) in sorted(cells.items()):
        table = functions[base_master(master)]
        for pin, text in table.items():
            expression = verilog_function(text)
            expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                                lambda m: wire(connections[m.group(1)]) if m.group(1) in connections else m.group(0),
                                expression)
            lines.append(f"  assign {wire(connections[pin])} = {expression};")
    port_inputs = sorted(n for n in inputs if not n.startswith("const"))
    port_outputs = sorted(outputs)
    source = os.path.join(work, "cone.v")
    with open(source, "w") as handle:
        ports = [wire(n) for n in port_inputs] + [wire(n) for n in port_outputs]
        handle.write(f"module cone({', '.join(ports)});\n")
        for net in port_inputs:
            handle.write(f"  input {wire(net)};\n")
        for net in port_outputs:
            handle.write(f"  output {wire(net)};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    mapped = os.path.join(work, "mapped.v")
    liberty = os.path.join(work, "spares.lib")
    write_spare_library(libs, {base_master(m) for m in spare_masters}, liberty)
    script = (f"read_verilog {source}; hierarchy -top cone; proc; opt; techmap; opt; "
              f"abc -liberty {liberty}; opt_clean; write_verilog -noattr {mapped}")
    with open(os.path.join(work, "map.ys"), "w") as handle:
        handle.write(script.replace("; ", "\n") + "\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "map.log"), "-s", os.path.join(work, "map.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise EcoError("yosys mapping failed: " + (result.stderr or result.stdout)[-400:])
    modules = cones.parse_verilog(mapped)
    module = modules["cone"]
    back = {wire(net): net for net in list(names)}
    gates = []
    fresh = 0
    local = {}
    for cell_type, cell_name, pins in module.cells:
        connections = {}
        for pin, bits in pins.items():
            (bit,) = bits
            if bit.startswith("const"):
                connections[pin] = bit
            elif bit in back:
                connections[pin] = back[bit]
            else:
                if bit not in local:
                    fresh += 1
                    local[bit] = f"internal{fresh}"
                connections[pin] = local[bit]
        gates.append((cell_type, connections))
    # An output that only copies another net is that net.
    aliases = {}
    for left, right in module.assigns:
        for a, b in zip(left, right):
            if a not in back:
                raise EcoError(f"mapped cone drives the unknown net {a}")
            aliases[back[a]] = b if b.startswith("const") else back.get(b) or local.get(b)
            if aliases[back[a]] is None:
                raise EcoError(f"mapped cone copies the unknown net {b}")
    return gates, aliases


def write_spare_library(paths, wanted, out):
    """One Liberty file with the spare cells alone, so that ABC can use nothing else."""
    header = None
    kept = []
    found = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)]
        if header is None and starts:
            header = text[:starts[0].start()]
        for match in starts:
            if base_master(match.group(1)) not in wanted:
                continue
            depth = 0
            position = text.index("{", match.end())
            end = position
            while True:
                character = text[end]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            kept.append(text[match.start():end + 1])
            found.add(base_master(match.group(1)))
    missing = wanted - found
    if missing:
        raise EcoError(f"no Liberty cell for the spare functions {sorted(missing)}")
    with open(out, "w") as handle:
        handle.write(header + "\n".join(kept) + "\n}\n")


# SPARES IN THE START DATABASE
def read_components(path):
    """Instance name -> (master, x, y) from a DEF, at the centre of the cell's origin row."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise EcoError(f"{path}: no placed component")
    return places


def free_spares(placed, places):
    """Spares whose every functional input is still on a spare tie net, by function."""
    spares = defaultdict(list)
    for name, (master, pins) in placed.cells.items():
        if not name.startswith("spare_") or name.endswith("_tie"):
            continue
        functional = {p: n for p, n in pins.items()
                      if placed.direction(master, p) == "input" and p not in ("SI", "SE", "CLK")}
        if functional and all(n.startswith("spare_") and n.endswith("_low") for n in functional.values()):
            if name not in places:
                raise EcoError(f"spare {name} is not placed in the DEF")
            spares[base_master(master)].append(name)
    return spares


class Assignment:
    """Gives each mapped gate and new register a free spare near the cells that it joins."""

    def __init__(self, patch, gates, places, spares, reach):
        self.patch = patch
        self.placed = patch.placed
        self.places = places
        self.spares = spares
        self.reach = reach
        self.used = {}
        self.cells = {}        # spare -> {pin: net}
        self.targets = {}

    def net_points(self, net):
        points = []
        if net.startswith("const") or net not in self.placed.driver and net not in self.placed.loads:
            return points
        for instance, _ in [self.placed.driver[net]] if net in self.placed.driver else []:
            if instance in self.places and not is_macro(self.places[instance][0]):
                points.append(self.places[instance][1:])
        for instance, _ in self.placed.loads.get(net, []):
            if instance in self.places and not is_macro(self.places[instance][0]):
                points.append(self.places[instance][1:])
        return points

    def place(self, items):
        """items: name -> connected nets. Each is moved to the mean of the nearest pin of every
        placed net it joins and of the other items on its nets."""
        loads = defaultdict(list)
        for instance, pin, net in self.patch.reconnect:
            if instance in self.places:
                loads[net].append(self.places[instance][1:])
        fixed = {net: self.net_points(net) + loads.get(net, []) for nets in items.values() for net in nets}
        members = defaultdict(list)
        for name, nets in items.items():
            for net in nets:
                members[net].append(name)
        position = dict.fromkeys(items)
        for _ in range(12):
            for name, nets in items.items():
                current = position[name]
                points = []
                for net in nets:
                    candidates = fixed[net] + [position[o] for o in members[net]
                                               if o != name and position[o] is not None]
                    if not candidates:
                        continue
                    if current is None:
                        points.append((sum(p[0] for p in candidates) / len(candidates),
                                       sum(p[1] for p in candidates) / len(candidates)))
                    else:
                        points.append(min(candidates, key=lambda p: abs(p[0] - current[0]) + abs(p[1] - current[1])))
                if points:
                    position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return position

    def nearest_copy(self, net, point):
        """The net among those that carry the same value whose nearest pin lies closest."""
        signature = self.patch.class_of.get(net)
        if signature is None:
            return net
        best = None
        for candidate in self.patch.classes[signature]:
            points = self.net_points(candidate)
            if not points:
                continue
            distance = min(abs(p[0] - point[0]) + abs(p[1] - point[1]) for p in points)
            if best is None or distance < best[0]:
                best = (distance, candidate)
        return best[1] if best else net

    def take(self, function, target, what, clock=None):
        best = None
        for spare in self.spares.get(function, []):
            if spare in self.used:
                continue
            if clock is not None and clock_root(self.placed, self.placed.cells[spare][1].get("CLK")) != clock:
                continue
            _, x, y = self.places[spare]
            distance = abs(x - target[0]) + abs(y - target[1])
            if best is None or distance < best[0]:
                best = (distance, spare)
        if best is None or best[0] > self.reach:
            nearest = "none free" if best is None else f"the nearest free one is {best[0]:.1f} um away"
            raise EcoError(f"no spare {function} within {self.reach:.0f} um of ({target[0]:.1f}, {target[1]:.1f}) um "
                           f"for {what}: {nearest}")
        self.used[best[1]] = what
        return best[1]


def unit_centre(places, unit):
    points = [(x, y) for name, (master, x, y) in places.items() if name.startswith(unit + "/") and not is_macro(master)]
    if not points:
        raise EcoError(f"no placed cell in {unit}")
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def clock_root(placed, net):
    """The port that a clock net comes from through buffers and inverters."""
    for _ in range(100):
        if net in placed.primary_inputs:
            return placed.primary_inputs[net]
        driver = placed.driver.get(net)
        if driver is None:
            return None
        master, pins = placed.cells[driver[0]]
        if not base_master(master).startswith(("BUF", "INV", "CKINV", "HB")):
            return None
        net = pins["A"]
    return None


def write_spare_patch(path, patch, assignment, gates, new_nets, flop_outputs):
    # A pin on constant 0 stays on its cluster's tie. Nothing in a cluster gives a constant 1.
    for spare, pins in assignment.cells.items():
        for pin, net in list(pins.items()):
            if net == "const0":
                del pins[pin]
            elif net.startswith("const"):
                raise EcoError(f"{spare}/{pin} needs {net}, which no spare cluster gives")
    for instance, pin, net in patch.reconnect:
        if flop_outputs.get(net, net).startswith("const"):
            raise EcoError(f"{instance}/{pin} would move onto {net}, which no spare cluster gives")
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/eco_spares.py for ECO {patch.tag}. Do not edit.\n")
        handle.write("set eco_new_nets {\n")
        for net in sorted(new_nets):
            handle.write(f"    {cones.tcl_word(net)}\n")
        handle.write("}\n")
        handle.write("set eco_spare_pins {\n")
        for spare, pins in sorted(assignment.cells.items()):
            for pin, net in sorted(pins.items()):
                handle.write(f"    {{{cones.tcl_word(spare)} {pin} {cones.tcl_word(net)}}}\n")
        handle.write("}\n")
        handle.write("set eco_reconnect {\n")
        for instance, pin, net in patch.reconnect:
            handle.write(f"    {{{cones.tcl_word(instance)} {pin} {cones.tcl_word(flop_outputs.get(net, net))}}}\n")
        handle.write("}\n")
        handle.write("set eco_spares_used {\n")
        for spare, what in sorted(assignment.used.items()):
            handle.write(f"    {{{cones.tcl_word(spare)} {cones.tcl_word(what)}}}\n")
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser(description="Map an ECO's new logic onto the spare cells of a routed database.")
    parser.add_argument("--tag", required=True)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--placed", required=True, help="netlist written from the start database")
    parser.add_argument("--points", required=True)
    parser.add_argument("--lefs", required=True, nargs="+")
    parser.add_argument("--libs", required=True, nargs="+", help="Liberty files for the functions")
    parser.add_argument("--spare-libs", required=True, nargs="+", help="Liberty files of the spare cells")
    parser.add_argument("--spare-masters", required=True, nargs="+")
    parser.add_argument("--count", action="store_true", help="map and count by function only")
    parser.add_argument("--def", dest="def_file", help="DEF of the start database, for the spares' places")
    parser.add_argument("--reach", type=float, default=60.0, help="longest distance to a spare, um")
    parser.add_argument("--work", help="folder for the mapping's files")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        directions = cones.read_directions(args.lefs)
        functions = read_functions(args.libs)
        flats = [cones.Flat(cones.parse_verilog(p), "ffn_unit", directions)
                 for p in (args.new, args.base, args.placed)]
        patch = SparePatch(args.tag, *flats, args.points, functions)
        patch.run()
        print(f"eco_spares: {patch.matched} nets taken from the start database, "
              f"{patch.matched_inverted} through an inverter, {len(patch.cells)} gates in the cone patch")
        units = defaultdict(int)
        for name in patch.cells:
            units[name.rpartition("/")[0]] += 1
        print("eco_spares: cone patch by unit, " + ", ".join(f"{u} {n}" for u, n in sorted(units.items())))
        for master, number in sorted(defaultdict(int, {m: sum(1 for c in patch.cells.values() if base_master(c[0]) == m)
                                                         for m in {base_master(c[0]) for c in patch.cells.values()}}).items()):
            print(f"eco_spares: cone patch {master} {number}")
        work = args.work or tempfile.mkdtemp(prefix="eco_spares_")
        os.makedirs(work, exist_ok=True)
        external = {n for f in patch.flops.values() for n in f[1].values()} | {n for _, _, n in patch.reconnect}
        units = defaultdict(dict)
        for name, cell in patch.cells.items():
            units[name.partition("/")[0]][name] = cell
        for unit, cells in units.items():
            for other, other_cells in units.items():
                if other != unit:
                    external |= {n for _, c in other_cells.values() for n in c.values()}
        gates = {}
        for unit, cells in sorted(units.items()):
            unit_work = os.path.join(work, unit)
            os.makedirs(unit_work, exist_ok=True)
            gates[unit], aliases = map_cells(cells, external, functions, args.spare_masters, args.spare_libs, unit_work)
            for net, target in aliases.items():
                patch.replace_net(net, target)
        if not args.count:
            places = read_components(args.def_file)
            spares = free_spares(patch.placed, places)
            assignment = Assignment(patch, gates, places, spares, args.reach)
            flop_outputs = {}
            new_nets = set()
            # Internal nets of each unit's mapping get names of their own.
            resolved = {}
            for unit, unit_gates in sorted(gates.items()):
                named = {}
                for cell_type, connections in unit_gates:
                    for net in connections.values():
                        if net.startswith("internal"):
                            named[net] = f"eco_{args.tag}_{unit}_{net}"
                resolved[unit] = [(t, {p: named.get(n, n) for p, n in c.items()}) for t, c in unit_gates]

            # Registers and gates are placed together, each pulled to the cells and to the other
            # new cells that its nets join, so that a register between two units lands between them.
            items = {("flop", name): set(c.values()) for name, (_, c, _) in patch.flops.items()}
            for unit, unit_gates in resolved.items():
                for index, (_, connections) in enumerate(unit_gates):
                    items[("gate", unit, index)] = set(connections.values())
            targets = assignment.place(items)

            for name, (master, connections, clock) in sorted(patch.flops.items()):
                unit = name.partition("/")[0]
                target = targets[("flop", name)] or unit_centre(places, unit)
                # Only a spare flop on the same clock port, through buffers alone, can take it.
                spare = assignment.take(f"{base_master(master)}", target, f"{name}", clock)
                spare_master, spare_pins = patch.placed.cells[spare]
                for pin, net in connections.items():
                    if pin == "QN":
                        flop_outputs[net] = spare_pins["QN"]
                assignment.cells[spare] = {"D": assignment.nearest_copy(connections["D"], places[spare][1:])}

            for unit, unit_gates in sorted(resolved.items()):
                for index, (cell_type, connections) in enumerate(unit_gates):
                    target = targets[("gate", unit, index)] or unit_centre(places, unit)
                    spare = assignment.take(base_master(cell_type), target, f"{unit}/gate{index}")
                    spare_point = places[spare][1:]
                    output_pins = [p for p in connections if patch.new.direction(cell_type, p) == "output"]
                    connections = {p: n if p in output_pins else assignment.nearest_copy(n, spare_point)
                                   for p, n in connections.items()}
                    assignment.cells[spare] = connections
            for spare, pins in assignment.cells.items():
                for pin in pins:
                    pins[pin] = flop_outputs.get(pins[pin], pins[pin])
            new_nets = {n for pins in assignment.cells.values() for n in pins.values() if n.startswith("eco_")}
            new_nets |= {flop_outputs.get(n, n) for _, _, n in patch.reconnect if n.startswith("eco_")}
            write_spare_patch(args.out, patch, assignment, gates, new_nets, flop_outputs)
            for spare, what in sorted(assignment.used.items()):
                _, x, y = places[spare]
                print(f"eco_spares: {spare} at ({x:.1f}, {y:.1f}) um serves {what}")
    except EcoError as error:
        print(f"eco_spares: {error}")
        return 1
    for unit, unit_gates in sorted(gates.items()):
        counts = defaultdict(int)
        for cell_type, _ in unit_gates:
            counts[base_master(cell_type)] += 1
        for name, (master, _, clock) in patch.flops.items():
            if name.partition("/")[0] == unit:
                counts[f"{base_master(master)}({clock})"] += 1
        print(f"eco_spares: {unit}: {sum(counts.values())} cells, " +
              ", ".join(f"{function} {number}" for function, number in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
