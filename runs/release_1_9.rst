Release 1.9: the drain of pass one and the resets
=================================================

Release 1.9 mends three faults of the RTL that every level carried, adds a
test for each, and builds and signs off all seven levels again from the
mended RTL. Constraints, limits, outlines, pins and every other setting are
release 1.8's, but for keep-outs at the sum bank columns of the compact
outline.

Faults and mends
----------------

- Pass one of a parity counted as drained when the event had closed and the
  drain timer stood at zero. The event closes at the edge after its last
  word is taken, and the lane load of that word reaches the timer one cycle
  later. When the last track came alone after a pause of 18 cycles or more,
  the timer still read zero from the earlier tracks in that cycle, the
  solver started, read and cleared the slots, and the late contribution was
  then added to the next event of the same parity. Drained now also needs no
  lane load of that parity in the same cycle.
- trk_ready and res_valid were reset synchronously, and the AXI slave gated
  its outputs with flops of both resets, so every port could still take a
  transfer at the first edge of its clock after a reset fell. The outputs
  are now gated by synchronizers that clear at once: trk_ready and res_valid
  by a second synchronizer of rst_n on clk, the AXI outputs by the
  synchronizer of aresetn and a synchronizer of rst_n on aclk. A gate of the
  clk synchronizer's output on the AXI outputs would have been a path from a
  clk edge to an aclk output with no time left in the 1,000 ps budget, which
  is why the AXI port has its own.
- The clk logic took its reset straight from the synchronizer's asynchronous
  clear, so the register bank's table write enable, the table multiplexers
  and every unit's clock gate enable could change between edges. The
  synchronizer of the clk logic now has no asynchronous clear on its second
  flop: the logic enters reset at the first clk edge after the fall and
  leaves it at the same edge as before. A table write met by rst_n in the
  cycle before its edge is now carried out and answered OKAY after the
  reset.

The ECO patches of releases 1.2 and 1.5 apply to the mended RTL unchanged
but for the context of the test dispatch, and the ECO logic of release 1.2
takes the clk reset from the same register as before (the QN of
``u_sync_clk.reset_n_out``, now the synchronizer without the clear).

Tests
-----

The runs ``last_alone``, ``reset_entry`` and ``reset_table`` fail on the RTL
before the mend (commit 16c2708) and pass after it at two, three and four
lanes; the Luckau-VRF verification plan (section Release 1.9) gives what
each fails on. Sign-off takes at most twelve runs of a design and the ECO
levels already had twelve, so each of the three runs follows another in one
simulation (``stalls,last_alone``, ``reset_clk,reset_entry`` and
``reset_axi,reset_table``). The bench monitors now hold the ports low from
the first edge of a reset, and the memory wrappers check that no macro pin
changes between rising clock edges.

Layouts
-------

Every level was built again from a clean build folder at the flow's 8
threads. vrf, vrf_pivot_eco, vrf_1100 and vrf_lanes3 routed as they stood.
The compact outline's global route did not:

.. code-block:: text

   vrf_compact  Global route: 5 gcell edges over capacity by 5 tracks
   vrf_spare    Global route: 13 gcell edges over capacity by 15 tracks

Every edge over capacity was in the gcell column at x = 79.8 to 80.4 um, from
y = 14.8 to 22.2 um, which holds an M5 strap pair and its via stacks to the
rails, below the south-west corner of the west bank column (its west edge at
76.95 um, its south edge at 23.76 um). The nets through it are the solver's,
the accumulator's and the register bank's, which run east and west under the
column. This is the corner of release 1.4's record, where the taller row
halo had left no overflow on the netlist of that time. We judged settings at
global route, each from the same netlist:

=========================================  =====================  =====================  ==============
Setting of the compact outline             vrf_compact            vrf_spare              Setup at GR
=========================================  =====================  =====================  ==============
halo 2.16 um, density 0.76 (release 1.8)   5 edges, 5 tracks      13 edges, 15 tracks    +34.2, +29.6
halo 3.24 um on every macro                1 edge                 1 edge                 +33.3, +39.1
density 0.74                               1 edge                 (0.74 already)         +28.6
halo 3.24 um and density 0.74              0                      -                      +37.0
halo 4.32 um, density 0.76                 1 edge, north strip    -                      +36.9
halo 4.32 um and density 0.74              0                      0, 32 spare groups     +36.9, +38.3
keep-outs under and over the bank          0                      0, 33 spare groups     -12.8, +35.2
columns, 2.16 to 4.32 um, density 0.76
=========================================  =====================  =====================  ==============

(Setup at GR is clk at SS in ps, vrf_compact first. The keep-out row of
vrf_compact is the working build, whose one failing endpoint at -12.8 ps the
flow's repair after global routing closed. With the keep-outs and a density
of 0.74 vrf_compact also routed with none, at +35.5 ps. One more trial of
the keep-outs on vrf_compact read the spare base's settings by a slip in
its settings file and is left out.)

A taller halo on every macro clears the corner, but at 4.32 um it also
takes a grid point of the spare plan off the free rows (32 groups in place
of the specification's 33). The keep-outs hold the same rows free at the
two bank columns alone, and are drawn after the spare groups, so the spare
plan is unchanged. We took them (``flow/bank_keepout.tcl``, BANK_KEEPOUT_Y
in ``vrf_compact/config.mk``).

Final stage reports of the working build (setup of clk at SS, hold at FF,
cells without taps and fill):

==============  ========  =========  ======  =========
Level           Setup     Hold       Cells   Cell area
==============  ========  =========  ======  =========
vrf             +43.9 ps  +13.2 ps   62,999  9,304.8
vrf_pivot_eco   +43.9 ps  +13.2 ps   63,117  9,317.9
vrf_1100        +40.9 ps  +13.2 ps   61,333  9,235.9
vrf_compact     +37.7 ps  +13.5 ps   60,722  9,217.6
vrf_spare       +38.6 ps  +13.5 ps   62,150  9,299.3
vrf_metal_eco   +38.6 ps  +13.5 ps   62,150  9,299.3
vrf_lanes3      +40.5 ps  +5.4 ps    76,587  11,426.7
==============  ========  =========  ======  =========

Every detailed route ended with 0 violations. The flow's last ECO stage
touched no net on any level. The release 1.2 ECO on vrf's new layout
placed 92 cells and 5 flops and its repair 26 buffers. The metal ECO on the
new spare base rerouted 70 nets (69 of the change and one neighbour)
against its goal of 104.

Record run
----------

``make -k -j 3 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=4`` with the seven
sign-off targets, in the working build of commit 9344a82, beside ``make
checks`` at three threads:

Every level but vrf_pivot_eco passed, and the run wrote its figures to
``runs/signoff.csv``. Setup of clk at SS, hold at FF (the worse mode), power
in the workload window at TT and the worst static drop, release 1.8's record
figures (those of release 1.7) before the arrow:

==============  =========================================================  ==================  ==================  ================  ===========
Level           Verdict                                                    Setup (ps)          Hold (ps)           Power (mW)        Drop
==============  =========================================================  ==================  ==================  ================  ===========
vrf             ``SIGNOFF PASS vrf: 28 passed``                            +59.6 -> +53.3      +7.9 -> +13.4       56.87 -> 56.86    1.49%
vrf_pivot_eco   ``SIGNOFF FAIL ... failed: goals; open: equiv``            +55.6 -> +53.3      +8.2 -> +13.3       56.88 -> 56.87    1.49%
vrf_1100        ``SIGNOFF PASS vrf_1100: 29 passed``                       +48.4 -> +47.9      +9.8 -> +13.3       63.36 -> 63.48    1.64%
vrf_compact     ``SIGNOFF PASS vrf_compact: 29 passed``                    +51.3 -> +46.8      +14.1 -> +13.9      57.06 -> 57.10    1.72%
vrf_spare       ``SIGNOFF PASS vrf_spare: 29 passed``                      +57.8 -> +46.3      +6.8 -> +13.8       57.47 -> 57.26    1.73%
vrf_metal_eco   ``SIGNOFF PASS vrf_metal_eco: 29 passed``                  +57.8 -> +46.3      +6.8 -> +13.8       57.47 -> 57.26    1.73%
vrf_lanes3      ``SIGNOFF PASS vrf_lanes3: 29 passed``                     +53.0 -> +47.5      +2.6 -> +4.8        66.09 -> 67.04    1.75%
==============  =========================================================  ==================  ==================  ================  ===========

Not applicable on every level: antenna, rebuilt, levels, faults and record
(written, not compared), and on vrf also frozen. Cells after synthesis and
placed: vrf 55,305 and 62,999, vrf_1100 54,765 and 61,333, vrf_compact
52,981 and 60,722, vrf_spare 53,821 and 62,150, vrf_lanes3 69,167 and
76,587. Every level passes its bench at 0.501 tracks a cycle in each pass and
688 cycles an event, and vrf_lanes3 at 0.750 and 517 cycles. Mutants caught
are 26 of 30 and 19 of 20 at two lanes and 27 of 30 and 19 of 20 at three,
and coverage 99.9% of lines and 98.6% of branches. vrf_lanes3's thinnest
margin is still hold in shift at FF (+4.8 ps, from scan_in[14] to the first
flop of its chain), and its memory
clock check reads 17.93 mW against its bar of 22.60 mW. ``check_eco_margins``
passed (vrf to vrf_pivot_eco: setup -0.0 ps, hold -0.1 ps, loop within 0.6
ps, power +0.02%).

vrf_pivot_eco is not signed off on two rows:

- equiv (open, the tool row of release 1.2): sign-off's equivalence check
  left 40 of 9,902 registers undecided after 1,340 s, the 20 bits of
  ``lane[0].u_lane.c_product`` and of ``lane[0].u_lane.s_product``, where it
  had left the 20 bits of ``lane[1].u_lane.s_product`` on release 1.1's old
  layout. The ECO layout keeps vrf's multipliers as synthesized, and the
  resynthesis of the patched RTL maps them anew. ``make eco-check-equiv``
  stands in as before, and the row of ``signoff/pending`` gives the new
  registers.
- goals (failed): the ECO rerouted 377 nets against its goal of 350 from the
  dry run on the new layout (83 touched and 97 new nets, allowances for 57
  repair buffers, 10 antenna diodes and a fifth of the nets for neighbours).
  It touched and added what the dry run planned, with 26 repair buffers; 176
  of the rerouted nets are neighbours that no change touched, against the
  36 that the allowance gives them, and 131 of those lie at x = 80 to 100 um,
  y = 20 to 60 um, around the west bank column, which the solver's part of
  the change crosses. The goal was not raised after the run, and the row
  stays failed.

Project checks
--------------

``make checks`` on the same build passed every check on all seven levels
(SLVT share, clock tree, vertex-sum loop, scan chains, start from unknown
values, memory clock gates, floorplan, LEF, pins and the pin rules) but the
timing model check. That check read open on five levels and failed on vrf
and vrf_pivot_eco on one new finding, res_ready's hold at FF 7.0 ps worse
in the model than flat (pessimistic). The rows of ``signoff/pending`` now
give this build's figures, res_ready's row covers both corners, and the
check reads open on all seven (92 port checks beyond 5 ps on vrf). The
largest optimistic difference is still the reset and scan_in bounds (+135
to +317 ps), and the track inputs' hold now reads up to +11.5 ps better in
the model (vrf_compact at SS), under the 13 ps that the integration notes
ask of a top timed with the models.

CI
--

``.ci/run`` in a fresh clone of commit 9344a82 with an empty HOME, while
vrf_lanes3's sign-off ran beside it at four threads: ``ci: 40 passed, 0
failed, 0 not run`` in 1,087 s. The twice-patched bench with its mutants set
that time (1,081 s), since every mutant now runs the three added tests too.

Not done
--------

- The release run (``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3
  SIGNOFF_THREADS=5`` in a fresh clone of e0a20ac, build folder empty) did
  not end within the session. Its build's seven final DEFs equal the
  working build's in every section of ``scripts/compare_layouts.py``, every
  project check passed on all seven levels with the model check open, and
  sign-off with the release bars gave ``SIGNOFF PASS`` on vrf, vrf_1100, vrf_compact, vrf_spare and vrf_metal_eco
  (lock passed, record 25 of 25 against the figures above) and ``SIGNOFF
  FAIL vrf_pivot_eco (not signed off): 28 passed; failed: equiv, goals``.
  vrf_lanes3 was still in sign-off when the run was stopped, so it has no release verdict.
- The fail counts of the verification plan's Release 1.9 section come from a
  copy of the bench that goes on after a failure, which is not committed.
- vrf_pivot_eco's goals row fails (above) and was not worked on further.
