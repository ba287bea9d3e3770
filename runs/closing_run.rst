Closing sign-off run
====================

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit
82c4948. It rebuilt the block from synthesis to GDS and the hand-off views,
ran the project's checks and then the whole ``signoff run --record`` at 8
threads, in 19 min 46 s::

    check_slvt_share: PASS, SLVT 0 of 63877 cells is 0.0%, limit 25%
    check_clock_tree: PASS
    check_accum_loop: PASS
    check_scan_chains: PASS
    check_x_start: PASS
    SIGNOFF PASS vrf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lay outside the project's usual place, so sign-off found no lock to
compare and listed the lock check as not applicable. ``signoff lock`` in the
working checkout passes (LOCK PASS), and the release run repeats the check.
Record is not applicable in a recording run, which writes
``runs/signoff.csv``.

What changed since sign-off 2
-----------------------------

- Shift-mode constraints. The case value of scan_en was set on its port, and
  the ICG cells then passed no rising edge, so 6,720 of 9,601 register clock
  pins had no clock in that mode. The value now goes on the scan
  flops' SE pins and the memories' enable pins. The clock check covers both
  modes, and fails on any register or memory clock pin without an arrival
  (the case ``shift_clock_bad`` shows it failing on the old style). On the
  layout of sign-off 2 with the old shift constraints it gave::

      FAIL: 6720 of 9601 register and memory clock pins without a clock arrival in shift at slow
      FAIL: 6720 of 9601 register and memory clock pins without a clock arrival in shift at fast
- The project's layout timing had read its extracted parasitics into the
  database only, so its figures had no wire delay. It now reads them back
  through a SPEF, and the slack of one crossing path then equals sign-off's
  to 0.01 ps. The loop setup slack of sign-off 2's layout had been given as
  +105.5 ps on that basis.
- The sustained workload gained the event period figure, which was 732
  cycles on the RTL of sign-off 2 (review case C7). The drain copy of the
  seeds brought it to 688, and clock gates on the seed slots and the output
  FIFO entries, with a FIFO of 12 words, took back its area (case C8). A
  layout of the copy without the gates (a working tree that was not
  committed) closed in the flow's own report at +31.0 ps setup and +11.2 ps
  hold, with 67,230 cells, but started placement at 55.5% and failed the
  floorplan check::

      FAIL: utilization at placement start 55.47% is 54 +- 0.5% (with taps 55.89%)

Worst paths
-----------

Slack in ps from the run's timing tables (sta.tsv), endpoint first.

Setup at SS, func::

    34.1  lane[0].u_lane.c_product[13]/D       <- lane[0].u_lane.c_factor[2]/QN
    35.5  lane[0].u_lane.r_product[23]/D       <- lane[0].u_lane.r_factor[2]/QN
    36.0  refit[1].u_refit.b_product[22]/D     <- refit[1].u_refit.b_factor[3]/QN
    36.2  refit[1].u_refit.b_product[16]/D     <- refit[1].u_refit.b_factor[3]/QN
    36.3  u_solver.d_high[23]/D                <- u_solver.d_operand[15]/QN

Hold at FF, func::

    12.4  u_output.entry[7].word[44]/SI        <- u_output.entry[6].word[42]/QN
    12.6  u_axi.s_axi_rdata[9]/D               <- u_regs.response_data[9]/QN
    13.4  u_output.entry[9].word[21]/SI        <- u_output.entry[10].word[14]/QN
    13.8  u_input.head[95]/SI                  <- u_input.spare[76]/QN
    14.0  u_axi.s_axi_rdata[2]/D               <- u_regs.response_data[2]/QN

Setup at SS, shift (the reset's recovery against its 300 ps bound comes
first, at 287.0 ps; these are the setup checks)::

    6896.6  u_accum.u_clock_gate.u_cell/SE                <- scan_en
    6951.9  lane[1].u_lane.u_clock_gate.u_cell/SE         <- scan_en
    6992.8  lane[0].u_lane.u_clock_gate.u_cell/SE         <- scan_en
    7022.6  u_input.bank[0].slot[16].u_clock_gate.u_cell/SE <- scan_en
    7022.7  u_input.bank[0].slot[17].u_clock_gate.u_cell/SE <- scan_en

Hold at FF, shift: the same five paths as in func, because the scan data
pins are timed in both modes.

Registers behind the gates (project's clock check on the same layout): in
each mode and corner, 0 of 9,889 register and memory clock pins lack a clock,
and the 82 gates reach 8,448 registers. The worst chain paths into their
scan data pins in shift mode are +7,658.5 ps setup at SS (scan_in[6] to
u_solver.u_recip.reciprocal[5]) and +12.4 ps hold at FF (entry 6 to entry 7
of the output FIFO). No shift-mode violation was found, so no repair was
needed. The flow leaves scan_en free, which already gives these paths their
hold repair.

Drop
----

The peak of both rails lies at the pins of sum bank 3
(u_accum.u_bank_3.u_macro, at 122.1, 72.2 um): 2.42% (17.0 mV) on VSS and
2.25% (15.7 mV) on VDD, against 3%. It is an estimate, since the memories'
power comes from their typical abstracts and the requirement's figures.

Before and after
----------------

=================================  ================================  ======================
Figure                             Sign-off 2 (1e64422)              Closing run (82c4948)
=================================  ================================  ======================
Verdict                            OPEN (goals)                      PASS
Setup slack, SS                    +31.2 ps                          +34.1 ps
Hold slack, worst (FF)             +14.2 ps                          +12.4 ps
Event period                       not measured                      688 cycles
Throughput, pass one and two       0.501, 0.501                      0.501, 0.501
Cells after synthesis              56,634                            55,235
Cell area after routing            9,309 um2                         9,367 um2
Utilization at placement start     54.0%                             53.8%
Drop, worst rail                   2.40%                             2.42%
Power on the workload (TT)         70.9 mW                           69.9 mW
Clock skew, clk at SS              28 ps                             25 ps
Loop setup slack, SS               +105.5 ps (no wire delay)         +59.5 ps
Loop hold slack, SS and FF         +86.5, +39.8 ps (no wire delay)   +109.7, +49.6 ps
Mutants caught                     26 of 30, 19 of 20                27 of 30, 19 of 20
=================================  ================================  ======================

Not checked
-----------

- The memories' timing and power rest on their typical-only abstracts.
- DRC ran on 58 of the die's 288 windows.
- Sign-off's RTL check rests 819 of its 30,877 compare points on 64 random
  runs of 20,000 cycles rather than a proof, and compares with scan_en at 0
  only.
- The four-lane hold rule of review case C5 is not built.
