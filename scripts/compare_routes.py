#!/usr/bin/env python3
"""Lists the nets whose routing differs between two DEFs of one design (a base and its metal-only ECO),
the wire length that the ECO adds and the layers of the wires and vias that changed, which are the masks
that the ECO changes."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="the base's DEF")
parser.add_argument("eco", help="the ECO's DEF")
parser.add_argument("--touched", help="the nets whose pins the ECO changed, one a line")
arguments = parser.parse_args()


def nets_of(path):
    """Net name to (routing text, wire length in DEF units, layers) from the NETS section."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not units or not start or not end:
        sys.exit(f"compare_routes.py: {path} has no UNITS or NETS section")
    # Cut layer of each via: from the DEF's own vias, else from the technology's names (VIA12 is V1).
    cut_layers = {}
    for name, cut in re.findall(r"^\s*- (\S+) .*?\+ LAYERS \S+ (\S+) \S+", text, re.M):
        cut_layers[name] = cut
    for name in set(re.findall(r"\b(VIA(\d)\d)\b", text)):
        cut_layers.setdefault(name[0], f"V{name[1]}")
    nets = {}
    for entry in text[start.end():end.start()].split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        routing = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
        length = 0
        layers = set()
        for segment in re.split(r"\bNEW\b|\+ ROUTED", routing):
            words = segment.split()
            if not words:
                continue
            layers.add(words[0])
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
            last = None
            for x, y in points:
                if last is not None:
                    x_value = last[0] if x == "*" else int(x)
                    y_value = last[1] if y == "*" else int(y)
                    length += abs(x_value - last[0]) + abs(y_value - last[1])
                    last = (x_value, y_value)
                else:
                    last = (int(x), int(y))
            # A via named after a point is on its own cut layer; RECT and MASK are shapes and colours.
            for via in re.findall(r"\)\s+([A-Za-z]\w*)", segment):
                if via not in ("RECT", "MASK"):
                    layers.add(cut_layers.get(via, via))
        nets[name] = (routing, length, layers)
    return nets, int(units.group(1))


base, base_units = nets_of(arguments.base)
eco, eco_units = nets_of(arguments.eco)
if base_units != eco_units:
    sys.exit("compare_routes.py: the DEFs have different units")
touched = set()
if arguments.touched:
    touched = {line.strip() for line in open(arguments.touched) if line.strip()}

changed = sorted(name for name in eco if name in base and eco[name][0] != base[name][0])
new = sorted(name for name in eco if name not in base)
removed = sorted(name for name in base if name not in eco)
neighbours = [name for name in changed if name not in touched]
added = sum(eco[name][1] for name in changed + new) - sum(base[name][1] for name in changed + removed)

layers = set()
for name in changed:
    layers |= base[name][2] | eco[name][2]
for name in new:
    layers |= eco[name][2]
for name in removed:
    layers |= base[name][2]

print(f"nets rerouted      {len(changed) + len(new)}")
print(f"  of the change    {len(changed) + len(new) - len(neighbours)} ({len(new)} new, {len(changed) - len(neighbours)} with changed pins)")
print(f"  neighbours       {len(neighbours)}")
print(f"nets removed       {len(removed)}")
print(f"wire added         {added / base_units:.1f} um")
print(f"masks              {' '.join(sorted(layers, key=lambda layer: (re.sub(r'[0-9]', '', layer), layer)))}")
for name in neighbours:
    print(f"neighbour          {name}")
