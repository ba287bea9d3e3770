# Release 1.4: vrf_compact, the release 1.2 function at 1.0 GHz in a compact outline of its own, with the
# ports, edges and pin order of release 1.1
include = "signoff/vrf_compact.limits.toml"
design = "build/compact/design.json"

# aclk is divided from the source of clk, and its edges fall on every second edge of clk.
related_clocks = [["clk", "aclk"]]

# FILES
# The derivative's own synthesis of the patched RTL, against which equivalence proves its layout, and the
# layout, handed over as DEF like release 1.1's
[files]
synth = "build/compact/synth/vrf.v"
def = "build/compact/final.def"
gds = "build/compact/orfs/results/asap7/vrf/base/6_final.gds"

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

# DROP-IN ORDER
# The derivative takes release 1.1's place in the chip's floorplan in a smaller outline: every port is
# kept, and each signal pin stays on the edge and in the place in the order along it that the rebuilt
# release 1.1 layout has. Pin positions, shapes and the outline are the derivative's own.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pin_order"]
