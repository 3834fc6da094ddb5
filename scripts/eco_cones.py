#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys
from collections import defaultdict

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Master prefixes of state and of clock gates in the ASAP7 library.
FLOP_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
BUFFER_PREFIXES = ("BUF", "HB1", "HB2", "HB3", "HB4")
SCAN_SWAPS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


class EcoError(Exception):
    pass


def base_master(master):
    """NAND2x1_ASAP7_75t_R -> NAND2x1."""
    return master.split("_ASAP7_")[0]


def is_flop(master):
    return master.startswith(FLOP_PREFIXES)


def is_buffer(master):
    return master.startswith(BUFFER_PREFIXES)


def is_macro(master):
    return "_ASAP7_" not in master


def family(master):
    """NAND2x1_ASAP7_75t_R -> NAND2, BUFx6f_ASAP7_75t_L -> BUF."""
    return re.sub(r"x\d*p?\d*f?$", "", base_master(master))


def matches(name, pattern):
    """Glob with * alone, so that bus brackets stay literal."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def stem(name):
    return name.split("$")[0]


# LEF PIN DIRECTIONS
def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# VERILOG NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{},;:.=])")


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise EcoError(f"unparsed netlist text: {skipped.strip()[:60]!r}")
        position = match.end()
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("mark", mark)
    if text[position:].strip():
        raise EcoError(f"unparsed netlist text: {text[position:].strip()[:60]!r}")


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else "xxxx" for d in digits)
    elif base == "b":
        bits = digits.lower()
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["const" + ("x" if b in "xz?" else b) for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # names in order
        self.directions = {}       # port name -> input/output/inout
        self.ranges = {}           # signal name -> (msb, lsb)
        self.cells = []            # (type, name, {pin: [bits]})
        self.assigns = []          # ([bits], [bits])

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def parse_verilog(path):
    stream = list(tokens(open(path).read()))
    modules = {}
    index = 0

    def peek(offset=0):
        return stream[index + offset] if index + offset < len(stream) else (None, None)

    def take(kind=None, value=None):
        nonlocal index
        token = stream[index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise EcoError(f"{path}: expected {value or kind}, found {token[1]!r}")
        index += 1
        return token[1]

    def expression(module):
        kind, value = peek()
        if value == "{":
            take()
            bits = []
            while True:
                bits += expression(module)
                if peek()[1] == ",":
                    take()
                    continue
                take("mark", "}")
                return bits
        if kind == "const":
            take()
            return constant_bits(value)
        if kind == "num":
            take()
            return constant_bits(f"32'd{value}")
        name = take("id")
        if peek()[1] == "[":
            take()
            first = int(take("num"))
            if peek()[1] == ":":
                take()
                second = int(take("num"))
                take("mark", "]")
                step = -1 if first >= second else 1
                return [f"{name}[{i}]" for i in range(first, second + step, step)]
            take("mark", "]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    while index < len(stream):
        take("id", "module")
        module = Module(take("id"))
        modules[module.name] = module
        if peek()[1] == "(":
            take()
            while peek()[1] != ")":
                if peek()[1] == ",":
                    take()
                    continue
                module.ports.append(take("id"))
            take()
        take("mark", ";")
        while True:
            kind, value = peek()
            if value == "endmodule":
                take()
                break
            if value in ("input", "output", "inout", "wire", "reg"):
                take()
                span = None
                if peek()[1] == "[":
                    take()
                    msb = int(take("num"))
                    take("mark", ":")
                    lsb = int(take("num"))
                    take("mark", "]")
                    span = (msb, lsb)
                while True:
                    name = take("id")
                    if span:
                        module.ranges[name] = span
                    if value != "wire" and value != "reg":
                        module.directions[name] = value
                    if peek()[1] == ",":
                        take()
                        continue
                    break
                take("mark", ";")
                continue
            if value == "assign":
                take()
                left = expression(module)
                take("mark", "=")
                right = expression(module)
                take("mark", ";")
                module.assigns.append((left, right))
                continue
            cell_type = take("id")
            cell_name = take("id")
            take("mark", "(")
            pins = {}
            while peek()[1] != ")":
                if peek()[1] == ",":
                    take()
                    continue
                take("mark", ".")
                pin = take("id")
                take("mark", "(")
                pins[pin] = [] if peek()[1] == ")" else expression(module)
                take("mark", ")")
            take()
            take("mark", ";")
            module.cells.append((cell_type, cell_name, pins))
    return modules


# FLAT VIEW
class Flat:
    """A hierarchical netlist flattened with OpenROAD's naming: INSTANCE/INSTANCE/NAME."""

    def __init__(self, modules, top, directions):
        self.parent = {}
        self.cells = {}            # flat name -> (master, {pin: bit key})
        self.port_keys = {}        # hierarchical port bit (u_picker/tail_shift[0]) -> key
        self.top_ports = {}        # top port bit -> key
        self.directions = directions
        self.walk(modules, modules[top], "", {})
        self.finish()

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants and shorter (higher) names win, so that a net is named as at the top.
        if second.startswith("const") or (not first.startswith("const") and
                                          (second.count("/"), second) < (first.count("/"), first)):
            first, second = second, first
        self.parent[second] = first

    def key(self, prefix, bit):
        return bit if bit.startswith("const") else prefix + bit

    def walk(self, modules, module, prefix, bindings):
        for port in module.ports:
            for bit in module.bits(port):
                local = self.key(prefix, bit)
                if bit in bindings:
                    self.union(bindings[bit], local)
                if prefix:
                    self.port_keys[prefix + bit] = local
                else:
                    self.top_ports[bit] = local
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(self.key(prefix, a), self.key(prefix, b))
        for cell_type, cell_name, pins in module.cells:
            if cell_type in modules:
                child = modules[cell_type]
                child_bindings = {}
                for pin, bits in pins.items():
                    formal = child.bits(pin)
                    if len(formal) != len(bits):
                        raise EcoError(f"{prefix}{cell_name}.{pin}: {len(bits)} bits for {len(formal)}")
                    for f, b in zip(formal, bits):
                        child_bindings[f] = self.key(prefix, b)
                self.walk(modules, child, f"{prefix}{cell_name}/", child_bindings)
            else:
                # A bus on a macro is listed from its highest bit down to bit 0.
                connected = {}
                for pin, bits in pins.items():
                    if len(bits) == 1 and f"{pin}[0]" not in self.directions.get(cell_type, {}):
                        connected[pin] = self.key(prefix, bits[0])
                        continue
                    for position, bit in enumerate(bits):
                        connected[f"{pin}[{len(bits) - 1 - position}]"] = self.key(prefix, bit)
                self.cells[prefix + cell_name] = (cell_type, connected)

    def finish(self):
        self.cells = {name: (master, {pin: self.find(key) for pin, key in pins.items()})
                      for name, (master, pins) in self.cells.items()}
        self.port_keys = {port: self.find(key) for port, key in self.port_keys.items()}
        self.top_ports = {port: self.find(key) for port, key in self.top_ports.items()}
        self.net_ports = defaultdict(set)
        for port, net in self.port_keys.items():
            self.net_ports[net].add(port)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    if net in self.driver and not net.startswith("const"):
                        raise EcoError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.primary_inputs = {}
        for port, net in self.top_ports.items():
            self.primary_inputs.setdefault(net, port)

    def direction(self, master, pin):
        table = self.directions.get(master)
        if table is None or pin not in table:
            raise EcoError(f"no direction for {master}/{pin} in the LEFs")
        return table[pin]

    def registers(self):
        """Registers by name. Yosys numbers a few registers (_17733_), which match nothing."""
        return {stem(name): name for name, (master, _) in self.cells.items()
                if is_flop(master) and not re.fullmatch(r"_\d+_", name.rpartition("/")[2])}


# PATCH
def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise EcoError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


class Patch:
    def __init__(self, tag, new, base, placed, points):
        self.tag = tag
        self.new = new
        self.base = base
        self.placed = placed
        self.new_registers = new.registers()
        # Spare flops are registers of no revision's RTL.
        self.placed_registers = {name: instance for name, instance in placed.registers().items()
                                 if not name.startswith("spare_")}
        self.cells = {}            # new cell name -> (master, {pin: net name})
        self.flops = {}            # new flop name -> (master, {pin: net}, clock root)
        self.reconnect = []        # (instance, pin, net)
        self.net_names = {}        # new-netlist net -> patch net name
        self.fresh = 0
        self.notes = []
        self.read_points(points)

    def read_points(self, path):
        self.changed_registers = []
        self.changed_ports = []
        for number, line in enumerate(open(path), start=1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            kind, _, pattern = line.partition(" ")
            pattern = pattern.strip()
            if kind == "register":
                names = sorted(s for s in self.new_registers if matches(s, pattern))
                if not names:
                    raise EcoError(f"{path}:{number}: no register of the new netlist matches {pattern}")
                self.changed_registers += names
            elif kind == "port":
                names = sorted(p for p in self.new.port_keys if matches(p, pattern))
                if not names:
                    raise EcoError(f"{path}:{number}: no port of the new netlist matches {pattern}")
                for name in names:
                    if name not in self.base.port_keys:
                        raise EcoError(f"{path}:{number}: {name} is new, so it needs no entry")
                self.changed_ports += names
            else:
                raise EcoError(f"{path}:{number}: unknown entry {kind!r}")
        self.changed_port_set = set(self.changed_ports)

    def new_net(self, hint):
        self.fresh += 1
        return f"eco_{self.tag}_net{self.fresh}"

    # Leaves in the placed database
    def placed_output(self, instance, pin):
        master, pins = self.placed.cells[instance]
        if pin not in pins:
            raise EcoError(f"{instance}/{pin} is not connected in the placed netlist")
        return pins[pin]

    def base_signal(self, net, seen=()):
        """The placed net that carries a base-netlist net, found from its driver."""
        if net.startswith("const"):
            return net
        if net in self.base.primary_inputs:
            return self.placed.top_ports[self.base.primary_inputs[net]]
        if net not in self.base.driver:
            raise EcoError(f"base net {net} has no driver")
        instance, pin = self.base.driver[net]
        master = self.base.cells[instance][0]
        if instance in self.placed.cells:
            placed_master = self.placed.cells[instance][0]
            if is_flop(master) or is_flop(placed_master):
                if not (is_flop(master) and is_flop(placed_master)):
                    raise EcoError(f"{instance} is {master} in the base netlist and {placed_master} placed")
            elif family(placed_master) != family(master):
                raise EcoError(f"{instance} is {master} in the base netlist and {placed_master} placed")
            return self.placed_output(instance, pin)
        if is_buffer(master):
            (input_net,) = [n for p, n in self.base.cells[instance][1].items() if p != pin]
            return self.base_signal(input_net)
        raise EcoError(f"driver {instance} of base net {net} is not in the placed netlist")

    def leaf(self, net):
        """A placed net or constant for a new-netlist net that the patch does not rebuild, or None."""
        if net.startswith("const"):
            return net
        driver = self.new.driver.get(net)
        if driver and is_flop(self.new.cells[driver[0]][0]):
            name = stem(driver[0])
            if name not in self.new_registers:
                raise EcoError(f"a cone reaches the numbered register {driver[0]}, which has no name to match")
            if name in self.placed_registers:
                return self.placed_output(self.placed_registers[name], driver[1])
            return None
        if net in self.new.primary_inputs:
            return self.placed.top_ports[self.new.primary_inputs[net]]
        ports = self.new.net_ports.get(net, set())
        if ports & self.changed_port_set:
            return None
        for port in sorted(ports):
            if port in self.base.port_keys:
                return self.base_signal(self.base.port_keys[port])
        if driver and is_macro(self.new.cells[driver[0]][0]):
            if driver[0] not in self.placed.cells:
                raise EcoError(f"macro {driver[0]} is not in the placed netlist")
            return self.placed_output(*driver)
        return None

    def build(self, net):
        """The patch net for a new-netlist net, copying its driving cone as needed."""
        if net in self.net_names:
            return self.net_names[net]
        found = self.leaf(net)
        if found is not None:
            self.net_names[net] = found
            return found
        driver = self.new.driver.get(net)
        if driver is None:
            raise EcoError(f"new net {net} has no driver and is no leaf")
        instance, output = driver
        master, pins = self.new.cells[instance]
        name = self.new_net(net)
        self.net_names[net] = name
        if is_flop(master):
            self.new_flop(instance)
            return name
        connections = {}
        for pin, pin_net in pins.items():
            if pin == output:
                connections[pin] = name
            elif self.new.direction(master, pin) == "output":
                connections[pin] = self.new_net(pin_net)
                self.net_names[pin_net] = connections[pin]
            else:
                connections[pin] = None
        self.cells[self.cell_name(instance)] = (master, connections)
        for pin, pin_net in pins.items():
            if connections[pin] is None:
                connections[pin] = self.build(pin_net)
        return name

    def cell_name(self, instance):
        path, _, local = instance.rpartition("/")
        return f"{path}/eco_{self.tag}{local}" if path else f"eco_{self.tag}{local}"

    def new_flop(self, instance):
        master, pins = self.new.cells[instance]
        swapped = SCAN_SWAPS.get(base_master(master))
        if swapped is None:
            raise EcoError(f"new register {instance} is a {master}, which has no scan twin")
        scan_master = swapped + master[len(base_master(master)):]
        connections = {}
        for pin, pin_net in pins.items():
            if pin == "CLK":
                continue
            if self.new.direction(master, pin) == "output":
                connections[pin] = self.net_names.get(pin_net) or self.new_net(pin_net)
                self.net_names[pin_net] = connections[pin]
        clock = self.clock_root(pins["CLK"])
        self.flops[instance] = (scan_master, connections, clock)
        connections["D"] = self.build(pins["D"])

    def clock_root(self, net):
        if net in self.new.primary_inputs:
            return self.new.primary_inputs[net]
        driver = self.new.driver.get(net)
        raise EcoError(f"a new register's clock {net} comes from {driver}: only an ungated port clock is supported")

    # Points
    def run(self):
        for name in self.changed_registers:
            if name not in self.placed_registers:
                raise EcoError(f"changed register {name} is not in the placed database")
            new_instance = self.new_registers[name]
            net = self.build(self.new.cells[new_instance][1]["D"])
            self.reconnect.append((self.placed_registers[name], "D", net))
        for name, instance in sorted(self.new_registers.items()):
            if name not in self.placed_registers and instance not in self.flops:
                self.build(self.new.cells[instance][1][next(p for p, n in self.new.cells[instance][1].items()
                                                            if self.new.direction(self.new.cells[instance][0], p) == "output")])
        removed = sorted(set(self.placed_registers) - set(self.new_registers))
        if removed:
            raise EcoError(f"{len(removed)} placed registers are gone from the new netlist, {removed[:5]}")
        for port in self.changed_ports:
            self.redrive(port)

    def placed_tree(self, net):
        """Nets reached from a placed net through buffers that the base netlist does not have."""
        tree = [net]
        for current in tree:
            for instance, pin in self.placed.loads.get(current, []):
                master = self.placed.cells[instance][0]
                if is_buffer(master) and instance not in self.base.cells:
                    tree.append(self.placed_output(instance, "Y"))
        return tree

    def base_loads(self, net):
        """Loads of a base net, through base buffers that the placed database no longer has."""
        found = []
        for instance, pin in self.base.loads.get(net, []):
            master = self.base.cells[instance][0]
            if instance in self.placed.cells:
                found.append(instance)
            elif is_buffer(master):
                found += self.base_loads(self.base.cells[instance][1]["Y"])
            else:
                raise EcoError(f"load {instance} of base net {net} is not in the placed netlist")
        return found

    def redrive(self, port):
        base_net = self.base.port_keys[port]
        old = self.base_signal(base_net)
        tree = self.placed_tree(old)
        tree_set = set(tree)
        new_net = self.build(self.new.port_keys[port])
        loads = []
        for instance in sorted(set(self.base_loads(base_net))):
            pins = [pin for pin, net in self.placed.cells[instance][1].items()
                    if net in tree_set and self.placed.direction(self.placed.cells[instance][0], pin) != "output"]
            if not pins:
                raise EcoError(f"{port}: load {instance} is not on the placed tree of {old}")
            loads += [(instance, pin) for pin in pins]
        leaves = []
        for net in tree:
            for instance, pin in self.placed.loads.get(net, []):
                if not (is_buffer(self.placed.cells[instance][0]) and instance not in self.base.cells):
                    leaves.append((instance, pin))
        others = [leaf for leaf in leaves if leaf not in set(loads)]
        self.notes.append(f"{port}: {len(loads)} loads re-driven, {len(others)} others on the placed tree of {old}")
        if (len(loads) > len(others) and new_net.startswith("eco_") and old in self.placed.driver
                and not old.startswith("const")):
            # The new cone takes over the tree, and the old driver keeps the other loads.
            driver, pin = self.placed.driver[old]
            kept = self.new_net(old)
            self.reconnect.append((driver, pin, kept))
            for instance, leaf_pin in others:
                self.reconnect.append((instance, leaf_pin, kept))
            self.replace_net(new_net, old)
        else:
            for instance, pin in loads:
                self.reconnect.append((instance, pin, new_net))

    def replace_net(self, name, placed_net):
        for cell in list(self.cells.values()) + [flop[:2] for flop in self.flops.values()]:
            connections = cell[1]
            for pin, net in connections.items():
                if net == name:
                    connections[pin] = placed_net
        self.reconnect = [(i, p, placed_net if n == name else n) for i, p, n in self.reconnect]
        for key, value in self.net_names.items():
            if value == name:
                self.net_names[key] = placed_net

    def write(self, path):
        placed = set(self.placed.driver) | set(self.placed.loads)
        nets = sorted({n for _, c in self.cells.items() for n in c[1].values()} |
                      {n for f in self.flops.values() for n in f[1].values()} |
                      {n for _, _, n in self.reconnect})
        with open(path, "w") as handle:
            handle.write(f"# Generated by scripts/eco_cones.py for ECO {self.tag}. Do not edit.\n")
            handle.write("set eco_new_nets {\n")
            for net in nets:
                if net.startswith("eco_"):
                    handle.write(f"    {tcl_word(net)}\n")
            handle.write("}\n")
            handle.write("set eco_cells {\n")
            for name, (master, connections) in sorted(self.cells.items()):
                pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
                handle.write(f"    {{{tcl_word(name)} {master} {{{pins}}}}}\n")
            handle.write("}\n")
            handle.write("set eco_flops {\n")
            for name, (master, connections, clock) in sorted(self.flops.items()):
                pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
                handle.write(f"    {{{tcl_word(name)} {master} {clock} {{{pins}}}}}\n")
            handle.write("}\n")
            handle.write("set eco_reconnect {\n")
            for instance, pin, net in self.reconnect:
                handle.write(f"    {{{tcl_word(instance)} {pin} {tcl_word(net)}}}\n")
            handle.write("}\n")
        for net in nets:
            if not net.startswith("eco_") and net not in placed and not net.startswith("const"):
                raise EcoError(f"patch names {net}, which the placed netlist does not have")


def main():
    parser = argparse.ArgumentParser(description="Copy the fan-in cones of an ECO's changed registers and ports.")
    parser.add_argument("--tag", required=True)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--base", required=True, help="synthesized netlist of the start database")
    parser.add_argument("--placed", required=True, help="netlist written from the start database")
    parser.add_argument("--points", required=True, help="changed registers and ports")
    parser.add_argument("--lefs", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        directions = read_directions(args.lefs)
        flats = []
        for path in (args.new, args.base, args.placed):
            modules = parse_verilog(path)
            flats.append(Flat(modules, "ffn_unit", directions))
        patch = Patch(args.tag, *flats, args.points)
        patch.run()
        patch.write(args.out)
    except EcoError as error:
        print(f"eco_cones: {error}")
        return 1
    for note in patch.notes:
        print(f"eco_cones: {note}")
    masters = defaultdict(int)
    for master, _ in patch.cells.values():
        masters[base_master(master)] += 1
    print(f"eco_cones: {len(patch.changed_registers)} changed and {len(patch.flops)} new registers, "
          f"{len(patch.changed_ports)} changed ports")
    print(f"eco_cones: {len(patch.cells)} gates and {len(patch.flops)} flops to add, "
          f"{len(patch.reconnect)} pins to move")
    print("eco_cones: " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
