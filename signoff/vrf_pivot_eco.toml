# Release 1.2: the PIVOT_MIN register, made as a functional ECO on the routed release 1.1 database
include = "signoff/vrf.limits.toml"
design = "build/eco/src/design.json"

# aclk is divided from the source of clk, and its edges fall on every second edge of clk.
related_clocks = [["clk", "aclk"]]

# FILES
# The synthesized netlist of the patched RTL, against which equivalence proves the ECO layout, and the
# ECO layout, handed over as DEF like release 1.1's
[files]
synth = "build/eco/synth/vrf.v"
def = "build/eco/final.def"
gds = "build/eco/orfs/results/asap7/vrf/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

# MEMORIES
# Models of our own: the kit's fakeram models OR a write into the old word, and its fakeregfile model has
# other ports than the LEF. The model files are the testbench owner's; this list names them.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the interface ignores AXI4-Lite protection: every access is allowed whatever its protection bits"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously at its pin and released through three two-flop synchronizers: the clk logic's and the AXI port's on aclk, whose output stages take the reset at the next edge of their clocks, and the clk ports'"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
reason = "asserted asynchronously at its pin and released through the two-flop synchronizer of the aclk domain"

# POWER
# The chip's bumps, 40 um apart for each rail, as points on the M9 straps of the outline fixed at RTL
# freeze (238.68 x 119.34 um): VDD straps stand at x = 17.16 + 20k um, VSS straps at 27.16 + 20k um,
# and both rails have bump rows at y = 20, 60 and 100 um.
[power]
# Power and drop are judged at the full lane rate: from the first to the last cycle of the eight back-to-back
# events that the workload prints as FIGUREs, and not over the table loading that comes before them.
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["M9", 17.16, 20.0], ["M9", 57.16, 20.0], ["M9", 97.16, 20.0], ["M9", 137.16, 20.0], ["M9", 177.16, 20.0], ["M9", 217.16, 20.0],
  ["M9", 17.16, 60.0], ["M9", 57.16, 60.0], ["M9", 97.16, 60.0], ["M9", 137.16, 60.0], ["M9", 177.16, 60.0], ["M9", 217.16, 60.0],
  ["M9", 17.16, 100.0], ["M9", 57.16, 100.0], ["M9", 97.16, 100.0], ["M9", 137.16, 100.0], ["M9", 177.16, 100.0], ["M9", 217.16, 100.0],
]
sources.VSS = [
  ["M9", 27.16, 20.0], ["M9", 67.16, 20.0], ["M9", 107.16, 20.0], ["M9", 147.16, 20.0], ["M9", 187.16, 20.0], ["M9", 227.16, 20.0],
  ["M9", 27.16, 60.0], ["M9", 67.16, 60.0], ["M9", 107.16, 60.0], ["M9", 147.16, 60.0], ["M9", 187.16, 60.0], ["M9", 227.16, 60.0],
  ["M9", 27.16, 100.0], ["M9", 67.16, 100.0], ["M9", 107.16, 100.0], ["M9", 147.16, 100.0], ["M9", 187.16, 100.0], ["M9", 227.16, 100.0],
]

# POWER AT FULL RATE
# At most 0.85 x B, where B = 81.8 mW is the power of release 1.0 in the workload window, from sign-off's
# power check alone on the release 1.0 layout (power baseline record of release 1.1).
[[goal]]
figure = "power_mw"
max = 69.5

# FROZEN RELEASE 1.1 LAYOUT
# Against the rebuilt release 1.1 database, handed over as DEF. The ECO adds cells in free sites and
# moves, resizes and removes no start cell. Its five new flops join the clock tree's existing leaves.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.pivot_min*"]
reason = "u_regs.pivot_min[4:0] are the five flops of PIVOT_MIN, added on the register bank's clock leaves beside the command_data flops that feed them"

# ECO TARGETS
# From the dry run of the ECO's selection on the rebuilt release 1.1 database (make eco-dry): 88 cells of
# the change and 90 touched and 93 new nets, with an allowance of 57 repair buffers and 10 antenna diodes,
# two nets for each, and a fifth of the nets again for neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 155

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 354
