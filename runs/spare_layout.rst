Spare base and its metal ECO: synthesis, floorplan and ECO runs
===============================================================

The tape-out base ``vrf_spare`` builds the patched RTL of release 1.2 at
1,000 ps in the compact derivative's die, with the settings of
``vrf_spare/config.mk``, which reads ``vrf_compact/config.mk`` first, and
with spare groups placed by ``flow/spares.tcl`` after the taps. The metal
ECO ``vrf_metal_eco`` changes the PIVOT_MIN clamp on a copy of the routed
base with ``flow/metal_eco.tcl``. The runs below decided the synthesis
setting, the pin windows and the target density, and checked the ECO before
it was taken. All were made in the working build at 8 threads, and the
figures are those of the working build at commit 728cd08 and of the sign-off
runs made there. The record run of release 1.5 (commit b1f4a14) gave the
same figures for both levels.

Synthesis with the register bank kept
-------------------------------------

The register bank must stay a module of its own, with nothing optimized
across its boundary, so that the clamp change stays inside it. Three
settings were tried on the patched RTL at the highest effort. The area is
that of cells and macros.

===================================  ======  =========  ==============================================
Setting                              Cells   Area um2   With the clamp change
===================================  ======  =========  ==============================================
register bank kept by name, the      52,710  13,522.8   the rest drawn anew: lanes of 8,595 and
rest optimized across modules                           8,581 cells became 8,538 and 8,539, and the
                                                        whole netlist differed
ports of the register bank kept,     53,560  13,556.6   second build not finished
the rest flattened
every module built apart, the        53,960  13,547.4   every module but the register bank with the
second build reading the port                           same cells and area
times of the first
vrf_compact (release 1.4)            52,820  13,528.5
===================================  ======  =========  ==============================================

The first setting let the change spread over the whole netlist. The second
was larger than the third, and its second build did not finish. The
synthesis takes its port rule for a whole run, so the register bank cannot
be built apart alone. We took the third, at a cost of 1,140 cells and
18.9 um2 (0.14%) over the derivative's synthesis. ``make metal-synth``
compares the cells and area of every module of the twice-patched synthesis
with the base's, and a structural comparison of all cells outside
``u_regs`` found no difference either:

.. code-block:: text

   vrf                                             53960    13547.4
     u_regs                                         1035      143.4
   vrf                                             53966    13548.2
     u_regs                                         1041      144.2
   metal-synth: every module but the register bank has the base's cells and area

Spare grid, pin windows and density
-----------------------------------

The first base had 35 groups on the 20 um grid, the first synthesis setting
and the derivative's target density of 0.76. Two of its groups stood where
pins' wires cross the rows: g15 in the channel between the west tables,
which the track pins enter, and g14 in front of the result pins. We then
kept two pin windows clear of groups, which leaves 33. Each trial was judged
at global route.

==============================================  ========================================================
Floorplan and setting                           Global route
==============================================  ========================================================
35 groups, no pin windows, 0.76, first          1 edge over by 1 track at (81.5, 9.7) um, south of the
synthesis setting                               west bank column
groups 6 um clear of the macros (28 groups)     11 edges over by 12 tracks
groups 10 um clear of the macros (21 groups)    15 edges over by 17 tracks
35 groups, 0.76, every module apart             no overflow, setup +35.5 ps at SS
33 groups with the pin windows, 0.76            2 edges over by 1 track each, at (118.6, 8.0) um in the
                                                channel under event buffer 0 and at (75.2, 97.0) um at
                                                group g30 above the west bank column
33 groups of three or four rows, 0.76           36 groups; the final congestion table was clean, but the
                                                router's report file kept the markers of an earlier
                                                route, which the project's global-route check counts
33 groups of two rows, 0.74                     no overflow, setup +31.5 ps at SS
==============================================  ========================================================

Wider clearance from the macros cost groups and gave more overflow, and was
dropped. The base has 33 groups of two rows and a target density of
0.74. Its floorplan and global route read:

.. code-block:: text

   Spares: 33 groups on a 10x5 grid of 20.90 x 20.47 um, 17 grid points on no free rows, 64.47 um2
   PASS: utilization at placement start 67.63% is 67.5 +- 0.5% (with taps 68.11%)
   PASS: 33 spare groups are spare_g00 to spare_g32 (0 faults: )
   PASS: every spare group holds the 18 cells of the mix (0 faults: )
   PASS: every one of 594 spares is FIXED (0 are not: )
   Global route: 0 gcell edges over capacity by 0 tracks
   Global route: setup WNS of clk at the slow corner 31.5 ps, limit -30 ps

The derivative's global route had +35.7 ps in the same report. The start is
0.09% above the specification's derivation of 67.52%, which is the 18.9 um2
of building every module apart.

Dry run on the placed base
--------------------------

``make metal-dry-placed`` ran the ECO on the placed base before the routed
base existed, with ideal clocks and placement estimates. It found the
clamp's input at nine gate pins, all reading the true bit:

.. code-block:: text

   ECO: clamp input bit 4 at rebuffer1254/A, true
   ECO: clamp input bit 4 at u_regs._1122_/B1, true
   ECO: command_data and PIVOT_MIN flops within 107.2..151.2 x 3.4..12.8 um
   ECO: 30 spare cells in 5 groups, the farthest 34.2 um from the bank's flops
   ECO: placed, slow corner, max: 651 new paths, worst slack 115.835754 ps
   ECO: placed, slow corner, min: 651 new paths, worst slack 287.828735 ps
   ECO: placed, fast corner, max: 651 new paths, worst slack 575.352539 ps
   ECO: placed, fast corner, min: 651 new paths, worst slack 126.824035 ps
   ECO: placed dry run, 577.4 um of new wire (half perimeter of the logic's nets)

The change fits five groups (g04, g05, g06, g12 and g13). The farthest is
34 um from the bank's flops, a little beyond the plan's 30 um, because the
bank lies at the south edge under the event buffers, where no group stands,
and the groups around it are east and west of the buffers. A path takes 155
to 198 um of wire and has +116 to +254 ps of setup slack at SS, so the plan's
density and mix stay as they are.

An earlier dry run on the first base, with the nearest spares and a tree of
six levels (NAND3, NOR3, NAND2 and NOR2, then a NAND2 to force each bit), gave
-67.6 ps at SS from hops between groups 46 um apart. The logic of five levels
and the placement of the roles by the longest way replaced it.

ECO on the routed base
----------------------

``make metal-layout`` runs the change on a copy of the routed base, which
makes it the dry run on the routed base too. The stage takes about 6 s,
with incremental global and detailed routing. ``make metal-final`` then
extracts the ECO's layout, times the new paths by start flop and compares
its routes with the base's:

.. code-block:: text

   ECO: nearest spares, longest way 252.7 um, total 1620.6 um
   ECO: after 3 passes, longest way 196.6 um, total 1572.1 um
   ECO: 30 spare cells in 5 groups, the farthest 34.2 um from the bank's flops
   ECO: global_route, slow corner, max: 693 new paths, worst slack 29.581787 ps
   ECO: final, slow corner, max: 693 new paths from 30 flops, worst slack 79.4 ps
   ECO: final, slow corner, min: 693 new paths from 30 flops, worst slack 270.7 ps
   ECO: final, fast corner, max: 693 new paths from 30 flops, worst slack 553.8 ps
   ECO: final, fast corner, min: 693 new paths from 30 flops, worst slack 120.8 ps
   nets rerouted      96
     of the change    69 (30 new, 39 with changed pins)
     neighbours       27
   wire added         1627.5 um
   masks              M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

With the nearest spares alone the routed ECO missed setup by 47 ps at global
route (-50.9 ps extracted). Placing the roles by the longest way gave +29.6
ps at global route and +79.4 ps on extracted wires at SS. Hold is +261.8 ps
at SS and +115.1 ps at FF at global route, and +270.7 and +120.8 ps
extracted. No new path needed repair, so no spare buffer was taken, and no
cell was added, moved, resized or removed, fill included. The masks that
change are M1 to M7 and V1 to V6, and no M8, M9, V7, V8 or base layer.

The ECO's configuration allows 104 rerouted nets: the 69 nets of the change
and half as many again for neighbours. The first routed run on the first
base moved 68 nets of the change and 2 neighbours, the second 69 and 31, and
this one 69 and 27.

Sign-off
--------

Both sign-off runs passed every check but the record, since
``runs/signoff.csv`` has no row for the two levels before a run with
``--record``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 168 s
   PASS  frozen       5 of 5 items passed, 170 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF FAIL vrf_spare (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL vrf_metal_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The first three lines are the ECO's. Its goals read 96 nets rerouted
against at most 104, and 0 cells added, removed, resized and moved.

Before and after
----------------

vrf_compact's figures are those of the record run of release 1.4, which
the working build's sign-off of the derivative repeats. The base's and the
ECO's come from the sign-off runs in the working build and from ``make
spare-checks`` and ``make metal-checks``, in which every check passed.
Slack is sign-off's unless the loop check or the placement report gives it.

==================================  =================  =================  =================
Figure                              vrf_compact        vrf_spare          vrf_metal_eco
==================================  =================  =================  =================
Cells after synthesis (sign-off)    52,810             53,950             53,956
Cells, final (no taps or fill)      60,651             62,427             62,427
Cell area, final                    9,175.5 um2        9,330.2 um2        9,330.2 um2
Scan flops                          9,880              9,913              9,913
Utilization at placement start      67.22%             67.63%             67.63%
Utilization, final                  71.07%             71.8%              71.8%
Wire length                         408,097 um         424,642 um         426,270 um
Setup at SS after placement         -0.4 ps            +15.4 ps
Setup at SS (func)                  +51.3 ps           +57.8 ps           +57.8 ps
Hold at SS (func)                   +39.9 ps           +33.8 ps           +34.2 ps
Hold at FF (func and shift)         +14.1 ps           +6.8 ps            +6.8 ps
Loop setup at SS                    +103.8 ps          +134.8 ps          +134.4 ps
Loop hold at SS, at FF              +111.9, +49.9 ps   +100.6, +45.8 ps   +100.6, +45.8 ps
Memory clock-pin slew, SS and FF    77.6 ps, 34.7 ps   77.6 ps, 34.7 ps   77.6 ps, 34.7 ps
Memory clock-pin power              13.37 mW           13.37 mW           13.37 mW
Scan shift, 16 chains               716 cycles         718 cycles         718 cycles
SLVT share                          0%                 0%                 0%
Power in the workload window        57.06 mW           57.47 mW           57.47 mW
Drop, worse rail                    1.72%              1.74%              1.74%
Throughput, event period            0.501, 688         0.501, 688         0.501, 688
DRC violations (sign-off)           0                  0                  0
Nets rerouted, cells changed                                              96, 0
==================================  =================  =================  =================

The base's setup slack is better than the derivative's and its hold slack
at FF smaller, but both are within their limits, and power is 0.53 mW under
the goal of 58.0 mW. The ECO keeps the base's setup slack, power and drop.
It adds 1,628 um of wire, and its hold slack at SS is 0.4 ps larger.

The base's scan chains, from its floorplan check:

.. code-block:: text

   PASS: scan chain 13, 654 clk flops
   PASS: scan chain 14, 645 clk flops
   PASS: scan chain 15, 112 aclk flops
   PASS: chains hold all 9913 scan flops (9913 stitched)

Chains 0 to 13 hold 654 flops each.

What was not checked
--------------------

- The grid and density trials were judged at global route only.
- Sign-off's RTL check rests 830 of 30,907 compare points of the base and
  825 of the ECO on 20,000 random cycles instead of a proof. Its
  equivalence check decides every point.
- The nine survivors of the extra mutant draws at seeds 2 and 3 stay open.
- Power, drop and the timing of paths through the memories rest on the
  memories' typical-only views.
- No chip-level run was made with the views of either level.
