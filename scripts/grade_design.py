#!/usr/bin/env python3
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: grade_design.py PATCHED_DESIGN_JSON GRADE_DESIGN_JSON")

CLK_PERIOD_NS = 0.909
ACLK_PERIOD_NS = 1.818

with open(sys.argv[1]) as source:
    design = json.load(source)

# CLOCKS
periods = {"clk": CLK_PERIOD_NS, "aclk": ACLK_PERIOD_NS}
ports = [clock["port"] for clock in design["clocks"]]
if sorted(ports) != sorted(periods):
    sys.exit(f"grade_design.py: the patched design has clocks {ports}, not clk and aclk")
for clock in design["clocks"]:
    clock["period_ns"] = periods[clock["port"]]
    clock["target_ns"] = periods[clock["port"]]

# BENCH
# Every run of the patched bench, each at the grade's period, so that the workload's activity, and the
# power taken from it, is that of 1.1 GHz.
runs = design["bench"]["plusargs"]
if not runs or any("period_ns" in run for run in runs):
    sys.exit("grade_design.py: the patched bench has no runs, or a run that sets its own period")
design["bench"]["plusargs"] = [f"{run} +period_ns={CLK_PERIOD_NS}" for run in runs]

# FLOW
design["flow"] = {"config": "vrf_1100/config.mk", "sdc": ["vrf_1100/constraints/func.sdc"]}

with open(sys.argv[2], "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
