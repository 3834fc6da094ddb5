#!/usr/bin/env python3
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Register clock arrivals from a sign-off run's timing tables.")
    parser.add_argument("run", help="the sign-off command's output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    args = parser.parse_args()

    table = os.path.join(args.run, "timing", args.mode, args.corner, "sta.tsv")
    if not os.path.isfile(table):
        sys.exit("clock_arrivals: missing %s" % table)
    arrivals = {}
    for line in open(table):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "sink":
            continue
        if len(fields) != 4:
            sys.exit("clock_arrivals: unparsed sink row in %s: %s" % (table, line.strip()))
        arrivals.setdefault(fields[1], []).append(float(fields[3]) * 1000.0)
    if not arrivals:
        sys.exit("clock_arrivals: no sink rows in %s" % table)
    print("clock  sinks  min (ps)  mean (ps)  max (ps)   %s %s" % (args.mode, args.corner))
    for clock, values in sorted(arrivals.items()):
        print("%-5s %6d  %8.1f  %9.1f  %8.1f" % (clock, len(values), min(values), sum(values) / len(values), max(values)))


if __name__ == "__main__":
    main()
