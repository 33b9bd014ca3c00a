#!/usr/bin/env python3
"""Track use of each routing layer as a routed wire sees it, from route guides.

Reads a guide file written by OpenROAD's write_guides after global routing.
Each net that has a guide in a gcell on a layer takes one track there. A
gcell's use is its demand over the tracks that the global router may use
(the layer's tracks in a gcell, less its adjustment). The figure for a layer
is the mean use over its gcells, each weighted by its demand, which is the
use that an average wire segment meets.

    track_use.py GUIDES --gcell 570 --layer M2:36:0.40 --layer M3:36:0.25 ...

Sizes are in database units; --layer gives a layer's pitch and adjustment.
"""
import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("guides")
    parser.add_argument("--gcell", type=int, required=True, help="gcell size in database units")
    parser.add_argument("--layer", action="append", required=True, help="NAME:PITCH:ADJUSTMENT")
    arguments = parser.parse_args()
    layers = {}
    for entry in arguments.layer:
        name, pitch, adjustment = entry.split(":")
        layers[name] = (int(pitch), float(adjustment))
    gcell = arguments.gcell
    demand = collections.defaultdict(collections.Counter)
    taken = set()
    nets = 0
    with open(arguments.guides) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                taken = set()
                nets += 1
                continue
            if len(fields) != 5 or fields[4] not in layers:
                continue
            x0, y0, x1, y1 = map(int, fields[:4])
            layer = fields[4]
            for gx in range(x0 // gcell, (x1 - 1) // gcell + 1):
                for gy in range(y0 // gcell, (y1 - 1) // gcell + 1):
                    if (gx, gy, layer) not in taken:
                        taken.add((gx, gy, layer))
                        demand[layer][(gx, gy)] += 1
    if nets == 0 or not demand:
        print(f"FAIL track_use: no guides on {', '.join(layers)} in {arguments.guides}")
        return 1
    print(f"{nets} nets")
    for layer, (pitch, adjustment) in layers.items():
        cells = demand.get(layer)
        if not cells:
            print(f"{layer} no guides")
            continue
        capacity = gcell / pitch * (1.0 - adjustment)
        total = sum(cells.values())
        use = sum(count * count / capacity for count in cells.values()) / total
        print(f"{layer} {use:.2f} ({len(cells)} gcells, {total} gcell tracks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
