Release 1.6: the bench hardened before the three-lane derivative
================================================================

Release 1.6 changes the testbench, the documents, CI and one tool script,
and no part of the design: ``rtl/``, ``constraints/``, the flows and every
level's settings are those of release 1.5, so the six levels rebuild with
their figures. The bench gains cases for the survivors of release 1.5's
extra mutant draws, runs at three and four lanes, and a three-lane copy is
placed once in the release 1.1 outline as a trial for the derivative.

Runs
----

======================  ========  =====================================================================
Run                     Commit    Verdict lines
======================  ========  =====================================================================
record, ``--record``    04c2296   ``SIGNOFF PASS vrf: 28 passed; not applicable: frozen, antenna,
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
release, ``--release``  2b4f32f   ``SIGNOFF PASS vrf: 29 passed; not applicable: frozen, antenna,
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

The record run (``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 04c2296 next to the other checkouts, build folder linked to an empty
one, 6,576 s, exit 0) wrote the same figures that ``runs/signoff.csv``
already held for all six designs, so the file did not change. Every project
check passed on the six layouts, and ``check_eco_margins: PASS``. Release
1.2's equivalence row was tried again there and left the same 20
multiplier registers undecided after 958 s; the pending list records it.

A first record run, of commit b43284a, stopped after 260 s in the
comparison of release 1.1's and the patched synthesized netlists, which
finds the register pins that release 1.2's ECO changes:

.. code-block:: text

   cut 9985 and 9990 cells; only in the golden: 0, only in the candidate: 5; outputs left out: 3
   compare_netlists: the rest is not proved equal (exit 1)

Both netlists were byte for byte those of the working build, where the same
script found all 9 changed pins and proved the rest. Under the run's load the
equivalence checker's first diagnosis named only the solver's three
``failed_d*`` pins, and the proof of the rest then named the register
bank's six. The script now adds the pins that a failed proof of the rest
names and proves again, up to four rounds, with the list in a fixed order.
Given only the last three pins of the first list, it adds the other six in
one round and writes the same nine points as before.

The release run (``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3
SIGNOFF_THREADS=5``, three sign-off runs at a time at five threads each, in a
fresh clone of commit 2b4f32f next to the other checkouts, build folder
linked to an empty one) built the six layouts, their views and the project's
checks, and then its sign-off runs stopped when the disk filled:

.. code-block:: text

   OSError: [Errno 28] No space left on device: '/var/cache/vrf-rel16-build/signoff/vrf_1100/m...

The build folders of the record run and of the working copies had been left
on the same disk. Once they were removed (54 GB free), ``make signoff`` was
run again in the same clone with the same flags. It found every layout and
view of the first attempt up to date by content, so it repeated the
project's checks and the six sign-off runs on them (5,359 s, make exit 2 on
vrf_pivot_eco's equivalence row alone). The lock check and the record check
passed on all six designs (25 of 25 items each), every project check passed
on the six layouts, and ``check_eco_margins: PASS``. Release 1.2's
equivalence row left the same 20 registers undecided after 1,405 s, and a
release run admits no open item, so vrf_pivot_eco fails there as in
releases 1.2 to 1.5. The five other levels are signed off, with the figures
of the record run.


Bench changes
-------------

``git diff --stat f9d85c2 2b4f32f -- tb/`` (release 1.5 against release 1.6):

.. code-block:: text

    tb/vrf_tb.sv | 367 ++++++++++++++++++++++++++++++++++++++++++++++++++++++++++-
    1 file changed, 365 insertions(+), 2 deletions(-)

No run was removed, renamed or shortened and no check was loosened. The two
removed lines are the BREADY and RREADY drivers of the AXI monitor, which
now start with a flag that holds the ready low and otherwise drive exactly
what they drove. The model and the stimulus package are unchanged, the
watchdog and the 40 s total stay, and the twelve runs of the twice-patched
bench take about 1.6 s together. Every new case joins an existing run
(registers, reset_axi, reset_clk), none joins workload or one_vertex, and
the recorded bench figures are unchanged (21,697 cycles, 0.501 and 0.501,
688 cycles an event). Both patches in ``eco/`` apply at fuzz 0, 333 to 335
lines further down, so release 1.5's patch needed no renewal. The patched
copies are now made with ``--fuzz=0``, so a moved context fails the copy
instead of applying with a backup file that the copy's check would have
refused.

Survivors of release 1.5's extra draws
--------------------------------------

==========  ===========================================  ==========================================  ==========
Mutant      Change                                       Case that catches it                        Run
==========  ===========================================  ==========================================  ==========
9 (2)       ``have_aw`` stuck at 0 in AWREADY            Second write right after the first's        registers
                                                         handshakes, also behind BREADY held low
90 (2)      ``aw_take`` stuck at 1 on the write address  Random channel values after each            registers
                                                         handshake, data 0 to 6 edges from the
                                                         address either way
103 (3)     ``w_take`` stuck at 1 on the write data      The same case                               registers
25 (3)      ``state != WAIT`` stuck at 0 in the          aresetn at 11 clk offsets across a table    reset_axi
            register bank's gate enable                  write and a BEAM_X write
107 (2)     Frame counter's slot not cleared by rst_n    Four rst_n of 16 to 19 cycles from each     reset_clk
                                                         frame position, same frame places after
6 (2)       ``aclk_reset_seen`` stuck at 0               none: no port shows it                      -
26 (2)      ``l20_19[14]`` inverted at its output        none: read two gated edges after its load   -
20 (3)      refit ``curvature_sum[2]`` inverted at the   none: the bound is a multiple of 8          -
            lower-bound comparison
92 (3)      refit ``valid[4]`` inverted as an enable     none: one load a frame, read in time        -
==========  ===========================================  ==========================================  ==========

The verification plan (section Release 1.6) gives each reason. They rest on
reading the RTL, on an exhaustive comparison for mutant 20 and on port
traces of all twelve runs for the seed 1 and 4 survivors. No proof was run.

Draws
-----

Sign-off's mutants check on the twice-patched RTL (``signoff run
signoff/vrf_metal_eco.toml --only design,bench,coverage,mutants [--seed N]``,
3 or 4 threads, each with its own ``--out``). "Before" is release 1.5's
bench and "after" the final bench of commit 6b1aa4c. The default draw and
seeds 2 to 4 were first run on the bench of commit 7541823, before the
first-transfer case, and gave the same counts and survivors. Seed 1 on the
bench of commit 7541823 caught 27 of 30; the first-transfer case catches its
survivor 14.

=============  ==================  ==================  ================================================
Draw           Before              After               Survivors after, with their answer
=============  ==================  ==================  ================================================
Default        26 of 30, 19 of 20  26 of 30, 19 of 20  6, 18, 26, 28, 91: release 1.1's, reasons kept
Seed 2         27 of 30, 18 of 20  28 of 30, 20 of 20  6, 26: no port shows them
Seed 3         28 of 30, 18 of 20  29 of 30, 19 of 20  20, 92: no port shows them
Seed 4         not run             30 of 30, 19 of 20  103: only clock pulses in idle cycles
Seed 1         not run             28 of 30, 19 of 20  25, 28: no port shows them; 98: a one-cycle
                                                       shift of pass two that no document fixes
=============  ==================  ==================  ================================================

The seed 4 draw was run after the cases for draws 2 and 3 were written and
was not used to write them. Its survivor 103 inverts ``|valid`` in the
solver's gate enable, which keeps the gate open in every cycle. Seed 1 was
drawn as well, and its survivor 14 (the clk reset synchronizer's first flop
not reset) led to the case for the first transfer after rst_n, which
catches it. Its survivor 98 stays open: the documents give no cycle count
from the end of a solve to pass two.

Three and four lanes
--------------------

``make lanes-function`` and ``make lanes3-mutants`` on the bench of commit
6b1aa4c (3 threads):

.. code-block:: text

   SIGNOFF PARTIAL lanes3 (not signed off): 4 passed; not run: mutants, gatesim, ...
   SIGNOFF PARTIAL lanes4 (not signed off): 2 passed; open: bench, coverage; not run: ...
   lanes3.mutants: 26 of 30 caught (1 others proved equivalent), 19 of 20

==========================  ==============  ==============  ===================
Figure                      Two lanes       Three lanes     Four lanes
==========================  ==============  ==============  ===================
Bench runs passing          12 of 12        12 of 12        10 of 12
Pass one, tracks a cycle    0.501 (0.5)     0.750 (0.75)    0.687 (1.0)
Pass two, tracks a cycle    0.501 (0.5)     0.750 (0.75)    1.000 (1.0)
Event period, cycles        688 (700)       517 (600)       424 (600)
Coverage, lines, branches   99.9%, 98.6%    99.9%, 98.6%    not judged
Mutants, all, control       26/30, 19/20    26/30, 19/20    not run
==========================  ==============  ==============  ===================

The bars are in parentheses. The four-lane event period comes from a
scratch copy of the bench with extra prints, since the run stops before it
prints its own, and the four-lane coverage (99.9% and 98.6% without the two
failing runs) from a scratch run as well.

At four lanes the workload and one_vertex runs fail on pass one, because the
input unit holds an event's tracks until the solver has read every sum of
the event before (the specification's four-lane hold, review case C5). In the
workload run the second event's first track word is taken at cycle 15,840
and the hold ends at cycle 15,957, and every later event waits 106 cycles.
The failures are listed misses in ``signoff/pending``, and a fix belongs to
the derivative.

Three-lane trial
----------------

``runs/lanes3_trial.rst`` records it. Synthesis with vrf's settings gives
68,843 cells (15,599.2 um2 with the memories), and placement starts at
61.5% of release 1.1's core, against that outline's 54%. Placed setup at SS
is +3.7 ps (refit lane 1's and lane 2's multipliers), the loop's setup
+53.9 ps and its hold +110.9 ps at SS and +51.9 ps at FF, and global route
leaves 3 M4 gcell edges one track over, south of the memory row. A
three-lane level in that outline needs its own start target, the compact
derivative's synthesis effort and row halo (which cleared the overflow in
one trial), or a shorter memory row.

CI
--

``.ci/run`` in a fresh clone of commit 2b4f32f, with an empty HOME and an
empty build folder, on the 15-core machine with nothing else running:

.. code-block:: text

   make ci: 27 of 27 steps passed, 0 failed, see build/ci/steps.txt
   ci: 27 passed, 0 failed, 0 not run
   623 s

CI now runs its steps in 15 groups side by side (``Makefile.ci``), each at a
fixed thread count, against 21.3 minutes for 17 steps one after another in
release 1.5. The longest group sets the time:

==================================  ======  =======  ======================================
Step                                Time    Threads  Group, and what runs before it there
==================================  ======  =======  ======================================
Bench and mutants, twice-patched    622 s   3        metal-bench
Bench, coverage, mutants, RTL       424 s   3        function
Early check, spare base (placed)    247 s   2        spare, after 146 s of synthesis,
                                                     placement, rules and equivalence
Early check, grade (placed)         242 s   2        grade, after 173 s of the same
Early check, vrf (placed)           216 s   3        release, after 93 s of the same
Early check, three netlists         144 to  1        eco, compact, metal, each after its
                                    154 s            synthesis (30 to 105 s)
Release 1.2 and grade benches       223 s   2        benches, one after the other
==================================  ======  =======  ======================================

Sign-off's early check on the synthesized netlists of vrf_compact,
vrf_pivot_eco and vrf_metal_eco first failed on the exceptions check:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 106 s
           fail paths: 4 of 8 exceptions match no path in any mode: set_false_path at constraints/func.sdc:16,
           set_max_delay at constraints/func.sdc:21, set_false_path at constraints/func.sdc:24,
           set_case_analysis at constraints/shift.sdc:15

These are the scan exceptions of the locked constraints. Synthesis leaves
plain flops, and the layout swaps in scan flops after the floorplan and
stitches them after global placement, so no path can match yet. Sign-off
leaves this item unjudged for unstitched chains but not for a netlist
without scan flops, so each level has a tool row in ``signoff/pending``
(``early/NAME:exceptions:paths``), and the runs end ``SIGNOFF PARTIAL`` with
the item open. ``make spare-early`` stands in, since on the placed spare
base the same files match all eight exceptions.

Not checked
-----------

- No proof was run for the survivors that no port shows. Mutant 6 was not
  traced at the ports, and the reasons for 26 and 92 come from reading the
  RTL alone.
- The record run's commit (04c2296) predates that case as well. Its bench
  figures do not depend on it, and the release run's gate-level runs take
  the final bench. Before the record run, sign-off's gate-level runs of the
  final bench passed on vrf (20 of 20) and on the metal ECO (24 of 24).
- The three- and four-lane copies were not synthesized (apart from the
  trial), simulated as netlists, laid out or timed. Mutants at four lanes
  and C5's long-stall case were not run.
- The trial was not routed in detail or signed off, and its clean global
  route with the compact derivative's settings comes from one placement.
- Sign-off's early check on the three synthesized netlists does not judge
  whether the scan exceptions match a path (tool rows in the pending list).
- The memories have typical-only views, and no chip-level run was made.
