#!/usr/bin/env python3
"""Figures from the flat timing, the net capacitance correlation and the stage margin correlation."""
import argparse
import csv
import pathlib
import statistics
import sys


def read_pairs(path):
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value.strip()
    return figures


def write_report(path, lines):
    if path:
        pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def flat(arguments):
    lines = [
        f"Flat timing, {arguments.run}",
        "",
        "| mode  | corner | setup WNS (ps) | setup TNS (ps) | setup failing | hold WNS (ps) | hold TNS (ps) | hold failing |",
        "|-------|--------|----------------|----------------|---------------|---------------|---------------|--------------|",
    ]
    failures = []
    paths = []
    for session in arguments.sessions:
        folder = pathlib.Path(session)
        figures_file = folder / "figures.txt"
        if not figures_file.exists():
            failures.append(f"no figures in {folder}")
            continue
        figures = read_pairs(figures_file)
        mode = figures["mode"]
        corner = figures["corner"]
        lines.append(
            f"| {mode:5} | {corner:6} | {figures['setup_wns_ps']:>14} | {figures['setup_tns_ps']:>14} "
            f"| {figures['setup_violators']:>13} | {figures['hold_wns_ps']:>13} | {figures['hold_tns_ps']:>13} "
            f"| {figures['hold_violators']:>12} |"
        )
        for check in ("setup", "hold"):
            if float(figures[f"{check}_wns_ps"]) < 0:
                failures.append(f"{check} at {mode} {corner} is {figures[f'{check}_wns_ps']} ps")
        paths.append("")
        paths.append(f"Worst paths, {mode} {corner} (slack in ps)")
        references = [f"{key[len('reference_'):]} at {value}" for key, value in figures.items() if key.startswith("reference_")]
        if references:
            paths.append("Port budgets count from " + ", ".join(references))
        paths.extend((folder / "paths.txt").read_text().splitlines())
    write_report(arguments.out, lines + paths)
    for failure in failures:
        print(f"FAIL flat timing: {failure}")
    return 1 if failures else 0


def rc_figures(nets, column, arguments):
    ratios = [float(net[column]) / float(net["extracted_ff"]) for net in nets]
    long_ratios = [
        float(net[column]) / float(net["extracted_ff"]) for net in nets if float(net["length_um"]) > arguments.long_um
    ]
    median = statistics.median(ratios)
    within = sum(abs(ratio - 1) <= arguments.net_tolerance for ratio in long_ratios)
    share = within / len(long_ratios) if long_ratios else 0.0
    median_ok = abs(median - 1) <= arguments.median_tolerance
    share_ok = bool(long_ratios) and share >= arguments.share_goal
    long_median = f"{statistics.median(long_ratios):.3f}" if long_ratios else "none"
    return median, median_ok, long_ratios, long_median, share, share_ok


def rc(arguments):
    with open(arguments.table, newline="") as table:
        nets = [row for row in csv.DictReader(table) if float(row["extracted_ff"]) > 0]
    if not nets:
        print(f"FAIL rc {arguments.level}: no net in {arguments.table}")
        return 1
    median, median_ok, long_ratios, long_median, share, share_ok = rc_figures(nets, "grt_estimated_ff", arguments)
    lines = [
        f"Net capacitance, estimated over extracted, {arguments.level}, {arguments.run}",
        "Judged: the per-layer estimate after global routing, which the last repair before detailed routing times with",
        f"signal nets {len(nets)}",
        f"median_ratio {median:.3f} (goal 1 +- {arguments.median_tolerance:.2f}, {'met' if median_ok else 'missed'})",
        f"long_nets {len(long_ratios)} (over {arguments.long_um:g} um)",
        f"long_median_ratio {long_median}",
        f"long_within_share {100 * share:.1f}% within {100 * arguments.net_tolerance:.0f}% "
        f"(goal {100 * arguments.share_goal:.0f}%, {'met' if share_ok else 'missed'})",
    ]
    p_median, p_median_ok, _, p_long_median, p_share, p_share_ok = rc_figures(nets, "placement_estimated_ff", arguments)
    lines += [
        "Beside it, not judged: the placement estimate (one averaged figure per micron)",
        f"placement_median_ratio {p_median:.3f} ({'within' if p_median_ok else 'outside'} the goal)",
        f"placement_long_median_ratio {p_long_median}",
        f"placement_long_within_share {100 * p_share:.1f}% ({'within' if p_share_ok else 'outside'} the goal)",
    ]
    write_report(arguments.out, lines)
    if not (median_ok and share_ok):
        print(f"FAIL rc {arguments.level}: the estimate misses its goal")
        return 1
    return 0


def read_slacks(path):
    with open(path, newline="") as table:
        return {row["endpoint"]: float(row["setup_slack_ps"]) for row in csv.DictReader(table)}


def margins(arguments):
    early = read_slacks(arguments.cts)
    final = read_slacks(arguments.final)
    common = sorted(set(early) & set(final))
    if not common:
        print(f"FAIL margins {arguments.level}: no endpoint in both {arguments.cts} and {arguments.final}")
        return 1
    changes = [final[name] - early[name] for name in common]
    met = [name for name in common if early[name] >= arguments.margin]
    lost = sorted((final[name], name) for name in met if final[name] < 0)
    lines = [
        f"Stage margin, post-CTS estimate against routed extraction, {arguments.level}, {arguments.run}",
        f"endpoints {len(common)} in both, {len(set(early) - set(final))} only after CTS, {len(set(final) - set(early))} only after routing",
        f"cts_margin_ps {arguments.margin:g}",
        f"met_margin_after_cts {len(met)}",
        f"met_then_failed {len(lost)} (goal 0)",
        f"worst_cts_ps {min(early[name] for name in common):.1f}",
        f"worst_final_ps {min(final[name] for name in common):.1f}",
        f"median_change_ps {statistics.median(changes):.1f}",
        f"worst_change_ps {min(changes):.1f}",
    ]
    for slack, name in lost[:20]:
        lines.append(f"failed {name} cts {early[name]:.1f} final {slack:.1f}")
    write_report(arguments.out, lines)
    if lost:
        print(f"FAIL margins {arguments.level}: {len(lost)} endpoints met the post-CTS margin and fail after routing")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("flat")
    command.add_argument("--run", required=True)
    command.add_argument("--out")
    command.add_argument("sessions", nargs="+")
    command.set_defaults(handler=flat)

    command = commands.add_parser("rc")
    command.add_argument("--table", required=True)
    command.add_argument("--level", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--out")
    command.add_argument("--long-um", type=float, default=20.0)
    command.add_argument("--median-tolerance", type=float, default=0.05)
    command.add_argument("--net-tolerance", type=float, default=0.10)
    command.add_argument("--share-goal", type=float, default=0.90)
    command.set_defaults(handler=rc)

    command = commands.add_parser("margins")
    command.add_argument("--cts", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--margin", type=float, required=True)
    command.add_argument("--level", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--out")
    command.set_defaults(handler=margins)

    arguments = parser.parse_args()
    sys.exit(arguments.handler(arguments))


if __name__ == "__main__":
    main()
