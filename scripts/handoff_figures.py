#!/usr/bin/env python3
"""Prints the figures of one revision's hand-off folder that the integration notes quote."""

import argparse
import pathlib
import re
import statistics
import sys

CORNERS = ("SS", "TT", "FF")


class CannotRun(Exception):
    pass


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{path} is missing or empty")
    return path.read_text()


# LIBERTY
def clock_tree_paths(text, pin):
    """The min and max clock tree path of a pin, rise and fall, in the view's time unit."""
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not match:
        raise CannotRun(f"no pin {pin} in the view")
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                break
    body = text[match.end():position]
    found = {}
    for side in ("min", "max"):
        arc = re.search(side + r"_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-\d.]+)\"\)"
                        r"\s*;?\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\(\"([-\d.]+)\"\)", body)
        if not arc:
            raise CannotRun(f"pin {pin} has no {side}_clock_tree_path")
        found[side] = (float(arc[1]), float(arc[2]))
    return found


def time_unit(text):
    match = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not match:
        raise CannotRun("the view states no time unit")
    return 1.0 if match[1] == "ps" else 1000.0


def clock_table(folder, level, pins):
    lines = [f"{level} clock tree path at the pin (ps): corner pin min_rise max_rise min_fall max_fall"]
    for corner in CORNERS:
        text = read(folder / f"{level}_{corner}.lib")
        scale = time_unit(text)
        for pin in pins:
            paths = clock_tree_paths(text, pin)
            lines.append(f"  {corner} {pin} {paths['min'][0] * scale:.1f} {paths['max'][0] * scale:.1f} "
                         f"{paths['min'][1] * scale:.1f} {paths['max'][1] * scale:.1f}")
    return lines


# MEASURED LATENCY
def measured_latency(folder):
    lines = ["ffn_unit network latency, measured (ps): corner clock min_rise max_rise min_fall max_fall"]
    for corner in CORNERS:
        text = read(folder / f"ffn_unit_{corner}.latency.rpt")
        for clock, body in re.findall(r"^Clock (\S+)\n(.*?)(?=^Clock |\Z)", text, re.M | re.S):
            totals = re.findall(r"^\s*([-\d.]+)\s+([-\d.]+)\s+latency$", body, re.M)
            if len(totals) != 2:
                raise CannotRun(f"ffn_unit_{corner}.latency.rpt: no rise and fall latency for {clock}")
            (rise_min, rise_max), (fall_min, fall_max) = totals
            lines.append(f"  {corner} {clock} {float(rise_min):.1f} {float(rise_max):.1f} "
                         f"{float(fall_min):.1f} {float(fall_max):.1f}")
    if len(lines) != 1 + 2 * len(CORNERS):
        raise CannotRun("the latency reports do not cover clk and hclk at every corner")
    return lines


# ABSTRACT
def lef_figures(folder):
    text = read(folder / "ffn_unit.lef")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        raise CannotRun("the LEF states no SIZE")
    width, height = float(size[1]), float(size[2])
    lines = [f"outline {width:.3f} x {height:.3f} um"]

    edges = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            straps = [tuple(map(float, rect)) for rect in
                      re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)]
            layers = sorted(set(re.findall(r"LAYER (\S+) ;", body)))
            full = sorted(rect for rect in straps if rect[1] < 2.0 and rect[3] > height - 2.0)
            widths = sorted({round(rect[2] - rect[0], 3) for rect in full})
            pitch = statistics.median(b[0] - a[0] for a, b in zip(full, full[1:])) if len(full) > 1 else 0.0
            lines.append(f"supply {name}: layers {' '.join(layers)}, {len(full)} full-height straps, "
                         f"width {' '.join(f'{w:.3f}' for w in widths)} um, pitch {pitch:.3f} um, "
                         f"{len(straps) - len(full)} shorter shapes")
            continue
        rect = re.search(r"LAYER (\S+) ;\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)
        if not rect:
            raise CannotRun(f"pin {name} has no shape")
        x0, y0, x1, y1 = map(float, rect.groups()[1:])
        edge = ("west" if x0 == 0 else "east" if x1 == width else
                "south" if y0 == 0 else "north" if y1 == height else "inside")
        edges.setdefault((edge, rect[1]), 0)
        edges[(edge, rect[1])] += 1
    for (edge, layer), count in sorted(edges.items()):
        lines.append(f"signal pins, {edge} edge, {layer}: {count}")
    return lines


# NORTH PIN ORDER
def pin_runs(folder):
    rows = read(folder / "ffn_unit.north_pins.txt").splitlines()
    if rows[0].split() != ["pin", "x_um", "layer"]:
        raise CannotRun("the north pin list has no header")
    runs = []
    for row in rows[1:]:
        fields = row.split()
        if len(fields) != 3:
            raise CannotRun(f"unparsed line in the north pin list: {row}")
        name, x = fields[0], float(fields[1])
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match[1], int(match[2])) if match else (name, None)
        last = runs[-1] if runs else None
        if (last and index is not None and last["base"] == base and last["last"] is not None
                and abs(index - last["last"]) == 1 and (last["step"] in (0, index - last["last"]))):
            last["step"] = index - last["last"]
            last["last"] = index
            last["x1"] = x
            last["count"] += 1
        else:
            runs.append({"base": base, "first": index, "last": index, "step": 0, "x0": x, "x1": x, "count": 1})
    lines = [f"north pins: {len(rows) - 1}, from west to east"]
    for run in runs:
        label = run["base"] if run["first"] is None else f"{run['base']}[{run['first']}:{run['last']}]"
        lines.append(f"  {label:<22} {run['count']:>4} pins, x {run['x0']:.3f} to {run['x1']:.3f} um")
    return lines


# SCAN CHAINS
def chain_lengths(path):
    rows = read(path).splitlines()
    header = rows[0].split()
    if header[:2] != ["chain", "position"]:
        raise CannotRun(f"{path} has no chain listing header")
    lengths, clocks = {}, {}
    for row in rows[1:]:
        fields = row.split()
        if len(fields) != len(header):
            raise CannotRun(f"unparsed line in {path}: {row}")
        chain = int(fields[0])
        lengths[chain] = lengths.get(chain, 0) + 1
        if "clock" in header:
            clocks[chain] = fields[header.index("clock")]
    return lengths, clocks


def chain_table(folder):
    top, clocks = chain_lengths(folder / "ffn_unit.scan_chains.txt")
    slice_chains, _ = chain_lengths(folder / "ffn_slice.scan_chains.txt")
    lines = ["scan chains: chain clock flops"]
    for chain in range(20):
        if chain < 16:
            flops = slice_chains.get(chain % 4)
            clock = "clk"
        else:
            flops = top.get(chain)
            clock = clocks.get(chain, "?")
        if flops is None:
            raise CannotRun(f"chain {chain} is in neither listing")
        lines.append(f"  {chain} {clock} {flops}")
    total = 4 * sum(slice_chains.values()) + sum(top.values())
    lines.append(f"  total {total} flops, slice {sum(slice_chains.values())} each, top {sum(top.values())}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    try:
        lines = [f"revision folder {args.folder}"]
        lines += lef_figures(args.folder)
        lines += clock_table(args.folder, "ffn_unit", ("clk", "hclk"))
        lines += measured_latency(args.folder)
        lines += clock_table(args.folder, "ffn_slice", ("clk",))
        lines += pin_runs(args.folder)
        lines += chain_table(args.folder)
    except CannotRun as error:
        print(f"handoff figures: {error}", file=sys.stderr)
        return 2
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
