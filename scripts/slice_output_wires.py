#!/usr/bin/env python3
"""Slice output wires: the resistance inside the slice and the capacitance outside it.

The top's flow times each slice by its timing view, which drives the top's net from the
slice's pin. Inside the slice a pin may sit behind a long wire after its last buffer, and
that wire's resistance also carries the top's load. This script reads the slice's SPEF and
the top's SPEF (one corner) and writes, for each output pin of each slice instance, the
resistance of the slice's port net (the sum of its resistors), the capacitance of the top's
net on that pin, and their product, the Elmore delay that the view leaves out.

Output: one line a pin, "instance/pin resistance_ohm top_cap_ff elmore_ps", sorted by the
product, largest first. The script stops if either file has no such net.
"""

import argparse
import sys


def read_spef(path, keep):
    """Yield (name, total cap in pF, connections, resistance sum in ohm) of nets that keep() takes."""
    names = {}
    units = {"C": 1.0, "R": 1.0}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                units["C"] = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                units["R"] = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = {"name": names.get(key, key), "cap": float(cap) * units["C"], "conn": [], "res": 0.0}
                section = "net"
                continue
            if net is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                if keep(net):
                    yield net
                net = None
            elif section == "conn" and line.startswith(("*P", "*I")):
                kind, name, direction = line.split()[:3]
                if ":" in name:
                    instance, pin = name.split(":", 1)
                    name = names.get(instance, instance) + ":" + pin
                else:
                    name = names.get(name, name)
                net["conn"].append((kind, name.replace("\\", ""), direction))
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    net["res"] += float(fields[3]) * units["R"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-cell", default="ffn_slice")
    parser.add_argument("--instances", nargs="+", default=["u_slice0", "u_slice1", "u_slice2", "u_slice3"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    resistance = {}
    for net in read_spef(args.slice_spef, lambda n: any(c[0] == "*P" and c[2] == "O" for c in n["conn"])):
        for kind, name, direction in net["conn"]:
            if kind == "*P" and direction == "O":
                resistance[name] = net["res"]
    if not resistance:
        print(f"slice_output_wires: no output port net in {args.slice_spef}")
        return 1

    instances = set(args.instances)
    rows = []
    for net in read_spef(args.top_spef, lambda n: any(
            c[0] == "*I" and c[2] == "O" and c[1].split(":")[0] in instances for c in n["conn"])):
        for kind, name, direction in net["conn"]:
            instance, _, pin = name.partition(":")
            if kind != "*I" or direction != "O" or instance not in instances:
                continue
            if pin not in resistance:
                print(f"slice_output_wires: {instance}/{pin} has no port net in the slice's SPEF")
                return 1
            cap_ff = net["cap"] * 1e3
            rows.append((resistance[pin] * cap_ff * 1e-3, f"{instance}/{pin}", resistance[pin], cap_ff))
    found = {row[1].split("/")[0] for row in rows}
    if found != instances:
        print(f"slice_output_wires: no output net of {', '.join(sorted(instances - found))} in {args.top_spef}")
        return 1
    rows.sort(key=lambda row: (-row[0], row[1]))
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/slice_output_wires.py from {args.slice_spef} and {args.top_spef}.\n")
        handle.write("# pin, slice wire resistance (ohm), top net capacitance (fF), Elmore product (ps)\n")
        for elmore, pin, res, cap in rows:
            handle.write(f"{pin} {res:.0f} {cap:.2f} {elmore:.2f}\n")
    print(f"slice_output_wires: {len(rows)} slice output pins, {sum(1 for r in rows if r[0] >= 10)} at 10 ps or more, "
          f"largest {rows[0][1]} {rows[0][0]:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
