#!/usr/bin/env python3
# A top's chain report with its block segments taken from the block's new chain report
"""usage: scan_segments.py --top REPORT.json --block-before REPORT.json --block REPORT.json --out REPORT.json

The top's stitching copies each block segment's length and inversions from
the block's chain report of that time. When the block changes inside (an ECO
that adds flops to one of its chains) and its ports stay the same, the top's
chains keep their order and only those figures change. Every segment must
agree with the block's earlier report, the new report must have the same
chains on the same ports and clocks, and every copy of the block must stand
in the top's chains once for each of its chains. The exit status is 1 when
any of that fails and 2 when an input can't be read.
"""
import argparse
import json
import sys


def fail(message, code=1):
    print(f"FAIL scan_segments: {message}")
    sys.exit(code)


def load(path):
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}", 2)


def block_chains(report, path):
    chains = {}
    for chain in report["chains"]:
        key = (chain["scan_in"], chain["scan_out"])
        if key in chains:
            fail(f"{path}: two chains from {key[0]} to {key[1]}")
        chains[key] = chain
    return chains


def value_text(key, value):
    """A value as the flow's stitching writes it."""
    if key in ("x", "y"):
        return f"{value:.3f}"
    if key == "wire_um":
        return f"{value:.1f}"
    return json.dumps(value)


def report_text(report):
    chain_texts = []
    for chain in report["chains"]:
        head = [f'      "{key}": {value_text(key, value)}' for key, value in chain.items() if key != "elements"]
        elements = ["        {" + ", ".join(f'"{key}": {value_text(key, value)}' for key, value in element.items()) + "}"
                    for element in chain["elements"]]
        chain_texts.append("    {\n" + ",\n".join(head) + ',\n      "elements": [\n' + ",\n".join(elements)
                           + "\n      ]\n    }")
    return ("{\n" + f'  "design": {json.dumps(report["design"])},\n' + '  "chains": [\n'
            + ",\n".join(chain_texts) + "\n  ]\n}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True, help="the top's chain report as the flow stitched it")
    parser.add_argument("--block-before", required=True, help="the block's report that the top was stitched with")
    parser.add_argument("--block", required=True, help="the block's new report")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    top = load(options.top)
    before = load(options.block_before)
    after = load(options.block)
    design = before["design"]
    if after["design"] != design:
        fail(f"the block reports are of {design} and {after['design']}")
    before_chains = block_chains(before, options.block_before)
    after_chains = block_chains(after, options.block)

    # Same chains on the same ports
    if set(before_chains) != set(after_chains):
        gone = sorted(set(before_chains) - set(after_chains))
        new = sorted(set(after_chains) - set(before_chains))
        fail(f"{design}'s chains differ in their ports: {len(gone)} gone {gone[:3]}, {len(new)} new {new[:3]}")
    for key, chain in before_chains.items():
        if after_chains[key]["clock"] != chain["clock"]:
            fail(f"{design} chain {key[0]} to {key[1]}: clock {chain['clock']} became {after_chains[key]['clock']}")

    # Segments
    seen = {}
    for chain in top["chains"]:
        old_length = chain["length"]
        old_inversions = chain["inversions"]
        if old_length != sum(element["length"] for element in chain["elements"]) \
                or old_inversions != sum(element["inversions"] for element in chain["elements"]):
            fail(f"top chain {chain['index']}: its length or inversions do not add up in {options.top}")
        segments = 0
        for element in chain["elements"]:
            if element["kind"] != "segment" or element["macro"] != design:
                continue
            key = (element["scan_in"], element["scan_out"])
            if key not in before_chains:
                fail(f"segment {element['name']} {key[0]} to {key[1]}: no such chain in {options.block_before}")
            if (element["length"], element["inversions"]) != (before_chains[key]["length"], before_chains[key]["inversions"]):
                fail(f"segment {element['name']} {key[0]}: {element['length']} flops and {element['inversions']} "
                     f"inversions, where {options.block_before} gives {before_chains[key]['length']} and "
                     f"{before_chains[key]['inversions']}")
            place = (element["name"], key)
            if place in seen:
                fail(f"segment {element['name']} {key[0]} stands in chains {seen[place]} and {chain['index']}")
            seen[place] = chain["index"]
            element["length"] = after_chains[key]["length"]
            element["inversions"] = after_chains[key]["inversions"]
            segments += 1
        chain["length"] = sum(element["length"] for element in chain["elements"])
        chain["inversions"] = sum(element["inversions"] for element in chain["elements"])
        parity = "kept" if (chain["inversions"] - old_inversions) % 2 == 0 else "flipped"
        print(f"scan_segments: chain {chain['index']} ({chain['clock']}, {segments} segments): "
              f"{old_length} to {chain['length']} flops, {old_inversions} to {chain['inversions']} inversions, "
              f"parity {parity}")

    # Every copy once for each of its chains
    copies = sorted({name for name, _ in seen})
    if not copies:
        fail(f"no segment of {design} in {options.top}")
    for name in copies:
        missing = [key for key in before_chains if (name, key) not in seen]
        if missing:
            fail(f"{name}: chains {[key[0] for key in missing]} stand in no top chain")

    changed = [key for key in before_chains
               if (before_chains[key]["length"], before_chains[key]["inversions"])
               != (after_chains[key]["length"], after_chains[key]["inversions"])]
    for key in changed:
        print(f"scan_segments: {design} {key[0]} to {key[1]}: {before_chains[key]['length']} to "
              f"{after_chains[key]['length']} flops, {before_chains[key]['inversions']} to "
              f"{after_chains[key]['inversions']} inversions, in {len(copies)} copies")
    with open(options.out, "w") as file:
        file.write(report_text(top))
    print(f"scan_segments: {len(top['chains'])} chains, {len(seen)} segments of {len(copies)} copies, "
          f"{len(changed)} block chains changed, {sum(chain['length'] for chain in top['chains'])} flops in all: {options.out}")


if __name__ == "__main__":
    main()
