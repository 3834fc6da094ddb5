#!/usr/bin/env python3
"""Measures the score-to-weight latency of the RTL with the lanes free, one neuron per token."""

import argparse
import json
import pathlib
import re
import subprocess
import sys

from bench_assertions import ICG_MODEL

ROOT = pathlib.Path(__file__).resolve().parent.parent
LIMIT_EDGES = 8          # the specification's bound
NEURONS = 32


def run(command, cwd, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\ntime-out after {timeout} s\n")
            return -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", default=str(ROOT), help="tree that holds design.json, rtl/ and tb/")
    parser.add_argument("--out", default="build/checks/targets/latency")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    tree = pathlib.Path(args.tree).resolve()
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # BUILD
    design = json.loads((tree / "design.json").read_text())
    icg = out / "icg_model.sv"
    icg.write_text(ICG_MODEL)
    files = [str(icg)] + [str(tree / name) for name in design["files"]] + [str(tree / "tb/ffn_latency_monitor.sv")]
    # The RTL's own assertions are left to the bench runs, so that a late read is measured here
    # rather than stopped.
    build = ["verilator", "--binary", "--timing", "--no-assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", "1ns/1ps", "--top-module", "ffn_latency_tb",
             "--build-jobs", str(args.jobs), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0",
             "--Mdir", str(out / "obj"), "-o", "latency"] + files
    if run(build, tree, out / "build.log", 1800) != 0:
        print(f"latency: the Verilator build failed, see {out / 'build.log'}")
        return 2

    # RUN
    log = out / "run.log"
    status = run([str(out / "obj" / "latency")], tree, log, 600)
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("LATENCY"):
            print(line)
    summary = re.search(r"LATENCY listed (\d+), lanes free (\d+), measured (\d+), best (\d+), worst (\d+), "
                        r"open (\d+), oldest open (\d+), lost (\d+)", text)
    if status != 0 or "LATENCY RUN DONE" not in text or "LATENCY RUN FAIL" in text or not summary:
        print(f"latency: the run did not complete (exit {status}), see {log}")
        return 2
    listed, free, measured, best, worst, still_open, oldest, lost = (int(value) for value in summary.groups())

    # VERDICT
    # Every neuron must be listed once with the lanes free and reach its bank in all four slices.
    problems = []
    if listed != NEURONS or free != NEURONS:
        problems.append(f"{listed} neurons listed, {free} with the lanes free, {NEURONS} expected")
    if measured != listed or still_open or lost:
        problems.append(f"{measured} reads seen for {listed} listings, {still_open} never read (oldest "
                        f"{oldest} edges), {lost} not tracked")
    worst_seen = max(worst, oldest if still_open else 0)
    ok = not problems and worst <= LIMIT_EDGES
    for problem in problems:
        print(f"latency: {problem}")
    print(f"{'PASS' if ok else 'FAIL'} score to first up word {worst_seen} edges worst, {best} best, "
          f"over {measured} neurons with the lanes free (limit {LIMIT_EDGES})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
