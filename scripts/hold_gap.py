#!/usr/bin/env python3
import argparse
import os
import re
import sys

LINE = re.compile(r'^(\S+) \(([^)]+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$')


def read(path):
    if not os.path.isfile(path):
        sys.exit('hold_gap: missing report %s' % path)
    slacks = {}
    body = False
    for line in open(path):
        line = line.rstrip('\n')
        if line.startswith('-----'):
            body = True
            continue
        if line.startswith('min_delay/hold group '):
            body = False
            continue
        if not body or not line.strip():
            continue
        m = LINE.match(line)
        if not m:
            sys.exit('hold_gap: unparsed line in %s: %s' % (path, line))
        slacks[m.group(1)] = min(float(m.group(5)), slacks.get(m.group(1), float('inf')))
    if not slacks:
        sys.exit('hold_gap: no endpoint in %s' % path)
    return slacks


def quantile(values, q):
    values = sorted(values)
    return values[min(len(values) - 1, int(q * (len(values) - 1) + 0.5))]


# A stage's hold margin must cover how far its estimate reads above sign-off on the endpoints
# that repair works on, or a path repaired to the margin misses at sign-off.
def main():
    ap = argparse.ArgumentParser(description="Hold slack on the flow's estimates against the sign-off command's extraction.")
    ap.add_argument('folder', help='the reports of flow/scripts/hold_gap.tcl')
    ap.add_argument('--near', type=float, default=40.0,
                    help='endpoints with an estimated slack below this (ps) are counted')
    args = ap.parse_args()
    print('estimate      corner  endpoints  gap mean   p50    p90    p95    p97    p99    max   (ps; estimate minus sign-off)')
    for scene, corner in (('fast', 'FF'), ('slow', 'SS')):
        signoff = read(os.path.join(args.folder, 'signoff.%s.txt' % scene))
        for tag in ('placement', 'global_route'):
            estimate = read(os.path.join(args.folder, '%s.%s.txt' % (tag, scene)))
            if set(estimate) != set(signoff):
                sys.exit('hold_gap: %s and signoff name different endpoints at %s (%d against %d)'
                         % (tag, corner, len(estimate), len(signoff)))
            gaps = [estimate[e] - signoff[e] for e in estimate if estimate[e] < args.near]
            if not gaps:
                sys.exit('hold_gap: no endpoint below %.1f ps on %s at %s' % (args.near, tag, corner))
            print('%-13s %-6s  %9d  %8.1f' % (tag, corner, len(gaps), sum(gaps) / len(gaps))
                  + ''.join(' %6.1f' % quantile(gaps, q) for q in (0.5, 0.9, 0.95, 0.97, 0.99))
                  + ' %6.1f' % max(gaps))
        worst = min(signoff.values())
        print('sign-off      %-6s  worst hold slack %.1f ps' % (corner, worst))


if __name__ == '__main__':
    main()
