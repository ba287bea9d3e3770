Luckau-VRF integration notes
============================

The block is delivered as one hard macro, ``vrf``, of 238.68 x 119.34 um.
These notes give the views that chip integration receives and what the chip
must provide around the macro. The ports and registers are described in the
Luckau-VRF interface description, and the design in the Luckau-VRF
specification. Release 1.3 adds a 1.1 GHz speed grade, ``vrf_1100``, which
takes the place of the 1.0 GHz block without any change around it (section
Speed grade vrf_1100). Release 1.4 adds ``vrf_compact``, the 1.0 GHz
function in a macro of 213.30 x 106.65 um, which keeps the ports and the
order of the pins along each edge but moves the pins (section Compact
derivative vrf_compact). Release 1.5 adds the tape-out base ``vrf_spare``,
the derivative with spare cells, and ``vrf_metal_eco``, a metal-only ECO of
the base that changes the PIVOT_MIN clamp. Both have the derivative's size,
pins and budgets (section Tape-out base vrf_spare and metal-only ECO
vrf_metal_eco).

Views
-----

``make views`` builds every view of release 1.1 from the routed layout into
``build/flow/views``, and ``make eco-views`` those of release 1.2, the ECO
layout with PIVOT_MIN, into ``build/eco/views``, in the same way and under
the same names. ``make grade-views`` builds those of the speed grade into
``build/grade/views``, again under the same names, and ``make
compact-views`` those of the compact derivative into ``build/compact/views``.
``make spare-views`` builds those of the tape-out base into
``build/spare/views``, and ``make metal-views`` those of its metal-only ECO
into ``build/metal_eco/views``, under the same names too. The ports of the
six are the same. The pins and outline of the first three are the same, and
the derivative, the base and the ECO share an outline and pin positions of
their own. Each corner's parasitics and timing model
are written in a layout session of their own, with only that corner's
libraries loaded, so that the fast model never takes the slow corner's
delays.

=====================  ============  ========================================================
File                   Corner, mode  How it is made
=====================  ============  ========================================================
``vrf.gds``            none          the router's GDS merged with the platform's cell layouts
``vrf.lef``            none          abstract of the routed layout, occupied layers bloated
``vrf.v``              none          final netlist, without fill, tap and decap cells
``vrf_func.sdc``       func          the functional constraints, clocks propagated, written
                                     after the tree so that the port budgets name their
                                     reference registers
``vrf_shift.sdc``      shift         the shift-mode constraints, written the same way
``vrf_slow.spef``      SS            extraction of the routed wires with the platform's rules
``vrf_fast.spef``      FF            the same extraction, read with the fast libraries
``vrf_slow.lib``       SS, func      timing model of the block from the slow corner's
                                     libraries and SPEF, from the functional constraints
                                     without the driving cells
``vrf_fast.lib``       FF, func      the same at the fast corner
=====================  ============  ========================================================

The timing models are written from constraints without ``set_driving_cell``,
so that no arc carries the chip's port buffer. The speed grade's SDC and
timing models come from the grade's constraints, with clk at 909 ps and aclk at
1,818 ps, and those of the derivative, the base and the ECO from the locked
constraints of the 1.0 GHz block. The memories have a typical view only, so
every path through them in the models rests on that view.

Pins
----

=================  ======  =====  ====================================================
Interface          Edge    Layer  Timing at the pins
=================  ======  =====  ====================================================
track input        west    M4     0.4 ns outside the block, of the 1.0 ns clk period
                                  (909 ps in vrf_1100), between the two west tables
result output      east    M4     0.5 ns outside the block, below the monitor keep-out
AXI4-Lite          south   M5     1.0 ns outside the block, of the 2.0 ns aclk period
                                  (1,818 ps in vrf_1100), in the edge's middle half
scan               south   M5     2.0 ns outside the block in shift mode, on the
                                  chain's clock
clocks and resets  south   M5     rst_n, clk, aclk and aresetn side by side at the
                                  centre of the edge
supply             top     M8,    VDD and VSS straps
                           M9
=================  ======  =====  ====================================================

Port budgets count from the mean clock arrival at the block's registers, as
the Liberty view gives it. Each input port drives one buffer inside the
block, and each output is driven by one buffer. The budgets were checked
with a BUFx4_ASAP7_75t_L driving each input and 10 fF on each output.

Pin assignment
--------------

Each level's pin assignment is the pin table of its outline, a text file in
the repository with one row a signal pin: the port, its edge, layer and
rectangle in um from the die's lower left corner. The chip's floorplan and
its wires to the block are built from the table.

==================================================  =====================  ===================
Levels                                              Pin table              Die (um)
==================================================  =====================  ===================
``vrf``, ``vrf_pivot_eco``, ``vrf_1100``            pins/release_1_1.pins  238.68 x 119.34
``vrf_compact``, ``vrf_spare``, ``vrf_metal_eco``   pins/compact.pins      213.30 x 106.65
``vrf_lanes3``                                      pins/lanes3.pins       254.34 x 127.17
==================================================  =====================  ===================

Every level places its signal pins from its table, and the project's pin
check (``make checks``) holds the pins of each level's final layout and of
its LEF abstract to the table by name, layer and rectangle. The tables of
the three outlines list the ports in the same order along each edge. The
supply pins are the M8 and M9 straps (section Supply and keep-out) and are
not in the tables.

Clocks
------

- clk and aclk (1.0 GHz and 500 MHz, or 1.1 GHz and 550 MHz in vrf_1100)
  enter at their own pins on the south edge and each has its own tree inside
  the block. Both must come from one source, with every rising edge of aclk
  on a rising edge of clk.
- The paths between the two clocks inside the macro are timed as synchronous
  single-cycle paths. Their budget assumes at most 20 ps of skew between the
  clk and aclk pins, in either direction. The chip's clock tree must hold the
  two pins within that skew at every corner, because these paths are inside
  the macro and the Liberty view does not show them.
- The trees of the two clocks are balanced to about the same insertion
  delay, so the chip can drive both pins from one level of its tree.

Resets
------

rst_n and aresetn are asserted asynchronously and released inside the block
through two flops of their own domain. trk_ready and res_valid are low from
the fall of rst_n, and every AXI4-Lite ready and valid output from the fall
of aresetn, so the chip's reset may fall at any point of a cycle. Under
rst_n alone the AXI4-Lite outputs change only after rising aclk edges.
Their minimum lengths are 16 clk cycles and 8 aclk cycles, with both
clocks running (Luckau-VRF interface description, section Resets). Either
may be asserted alone, and each port accepts a transfer in the first cycle
after its reset has ended.

Shift mode
----------

- Both clocks run at 100 MHz, and scan_en is held high for the whole shift.
- There are 16 chains. Chains 0 to 14 are clocked by clk and chain 15 by
  aclk, so no chain crosses a clock. Each chain runs from scan_in[n] to
  scan_out[n], and both pins of a chain are on the south edge.
- The scan flops have an inverting output only, so every stage inverts the
  bit that it shifts. A pattern must allow for the inversions of its chain.
- In release 1.1 chains 0 to 13 hold 651 flops, chain 14 649 and chain 15
  112. Release 1.2 adds PIVOT_MIN's five flops to chains 8 and 9, which then
  hold 653 and 654 flops, so chain 9 no longer inverts a bit from end to end.
  The speed grade's chains are stitched in its own layout: chains 0 to 13
  hold 652 flops, chain 14 640 and chain 15 112 (record run of release 1.3).
  The compact derivative's chains are stitched in its own layout too, and
  their lengths are given in the run record of release 1.4.
- scan_en opens every register clock gate and holds the memories' chip
  enables low while it is high, so the memories keep their contents during a
  shift. The 14 memory clock gates stay closed then, and the memories get no
  clock.
- The ``vrf_shift.sdc`` view holds the scan flops' SE pins at 1 and the
  memories' enable pins at 0, and leaves the gates' test enable free, so that
  every register behind a gate is timed in that mode. The memory gates'
  enables are left free too, so the memory clock pins stay timed.

Supply and keep-out
-------------------

- The block's supply pins are its VDD and VSS straps on M8 (0.544 um wide,
  3.6 um pitch) and M9 (1.6 um wide, each rail every 20 um, VDD from
  x = 17.16 um and VSS 10 um east of each VDD strap).
  The chip's grid connects to the M9 straps from above. Signals inside the
  block use M2 to M7 only.
- The drop was analysed with the chip's bumps as source points on the M9
  straps: for VDD at x = 17.16, 57.16, 97.16, 137.16, 177.16 and 217.16 um,
  for VSS at x = 27.16, 67.16, 107.16, 147.16, 187.16 and 227.16 um, each in
  rows at y = 20, 60 and 100 um of the macro. The compact derivative has
  the five columns of each rail that fall inside its die, 15 points a rail.
  A chip whose bumps lie elsewhere must repeat the analysis. The chip's own
  drop adds to the block's, so the chip's share of the 3% limit is what the
  block leaves. Power and drop are taken over eight back-to-back events at the full lane
  rate, the bench's workload window, which is the block's busiest sustained
  activity.
- The 20 x 20 um area at the northeast corner of the macro holds no cells, no
  signal routing and no grid below M8. The layout has a hard placement
  blockage there and routing blockages on M1 to M7, which the LEF carries as
  obstructions. The area is left for the chip's process and thermal monitor.

Speed grade vrf_1100
--------------------

The speed grade is the release 1.2 function closed at 1.1 GHz in the
outline of release 1.1. It drops into the place of the 1.0 GHz block:

- The outline (die 238.68 x 119.34 um), the LEF's macro size, the pins with
  their shapes, layers and order, the M8 and M9 supply straps and the bump
  points of the drop analysis are those of release 1.1. Sign-off holds the
  ports, pins, pin order and outline against the rebuilt release 1.1 layout,
  and the project's LEF check (``make grade-check-lef``) compares the
  grade's abstract with release 1.1's.
- The port budgets outside the block are those of the 1.0 GHz block, so the
  track finder, the result wire and the chip's AXI side need no change.
- The chip must run clk at 909 ps and aclk at 1,818 ps, still from one
  source with every rising edge of aclk on a rising edge of clk and at most
  20 ps between the two pins. The paths between the clocks inside the macro
  are single-cycle at 909 ps. Shift stays at 100 MHz on both clocks.
- The drop is analysed with the same bumps and the memory power scaled to
  1.1 GHz, against the same 3% on each rail.

The macro's cell name stays ``vrf`` in both levels. The grade's views have
the file names of the 1.0 GHz block's, and its timing models the same
library names (``vrf_slow`` and ``vrf_fast``). The views of the two levels
must not be mixed, because a chip that reads the layout of one level and
the timing of the other checks a block that is not the one placed. Every
view of a chip build is taken from one folder: ``build/flow/views`` or
``build/eco/views`` for the 1.0 GHz block, ``build/grade/views`` for the
grade and ``build/compact/views`` for the compact derivative.

Compact derivative vrf_compact
------------------------------

The derivative is the release 1.2 function at 1.0 GHz in a smaller outline.
It takes the place of the 1.0 GHz block in the chip's floorplan, but the
chip must move its wires to the new pin positions.

These change for the chip:

- The macro is 213.30 x 106.65 um (22,748.4 um2, 0.799 of release 1.1's),
  and the LEF's SIZE says so.
- Every signal pin has a new position along its edge. The positions scale
  with the edge's length and are snapped to the layer's tracks, and the
  track pins stay between the two west tables.
- The drop is analysed with 15 bump points a rail, the ones of release 1.1
  that fall inside the die, in place of 18 (section Supply and keep-out).

=====  ============================  =====  ==================  ==================
Edge   Pins                          Layer  vrf_compact (um)    Release 1.1 (um)
=====  ============================  =====  ==================  ==================
west   98 track pins (trk_*)         M4     49.116 to 58.428    62.124 to 71.436
east   66 result pins (res_*)        M4     21.756 to 41.292    24.300 to 46.092
south  157 clock, reset, AXI4-Lite   M5     34.524 to 206.364   38.604 to 230.892
       and scan pins
=====  ============================  =====  ==================  ==================

These stay as in release 1.1:

- the ports, their names and directions, and each pin's layer, shape, edge
  and place in the order along its edge,
- the port budgets outside the block, the clocks (1.0 GHz and 500 MHz from
  one source, at most 20 ps between the pins) and the func and shift modes,
- the 16 scan chains with their ports and clocks,
- the memory views, the M8 and M9 strap plan and the monitor keep-out of
  20 x 20 um at the northeast corner.

The chip's wires to the moved pins change length, and the chip must time
them against the same budgets outside the block. Sign-off holds the ports
and the pin order against the rebuilt release 1.1 layout. The project's LEF
check (``make compact-check-lef``) compares the derivative's abstract with
release 1.1's by pin name, direction, use, layer, edge and order along each
edge, and its size with 213.30 x 106.65 um.

``make compact-views`` builds the hand-off views into
``build/compact/views`` under the names of the table in section Views: GDS,
LEF, the netlist, SPEF and SDC, and the Liberty models at SS and FF, each
corner written in a session of its own. The macro's cell name stays
``vrf``, so a chip build must take every view from that one folder and
must not mix them with those of another level.

Tape-out base vrf_spare and metal-only ECO vrf_metal_eco
--------------------------------------------------------

The tape-out base is the block that goes to the chip's tape-out. It is the
compact derivative with 33 groups of spare cells placed over its rows, and
it takes the derivative's place with no change around it. Against
``vrf_compact`` nothing changes for the chip in size, pins or budgets:

- the macro of 213.30 x 106.65 um and the LEF's SIZE,
- the ports, and every pin's edge, layer, shape, position and place in the
  order along its edge (sign-off holds the ports, pins, pin order and outline
  against the derivative's layout),
- the port budgets, the clocks and the func and shift modes, the 16 scan
  chains with their ports and clocks, the M8 and M9 straps, the 15 bump
  points a rail and the keep-out.

The base layers of ``vrf_spare`` differ from those of ``vrf_compact``, by
the spare groups and by the base's own synthesis and placement, so its GDS
is a layout of its own and not the derivative's with cells added. The 33
spare flops are scan flops in the clk chains, so the chains' lengths differ
from the derivative's. They are given in the run record of the spare base
and its metal ECO.

The metal-only ECO changes the clamp of PIVOT_MIN on the routed base. It
has the base's size, pins, budgets and scan chains, and its GDS differs from
the base's only in the metal masks M1 to M7 and the via masks V1 to V6. M1
changes only by the landings of V1 on the pins of the cells that the ECO
rewires, since no signal wire runs on M1. No base layer changes, and
neither do M8, M9, V7 and V8, which carry the supply. A write of PIVOT_MIN is clamped on bits 4:0 in the
base and on the whole word in the ECO (Luckau-VRF interface description,
section Registers). Software tells the two apart by writing 0x20 to
PIVOT_MIN while idle and reading it back, 8 in the base and 26 in the ECO.

``make spare-views`` and ``make metal-views`` build the hand-off views of
the two levels into ``build/spare/views`` and ``build/metal_eco/views``,
under the names of the table in section Views. The macro's cell name stays
``vrf`` in both, so a chip build must take every view from one of the two
folders and must not mix them with each other or with those of another
level.

Three-lane derivative vrf_lanes3
--------------------------------

The derivative is release 1.5's function (the PIVOT_MIN register with its
clamp on the whole word) at three lanes and 1.0 GHz. It carries 0.75 tracks
a cycle in each pass and takes 517 to 520 cycles for an event of 256 tracks
and 32 candidates, by the frame slot of the first word, so one block serves
24 crossings of 25 ns (600 cycles), where a two-lane block serves 28. The
chip's trigger therefore time-multiplexes four blocks fewer. It takes the place of the 1.0 GHz block in the chip's
floorplan in a larger outline, and the chip must move its wires to the new
pin positions.

These change for the chip:

- The macro is 254.34 x 127.17 um (32,344.4 um2, 1.136 of release 1.1's),
  and the LEF's SIZE says so.
- Every signal pin has a new position along its edge. The positions scale
  with the edge's length and are snapped to the layer's tracks, and the
  track pins stay between the two west tables.
- The ID register reads 0x56524603, 0x56524600 + LANES (Luckau-VRF
  interface description, section Registers), and software can take the
  lane count from it.

=====  ============================  =====  ==================  ==================
Edge   Pins                          Layer  vrf_lanes3 (um)     Release 1.1 (um)
=====  ============================  =====  ==================  ==================
west   98 track pins (trk_*)         M4     66.204 to 76.140    62.124 to 71.436
east   66 result pins (res_*)        M4     25.932 to 49.116    24.300 to 46.092
south  157 clock, reset, AXI4-Lite   M5     41.148 to 246.060   38.604 to 230.892
       and scan pins
=====  ============================  =====  ==================  ==================

These stay as in release 1.1:

- the ports, their names and directions, and each pin's layer, shape, edge
  and place in the order along its edge,
- the port budgets outside the block, the clocks (1.0 GHz and 500 MHz from
  one source, at most 20 ps between the pins) and the func and shift modes,
- the 16 scan chains with their ports and clocks (11,785 scan flops),
- the memory views, the M8 and M9 strap plan (the straps continue at their
  pitch across the wider die), the monitor keep-out of 20 x 20 um at the
  northeast corner,
- the 18 bump points a rail of the drop analysis (section Supply and
  keep-out). The next columns and row fall outside the die, and the last VDD
  column stands 37.2 um from the east edge.

The supply pins are the VDD and VSS straps on M8 and M9 as in release 1.1.
Sign-off holds the ports and the pin order against the rebuilt release 1.1
layout. The project's LEF check (``make lanes3-check-lef``) compares the
derivative's abstract with release 1.1's by pin name, direction, use, layer,
edge and order along each edge, and its size with 254.34 x 127.17 um.

``make lanes3-views`` builds the hand-off views into
``build/vrf_lanes3/views`` under the names of the table in section Views:
GDS, LEF, the netlist, SPEF and SDC, and the Liberty models at SS and FF,
each corner written in a session of its own. The macro's cell name stays
``vrf``, so a chip build must take every view from that one folder and must
not mix them with those of another level.

Timing models against the layout
--------------------------------

Each level's models of SS and FF are timed in a top that holds the block
alone, under the function mode's constraints at the top's ports, and
compared port by port with the flat timing of the level's final netlist and
SPEF (Luckau-VRF specification, section Hand-off contract: pin tables and
timing models). Most ports agree within the tolerance of 5 ps. The ports
beyond it are listed in ``signoff/pending`` with their figures, and the
run record of release 1.10 gives every level and corner. A chip that times
the block by its models must allow for the following:

- The models' delay arcs (clock to output and the clock tree path) are
  nominal, while their setup and hold checks already carry the block's
  OCV. The chip's own derates apply to the delay arcs. With the block's 5%
  the outputs agree with the flat timing within 5 ps but for a few AXI4-Lite
  outputs that read worse (below), and left nominal they read up to 38 ps of
  setup and 29 ps of hold better at SS.
- scan_in, rst_n and aresetn are bounded inside the block (1,000 ps and 300
  ps from the pin, clock latency ignored), and the block's sign-off meets
  those bounds. The models hold them as setup and recovery arcs that carry
  the clock insertion, and read 129 to 318 ps better than the flat timing.
  Their figures in a top timed with the models must not be taken as
  margin.
- The track inputs' nets inside the block are long (20 to 32 fF at the
  pin), and the models reduce them to a pin capacitance. On hold the
  models read up to 10.1 ps better than the flat timing (vrf_compact at
  SS), so a top timed with the models keeps 13 ps of hold margin at the
  track pins, or times the block flat from its netlist and SPEF.
- Elsewhere a model beyond the tolerance reads worse than the flat timing,
  by up to 28 ps. The layout tool that writes the models times a cell with
  two inputs on one net more pessimistically than OpenSTA, and reads
  res_ready's paths and s_axi_bvalid's hold slower in some levels.
- The models carry arcs to scan_out, which the function mode leaves
  untimed by a false path, because the writer leaves out exceptions that
  end at a pin. The chip keeps that false path in its function mode.

Figures that rest on typical-only memory views
----------------------------------------------

The ten memories are the platform's abstract macros, with one typical
Liberty view each, derated by 10% at both corners. The following figures
therefore rest on that view and are estimates:

- the setup and hold slack of every path that starts or ends at a memory,
  in both timing models too,
- the block's power on the workload, of which the memories take the larger
  part, and the static drop, which is computed from that power and from the
  requirement's 3 mW for each 256-word memory and 1.5 mW for each smaller one
  at full rate (3.3 mW and 1.65 mW at 1.1 GHz).
