Release 1.1
===========

Release 1.1 gates the 14 memory clock pins and takes power and drop over the
workload window, the eight back-to-back events at the full lane rate between
the bench's ``workload_start_ns`` and ``workload_end_ns`` figures. The power
in that window falls from 81.8 to 56.9 mW, 0.695 of the release 1.0
baseline, and the memory clock pins from 37.73 to 13.44 mW.

Each run below was made from a fresh clone next to the other checkouts, so
that sign-off's lock check applied, with ``make signoff``, which rebuilds the
block from synthesis to GDS and the hand-off views, runs the project's checks
and then the whole sign-off at 8 threads.

Verdicts
--------

Record run, ``SIGNOFF_FLAGS=--record``, commit ee5398b, 27 min 5 s::

    check_slvt_share: PASS, SLVT 0 of 63411 cells is 0.0%, limit 25%
    check_clock_tree: PASS
    check_accum_loop: PASS
    check_scan_chains: PASS
    check_x_start: PASS
    check_memory_clocks: PASS
    SIGNOFF PASS vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record run wrote ``runs/signoff.csv``, which the release run compares.

Release run, ``SIGNOFF_FLAGS=--release``, commit fb79d71, 24 min 3 s::

    check_slvt_share: PASS, SLVT 0 of 63411 cells is 0.0%, limit 25%
    check_clock_tree: PASS
    check_accum_loop: PASS
    check_scan_chains: PASS
    check_x_start: PASS
    check_memory_clocks: PASS
    SIGNOFF PASS vrf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run also passed the lock check and the record check against
``runs/signoff.csv``. Between the two commits only the run records, the
README, the documents and the layout picture changed, and every figure of
the release run equals the record run's. Release 1.1 is commit fb79d71.

CI (``.ci/run`` in a fresh clone of fb79d71, with an empty HOME) gave
``ci: 6 passed, 0 failed`` in 7 min 54 s, and ``make check-cases`` showed
every bad input failing its check, ``memory_gate_open`` included.

Two earlier whole sign-off runs led to this one, both listed in
``runs/runs.rst``:

- The first layout with the gates (commit 4075a04) passed every check but
  the record, whose figures had moved. Its setup slack at SS was +26.2 ps and
  its loop setup +48.8 ps, 7.9 and 10.7 ps below release 1.0. Both losses
  came from placement, on the lanes' multipliers and on one adder of the
  loop whose launch flop sat on a later leaf of the accumulator's tree. The
  layout then repaired setup to 25 ps on its estimates and the loop to 55 ps
  more.
- A record run of commit 69db7f4 gave ``SIGNOFF PASS vrf: 28 passed``, but
  the tree builder had put a BUFx12f between each memory gate and its pin to
  balance the branch, so the x4 gate drove only that buffer. The stubs are
  now left untouched, and the builder balances at the gates' clock inputs.

Power and drop
--------------

Sign-off's power and ir checks, in the window (the sign-off configuration)
and over the whole run (the same configuration without the window, with
``--only power,ir`` on the record run's layout). The release 1.0 figures are
those of the power baseline record and the release 1.0 run.

==========================  ==============  ==============  ==============  ==============
Figure (TT)                 1.0 window      1.1 window      1.0 whole run   1.1 whole run
==========================  ==============  ==============  ==============  ==============
Power                       81.8 mW         56.9 mW         69.9 mW         35.5 mW
Memories                    61.7 mW         37.4 mW         61.5 mW         27.7 mW
Memory clock pins (14)      37.73 mW        13.44 mW        37.69 mW        3.87 mW
Logic                       20.1 mW         19.4 mW         8.4 mW          7.8 mW
Drop, VDD                   2.40%           1.48%           2.25%           1.02%
Drop, VSS                   2.58%           1.48%           2.42%           0.94%
==========================  ==============  ==============  ==============  ==============

The goal of the release, power in the window at most 0.85 x B = 69.5 mW, is
met at 56.9 mW (``goals``: ``power_mw 56.873 (at most 69.5)``). The memory
clock pins draw 0.356 of their baseline in sign-off's power, and the project's
memory clock check counts 0.354 (13.37 mW, limit 16.98 mW) from the pulses in
the window: every pin pulses exactly in its 2,048 to 2,560 access cycles of
6,078, a duty of 0.337 to 0.421. Gating alone met the goal, so no logic power
was recovered.

The drop peaks are 10.3 mV on VDD at the vertex memory (198.3, 48.6) um and
10.4 mV on VSS at sum bank 1 (97.8, 72.2) um. In release 1.0 both rails
peaked at sum bank 3, which drew 5.39 mW on its two clock pins and now draws
1.94 mW. The grid of release 1.0 was kept, since its window drop was within
3% and gating lowers it. The sum banks' facing supply stripes, which the 1.0
grid left without vias, are now joined, and the layout tool's report no
longer lists unjoined block pins. That report prints its own drop of 3.87% on
VDD and 3.72% on VSS, from 276 mW at SS with the layout tool's default
activity on every net. It is an early warning of the flow and no sign-off
figure (``flow/final_parasitics.tcl`` states what it assumes).

Before and after
----------------

==================================  ==========================  ==========================
Figure                              Release 1.0 (df3df65)       Release 1.1 record run
==================================  ==========================  ==========================
Setup slack, SS                     +34.1 ps                    +59.6 ps
Hold slack, FF                      +12.4 ps                    +7.9 ps
Loop setup slack, SS                +59.5 ps                    +118.9 ps
Loop hold slack, SS                 +109.7 ps                   +98.9 ps
Loop hold slack, FF                 +49.6 ps                    +44.3 ps
Bank read into the loop, setup SS   +596.8 ps                   +575.9 ps
Bank read into the loop, hold FF    +160.1 ps                   +173.0 ps
Cells after synthesis               55,235                      55,223
Cells, final                        63,877                      63,411
Utilization, start of placement     53.8%                       53.9%
Utilization, final                  57.1%                       57.0%
Clock skew (clk), latency           24.7 ps, 338 ps             13.3 ps, 309 ps
Mutants caught                      27 of 30, 19 of 20          26 of 30, 19 of 20
Coverage, lines and branches        99.9%, 99.5%                99.9%, 98.6%
Event period, throughput            688 cycles, 0.501 / 0.501   688 cycles, 0.501 / 0.501
==================================  ==========================  ==========================

Setup at SS rose by 25.5 ps because the layout now repairs setup to 25 ps on
its own estimates instead of to zero, and the loop's paths to 55 ps more. Hold
at FF lost 4.5 ps and stays within the 10 ps allowed. The loop's hold at SS
lost 10.8 ps, just beyond 10 ps. Both worst loop hold paths are the same
three-cell self-loop of one sum entry's flop (QN, an OA22 and a full adder's
sum, back to D): ``loop_sum[115]`` at 1.0 and ``loop_sum[85]`` now. The
flop's clock-to-output is 78.5 ps against 86.5 ps, because its QN drives two
loads (1.0 fF) where the 1.0 flop drove four (2.0 fF), and the rest is the
OA22 and the hold time. The loss does not come from the memory gates, and
98.9 ps of hold at SS carries no risk. Branch coverage fell from 99.5% to
98.6% because the gate checks' branch for an unknown enable is never taken
after reset (``rtl/vrf_regfile_64x64.sv`` and the three other wrappers).

The new survivor among the mutants, number 6, inverts the clock of one seed
slot's gate. It is listed with its reason in the verification plan, and the
survivors of release 1.0 (18, 26, 28 and control 91) are the same.

Memory clock gates
------------------

Each gate is an ICGx4 placed fixed beside its memory's clock pin and kept on
the clock as a node of the register tree. The tree builder balances the
memory pins behind the gates from +3.2 to +8.1 ps of the registers' mean
arrival at SS, and from -4.7 to +2.7 ps at FF (flow report of the record
run). The project's clock check on the final layout:

- no register or memory clock pin (9,893, the banks' write clocks included)
  without a clock arrival in func or shift, at SS or FF;
- the slew at every memory clock pin at most 77.7 ps at SS and 34.6 ps at FF,
  against the memories' 227 ps, each pin driven by its gate alone;
- the worst input hold of the memories at FF +17.9 ps (sum bank 2,
  ``waddr_in[0]``).

Worst enable setup at each memory gate, func at SS:

================================  ==============  ========================================
Gate                              Slack (ps)      From
================================  ==============  ========================================
``u_phi_table``                   +138.4          ``u_regs.command_address[15]``
``u_gain_table``                  +128.4          ``u_regs.command_address[15]``
``u_weight_table``                +144.7          ``u_regs.command_address[13]``
``u_event_buffer_0``              +296.2          ``drain_index[7]``
``u_event_buffer_1``              +279.8          ``lane[0].u_lane.valid[3]``
``u_vertex_memory``               +340.3          ``u_output.credits[0]``
``u_accum.u_bank_0`` read, write  +219.6, +408.7  ``pass_two[0]``, ``u_accum.write_valid``
``u_accum.u_bank_1`` read, write  +297.3, +519.5  ``pass_two[0]``, ``u_accum.write_valid``
``u_accum.u_bank_2`` read, write  +222.0, +405.4  ``pass_two[0]``, ``u_accum.write_valid``
``u_accum.u_bank_3`` read, write  +231.1, +521.4  ``pass_two[0]``, ``u_accum.write_valid``
================================  ==============  ========================================

The tightest enables are those of the three tables, whose writes come from
the register bank's command address.

Not checked
-----------

- Memory timing and power rest on the typical-only abstracts of the ten
  memories, so every path through a memory, the power and the drop are
  estimates. The abstracts charge a clock pulse alike with and without an
  access, which is what the gates save.
- The memory clock check and the wrappers' gate checks run on the RTL. The
  final netlist keeps the gates with the same enables by equivalence, and
  sign-off's power check counts the netlist's own pulses.
- Sign-off's DRC ran on 58 of the die's 288 windows.
- Sign-off's RTL check rests 850 of 30,891 compare points on 64 random runs
  of 20,000 cycles rather than a proof, and compares with scan_en at 0 only.
- The four-lane hold rule of review case C5 is not built, and only the
  two-lane build was laid out.
- Four mutants over all modules and one in control logic survive the bench,
  for the reasons given in the verification plan.
- The whole-run figures of release 1.1 come from a run with ``--only
  power,ir`` and a copy of the configuration without the window, on the
  record run's layout. That copy is not part of the project.
