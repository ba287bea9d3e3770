Release 1.0
===========

Release 1.0 of vrf is commit df3df65. It was made from a fresh clone of that
commit with ``make signoff SIGNOFF_FLAGS=--release``, which rebuilt the block
from synthesis to GDS and the hand-off views, ran the project's checks and
then ``signoff run signoff/vrf.toml --release`` at 8 threads, in 19 min 5 s.

Verdicts
--------

Closing run, ``--record``, commit 82c4948 (``runs/closing_run.rst``)::

    SIGNOFF PASS vrf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Release run, ``--release``, commit df3df65::

    check_slvt_share: PASS, SLVT 0 of 63877 cells is 0.0%, limit 25%
    check_clock_tree: PASS
    check_accum_loop: PASS
    check_scan_chains: PASS
    check_x_start: PASS
    SIGNOFF PASS vrf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run also passed the lock check and the record check against
``runs/signoff.csv``. Between the two commits only documents, run records
and a comment in the shift-mode constraints changed, and every figure of the
release run equals the closing run's.

Targets
-------

================================  ====================================  ============================================
Target                            Specification                         Measured in both runs
================================  ====================================  ============================================
Clock                             1.0 GHz at SS, 0.63 V, 100 C          setup slack +34.1 ps
Hold                              SS and FF                             worst +12.4 ps (FF)
Shift mode                        every register timed                  0 of 9,889 clock pins without a clock
Throughput                        LANES/4 = 0.5 in each pass            0.501 and 0.501
Event period                      at most 700 cycles                    688 cycles
One-vertex netlist run            bit-exact at the full lane rate       5 events, 1,135 results, 0.502 and 0.500
                                                                        tracks a cycle, final routed netlist
Cells after synthesis             about 50,000, at most 100,000         55,235
Starting utilization, outline     54%, fixed outline                    53.8%, 238.68 x 119.34 um
SLVT share                        at most 25%                           0%
Static IR drop                    at most 3% each rail                  2.42% over the whole run (estimate)
Power, workload at TT             none                                  69.9 mW over the whole run (estimate)
Vertex-sum loop slack             reported at SS and FF                 setup +59.5 ps at SS, hold +109.7 ps at SS
                                                                        and +49.6 ps at FF
DRC, LVS                          clean                                 clean
Mutants, coverage                 85% and 70%, 90%                      27 of 30 and 19 of 20, 99.9% and 99.5%
================================  ====================================  ============================================

The one-vertex figures come from sign-off's netlist bench, which simulates
the ``one_vertex`` run on the netlist written from the final DEF, from three
random start states and from all ones. The loop slack comes from the
project's loop check, which times every path from one of the 252
``u_accum.loop_sum`` flops to the D pin of one of them, on the extracted
parasitics of the routed layout. Its worst paths run from
``u_accum.loop_sum[0]`` to ``loop_sum[27]`` (setup) and from
``loop_sum[115]`` to itself (hold at both corners).

Not checked
-----------

- Memory timing and power rest on the typical-only abstracts of the ten
  memories, so every path through a memory, the power and the drop are
  estimates.
- Sign-off's DRC ran on 58 of the die's 288 windows.
- Sign-off's RTL check rests 819 of 30,877 compare points on 64 random runs
  of 20,000 cycles rather than a proof, and compares with scan_en at 0 only.
- The four-lane hold rule of review case C5 is not built. The release is the
  two-lane build, and no four-lane layout was made.
- Three mutants over all modules and one in control logic survive the bench,
  for the reasons given in the verification plan.

Power and drop in the workload window
-------------------------------------

The power and drop above were averaged over the whole workload run, of
which the eight back-to-back events at the full lane rate take only the last
6,078 of 21,697 ns. Sign-off's power and ir checks on the release 1.0 layout
over that window alone gave 81.8 mW and a drop of 2.40% on VDD and 2.58% on
VSS (``runs/power_baseline.rst``). Both rails stay within the 3% limit, so
release 1.0 also meets its drop limit at full-rate activity.
