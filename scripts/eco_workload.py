#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

REVISIONS = {"base": "design.json", "eco_a": "designs/ffn_unit_eco_a.json"}
SLICE_DESIGN = "designs/ffn_slice.json"
SEQUENTIAL_MODELS = ROOT / "tb/asap7_sequential_cells.v"
BUILD_SECONDS = 3000
RUN_SECONDS = 900

RESULT_LINE = re.compile(r"^RESULT (\S+) (\d+) ([01]) ([0-9a-fA-FxXzZ]{128})$")
FIGURE_LINE = re.compile(r"^FIGURE (conflict_stall_cycles|lone_issue_cycles) (\d+)$")


class CannotRun(Exception):
    pass


def shown(path):
    return scan_shift.shown(path)


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{pathlib.Path(command[0]).name} timed out after {timeout} s, see {shown(log)}")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
    return result.returncode


def read_design(name):
    path = ROOT / name
    if not path.is_file():
        raise CannotRun(f"no design file {name}")
    design = json.loads(path.read_text())
    for file in design["files"] + design["bench"]["files"]:
        if not (ROOT / file).is_file():
            raise CannotRun(f"{name} names {file}, which does not exist")
    workload = [entry for entry in design["bench"]["plusargs"] if "+test=workload" in entry.split()]
    if len(workload) != 1:
        raise CannotRun(f"{name} has {len(workload)} workload runs, expected one")
    return design, workload[0].split()


# SOURCES
# The ECOs leave the slice as it is, so a netlist of the top is simulated with the slice's
# own RTL unless a slice netlist is given.
def sources(design, netlist, slice_netlist, out):
    macros = [ROOT / file for file in design["files"] if "tb/macros/" in file]
    if netlist is None:
        files = [SEQUENTIAL_MODELS] + [ROOT / file for file in design["files"]]
    else:
        if not netlist.is_file():
            raise CannotRun(f"no netlist {shown(netlist)}")
        if slice_netlist is not None:
            if not slice_netlist.is_file():
                raise CannotRun(f"no slice netlist {shown(slice_netlist)}")
            slice_files = [slice_netlist]
        else:
            slice_design = json.loads((ROOT / SLICE_DESIGN).read_text())
            slice_files = [ROOT / file for file in slice_design["files"] if "tb/macros/" not in file]
        files = [netlist] + slice_files + macros + scan_shift.cell_models(out)
    return files + [ROOT / file for file in design["bench"]["files"]]


def fingerprint(files, command):
    digest = hashlib.sha1(" ".join(command).encode())
    for file in files:
        digest.update(str(file).encode())
        digest.update(pathlib.Path(file).read_bytes())
    return digest.hexdigest()


def build(design, files, out, threads):
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MODDUP", "--timescale", bench.get("timescale", "1ns/1ps"),
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", bench["top"],
               "--Mdir", str(out / "obj"), "-o", "bench",
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + [str(file) for file in files]

    # A build is reused when its sources and command are unchanged.
    stamp = out / "build.sha1"
    key = fingerprint(files, command)
    if stamp.is_file() and stamp.read_text() == key and (out / "obj/bench").is_file():
        return
    if (out / "obj").exists():
        shutil.rmtree(out / "obj")
    status = run(command, out / "build.log", BUILD_SECONDS)
    if status != 0 or not (out / "obj/bench").is_file():
        raise CannotRun(f"verilator exited with {status}, see {shown(out / 'build.log')}")
    stamp.write_text(key)


# RUN
def simulate(design, plusargs, out):
    period = design["clocks"][0]["period_ns"]
    log = out / "workload.log"
    status = run([str(out / "obj/bench")] + plusargs + ["+print_results", f"+period_ns={period:g}"], log,
                 RUN_SECONDS)
    lines = log.read_text(errors="replace").splitlines()
    failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]

    # Verilator's own report follows the bench's last line, each of its lines starting with "- ".
    printed = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    if status != 0 or failures or not printed or printed[-1] != "BENCH PASS":
        reason = failures[0] if failures else f"exit {status}, last line '{printed[-1] if printed else ''}'"
        raise CannotRun(f"the workload run failed: {reason.strip()} (see {shown(log)})")

    beats = []
    figures = {}
    for line in lines:
        if line.startswith("RESULT "):
            match = RESULT_LINE.match(line.strip())
            if not match:
                raise CannotRun(f"{shown(log)}: cannot read '{line.strip()[:60]}'")
            group, index, last, data = match.groups()
            beats.append((group, int(index), int(last), data.lower()))
        match = FIGURE_LINE.match(line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
    if not beats:
        raise CannotRun(f"{shown(log)} holds no result beats")
    for name in ("conflict_stall_cycles", "lone_issue_cycles"):
        if name not in figures:
            raise CannotRun(f"{shown(log)} has no FIGURE {name}")
    return beats, figures


def flip(beats, place):
    index, bit = (int(field) for field in place.split(":"))
    if index >= len(beats) or not 0 <= bit < 512:
        raise CannotRun(f"cannot flip bit {bit} of beat {index} in a stream of {len(beats)} beats")
    group, number, last, data = beats[index]
    value = int(data, 16) ^ (1 << bit)
    beats[index] = (group, number, last, f"{value:0128x}")
    print(f"planted: bit {bit} of beat {index} ({group} beat {number}) flipped in eco_a's stream")


def compare(reference, other):
    differences = []
    for index in range(max(len(reference), len(other))):
        first = reference[index] if index < len(reference) else None
        second = other[index] if index < len(other) else None
        if first != second:
            differences.append((index, first, second))
    return differences


def describe(first, second):
    if first is None or second is None:
        return "missing in " + ("base" if first is None else "eco_a")
    if first[:2] != second[:2]:
        return f"base has {first[0]} beat {first[1]}, eco_a {second[0]} beat {second[1]}"
    if first[2] != second[2]:
        return f"{first[0]} beat {first[1]}, res_last {first[2]} against {second[2]}"
    if "x" in first[3] + second[3] or "z" in first[3] + second[3]:
        return f"{first[0]} beat {first[1]}, unknown bits"
    bits = int(first[3], 16) ^ int(second[3], 16)
    places = [bit for bit in range(512) if bits >> bit & 1]
    return f"{first[0]} beat {first[1]}, res_data bits {places[:8]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-netlist", help="a netlist of the base's top, in place of its RTL")
    parser.add_argument("--eco-netlist", help="a netlist of ECO A's top, in place of its RTL")
    parser.add_argument("--slice-netlist", help="a netlist of ffn_slice for both, in place of its RTL")
    parser.add_argument("--flip", metavar="BEAT:BIT", help="flip one bit of one of eco_a's result beats")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default="build/eco_workload")
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    netlists = {"base": args.base_netlist, "eco_a": args.eco_netlist}
    slice_netlist = ROOT / args.slice_netlist if args.slice_netlist else None

    streams = {}
    figures = {}
    for revision, design_file in REVISIONS.items():
        folder = out / revision
        folder.mkdir(exist_ok=True)
        if (folder / "cells").exists():
            shutil.rmtree(folder / "cells")
        design, plusargs = read_design(design_file)
        netlist = ROOT / netlists[revision] if netlists[revision] else None
        files = sources(design, netlist, slice_netlist, folder)
        build(design, files, folder, args.threads)
        streams[revision], figures[revision] = simulate(design, plusargs, folder)
        source = shown(netlist) if netlist else "RTL"
        print(f"{revision}: {source}, {' '.join(plusargs)}, {len(streams[revision])} result beats")

    if args.flip:
        flip(streams["eco_a"], args.flip)

    print()
    print(f"{'revision':10s}{'conflict stall cycles':>24s}{'lone-issue cycles':>20s}")
    for revision in REVISIONS:
        print(f"{revision:10s}{figures[revision]['conflict_stall_cycles']:>24d}"
              f"{figures[revision]['lone_issue_cycles']:>20d}")
    print()

    differences = compare(streams["base"], streams["eco_a"])
    for index, first, second in differences[:5]:
        print(f"beat {index} differs: {describe(first, second)}")
    print(f"result streams: {len(streams['base'])} and {len(streams['eco_a'])} beats, {len(differences)} differ")
    if differences:
        print("eco-workload: FAIL")
        return 1
    print("eco-workload: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"eco-workload: cannot run: {problem}")
        sys.exit(2)
