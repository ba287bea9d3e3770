#!/usr/bin/env python3
"""Static drop by region from sign-off's ir/NET.voltage.csv: the worst and mean drop of the cell pins
in columns of the die, and the worst pin of each column."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="sign-off's ir/NET.voltage.csv")
parser.add_argument("--supply", type=float, default=0.7, help="supply in V (TT)")
parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is the voltage itself")
parser.add_argument("--edges", required=True, help="column edges in um, comma separated, west to east")
arguments = parser.parse_args()

edges = [float(value) for value in arguments.edges.split(",")]
if edges != sorted(edges) or len(edges) < 2:
    sys.exit("drop_by_region.py: --edges needs two or more values, west to east")

columns = [{"count": 0, "sum": 0.0, "worst": None} for _ in edges[:-1]]
pins = 0
with open(arguments.voltages) as table:
    reader = csv.reader(table)
    header = next(reader)
    if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        sys.exit(f"drop_by_region.py: unexpected header {header}")
    for instance, terminal, layer, x, y, voltage in reader:
        x, y, voltage = float(x), float(y), float(voltage)
        drop = voltage if arguments.ground else arguments.supply - voltage
        pins += 1
        for index in range(len(columns)):
            if edges[index] <= x < edges[index + 1]:
                column = columns[index]
                column["count"] += 1
                column["sum"] += drop
                if column["worst"] is None or drop > column["worst"][0]:
                    column["worst"] = (drop, instance, x, y)
                break

if not pins:
    sys.exit("drop_by_region.py: no pin in the table")
print(f"{'column (um)':>18s} {'pins':>7s} {'mean mV':>8s} {'worst mV':>9s} {'worst %':>8s}  worst pin")
for index, column in enumerate(columns):
    span = f"{edges[index]:.1f} to {edges[index + 1]:.1f}"
    if not column["count"]:
        print(f"{span:>18s} {0:7d}")
        continue
    drop, instance, x, y = column["worst"]
    print(f"{span:>18s} {column['count']:7d} {1e3 * column['sum'] / column['count']:8.2f} {1e3 * drop:9.2f} "
          f"{100 * drop / arguments.supply:8.2f}  {instance} ({x:.1f}, {y:.1f})")
