# Release 1.5: vrf_metal_eco, the PIVOT_MIN clamp of the written word made as a metal-only ECO on the
# routed vrf_spare database, with spare cells alone
include = "signoff/vrf_compact.limits.toml"
design = "build/metal_eco/design.json"

# aclk is divided from the source of clk, and its edges fall on every second edge of clk.
related_clocks = [["clk", "aclk"]]

# FILES
# The synthesis of the twice-patched RTL with the base's hierarchy rule, against which equivalence proves
# the ECO layout, and the ECO layout
[files]
synth = "build/metal_eco/synth/vrf.v"
def = "build/metal_eco/final.def"
gds = "build/metal_eco/orfs/results/asap7/vrf/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# The spares' outputs have no net, so the structure check finds no constant output there, and a name
# that matches no finding would fail it.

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
# The chip's bumps, 40 um apart for each rail, as points on the M9 straps, at the places that release 1.1
# has them: VDD straps at x = 17.16 + 40k um, VSS straps at 27.16 + 40k um, and bump rows at y = 20, 60
# and 100 um. The die of 213.30 um ends before the columns at 217.16 (VDD) and 227.16 um (VSS), so each
# rail has 15 points in place of 18.
[power]
# Power and drop are judged at the full lane rate: from the first to the last cycle of the eight back-to-back
# events that the workload prints as FIGUREs, and not over the table loading that comes before them.
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["M9", 17.16, 20.0], ["M9", 57.16, 20.0], ["M9", 97.16, 20.0], ["M9", 137.16, 20.0], ["M9", 177.16, 20.0],
  ["M9", 17.16, 60.0], ["M9", 57.16, 60.0], ["M9", 97.16, 60.0], ["M9", 137.16, 60.0], ["M9", 177.16, 60.0],
  ["M9", 17.16, 100.0], ["M9", 57.16, 100.0], ["M9", 97.16, 100.0], ["M9", 137.16, 100.0], ["M9", 177.16, 100.0],
]
sources.VSS = [
  ["M9", 27.16, 20.0], ["M9", 67.16, 20.0], ["M9", 107.16, 20.0], ["M9", 147.16, 20.0], ["M9", 187.16, 20.0],
  ["M9", 27.16, 60.0], ["M9", 67.16, 60.0], ["M9", 107.16, 60.0], ["M9", 147.16, 60.0], ["M9", 187.16, 60.0],
  ["M9", 27.16, 100.0], ["M9", 67.16, 100.0], ["M9", 107.16, 100.0], ["M9", 147.16, 100.0], ["M9", 187.16, 100.0],
]

# METAL-ONLY CHANGE
# Every cell of the routed base stays in its place, fill included, with the base's ports, pins and outline.
[frozen]
start = "build/spare/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

# ECO TARGETS
# From the dry run on the routed base: 69 nets of the change (30 new, 39 whose pins changed) and 27
# neighbours that the detailed router took up. The allowance for neighbours is half the change's nets.
# No cell is added, removed, resized or moved; repair took no spare buffer.
[[goal]]
figure = "nets_rerouted"
max = 104

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
