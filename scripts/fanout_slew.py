#!/usr/bin/env python3
"""Slew by fanout on a final database against an earlier stage's estimate.

Reads two tables of scripts/fanout_slew.tcl (net, loads, driver cell, worst
slew at a load in ps): one of the final database on its extraction and one of
an earlier stage on its estimate. Prints, per fanout bin, the nets of the
final table, their median and worst slew, how many exceed given shares of the
slew limit, and the growth of slew from the earlier stage to the final one on
the nets found in both with the same loads. Fails on an empty or unparsed
table.
"""
import argparse
import statistics
import sys


def read_table(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"fanout_slew.py: {path}:{number}: unparsed line: {line.rstrip()}")
            name, loads, cell, slew = fields
            nets[name] = (int(loads), cell, float(slew))
    if not nets:
        sys.exit(f"fanout_slew.py: {path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--final", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--bins", default="8,16,32,64")
    args = parser.parse_args()
    final = read_table(args.final)
    early = read_table(args.early)
    edges = [int(edge) for edge in args.bins.split(",")] + [10**9]
    print("| Loads | Nets | Median slew (ps) | Worst (ps) | Over 80% of limit | Over 90% |"
          " Nets in both | Growth, median | Growth, worst |")
    print("|---|---|---|---|---|---|---|---|---|")
    for low, high in zip(edges, edges[1:]):
        slews = [slew for loads, _, slew in final.values() if low <= loads < high]
        if not slews:
            continue
        growth = [final[name][2] / early[name][2] for name in final
                  if low <= final[name][0] < high and name in early
                  and early[name][0] == final[name][0] and early[name][2] > 0]
        label = f"{low}-{high - 1}" if high < 10**9 else f"{low} and more"
        over80 = sum(slew > 0.8 * args.limit_ps for slew in slews)
        over90 = sum(slew > 0.9 * args.limit_ps for slew in slews)
        median_growth = f"{statistics.median(growth):.2f}" if growth else "-"
        worst_growth = f"{max(growth):.2f}" if growth else "-"
        print(f"| {label} | {len(slews)} | {statistics.median(slews):.1f} | {max(slews):.1f} |"
              f" {over80} | {over90} | {len(growth)} | {median_growth} | {worst_growth} |")
    worst = sorted(final.items(), key=lambda item: -item[1][2])[:8]
    print()
    print("| Net | Loads | Driver | Final slew (ps) | Earlier slew (ps) |")
    print("|---|---|---|---|---|")
    for name, (loads, cell, slew) in worst:
        before = early.get(name)
        before_text = f"{before[2]:.1f} ({before[1]})" if before and before[0] == loads else "-"
        print(f"| {name} | {loads} | {cell} | {slew:.1f} | {before_text} |")


if __name__ == "__main__":
    main()
