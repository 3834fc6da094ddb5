#!/usr/bin/env python3
import argparse
import gzip
import os
import re

import numpy

LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELLS = ["BUFx2", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]
FLAVOURS = [("LVT", "L"), ("RVT", "R")]


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_text(text, name):
    start = text.index("cell (%s)" % name)
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("cell %s is not closed" % name)


def lookup(text, kind, slew, load):
    found = re.search(kind + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);'
                      r'\s*values\s*\(([^;]+)\);', text)
    if not found:
        raise ValueError("no %s table" % kind)
    slews = [float(value) for value in found.group(1).split(",")]
    loads = [float(value) for value in found.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', found.group(3))]
    by_slew = [numpy.interp(load, loads, row) for row in rows]
    return float(numpy.interp(slew, slews, by_slew))


def main():
    parser = argparse.ArgumentParser(description="Delay, edge and area of the kit's buffers and hold cells.")
    parser.add_argument("--slew", type=float, default=20.0, help="input edge, ps")
    parser.add_argument("--load", type=float, default=1.5, help="output load, fF")
    args = parser.parse_args()

    print("flavour corner cell      area um2  delay rise/fall ps  edge rise/fall ps  delay per area ps/um2")
    for flavour, suffix in FLAVOURS:
        for corner in ("FF", "SS"):
            text = read(os.path.join(LIBRARY, "asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz" % (flavour, corner)))
            for cell in CELLS:
                body = cell_text(text, "%s_ASAP7_75t_%s" % (cell, suffix))
                area = float(re.search(r"area\s*:\s*([\d.]+)", body).group(1))
                rise, fall = (lookup(body, kind, args.slew, args.load) for kind in ("cell_rise", "cell_fall"))
                rise_edge, fall_edge = (lookup(body, kind, args.slew, args.load)
                                        for kind in ("rise_transition", "fall_transition"))
                print("%-7s %-6s %-9s %8.4f  %7.1f / %-7.1f  %7.1f / %-7.1f  %8.0f"
                      % (flavour, corner, cell, area, rise, fall, rise_edge, fall_edge, min(rise, fall) / area))


if __name__ == "__main__":
    main()
