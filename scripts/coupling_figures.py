#!/usr/bin/env python3
"""Partition timing with and without the top's M6 above it, and its verdict."""
import argparse
import csv
import statistics
import sys
from pathlib import Path


def figures(path):
    found = {}
    for line in path.read_text().splitlines():
        key, value = line.split()
        found[key] = float(value)
    return found


def caps(path):
    with path.open() as table:
        return {row["net"]: float(row["wire_ff"]) for row in csv.DictReader(table)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--covers", required=True, nargs="+")
    parser.add_argument("--setup-slack-ps", type=float, default=0.0)
    parser.add_argument("--hold-slack-ps", type=float, default=0.0)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    failures = []
    lines = [f"Partition timing under grounded M6, {args.run}", ""]

    # Timing of each cover at each corner
    lines.append("| M6 cover | Corner | Worst setup (ps) | Failing setup | Worst hold (ps) | Failing hold |")
    lines.append("|---|---|---|---|---|---|")
    results = {}
    for cover in ["none"] + args.covers:
        for corner in ("SS", "FF"):
            path = args.dir / cover / f"{corner}.txt"
            if not path.is_file():
                failures.append(f"no timing figures in {path}")
                continue
            found = figures(path)
            results[cover, corner] = found
            lines.append(f"| {cover} | {corner} | {found['setup_worst_ps']:.1f} | {found['setup_failing']:.0f} "
                         f"| {found['hold_worst_ps']:.1f} | {found['hold_failing']:.0f} |")
            if found["nets_without_wire_cap"]:
                failures.append(f"{cover} {corner}: {found['nets_without_wire_cap']:.0f} nets without wire capacitance")

    # Setup at SS under every cover, hold at both corners with and without
    for (cover, corner), found in results.items():
        if cover != "none" and corner == "SS":
            if found["setup_worst_ps"] < args.setup_slack_ps:
                failures.append(f"setup under {cover} at SS: {found['setup_worst_ps']:.1f} ps, "
                                f"required {args.setup_slack_ps:.1f} ps ({found['setup_failing']:.0f} endpoints with negative slack)")
        if found["hold_worst_ps"] < args.hold_slack_ps:
            failures.append(f"hold under {cover} at {corner}: {found['hold_worst_ps']:.1f} ps, "
                            f"required {args.hold_slack_ps:.1f} ps ({found['hold_failing']:.0f} endpoints with negative slack)")

    # Wire capacitance of the nets routed on M5, at SS
    m5 = {}
    base = {}
    tables = [args.dir / "none" / "m5.csv", args.dir / "none" / "SS.caps.csv"]
    failures += [f"no table {path}" for path in tables if not path.is_file()]
    if all(path.is_file() for path in tables):
        with tables[0].open() as table:
            m5 = {row["net"]: float(row["m5_um"]) for row in csv.DictReader(table)}
        base = caps(tables[1])
    lines += ["", "| M6 cover | M5 nets | Median increase | Total increase | Nets over 20 um on M5: median | fF per um of M5 |",
              "|---|---|---|---|---|---|"]
    for cover in args.covers:
        path = args.dir / cover / "SS.caps.csv"
        if not path.is_file():
            failures.append(f"no capacitance table {path}")
            continue
        covered = caps(path)
        nets = [net for net in m5 if base.get(net, 0) > 0 and net in covered]
        if len(nets) != len(m5):
            failures.append(f"{len(m5) - len(nets)} M5 nets without a capacitance under {cover}")
        if not nets:
            continue
        ratios = [covered[net] / base[net] - 1 for net in nets]
        total = sum(covered[net] for net in nets) / sum(base[net] for net in nets) - 1
        long = [net for net in nets if m5[net] > 20]
        long_median = statistics.median([covered[net] / base[net] - 1 for net in long]) if long else 0.0
        per_um = sum(covered[net] - base[net] for net in long) / sum(m5[net] for net in long) if long else 0.0
        lines.append(f"| {cover} | {len(nets)} | {100 * statistics.median(ratios):.1f}% | {100 * total:.1f}% "
                     f"| {100 * long_median:.1f}% of {len(long)} | {per_um:.4f} |")

    lines.append("")
    lines += [f"FAIL coupling: {failure}" for failure in failures] or ["PASS coupling"]
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
