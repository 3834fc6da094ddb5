#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
SEQUENTIAL_MODELS = ROOT / "tb/asap7_sequential_cells.v"
MACRO_MODELS = ROOT / "tb/macros"

# The kit's models are written for RVT only. The other threshold flavours share their
# function, so renamed copies of them are made in the build folder. The sequential cells
# come from the project's own models.
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["L", "SL"]

HALF_PERIOD_NS = 5.0
TOP_CHAIN_PORT = 16
BUILD_SECONDS = 3000
RUN_SECONDS = 900
HELD_HIGH = {"scan_en", "test_mode", "rst_n", "hresetn"}

SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\w*_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
OTHER_STATE = re.compile(r"^\s*((?:DFF|DHL|DLL)\w*_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")


class CannotRun(Exception):
    pass


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{pathlib.Path(command[0]).name} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise CannotRun(f"{pathlib.Path(command[0]).name} exited with {result.returncode}, see {log}")


def shown(path):
    return os.path.relpath(path, ROOT)


# LISTING
def read_listing(path):
    if not path.is_file():
        raise CannotRun(f"no chain listing {shown(path)}")
    lines = path.read_text().splitlines()
    if not lines:
        raise CannotRun(f"{shown(path)} is empty")
    header = lines[0].split("\t")
    for column in ("chain", "position", "instance", "inverted"):
        if column not in header:
            raise CannotRun(f"{shown(path)}: header has no column '{column}'")
    index = {name: header.index(name) for name in header}

    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CannotRun(f"{shown(path)}:{number}: {len(fields)} columns, expected {len(header)}")
        try:
            chain = int(fields[index["chain"]])
            position = int(fields[index["position"]])
            inverted = int(fields[index["inverted"]])
        except ValueError:
            raise CannotRun(f"{shown(path)}:{number}: cannot read '{line}'")
        if inverted not in (0, 1):
            raise CannotRun(f"{shown(path)}:{number}: inverted is {inverted}")
        clock = fields[index["clock"]] if "clock" in index else "clk"
        chains.setdefault(chain, []).append((position, fields[index["instance"]], inverted, clock))

    if not chains:
        raise CannotRun(f"{shown(path)} lists no flops")
    names = [row[1] for rows in chains.values() for row in rows]
    if len(set(names)) != len(names):
        raise CannotRun(f"{shown(path)} lists a flop twice")
    for chain, rows in chains.items():
        rows.sort()
        if [row[0] for row in rows] != list(range(len(rows))):
            raise CannotRun(f"{shown(path)}: chain {chain} positions are not 0 to {len(rows) - 1}")
        if len({row[3] for row in rows}) != 1:
            raise CannotRun(f"{shown(path)}: chain {chain} mixes clocks")
    return chains


# NETLIST
def module_body(text, module):
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M)
    end = re.search(r"^\s*endmodule\b", text[start.end():], re.M)
    return text[start.end():start.end() + end.start()]


def module_ports(text, module):
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
            module_body(text, module), re.M):
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports.append((direction, name.strip(), width))
    return ports


def netlist_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def check_coverage(text, module, listing, label):
    # Every flop of the module must sit on a listed chain, or the shift would not reach it.
    body = module_body(text, module)
    scan_flops = {name.lstrip("\\") for _, name in SCAN_FLOP.findall(body)}
    others = [name.lstrip("\\") for _, name in OTHER_STATE.findall(body)]
    listed = {row[1] for rows in listing.values() for row in rows}
    unlisted = sorted(scan_flops - listed)
    absent = sorted(listed - scan_flops)
    print(f"{label}: {len(scan_flops)} scan flops in {module}, {len(listed)} listed, {len(unlisted)} unlisted, "
          f"{len(absent)} listed but not scan flops, {len(others)} flops or latches without scan")
    problems = []
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops of {module} are on no listed chain (first {unlisted[0]})")
    if absent:
        problems.append(f"{len(absent)} listed flops are not scan flops of {module} (first {absent[0]})")
    if others:
        problems.append(f"{module} holds {len(others)} flops or latches without scan (first {others[0]})")
    return problems


def instance_statement(text, name):
    token = netlist_name(name).strip()
    found = re.search(r"^\s*[A-Za-z_]\w*\s+" + re.escape(token) + r"\s*\(", text, re.M)
    if not found:
        raise CannotRun(f"instance {name} is not in the netlist")
    end = text.index(");", found.end())
    return found.start(), end + 2


def scan_input(text, name):
    start, end = instance_statement(text, name)
    found = SCAN_INPUT.search(text, start, end)
    if not found:
        raise CannotRun(f"instance {name} has no SI connection")
    return found.start(1), found.end(1)


def listed_flop(chains, place):
    try:
        chain, position = (int(field) for field in place.split(":"))
        return chains[chain][position][1]
    except (ValueError, KeyError, IndexError):
        raise CannotRun(f"no listed flop at '{place}' (CHAIN:POSITION)")


def corrupt(text, chains, swaps, cuts):
    edits = []
    for first_place, second_place in swaps:
        names = [listed_flop(chains, first_place), listed_flop(chains, second_place)]
        first = scan_input(text, names[0])
        second = scan_input(text, names[1])
        edits.append((first, text[second[0]:second[1]]))
        edits.append((second, text[first[0]:first[1]]))
        print(f"fault: scan inputs of {first_place} ({names[0]}) and {second_place} ({names[1]}) swapped")
    for place in cuts:
        name = listed_flop(chains, place)
        edits.append((scan_input(text, name), "1'b0 "))
        print(f"fault: scan input of {place} ({name}) tied low")
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def slice_instances():
    rtl = (ROOT / "rtl/ffn_unit.sv").read_text()
    instances = []
    for name, connections in re.findall(r"^\s*ffn_slice\s+(\w+)\s*\((.*?)\);", rtl, re.M | re.S):
        ranges = {}
        for port in ("scan_in", "scan_out"):
            found = re.search(r"\." + port + r"\s*\(\s*" + port + r"\[(\d+):(\d+)\]\s*\)", connections)
            if not found:
                raise CannotRun(f"rtl/ffn_unit.sv: {name} has no {port} range")
            ranges[port] = (int(found.group(1)), int(found.group(2)))
        if ranges["scan_in"] != ranges["scan_out"]:
            raise CannotRun(f"rtl/ffn_unit.sv: {name} scan_in and scan_out ranges differ")
        instances.append((name, ranges["scan_in"][1]))
    if not instances:
        raise CannotRun("rtl/ffn_unit.sv has no ffn_slice instance")
    return instances


# PATTERNS
# Each chain gets its own walking one, 0101 phase and random seed, so that two chains
# that were swapped or bridged do not show each other's pattern.
def chain_pattern(port, longest, cycles):
    walking = numpy.zeros(longest + 16, dtype=numpy.uint8)
    walking[port % 8] = 1
    alternating = (numpy.arange(longest) + port) % 2
    generator = random.Random(port + 1)
    remaining = cycles - len(walking) - len(alternating)
    pseudo_random = numpy.array([generator.getrandbits(1) for _ in range(remaining)], dtype=numpy.uint8)
    return numpy.concatenate([walking, alternating, pseudo_random]).astype(numpy.uint8)


def find_delay(pattern, seen, longest_delay):
    best = None
    for delay in range(0, longest_delay + 1):
        expected = pattern[:len(seen) - delay]
        observed = seen[delay:]
        for polarity in (0, 1):
            errors = int(numpy.count_nonzero((expected ^ polarity) != observed))
            if best is None or errors < best[2]:
                best = (delay, polarity, errors)
            if errors == 0:
                return best
    return best


# TESTBENCH
def write_testbench(path, module, ports, clocks, chains, scan_width, cycles, pattern_file, trace_file, dump_file):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = "1'b1" if name in HELD_HIGH else "'0"
            lines.append(f"  logic {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    lines += ["", f"  {module} dut (", ",\n".join(connections), "  );", ""]

    lines += [
        f"  logic [{scan_width - 1}:0] pattern [{cycles}];",
        "  integer trace;",
        "  integer dump;",
        "",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    trace = $fopen(\"{trace_file}\", \"w\");",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        f"      #{HALF_PERIOD_NS};",
        "      $fdisplay(trace, \"%b\", scan_out);",
        "      " + " ".join(f"{clock} = 1'b1;" for clock in clocks),
        f"      #{HALF_PERIOD_NS};",
        "      " + " ".join(f"{clock} = 1'b0;" for clock in clocks),
        "    end",
        "    $fclose(trace);",
        "",
        "    // FLOP STATES",
        f"    dump = $fopen(\"{dump_file}\", \"w\");",
    ]
    for chain in chains:
        for _, instance, _, _ in chain["rows"]:
            reference = chain["prefix"] + netlist_name(instance) + ".QN"
            lines.append(f"    $fdisplay(dump, \"%b\", {reference});")
    lines += ["    $fclose(dump);", "    $finish;", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def cell_models(out):
    missing = [name for name in CELL_FILES if not (CELL_MODELS / name).is_file()]
    if missing:
        raise CannotRun(f"cell models missing in {CELL_MODELS}: {', '.join(missing)}")
    if not SEQUENTIAL_MODELS.is_file():
        raise CannotRun(f"no sequential cell models {shown(SEQUENTIAL_MODELS)}")
    files = [SEQUENTIAL_MODELS] + [CELL_MODELS / name for name in CELL_FILES]
    folder = out / "cells"
    folder.mkdir()
    for name in CELL_FILES:
        text = (CELL_MODELS / name).read_text()
        for flavour in FLAVOURS:
            copy = folder / f"{pathlib.Path(name).stem}_{flavour}.v"
            copy.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            files.append(copy)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/ffn_slice/final.v")
    parser.add_argument("--chains", default="build/ffn_slice/scan_chains.txt")
    parser.add_argument("--slice-netlist", help="the slice's final netlist, for a netlist that instantiates ffn_slice")
    parser.add_argument("--slice-chains", help="the slice's chain listing, for a netlist that instantiates ffn_slice")
    parser.add_argument("--swap", nargs=2, action="append", default=[], metavar="CHAIN:POSITION",
                        help="swap the scan inputs of two listed flops in a copy of the netlist")
    parser.add_argument("--cut", action="append", default=[], metavar="CHAIN:POSITION",
                        help="tie the scan input of a listed flop low in a copy of the netlist")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = ROOT / args.out
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # INPUTS
    netlist = ROOT / args.netlist
    if not netlist.is_file():
        raise CannotRun(f"no netlist {shown(netlist)}")
    text = netlist.read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if len(modules) != 1:
        raise CannotRun(f"{shown(netlist)} holds {len(modules)} modules, expected one")
    module = modules[0]
    listing = read_listing(ROOT / args.chains)
    ports = module_ports(text, module)
    port_width = {name: width for _, name, width in ports}
    if "scan_in" not in port_width or port_width.get("scan_out") != port_width["scan_in"]:
        raise CannotRun(f"{module} has no matching scan_in and scan_out")
    scan_width = port_width["scan_in"]
    hierarchical = bool(re.search(r"^\s*ffn_slice\s", text, re.M))
    print(f"netlist: {shown(netlist)} ({module}), chains: {args.chains}")
    problems = check_coverage(text, module, listing, module)

    if args.swap or args.cut:
        text = corrupt(text, listing, args.swap, args.cut)
    design = out / f"{module}.v"
    design.write_text(text)
    sources = [design]

    # CHAINS
    # A top-level netlist carries its own chains from port 16 on, and each slice's chains on
    # the ports that rtl/ffn_unit.sv gives the instance.
    chains = []
    for number, rows in sorted(listing.items()):
        if hierarchical and number < TOP_CHAIN_PORT:
            raise CannotRun(f"{args.chains} lists chain {number}, but the top's chains start at {TOP_CHAIN_PORT}")
        chains.append({"name": f"{number}", "port": number, "rows": rows, "prefix": "dut."})

    if hierarchical:
        if not args.slice_netlist or not args.slice_chains:
            raise CannotRun(f"{module} instantiates ffn_slice: give --slice-netlist and --slice-chains")
        slice_netlist = ROOT / args.slice_netlist
        if not slice_netlist.is_file():
            raise CannotRun(f"no slice netlist {shown(slice_netlist)}")
        slice_text = slice_netlist.read_text()
        if re.findall(r"^\s*module\s+(\S+?)\s*[(;]", slice_text, re.M) != ["ffn_slice"]:
            raise CannotRun(f"{shown(slice_netlist)} does not hold module ffn_slice alone")
        sources.append(slice_netlist)
        slice_listing = read_listing(ROOT / args.slice_chains)
        print(f"slice: {shown(slice_netlist)}, chains: {args.slice_chains}")
        problems += check_coverage(slice_text, "ffn_slice", slice_listing, "ffn_slice")
        instances = slice_instances()
        for instance, first_port in instances:
            if not re.search(r"^\s*ffn_slice\s+" + re.escape(netlist_name(instance).strip()) + r"\s*\(", text, re.M):
                raise CannotRun(f"{module} has no ffn_slice instance {instance}")
            for number, rows in sorted(slice_listing.items()):
                chains.append({"name": f"{instance}/{number}", "port": first_port + number, "rows": rows,
                               "prefix": f"dut.{netlist_name(instance)}."})
        count = len(re.findall(r"^\s*ffn_slice\s", text, re.M))
        if count != len(instances):
            raise CannotRun(f"{module} has {count} ffn_slice instances, rtl/ffn_unit.sv has {len(instances)}")

    chains.sort(key=lambda chain: chain["port"])
    used = [chain["port"] for chain in chains]
    if used != list(range(scan_width)):
        raise CannotRun(f"listed chains use ports {used}, the netlist has scan_in[{scan_width - 1}:0]")
    clocks = sorted({chain["rows"][0][3] for chain in chains} | {"clk"})
    for clock in clocks:
        if clock not in port_width:
            raise CannotRun(f"{module} has no clock port {clock}")

    # PATTERN
    longest = max(len(chain["rows"]) for chain in chains)
    cycles = 5 * longest + 64
    for chain in chains:
        chain["pattern"] = chain_pattern(chain["port"], longest, cycles)
    with open(out / "pattern.txt", "w") as handle:
        for cycle in range(cycles):
            bits = ["0"] * scan_width
            for chain in chains:
                bits[scan_width - 1 - chain["port"]] = str(chain["pattern"][cycle])
            handle.write("".join(bits) + "\n")

    # BUILD
    testbench = out / "scan_shift_tb.sv"
    write_testbench(testbench, module, ports, clocks, chains, scan_width, cycles,
                    out / "pattern.txt", out / "trace.txt", out / "flops.txt")
    macros = sorted(MACRO_MODELS.glob("*.v"))
    if not macros:
        raise CannotRun(f"no macro models in {shown(MACRO_MODELS)}")
    build = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
             "--top-module", "scan_shift_tb", "--Mdir", str(out / "obj"), "-o", "scan_shift",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]
    build += [str(path) for path in [testbench] + sources + macros + cell_models(out)]
    run(build, out / "build.log", BUILD_SECONDS)

    # SHIFT
    # Every flop starts from a random state, so that a chain that does not shift shows no pattern.
    run([str(out / "obj/scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
        out / "run.log", RUN_SECONDS, cwd=out)
    trace = (out / "trace.txt").read_text().split() if (out / "trace.txt").exists() else []
    flops = (out / "flops.txt").read_text().split() if (out / "flops.txt").exists() else []
    if len(trace) != cycles or any(len(line) != scan_width for line in trace):
        raise CannotRun(f"trace has {len(trace)} cycles of scan_out, expected {cycles}")
    if len(flops) != sum(len(chain["rows"]) for chain in chains):
        raise CannotRun(f"flop dump has {len(flops)} states, expected {sum(len(chain['rows']) for chain in chains)}")

    # COMPARE
    print(f"shift: {cycles} cycles at {2 * HALF_PERIOD_NS:g} ns, scan_en high, clocks {', '.join(clocks)}")
    print(f"{'chain':<14} {'port':>4} {'clock':<5} {'listed':>6} {'found':>6} {'polarity':<13} "
          f"{'found as':<13} {'mismatches':>10} {'flops off':>9}  result")
    failed = 0
    total_mismatches = 0
    flop_index = 0
    for chain in chains:
        rows = chain["rows"]
        length = len(rows)
        polarity = rows[-1][2] ^ 1
        pattern = chain["pattern"]
        seen = numpy.array([1 if line[scan_width - 1 - chain["port"]] == "1" else
                            0 if line[scan_width - 1 - chain["port"]] == "0" else 2 for line in trace],
                           dtype=numpy.uint8)
        mismatches = int(numpy.count_nonzero((pattern[:cycles - length] ^ polarity) != seen[length:]))
        delay, found_polarity, errors = find_delay(pattern, seen, cycles - 2 * longest)

        # The last edge leaves pattern bit cycles-1-p in position p, each flop holding the
        # listed polarity and QN its inverse.
        off = 0
        for position, (_, _, inverted, _) in enumerate(rows):
            expected = "1" if pattern[cycles - 1 - position] ^ inverted ^ 1 else "0"
            if flops[flop_index + position] != expected:
                off += 1
        flop_index += length

        ok = mismatches == 0 and errors == 0 and delay == length and found_polarity == polarity and off == 0
        failed += not ok
        total_mismatches += mismatches
        found = f"{delay}" if errors == 0 else "none"
        found_as = ("inverting" if found_polarity else "not inverting") if errors == 0 else "-"
        print(f"{chain['name']:<14} {chain['port']:>4} {rows[0][3]:<5} {length:>6} {found:>6} "
              f"{'inverting' if polarity else 'not inverting':<13} {found_as:<13} {mismatches:>10} {off:>9}  "
              f"{'pass' if ok else 'FAIL'}")

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"scan shift: {len(chains)} chains, {flop_index} flops, {total_mismatches} mismatches, "
          f"{failed} chains failed, {len(problems)} coverage problems")
    ok = failed == 0 and not problems
    print("SCAN SHIFT PASS" if ok else "SCAN SHIFT FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"cannot run: {error}")
    except Exception as error:
        print(f"cannot run: {type(error).__name__}: {error}")
    print("SCAN SHIFT FAIL")
    sys.exit(2)
