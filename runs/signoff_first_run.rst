First whole sign-off runs
=========================

Two whole runs of ``signoff run signoff/vrf.toml -j 8`` were made on the
routed two-lane layout. Each took about 17 minutes.

First run (layout of de82d20)
-----------------------------

Setup, hold in both modes, clocks, electrical rules, routing, LVS, power,
coverage and mutants passed. Six checks failed::

    FAIL  structure    fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input":
                       s_axi_arprot[0], s_axi_arprot[1], s_axi_arprot[2], s_axi_awprot[0], s_axi_awprot[1] and 1 more
    FAIL  crossings    fail static/scan_in: scan_in: matches no crossing that an earlier entry has not taken
    FAIL  ir           fail drop/VDD: 3.13 % (at most 3), 21.9 mV at u_vertex_memory.u_macro (198.304, 48.624)
                       fail drop/VSS: 3.6421 % (at most 3), 25.5 mV at u_accum.u_bank_2.u_macro (122.116, 44.16)
    FAIL  drc          fail rule/M6.W.2: 510 of 'Max. vertical width of M6 : 640nm'
                       fail rule/V7.M7.EN.1: 58 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    FAIL  goals        fail bench_pass1_tracks_per_cycle: 0.501 (at least 0.75)
    ERROR record       runs/signoff.csv has no row for vrf

Diagnosis and fixes (commit 1e64422):

- The interface ignores the AXI4-Lite protection bits, so their inputs are
  read by nothing. They are listed under ``[[allow]]`` with that reason.
- In func mode scan_en is held at 0, so scan_in reaches no flop, and the
  crossing entry that named it matched nothing. The entry was removed.
- The drop map showed about 8 to 12 mV across the die and the peaks on the
  sum banks and the vertex memory, where the current enters the macros' M4
  pins through the M5 straps. The VSS bumps had been modelled on two rows
  only (12 points against 18 for VDD).
- Every M6 marker stood at a crossing of an M5 strap with an M8 strap. The
  M5 to M8 via stacks leave M6 pads as tall as the M8 strap is wide (1.6
  um), and M6 allows 0.64 um. The V7 markers lay at the same stacks.
- The M8 straps were made 0.544 um wide at a pitch of 3.6 um, which keeps
  their share of the area and puts three times as many via stacks into the
  M5 straps over the banks. The VSS bumps were given the same three rows as
  VDD.

Second run (layout of 1e64422)
------------------------------

::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
            note: 57338 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  goals        0 of 2 items passed
            fail bench_pass1_tracks_per_cycle: 0.501 (at least 0.75) [open: ...]
    SIGNOFF OPEN vrf (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

======================  ===============  ===============
Figure                  First run        Second run
======================  ===============  ===============
Setup slack, SS         +25.1 ps         +31.2 ps
Hold slack, worst       +12.7 ps         +14.2 ps
IR drop, worst rail     3.64%            2.40% (16.8 mV)
DRC rules broken        2 (568 markers)  0
Power, workload at TT   70.9 mW          70.9 mW
======================  ===============  ===============

The second run was made with ``--record`` and wrote ``runs/signoff.csv``.
Its only open item is the pair of throughput goals. The locked bar of 0.75
is the three-lane figure, and the block, built at the two lanes that the
first synthesis chose, meets the specification's bar of 0.5. Both rows stand
in ``signoff/pending``.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was then run in a fresh clone of commit ae855ad, after RTL
freeze, from an empty build folder (22 minutes at 8 threads). The placed
DEF came out identical to that of the recorded run, every project check
gave the same figures, and sign-off ended in SIGNOFF OPEN with 28 checks
passed, the record check among them, and the goals check open.

The project's own checks (``make checks``, 2.5 minutes) passed on the same
layout::

    check_slvt_share: PASS, SLVT 0 of 63836 cells is 0.0%, limit 25%
    PASS: clk skew 34.2 ps in func at slow, limit 60 ps
    PASS: clk skew 19.1 ps in func at fast, limit 60 ps
    PASS: aclk skew 0.4 ps in func at slow, limit 60 ps
    PASS: setup slack of the loop at slow is 105.5 ps
    PASS: hold slack of the loop at slow is 86.5 ps
    PASS: hold slack of the loop at fast is 39.8 ps
    SHIFT DONE, 696 cycles, 0 chains failed
    X START DONE, 0 outputs unknown

The clock check measures the tree in func mode only. The tree is the same in
shift mode, where the timer passes no rising edge through the clock gates
whose test enable is held at 1. The constraints set no clock-path slew
limit, so no per-pin clock slew check is made beyond sign-off's own.

Not judged by these runs: the memories' timing and power, which rest on
their typical-only abstracts (sign-off marks those paths and the drop as
estimates); DRC on the 230 windows outside the 58 that the deck sampled;
and 853 of 30,013 compare points of the RTL check, which rest on 20,000
random cycles instead of a proof.
