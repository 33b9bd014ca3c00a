# Compares an ECO partition's LEF abstract with the released one that the top
# was built against. Everything but the obstructions must be the same line
# for line (size, pins and their shapes, properties). The obstructions must
# name the same layers in the same order, each with as many rectangles, and
# each rectangle of the ECO must lie within the released one on its layer:
# the released abstract then still covers every shape of the ECO's layout.
# usage: python3 scripts/lef_within.py ECO.lef RELEASED.lef
import re
import sys


def split(path):
    """The file's lines outside OBS sections, and each OBS section as a list
    of (layer, rectangle) in order."""
    outside, obstructions = [], []
    in_obs = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not in_obs:
                if text.strip() == "OBS":
                    in_obs = True
                    obstructions.append([])
                    outside.append(text)
                else:
                    outside.append(text)
                continue
            words = text.split()
            if words == ["END"]:
                in_obs = False
                layer = None
                outside.append(text)
            elif len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
                layer = words[1]
            elif len(words) == 6 and words[0] == "RECT" and words[5] == ";" and layer:
                obstructions[-1].append((layer, tuple(float(value) for value in words[1:5])))
            else:
                sys.exit(f"FAIL lef_within: {path} line {number}: unparsed line in OBS: {text!r}")
    if in_obs:
        sys.exit(f"FAIL lef_within: {path}: an OBS section has no END")
    return outside, obstructions


eco_path, released_path = sys.argv[1], sys.argv[2]
eco_outside, eco_obs = split(eco_path)
released_outside, released_obs = split(released_path)

if eco_outside != released_outside:
    for number, (eco, released) in enumerate(zip(eco_outside, released_outside), 1):
        if eco != released:
            break
    else:
        eco = released = "(end of file)"
    sys.exit(f"FAIL lef_within: the ECO's LEF differs from {released_path} outside the obstructions: "
             f"{eco.strip()!r} against {released.strip()!r}")
if not released_obs:
    sys.exit(f"FAIL lef_within: {released_path} has no obstructions")
if [[layer for layer, _ in section] for section in eco_obs] != \
        [[layer for layer, _ in section] for section in released_obs]:
    sys.exit("FAIL lef_within: the ECO's LEF differs in its obstructions' layers or rectangle counts")

worst = {}
for eco_section, released_section in zip(eco_obs, released_obs):
    for (layer, (x0, y0, x1, y1)), (_, (rx0, ry0, rx1, ry1)) in zip(eco_section, released_section):
        if x0 < rx0 or y0 < ry0 or x1 > rx1 or y1 > ry1:
            sys.exit(f"FAIL lef_within: the ECO's obstruction on {layer} ({x0} {y0} {x1} {y1}) "
                     f"reaches outside the released ({rx0} {ry0} {rx1} {ry1})")
        worst[layer] = max(worst.get(layer, 0.0), max(x0 - rx0, y0 - ry0, rx1 - x1, ry1 - y1))
count = sum(len(section) for section in eco_obs)
print(f"lef_within: pins, size and properties as released; {count} obstruction rectangles, "
      f"each within the released one (largest inset "
      + ", ".join(f"{layer} {inset:.3f} um" for layer, inset in worst.items()) + ")")
