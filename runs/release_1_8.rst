Release 1.8: the hand-off contract, pins and timing models
==========================================================

Release 1.8 holds the two views that the chip builds on to a fixed
reference. Each outline's pins come from a committed pin table, and each
level's Liberty models are timed against its layout at SS and FF. RTL,
constraints, bench, outlines, floorplans and placement settings are those of
release 1.7, and every layout comes out as in release 1.7.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3 SIGNOFF_THREADS=5`` in
a fresh clone of commit 1b57998, with its build folder linked to an empty
folder, took 9,786 s and exited 2 on vrf_pivot_eco's equivalence row alone.
The lock check passed and the record check passed 25 of 25 on every level
against ``runs/signoff.csv`` of release 1.7, unchanged.

======================  ================================================================================
Level                   Verdict line
======================  ================================================================================
vrf                     ``SIGNOFF PASS vrf: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
                        faults``
vrf_pivot_eco           ``SIGNOFF FAIL vrf_pivot_eco (not signed off): 29 passed; failed: equiv; not
                        applicable: antenna, rebuilt, levels, faults``
vrf_1100                ``SIGNOFF PASS vrf_1100: 30 passed; not applicable: antenna, rebuilt, levels,
                        faults``
vrf_compact             ``SIGNOFF PASS vrf_compact: 30 passed; not applicable: antenna, rebuilt, levels,
                        faults``
vrf_spare               ``SIGNOFF PASS vrf_spare: 30 passed; not applicable: antenna, rebuilt, levels,
                        faults``
vrf_metal_eco           ``SIGNOFF PASS vrf_metal_eco: 30 passed; not applicable: antenna, rebuilt,
                        levels, faults``
vrf_lanes3              ``SIGNOFF PASS vrf_lanes3: 30 passed; not applicable: antenna, rebuilt, levels,
                        faults``
======================  ================================================================================

vrf_pivot_eco's equivalence check left the same 20 registers of
``lane[1].u_lane.s_product`` undecided after 1,069 s, the tool row of
release 1.2. Every project check of the run passed, the seven pin checks
and the table rule check among them, and the timing model check read open
on all seven levels with every port beyond 5 ps listed (section Timing
models against the layout). check_eco_margins passed. The release build's
final DEFs equal release 1.7's as the working build's do (vrf and
vrf_pivot_eco but for pin status), and its model check figures equal the
working build's port for port.

Pin tables
----------

``make pin-tables PIN_TABLE_BUILD=...`` wrote the three tables from the
final DEFs of release 1.7's release run (fresh clone of 951cedb, ``make
signoff`` at the flow's default of 8 threads). The levels of each outline
had the same 321 signal pins there, rectangle for rectangle, which the
script checks before it writes.

=====================  ===============================================  ====  =====  ====
Table                  Levels                                           West  South  East
=====================  ===============================================  ====  =====  ====
pins/release_1_1.pins  vrf, vrf_pivot_eco, vrf_1100                     98    157    66
pins/compact.pins      vrf_compact, vrf_spare, vrf_metal_eco            98    157    66
pins/lanes3.pins       vrf_lanes3                                       98    157    66
=====================  ===============================================  ====  =====  ====

The rule check (``make check-pin-rules``) passes on the three tables with
the floorplans of the working build::

    check_pin_rules: PASS, 3 tables on their edges, layers, tracks and windows, in one order

Its case ``tests/cases/pin_rules_bad`` moves ``trk_data[16]`` one M4 track
north in release 1.1's table, ``scan_in[10]`` a quarter of an M5 track in the
compact one, puts ``res_data[0]`` on M5 and swaps ``clk`` and ``aclk`` in the
three-lane one. The check fails on exactly those four::

    check_pin_rules: release_1_1.pins: trk_data[16] at 71.484 to 71.484 um is outside the track input window 46.160 to 71.440 um
    check_pin_rules: compact.pins: scan_in[10] is off the M5 tracks at 163.656 um
    check_pin_rules: lanes3.pins: res_data[0] is on M5, the east edge takes M4
    check_pin_rules: lanes3.pins: the order along the south edge differs from release_1_1.pins
    check_pin_rules: FAIL, 4 rule(s) broken

The pin placer holds a pin's centre inside its region, not the whole pin:
``trk_data[16]``, the northmost track pin, reaches 8 nm past the region's
top (71.448 against 71.440 um) with its centre at 71.436 um. The check
holds release 1.1's pins to their regions by centre and the derivatives'
pins, which the order script keeps whole inside their windows, by
rectangle.

Placement from the tables
-------------------------

The derivatives take their table after the macros, where the order script
and the frozen-pin script ran before. ``vrf`` takes its table at the pin
placement step, and the pin placer then reports no pin left to place (the
log line is in ``tools/README.rst``).

The first build of this release also dropped the region script from
``vrf``'s macro step. It differed from release 1.7 at the first placement
step, the global placement without pins, which draws each unplaced pin's
nets to its region:

====================  ================================  ===================================
Iteration             HPWL, with the regions (um)       HPWL, without them (um)
====================  ================================  ===================================
20                    307,819                           289,634
60                    301,967                           283,586
120                   300,674                           283,317
====================  ================================  ===================================

After that step 55,193 of the 59,104 components (every cell that the step
places) stood elsewhere, the scan stitch by location followed the cells
(the 16 scan_out ports on other nets), and the placed layout had 63,018
components against 62,784. The global placement run again from release
1.7's own floorplan database in a scratch folder gave release 1.7's result
exactly, so the step repeats, and the regions stored with the floorplan are
the one input that differed. The region script therefore stays at the
macro step of ``vrf``, where it now only sets the regions, and the pins come
from the table one step later. With it, every level matched.

Layouts against release 1.7
---------------------------

``scripts/compare_layouts.py`` compares two DEFs section by section (header
with die, rows and tracks; cells; nets with their connections and wiring;
the grid; blockages; vias; pins by layer and rectangle, and their status
apart). The working build of commit 758b806 (``make views`` and the six
other levels' views, 14.4 minutes at 8 threads) against the release run's
build of release 1.7:

==============  ========  ======  ====  =======================================================
Level           Cells     Nets    Pins  Result
==============  ========  ======  ====  =======================================================
vrf             147,516   68,672  323   floorplan, placed, global route and final DEF equal;
                                        321 pins FIXED in place of PLACED
vrf_pivot_eco   147,667   68,788  323   final DEF equal; 321 pins FIXED in place of PLACED
vrf_1100        144,911   66,487  323   floorplan, placed, global route and final DEF equal
vrf_compact     112,122   66,138  323   floorplan, placed, global route and final DEF equal
vrf_spare       114,729   67,390  323   floorplan, placed, global route and final DEF equal
vrf_metal_eco   114,729   67,420  323   final DEF equal
vrf_lanes3      173,271   82,952  323   floorplan, placed, global route and final DEF equal
==============  ========  ======  ====  =======================================================

Cells count every component of the final DEF, fill and taps included. The
pin status is the only difference: the pin placer marked its pins PLACED,
and a pin placed from the table is FIXED. Every later step gave the same
result with it, and neither the GDS nor the LEF carries it. Every GDS equals
release 1.7's record by record but for the dates
(``scripts/compare_gds.py``), and the LEF, netlist, SDC, SPEF and Liberty
views of all seven levels equal release 1.7's but for their tool header
line. ``compare_gds.py`` reports a GDS with one bit changed in a coordinate
as different, and ``compare_layouts.py`` the no-region build above.

Pin checks
----------

The pin check of each level (``make checks``) on the working build:

==============  =====================  ===============================================
Level           Table                  Result
==============  =====================  ===============================================
vrf             pins/release_1_1.pins  PASS, 321 pins of the final DEF and of the LEF
vrf_pivot_eco   pins/release_1_1.pins  PASS
vrf_1100        pins/release_1_1.pins  PASS
vrf_compact     pins/compact.pins      PASS
vrf_spare       pins/compact.pins      PASS
vrf_metal_eco   pins/compact.pins      PASS
vrf_lanes3      pins/lanes3.pins       PASS
==============  =====================  ===============================================

``tests/cases/pin_table_bad`` moves ``s_axi_awaddr[0]`` by one M5 track
(0.048 um) in a copy of release 1.1's table, and the check fails on exactly
that pin in the layout and in the abstract::

    check_pins: build/flow/final.def: s_axi_awaddr[0] on M5 at 141.024 0.000 141.048 0.084, the table gives M5 at 141.072 0.000 141.096 0.084
    check_pins: build/flow/views/vrf.lef: s_axi_awaddr[0] on M5 at 141.024 0.000 141.048 0.084, the table gives M5 at 141.072 0.000 141.096 0.084
    check_pins: FAIL, 2 difference(s) from /tmp/tmp.JUIi7A9h7C/moved.pins

Thread counts
-------------

CI places ``vrf`` at 3 threads and ``vrf_1100``, ``vrf_spare`` and
``vrf_lanes3`` at 2, and its pin checks on those placed layouts passed.
``vrf``'s placement was also built at 5 threads (``make -f Makefile.flow
FLOW_DIR=build/threads5 FLOW_THREADS=5 place``, 46 s)::

    check_pins: PASS, 321 pins of build/threads5/placed.def equal pins/release_1_1.pins (321 rows)

Each of these placed layouts, at 2, 3 and 5 threads, equals the one at 8
threads in every section of the comparison, pins and their status included.
These runs therefore do not show the placement depending on the thread
count, and they do not explain release 1.7's working-tree build, whose pins
differed at 281 of 323. With the tables, no pin depends on the pin placer.

Timing models against the layout
--------------------------------

``scripts/check_models`` times each level's model of a corner in a top
that holds one instance of ``vrf`` and the driving cell's library, and the
level's final netlist flat with that corner's SPEF, both under the views'
``vrf_func.sdc`` with the budgets as numbers. In every run the numeric
budgets gave the flat slacks of the reference registers within 0.0003 ps
on all 321 ports. OpenSTA takes the reference register's late arrival for
the ``-max`` budgets and its early arrival for the ``-min`` ones, on inputs
and outputs alike, and the numbers follow that.

The models' delay arcs are nominal, while their setup and hold tables
already hold the derated paths inside the block. The top therefore keeps
the function mode's 0.95 and 1.05 derates, which OpenSTA applies to delays
and not to timing checks. With them the outputs agree within 3 ps; left
nominal, the outputs of vrf would read up to 29.4 ps (setup) and 32.4 ps
(hold) better at SS and 14.9 and 18.1 ps at FF. A diagnostic run with no
derates on either side put every input 20 to 39 ps off, which shows that
the tables carry them.

The release run's figures, equal port for port to those of the working build
of commit e9b0012. Each group cell gives the ports compared and the worst
setup and hold difference, model minus flat, in ps; a positive figure is the
model reading better than the flat timing. Beyond counts the port checks
beyond 5 ps, all of them listed in ``signoff/pending``:

=============  ======  =====  =================  ================  =================  ==============  ==============  ======
Level          Corner  Ports  ``trk_``           ``res_``          ``s_axi_``         ``scan_``       clocks, resets  Beyond
=============  ======  =====  =================  ================  =================  ==============  ==============  ======
vrf            SS      296    98: -16.8 / -11.1  66: -2.8 / -11.3  114: -8.0 / -16.8  16: +288.7 / -  2: +288.6 / -   65
vrf            FF      296    98: -6.8 / -6.4    66: -2.7 / -2.9   114: -3.6 / -8.6   16: +152.8 / -  2: +153.3 / -   33
vrf_pivot_eco  SS      296    98: -16.8 / -11.1  66: -2.8 / -11.3  114: -8.0 / -16.8  16: +288.7 / -  2: +288.6 / -   65
vrf_pivot_eco  FF      296    98: -6.8 / -6.4    66: -2.7 / -2.9   114: -3.6 / -8.6   16: +152.8 / -  2: +153.3 / -   33
vrf_1100       SS      296    98: -12.4 / -19.8  66: -4.1 / -3.6   114: -1.1 / -14.1  16: +316.1 / -  2: +315.7 / -   79
vrf_1100       FF      296    98: -7.7 / -12.3   66: -3.3 / -2.9   114: -1.4 / -7.1   16: +167.3 / -  2: +166.8 / -   67
vrf_compact    SS      296    98: -19.7 / -17.9  66: -5.4 / -1.2   114: -1.3 / -13.8  16: +258.4 / -  2: +257.7 / -   131
vrf_compact    FF      296    98: -8.5 / -9.2    66: -1.2 / -3.5   114: -2.4 / -6.8   16: +141.6 / -  2: +138.5 / -   82
vrf_spare      SS      296    98: -18.0 / -21.4  66: -10.6 / -1.4  114: -8.2 / -14.0  16: +288.2 / -  2: +287.0 / -   115
vrf_spare      FF      296    98: -7.8 / -10.7   66: -4.6 / -1.1   114: -3.8 / -7.0   16: +153.2 / -  2: +151.7 / -   87
vrf_metal_eco  SS      296    98: -18.0 / -21.4  66: -10.6 / -1.4  114: -8.2 / -14.0  16: +288.3 / -  2: +287.2 / -   115
vrf_metal_eco  FF      296    98: -7.8 / -10.7   66: -4.6 / -1.1   114: -3.8 / -7.0   16: +153.3 / -  2: +151.7 / -   87
vrf_lanes3     SS      296    98: -16.2 / -20.2  66: -6.3 / -2.8   114: -7.7 / -16.3  16: +286.5 / -  2: +286.2 / -   86
vrf_lanes3     FF      296    98: -4.3 / -11.1   66: -3.0 / -2.0   114: -3.6 / -8.2   16: +154.5 / -  2: +154.6 / -   62
=============  ======  =====  =================  ================  =================  ==============  ==============  ======


296 of the 321 ports are timed in both timings and none in one only. Not
timed in either: clk and aclk, scan_en (held by case analysis), the six
s_axi_arprot and s_axi_awprot bits, which drive nothing inside, and the 16
scan_out ports, which the function mode leaves untimed by a false path. A
run takes 189 to 242 s a level with the two corners side by side, about
3.5 minutes for each flat session at 1.2 GB and 1 s for the model's.

The causes, from the flat and model paths of the ports beyond 5 ps:

- scan_in, rst_n and aresetn (18 ports at every level and corner, +132.4
  to +316.1 ps). These are bounded by ``set_max_delay`` with
  ``-ignore_clock_latency`` to a flop inside the block. The model holds the
  bound as a setup or recovery arc referred to the clock pin, with the
  clock insertion inside it (about 250 ps on clk at SS, more on aclk), and
  the top's ``-ignore_clock_latency`` cannot take it out. This is the one
  cause that reads better in the model, apart from the track inputs' hold
  below.
- Track inputs. The nets from the 98 west pins to the input unit carry 20
  to 32 fF, and the model reduces each to a pin capacitance, so the top's
  BUFx4 drives a lumped load (trk_data[3] of vrf at SS: 32.8 ps into 21.9
  fF, against 46.1 ps and a 102.8 ps slew at the first buffer flat). This
  moves both ways. It reads up to 12.5 ps better on hold in vrf_compact
  (trk_data[68] at SS: 112.1 ps flat, 124.5 ps in the model), +8.4 ps in
  vrf, +8.0 ps in vrf_spare and vrf_metal_eco, +4.0 ps in vrf_lanes3 and
  +3.2 ps in vrf_1100.
- Cells with two inputs on one net, such as the AO32 ``u_axi._279_`` with A2
  and A3 tied on s_axi_awvalid's path. The layout tool, which writes the
  models, times such a cell faster on min and slower on max than OpenSTA,
  so the model reads worse. On s_axi_awvalid of vrf at SS the hold slack is
  66.8 ps in OpenSTA's flat timing, 50.07 ps in the layout tool's and 50.01 ps in
  the model. Against the layout tool's own flat timing the model is within
  0.2 ps on the s_axi inputs of vrf. This cause gives most of the figures
  of vrf_1100 and vrf_lanes3, and the track inputs' setup.
- res_ready at SS reads worse in the model in six levels, all but
  vrf_1100. On vrf 8.8 ps of the 11.3 ps of hold is the same difference of
  the two timers, and 2.6 ps the model's own. On vrf_spare the model follows the layout tool's flat
  timing (58.96 ps there, 59.91 ps in the model, 70.53 ps in OpenSTA's) on
  a path without tied inputs. That timer difference was not traced to a
  cell, and neither were those of vrf_compact (-5.4 ps) and vrf_lanes3
  (-6.3 ps).

The diagnostic flat timing in the layout tool also showed that it reads the
output budgets given with ``-reference_pin`` another way than OpenSTA: the
reference register's early arrival for setup and its late arrival for hold,
with 8.9 ps of clock reconvergence taken off. Under the same constraints it
gives every output of vrf 40.7 ps less setup and hold slack at SS (about 20
ps at FF), so the flow repairs the outputs against a budget that is tighter
than sign-off's. That run is not part of the check.

``tests/cases/model_driving_cell_bad`` writes two models of vrf at SS with
OpenROAD's own writer, since the layout tool's writer, given the
constraints with ``set_driving_cell``, wrote a model equal byte for byte to
the one without. The case passed on the working build::

    check_models vrf: FAIL, 530 port checks beyond 5 ps not in the pending list and 0 timed in one timing only at slow
    setup of the 66 outputs on clk, driven against sound model: -28.1 to -28.0 ps

The model written from the constraints without the driving cell fails too
(551 port checks beyond 5 ps), because OpenROAD's writer gives one late
clock-to-output arc for each output and single setup and hold values
without a slew index. The case therefore shows the driving cell counted
twice as the 28 ps shift of every clk output, not as a pass against a
fail.

CI
--

``make ci`` gains five steps and a group: a pin check on each placed layout
of vrf (3 threads), vrf_1100, vrf_spare and vrf_lanes3 (2 threads each),
and the table rule check in its own group once the floorplans of release
1.1, the compact outline and the three-lane outline exist. The groups of
vrf_1100, vrf_spare, vrf_lanes3, vrf_compact and vrf_metal_eco no longer
wait for vrf's placement. 40 steps in 17 groups, against 35 in 16:

=======  ============================================  =======  ======================
Commit   Conditions                                    Time     Result
=======  ============================================  =======  ======================
bd1caa8  fresh clone, empty HOME, machine otherwise    542 s    40 passed, 0 failed
         idle
1b57998  fresh clone, empty HOME, the release run's    600 s    40 passed, 0 failed
         project checks beside it at 4 threads
=======  ============================================  =======  ======================

The twice-patched bench with its mutants (599 s in the second run) sets the
time. The four pin checks took a second or less each.
