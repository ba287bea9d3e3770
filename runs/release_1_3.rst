Release 1.3: the 1.1 GHz speed grade
====================================

Release 1.3 adds the level ``vrf_1100``, a second implementation of the
release 1.2 function closed at 1.1 GHz (clk 909 ps, aclk 1,818 ps) in
release 1.1's outline, with release 1.1's pins, pin order and port budgets.
Its RTL and bench are the patched copy that make writes for the ECO of
release 1.2, and its design description is generated from that copy with
the grade's clocks and ``+period_ns=0.909`` on every bench run. Releases 1.1
and 1.2 are rebuilt beside it from the same locked sources.

Runs
----

======================  ========  =====================================================================
Run                     Commit    Verdict lines
======================  ========  =====================================================================
record, ``--record``    cccf34c   ``SIGNOFF PASS vrf: 28 passed; not applicable: frozen, antenna,
                                  rebuilt, levels, faults, record``

                                  ``SIGNOFF OPEN vrf_pivot_eco (not signed off): 28 passed; open: equiv;
                                  not applicable: antenna, rebuilt, levels, faults, record``

                                  ``SIGNOFF PASS vrf_1100: 29 passed; not applicable: antenna, rebuilt,
                                  levels, faults, record``
release, ``--release``  035fbb6   ``SIGNOFF PASS vrf: 29 passed; not applicable: frozen, antenna,
                                  rebuilt, levels, faults``

                                  ``SIGNOFF FAIL vrf_pivot_eco (not signed off): 29 passed; failed:
                                  equiv; not applicable: antenna, rebuilt, levels, faults``

                                  ``SIGNOFF PASS vrf_1100: 30 passed; not applicable: antenna, rebuilt,
                                  levels, faults``
======================  ========  =====================================================================

Release 1.3 is commit 035fbb6, and the grade is signed off. The record run
gave the grade's figures that ``runs/signoff.csv`` holds for sign-off's
record check; those of vrf and vrf_pivot_eco were unchanged. The release run
gave the same figures, within the record's for all three designs (sign-off's
record check, 25 of 25 items for each). A release run admits no open item,
so release 1.2's equivalence row in ``signoff/pending`` fails vrf_pivot_eco
there, where the record run had it open, as in release 1.2; the grade is
judged by its own verdict. The whole ``make signoff`` took 62 minutes for the
record and 64 for the release, at 8 threads, and kept running after
vrf_pivot_eco's failure to sign off the grade, so the target exits 1 on that
row alone.

Sign-off's checks of the grade in the release run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  frozen       4 of 4 items passed, 103 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  crossings    4 of 4 items passed, 154 s
   PASS  parasitics   3 of 3 items passed, 157 s
   PASS  electrical   13 of 13 items passed, 157 s
   PASS  slack        42 of 42 items passed, 162 s
   PASS  corners      11 of 11 items passed, 164 s
   PASS  lvs          7 of 7 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 450 s
   PASS  bench        15 of 15 items passed, 502 s
   PASS  exceptions   3 of 3 items passed, 524 s
   PASS  clocks       16 of 16 items passed, 524 s
   PASS  constrained  19 of 19 items passed, 524 s
   PASS  sdc          21 of 21 items passed, 524 s
   PASS  macros       19 of 19 items passed, 570 s
   PASS  power        4 of 4 items passed, 627 s
   PASS  routing      6 of 6 items passed, 637 s
   PASS  gatesim      22 of 22 items passed, 700 s
   PASS  ir           2 of 2 items passed, 755 s
   PASS  drc          3 of 3 items passed, 780 s
   PASS  mutants      2 of 2 items passed, 850 s
   PASS  rtl          7 of 7 items passed, 930 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS vrf_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs were made with ``make signoff`` in fresh clones next to the other
checkouts, with ``build`` linked to an empty folder, so that the lock check
applied. ``make signoff`` rebuilds the three designs, runs every project
check on the three layouts, the three sign-off configurations and the ECO's
margins against release 1.1, each even after another has failed, and fails
at the end if any did. Every project check passed in both runs, and so did
the ECO's margins (``check_eco_margins: PASS``). The grade's own checks:

.. code-block:: text

   check_slvt_share: PASS, SLVT 7092 of 61389 cells is 11.6%, limit 25%
   PASS: setup slack of the loop at slow is 122.4 ps
   PASS: hold slack of the loop at slow is 89.4 ps
   PASS: hold slack of the loop at fast is 41.3 ps
   SHIFT DONE, 716 cycles, 0 chains failed
   memory clock-pin power 14.69 mW, limit 18.68 mW (0.45 x 41.5 mW)
   PASS: utilization at placement start 54.13% is 54 +- 0.5% (with taps 54.55%)
   check_lef_match: PASS

Before and after
----------------

Release 1.1 at 1.0 GHz against the grade at 1.1 GHz, from the record run of
each (release 1.1: commit cccf34c, which rebuilds it unchanged; the grade:
commit cccf34c). Slack is sign-off's unless the loop check gives it.

==================================  ======================  ======================
Figure                              Release 1.1, 1.0 GHz    vrf_1100, 1.1 GHz
==================================  ======================  ======================
Period                              1,000 ps                909 ps
Setup at SS (func)                  +59.6 ps                +48.4 ps
Hold at SS, at FF (func)            +23.8, +7.9 ps          +34.0, +11.4 ps
Hold at FF (shift)                  +7.9 ps                 +9.8 ps
Loop setup at SS                    +118.9 ps               +122.4 ps
Loop hold at SS, at FF              +98.9, +44.3 ps         +89.4, +41.3 ps
SLVT share                          0%                      11.6%
Cells after synthesis               55,223                  55,055
Cells, final (no taps or fill)      63,411                  61,389
Cell area, final                    9,329 um2               9,213 um2
Utilization at placement start      53.9%                   54.1%
Utilization, final                  56.99%                  56.56%
Power in the workload window        56.9 mW                 63.4 mW
Drop in the window, VDD and VSS     1.48%, 1.48%            1.65%, 1.62%
Clock skew, port registers          13.3 ps, 5.3 ps         15.1 ps, 8.6 ps
Clock latency                       309 ps                  338 ps
Memory clock-pin slew, SS and FF    77.7 ps, 34.6 ps        77.5 ps, 34.6 ps
==================================  ======================  ======================

The five worst setup paths at SS, by sign-off:

=====  ======================================================================  ==========
Grade  Path                                                                    Slack
=====  ======================================================================  ==========
1.1    ``lane[0].u_lane.y_operand[8]`` to ``lane[0].u_lane.y_product[30]``     +59.6 ps
1.1    ``lane[1].u_lane.z_operand[4]`` to ``lane[1].u_lane.z_product[33]``     +60.3 ps
1.1    ``lane[1].u_lane.z_operand[4]`` to ``lane[1].u_lane.z_product[27]``     +61.2 ps
1.1    ``refit[1].u_refit.b_factor[1]`` to ``refit[1].u_refit.b_product[13]``  +62.0 ps
1.1    ``lane[0].u_lane.z_operand[1]`` to ``lane[0].u_lane.z_product[16]``     +63.7 ps
1100   ``res_ready`` to ``u_output.stored[3]``                                 +48.4 ps
1100   ``lane[0].u_lane.z_operand[1]`` to ``lane[0].u_lane.z_product[22]``     +50.7 ps
1100   ``res_ready`` to ``u_output.stored[2]``                                 +51.9 ps
1100   ``lane[0].u_lane.c_factor[1]`` to ``lane[0].u_lane.c_product[18]``      +52.5 ps
1100   ``lane[0].u_lane.z_operand[1]`` to ``lane[0].u_lane.z_product[29]``     +53.2 ps
=====  ======================================================================  ==========

The lane and refit multipliers stay the worst register paths. In the grade
the result input ``res_ready``, whose budget keeps its 500 ps outside and so
has 409 ps inside, joins them. The three fail decisions of the release 1.2
function, which review case R39 counts among the cones to work, have room at
909 ps. These figures come from a session of ``scripts/layout_timing.tcl``
(the loop check's set-up) on each DEF of the grade with its func constraints
at the slow corner, followed by ``report_checks`` on the six worst clk
endpoints and on the D pins of the three fail registers:

==================  =======================  =======================
Endpoint            Placed (ideal clocks)    Final (extracted)
==================  =======================  =======================
worst register      +9.9 ps (lane 1 y)       +50.7 ps (lane 0 z)
``failed_d0``       +220.4 ps                +188.8 ps
``failed_d1``       +66.9 ps                 +81.6 ps
``failed_d2``       +67.4 ps                 +80.2 ps
==================  =======================  =======================

Flow settings that changed
--------------------------

The grade's settings are ``vrf_1100/config.mk``, which reads release 1.1's
``flow/config.mk`` first, and its make call in ``Makefile.grade``. Floorplan,
grid, macro placement, memory clock gates, scan (16 chains), clock-tree plan,
repair margins and routing are release 1.1's.

- Constraints: the grade's own func, shift and layout constraints at 909 ps.
  The scan_in bound in func is 909 ps, the layout's loop bound 854 ps (55 ps
  under the period, as at 1.0 GHz), the reset bound stays 300 ps, and the
  port budgets, drivers, loads, uncertainty and derates are release 1.1's
  shared files. The shift mode is release 1.1's.
- Synthesis at the highest effort. At the default effort the cells grew 4.2%
  and would have started placement near 55.1%; the highest effort grew them
  0.5% and started at 54.1% (``runs/grade_layout.rst``).
- SLVT allowed in repair (release 1.1 bars it). It takes 11.6% of the cells,
  13% to 15% of the solver, the lanes, the refit lanes and the repair
  buffers, and 4.2% of the accumulator.
- Pins placed from the placed release 1.1 layout, since the pin placer had
  put 278 of the 321 signal pins elsewhere in the first grade layout.

The routed layout met every target, so the flow's ECO stage on the routed
database made no edit, as in release 1.1.

What was not checked
--------------------

- Power, drop and the timing of paths through the memories rest on the
  memories' typical-only views and are estimates, as in release 1.1.
- The grade's views were written and the LEF compared with release 1.1's,
  but no chip-level run with the grade's views was made.
- The bench is cycle-based, so at 909 ps it repeats the release 1.2 runs;
  only its timed limits scale with the period.
- Release 1.2's open items hold for the grade's function too: the exact
  cycle of a PIVOT_MIN write against an event's first word, and thresholds
  from n = 22 up.
- Release 1.2 stays not signed off: sign-off's equivalence check of the ECO,
  run alone again with sign-off 1.6d in this release, left the same 20
  registers undecided after 636 s.
