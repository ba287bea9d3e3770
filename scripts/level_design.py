#!/usr/bin/env python3
"""Writes the design description of a level derived from the patched release 1.2 description: the
level's flow settings and functional SDC and, for a speed grade, its clock periods on every bench run."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("patched", help="the patched design description that the ECO writes")
parser.add_argument("target", help="the level's design description")
parser.add_argument("--config", required=True, help="the level's flow settings")
parser.add_argument("--sdc", required=True, help="the level's functional SDC")
parser.add_argument("--period-ns", type=float, help="the period of clk for a speed grade; aclk takes twice it")
arguments = parser.parse_args()

with open(arguments.patched) as source:
    design = json.load(source)

ports = [clock["port"] for clock in design["clocks"]]
if sorted(ports) != ["aclk", "clk"]:
    sys.exit(f"level_design.py: the patched design has clocks {ports}, not clk and aclk")

if arguments.period_ns is not None:
    # CLOCKS
    periods = {"clk": arguments.period_ns, "aclk": round(2 * arguments.period_ns, 6)}
    for clock in design["clocks"]:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]

    # BENCH
    # Every run of the patched bench, each at the grade's period, so that the workload's activity, and the
    # power taken from it, is that of the grade's clock.
    runs = design["bench"]["plusargs"]
    if not runs or any("period_ns" in run for run in runs):
        sys.exit("level_design.py: the patched bench has no runs, or a run that sets its own period")
    design["bench"]["plusargs"] = [f"{run} +period_ns={arguments.period_ns}" for run in runs]

# FLOW
design["flow"] = {"config": arguments.config, "sdc": [arguments.sdc]}

with open(arguments.target, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
