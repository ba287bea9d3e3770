Release notes
=============

The notes give each release of the block, newest first, with its commit, the
verdicts of its release run and the figures of its record run. The run
records under ``runs/`` hold the reports behind them. A measured event
period, and pass one at four lanes, holds for the frame slot of the bench's
first word. The Luckau-VRF specification (section Throughput figures) gives
the range over the four slots.

Release 1.10
------------

Release 1.10 mends the AXI4-Lite port under rst_n alone on every level, and
builds and signs off all seven levels again. Constraints, limits, outlines
and pin tables are those of release 1.9.

- AXI port under rst_n alone. rst_n is not the interface's reset, so the
  slave's outputs now change only after rising aclk edges while aresetn is
  high. Its synchronizer of rst_n on aclk takes the reset at the first aclk
  edge, a transfer taken at that edge is answered with SLVERR after the
  reset, and a response already offered stays offered, unchanged, until its
  handshake. aresetn still closes every output at once. trk_ready and
  res_valid fall at once under rst_n as in release 1.9.
- Tests. The new run reset_handshake and the monitor's checks of outputs
  between aclk edges, of readies after the first edge of rst_n and of held
  responses fail on the RTL of release 1.9 at two, three and four lanes.
- Spare base. Its rows end 2.16 um short of the monitor keep-out's west and
  south sides, since the new netlist left one gcell edge over capacity at
  the keep-out's south-west corner.
- Flow. The ECO stage after routing puts a hold buffer in front of any
  endpoint still short of hold after extraction (one on the spare base,
  at the first flop of scan chain 4).
- Release 1.2 ECO. Its logic cells are placed towards their loads, which
  keeps the ECO layout's setup at the base's on the new layout of vrf. Its
  goals come from the dry run on that layout.

The record run of the seven sign-off targets with ``SIGNOFF_FLAGS=--record``,
in the working build of commit 5c7aa9f (vrf_1100 again at commit 951440c,
after a fix of the new run's time comparisons at 0.909 ns), gave ``SIGNOFF
PASS vrf: 28 passed`` and ``SIGNOFF PASS`` with 29 passed on vrf_1100,
vrf_compact, vrf_spare, vrf_metal_eco and vrf_lanes3, and ``SIGNOFF OPEN
vrf_pivot_eco (not signed off): 28 passed; open: equiv``, release 1.2's tool
row (62 registers undecided after 1,421 s). vrf_pivot_eco's goals now pass
(223 nets rerouted against 354). Every project check passed on all seven,
the timing model check read open with every finding listed, and
check_eco_margins passed. No release run was made. At commit a4fc236
``.ci/run`` passed all 40 steps in 970 s (``runs/release_1_10.rst``).

====================  ==================  ==================  ================
Level                 Setup at SS (ps)    Hold at FF (ps)     Power (mW)
====================  ==================  ==================  ================
vrf                   +54.7               +13.6               57.69
vrf_pivot_eco         +54.7               +13.6               57.70
vrf_1100              +47.7               +7.7 (shift)        62.82
vrf_compact           +47.9               +13.7               56.83
vrf_spare             +51.8               +13.4               57.17
vrf_metal_eco         +51.8               +13.4               57.17
vrf_lanes3            +49.2               +12.8               66.72
====================  ==================  ==================  ================

Release 1.9
-----------

Release 1.9 mends three faults of the RTL, which every level carried, and
builds and signs off all seven levels again. Constraints, limits, outlines
and pin tables are those of release 1.8.

- Drain of pass one. The solver of an event waits until no lane load of the
  event's parity is left in the cycle, so the last track of an event taken
  alone after a pause is in its vertex and nothing of it reaches the next
  event of that parity.
- Ports at a reset. Every ready and valid output is low from the fall of its
  reset, through synchronizers that clear at once (a second one of rst_n on
  clk for trk_ready and res_valid, one of rst_n on aclk and that of aresetn
  for the AXI4-Lite outputs). Release is at the same edges as before.
- The clk logic's reset. The logic takes rst_n through a synchronizer whose
  second flop has no asynchronous clear, so it enters reset at the first clk
  edge after the fall, and no memory pin or clock gate enable changes
  between edges. A table write met by rst_n in the cycle before its edge is
  carried out and answered OKAY after the reset.
- Tests. The bench adds last_alone, reset_entry and reset_table, each
  failing on the RTL before its mend, and its monitors hold the ports low
  from the first edge of a reset. The memory wrappers check in simulation
  that no macro pin changes between rising clock edges. Each added test
  runs after another one in one simulation, because sign-off takes twelve
  runs at most.
- Compact outline. Rows from the 2.16 um halo out to 4.32 um under and over
  each sum bank column take no cell, since the new netlists left global
  routing over capacity below the west bank column's south-west corner on
  vrf_compact and vrf_spare. The spare plan keeps its 33 groups.

The record run of the seven sign-off targets with ``SIGNOFF_FLAGS=--record``,
in a build of commit 9344a82 from an empty folder, gave ``SIGNOFF PASS vrf:
28 passed`` and ``SIGNOFF PASS`` with 29 passed on vrf_1100, vrf_compact,
vrf_spare, vrf_metal_eco and vrf_lanes3, and ``SIGNOFF FAIL vrf_pivot_eco (not
signed off): 27 passed; failed: goals; open: equiv``. The equivalence row is
release 1.2's tool row (40 multiplier registers undecided after 1,340 s),
and the goal row is the ECO's own target of rerouted nets, 377 against 350,
which the router's moves of 176 neighbours around the west bank column
exceed. Every project check passed on all seven, the timing model check
read open with every finding listed, and check_eco_margins passed. The
release run in a fresh clone of e0a20ac built the same seven layouts and
gave ``SIGNOFF PASS`` on vrf, vrf_1100, vrf_compact, vrf_spare and vrf_metal_eco (record 25 of 25) and ``SIGNOFF FAIL``
on vrf_pivot_eco (equiv, goals), and it did not end for vrf_lanes3. At commit 9344a82 ``.ci/run`` passed all
40 steps in 1,087 s with a sign-off run beside it
(``runs/release_1_9.rst``).

====================  ==================  ==================  ================
Level                 Setup at SS (ps)    Hold at FF (ps)     Power (mW)
====================  ==================  ==================  ================
vrf                   +53.3               +13.4               56.86
vrf_pivot_eco         +53.3               +13.3               56.87
vrf_1100              +47.9               +13.3               63.48
vrf_compact           +46.8               +13.9               57.10
vrf_spare             +46.3               +13.8               57.26
vrf_metal_eco         +46.3               +13.8               57.26
vrf_lanes3            +47.5               +4.8 (shift)        67.04
====================  ==================  ==================  ================

Release 1.8
-----------

Release 1.8 is commit 1b57998. It makes the block's pins and timing models
a contract with the chip. RTL, constraints, bench, outlines, floorplans and
placement settings are those of release 1.7, and every layout comes out as
in release 1.7.

- Pin tables. Each outline has a committed pin table, written from the
  final layouts of release 1.7's release build and checked against the
  rules that derived it: ``pins/release_1_1.pins`` for vrf, vrf_pivot_eco
  and vrf_1100, ``pins/compact.pins`` for vrf_compact, vrf_spare and
  vrf_metal_eco, and ``pins/lanes3.pins`` for vrf_lanes3. Every level
  places its signal pins from its table, vrf at the pin placement step and
  the derivatives after the macros, and no level reads another level's
  build for its pins. vrf keeps its pin regions as an input of the global
  placement without pins, which a build without them showed.
- Layouts. Every level's floorplan, placed, global route and final DEF,
  GDS and views equal release 1.7's clean build, but for the status of vrf's
  and vrf_pivot_eco's pins (FIXED in place of PLACED).
- Pin check. Each level's final layout and LEF against its table, in
  ``make checks``, and in CI on the four layouts that it places.
- Timing model check. Each level's SS and FF models in a top of the block
  alone against the flat timing of its final netlist, within 5 ps a port.
  No level is within it on every port. The findings (scan_in and the
  resets under bounds that ignore clock latency, the track inputs' lumped
  nets, and the layout tool's timing of cells with tied inputs) are listed
  in ``signoff/pending``, and the check reads open on all seven.
- CI. ``make ci`` runs 40 steps in 17 groups, and the derivatives no longer
  wait for vrf's placement.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 1b57998, gave ``SIGNOFF PASS vrf: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, ``SIGNOFF PASS`` with 30 passed on
vrf_1100, vrf_compact, vrf_spare, vrf_metal_eco and vrf_lanes3 (not
applicable: antenna, rebuilt, levels, faults), and ``SIGNOFF FAIL
vrf_pivot_eco (not signed off): 29 passed; failed: equiv``, release 1.2's
tool row, with the same 20 registers undecided after 1,069 s. Its lock
check passed and its record check passed 25 of 25 on all seven levels
against the figures of release 1.7, unchanged, so no record run was made.
Every project check passed, and the model check read open on all seven. At
commit 1b57998, ``.ci/run`` in a fresh clone with an empty HOME passed all
40 steps in 600 s, with the release run's checks beside it
(``runs/release_1_8.rst``).

Release 1.7
-----------

Release 1.7 is commit 951cedb. It adds the level ``vrf_lanes3``, the
twice-patched function of release 1.5 at three lanes and 1.0 GHz. At three
lanes an event of 256 tracks and 32 candidates takes 517 to 520 cycles, by
the frame slot of the first word, so one block serves 24 crossings where the
two-lane block serves 28. ``rtl/``, ``constraints/``, ``tb/`` and ``eco/``
are unchanged and locked, and the six released levels rebuild beside it with
their figures.

- Outline. 455 rows, a core of 250.02 x 122.85 um and a die of 254.34 x
  127.17 um (32,344.4 um2), fixed at the derivative's freeze and held by
  its floorplan check with a start of 54% +- 0.5% (53.99%). The pins keep
  release 1.1's edges, layers, shapes and order, and the 18 bump points a
  rail stay at release 1.1's places.
- Floorplan. The macros stand from a width and a height budget at the new
  outline, and the specification counts the nets that pass the event
  buffers (420) against the tracks of the strips beside them (1,415 on M2
  and M4 after the reserve). The first placement left two M4 edges one
  track over at the south-west corner of event buffer 0. With the buffers
  21.6 um up and the rows 2.16 um short of each macro's south and north
  edges, global route has no overflow and the router no violation
  (``runs/lanes3_layout.rst``).
- Closure. Setup +53.0 ps at SS, hold +2.6 ps (shift, FF) and +13.4 ps
  (func, FF), no SLVT cell. Power in the workload window 66.09 mW against
  78.0 (34.2 nJ an event against release 1.2's 39.1 nJ), drop 1.75%,
  0.75 tracks a cycle in each pass and 517 cycles an event, all at the
  bench's frame slot. The one-vertex run passes on the final netlist at
  0.75, and the loop has +107.2 ps of setup at SS and +46.1 ps of hold at
  FF.
- Memory clocks. Every memory clock pin still pulses exactly in its access
  cycles. The level's clock-pin bar is 0.599 of release 1.0's 37.73 mW,
  the same energy per event as release 1.1's 0.45 at 688 cycles, with both
  event lengths (517 and 688 cycles) taken at the bench's frame slot. It
  reads 17.93 mW (0.475), which release 1.1's bar would fail.
- CI. ``make ci`` runs 35 steps in 16 groups. vrf_lanes3 is synthesized,
  placed and judged by its floorplan check, equivalence and sign-off's
  early check. The release 1.2 ECO, the compact derivative and the metal
  ECO give the early check their synthesis taken through their base's
  floorplan, after the scan swap, so the three tool rows of release 1.6
  leave the pending list.
- The design review adds cases L1 to L3 of the release 1.7 plan.

The record run, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ab6db19, gave ``SIGNOFF PASS`` on vrf (28 passed), vrf_1100,
vrf_compact, vrf_spare, vrf_metal_eco and vrf_lanes3 (29 passed each) and
``SIGNOFF OPEN vrf_pivot_eco (not signed off): 28 passed; open: equiv``. It
wrote vrf_lanes3's figures to ``runs/signoff.csv`` and left the other six
levels' figures unchanged. Its make exited 2 on the level's memory clock
check at release 1.1's bar, which commit 7f854fe replaced with the level's
own (``runs/release_1_7.rst``). At commit 4dbdf11, ``.ci/run`` in a fresh
clone with an empty HOME passed all 35 steps in 650 s.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 951cedb, gave ``SIGNOFF PASS vrf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, ``SIGNOFF PASS vrf_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults``,
``SIGNOFF PASS vrf_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults``, ``SIGNOFF PASS vrf_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults``,
``SIGNOFF PASS vrf_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``, ``SIGNOFF PASS vrf_lanes3: 30 passed; not applicable: antenna, rebuilt, levels, faults`` and
``SIGNOFF FAIL vrf_pivot_eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults``, the last on release 1.2's equivalence row
alone, with the lock and record checks and every project check passing.

Release 1.6
-----------

Release 1.6 is commit 2b4f32f. It hardens the testbench ahead of the
three-lane derivative, runs it at three and four lanes, places a three-lane
trial in the release 1.1 outline, and brings CI back within 20 minutes with
sign-off's early check on every level. ``rtl/``, ``constraints/``, the
layouts and their settings are unchanged, so the six levels rebuild with
their release 1.5 figures.

- Bench. The bench grows by additions only: AXI writes with address and data
  apart, overlapped writes and reads on one register, BREADY and RREADY
  held, random channel values after each handshake (registers), aresetn at
  11 clk offsets across a table write and a register write (reset_axi), and
  four rst_n pulses from each frame position and two releases in both aclk
  phases (reset_clk). No run is removed, renamed or shortened, and no check
  is loosened. The interface document states the outcome for each of these
  cases. Of the nine survivors of release 1.5's extra draws, five are now
  caught and four change nothing that a port can show. A new draw at seed 4
  catches 30 of 30 and 19 of 20, and its one survivor only adds clock
  pulses in idle cycles (verification plan, section Release 1.6).
- Lane counts. The bench passes at three lanes (0.75 tracks a cycle in both
  passes, 517 cycles an event at its frame slot, 517 to 520 over the four).
  At four lanes pass one reaches 0.687 against 1.0 at that slot (0.685 to
  0.691 over the four), because of the specification's four-lane hold
  (review case C5). The two runs stay as listed misses, and the RTL is not
  changed.
- Three-lane trial. Synthesized with vrf's settings, the three-lane copy has
  68,843 cells and starts placement at 61.5% in the release 1.1 outline,
  against its 54%. Placed setup at SS is +3.7 ps and the loop's +53.9 ps.
  Global route leaves 3 M4 gcell edges over by one track each, south of the
  memory row (``runs/lanes3_trial.rst``).
- CI. ``make ci`` runs 27 steps in 15 groups side by side at pinned thread
  counts. Sign-off's early check runs on the placed vrf, vrf_1100 and
  vrf_spare and on the synthesized vrf_compact, vrf_pivot_eco and
  vrf_metal_eco. On those netlists four scan exceptions can match no path
  before scan insertion, which the pending list records as a tool row.
- The comparison of netlists behind release 1.2's ECO now proves the rest
  again with every differing register pin that a failed proof names. The
  first record run stopped there when the checker's first diagnosis named
  3 of the 9 changed pins.

The record run, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 04c2296, gave ``SIGNOFF PASS`` on vrf (28 passed), vrf_1100,
vrf_compact, vrf_spare and vrf_metal_eco (29 passed each) and ``SIGNOFF OPEN
vrf_pivot_eco (not signed off): 28 passed; open: equiv``, with every project
check passing and the figures of ``runs/signoff.csv`` unchanged
(``runs/release_1_6.rst``). At commit 2b4f32f, ``.ci/run`` in a fresh clone
with an empty HOME passed all 27 steps in 623 s.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 2b4f32f, gave ``SIGNOFF PASS vrf: 29 passed``, ``SIGNOFF PASS
vrf_1100: 30 passed``, ``SIGNOFF PASS vrf_compact: 30 passed``, ``SIGNOFF
PASS vrf_spare: 30 passed``, ``SIGNOFF PASS vrf_metal_eco: 30 passed`` and
``SIGNOFF FAIL vrf_pivot_eco (not signed off): 29 passed; failed: equiv``,
the last on release 1.2's equivalence row alone, with the lock and record
checks and every project check passing. Its sign-off stage was run a second
time in the same clone after the disk filled during the first
(``runs/release_1_6.rst``).

Release 1.5
-----------

Release 1.5 is commit f9d85c2. It adds the tape-out base
``vrf_spare`` and a metal-only ECO on it, ``vrf_metal_eco``. The base is the
compact derivative with every module synthesized apart, so that a change
inside the register bank is built again alone, and with 33 groups of 17
spare cells each (four inverters, NAND2, NOR2, NAND3, NOR3, AOI21, OAI21,
AOI22, XOR2, two buffers and a scan flop, every input on the group's own
tie-low cell) placed and fixed on a 20 um grid before global placement. The
ECO makes PIVOT_MIN store the whole written word, unsigned, clamped to 8 to
26, so a write of 0x20 now stores 26 where release 1.2 stores 8; software
tells the two apart by that read-back. It is built on the base's routed
database from 30 spares in five groups and new wires alone, with every cell
of the base in its place. The clamp's patch (``eco/pivot_min_clamp.patch``)
applies after release 1.2's to a copy, ``vrf_spare/config.mk`` and
``Makefile.spare`` hold the base's settings and make stages (into
``build/spare`` and ``build/metal_eco``), and ``signoff/vrf_spare.toml`` and
``signoff/vrf_metal_eco.toml`` configure their sign-off.
``runs/release_1_5.rst`` records the runs, ``runs/spare_layout.rst`` the
synthesis, floorplan and ECO choices, and ``runs/layout_spare.png`` and
``runs/layout_metal_eco_close_up.png`` show the base with its spare groups
and the ECO's spares and nets.

.. image:: ../runs/layout_spare.png
   :width: 480

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit f9d85c2
gave ``SIGNOFF PASS vrf_spare: 30 passed``, ``SIGNOFF PASS vrf_metal_eco: 30
passed``, ``SIGNOFF PASS vrf: 29 passed``, ``SIGNOFF PASS vrf_1100: 30
passed``, ``SIGNOFF PASS vrf_compact: 30 passed`` and ``SIGNOFF FAIL
vrf_pivot_eco (not signed off): 29 passed; failed: equiv``, the last on
release 1.2's equivalence row alone, with every project check passing on the
six layouts and the record check passing 25 of 25 items on each design. The
tape-out base and its metal ECO are signed off.

The tables give both levels' targets and the figures of the record run,
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit b1f4a14
(``SIGNOFF PASS vrf_spare: 28 passed`` and ``SIGNOFF PASS vrf_metal_eco: 28
passed``), in which every project check passed on both layouts.

========================================  ==================================  ==================================  ==========
Target, vrf_spare                         Specification                       Measured                            Source
========================================  ==================================  ==================================  ==========
Die area                                  at most 22,787.3 um2, 2:1           22,748.4 um2, 213.30 x 106.65 um    sign-off,
                                                                                                                  checks
Starting utilization                      67.5% +- 0.5% (base's own           67.63%                              checks
                                          specification)
Spare groups                              about one for each 400 um2 of free  33 groups, 594 cells, 64.47 um2,    checks
                                          rows, the mix of the specification  each FIXED at its floorplan place
Clock                                     1.0 GHz at SS, aclk 2.0 ns          met, setup slack +57.8 ps           sign-off
Hold                                      SS and FF, func and shift           met, worst +6.8 ps (FF), +33.8 ps   sign-off
                                                                              at SS
Ports and pin order                       vrf_compact's ports, pins, order    unchanged against vrf_compact's     sign-off,
                                          and outline                         layout; LEF against release 1.1's   checks
Throughput, pass one and pass two         LANES/4 = 0.5                       0.501 and 0.501                     sign-off
Event period                              at most 700 cycles                  688 cycles                          sign-off
Cells after synthesis                     about 50,000, at most 100,000       53,950                              sign-off
SLVT share                                at most 25% of cells                0% (0 of 62,427)                    checks
Static IR drop, workload window           at most 3% each rail                1.51% on VDD (10.6 mV), 1.74% on    sign-off
                                                                              VSS (12.2 mV), estimate
Power, workload window at TT              at most 58.0 mW                     57.47 mW, estimate                  sign-off
Memory clock-pin power, window            at most 0.45 of 37.73 mW            13.37 mW (0.354)                    checks
Memory clock-pin slew                     at most 227 ps                      77.6 ps at SS, 34.7 ps at FF        checks
Vertex-sum loop slack                     reported at SS and FF               setup +134.8 ps at SS, hold +100.6  checks
                                                                              ps at SS and +45.8 ps at FF
Global-route overflow                     0 before detailed routing           0                                   flow
Router DRC, KLayout DRC, LVS              clean                               0, 0 beyond stock markers, clean    sign-off
Scan shift, start from X                  16 chains, spare flops in them      718 cycles, 0 chains failed; pass   checks
Mutants caught, coverage                  85% of 30, 70% of 20; 90%           26 of 30, 19 of 20; 99.9% and       sign-off
                                                                              98.6%
========================================  ==================================  ==================================  ==========

========================================  ==================================  ==================================  ==========
Target, vrf_metal_eco                     Specification                       Measured                            Source
========================================  ==================================  ==================================  ==========
Base layers                               every cell of the base in its       the same cells in the same places,  sign-off
                                          place, fill too                     fill too; ports, pins, order and
                                                                              outline unchanged
Cells added, removed, resized, moved      none                                0, 0, 0, 0                          sign-off
Nets rerouted                             at most 104 (69 of the change and   96 (27 neighbours)                  sign-off
                                          half as many neighbours)
Equivalence                               decided against the twice-patched   all points proved                   sign-off
                                          synthesis
Clock                                     1.0 GHz at SS, aclk 2.0 ns          met, setup slack +57.8 ps; new      sign-off,
                                                                              paths +106.2 ps                     session
Hold                                      SS and FF, func and shift           met, worst +6.8 ps (FF), +34.2 ps   sign-off
                                                                              at SS
Power, workload window at TT              at most 58.0 mW                     57.47 mW, estimate                  sign-off
Static IR drop, workload window           at most 3% each rail                1.51% on VDD, 1.74% on VSS          sign-off
Throughput, event period                  0.5 each pass, at most 700 cycles   0.501 and 0.501, 688 cycles         sign-off
Gate-level runs                           every bench run, random and         pass, the one-vertex run included   sign-off
                                          all-ones starts
Scan shift, project checks                16 chains; every check              718 cycles, 0 chains failed; every  checks
                                                                              check passed
========================================  ==================================  ==================================  ==========

The base's synthesis builds every module apart because the synthesis
tool's port rule holds for a whole run: with the register bank alone kept,
the clamp's change drew the whole netlist anew. Apart, the twice-patched
synthesis leaves every other module as it was, and sign-off's equivalence
of the ECO is decided, which release 1.2's was not. It costs 18.9 um2
(0.14%) of cell area and nothing in placed slack. The groups keep clear of
two pin windows and the base places at a target density of 0.74, which
cleared one track of global-route overflow at two gcell edges beside spare
groups. The dry run on the placed base fitted the change into five groups
within 34 um of the register bank, with +116 ps at SS, so the plan's
density and mix stand.

Closed in release 1.5: every target above, with every project check
passing on both layouts, and releases 1.1 to 1.4 rebuilt with their
figures. Open: the nine survivors of two extra mutant draws of the
twice-patched RTL, which have no better test yet; release 1.2's equivalence
row, so release 1.2 stays not signed off; no chip-level run with either
level's views; and the items of release 1.1 below.

Release 1.4
-----------

Release 1.4 is commit d58ecbb. It adds the compact derivative
``vrf_compact``: the release 1.2
function (release 1.1's RTL with the PIVOT_MIN patch) synthesized and laid
out anew at 1.0 GHz in a die of 213.30 x 106.65 um (22,748.4 um2, 0.80 of
release 1.1's), with release 1.1's ports, each pin on its release 1.1 edge in
its release 1.1 order, and the same port budgets. ``rtl/``,
``constraints/``, ``tb/`` and ``eco/`` are unchanged, and releases 1.1, 1.2
and 1.3 rebuild beside it with their figures. The derivative's flow settings
(``vrf_compact/config.mk``) and make stages (``Makefile.compact``, into
``build/compact``) are its own, it uses the locked constraints, and
``signoff/vrf_compact.toml`` configures its sign-off. ``runs/release_1_4.rst``
records the runs, ``runs/compact_layout.rst`` the floorplan and synthesis
choices, and ``runs/layout_compact.png`` shows the layout.

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit d58ecbb
gave ``SIGNOFF PASS vrf_compact: 30 passed``, ``SIGNOFF PASS vrf: 29
passed``, ``SIGNOFF PASS vrf_1100: 30 passed`` and ``SIGNOFF FAIL
vrf_pivot_eco (not signed off): 29 passed; failed: equiv``, the last on
release 1.2's equivalence row alone, with every project check passing on the
four layouts. The compact derivative is signed off.

The table gives the derivative's targets and the figures of its record run,
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 1976ed4
(``SIGNOFF PASS vrf_compact: 29 passed``), in which every project check
passed on the derivative's layout.

==================================  ==================================  ==================================  ==========
Target                              Specification                       Measured                            Source
==================================  ==================================  ==================================  ==========
Die area                            at most 22,787.3 um2, 2:1           22,748.4 um2, 213.30 x 106.65 um    sign-off,
                                                                                                            checks
Starting utilization                67.2% +- 0.5% (derivative's own     67.22%                              checks
                                    specification)
Clock                               1.0 GHz at SS, aclk 2.0 ns          met, setup slack +51.3 ps           sign-off
Hold                                SS and FF, func and shift           met, worst +14.1 ps (FF), +39.9 ps  sign-off
                                                                        at SS
Port budgets outside                track 400 ps, result 500 ps,        met with the locked constraints     sign-off
                                    AXI4-Lite 1.0 ns
Ports and pin order                 release 1.1's ports, each pin on    unchanged against the rebuilt       sign-off,
                                    its edge in its order               release 1.1 layout; LEF names,      checks
                                                                        directions, layers, edges, order
                                                                        equal to release 1.1's
Throughput, pass one and pass two   LANES/4 = 0.5                       0.501 and 0.501                     sign-off
Event period                        at most 700 cycles                  688 cycles                          sign-off
Cells after synthesis               about 50,000, at most 100,000       52,810                              sign-off
SLVT share                          at most 25% of cells                0% (0 of 60,651)                    checks
Static IR drop, workload window     at most 3% each rail                1.48% on VDD (10.3 mV), 1.72% on    sign-off
                                                                        VSS (12.0 mV), estimate
Power, workload window at TT        at most 58.0 mW                     57.06 mW, 37.43 mW of it in the     sign-off
                                                                        memories, estimate
Memory clock-pin power, window      at most 0.45 of 37.73 mW            13.37 mW (0.354)                    checks
Memory clock-pin slew               at most 227 ps                      77.6 ps at SS, 34.7 ps at FF        checks
Vertex-sum loop slack               reported at SS and FF               setup +103.8 ps at SS, hold +111.9  checks
                                                                        ps at SS and +49.9 ps at FF
Clock skew and latency              port registers within 30 ps of the  7.8 ps, clk skew 14.6 ps, latency   sign-off,
                                    mean arrival                        284 ps                              checks
Global-route overflow               0 before detailed routing           0                                   flow
Router DRC, KLayout DRC, LVS        clean                               0, 0 beyond stock markers, clean    sign-off
Scan shift, start from X            16 chains, no unknown after reset   716 cycles, 0 chains failed; pass   checks
Mutants caught                      85% of 30, 70% of 20                26 of 30, 19 of 20                  sign-off
Coverage                            90% of lines and branches           99.9% and 98.6%                     sign-off
==================================  ==================================  ==================================  ==========

The derivative synthesizes at the highest effort, 1.0% less cell area than
the default effort with more slack at placement. Its start of 67.2% is the
derivative's own specification, one point under the plan's estimate of
68.2%, which came from the speed grade's larger netlist at 909 ps. The macro
positions come from a width budget across the smaller core, the pins keep
release 1.1's edge order, and the rows stop 2.16 um short of the macros'
south and north edges, which cleared the last track of global-route overflow
at the west bank column. SLVT stays barred, as no path needed it. The drop is
taken at the 15 bump points a rail of release 1.1 that fall inside the die.

Closed in release 1.4: every target above, with every project check passing
on the derivative's layout, and releases 1.1, 1.2 and 1.3 rebuilt with their
figures. Open: release 1.2's equivalence row, run alone again with sign-off
1.6d and undecided on the same 20 registers, so release 1.2 stays not signed
off; no chip-level run with the derivative's views, whose moved pins the
chip's wires must be timed to; and the items of release 1.1 below, which hold
for the derivative too.

Release 1.3
-----------

Release 1.3 is commit 035fbb6. It adds the speed grade ``vrf_1100``: the
release 1.2 function (release 1.1's RTL with the PIVOT_MIN patch) synthesized
and laid out anew at 1.1 GHz, in release 1.1's outline with release 1.1's
pins, pin order and port budgets, so that it replaces the 1.0 GHz block in
the chip's floorplan. At two lanes an event of up to 688 cycles then takes
up to 625 ns, inside 26 crossings. ``rtl/``, ``constraints/``, ``tb/`` and ``eco/`` are unchanged, and
releases 1.1 and 1.2 rebuild beside the grade with their figures of release
1.2. The grade's constraints (``vrf_1100/constraints``), flow settings
(``vrf_1100/config.mk``) and make stages (``Makefile.grade``, into
``build/grade``) are its own, and ``signoff/vrf_1100.toml`` configures its
sign-off. ``runs/release_1_3.rst`` records the runs and ``runs/layout_1100.png``
shows the layout.

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 035fbb6
gave ``SIGNOFF PASS vrf_1100: 30 passed``, ``SIGNOFF PASS vrf: 29 passed``
and ``SIGNOFF FAIL vrf_pivot_eco (not signed off): 29 passed; failed:
equiv``, the last on release 1.2's equivalence row alone, with every project
check passing on the three layouts. The speed grade is signed off.

The table gives the grade's targets and the figures of its record run,
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit cccf34c
(``SIGNOFF PASS vrf_1100: 29 passed``), in which every project check passed
on the grade's layout.

==================================  ==================================  ==================================  ==========
Target                              Specification                       Measured                            Source
==================================  ==================================  ==================================  ==========
Clock                               1.1 GHz (909 ps) at SS, aclk        met, setup slack +48.4 ps           sign-off
                                    1,818 ps
Hold                                SS and FF, 8 ps uncertainty         met, worst +9.8 ps (FF, shift),     sign-off
                                                                        +11.4 ps in func
Port budgets outside                track 400 ps, result 500 ps,        met with release 1.1's constraints  sign-off
                                    AXI4-Lite 1.0 ns
Drop-in                             release 1.1's ports, pins, pin      all four unchanged; LEF size, 321   sign-off,
                                    order and outline                   signal and 2 supply pins and        checks
                                                                        layers equal to release 1.1's
Throughput, pass one and pass two   LANES/4 = 0.5                       0.501 and 0.501                     sign-off
Event period                        at most 715 cycles (bench: 700)     688 cycles                          sign-off
One-vertex netlist run              bit-exact at the full lane rate,    final netlist: 5 events, 1,135      sign-off
                                    909 ps                              results equal to the model
Cells after synthesis               about 50,000, at most 100,000       55,055                              sign-off
Starting utilization                54% +- 0.5%                         54.1%                               checks
SLVT share                          at most 25% of cells                11.6% (7,092 of 61,389)             checks
Static IR drop, workload window     at most 3% each rail                1.65% on VDD (11.5 mV), 1.62% on    sign-off
                                                                        VSS, estimate
Power, workload window at TT        at most 69.5 mW                     63.4 mW, 41.0 mW of it in the       sign-off
                                                                        memories, estimate
Memory clock-pin power, window      at most 0.45 of 41.50 mW            14.69 mW (0.354)                    checks
Memory clock-pin slew               at most 227 ps                      77.5 ps at SS, 34.6 ps at FF        checks
Vertex-sum loop slack               reported at SS and FF               setup +122.4 ps at SS, hold +89.4   checks
                                                                        ps at SS and +41.3 ps at FF
Clock skew and latency              port registers within 30 ps of the  8.6 ps, clk skew 15.1 ps, latency   sign-off
                                    mean arrival                        338 ps
Router DRC, KLayout DRC, LVS        clean                               0, 0 beyond stock markers, clean    sign-off
Mutants caught                      85% of 30, 70% of 20                26 of 30, 19 of 20                  sign-off
Coverage                            90% of lines and branches           99.9% and 98.6%                     sign-off
==================================  ==================================  ==================================  ==========

The memory clock-pin baseline is release 1.0's 37.73 mW scaled to 1.1 GHz.
The time came from repair with SLVT cells, which release 1.1 bars, and from
synthesis at 909 ps at the highest effort, which gave the smallest area of
the settings tried and started placement at 54.1%. The solver, the lane and
refit multipliers and the repair buffers take most of the SLVT cells (13% to
15% of each), the accumulator 4%. The grade's pins are placed from the placed
release 1.1 layout, since the pin placer had moved 278 of them in the first
grade layout. The routed layout met every target, so its ECO stage made no
edit. ``runs/grade_layout.rst`` gives these runs.

Closed in release 1.3: every target above, with every project check passing
on the grade's layout. Open: release 1.2's equivalence row, tried again with
sign-off 1.6d and still undecided on the same 20 registers, so release 1.2
stays not signed off; and the items of release 1.1 below, which hold for the
grade too, except the ECO stage.

Release 1.2
-----------

Release 1.2 is commit f3ac219. It adds the pivot threshold register
PIVOT_MIN (0x0024, reset 8), by which a vertex solve fails on a pivot below
2^n, as a functional ECO on the routed release 1.1 database. The frozen RTL,
constraints, bench and flow of release 1.1 are unchanged, and ``make``
rebuilds that database first. The RTL, model and bench change is the patch
``eco/pivot_min.patch``, which make applies to a copy, and the ECO is the
stage ``make eco-final`` (``flow/pivot_eco.tcl``), configured for sign-off
in ``signoff/vrf_pivot_eco.toml``. ``runs/release_1_2.rst`` records the runs
and ``runs/layout_eco.png`` shows the ECO's cells.

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit f3ac219
gave ``SIGNOFF PASS vrf: 29 passed`` for release 1.1 and ``SIGNOFF FAIL
vrf_pivot_eco (not signed off): 29 passed; failed: equiv`` for release 1.2,
with every project check passing on both layouts; the record run of commit
4e856ec gave ``SIGNOFF PASS vrf: 28 passed`` and ``SIGNOFF OPEN
vrf_pivot_eco (not signed off): 28 passed; open: equiv``. Release 1.2 is
therefore not signed off: sign-off's equivalence check leaves 20 of 9,898
registers undecided (``lane[1].u_lane.s_product``), whose multiplier the ECO
keeps from release 1.1 while the resynthesis of the patched RTL maps it
anew. That item stands in ``signoff/pending`` as a tool row, and the
project's ``make eco-check-equiv`` stands in for it: the equivalence checker
proves the ECO layout's netlist equal to the patched synthesized netlist
register by register. Sign-off's rtl check compares the ECO netlist with the
patched RTL and passes.

The ECO adds 116 cells (92 of the change, five of them flops, and 24 of
repair) and removes, moves and resizes none; 269 nets are routed anew.
Against release 1.1, from the record run:

==================================  ===============  ===============
Figure                              Release 1.1      Release 1.2
==================================  ===============  ===============
Setup at SS                         +59.6 ps         +55.6 ps
Hold at SS and at FF                +23.8, +7.9 ps   +23.0, +8.2 ps
Loop setup at SS, hold at SS, FF    +118.9, +98.9,   +118.0, +98.9,
                                    +44.3 ps         +44.3 ps
Fail decisions D0, D1, D2, setup    +471.7, +167.8,  +211.2, +59.4,
at SS                               +165.5 ps        +55.6 ps
Power in the workload window        56.87 mW         56.88 mW
Drop in the window, each rail       1.48%            1.48%
Utilization                         56.99%           57.04%
==================================  ===============  ===============

Closed in release 1.2: the function of PIVOT_MIN on the patched RTL and on
both netlists, every release 1.1 run bit-exact at n = 8 (the registers run
probes 0x002C in place of 0x0024), the frozen placement, ports, pins,
outline and clock tree, the margins within 10 ps of release 1.1, hold at
every sink of the two clock leaves and at each new scan hop, power within
2% and drop within 3%, the shift simulation through all 16 chains, the start
from X on the patched RTL and the ECO netlist, mutants and coverage, DRC and
LVS. Open: sign-off's equivalence check (above), and the items of release
1.1 below, which hold for release 1.2 as well except the ECO stage.

Release 1.1
-----------

Release 1.1 is commit fb79d71. It puts a clock gate in front of each of the
14 memory clock pins, which pulses the memory's clock only in a cycle with
an access, and judges power and drop over the workload window. ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh clone of it gave ``SIGNOFF PASS
vrf: 29 passed`` with every project check passing and the same figures as
the record run of commit ee5398b, whose figures stand in the table below
(``runs/release_1_1.rst``).

RTL freeze is declared at commit 230d338, with the outline that it fixes: a
die of 238.68 x 119.34 um around a core of 234.36 x 115.02 um. Two changes
were made after it, each with its reason in its commit and in the design
review: the drain copy of the seeds (cases C7 to C9), which brings the event
period under 700 cycles, and the memory clock gates (cases R12 to R20),
which recover power at full rate.

Closed: setup and hold in both modes at SS and FF, the shift mode timed on
every register and memory clock pin, the throughput of both passes and the
event period, the outline fixed at RTL freeze, SLVT share, static drop and
power in the workload window, the memory clock-pin power and slew, DRC and
LVS, scan through all 16 chains, the start from unknown values, equivalence
of the netlists with the RTL, mutants and coverage. The block is flat, so
flat timing across a hierarchy does not apply.

Open items and limits of what was checked:

- The memories have typical-only abstracts, so the timing and power of paths
  through them, and the drop, are estimates.
- The four-lane hold rule of the specification (review case C5) is in the
  RTL but costs throughput even without a stall. Only the two-lane build is
  tested.
- Release 1.1's own ECO stage (``flow/eco.tcl``) runs on its routed
  database and makes no edit; release 1.2's ECO is a stage of its own.
- Sign-off's RTL check rests 850 of 30,891 compare points on random cycles
  rather than a proof, and its DRC sampled 58 of 288 windows.
- Four of the 30 mutants drawn over all modules survive the bench, and one
  of the 20 drawn in control logic (``doc/verification.rst``).
- The memory clock check runs on the RTL, and the wrappers' gate checks skip
  a cycle in which an enable is unknown.
- The loop's hold slack at SS is 10.8 ps below release 1.0's, on a
  different self-loop flop whose output drives a lighter load. The run
  record gives the path.
- The views' SPEF comes from the layout tool's extraction, which on the
  clock port's net reads about 10% less capacitance than sign-off's
  extraction of the same layout.

Release 1.1 figures
~~~~~~~~~~~~~~~~~~~

The table gives the targets of the block and the figures of the release 1.1
design; those of the release 1.2 ECO stand in its section above. Every
figure below comes from the record run of release 1.1, ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit ee5398b, which gave
``SIGNOFF PASS vrf: 28 passed`` with every project check passing
(``runs/release_1_1.rst``). "Sign-off" names the ``signoff`` command's
figure and "checks" the project's own scripts of ``make checks`` in the same
run. Power and drop are taken over the workload window, the eight
back-to-back events at the full lane rate. The other runs are listed in
``runs/runs.rst``.

==================================  ==================================  ==================================  ==========
Target                              Specification                       Measured                            Source
==================================  ==================================  ==================================  ==========
Clock                               1.0 GHz at SS, 0.63 V, 100 C        met, setup slack +59.6 ps           sign-off
Hold                                SS and FF, 8 ps uncertainty         met, worst +7.9 ps (FF)             sign-off
Shift mode                          every register timed                0 of 9,893 register and memory      checks
                                                                        clock pins without a clock, both
                                                                        corners
Lanes                               2 to 4, count nearest 50,000 cells  2 (55,789 cells at the first        first
                                                                        synthesis, 70,063 at 3)             synthesis
Throughput, pass one and pass two   LANES/4 = 0.5                       0.501 and 0.501                     sign-off
Event period                        at most 700 cycles                  688 cycles                          sign-off
One-vertex netlist run              bit-exact at the full lane rate     final routed netlist: 5 events,     sign-off
                                                                        1,135 results equal to the model,
                                                                        0.502 and 0.500 tracks a cycle
Cells after synthesis               about 50,000, at most 100,000       55,223                              sign-off
Starting utilization, outline       54%, 2:1, fixed at RTL freeze       53.9%, die 238.68 x 119.34 um       CI check
                                                                        (28,484.1 um2)
SLVT share                          at most 25% of cells                0% (0 of 63,411)                    checks
Static IR drop, workload window     at most 3% each rail                1.48% on VDD (10.3 mV) and on VSS   sign-off
                                                                        (10.4 mV), estimate
Power, workload window at TT        at most 69.5 mW (0.85 of release    56.9 mW, 37.4 mW of it in the       sign-off
                                    1.0's 81.8 mW)                      memories, estimate
Memory clock-pin power, window      at most 0.45 of 37.73 mW            13.44 mW (0.356); 13.37 mW counted  sign-off,
                                                                        from the pulses, each with an       checks
                                                                        access
Memory clock-pin slew               at most 227 ps                      77.7 ps at SS, 34.6 ps at FF        checks
Vertex-sum loop slack               reported at SS and FF               setup +118.9 ps at SS, hold +98.9   checks
                                                                        ps at SS and +44.3 ps at FF
Clock skew and latency              port registers within 30 ps of the  5.3 ps, clk skew 13.3 ps, latency   sign-off
                                    mean arrival                        309 ps
Router DRC, KLayout DRC, LVS        clean                               0, 0 beyond stock markers, clean    sign-off
Mutants caught                      85% of 30, 70% of 20                26 of 30, 19 of 20                  sign-off
Coverage                            90% of lines and branches           99.9% and 98.6%                     sign-off
==================================  ==================================  ==================================  ==========

Over the whole workload run (21,697 ns, of which 72% is table loading and
set-up) release 1.1 draws 35.5 mW, 3.87 mW of it in the memory clock pins,
with a drop of 1.02% on VDD and 0.94% on VSS (sign-off's power and ir checks
on the record run's layout).

The one-vertex run is the bench's ``one_vertex`` run, which sign-off's
netlist bench simulates on the netlist that it writes from the final DEF,
from three random start states and from all ones. Its first five events put
every track on one vertex and arrive at the full rate. The worst loop paths
run from ``u_accum.loop_sum[112]`` to ``loop_sum[139]`` for setup and from
``loop_sum[85]`` back to itself (SS) and ``loop_sum[56]`` back to itself
(FF) for hold. The loop registers are the 252 flops of the accumulator's
``loop_sum`` register, selected by the name ``u_accum.loop_sum*``, and only
paths from one of them to the D pin of one of them are counted, which leaves
the scan path out.

Release 1.0
-----------

Release 1.0 is commit df3df65. ``make signoff SIGNOFF_FLAGS=--release`` in a
fresh clone of it gave ``SIGNOFF PASS vrf: 29 passed``
(``runs/release_1_0.rst``). Its power (69.9 mW) and drop (2.42%, VSS) were
averaged over the whole workload run. Over the workload window, the
release 1.0 layout draws 81.8 mW with a drop of 2.40% on VDD and 2.58% on
VSS, within the 3% limit (``runs/power_baseline.rst``). Its memory clock
pins were not gated and drew 37.7 mW.
