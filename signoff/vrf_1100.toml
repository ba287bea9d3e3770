# Release 1.3: vrf_1100, the release 1.2 function closed at 1.1 GHz in the outline and pins of release 1.1
include = "signoff/vrf_1100.limits.toml"
design = "build/grade/design.json"

# aclk is divided from the source of clk, and its edges fall on every second edge of clk.
related_clocks = [["clk", "aclk"]]

# FILES
# The grade's own synthesis of the patched RTL, against which equivalence proves its layout, and the
# layout, handed over as DEF like release 1.1's
[files]
synth = "build/grade/synth/vrf.v"
def = "build/grade/final.def"
gds = "build/grade/orfs/results/asap7/vrf/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["vrf_1100/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["vrf_1100/constraints/shift.sdc"]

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

# DROP-IN
# The grade replaces the 1.0 GHz block in the chip's floorplan, so its ports, pin shapes, pin order and
# outline are those of the rebuilt release 1.1 layout.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
