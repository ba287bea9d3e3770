Three lanes in the release 1.1 outline
======================================

The three-lane copy of ``make lanes-src`` (the twice-patched RTL of release
1.5's function with the top's LANES at 3) was synthesized with release 1.1's
settings at 1,000 ps and placed in release 1.1's outline with its pins,
memories, keep-out and grid, through the clock tree and global route
(``make trial-global-route``, folder ``build/lanes3_trial``). The trial is no
level. Nothing was routed in detail or signed off, and ``rtl/`` keeps two
lanes.

All runs were made at 4 threads on commit 9665894 with ``Makefile.trial``
added. For the comparison we built release 1.1 again in the same tree and at
the same thread count, through global route (``make global-route
FLOW_THREADS=4``). That build came out at release 1.1's final cell count
(63,411) and utilization (57.0%), so its stage figures stand for release 1.1
where ``runs/`` has no such report. Synthesis of the release 1.1 RTL gave
55,233 cells here, 10 more than release 1.1's record.

Synthesis
---------

The copy carries the release 1.2 and 1.5 patches, so it was also synthesized
at two lanes to separate the third lane from the patches. Cells and area by
instance, the area being that of cells and macros (the ten memories take
5,920.1 um2):

==================  ===================  ===================  ===================
Instance            Release 1.1,         Patched, two lanes   Patched, three
                    two lanes                                 lanes
==================  ===================  ===================  ===================
whole block         55,233  13,672.7     55,661  13,719.7     68,843  15,599.2
registers           9,879                9,884                11,789
one lane            9,146  1,260.7       9,158  1,263.1       9,246  1,268.1
one refit lane      3,934  541.9         3,944  542.9         3,861  537.6
``u_solver``        13,773  1,866.1      13,974  1,886.2      13,910  1,872.3
(``u_recip``)       1,730  219.4         1,736  220.7         1,697  218.1
``u_accum``         4,831  1,660.6       4,853  1,660.7       5,013  1,674.1
``u_input``         5,419  938.8         5,564  949.1         5,475  944.7
``u_output``        1,560  323.0         1,559  322.6         1,932  415.5
``u_regs``          892  137.5           916  141.6           925  141.6
``u_axi``           257  48.0            257  48.0            257  48.0
top level           2,216  204.8         2,230  207.2         2,121  209.0
==================  ===================  ===================  ===================

The lane and refit lane figures are those of ``lane[0]`` and ``refit[0]``.
The other lanes are within 120 cells of them (``lane[1]`` 9,130,
``lane[2]`` 9,127, ``refit[1]`` 3,879, ``refit[2]`` 3,873).

The third lane adds 13,182 cells and 1,879.5 um2 to the patched two-lane
build: a lane and a refit lane (13,000 cells), 373 cells in the output unit,
whose FIFO grows from 12 to 16 words, and 160 in the accumulator. The
patches alone add 428 cells at two lanes. The first synthesis (commit
d307b54) had given 70,063 cells at three lanes. Synthesis met the clock at
three lanes with 11 ps to spare on its layout estimate, against 17 ps for
release 1.1. Its latest path runs from the output unit's ``valid`` register
to ``res_valid``, which the layout constraints time from the registers' mean
arrival once the tree is built.

Start of placement
------------------

The floorplan is release 1.1's, 426 rows with the memories by fractions of
the core width:

.. code-block:: text

   Outline: cells 9804.3 um2, scan growth 859.1 um2 on 11785 flops, macros 5920.1 um2
   Outline: core 234.360 x 115.020 um (26956.1 um2, 61.5% used), die 238.680 x 119.340 um

The project's floorplan check on the trial passes every rule but the start
utilization, whose target is release 1.1's:

.. code-block:: text

   FAIL: utilization at placement start 61.52% is 54 +- 0.5% (with taps 61.94%)

Release 1.1 built here reads 53.86% (53.9% in its record). The pins, the ten
memories, the keep-out, the 16 scan chains (11,785 flops) and the supply pins
all pass. Global placement saw 18,970 um2 of free rows, the same as release
1.1, with 10,649.5 um2 of movable cells in them (56.1%, against 45.3% for
release 1.1). With the repair's allowance the placer's lowest feasible
density is then 0.578, 2.2 points under the level's target of 0.60, where
release 1.1 keeps 13.3 points.

Placement
---------

The flow's place stage runs timing- and routability-driven global placement
at the target density, the scan stitching, pin placement, the resizer's
repair of slew, capacitance and fanout (here 9 cells resized and 14 buffers
added), and detailed placement. Setup is not repaired in that stage. It is
repaired in the floorplan, before any wire exists, and to 25 ps after the
clock tree. Setup at SS on the placed design, with ideal clocks and estimated
wires:

======================  ==================  ==================
Figure                  Release 1.1         Three lanes
======================  ==================  ==================
Worst setup, clk        +20.0 ps            +3.7 ps
Failing endpoints       0                   0
Wire at placement       398,691 um          483,761 um
======================  ==================  ==================

The five worst paths of the trial (``make trial-paths``, which reports each
path's cells by the first level of their instance names):

=======  ========================================  ========================================  =====  ============
Slack    Start                                     End                                       Cells  Unit
=======  ========================================  ========================================  =====  ============
+3.7     ``refit[1].u_refit.c_factor[1]``          ``refit[1].u_refit.c_product[21]``        21     ``refit[1]``
+9.9     ``lane[2].u_lane.s_factor[11]``           ``lane[2].u_lane.s_product[7]``           19     ``lane[2]``
+10.1    ``lane[2].u_lane.s_factor[11]``           ``lane[2].u_lane.s_product[15]``          20     ``lane[2]``
+11.6    ``lane[2].u_lane.s_factor[11]``           ``lane[2].u_lane.s_product[17]``          20     ``lane[2]``
+12.3    ``u_solver.z1_22[20]``                    ``u_solver.b_operand[11]``                20     ``u_solver``
=======  ========================================  ========================================  =====  ============

The solver's path leaves the solver twice for top-level cells. Release
1.1's five worst are all lane multipliers, from +20.0 ps (``lane[1]``,
``z_operand[1]`` to ``z_product[16]``) to +27.2 ps. The trial's worst are
multipliers too, of the third lane and of a refit lane, so no new kind of path
binds.

Global placement arranged the block anew. In release 1.1 the two lanes lie
in the north-west, the solver in the south-west and the input unit in the
north-east. In the trial the three lanes fill the west third as three columns,
the solver moves to the north-east (centre at 175, 98 um), the input unit to
a strip along the south edge (3.5 to 50 um up) and the third refit lane to
the south-east corner. The layout picture ``runs/layout_lanes3_trial.png`` is
drawn from the trial's global route as ``make picture`` draws the release
picture.

Accumulator loop
----------------

The project's loop check on the placed design (``make
trial-check-accum-loop``), with ideal clocks and estimated wires as in the
placed release 1.1 layout:

.. code-block:: text

   setup  slow         53.9  u_accum.loop_sum[112]$_DFF_P_ -> u_accum.loop_sum[139]$_DFF_P_
   hold   slow        110.9  u_accum.loop_sum[84]$_DFF_P_ -> u_accum.loop_sum[84]$_DFF_P_
   hold   fast         51.9  u_accum.loop_sum[84]$_DFF_P_ -> u_accum.loop_sum[84]$_DFF_P_
   check_accum_loop: PASS

The placed release 1.1 layout reads +49.5, +114.4 and +55.6 ps on the same
check. The
worst setup path is the same pair of sum registers in both. The loop is
shared by the lanes and keeps its 252 registers at three lanes, so the third
lane does not lengthen it. The bank reads into the loop hold with +203.7 ps
at FF.

Clock tree and global route
---------------------------

Both stages ran as the flow runs them, with the tree built without the
memories, the memory pins hung on the register tree, setup repaired to 25 ps
and hold to 15 ps, and a full global route after the repairs. Figures from the
flow's stage reports, at SS unless noted:

==================================  ==================  ==================
Figure                              Release 1.1         Three lanes
==================================  ==================  ==================
Setup, clock tree                   +37.3 ps            +35.2 ps
Hold at FF, clock tree              +15.0 ps            +15.0 ps
clk insertion, skew                 308.7 ps, 9.6 ps    343.9 ps, 11.0 ps
Flops on clk                        9,765               11,675
Setup, global route                 +45.2 ps            +39.8 ps
Hold at FF, global route            +13.6 ps            +14.4 ps
Hold buffers, global route          3,732               4,825
Cells, global route                 63,411              80,061
Cell area, global route             9,329.3 um2         11,705.2 um2
Utilization, global route           57.0%               65.8%
Wire, global route                  544,766 um          668,221 um
M4 use                              31.8%               37.2%
Gcell edges over capacity           0                   3
==================================  ==================  ==================

The flow's check before detailed routing stopped the trial:

.. code-block:: text

   Global route: not ready for detailed routing
   Global route: 3 gcell edges over capacity by 3 tracks
   Global route: setup WNS of clk at the slow corner 39.8 ps, limit -30 ps
   Global route: setup WNS of aclk at the slow corner 387.5 ps, limit -30 ps

All three edges are on M4, each one track over the capacity that the 25%
reserve of M2 to M5 leaves. Two stand at (134.0, 11.4) and (134.0, 13.1) um,
just off the south-west corner of event buffer 0, and one at (118.6, 12.5)
um, south of the east bank column. Their nets are mostly the input unit's. The
macros from the west bank column to event buffer 1 form a wall across the
middle of the core (93.6 to 168.6 um), which leaves strips of 15.1 um to the
south and 15.9 um to the north of the event buffers. The memories block M1
to M4, so east-west wires can cross them only on M6, and those on M2 and M4
between the lanes in the west and the solver, refit lanes and output in the
east pass through the strips. At three lanes the input unit also lies in the
southern one.

Trials of the smallest change
-----------------------------

Setup, hold and the floorplan rules other than the start figure fit release
1.1's settings, so only the overflow stopped the trial, and the smallest
change is one setting of placement or synthesis. We tried them one at a time
as variables of ``Makefile.trial`` (``TRIAL_PLACE_DENSITY``,
``TRIAL_SYNTH_EFFORT`` and ``TRIAL_ROWS_HALO_Y``), each variant in a folder of
its own, and then the compact derivative's two settings together:

======================================  =====  ==========  ============  ============  ==============================================
Change                                  Start  Placed      Global route  Overflow      Where
                                               setup (ps)  setup (ps)
======================================  =====  ==========  ============  ============  ==============================================
none (target density 0.60)              61.5%  +3.7        +39.8         3 edges, 3    SW corner of event buffer 0, south of banks
target density 0.56 (placer took 0.57)  61.5%  +6.9        +38.3         1 edge, 1     north of event buffer 1
target density 0.58                     61.5%  -2.8        +36.7         2 edges, 2    SW corner and north of event buffer 0
target density 0.64                     61.5%  -4.9        +39.9         4 edges, 4    SW corner of event buffer 0, north of buffer 1
target density 0.70                     61.5%  -24.2       +38.0         5 edges, 5    south of event buffer 1
target density 0.76                     61.5%  +19.9       +36.1         11 edges, 11  south of event buffer 1
highest synthesis effort                60.9%  +8.6        +34.9         1 edge, 1     south-west of the vertex memory
rows 2.16 um short of macro edges       61.5%  -42.5       +36.9         1 edge, 1     south of the east bank column
highest effort and rows 2.16 um short   60.9%  +13.3       +35.6         0             -
======================================  =====  ==========  ============  ============  ==============================================

A higher target density gave more overflow, and the placer raised 0.56 to
0.57 by itself, so the density cannot clear the strips. The placed setup
varies by up to 60 ps between these placements, but the repair after the
tree brings every one to +35 to +40 ps at global route. The highest effort
maps the copy into 66,060 cells and 15,444.2 um2, 2,783 cells and 155.0 um2
fewer. Together with the rows stopping 2.16 um short of each macro's south
and north edges, which are the compact derivative's two settings, it left no
edge over capacity:

.. code-block:: text

   Global route: 0 gcell edges over capacity by 0 tracks
   Global route: setup WNS of clk at the slow corner 35.6 ps, limit -30 ps
   Global route: setup WNS of aclk at the slow corner 327.2 ps, limit -30 ps

On that layout the loop check read +44.7 ps for setup and +54.3 ps for hold
at FF, hold at FF was +14.6 ps with 5,165 hold buffers, and the worst placed
paths were the third refit lane's multipliers (+13.3 ps).

What a three-lane level in this outline needs
---------------------------------------------

We read the figures as follows:

- Utilization. The start rises from 53.9% to 61.5% (60.9% at the highest
  effort), under the compact derivative's 67.2%, so the outline holds the
  cells. A level needs its own start figure in the floorplan check. Its rows
  end the global route 61.7% full (11,705.2 of 18,970 um2), above the target
  density, so the placer spreads the cells almost evenly and has little room
  to move them away from the strips.
- Timing. Repair reaches +35 to +40 ps at SS on the global route's estimates,
  5 to 10 ps under release 1.1, without SLVT. The binding paths are the
  multipliers of the lanes and refit lanes, as at two lanes. Hold buffers
  grow by 29% (38% with the highest effort and the taller halo), and hold at
  FF stays at +14.4 ps. Nothing here has to change, but the sign-off
  margin of a level must be shown on extracted wires.
- Congestion. This decides the level. The overflow comes from east-west
  demand through the two strips beside the event buffers and wanders between
  their corners from one placement to the next. The highest effort with the
  taller row halo cleared it in one run, where each alone had left one edge,
  so the margin is small. A level would take both settings and should show
  no overflow over several placements before detailed routing. If that does
  not hold, the next step is a floorplan of its own that shortens the macro
  wall, such as the east block moved by ``MACRO_EAST_X`` or the event buffers
  stacked.
- Loop. The loop passes on both placements checked (+44.7 and +53.9 ps of
  setup, +54.3 and +51.9 ps of hold at FF), about as in release 1.1. The layout
  constraints time the loop 55 ps short, and the repair after the tree works
  to that, so no change is needed.

Not checked
-----------

- Nothing was routed in detail, so router violations, extracted timing and
  the final hold at FF are unknown. Every trial was judged at global route
  only, and the one clean global route was run once.
- No sign-off check ran. The testbench, throughput at three lanes (the
  specification's bar is 0.75), equivalence, scan chain flush, start state,
  memory clock gates and power were not run on the copy.
- The floorplan check ran with release 1.1's targets, so its utilization rule
  fails by design.
- The unit placement and the free row area were read from the placed DEF and
  the placer's log by hand, not by a project script.
- The release 1.1 build used for comparison ran at 4 threads in this tree.
  Only its cell counts and utilization were compared with release 1.1's
  record.
