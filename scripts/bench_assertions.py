#!/usr/bin/env python3
"""Runs every bench run of design.json on the RTL with its assertions compiled in."""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
ICG_MODEL = """module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class CannotRun(Exception):
    pass


def run(command, cwd, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    return result.returncode


def drop_line(tree, name, text):
    target = tree / name
    if not target.is_file():
        raise CannotRun(f"{name} is not in the tree")
    lines = target.read_text().splitlines(keepends=True)
    matches = [number for number, line in enumerate(lines) if line.strip() == text]
    if not matches:
        raise CannotRun(f"{name} has no line '{text}'")
    del lines[matches[0]]
    target.write_text("".join(lines))
    print(f"fault: line {matches[0] + 1} of {name} ('{text}') removed in {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/assertions")
    parser.add_argument("--design", default="design.json", help="design file of the sources and runs")
    parser.add_argument("--run", action="append", metavar="PLUSARGS",
                        help="run these plusargs instead of every run of the design file")
    parser.add_argument("--patch", help="apply this patch to a copy of the tree first")
    parser.add_argument("--drop-line", nargs=2, metavar=("FILE", "TEXT"),
                        help="remove the first line of FILE that reads TEXT, in a copy of the tree")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # TREE
    tree = ROOT
    if args.patch or args.drop_line:
        tree = pathlib.Path(tempfile.mkdtemp(prefix="assertions-", dir=out))
        for name in ("rtl", "tb", "tests", args.design):
            source = ROOT / name
            (tree / name).parent.mkdir(parents=True, exist_ok=True)
            if source.is_dir():
                shutil.copytree(source, tree / name)
            else:
                shutil.copy(source, tree / name)
        if args.patch:
            with open((ROOT / args.patch).resolve()) as patch:
                if subprocess.run(["patch", "-s", "-p1"], cwd=tree, stdin=patch).returncode != 0:
                    raise CannotRun(f"{args.patch} does not apply")
        if args.drop_line:
            drop_line(tree, *args.drop_line)

    design = json.loads((tree / args.design).read_text())
    bench = design["bench"]
    runs = args.run or bench["plusargs"]
    period = design["clocks"][0]["period_ns"]

    # BUILD
    icg = out / "icg_model.sv"
    icg.write_text(ICG_MODEL)
    files = [str(icg)] + [str(tree / name) for name in design["files"] + bench["files"]]
    build = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
             "--build-jobs", "8", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0",
             "--Mdir", str(out / "obj"), "-o", "bench"] + files
    if run(build, tree, out / "build.log") != 0:
        raise CannotRun(f"the build failed, see {out / 'build.log'}")

    # RUNS
    passed = 0
    failed = 0
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",").replace("/", "_")
        log = out / f"{name}.log"
        command = [str(out / "obj" / "bench")] + plusargs.split() + [f"+period_ns={period:g}"]
        try:
            status = run(command, tree, log)
        except subprocess.TimeoutExpired:
            status = -1
        lines = log.read_text(errors="replace").splitlines()
        text = "\n".join(lines)
        last = [line for line in lines if line.strip() and not line.startswith("- ")]
        ok = (status == 0 and last and last[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text
              and "Assertion failed" not in text and "%Error" not in text)
        if ok:
            passed += 1
            print(f"pass {name}")
        else:
            failed += 1
            reason = next((line for line in lines if "Assertion failed" in line or "%Error" in line
                           or "BENCH FAIL" in line), f"exit {status}")
            print(f"FAIL {name}: {reason.strip()}")

    print(f"assertions: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"cannot run: {error}")
        sys.exit(2)
