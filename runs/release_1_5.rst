Release 1.5: spare cells in the tape-out base and a metal-only ECO
==================================================================

Release 1.5 adds two levels. ``vrf_spare``, the tape-out base, is the
compact derivative of release 1.4 with every module synthesized apart and
33 groups of spare cells placed and fixed before global placement.
``vrf_metal_eco`` changes the PIVOT_MIN clamp on the routed base, so that the
whole written word is clamped to 8 to 26, with 30 of those spares and new
wires alone. Both take the locked limits of ``vrf_compact``. ``rtl/``,
``constraints/`` and ``tb/`` and the release 1.2 patch are unchanged, and
releases 1.1 to 1.4 rebuild beside the new levels.

Runs
----

======================  ========  =====================================================================
Run                     Commit    Verdict lines
======================  ========  =====================================================================
record, ``--record``    b1f4a14   ``SIGNOFF PASS vrf: 27 passed; not applicable: lock, frozen, antenna,
                                  rebuilt, levels, faults, record``

                                  ``SIGNOFF OPEN vrf_pivot_eco (not signed off): 27 passed; open: equiv;
                                  not applicable: lock, antenna, rebuilt, levels, faults, record``

                                  ``SIGNOFF PASS vrf_1100: 28 passed; not applicable: lock, antenna,
                                  rebuilt, levels, faults, record``

                                  ``SIGNOFF PASS vrf_compact: 28 passed; not applicable: lock, antenna,
                                  rebuilt, levels, faults, record``

                                  ``SIGNOFF PASS vrf_spare: 28 passed; not applicable: lock, antenna,
                                  rebuilt, levels, faults, record``

                                  ``SIGNOFF PASS vrf_metal_eco: 28 passed; not applicable: lock,
                                  antenna, rebuilt, levels, faults, record``
release, ``--release``  f9d85c2   ``SIGNOFF PASS vrf: 29 passed; not applicable: frozen, antenna,
                                  rebuilt, levels, faults``

                                  ``SIGNOFF FAIL vrf_pivot_eco (not signed off): 29 passed; failed:
                                  equiv; not applicable: antenna, rebuilt, levels, faults``

                                  ``SIGNOFF PASS vrf_1100: 30 passed; not applicable: antenna, rebuilt,
                                  levels, faults``

                                  ``SIGNOFF PASS vrf_compact: 30 passed; not applicable: antenna,
                                  rebuilt, levels, faults``

                                  ``SIGNOFF PASS vrf_spare: 30 passed; not applicable: antenna,
                                  rebuilt, levels, faults``

                                  ``SIGNOFF PASS vrf_metal_eco: 30 passed; not applicable: antenna,
                                  rebuilt, levels, faults``
======================  ========  =====================================================================

Release 1.5 is commit f9d85c2, and the tape-out base and its metal ECO are
signed off. The record run gave the new levels' figures that
``runs/signoff.csv`` holds for sign-off's record check, and those of vrf,
vrf_pivot_eco, vrf_1100 and vrf_compact came out unchanged, so releases 1.1
to 1.4 rebuild as released. Its clone stood outside the folder of the other
checkouts, so sign-off's lock check had nothing to compare there (N/A); the
release run's clone stood beside them, and its lock check passed on every
design. The record run took 107 minutes and exited 0, every project check
passing on the six layouts and the ECO's margins too. The release run took
99 minutes, passed every project check and the ECO's margins, and its record
check passed 25 of 25 items on each design. A release run admits no open
item, so release 1.2's equivalence row fails vrf_pivot_eco there (the same
20 registers undecided after 1,035 s), as in releases 1.2 to 1.4, and make
exited 2 on that row alone. Between the two runs these changed besides
documents, records and pictures: the new-path report of the ECO's final
stage (``flow/metal_eco_paths.tcl``), a comment in the base's settings, the
case spare_bad, the CI step of the twice-patched bench (coverage left to
make signoff) and the pending row's text. None moves a layout. ``make check-cases`` at the
release commit had all 16 bad-input cases fail as expected.

Sign-off's equivalence check of the ECO decided every point in both runs
(166 s and 163 s). The base's own took 529 s in the release run, next to
another design's sign-off.

Sign-off's checks of the ECO in the record run (some lines left out; the
base's list is the same without goals' five ECO items and with frozen's four):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 30 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 140 s
   PASS  frozen       5 of 5 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  electrical   13 of 13 items passed, 172 s
   PASS  slack        42 of 42 items passed, 182 s
   PASS  corners      11 of 11 items passed, 182 s
   PASS  lvs          7 of 7 items passed, 255 s
   PASS  crossings    4 of 4 items passed, 747 s
   PASS  routing      6 of 6 items passed, 915 s
   PASS  bench        16 of 16 items passed, 926 s
   PASS  coverage     3 of 3 items passed, 970 s
   PASS  gatesim      24 of 24 items passed, 1043 s
   PASS  power        4 of 4 items passed, 1089 s
   PASS  drc          3 of 3 items passed, 1168 s
   PASS  ir           2 of 2 items passed, 1171 s
   PASS  rtl          7 of 7 items passed, 1246 s
   PASS  mutants      2 of 2 items passed, 1258 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS vrf_metal_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrf_spare: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The project's own checks of both levels passed in the record run, the
base's lines first and then the ECO's:

.. code-block:: text

   check_slvt_share: PASS, SLVT 0 of 62427 cells is 0.0%, limit 25%
   PASS: setup slack of the loop at slow is 134.8 ps
   PASS: hold slack of the loop at slow is 100.6 ps
   PASS: hold slack of the loop at fast is 45.8 ps
   PASS: utilization at placement start 67.63% is 67.5 +- 0.5% (with taps 68.11%)
   PASS: 33 spare groups are spare_g00 to spare_g32 (0 faults: )
   PASS: every spare input and flop D on its group's tie net, 0 spares taken by an ECO aside (0 are not: )
   PASS: setup slack of the loop at slow is 134.4 ps
   PASS: every spare input and flop D on its group's tie net, 30 spares taken by an ECO aside (0 are not: )

Before and after
----------------

vrf_compact against the base and the ECO, all at 1.0 GHz, from the record
run. Slack is sign-off's unless the loop check or the placement report gives
it.

==================================  =================  =================  =================
Figure                              vrf_compact        vrf_spare          vrf_metal_eco
==================================  =================  =================  =================
Utilization at placement start      67.22%             67.63%             67.63%
Utilization, final                  71.07%             71.79%             71.79%
Target density                      0.76               0.74               0.74
Cell area, final                    9,176 um2          9,330 um2          9,330 um2
Cells after synthesis               52,810             53,950             53,956
Cells, final (no taps or fill)      60,651             62,427             62,427
Spare cells, area                   -                  594, 64.47 um2     594, 64.47 um2 (30
                                                                          taken)
Wire length                         408,097 um         424,642 um         426,270 um
Setup at SS after placement         -0.4 ps            +15.4 ps
Setup at SS (func)                  +51.3 ps           +57.8 ps           +57.8 ps
Hold at SS (func)                   +39.9 ps           +33.8 ps           +34.2 ps
Hold at FF (func and shift)         +14.1 ps           +6.8 ps            +6.8 ps
Loop setup at SS                    +103.8 ps          +134.8 ps          +134.4 ps
Loop hold at SS, at FF              +111.9, +49.9 ps   +100.6, +45.8 ps   +100.6, +45.8 ps
Power in the workload window        57.06 mW           57.47 mW           57.47 mW
Drop, VDD and VSS                   1.48%, 1.72%       1.51%, 1.74%       1.51%, 1.74%
Clock skew (clk, SS), port          14.6 ps, 7.8 ps    19.0 ps, 9.9 ps    19.0 ps, 9.9 ps
registers
Clock latency (clk, SS, mean)       284 ps             291.5 ps           291.5 ps
Memory clock-pin slew, SS and FF    77.6 ps, 34.7 ps   77.6 ps, 34.7 ps   77.6 ps, 34.7 ps
Global-route overflow               0                  0                  -
Router violations, DRC              0, 0               0, 0               0, 0
==================================  =================  =================  =================

The drop map's peak is at the vertex memory (180.6, 42.1 um) on both rails
of the base and the ECO. The base's power is 0.41 mW over the derivative's,
from 1,776 more cells (the apart synthesis and 594 spares) and a clock tree
of 3.83 mW against 3.67 mW with the 33 spare flops on it.

The five worst setup paths at SS are the same in the base and the ECO
(sign-off's parasitics at SS in a session of ``scripts/layout_timing.tcl``
on each final DEF with the func constraints, run on the working build, whose
layouts equal the record run's):

=========================================================================  ========
Path                                                                       Slack
=========================================================================  ========
``lane[1].u_lane.y_operand[6]`` to ``lane[1].u_lane.y_product[33]``        +57.8 ps
``lane[1].u_lane.x_factor[1]`` to ``lane[1].u_lane.x_product[19]``         +59.1 ps
``u_solver.b_factor_held[8]`` to ``u_solver.b_low[23]``                    +61.1 ps
``u_solver.b_factor_held[8]`` to ``u_solver.b_low[24]``                    +62.9 ps
``lane[0].u_lane.x_factor[3]`` to ``lane[0].u_lane.x_product[27]``         +63.2 ps
=========================================================================  ========

The ECO
-------

The ECO takes 30 spare cells in five groups (g04, g05, g06, g12 and g13),
the farthest 34 um from the box of the register bank's ``command_data`` and
PIVOT_MIN flops, which lie under the event buffers at the south edge.

========  ===============================================
Cell      Count and group
========  ===============================================
INVx1     7 (the inverters of the forced bits and of one bit of the OR)
NAND2x1   7
OAI21x1   3, as NAND2
NAND3x1   4, one in each of four groups
NOR2x1    4
AOI21x1   1, as NOR2
NOR3x1    4, one in each of four groups
========  ===============================================

==================================  =========================================
Figure of the ECO                   Record run
==================================  =========================================
Spare cells used                    30 in 5 groups, the farthest 34 um from
                                    the bank's flops
Nets rerouted (target at most 104)  96: 69 of the change (30 new, 39 whose
                                    pins changed) and 27 neighbours
Wire added                          1,627.5 um
New paths, setup and hold at SS     +106.2 ps and +262.8 ps (sign-off's
                                    parasitics); +79.4 and +270.7 ps (the
                                    layout tool's extraction)
New paths, setup and hold at FF     +553.8 and +120.8 ps (the layout tool's
                                    extraction)
Spare buffers taken by repair       0 (no new path needed repair)
Cells added, removed, resized,      0, 0, 0, 0
moved
==================================  =========================================

The stage finds nine pins of the clamp that read ``command_data[4:2]``, all
of the true bit, and ORs ``|command_data[31:5]`` into them through a NAND
level, a NOR level, two NAND3 and, for each bit, a NOR3 and an inverter.
The new paths by start flop are in ``build/metal_eco/reports/paths_final.rpt``
of a ``make metal-final``. The ECO runs in about 6 s of the layout tool.

The masks that change are those of the layers of the rerouted nets' wires
and vias, old and new: M1 to M7 and V1 to V6. M1 changes only by the
landings of V1 on the pins of the rewired cells, since no signal wire runs
on M1. M8, M9, V7 and V8 (the supply) and every base layer stay as they
are, which sign-off's frozen check holds (base_layers).

What was not checked
--------------------

- The nine survivors of the two extra mutant draws of the twice-patched RTL
  at seeds 2 and 3 (AXI slave, register bank, solver, frame counter, refit)
  have no better test yet. Sign-off's own draw leaves release 1.2's five.
- Power, drop and the timing of paths through the memories rest on the
  memories' typical-only views and are estimates.
- No chip-level run was made with the views of either level.
- Sign-off's RTL check rests some compare points of each level on random
  cycles, as in release 1.4; its equivalence check decides every point.
- Release 1.2's equivalence row stays open (vrf_pivot_eco is not signed
  off); the base's synthesis rule does not apply to release 1.2's layout.
