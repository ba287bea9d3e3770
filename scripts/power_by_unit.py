#!/usr/bin/env python3
"""Power of each unit from sign-off's power/instances.tsv."""
import collections
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: power_by_unit.py POWER_DIR/instances.tsv")

MEMORY_CELLS = re.compile(r"^(fakeram|fakeregfile)")
units = collections.defaultdict(float)
memories = {}
total = 0.0
with open(sys.argv[1]) as table:
    header = table.readline().split("\t")
    if header[:2] != ["instance", "cell"] or header[-1].strip() != "total_w":
        sys.exit(f"power_by_unit.py: unexpected header {header}")
    for line in table:
        instance, cell, internal, switching, leakage, power = line.rstrip("\n").split("\t")
        power = float(power)
        total += power
        if MEMORY_CELLS.match(cell):
            memories[instance] = (cell, float(internal), float(leakage), power)
            continue
        if "." in instance:
            unit = instance.split(".")[0]
        elif instance.startswith("clkbuf") or instance.startswith("clk_"):
            unit = "(clock tree)"
        else:
            unit = "(top level)"
        units[unit] += power

print(f"total of the table: {total * 1e3:.3f} mW (without power.macro_mw)")
print("memories (Liberty part): instance, cell, internal, leakage, total in mW")
for instance, (cell, internal, leakage, power) in sorted(memories.items()):
    print(f"  {instance:32s} {cell:20s} {internal * 1e3:7.3f} {leakage * 1e3:7.3f} {power * 1e3:7.3f}")
print(f"  memory internal power, all clock pins: {sum(m[1] for m in memories.values()) * 1e3:.3f} mW")
print("logic by unit, mW:")
for unit, power in sorted(units.items(), key=lambda item: -item[1]):
    print(f"  {unit:32s} {power * 1e3:7.3f}")
