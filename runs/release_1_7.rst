Release 1.7: the three-lane derivative vrf_lanes3
=================================================

Release 1.7 adds the level ``vrf_lanes3``: the twice-patched function of
release 1.5 at three lanes and 1.0 GHz, in an outline of its own of 254.34
x 127.17 um sized for a start of 54%, with release 1.1's pins in edge order.
``rtl/``, ``constraints/``, ``tb/`` and ``eco/`` are unchanged, and the six
released levels rebuild beside it with their figures. CI gains the level
and gives the early check of the three levels that it does not place a
floorplan after the scan swap. The floorplan and layout runs are in
``runs/lanes3_layout.rst``.

Runs
----

======================  ========  =====================================================================
Run                     Commit    Verdict lines
======================  ========  =====================================================================
record, ``--record``    ab6db19   ``SIGNOFF PASS vrf: 28 passed; not applicable: frozen, antenna,
                                  rebuilt, levels, faults, record``

                                  ``SIGNOFF OPEN vrf_pivot_eco (not signed off): 28 passed; open: equiv;
                                  not applicable: antenna, rebuilt, levels, faults, record``

                                  ``SIGNOFF PASS vrf_1100: 29 passed; not applicable: antenna, rebuilt,
                                  levels, faults, record``

                                  ``SIGNOFF PASS vrf_compact: 29 passed; not applicable: antenna,
                                  rebuilt, levels, faults, record``

                                  ``SIGNOFF PASS vrf_spare: 29 passed; not applicable: antenna,
                                  rebuilt, levels, faults, record``

                                  ``SIGNOFF PASS vrf_metal_eco: 29 passed; not applicable: antenna,
                                  rebuilt, levels, faults, record``

                                  ``SIGNOFF PASS vrf_lanes3: 29 passed; not applicable: antenna,
                                  rebuilt, levels, faults, record``
release, ``--release``  951cedb   ``SIGNOFF PASS vrf: 29 passed; not applicable: frozen, antenna,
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

                                  ``SIGNOFF PASS vrf_lanes3: 30 passed; not applicable: antenna,
                                  rebuilt, levels, faults``
======================  ========  =====================================================================

The record run was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3
SIGNOFF_THREADS=5`` in a fresh clone of commit ab6db19 with its build
folder linked to an empty folder. It took 8,071 s and make exited 2 on one
project check: the level's memory clock check, then at release 1.1's bar of
0.45 of the baseline, read 17.93 mW against 16.98 mW with every pin pulsing
exactly in its access cycles. Commit 7f854fe gives the level the bar of the
same clock-pin energy per event, 0.599 (specification, section Three-lane
derivative vrf_lanes3). Every other project check passed on all seven
layouts, and ``check_eco_margins`` passed. The run wrote 23 rows for
vrf_lanes3 to ``runs/signoff.csv`` and left the other six levels' rows
unchanged (commit 951cedb).

The release run was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3
SIGNOFF_THREADS=5`` in a fresh clone of commit 951cedb with its build folder
linked to an empty folder. It took 7,844 s, and make exited 2
on vrf_pivot_eco's equivalence row, release 1.2's tool row, which a release
run does not admit as open (undecided after 864 s, the same 20 registers).
Sign-off's lock check and its record check passed on all seven designs, the
record check with 25 of 25 figures within 2% of ``runs/signoff.csv``. Every
project check passed on all seven layouts, the level's memory clock check
at its bar (17.93 mW against 22.60 mW), and ``check_eco_margins`` passed.

vrf_lanes3
----------

Sign-off's check lines for the level in the release run
(``build/signoff/vrf_lanes3.log``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  frozen       2 of 2 items passed, 150 s
   PASS  lvs          7 of 7 items passed, 210 s
   PASS  crossings    4 of 4 items passed, 370 s
   PASS  equiv        6 of 6 items passed, 374 s
   PASS  parasitics   3 of 3 items passed, 541 s
   PASS  electrical   13 of 13 items passed, 542 s
   PASS  slack        42 of 42 items passed, 542 s
   PASS  corners      11 of 11 items passed, 542 s
   PASS  rtl          7 of 7 items passed, 816 s
   PASS  coverage     3 of 3 items passed, 1160 s
   PASS  clocks       16 of 16 items passed, 1319 s
   PASS  constrained  19 of 19 items passed, 1319 s
   PASS  exceptions   3 of 3 items passed, 1319 s
   PASS  sdc          21 of 21 items passed, 1319 s
   PASS  macros       19 of 19 items passed, 1352 s
   PASS  routing      6 of 6 items passed, 1576 s
   PASS  bench        16 of 16 items passed, 1617 s
   PASS  power        4 of 4 items passed, 1673 s
   PASS  gatesim      24 of 24 items passed, 1741 s
   PASS  ir           2 of 2 items passed, 1795 s
   PASS  drc          3 of 3 items passed, 1912 s
   PASS  mutants      2 of 2 items passed, 2028 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS vrf_lanes3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures of the record run, sign-off's unless noted; the release run's
record check found every recorded figure within 2%:

================================  ==============================  ============================================
Figure                            Bar                             vrf_lanes3
================================  ==============================  ============================================
Cells after synthesis             138,000 (limits)                68,833 (sign-off's count; 68,843 in the
                                                                  synthesis report)
Die                               at most 32,344.5 um2            254.34 x 127.17 um, 32,344.4 um2
Start utilization                 54% +- 0.5% (floorplan check)   53.99% (54.40% with taps)
Placed cells, cell area           -                               76,032, 11,372.5 um2 (56.7% with macros)
Setup at SS, worst of func and    0                               +53.0 ps (func)
shift
Hold, worst                       0                               +2.6 ps (shift, FF); func +13.4 ps at FF,
                                                                  +32.9 ps at SS
SLVT share                        at most 25%                     0% (0 of 76,032)
Power, workload window at TT      at most 78.0 mW                 66.09 mW
Static drop                       at most 3% each rail            1.69% VDD, 1.75% VSS
Pass one, pass two                at least 0.75 tracks a cycle    0.75, 0.75
Event period                      at most 600 cycles              517 cycles
Loop slack (project check)        reported                        setup +107.2 ps at SS, hold +102.2 ps at SS
                                                                  and +46.1 ps at FF
Port register skew, clk           within 50 ps of the mean        9.3 ps at SS
Clock-path slew                   at most 60 ps                   31.8 ps at TT
DRC, LVS                          clean                           0 beyond the stock markers, clean
Mutants                           85% of 30, 70% of 20            27 of 30, 19 of 20
Coverage                          90% of lines and branches       99.9%, 98.6%
================================  ==============================  ============================================

The one-vertex run passes on the final netlist from three random starts and
from all ones, with 0.7500 tracks a cycle in both passes and all 1,135
result words equal to the model's (sign-off's gate-level check, run
``test=one_vertex,seed=2``).

The thinnest margin is hold in shift at FF, +2.6 ps, on a scan hop, where
the flow's own report read +3.5 ps for all hold paths at FF. The flow
repairs hold to 15 ps at both corners in func, and its ECO stage on the
routed database found nothing to repair. The working tree's build of the
same settings read +12.6 ps there (``runs/lanes3_layout.rst``), because its
release 1.1 layout, from which the level takes its pin positions, differed
from a clean build's at 281 pins.

Power against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power groups in the workload window at TT, release 1.2
(``vrf_pivot_eco``) and vrf_lanes3 from the same record run. The memories'
clock pins are the Liberty part of the memories' internal power
(``scripts/power_by_unit.py`` on sign-off's instance table), and the
access power is the limits' 3 mW for each 256-word memory and 1.5 mW for
each smaller one, which sign-off adds at the same figure at any rate.

=================================  ==============  ==============
Group (mW)                         Release 1.2     vrf_lanes3
=================================  ==============  ==============
memories' clock pins               13.44           17.99
memory accesses (limits)           22.50           22.50
memories, leakage and the rest     1.49            1.53
clock tree                         3.45            3.84
registers                          8.13            9.88
combinational                      7.87            10.36
total                              56.88           66.09
leakage, in the groups above       1.32            1.33
event period                       688 cycles      517 cycles
energy per event (power x period)  39.1 nJ         34.2 nJ
=================================  ==============  ==============

The memories' clock pins and the combinational logic do the same work per
event in 517 cycles in place of 688, so they rise by about the ratio of the
periods, 1.33 (1.34 and 1.32). The registers rise by 1.22, about their
count (11,785 flops against 9,898), since most of their power is the clock
at their pins in every cycle. The access power is a fixed figure, not an energy per
access, so it takes a smaller share of each event at three lanes, and the
energy per event falls to 34.2 nJ against the goal's 40.3 nJ (39.1 nJ plus
3%). The window holds eight events in 4,533 ns, 299.6 nJ in all.

Drop at the east edge
~~~~~~~~~~~~~~~~~~~~~

The drop by column of the die (``scripts/drop_by_region.py``), worst pin:

==================  ==============  ==============
Column (um)         VDD             VSS
==================  ==============  ==============
80 to 160           11.3 mV, 1.62%  12.3 mV, 1.75%
200 to 217.16       11.8 mV, 1.69%  12.0 mV, 1.71%
217.16 to 234.34    5.0 mV, 0.71%   5.6 mV, 0.80%
234.34 to 254.34    4.6 mV, 0.66%   4.3 mV, 0.61%
==================  ==============  ==============

The peaks stand at the vertex memory (VDD, 204.5, 55.1 um) and sum bank 3
(VSS, 129.4, 76.6 um), as in the earlier levels. The east strip beyond the
last VDD column reads under half of them.

CI
--

``.ci/run`` in a fresh clone with an empty HOME passed all 35 steps of
``make ci`` at commit 59b34c4 in 700 s, with the record run's last sign-off
beside it, and at commit 4dbdf11 (records only after the release commit) in
650 s, with the release run's project checks beside it at four threads. The
longest group is the twice-patched bench with mutants (650 s). The new
steps took, in the second run:

====================================  ======  =======
Step                                  Time    Threads
====================================  ======  =======
lanes3-synth, lanes3-place            94 s    2
lanes3-check-floorplan                25 s    1
lanes3-equiv                          33 s    8
lanes3-early                          328 s   2
eco-floorplan, eco-early              371 s   1
compact-floorplan, compact-early      376 s   1
metal-floorplan, metal-early          383 s   1
====================================  ======  =======

On the floorplans sign-off's early check passed its five groups on all
three levels, the exceptions group included. Its note names the three scan
exceptions whose paths come only with the stitched chains, which an early
run allows, and says that nothing fails under the old pending rows, so the
three ``early/...:exceptions:paths`` rows of release 1.6 are gone from
``signoff/pending``.

Not checked
-----------

- The record run's memory clock check of vrf_lanes3 ran at release 1.1's
  bar and failed, as above. The release run ran the level's bar.
- The first drop map was read on the first routed layout, since sign-off's
  drop check needs extracted wires (``runs/lanes3_layout.rst``).
- The memories have typical-only views, so power, drop and the paths
  through the memories are estimates, and no chip-level run was made with
  the level's views.
