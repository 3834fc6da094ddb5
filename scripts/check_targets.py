#!/usr/bin/env python3
"""Runs the checks of the targets that signoff does not measure, or feeds each a bad input."""

import argparse
import csv
import os
import pathlib
import re
import shutil
import subprocess
import sys

from combined_ir import nominal_voltage

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECKS = ["utilization", "channels", "slvt_slice", "slvt_top", "combined_ir", "picker_loop", "latency"]
TIMEOUT = 1800


def flow_env(path):
    """The variables of a level's flow.env, which the Makefile writes as export NAME="value"."""
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    found = dict(re.findall(r'^export (\w+)="(.*)"$', path.read_text(), re.M))
    if "FFN_LIBS" not in found:
        raise FileNotFoundError(f"{path} has no FFN_LIBS")
    return found


def openroad(script, threads, **env):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", f"scripts/{script}.tcl"]
    return command, env


def commands(args, inputs):
    """The command and environment of every check, on the given inputs."""
    slice_settings = "flow/ffn_slice/settings.tcl"
    top_settings = "flow/ffn_unit/settings.tcl"
    plan = {
        "utilization": lambda: openroad("target_utilization", args.threads, FFN_CONFIG=slice_settings,
                                        FFN_IN=inputs["slice_odb"]),
        "channels": lambda: openroad("target_channels", args.threads, FFN_CONFIG=top_settings,
                                     FFN_IN=inputs["top_odb"]),
        "slvt_slice": lambda: openroad("target_slvt", args.threads, FFN_IN=inputs["slice_odb"]),
        "slvt_top": lambda: openroad("target_slvt", args.threads, FFN_IN=inputs["top_odb"]),
        "combined_ir": lambda: ([sys.executable, "scripts/combined_ir.py", "--top", inputs["top_signoff"],
                                 "--slice", inputs["slice_signoff"],
                                 "--liberty", flow_env(ROOT / args.slice_env)["FFN_LIBS"].split()[0]], {}),
        "picker_loop": lambda: openroad("target_picker_loop", args.threads, FFN_CONFIG=top_settings,
                                        FFN_LIBS=flow_env(ROOT / args.top_env)["FFN_LIBS"],
                                        FFN_IN=inputs["top_odb"], FFN_SDC=inputs["top_sdc"],
                                        FFN_SPEF=inputs["top_spef"],
                                        FFN_REPORT=str(pathlib.Path(args.out) / f"{inputs['tag']}picker_loop.rpt")),
        "latency": lambda: ([sys.executable, "scripts/score_latency.py", "--tree", inputs["tree"],
                             "--out", str(pathlib.Path(args.out) / f"{inputs['tag']}latency"),
                             "--jobs", str(args.threads)], {}),
    }
    return plan


def run_check(name, plan, log):
    """(exit status, lines worth printing); a status of None means that the check could not start."""
    try:
        command, env = plan[name]()
    except (FileNotFoundError, OSError, IndexError) as problem:
        return None, [f"cannot start: {problem}"]
    environment = dict(os.environ, **{key: str(value) for key, value in env.items()})
    with open(log, "w") as handle:
        handle.write(" ".join(f"{key}={value}" for key, value in env.items()) + " " + " ".join(command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            return None, [f"time-out after {TIMEOUT} s"]
    lines = [line for line in log.read_text(errors="replace").splitlines()[1:]
             if line.strip() and not line.startswith(("[INFO", "[WARNING", "OpenROAD ", "Features included"))]
    return status, lines


def judged_miss(status, lines):
    return status == 1 and any(line.startswith("FAIL ") for line in lines)


# BAD INPUTS
def spoil_ir(source, target, supply, factor):
    """Copies a signoff ir folder with every drop multiplied."""
    (target / "ir").mkdir(parents=True, exist_ok=True)
    for net, reference in (("VDD", supply), ("VSS", 0.0)):
        with open(source / "ir" / f"{net}.voltage.csv") as stream:
            rows = list(csv.DictReader(stream))
        with open(target / "ir" / f"{net}.voltage.csv", "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(rows[0].keys()))
            writer.writeheader()
            for row in rows:
                row["Voltage"] = f"{reference + factor * (float(row['Voltage']) - reference):.6f}"
                writer.writerow(row)


def bad_inputs(args, good, folder):
    """Builds one bad input for each check and returns the inputs that point at them."""
    folder.mkdir(parents=True, exist_ok=True)
    bad = dict(good, tag="bad_")
    made = {}

    def spoil_database(fault, source, name):
        target = folder / f"{name}.odb"
        command, env = openroad("target_bad_input", args.threads, FFN_FAULT=fault, FFN_IN=source, FFN_OUT=target)
        environment = dict(os.environ, **{key: str(value) for key, value in env.items()})
        with open(folder / f"{name}.log", "w") as handle:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT).returncode
        if status != 0 or not target.is_file():
            raise RuntimeError(f"the bad input could not be made, see {folder / name}.log")
        return str(target)

    def make(name, action):
        try:
            action()
            made[name] = True
        except (RuntimeError, OSError, KeyError, IndexError, subprocess.TimeoutExpired) as problem:
            made[name] = str(problem)

    # A slice without its macros, a slice moved off its pitch, cells swapped to SLVT.
    make("utilization", lambda: bad.update(utilization_odb=spoil_database("utilization", good["slice_odb"], "slice_no_macros")))
    make("channels", lambda: bad.update(channels_odb=spoil_database("channels", good["top_odb"], "top_slice_moved")))
    make("slvt_slice", lambda: bad.update(slvt_slice_odb=spoil_database("slvt", good["slice_odb"], "slice_slvt")))
    make("slvt_top", lambda: bad.update(slvt_top_odb=spoil_database("slvt", good["top_odb"], "top_slvt")))

    # Both levels' drops four times over.
    def ir():
        supply = nominal_voltage(flow_env(ROOT / args.slice_env)["FFN_LIBS"].split()[0])
        spoil_ir(ROOT / good["top_signoff"], folder / "signoff_top", supply, 4.0)
        spoil_ir(ROOT / good["slice_signoff"], folder / "signoff_slice", supply, 4.0)
        bad.update(top_signoff=str(folder / "signoff_top"), slice_signoff=str(folder / "signoff_slice"))
    make("combined_ir", ir)

    # The functional SDC at a quarter of the period.
    def sdc():
        text = (ROOT / good["top_sdc"]).read_text()
        spoiled, count = re.subn(r"^set clk_period 1000$", "set clk_period 250", text, flags=re.M)
        if count != 1:
            raise RuntimeError(f"{good['top_sdc']} does not set clk_period 1000")
        (folder / "ffn_unit.func.sdc").write_text(spoiled)
        bad.update(top_sdc=str(folder / "ffn_unit.func.sdc"))
    make("picker_loop", sdc)

    # The issue reaches the slices two edges later.
    def tree():
        target = folder / "tree"
        shutil.rmtree(target, ignore_errors=True)
        target.mkdir()
        for name in ("rtl", "tb"):
            shutil.copytree(ROOT / name, target / name)
        shutil.copy(ROOT / "design.json", target / "design.json")
        unit = target / "rtl/ffn_unit.sv"
        text = unit.read_text()
        text, issued = re.subn(r"^      iss_valid <= pick_issue;$",
                               "      iss_valid <= issue_delay[1];\n      issue_delay <= {issue_delay[0], pick_issue};",
                               text, flags=re.M)
        text, declared = re.subn(r"^  logic         iss_valid;$", "  logic         iss_valid;\n  logic [1:0]   issue_delay;",
                                 text, flags=re.M)
        if issued != 1 or declared != 1:
            raise RuntimeError("rtl/ffn_unit.sv no longer has the issue register that the bad input delays")
        unit.write_text(text)
        bad.update(tree=str(target))
    make("latency", tree)
    return bad, made


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-odb", default="build/ffn_slice/final.odb")
    parser.add_argument("--top-odb", default="build/ffn_unit/final.odb")
    parser.add_argument("--top-spef", help="default: final.spef beside the top's database")
    parser.add_argument("--top-sdc", default="flow/ffn_unit.func.sdc")
    parser.add_argument("--slice-signoff", default="build/signoff/ffn_slice")
    parser.add_argument("--top-signoff", default="build/signoff/ffn_unit")
    parser.add_argument("--slice-env", default="build/ffn_slice/flow.env")
    parser.add_argument("--top-env", default="build/ffn_unit/flow.env")
    parser.add_argument("--out", default="build/checks/targets")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--only", nargs="+", choices=CHECKS, default=CHECKS)
    parser.add_argument("--bad", action="store_true", help="feed each check a bad input; each must fail")
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    good = {
        "tag": "",
        "slice_odb": args.slice_odb,
        "top_odb": args.top_odb,
        "top_spef": args.top_spef or str(pathlib.Path(args.top_odb).parent / "final.spef"),
        "top_sdc": args.top_sdc,
        "slice_signoff": args.slice_signoff,
        "top_signoff": args.top_signoff,
        "tree": str(ROOT),
    }

    # GOOD INPUTS
    if not args.bad:
        plan = commands(args, good)
        failed = []
        for name in args.only:
            status, lines = run_check(name, plan, out / f"{name}.log")
            verdict = "pass" if status == 0 else "MISS" if judged_miss(status, lines) else "COULD NOT RUN"
            print(f"== {name}: {verdict}")
            for line in lines[-16:]:
                print(f"   {line}")
            if status != 0:
                failed.append(name)
        print(f"targets: {len(args.only) - len(failed)} of {len(args.only)} passed"
              + (f", failed: {' '.join(failed)}" if failed else ""))
        return 1 if failed else 0

    # BAD INPUTS
    bad, made = bad_inputs(args, good, out / "bad")
    uncaught = []
    for name in args.only:
        inputs = dict(bad)
        if name in ("utilization", "channels", "slvt_slice", "slvt_top"):
            level = "slice_odb" if name in ("utilization", "slvt_slice") else "top_odb"
            inputs[level] = bad.get(f"{name}_odb", "")
        if made.get(name) is not True:
            print(f"== {name}: NOT SHOWN, {made.get(name)}")
            uncaught.append(name)
            continue
        status, lines = run_check(name, commands(args, inputs), out / f"bad_{name}.log")
        caught = judged_miss(status, lines)
        print(f"== {name} on its bad input: {'failed as it must' if caught else 'NOT CAUGHT'} (exit {status})")
        for line in lines[-16:]:
            print(f"   {line}")
        if not caught:
            uncaught.append(name)
    print(f"targets-fails: {len(args.only) - len(uncaught)} of {len(args.only)} checks failed on their bad input"
          + (f", not shown: {' '.join(uncaught)}" if uncaught else ""))
    return 1 if uncaught else 0


if __name__ == "__main__":
    sys.exit(main())
