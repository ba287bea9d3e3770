Release 1.2: PIVOT_MIN as a functional ECO
===========================================

Release 1.2 adds the pivot threshold register PIVOT_MIN (0x0024, reset 8)
to the signed-off release 1.1 layout as a functional ECO. The frozen
design's RTL, constraints, bench and flow stay as they were, and ``make``
rebuilds the release 1.1 routed database, which is the ECO's start. The RTL,
model and bench change is ``eco/pivot_min.patch``, which make applies to a
copy under ``build/eco/src``.

Runs
----

======================  ========  =====================================================================
Run                     Commit    Verdict lines
======================  ========  =====================================================================
record, ``--record``    4e856ec   ``SIGNOFF PASS vrf: 28 passed; not applicable: frozen, antenna,
                                  rebuilt, levels, faults, record``

                                  ``SIGNOFF OPEN vrf_pivot_eco (not signed off): 28 passed; open: equiv;
                                  not applicable: antenna, rebuilt, levels, faults, record``
release, ``--release``  f3ac219   ``SIGNOFF PASS vrf: 29 passed; not applicable: frozen, antenna,
                                  rebuilt, levels, faults``

                                  ``SIGNOFF FAIL vrf_pivot_eco (not signed off): 29 passed; failed:
                                  equiv; not applicable: antenna, rebuilt, levels, faults``
======================  ========  =====================================================================

Release 1.2 is commit f3ac219. In both runs every project check passed on
both layouts, and so did the ECO's margins against release 1.1
(``check_eco_margins: PASS``), and the figures of the release run lie
within the record's (sign-off's record check, 25 of 25 items for each
design). A release run admits no open item, so the ECO's equivalence row in
``signoff/pending`` fails it there, where the record run had it open. The
whole ``make signoff`` took 47 minutes for the record and 46 for the
release, at 8 threads.

Both runs were made with ``make signoff`` in fresh clones next to the other
checkouts, with ``build`` linked to an empty folder, so that the lock check
applied. ``make signoff`` rebuilds both designs, runs every project check on
both layouts, both sign-off configurations and the ECO's margins against
release 1.1.

How the ECO was made
--------------------

- The release 1.1 and the patched synthesized netlists are cut at their
  registers and compared pin by pin. 9 register pins differ
  (``u_regs.response_error``, ``u_regs.response_data[4:0]`` and
  ``u_solver.failed_d0``, ``failed_d1`` and ``failed_d2``), 5 flops are new
  (``u_regs.pivot_min[4:0]``), and every other pin is proved equal. The ECO
  script stops if what it patches differs from that list.
- The selection finds every net by query on the start database: the QN and D
  nets of named registers, the clk reset at the synchronizer, and the
  unnamed ``c_reduced`` bits as the net nearest to the D pins of
  ``pivot_d1[k]``, ``pivot_d2[k]`` and ``y1[k]`` that all three cones hold,
  with its polarity from the unateness of the gates on the way (bits 23 and
  24 hold the complement). D0's term reads the D nets of ``pivot_d0``.
- The new logic (``eco/pivot_min_eco.sv``) keeps the old D nets: each fail
  decision becomes the old one ORed with the masked term under its enable,
  and the response registers take the new value only for an access to
  0x0024 in the execute cycle. It is synthesized alone against the arrival
  time of each input net on the start layout (87 cells).
- A dry run counts the change (92 cells, 87 touched and 97 new nets) and
  gives the goals, fixed in ``signoff/vrf_pivot_eco.toml`` before the ECO
  runs (cells_added at most 159, cells_removed at most 0, nets_rerouted at
  most 355).
- The ECO removes the fillers, places the five flops beside the
  ``command_data`` flops that feed them on those flops' clock leaves, places
  each logic cell by the pins of its late nets, legalizes with every start
  cell locked, routes the touched nets globally, repairs with start cells
  and untouched nets don't-touch (24 buffers and resizes of new cells), routes
  in detail, puts back the 80,066 start fillers that no new cell overlaps,
  fills the rest and joins the supplies. The flow's final stage then writes
  the GDS, and the views follow as for release 1.1.

First tries, before the committed ECO:

- The logic mapped for area with one fixed input delay reached +34.7 ps of
  setup at SS in the flow's final report (release 1.1: +50.1 ps), and the
  repair had used SLVT cells, since the ECO session did not read the flow's
  dont-use list.
- With the arrival times of the start layout, the clock insertion was first
  read at the falling edge (815 ps), which gave the mapping a wrong budget
  for every port and +26.0 ps. Read at the rising edge and mapped for speed
  (``-effort max -goal speed``), the logic gave +45.8 ps.
- Sign-off's structure check then found the new flops' D pins undriven, and
  its equivalence check left 20 lane multiplier registers undecided against
  a fresh synthesis of the patched RTL. The flops are connected now, and the
  patched RTL is synthesized with release 1.1's operator forms.

Frozen layout
-------------

Sign-off's frozen check keeps ports, pins, pin order, outline, placement and
the clock tree against the rebuilt release 1.1 DEF. The except list has one
entry, ``u_regs.pivot_min*``, the five new flops on the clock tree.

===================================  =====  ==================================================
Figure (sign-off's frozen check)     Value  Goal from the dry run
===================================  =====  ==================================================
cells_added                          116    at most 159 (92 of the change, 24 of repair)
cells_removed                        0      at most 0
cells_resized                        0      none set; no start cell is resized
cells_moved                          0      none set; no start cell moves
nets_rerouted                        269    at most 355 (87 touched and 97 new nets by the dry run)
except list                          1      ``u_regs.pivot_min*``, the five new flops
===================================  =====  ==================================================

Against release 1.1
-------------------

From sign-off's reports of the record run (both designs), the project's
loop and ECO checks in the same run, and its scan shift simulation.

========================================  ===============  ===============
Figure                                    Release 1.1      Release 1.2
========================================  ===============  ===============
Setup at SS (func)                        +59.6 ps         +55.6 ps
Setup at SS (shift)                       +244.1 ps        +243.3 ps
Hold at SS (func and shift)               +23.8 ps         +23.0 ps
Hold at FF (func and shift)               +7.9 ps          +8.2 ps
Loop setup at SS                          +118.9 ps        +118.0 ps
Loop hold at SS                           +98.9 ps         +98.9 ps
Loop hold at FF                           +44.3 ps         +44.3 ps
Setup of ``failed_d0`` at SS              +471.7 ps        +211.2 ps
Setup of ``failed_d1`` at SS              +167.8 ps        +59.4 ps
Setup of ``failed_d2`` at SS              +165.5 ps        +55.6 ps
Power in the workload window              56.87 mW         56.88 mW
Drop in the window, VDD and VSS           1.48%, 1.48%     1.48%, 1.48%
Utilization                               56.99%           57.04%
Placed cells (taps and fill aside)        63,411           63,527
Cells after synthesis                     55,223           55,413
Registers                                 9,879            9,884
Chains 8 and 9, flops                     651, 651         653, 654
Chains 0 to 7 and 10 to 13, 14, 15        651, 649, 112    651, 649, 112
Mutants caught, all and control           26 of 30, 19/20  26 of 30, 19/20
Coverage, lines and branches              99.9%, 98.6%     99.9%, 98.6%
Clock skew, latency                       13.3 ps, 309 ps  13.3 ps, 309 ps
Router violations, DRC, LVS               0, 0, clean      0, 0, clean
========================================  ===============  ===============

The worst setup path at SS is the fail decision of D2, 4.0 ps below
release 1.1's worst path; the masked term follows the saturated D2, whose
bits arrive up to 1,075 ps at the solver. The specification sets no chain
length beyond the 16 chains, and the clk chains now hold 649 to 654 flops.
The mutants on the patched RTL draw the same five survivors as release 1.1;
none of the draw lies in the new logic. The shift simulation of the ECO
netlist passes all 16 chains.

The two leaves that take the new flops:

=================================  ========  ==============  ===============  ===============
Leaf                               Sinks     Load (fF)       Slew at SS       Worst sink hold
=================================  ========  ==============  ===============  ===============
``clknet_leaf_3_u_regs__0071_``    35 to 39  20.97 to 23.92  34.6 to 38.4 ps  15.7 ps at FF
``clknet_leaf_2_u_regs__0071_``    34 to 35  20.87 to 21.35  34.4 to 35.6 ps  20.2 ps at FF
=================================  ========  ==============  ===============  ===============

Every sink of both leaves meets hold in func and shift at SS and FF (worst
15.7 ps at FF), and each new scan hop meets hold in shift at FF (worst
23.8 ps, into ``u_regs.pivot_min[1]``).

Open and not checked
--------------------

- Sign-off's equivalence check leaves 20 of 9,898 registers undecided,
  ``lane[1].u_lane.s_product[19:0]``: the ECO keeps release 1.1's lane
  multiplier, and the resynthesis of the patched RTL maps it anew. This
  held after a fresh synthesis, after one with release 1.1's operator forms
  (136 of 137 operators alike) and at patience 4, whose last proof step ran
  24 minutes. The item stands in ``signoff/pending`` as a tool row, and the
  ECO configuration's verdict is therefore not a pass. The project's
  ``eco-check-equiv`` proves the ECO layout's netlist equal to the patched
  synthesized netlist register by register with the equivalence checker
  (8 s), and sign-off's rtl check compares it with the patched RTL.
- No mutant of the draws on the patched RTL lies in the new logic, so the
  mutants give no evidence on it; its lines and branches are covered.
- The bench's pivots reach about 2^21, so from n = 22 every slot fails, and
  the exact cycle in which a write meets an event's first word cannot be
  made from the ports.
- The timing and power of paths through the memories rest on their
  typical-only abstracts, as in release 1.1, and are estimates.
