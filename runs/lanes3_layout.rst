Three-lane derivative vrf_lanes3: floorplan, placement and routing
==================================================================

``vrf_lanes3`` is the twice-patched RTL with the top's LANES at 3 (``make
lanes-src``), synthesized with ``vrf``'s settings and laid out in an outline
of its own of 455 rows, with release 1.1's pins in edge order. The outline,
the width and height budgets and the east-west demand past the event buffers
are derived in the specification (section Three-lane derivative vrf_lanes3).
This record gives the runs that decided the floorplan and the final layout.
Every run was made in the working tree at 8 threads unless noted, with
``make lanes3-STAGE`` (build folder ``build/vrf_lanes3``), between commits
9128540 and 9385b82. The variants ran at 4 threads in folders of their own
with the setting on make's command line. The variant with both changes gave
at 4 threads the same global-route figures as the final build at 8.

Synthesis and start
-------------------

Synthesis gives 68,843 cells and 15,599.2 um2 with the memories, the
trial's figures (``runs/lanes3_trial.rst``). Sign-off's size check counts
68,537 of the 138,000 cells that the limits plan. The floorplan's own count:

.. code-block:: text

   Outline: cells 9804.3 um2, scan growth 859.1 um2 on 11785 flops, macros 5920.1 um2
   Outline: core 250.020 x 122.850 um (30715.0 um2, 54.0% used), die 254.340 x 127.170 um

The level's floorplan check (``make lanes3-check-floorplan``) reads a start
of 53.99% (54.40% with the tap cells) against 54 +- 0.5%, and the die at
exactly 254.34 x 127.17 um. Every other rule passes: pins on their edges and
layers, the ten macros in R0 or MY on the M4 tracks, the keep-out, 11,785
scan flops in 16 chains, every supply pin on VDD or VSS, and routing on M2
to M7.

First placement
---------------

The first floorplan centred the event buffer pair and set it down on the
2.16 um grid (19.44 um above the core's south edge, strips of 17.28 um south
and 21.57 um north), with release 1.1's row halo of 1.08 um. The flow's
check before detailed routing stopped it:

.. code-block:: text

   Global route: not ready for detailed routing
   Global route: 2 gcell edges over capacity by 2 tracks
   Global route: setup WNS of clk at the slow corner 38.2 ps, limit -30 ps
   Global route: setup WNS of aclk at the slow corner 328.9 ps, limit -30 ps

Both edges are horizontal, on M4, one track over each, at (140.22 to 140.79,
17.10 to 17.67) and (140.22 to 140.79, 19.95 to 20.52) um. That is the
south-west corner of event buffer 0, just below the rows' halo, in the
narrow column between the east bank column and the buffer. Their nets are
mostly the input unit's (``u_input``), with the register bank's and
top-level repair buffers. The global placer had put the input unit along the
south strip (x 28 to 143 um, y 6 to 52 um for the middle 80% of its cells),
the solver in the north strip east of the banks (centre 180, 108 um) and the
reciprocal in the far north-east, with the three lanes in bands in the
west. The same corner held two of the trial's three edges.

We read the cause as that of the trial and of the compact derivative: wires
that turn around the macro's corner share M4 there with the pins of the
cells in the first row below the halo, and the south strip, which also
carries the AXI interface and the register bank next to the south pins, is
the narrower one. Two settings answer those causes, the compact
derivative's taller row halo (rows stop 2.16 um short of each macro's south
and north edges) and a wider south strip (the pair 21.60 um up), and we
built each alone and both together through global route.

======================================  ==========  ============  ==============
Floorplan                               Overflow    Setup at SS,  Setup at SS,
                                                    clk, GRT      aclk, GRT
======================================  ==========  ============  ==============
centred, halo 1.08 um (first run)       2 edges, 2  +38.2 ps      +328.9 ps
centred, halo 2.16 um                   0           +36.8 ps      +318.6 ps
21.60 um up, halo 1.08 um               0           +39.3 ps      +303.2 ps
21.60 um up, halo 2.16 um               0           +37.4 ps      +338.0 ps
======================================  ==========  ============  ==============

The flow's congestion report lists only the edges over capacity, so
``scripts/strip_use.tcl`` routes each layout's placed cells again in
OpenROAD with the flow's layer adjustments and reads its routing congestion
map in gcells of 0.57 um, from 5 um west of event buffer 0 to 5 um east of
event buffer 1 (figures in percent of a gcell's tracks, median / 90th
percentile / share of gcells at full use):

===========================  ===================  ===================  ===================  ===================
Floorplan                    M2, south strip      M2, north strip      M4, south strip      M4, north strip
===========================  ===================  ===================  ===================  ===================
first run                    78.6 / 100 / 19.3%   85.7 / 100 / 21.2%   58.3 / 91.7 / 4.6%   75.0 / 91.7 / 9.3%
halo 2.16 um                 78.6 / 100 / 15.0%   66.7 / 100 / 11.6%   54.5 / 91.7 / 6.8%   41.7 / 83.3 / 4.4%
21.60 um up                  78.6 / 100 / 16.9%   64.3 / 100 / 12.4%   58.3 / 83.3 / 5.2%   50.0 / 83.3 / 2.3%
both                         78.6 / 100 / 14.2%   66.7 / 100 / 11.2%   54.5 / 83.3 / 5.6%   41.7 / 91.7 / 5.0%
===========================  ===================  ===================  ===================  ===================

The worst gcells of every run stand at x = 135.4 to 136.5 um, in the column
of about 3.5 um between the east bank column and event buffer 0, where the
rerouted map reads full use on both layers at some height in each strip.
That column is the width budget's column 2, which the compact derivative
also keeps at 3.53 um. The layout tool's own route leaves no edge over
there in the three changed runs. We took both settings: each answers one of
the two causes, both runs are free of overflow, and together they give the
lowest share of full gcells on M2 in both strips. The specification gives
the final height budget.

Final layout
------------

With the pair 21.60 um up and the halo of 2.16 um (commit 9385b82), the
build at 8 threads reached the end of the flow. The flow's stage reports,
with estimated wires up to global route and extracted wires after:

==================================  ==============  ==============  ==============  ==============
Figure                              Clock tree      Global route    Routed          Final
==================================  ==============  ==============  ==============  ==============
Setup at SS, clk                    +37.6 ps        +37.4 ps        +41.9 ps        +41.9 ps
Setup at SS, aclk                   +387.4 ps       +338.0 ps       +368.7 ps       +368.7 ps
Hold at SS                          +21.1 ps        +39.8 ps        +38.0 ps        +38.0 ps
Hold at FF                          +15.0 ps        +13.7 ps        +12.7 ps        +12.7 ps
clk insertion at SS, skew           362.9, 10.6 ps  371.2, 19.7 ps  342.0, 12.9 ps  342.0, 12.9 ps
Port registers about the mean, SS   4.1 ps          8.0 ps          6.8 ps          6.8 ps
Cells (area)                        75,629          76,261          76,261          76,261
                                    (11,284.8 um2)  (11,390.0 um2)  (11,390.0 um2)  (11,390.0 um2)
Hold buffers                        1,423           2,140           2,140           2,140
Utilization                         56.4%           56.8%           56.8%           56.8%
==================================  ==============  ==============  ==============  ==============

Global route had no edge over capacity, with M2 at 17.7%, M4 at 33.0% and
M6 at 23.7% of their tracks, and the router ended with no violation. The
tree clocks 11,675 flops on clk and 114 on aclk, and the 14 memory clock
pins stand +2.0 to +14.0 ps from the flops' mean arrival at SS. The flow's
ECO stage on the routed database found nothing to repair:

.. code-block:: text

   ECO: 0 nets touched

No SLVT cell is used: the dont-use list is release 1.1's, which bars SLVT,
and setup met at SS without it (project check: ``SLVT 0 of 76261 cells is
0.0%, limit 25%``), so there are no SLVT cones to give.

In the final placement the three lanes lie in the west (lane 0 at the west
edge in the middle, lane 1 to the north of it, lane 2 along the north edge
as far as the banks), the solver in the south strip west of the banks (x 57
to 131 um, y 6 to 34 um), the reciprocal under the event buffers, the input
unit in the north-east above the buffers and the gain table (x 147 to 234
um, y 81 to 117 um), the refit lanes and the output in the east. The input
unit therefore does not stand next to the track pins, as the region table
of release 1.1 puts it. The track input budget is met with it there (the
worst setup path at SS on the final layout has +50.1 ps in sign-off), so no
fence was added. The layout picture is ``runs/layout_lanes3.png``.

A clean build differs
---------------------

The level takes its pin positions from the placed release 1.1 layout. In
the working tree that layout had been placed again after the floorplan
script changed, and its pins differed from a clean build's at 281 of 323
pins, with the same edges and windows. The record run of release 1.7, from
a fresh clone, therefore placed the level with other pin positions, and its
figures are those of the release (``runs/release_1_7.rst``):

==================================  ==============  ==============
Figure (flow's report, final)       Working tree    Record run
==================================  ==============  ==============
Setup at SS, clk                    +41.9 ps        +45.7 ps
Hold at FF                          +12.7 ps        +3.5 ps
Hold buffers                        2,140           2,033
Cells (area)                        76,261          76,032
                                    (11,390.0 um2)  (11,372.5 um2)
Global route overflow               0               0
Router violations                   0               0
==================================  ==============  ==============

Sign-off read +50.1 ps and +12.6 ps on the working tree's layout and +53.0
ps and +2.6 ps (shift, FF) on the record run's. Sign-off's frozen check
failed on the working tree's layout against its older release 1.1 routed
layout (244 pins out of order on the east edge) and passed once that
layout was routed again from the same placement, and in the record run.

Drop at the east edge
---------------------

Sign-off's drop check takes its power from extracted wires, so it cannot run
before detailed routing: a run of ``--only power,ir`` on the global route's
DEF stopped with ``extraction found no routed net``. Detailed routing moves
no cell and leaves the grid as it is, so the first drop map was read on the
first routed layout, ahead of any later change, with
``scripts/drop_by_region.py`` on sign-off's voltage tables (columns of the
die in um, TT, the workload window, 18 bump points a rail):

==================  =====================  =====================
Column (um)         VDD worst (mean)       VSS worst (mean)
==================  =====================  =====================
0 to 40             7.40 mV (3.84)         10.52 mV (5.55)
40 to 80            6.04 mV (3.59)         7.50 mV (4.64)
80 to 120           11.40 mV (4.89)        12.31 mV (5.81)
120 to 160          11.39 mV (4.74)        12.32 mV (5.87)
160 to 200          7.33 mV (3.99)         7.38 mV (4.45)
200 to 217.16       11.87 mV (3.90)        11.99 mV (4.78)
217.16 to 234.34    5.13 mV (3.65)         5.64 mV (3.54)
234.34 to 254.34    4.98 mV (4.00)         4.21 mV (3.39)
==================  =====================  =====================

The east strip past the last VDD column reads at most 0.73% of the supply
on VDD and 0.81% on VSS. The peaks are at sum banks 1 and 3 (1.76% on VSS)
and at the vertex memory (1.70% on VDD), as in the earlier levels, so the
east strip needs no more straps. Sign-off's figure is 1.76% on the worse
rail, against the plan's estimate of about 1.9% and the limit of 3%.

Not checked
-----------

- The drop map before detailed routing could not come from sign-off, as
  above.
- The strip use comes from OpenROAD's global router run again on each
  layout's DEF, not from the flow's own route, whose usage map cannot be
  read.
- The variants were judged once each, at global route. Only the chosen
  floorplan was routed in detail.
