#!/usr/bin/env python3
"""Adds the top's static drop at the slices' supply pins to the slice's own worst drop, per rail."""

import argparse
import csv
import fnmatch
import gzip
import pathlib
import re
import sys

LIMIT_PCT = 3.0          # the specification's limit for both levels together
# Fillers, decaps and taps draw no current, so their pins are not loads.
PHYSICAL_ONLY = ("FILLER_", "TAP_", "PHY_")


class CannotRun(Exception):
    pass


def nominal_voltage(liberty):
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as stream:
        for line in stream:
            match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", line)
            if match:
                return float(match[1])
    raise CannotRun(f"{liberty} states no nom_voltage")


def voltages(folder, net):
    path = folder / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    rows = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                rows.append((row["Instance"].replace("\\", ""), float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                raise CannotRun(f"{path}: unreadable row {row}")
    if not rows:
        raise CannotRun(f"{path} has no rows")
    return rows


def worst(rows, reference, keep):
    chosen = [(abs(volts - reference), name) for name, volts in rows if keep(name)]
    return max(chosen) if chosen else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="signoff output folder of ffn_unit")
    parser.add_argument("--slice", required=True, help="signoff output folder of ffn_slice")
    parser.add_argument("--liberty", required=True, help="a cell library of the signoff corner, for its nom_voltage")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--slices", default="u_slice*", help="slice instances in the top")
    args = parser.parse_args()

    try:
        supply = nominal_voltage(args.liberty)
        print(f"supply {supply:g} V from {pathlib.Path(args.liberty).name}")
        print("estimate: the SRAM currents are the specification's figures on abstract models")
        misses = 0
        for net, reference in ((args.power, supply), (args.ground, 0.0)):
            top = worst(voltages(pathlib.Path(args.top), net), reference, lambda name: fnmatch.fnmatchcase(name, args.slices))
            if top is None:
                raise CannotRun(f"the top's {net} voltages name no instance {args.slices}")
            own = worst(voltages(pathlib.Path(args.slice), net), reference, lambda name: not name.startswith(PHYSICAL_ONLY))
            if own is None:
                raise CannotRun(f"the slice's {net} voltages name no load")
            total = 100.0 * (top[0] + own[0]) / supply
            ok = total <= LIMIT_PCT
            misses += not ok
            print(f"{net}: top {1e3 * top[0]:.2f} mV ({100 * top[0] / supply:.2f}%) at {top[1]}, "
                  f"slice {1e3 * own[0]:.2f} mV ({100 * own[0] / supply:.2f}%) at {own[1]}")
            print(f"{'PASS' if ok else 'FAIL'} {net} static drop of both levels {total:.2f}% (limit {LIMIT_PCT:g}%)")
    except (CannotRun, OSError) as problem:
        print(f"combined ir: {problem}")
        return 2
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
