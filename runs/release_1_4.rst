Release 1.4: the compact derivative
===================================

Release 1.4 adds the level ``vrf_compact``, the release 1.2 function at
1.0 GHz in a die of 213.30 x 106.65 um (22,748.4 um2, 0.80 of release 1.1's),
with release 1.1's ports, edges, pin order and port budgets. Its RTL and
bench are the patched copy that make writes for the ECO of release 1.2, its
constraints the locked ones, and its design description is generated from
the patched one with the derivative's flow settings. Releases 1.1, 1.2 and
1.3 are rebuilt beside it from the same locked sources.

Runs
----

======================  ========  =====================================================================
Run                     Commit    Verdict lines
======================  ========  =====================================================================
record, ``--record``    1976ed4   ``SIGNOFF PASS vrf: 28 passed; not applicable: frozen, antenna,
                                  rebuilt, levels, faults, record``

                                  ``SIGNOFF OPEN vrf_pivot_eco (not signed off): 28 passed; open: equiv;
                                  not applicable: antenna, rebuilt, levels, faults, record``

                                  ``SIGNOFF PASS vrf_1100: 29 passed; not applicable: antenna, rebuilt,
                                  levels, faults, record``

                                  ``SIGNOFF PASS vrf_compact: 29 passed; not applicable: antenna,
                                  rebuilt, levels, faults, record``
release, ``--release``  d58ecbb   ``SIGNOFF PASS vrf: 29 passed; not applicable: frozen, antenna,
                                  rebuilt, levels, faults``

                                  ``SIGNOFF FAIL vrf_pivot_eco (not signed off): 29 passed; failed:
                                  equiv; not applicable: antenna, rebuilt, levels, faults``

                                  ``SIGNOFF PASS vrf_1100: 30 passed; not applicable: antenna, rebuilt,
                                  levels, faults``

                                  ``SIGNOFF PASS vrf_compact: 30 passed; not applicable: antenna,
                                  rebuilt, levels, faults``
======================  ========  =====================================================================

Release 1.4 is commit d58ecbb, and the derivative is signed off. The record
run gave the derivative's figures that ``runs/signoff.csv`` holds for
sign-off's record check. Those of vrf, vrf_pivot_eco and vrf_1100 came out
unchanged, so releases 1.1, 1.2 and 1.3 rebuild as released. vrf_pivot_eco
stays open on release 1.2's equivalence row alone. The whole ``make signoff``
took 92 minutes at 8 threads and exited 0, every project check passing on the
four layouts and the ECO's margins too (``check_eco_margins: PASS``). The
release run gave the same figures, within the record's for all four designs
(sign-off's record check, 25 of 25 items for each). A release run admits no
open item, so release 1.2's equivalence row fails vrf_pivot_eco there, as in
releases 1.2 and 1.3, and the derivative is judged by its own verdict. That
run took 88 minutes, kept going after vrf_pivot_eco's failure, passed every
project check and the ECO's margins, and make exited 2 on that row alone.
``make check-cases`` at the same commit had all 15 bad-input cases fail as
expected, the three new ones included.

Sign-off's checks of the derivative in the record run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  crossings    4 of 4 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  frozen       2 of 2 items passed, 129 s
   PASS  parasitics   3 of 3 items passed, 163 s
   PASS  electrical   13 of 13 items passed, 164 s
   PASS  slack        42 of 42 items passed, 167 s
   PASS  corners      11 of 11 items passed, 170 s
   PASS  lvs          7 of 7 items passed, 226 s
   PASS  constrained  19 of 19 items passed, 457 s
   PASS  exceptions   3 of 3 items passed, 457 s
   PASS  clocks       16 of 16 items passed, 457 s
   PASS  sdc          21 of 21 items passed, 457 s
   PASS  routing      6 of 6 items passed, 630 s
   PASS  bench        15 of 15 items passed, 632 s
   PASS  coverage     3 of 3 items passed, 666 s
   PASS  macros       19 of 19 items passed, 698 s
   PASS  gatesim      22 of 22 items passed, 735 s
   PASS  power        4 of 4 items passed, 756 s
   PASS  drc          3 of 3 items passed, 786 s
   PASS  ir           2 of 2 items passed, 821 s
   PASS  mutants      2 of 2 items passed, 876 s
   PASS  rtl          7 of 7 items passed, 878 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vrf_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs were made with ``make signoff`` in fresh clones next to the other
checkouts, with ``build`` linked to an empty folder, so that the lock check
applied. ``make signoff`` rebuilds the four designs, runs every project
check on the four layouts, the four sign-off configurations and the ECO's
margins against release 1.1, each even after another has failed, and fails
at the end if any did. The derivative's own checks in the record run:

.. code-block:: text

   check_slvt_share: PASS, SLVT 0 of 60651 cells is 0.0%, limit 25%
   PASS: setup slack of the loop at slow is 103.8 ps
   PASS: hold slack of the loop at slow is 111.9 ps
   PASS: hold slack of the loop at fast is 49.9 ps
   SHIFT DONE, 716 cycles, 0 chains failed
   memory clock-pin power 13.37 mW, limit 16.98 mW (0.45 x 37.73 mW)
   PASS: utilization at placement start 67.22% is 67.2 +- 0.5% (with taps 67.70%)
   PASS: die 213.300 x 106.650 um is 213.300 x 106.650 um
   PASS: every one of 224244 supply pins on VDD or VSS (0 are not: )
   check_lef_match: PASS

The 16 scan chains of the derivative hold 652 flops each in chains 0 to 13,
640 in chain 14 (all clk) and 112 aclk flops in chain 15, 9,880 in all.

Before and after
----------------

Release 1.1 against the derivative, both at 1.0 GHz, from the record run of
release 1.4 (commit 1976ed4), which rebuilds release 1.1 unchanged. Release
1.2 differs from release 1.1 only where its column says so. Slack is
sign-off's unless the loop check gives it.

==================================  ======================  ======================  ======================
Figure                              Release 1.1             Release 1.2             vrf_compact
==================================  ======================  ======================  ======================
Die                                 238.68 x 119.34 um,                             213.30 x 106.65 um,
                                    28,484.1 um2                                    22,748.4 um2
Core                                234.36 x 115.02 um,                             208.98 x 102.33 um,
                                    26,956.1 um2                                    21,384.9 um2
Utilization at placement start      53.86%                                          67.22%
Utilization, final (cells and       56.99%                                          71.07%
macros over the core)
Density on the free rows, start     45.3%                                           64.0%
and end                                                                             and 69.6%
Cell area, final                    9,329 um2               9,342 um2               9,176 um2
Cells after synthesis               55,223                  55,413                  52,810
Cells, final (no taps or fill)      63,411                  63,527                  60,651
Wire length                         417,365 um                                      408,097 um
Setup at SS (func)                  +59.6 ps                +55.6 ps                +51.3 ps
Hold at SS, at FF (func)            +23.8, +7.9 ps          +8.2 ps at FF           +39.9, +14.1 ps
Hold at FF (shift)                  +7.9 ps                                         +14.1 ps
Loop setup at SS                    +118.9 ps                                       +103.8 ps
Loop hold at SS, at FF              +98.9, +44.3 ps                                 +111.9, +49.9 ps
SLVT share                          0%                      0%                      0%
Power in the workload window        56.87 mW                56.88 mW                57.06 mW
Drop, VDD and VSS                   1.48%, 1.48%                                    1.48%, 1.72%
Drop map's peak, VDD                vertex memory                                   vertex memory
                                    (198.3, 48.6 um)                                (180.6, 42.1 um)
Drop map's peak, VSS                sum bank 1                                      vertex memory
                                    (97.8, 72.2 um)                                 (180.6, 42.1 um)
Clock skew (clk, SS), port          13.3 ps, 4.7 ps                                 14.6 ps, 7.8 ps
registers
Clock latency (clk, SS, mean)       295 ps                                          284 ps
Memory clock-pin slew, SS and FF    77.7 ps, 34.6 ps                                77.6 ps, 34.7 ps
Global-route overflow               0                                               0
Router violations                   0                                               0
==================================  ======================  ======================  ======================

The five worst setup paths at SS, by sign-off (release 1.1's from the run
record of release 1.3):

=======  ======================================================================  ==========
Level    Path                                                                    Slack
=======  ======================================================================  ==========
1.1      ``lane[0].u_lane.y_operand[8]`` to ``lane[0].u_lane.y_product[30]``     +59.6 ps
1.1      ``lane[1].u_lane.z_operand[4]`` to ``lane[1].u_lane.z_product[33]``     +60.3 ps
1.1      ``lane[1].u_lane.z_operand[4]`` to ``lane[1].u_lane.z_product[27]``     +61.2 ps
1.1      ``refit[1].u_refit.b_factor[1]`` to ``refit[1].u_refit.b_product[13]``  +62.0 ps
1.1      ``lane[0].u_lane.z_operand[1]`` to ``lane[0].u_lane.z_product[16]``     +63.7 ps
compact  ``lane[0].u_lane.z_operand[12]`` to ``lane[0].u_lane.z_product[28]``    +51.3 ps
compact  ``lane[1].u_lane.z_operand[3]`` to ``lane[1].u_lane.z_product[27]``     +58.6 ps
compact  ``u_solver.b_operand[19]`` to ``u_solver.b_high[23]``                   +61.3 ps
compact  ``lane[0].u_lane.y_operand[6]`` to ``lane[0].u_lane.y_product[35]``     +63.3 ps
compact  ``lane[0].u_lane.y_operand[11]`` to ``lane[0].u_lane.y_product[30]``    +63.5 ps
=======  ======================================================================  ==========

The lane multipliers stay the worst paths, and the solver's operand
multiplier joins them. The fail decisions of the release 1.2 function have
room: ``failed_d0`` +254.0 ps, ``failed_d1`` +80.0 ps, ``failed_d2`` +85.7 ps.
These come from a session of ``scripts/layout_timing.tcl`` (the loop check's
set-up) on the derivative's final DEF with the func constraints and sign-off's
parasitics at SS, and ``report_checks`` on the five worst clk endpoints and
the D pins of the three fail registers. The worst path equals sign-off's
setup slack.

Power is 0.18 mW over release 1.2's, within the goal of 58.0 mW. The
memories take 37.4 mW in both. The derivative has 2,876 fewer cells than
release 1.2, 1,948 hold buffers against 3,732, and 2.2% less wire, but its
clock tree draws 3.67 mW against 3.45 mW, so the logic comes to 19.6 mW.

Floorplan choices and settings that changed
-------------------------------------------

The derivative's settings are ``vrf_compact/config.mk``, which reads release
1.1's ``flow/config.mk`` first, and its make call in ``Makefile.compact``.
Grid, memory clock gates, scan (16 chains), clock-tree plan, repair margins
and routing are release 1.1's. ``runs/compact_layout.rst`` gives the runs
behind each choice.

- Outline of 379 rows (``OUTLINE_CORE_ROWS``), the largest 2:1 outline with
  release 1.1's margin under the area goal.
- Macro positions from a width budget (``MACRO_CHANNEL_X`` = 91.19 um,
  ``MACRO_EAST_X`` = 181.49 um), since release 1.1's fractions of the core
  width would overlap event buffer 0 with sum banks 2 and 3. The density map
  of the first placement showed no column much emptier than the others, so
  the budget was kept.
- Pins in release 1.1's edge order (``flow/pins_ordered.tcl``), the track pins
  moved 6.4 um down into the 12.3 um window between the west tables.
- Target density 0.76 (release 1.1: 0.60), above the final 69.6% of the free
  rows.
- Rows 2.16 um short of each macro's south and north edges
  (``MACRO_ROWS_HALO_Y``, release 1.1: 1.08 um). Nine changes on the
  default-effort netlist left one to eleven tracks of overflow at the corners
  of the west bank column. This one, with the highest-effort netlist, left
  none.
- Synthesis at the highest effort: 1.0% less cell area than the default
  effort, +18.7 against +12.4 ps at placement, 2.6% less wire. The start is
  then 67.2%, and the specification and the floorplan check hold 67.2% +-
  0.5% in place of the plan's estimate of 68.2%, which was taken from the
  speed grade's netlist at 909 ps.
- SLVT stays barred by release 1.1's dont-use list. The layout met setup
  without it, so no path needed it and its share is 0%.
- Bump points: 15 a rail at release 1.1's places inside the die.

The routed layout met every target, so the flow's ECO stage on the routed
database made no edit.

What was not checked
--------------------

- Power, drop and the timing of paths through the memories rest on the
  memories' typical-only views and are estimates, as in release 1.1.
- The derivative's views were written and its LEF compared with release
  1.1's in edge order, but no chip-level run with the derivative's views was
  made, and the chip's wires to the moved pins were not timed.
- The derivative's bench is release 1.2's. No bench was written for it.
- Release 1.2's open items hold for the derivative's function too: the
  exact cycle of a PIVOT_MIN write against an event's first word, and
  thresholds from n = 22 up.
- Release 1.2 stays not signed off: sign-off's equivalence check of the ECO,
  run alone again with sign-off 1.6d in this release, left the same 20
  registers undecided after 635 s.
