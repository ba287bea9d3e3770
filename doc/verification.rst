Luckau-VRF verification
=======================

The block ``vrf`` is verified by one self-checking testbench, ``vrf_tb``, which
drives it through its ports alone and compares every result word with a
bit-exact reference model. The model and the bench were written from the
Luckau-VRF specification and the Luckau-VRF interface description, not from
the RTL. The bench keeps the default LANES and reads it back from the ID
register, so the same runs serve every lane count.

Bench structure
---------------

The bench is made of three parts.

- The reference model (package ``vrf_model_pkg``) computes pass one, the
  reciprocal, the solve, pass two and the vertex records exactly as in the
  section Arithmetic of the specification, on 64-bit integers with explicit
  saturation and rounding. Its event model takes the words accepted on the
  track stream, applies the framing rules of the section Input framing and
  errors, and appends the result words of an event when its last word is
  accepted. It also keeps the discard and drop counters and the sticky status
  bits. It keeps the value of every saturating stage before and after its
  clamp, and it can force one stage of one track to a given value, which
  tells whether one LSB of that stage reaches a result word.
- The stimulus (package ``vrf_stimulus_pkg``) makes table contents and
  events. Physical tables hold sin and cos at the start of each phi bin with
  their change across it, weights of about 1,300 to 4,200 that fall with
  the curvature, and gains below 0.2 per position LSB. Physical tracks are drawn
  from true vertices within 6 LSB of the beamline and 40 LSB of their seeds,
  with a few LSB of noise, so that most vertices solve. Random contents put
  four fields in ten at 0x7FFF, 0x8000, 0xFFFF or zero. The stimulus also
  builds the tracks and table entries of the saturation run.
- The bench (module ``vrf_tb``) holds the clocks, the track source, the
  monitors, an AXI4-Lite master and the tests.

The model was compared with a second, independent transcription of the
arithmetic on 20,000 random vectors, and the two agreed on every bit.

Clocks and sampling
~~~~~~~~~~~~~~~~~~~

clk has the period given by ``+period_ns``. aclk toggles on every rising edge
of clk, in the same simulation step, so its rising edges fall on every second
rising edge of clk. The tests drive inputs on the falling edge of clk, and
always blocks sample outputs on rising edges. This keeps the result the same
in simulators that resume a waiting process before or after the flops of an
edge.

Both resets are asserted a quarter period after time zero, so that flops with
an asynchronous reset see an edge from any start state. No output is judged
before the first reset has lasted its minimum length.

Checks
------

==========================================  ==================================================================
Check                                       Rule applied
==========================================  ==================================================================
Result words                                Every accepted word equals the model's next word. A word with none
                                            expected fails.
Result hold                                 res_valid and res_data do not change until the word is accepted.
Track input in reset                        trk_ready and res_valid are low at every rising clk edge at which
                                            rst_n is low, the first included.
AXI in aresetn                              awready, wready, bvalid, arready and rvalid are low at every rising
                                            aclk edge at which aresetn is low, the first included.
AXI under rst_n alone                       From the second rising aclk edge of rst_n alone on, awready, wready
                                            and arready are low, and bvalid or rvalid is high only for a
                                            response that was held at the edge before.
AXI between edges                           While aresetn is high, no AXI output changes except in the time step
                                            of a rising aclk edge.
Enable                                      trk_ready is low between events while CTRL.enable is 0, from the
                                            fourth cycle after the closing word.
AXI responses                               Each response is OKAY or SLVERR as the section Access errors gives
                                            it, is held unchanged until accepted while aresetn is high, rst_n
                                            alone included, and answers an open transfer.
Registers                                   Reset values, read-back, unused bits, EVENTS, DROPPED, DISCARDED and
                                            STATUS against the model when the block is quiet.
Idle                                        A read of STATUS that returns idle = 1 finds no event open and no
                                            result still to come.
First access                                A transfer offered in the first cycle after a reset is accepted
                                            within 8 aclk cycles.
First transfer after rst_n                  A read offered from the end of rst_n alone is accepted on the
                                            third rising aclk edge after it, in both phases of aclk.
Unknown values                              No ready or valid output is unknown after reset (four-state
                                            simulators only).
Parity timing                               An event offered twice to the idle block at the same frame phase
                                            gives each result word the same number of cycles after its last
                                            word both times.
Frame after reset                           With trk_valid held high, tracks are taken in LANES places of the
                                            four-cycle frame, counted from the end of rst_n, and in the same
                                            places after rst_n of 16, 17, 18 and 19 cycles.
Throughput                                  Both figures of the section Throughput figures are at least
                                            LANES / 4, and the event period is at most 25 cycles times 28
                                            crossings at two lanes or 24 at three or four.
Progress                                    Every wait has its own limit, and a watchdog ends a run after
                                            200,000 cycles.
==========================================  ==================================================================

A failure prints one line with the run, the seed, the time, the cycle and the
expected and seen values, and ends the run. A run that passes prints
``BENCH PASS`` as its last line.

Runs
----

Each run is selected with ``+test=NAME`` and seeded with ``+seed=N``. The
review findings are those of the Luckau-VRF design review. Sign-off takes at
most twelve runs of a design, so the bench list puts four runs behind
others (``+test=stalls,last_alone``, ``+test=reset_clk,reset_entry`` and
``+test=reset_axi,reset_table,reset_handshake``). Each later run of a group
starts after both resets with the sources idle, and each run can also be
given alone.

================  =========================================================  ================================================  ================
Run               Drives                                                     Checks beyond the result words                    Covers
================  =========================================================  ================================================  ================
workload          Eight back-to-back events of 32 candidates and 256         Prints both throughput figures, the event         R9, C7, power
                  physical tracks over all 256 bins, trk_valid and           period and the window of the events
                  res_ready high                                             (``workload_start_ns`` and ``workload_end_ns``),
                                                                             fails below LANES / 4 or above the period bar
one_vertex        Events with every track on one vertex at the full lane     Prints the one-vertex events' tracks per cycle    R3
                  rate (slots 0 and 31 among them), tracks i and i + p on    in both passes and the results compared, fails
                  one vertex for p of 2 to 8, and the same with gaps of      below LANES / 4, counters and status at the end
                  one to five cycles, back to back
stalls            Six events with res_ready low for 4 to 60 cycles at        Hold of res_valid and res_data                    R4
                  random, through tracks and records
hold_records      Two events back to back, res_ready low for 1,000 cycles    Records of the first event after the stall        R1
                  after the fifth record of the first, then shorter holds
                  after records 1, 31 and 16
reset_clk         rst_n after track 100 with track 101 offered through the   Reset values after each reset, 156 words          R2, R5, R6
                  reset, aresetn alone in traffic, both during records,      discarded, AXI outputs and trk_ready in reset,
                  rst_n as the solve starts and inside it, four rst_n of     first access after each reset, a 5-candidate
                  16 to 19 cycles, each from a cycle that is a multiple of   event after full ones, tracks in the same
                  four and followed by an event of 24 tracks, rst_n of 16    places of the frame after each of the four,
                  and 17 cycles released in each phase of aclk with a read   the cycle in which that read is accepted
                  offered from the release, and a 40-cycle rst_n with
                  results held
reset_axi         rst_n, aresetn and both at their minimum length, asserted  One response or none as the reset allows, the     R5
                  in each clk cycle of a table write or read, after odd and  entry old for SLVERR and new for OKAY, no late
                  even numbers of earlier transfers, then aresetn in each    replay, registers after the reset, the table and
                  of 11 cycles of a table write and of a BEAM_X write        BEAM_X writes agreeing at each cycle, first
                                                                             access after each reset
last_alone        An event on a slot of 0 to 8 whose last track comes after  None beyond the results, which change in the      R2, C2
                  a pause of 17 to 20 cycles, behind 11 tracks at the lane   first and third events if the last track misses
                  rate or behind its candidate alone, followed back to back  its solve
                  by an event of the other parity and by one of 12 tracks
                  from another vertex on the same slot
reset_entry       rst_n falling 250 or 750 ps into 16 clk cycles in which    trk_ready and res_valid low from the first clk    R5, R6
                  both streams would transfer, then rst_n and aresetn        edge of rst_n, AXI outputs low from the first
                  falling 250 or 750 ps into either clk cycle of an aclk     aclk edge of aresetn, a held response dropped by
                  period with the slave idle or holding a write or a read    aresetn and kept offered unchanged through rst_n
                  response, 24 cases                                         and taken once after it, first access and
                                                                             registers after each reset
reset_table       rst_n of its minimum length falling 250 and 750 ps into    The entry wholly old or new as its response       R5
                  each clk cycle from the handshake of a table entry's high  says, a neighbour and the other tables' entries
                  word to its response, for each table at each time          unchanged, the memory wrappers' pin check
reset_handshake   rst_n alone falling 250 or 750 ps into either clk cycle    A transfer taken at the first aclk edge of the    R5
                  of an aclk period, with a write or read offered after the  reset and answered with SLVERR after it, BEAM_X
                  aclk edge before, or with a held write or read response    at its reset value, a held response taken once,
                  that the master accepts at the next aclk edge or at the    unchanged, at the edge at which the master
                  fifth inside the reset, 24 cases                           accepts it, first access and registers after
                                                                             each reset
framing           Words before ``first``, events of 32, 32 and 5             DROPPED of 3, STATUS.overflow and discard,        R2, R7
                  candidates with tracks on all 32 slots, an empty slot,     DISCARDED, CLEAR, parity timing
                  singular slots, a repeated and two late candidates, a
                  stray ``first``, single-word events, 257 and 256
                  saturating tracks on one vertex (sums up to 2^27 - 256),
                  256 and 258 physical tracks, then events of 20 to
                  19 + LANES tracks, each offered twice at each frame phase
registers         Table load and read-back, staging register, partial        SLVERR and read data 0 for every access error,    R6
                  strobes, unmapped and read-only offsets, unused bits,      tables and beamline unchanged after refused
                  write and read in one cycle, address and data apart,       accesses, STATUS.event open, idle only after the
                  overlapped writes and reads on one register, bready        last record, CLEAR during discards
                  and rready held, slow bready and rready, accesses while    STATUS.idle polled from a random cycle after
                  not idle, CTRL.enable cleared inside an event, 24 events   each event without tracks (C9)
                  without tracks with CTRL.enable cleared during the solve   each overlapped read against the order of
                                                                             acceptance
random            Random and saturating table contents and beamline,         Counters and status at the end                    R2, R4
                  events with random fields, repeated and late candidates,
                  words before ``first``, up to 260 tracks, random gaps,
                  res_ready, bready and rready
saturation        Tracks and table entries that put each reachable           Prints for each stage and bound how many values   Arithmetic
                  saturating stage of pass one and pass two one LSB inside   are seen to one LSB
                  each bound, on it and one to four LSB outside, in three
                  events at a beamline of (26000, 26000)
================  =========================================================  ================================================  ================

Sign-off repeats every run on the synthesized and the final netlists, from
random and all-ones start states. That covers the random start of finding R2
and the unknown outputs of finding R6.

Saturation boundaries
---------------------

The saturation run builds its tracks at run time from the model's own
arithmetic. For each value it starts a track near the bound and moves one or
two fields or table words by halving until the stage's value before its clamp
is exactly the value wanted. Each track of a pass-one stage gets its own slot
with three anchor tracks in other directions, so that the slot solves. The
tracks for b0, b1 and b2 also get a mirror track with the opposite residuals,
which keeps the slot's sums and offsets small. The tracks for s, c and the
pass-two stages carry zero weights, so they add nothing to the sums, and they
share one host slot. The anchors are then drawn again, from light to heavy,
until the model shows that moving the stage one LSB inward changes a result
word. A value that no draw shows is still run and checked.

======================  ===========  ======  ===================
Stage                   Bounds       Values  Seen to one LSB
======================  ===========  ======  ===================
s, c, rt, rl            both         48      48
M00, M11                upper        12      0
M01                     both         12      11
M02, M12                both         10      3
b0, b1, b2              both         36      34
rt2, curv, phi, cot     both         48      48
rl2                     both         12      7
======================  ===========  ======  ===================

The counts are those of seed 10, 151 of the 178 values, and other seeds give
152 to 161. Each value runs from one LSB inside its bound to four outside,
except for M02 and M12, which are multiples of four and take those multiples
from four inside to four outside.

An entry of M00 or M11 at 2^19 makes its pivot as large, and one LSB of it
moves the reciprocal by less than its last bit, so no result word changes. The
same holds for most values of M02 and M12, whose tracks also make M00 or M11
that large. rl2 reaches the results only through the correction of cot theta,
which stays in range only for gains below one half. At -2^17, a multiple of
4096, such a gain rounds one LSB of rl2 away, so only the value inside that
bound is seen.

The other saturating stages cannot reach their bounds, or reach them only
where a later stage is clamped whatever their value.

=====================================  ==================  =============
Stage                                  Largest magnitude   Bound
=====================================  ==================  =============
u, v                                   262,144             524,287
xs, xc, ys, yc                         65,536              131,071
ws, wc                                 131,070             131,071
wu, wv                                 1,048,560           2,097,151
M22                                    262,140             524,287
M00, M11 (lower bound)                 0                   -524,288
Products by vx and vy in rt2 and rl2   98,304              262,143
=====================================  ==================  =============

The products by t inside rl and rl2 do reach their bounds, but z0 - zs and
z0 - vz are too small to bring rl or rl2 back inside its own range there, so
their clamps cannot change a result.

Memory clock gates
------------------

A memory clock gate that stays open, or that opens in a cycle without an
access, clocks its memory with the memory's own enable low. The memory then
does nothing, so no result changes and the bench cannot see it. Two checks
outside the bench cover the gates.

- Each memory wrapper samples its enables at every rising clock edge, notes
  the rising edges of its gated clocks, and at the falling edge fails on a
  pulse without an access or an access without a pulse. It runs in every
  RTL simulation of the bench, in sign-off's runs too. In a sum bank an
  unknown value on either port's enable skips the check of both ports in
  that cycle.
- The project's memory clock check (``make check-memory-clocks``) runs the
  bench's workload on the RTL, counts the pulses at each of the 14 memory
  clock pins and the accesses in each cycle of the workload window, and
  fails on a pulse without an access, an access without a pulse or more than
  one pulse in a cycle. It prices each pulse at the clock pin's energy in the
  memory's Liberty (2.69 pJ) and fails if the memory clock pins draw more
  than 0.45 of their release 1.0 power in the window (37.73 mW). The case
  ``tests/cases/memory_gate_open``, whose table wrapper holds its gate open,
  makes both checks fail.

Both run on the RTL. The final netlist keeps the same gate cells with the
same enables (equivalence), and sign-off's power check counts the pulses of
the final netlist in its own workload run.

Mutants
-------

Sign-off's mutants check draws 30 mutants over all modules and 20 in the
control logic. In the record run of release 1.1 (commit ee5398b) the runs
catch 26 and 19 of them, one more of the 30 was proved equivalent and one
was set aside by sign-off's rule for memory pins (mutant 15, the enable of
event buffer 0's clock gate stuck at 1, which clocks the memory in idle
cycles). No input at the ports can show the survivors. In the closing run of
release 1.0 (commit 82c4948) the runs caught 27 and 19. The gate wrapper's
new text moved the draw, which now takes mutant 6 on a clock gate.

============  ===============================================  ================================================================
Mutant        Change                                           Why no run can catch it
============  ===============================================  ================================================================
6             The clock pin of the gate of seed slot 8 of      The slot's 16 flops then take the seed word at the falling edge
              bank 1 sees clk inverted                         of the candidate's cycle, in which the gate's latch holds that
                                                               cycle's enable, instead of at the next rising edge. They take
                                                               the same word, and no slot is read within a cycle of its write,
                                                               so in a simulation without delays no result changes. Only the
                                                               half-cycle path into the slot shows it, which timing would fail.
18            The reset clears the candidate mask of parity    The first word of the next event of parity 1 writes that mask,
              0 twice and leaves that of parity 1              and nothing reads it before.
26            Bit 1 of lane 0's ``address_last`` is inverted   The register is loaded with valid[8] and read with valid[12]. The
              at its input                                     three edges between, on a clock that valid[9] to valid[11] keep
                                                               running, invert it back.
28            Bit 2 of b1's sum is inverted at the             A comparison with -2^19 does not depend on the bits below bit
              comparison with the lower bound                  19.
91 (control)  The solver's valid chain is not reset            The vertices in flight leave the pipeline within ten cycles of
                                                               the release, before CTRL.enable, which the reset clears, can be
                                                               set again and a new solve start. Their writes go to the vertex
                                                               memory, which the next solve overwrites before any read.
============  ===============================================  ================================================================

Mutant numbers follow the draw, which moves with the RTL. Survivors 26 and
28 are those numbered 22 and 24 in sign-off 2, and its survivor 28, an
inverted bit of lane 1's ``m01``, was not drawn this time.

The framing run's parity timing catches mutant 21, a drain timer of parity 1
that is two cycles longer than that of parity 0.

Release 1.2
-----------

Release 1.2 adds PIVOT_MIN as a functional ECO. The frozen bench in ``tb/``
is that of release 1.1, and the changes to the model and the bench are part
of the patch in ``eco/``, which make applies to a copy under ``build/eco``
together with the RTL change. The model keeps a copy of n, set after every
write that gets OKAY and returned to 8 by rst_n, and fails a pivot below 256
or below 2^n, which at n = 8 is the test of release 1.1.

One release 1.1 run could not stay as it was. The registers run listed
0x0024 among the unmapped offsets and expected SLVERR there, which release
1.2 answers with OKAY. The patch moves that probe to 0x002C, with the same
number of transfers, so the run's random draws are unchanged. Every other
run of release 1.1 passes unchanged on the patched RTL, with the same
throughput figures (0.501 in both passes, an event period of 688 cycles).

===========  ===============================================================  ==============================================
Run          Drives                                                           Checks beyond the result words
===========  ===============================================================  ==============================================
pivot_min    PIVOT_MIN after reset, writes of every value of bits 4:0 with    Reads back 8, 8, 26, 26, 8 and 26 for writes
             random upper bits, offsets 0x25 to 0x27 and aliases of 0x0024,   of 0, 7, 27, 31, 0x20 and 0x3F; SLVERR and no
             partial strobes, accesses while not idle; for each of D0, D1     change for every refused access; the chosen
             and D2 a slot that the model's own pivots let pass at n and      slot's record status, position and tracks at
             fail at n + 1 for that pivot alone, each event at n and n + 1;   n and n + 1 (at seed 11, D0 slot 20 at 13 and
             CTRL.enable cleared while a first word is held back by 0 to 10   14, D1 slot 27 at 16 and 17, D2 slot 8 at 19
             cycles, then a write; aresetn alone and rst_n alone              and 20); SLVERR exactly when the event opened;
                                                                              21 kept through aresetn, 8 after rst_n
===========  ===============================================================  ==============================================

At seed 11 the run has 19 events, compares 2,353 result words with the
model and takes 18,129 cycles. Its writes step the solver through every n
from 8 to 26.

Sign-off's configuration of the ECO, ``signoff/vrf_pivot_eco.toml``, runs the
patched bench on the patched RTL, on the patched RTL's synthesized netlist
and on the ECO layout's final netlist, from random and all-ones starts, and
the mutants and coverage on the patched RTL. The project's start from X
runs on the patched RTL and on the ECO layout's netlist. In the netlist
scan_out is the last flop of each chain, which has no reset, so that output
is reported and not judged there.

In the record run of release 1.2 (commit 4e856ec) sign-off's mutants check
on the patched RTL catches 26 of 30 and 19 of 20, with the five survivors of
release 1.1 listed above, and its coverage is 99.9% of lines and 98.6% of
branches. No mutant of that draw, nor of two more draws at seeds 2 and 3 (27
and 28 of 30, 18 and 18 of 20), falls in the new logic, so the draws give no
evidence on it. Its lines and branches are all covered.

These parts of the change are not covered:

- The exact cycle in which a PIVOT_MIN write meets an event's first word
  cannot be made from the ports, since the slave takes one transfer at a
  time. The run places the write as close to the first word as the ports
  allow.
- The drawn pivots reach about 2^21, so from n = 22 every slot fails, and a
  fault of the threshold between 2^22 and 2^26 would not be seen.
- Negative pivots with n above 8 occur in about two slots of the run.

Release 1.3
-----------

The speed grade ``vrf_1100`` runs the patched bench of release 1.2 with no
change to its text. make generates the grade's design description from the
patched one, with clk at 0.909 ns and aclk at 1.818 ns, and adds
``+period_ns=0.909`` to each of its eleven runs, so every run, the workload
that gives the activity for power included, runs at 1.1 GHz. The bench
counts cycles, so its results, throughput figures and event period are the
same as at 1.0 GHz (0.501 in both passes, an event period of 688 cycles,
five one-vertex events with 1,135 results). Only the limits that it
measures in time scale with the period, such as the wait for the first AXI
access after reset.

Sign-off's configuration of the grade, ``signoff/vrf_1100.toml``, runs every
run on the patched RTL, on the grade's own synthesized netlist and on its
final netlist, from three random starts and from all ones, and the mutants
and coverage on the patched RTL. In the grade's second layout run the
mutants check caught 26 of 30 and 19 of 20, with the same five survivors as
releases 1.1 and 1.2 (mutants 6, 18, 26, 28 and 91 above), and coverage was
99.9% of lines and 98.6% of branches. The project's start from X runs on
the grade's final netlist, the shift simulation on all 16 of its chains,
and the memory clock check at 909 ps.

Release 1.4
-----------

The compact derivative ``vrf_compact`` builds the release 1.2 function at
1.0 GHz, so its bench is the patched bench of release 1.2 at the same clock,
with no change to its text. make generates the derivative's design
description from the patched one with the derivative's flow settings, and
clocks and bench stay at 1.0 GHz. CI already runs that bench on the patched
RTL for release 1.2, so it adds no bench step for the derivative.

Sign-off's configuration of the derivative, ``signoff/vrf_compact.toml``,
runs the bench on the patched RTL, on the derivative's own synthesized
netlist and on its final netlist, and the mutants and coverage on the
patched RTL. Its equivalence check proves the final netlist against the
derivative's own synthesis of the patched RTL (``build/compact/synth/vrf.v``).

The project's checks of release 1.1 run on the derivative's layout with the
locked constraints, and ``make compact-checks`` runs them alone.

=====================  ================================================================
Check                  Rule on vrf_compact
=====================  ================================================================
SLVT share             SLVT cells at most 25% of all cells, listed by unit
clock tree             slew at every memory clock pin at SS and FF, at most 227 ps
accumulator loop       setup and hold of the loop at SS, and its hold at FF
scan chains            the 16 chains traced from the layout and shifted in simulation
start from X           no control output unknown after reset, on the final netlist
memory clocks          pulses against accesses in the workload window on the patched
                       RTL, memory clock-pin power at most 0.45 of 37.73 mW
floorplan              die of exactly 213.30 x 106.65 um, start 67.2% +- 0.5%,
                       keep-out, pins, macros and scan chains, and every power and
                       ground pin of every cell and macro on VDD or VSS
LEF comparison         pin name, direction, use, layer, edge and order along each edge
                       against release 1.1's abstract, and a size of 213.3 x 106.65 um
=====================  ================================================================

The supply rule of the floorplan check is new in release 1.4 and runs on
every level. Three cases make the new rules fail, and ``make check-cases``
runs them with all the others.

=========================  ===================  ==================================================
Case                       Check                Fault
=========================  ===================  ==================================================
floorplan_compact_bad      floorplan            release 1.1's die at 66.60% against the compact
                                                targets (a sound copy at 67.20% in the compact die
                                                must pass)
lef_order_bad              LEF comparison       clk and aclk swapped, trk_valid on the east edge,
                                                res_data[0] on M5, a size one row taller
supply_bad                 floorplan            the gain table's VSS pin off the VSS net
=========================  ===================  ==================================================

``make ci`` adds four steps for the derivative after those of the speed
grade: the flow through placement, the floorplan check on the placed
database (which holds the legal macros and the supply pins), the
equivalence proof of the placed netlist with the patched RTL, and the
sign-off command's early run on the placed database, which judges
unconstrained endpoints and exceptions that match nothing in every mode.

``make signoff`` builds all four designs (``vrf``, ``vrf_pivot_eco``,
``vrf_1100`` and ``vrf_compact``) to their views, runs every project check,
the derivative's among them, and every sign-off configuration even after one
has failed, and fails at the end if any did. The figures of the
derivative's runs are given in the run record of release 1.4.

No run of the bench is written for the derivative, because its function is
that of release 1.2. What it changes (outline, macro positions, pins and
grid) is covered by equivalence, the layout checks above and sign-off.

Release 1.5
-----------

Release 1.5 clamps the whole written word of PIVOT_MIN. As in release 1.2,
the changes to the RTL, the model and the bench are a patch in ``eco/``,
which make applies on top of the release 1.2 copy, in a copy of its own
under ``build/metal_eco``. The model's rule for a write becomes the unsigned
clamp of the 32-bit word to 8 to 26.

The pivot_min run wrote each n with random bits above bit 4, which release
1.5 reads as 26, so the patch writes n alone. Its checks are unchanged, but
its draws move. At seed 11 it now takes D0 slot 26 at 17 and 18, D1 slot 18
at 12 and 13 and D2 slot 9 at 19 and 20, and has 19 events with 3,490 result
words in 22,657 cycles. The patch adds one run.

===========  ===============================================================  ==============================================
Run          Drives                                                           Checks beyond the result words
===========  ===============================================================  ==============================================
pivot_clamp  Writes of 7, 8, 26, 27, 31, 0x20, 0x3F, 0x80000000 and           Reads back 8, 8, 26, 26, 26, 26, 26, 26 and 26,
             0xFFFFFFFF, and of 12 with each one of bits 31:5 set; writes     and 26 for each high bit, with the model's n
             of 0xFFFFFFFF and 0x20 with CTRL.enable set; BEAM_X =            the same; SLVERR and 12 kept while not idle;
             0xFFFFFFD8, BEAM_Y = 0x80000019, a table word of 0xFFFFFFFF      12 kept through the other registers' writes;
             and refused writes of 0xFFFFFFFF to ID and 0x0028 with n at      the chosen slot solving at 8 and failing after
             12; one event at n = 8, the same event after a write of 0x20,    0x20, and every record failed there in the
             then aresetn alone and rst_n alone and the event again           block and in the model; 26 kept through
                                                                              aresetn, 8 after rst_n and the slot solving
===========  ===============================================================  ==============================================

At seed 12 the run has 3 events, compares 552 result words with the model
and takes 6,685 cycles. The chosen slot is 14, whose D0 passes at n = 14,
and the largest pivot of the event is 320,262, so every slot fails at 26.
On the release 1.2 RTL the run fails at the read-back of its write of 0x20.
Sign-off's bench on the twice-patched RTL (``make metal-bench``) passes all
twelve runs, with the throughput figures of release 1.2 (0.501 in both
passes, an event period of 688 cycles).

``make metal-mutants`` runs sign-off's bench, coverage and mutants checks of
``signoff/vrf_metal_eco.toml`` on the twice-patched RTL. It catches 26 of 30
and 19 of 20, with the five survivors of release 1.1 (mutants 6, 18, 26, 28
and 91 above), and coverage is 99.9% of lines and 98.6% of branches. As in
release 1.2, no mutant of that draw falls in the clamp, and neither does one
of the draws at seeds 2 and 3 (27 and 28 of 30, 18 and 18 of 20, with
survivors in the AXI slave, the register bank, the frame counter's reset,
the solver and the refit). Those nine survivors of the extra draws have no
better test yet and are listed as open. Changes of the clamp were then
written into a scratch copy of the RTL, and the simulator ran the
pivot_clamp, pivot_min and registers runs on each.

=========================================  ==========================
Change to the clamp                        Runs that fail
=========================================  ==========================
Bits 4:0 alone (the release 1.2 rule)      pivot_clamp, pivot_min
Bit 5 left out                             pivot_clamp, pivot_min
Bit 17 or bit 31 left out                  pivot_clamp
Signed comparison                          pivot_clamp
Upper bound 27, or 25 stored above 26      pivot_clamp, pivot_min
Lower bound 7                              pivot_clamp, pivot_min
=========================================  ==========================

A lower bound of 9 stores the same values and no run can fail on it. The
form that the gate-level ECO builds, with ``|command_data[31:5]`` ORed into
bits 4:2 of the release 1.2 clamp's input, passes all three runs.

The limits of release 1.2 remain. The drawn pivots stay below about 2^21, so
a fault of the threshold between 2^22 and 2^26 would not be seen.

The tape-out base ``vrf_spare`` builds the release 1.2 function, so its
bench is the patched bench of release 1.2 and sign-off's configuration
``signoff/vrf_spare.toml`` runs it on the patched RTL, on the base's own
synthesis and on its final netlist. Sign-off's configuration of the ECO,
``signoff/vrf_metal_eco.toml``, runs the twice-patched bench on the
twice-patched RTL, on its synthesis with the base's rule and on the ECO's
final netlist.

``make ci`` runs the twice-patched bench with mutants, and then
the base's flow through placement, its floorplan check with the spare rules,
the equivalence proof of its placed netlist (scan chains and spares
included) with the patched RTL, and sign-off's early run on the placed
database. These four steps of the base stand in for those of the compact
derivative, whose floorplan and flow the base shares, and CI has seventeen
steps in all. ``make signoff`` builds the six designs to their views, runs
every project check, those of the base and the ECO among them, and the six
sign-off configurations, two at a time. The figures of the base's and the
ECO's runs are given in the run record of the spare base and its metal ECO.

The project's checks run on the base's layout with ``make spare-checks``
and on the ECO's layout with ``make metal-checks``. Both run the checks of
the compact derivative with the locked constraints.

=====================  ================================================  ================================================
Check                  Rule on vrf_spare                                 Rule on vrf_metal_eco
=====================  ================================================  ================================================
SLVT share             SLVT cells at most 25% of all cells               the same
clock tree             slew at every memory clock pin at SS and FF, at   the same
                       most 227 ps, and the skew of each clock
accumulator loop       setup and hold of the loop at SS, and its hold    the same
                       at FF
scan chains            the 16 chains traced from the layout, spare       the same
                       flops included, and shifted in simulation
start from X           no control output unknown after reset, on the     the same
                       final netlist
memory clocks          pulses against accesses in the workload window    the same on the twice-patched RTL
                       on the patched RTL, memory clock-pin power at
                       most 0.45 of 37.73 mW
floorplan              the compact die and start of the base, keep-out,  the base's floorplan as reference for the
                       pins, macros, scan chains, supply pins and the    spares' places, the spares that the ECO took
                       spare rules with 33 groups                        exempt from the tie-net input rule
LEF comparison         pins against release 1.1's abstract in edge       the same
                       order, and a size of 213.3 x 106.65 um
=====================  ================================================  ================================================

The floorplan check takes the spare rules when ``FLOORPLAN_SPARE_GROUPS``
gives the number of groups. On the floorplan it requires exactly that many
groups (``spare_g00`` upward), each with the 18 cells of the mix on their
masters, and every spare FIXED. On the placed or routed design it requires:

- every spare at its floorplan place, master and orientation, and FIXED,
- every gate input and every flop's D on the group's tie net
  ``spare_gNN_low``,
- each tie net driven by its group's tie cell alone,
- every spare flop clocked from ``clk`` with its SE on ``scan_en``,
- no spare over a blockage.

``FLOORPLAN_SPARES_TAKEN`` names a list of the spares that an ECO took,
whose inputs are on the ECO's nets, and the check then skips them in the
tie-net input rule. The case ``tests/cases/spare_bad`` makes the spare rules
fail on DEFs derived from the case ``floorplan_bad``, with two groups wanted:

===========================================  ===============================
Fault                                        Failing spare rules
===========================================  ===============================
none                                         none
``spare_g01_nor2_1`` left out                group mix, floorplan place
``spare_g00_xor2_0`` four sites east         floorplan place
``spare_g01_aoi22_0`` pin B2 on ``rst_n``    tie-net inputs
no spare at all                              all eight
===========================================  ===============================

A group count of 0, ``two`` or an empty one must stop the check with exit
status 2. ``make check-cases`` now runs 16 cases. The start rule's own bad
input stays the case ``floorplan_compact_bad`` of release 1.4.

Equivalence covers the netlists at three points. CI proves the base's placed
netlist against the patched RTL. Sign-off's equivalence check proves the
base's final netlist against the base's synthesis, and the ECO's final
netlist against the synthesis of the twice-patched RTL. The ECO's proof is
decided for every register, output, clock, reset and macro input (6 of 6
items in 168 s), unlike release 1.2's, which leaves 20 multiplier registers
undecided. The twice-patched synthesis differs from the base's in the
register bank alone, which ``make metal-synth`` checks module by module.

Sign-off's gate-level runs of the ECO take every run of the twice-patched
bench, pivot_clamp and one_vertex among them, on the twice-patched
synthesis and on the ECO's final netlist, each from three random starts and
from all ones. Its frozen check holds the ports, pins, pin order, outline
and base layers (the same cells in the same places, fill too) against the
routed base, and its goals hold the nets rerouted and the cells added,
removed, resized and moved to the targets of the specification (section
Tape-out base vrf_spare and metal-only ECO vrf_metal_eco). The structure
check finds nothing on the spares, whose outputs have no net, so neither
configuration lists an exception for them.

These are not checked:

- The nine survivors of the extra mutant draws at seeds 2 and 3 stay open
  in this release. Release 1.6 answers them below.
- The spares that no ECO takes are checked for their places and
  connections, but never simulated, since their outputs drive nothing.
- The chip's wires to the block's pins are not timed, and no chip-level run
  was made with the views of either level.
- Power, drop and the timing of paths through the memories rest on the
  memories' typical-only views.

Release 1.6
-----------

Release 1.6 hardens the bench ahead of the three-lane derivative. The bench
changes by additions only. No run is removed, renamed or shortened, no check
is loosened, and the watchdog and the 40 s total stay. The new cases join
existing runs, and none joins workload or one_vertex, so the recorded
figures do not move (21,697 cycles, 0.501 in both passes, 688 cycles an
event). The two ready drivers of the AXI monitor gain a flag that holds
BREADY or RREADY low. With the flag clear they drive what they drove
before. The model is unchanged, and both patches in ``eco/`` still apply at
fuzz 0, 333 to 335 lines further down.

The interface document now states the order of two writes to one register
and of a read and a write that overlap on one, that whether a transfer cut
by aresetn takes effect depends only on where aresetn falls against its
handshakes, that the four-cycle frame starts anew at the end of every
clk-domain reset, and on which aclk edge the slave takes its first transfer
after rst_n alone.

Release 1.5's extra draws at seeds 2 and 3 on the twice-patched RTL left
nine survivors. Each was traced to what the bench never did.

==========  ==========================================  =================================================  ===============
Mutant      Change                                      Case that catches it                               Run
==========  ==========================================  =================================================  ===============
9 (2)       ``have_aw`` stuck at 0 in the AXI slave's   A second write offered in the cycle after the      registers
            AWREADY                                     first's handshakes, and again behind BREADY held
                                                        low for 14 aclk edges
90 (2)      ``aw_take`` stuck at 1 on the write         Random address, data and strobes on each channel   registers
            address register                            after its handshake, with the data 0 to 6 aclk
                                                        edges after the address and the reverse
103 (3)     ``w_take`` stuck at 1 on the write data     The same case                                      registers
            register
25 (3)      ``state != WAIT`` stuck at 0 in the         aresetn at 11 clk offsets across a table write     reset_axi
            register bank's clock-gate enable           and a BEAM_X write, which must agree on whether
                                                        the write took effect, with the first access
                                                        and a read-back after each
107 (2)     The frame counter's slot not cleared by     Four rst_n pulses of 16 to 19 cycles from each     reset_clk
            the clk reset                               frame position, each followed by an event of 24
                                                        tracks, whose tracks must be taken in the same
                                                        places of the frame every time
6 (2)       ``aclk_reset_seen`` stuck at 0 in the       Not caught                                         -
            register bank
26 (2)      Bit 14 of the solver's ``l20_19``           Not caught                                         -
            inverted at its output
20 (3)      Bit 2 of refit lane 1's curvature sum       Not caught                                         -
            inverted at its lower-bound comparison
92 (3)      Refit lane 0's ``valid[4]`` inverted as     Not caught                                         -
            the enable of ``curvature_late``
==========  ==========================================  =================================================  ===============

Four of the nine change nothing that a port can show. The reasons come from
reading the RTL and, for mutant 20, from a comparison over every input
value. None is a proof that sign-off accepts.

- 20: the comparison is with -131,072, a multiple of 8, and bit 2 moves the
  sum within its own block of 8, so the result never changes. All 2^24
  values of the 24-bit sum give the same result.
- 26: the inversion sits on the register's output, which its own hold path
  feeds back, so the held bit flips at every gated edge. The register is
  loaded at offset 19 and read only at offset 21, two edges later, so the
  reader always sees the true value. Sum reads come only in frame slot 0,
  so no two loads are closer.
- 92: with the enable inverted, ``curvature_late`` takes the current value
  at every gated edge but the valid[4] edge, and still holds the track's
  own value when offset 5 reads it. A refit lane loads once a frame, so no
  second track arrives within the three cycles that would show it.
- 6: with aresetn alone the register bank runs one extra read of the last
  read address. No register clears on a read, the read ends within three
  clk cycles, and the AXI side drops its response because aresetn lasts at
  least 8 aclk cycles.

We ran sign-off's mutants check on the twice-patched RTL again for the
default draw and the draws at seeds 2 and 3, and for the first time at
seeds 4 and 1. The figures give the mutants caught over all modules and in
control logic, with the final bench, which includes the case for the first
transfer after rst_n written for seed 1's survivor 14 (188 cycles more in
reset_clk). The default draw and seeds 2 to 4 gave the same counts and
survivors before that case was added.

=============  ==================  ==================  =====================================
Draw           Release 1.5 bench   Release 1.6 bench   Survivors left
=============  ==================  ==================  =====================================
Default        26 of 30, 19 of 20  26 of 30, 19 of 20  6, 18, 26, 28, 91 (release 1.1's five,
                                                       with the reasons given above)
Seed 2         27 of 30, 18 of 20  28 of 30, 20 of 20  6, 26
Seed 3         28 of 30, 18 of 20  29 of 30, 19 of 20  20, 92 (control)
Seed 4         not run             30 of 30, 19 of 20  103 (control)
Seed 1         not run             28 of 30, 19 of 20  25, 28, 98 (control)
=============  ==================  ==================  =====================================

Seed 3 and seed 4 also proved three and two more mutants equivalent, which
sign-off then drew again.

The seed 4 draw was not used to write any case. Its one survivor and the
three left at seed 1 were traced the same way. For 25, 28 and 103 a trace of
every output port in every cycle of the twelve runs gave the same values
with and without the mutant.

- 103 (seed 4): the solver's gate enable takes ``~|valid``. A slot is in
  the valid chain only while the solver is busy, and the chain is empty
  when the solve ends, so the gate is open in every cycle. The extra pulses
  fall in cycles in which every register with an enable holds, and the
  registers without one are read only by registers that reload them for
  their own slot first.
- 25 (seed 1): the solver's ``busy`` stuck at 1 feeds only the same gate,
  with the same effect.
- 28 (seed 1): bit 14 of ``z0_16`` inverted at its output, the kind of
  mutant 26 above. It is loaded at offset 16 and read at offset 20, four
  gated edges later.
- 98 (seed 1): ``done_before`` takes the inverse of ``written[5]``, so pass
  two starts one cycle later. After an event without tracks, trk_ready and
  the records come one cycle late, with every word the same. No document
  gives the number of cycles from the end of a solve to pass two, so a case
  written from the documents cannot catch it. It stays open as a weakness
  of the bench, and the documents would first have to fix that cycle.
- 14 (seed 1): the first synchronizer flop of the clk reset is not reset,
  so the clk domain leaves reset one edge early. The new case catches it
  (``read offered at the end of a 17-cycle rst_n was taken 3.5 ns after it,
  expected 5.5 ns``).

Lane counts
~~~~~~~~~~~

The RTL is written for two to four lanes, and only the two-lane build had
been run. ``make lanes-src`` copies the twice-patched RTL with the top's
LANES default set to 3 and to 4, and ``make lanes-function`` runs
sign-off's design, bench and coverage checks on each copy
(``signoff/lanes3.toml``, ``signoff/lanes4.toml``). ``make lanes3-mutants``
runs the mutants check at three lanes. The bench reads the lane count from
the ID register. The copies are no level, and nothing was synthesized or
laid out from them here.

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

The throughput figures and event periods hold for the frame slot of the
bench's first word. Over the four slots the period is 687 or 688 cycles at
two lanes and 517 to 520 at three, and pass one at four lanes gives 0.685 to
0.691 tracks a cycle (Luckau-VRF specification, section Throughput figures).

The bars are in parentheses. At four lanes the workload and one_vertex runs
fail on pass one. The input unit holds an event's tracks until the solver
has read every sum of the event before, which is the four-lane hold of the
specification (section Shared-resource schedule) and review case C5. In the
workload run the second event's first track word is accepted at cycle
15,840 and the hold ends at cycle 15,957. Every later event waits 106
cycles. The first word is already taken, so the wait counts in pass one,
while pass two keeps 1.0. The result words match the model. Both runs stay
in as listed misses in ``signoff/pending``, with coverage, which stops at
the failed run. No change is made to the RTL in this release. The
four-lane event period was printed by a scratch copy of the bench, since
the run fails before it prints its own.

At three lanes the survivors are the two-lane kinds (mutants 6, 20 and 91
of that draw), an inverted bit of refit lane 2's ``gain_cot`` that is read
after an even number of gated edges (17), and the event buffer's clock-gate
enable (15), which sign-off sets aside at two lanes but could not decide in
time at three.

Release 1.7
-----------

The bench and the RTL are those of release 1.6, and both are locked. The
three-lane copy is now the level ``vrf_lanes3``, judged by its own sign-off
configuration (``signoff/vrf_lanes3.toml``), which replaces the
function-only configuration of release 1.6. ``make lanes3-function`` and
``make lanes3-mutants`` run that configuration's function checks. The
four-lane copy keeps its function-only configuration and its listed
misses.

Sign-off's function checks on the level, in the record run of release 1.7:

==========================  ======================================================
Check                       Result
==========================  ======================================================
bench                       12 of 12 runs, 0.750 tracks a cycle in each pass (bar
                            0.75), 517 cycles an event at the bench's frame
                            slot (bar 600)
coverage                    99.9% of lines (888 of 889), 98.6% of branches (426 of
                            432), the six points of two lanes uncovered
mutants                     27 of 30 (one proved equivalent, one set aside by
                            rule), 19 of 20 in the control draw
gatesim                     every run on the synthesized and the final netlist,
                            from three random starts and from all ones
==========================  ======================================================

The one-vertex run on the final netlist, from each of the four starts,
matches the model on all 1,135 result words of its five events, with 0.7500
tracks a cycle in both passes. Forwarding at distance two, which the
two-lane frame never uses, runs in it.

The survivors are those of release 1.6's draw at three lanes, with the same
reasons: mutants 6, 20 and 91 of the two-lane kinds, and mutant 17, an
inverted bit of refit lane 2's ``gain_cot`` that is read after an even
number of gated edges. Release 1.6's undecided mutant 15, the event
buffer's clock-gate enable, is not a survivor of this draw.

The scan shift through all 16 chains (11,785 scan flops), the start from
unknown values on the final netlist at three lanes, and the memory clock
check run on the level as on ``vrf`` (``make lanes3-checks``). Every memory
clock pin pulses exactly in its access cycles. The clock-pin power in the
window is 17.93 mW, 0.475 of release 1.0's 37.73 mW, against the level's
bar of 0.599 (specification, section Three-lane derivative vrf_lanes3).
Against release 1.1's bar of 0.45 the check fails, which the first run of
the level's checks showed.

Release 1.8
-----------

The bench, the RTL and the constraints are those of release 1.7. Release
1.8 adds three checks on the hand-off views, each seen to fail on a bad
input in a case of ``tests/cases``:

==================  ===============================================  ==========================
Check               What it holds                                    Case
==================  ===============================================  ==========================
pin rules           the three pin tables against the regions, the    ``pin_rules_bad``: one pin
                    windows, the tracks, the layers and the edge     out of its region, one off
                    order that derived them                          track, one on M5, two
                                                                     swapped
pins                each level's final layout and LEF abstract       ``pin_table_bad``: one pin
                    against its outline's table, by name, layer      moved by one M5 track
                    and rectangle
timing models       each level's SS and FF models in a top of the    ``model_driving_cell_bad``:
                    block alone against the flat timing of its       a model written with the
                    final netlist, port by port, within 5 ps         driving cell
==================  ===============================================  ==========================

The pin and model checks run on all seven levels in ``make checks``, and CI
runs the pin check on the four layouts that it places. A port beyond the
model check's tolerance is a finding. It is listed in ``signoff/pending``
under a key ``check_models:LEVEL:CORNER:PORT`` (each part may hold ``*``)
with its figure and cause, and the check then reports it as open. A port
beyond the tolerance and not listed fails the check, and so does a session
that does not run to its end, a port timed in only one of the two timings
or a flat timing whose numeric budgets give other slacks than the
reference registers. The model case runs the check with an empty pending
list.

Release 1.9
-----------

Release 1.9 mends three faults of the RTL. Each has a run that fails on the
RTL before the mend (commit 16c2708, which already holds the memory
wrappers' pin check) and passes on the mended RTL at two, three and four
lanes. The counts are those of a copy of the bench that goes on after a
failure:

============  ==================================================================
Run           Failure before the mend
============  ==================================================================
last_alone    Result words of later events (76 at two lanes, 56 at three, 84 at
              four, the first at two lanes one LSB off in phi), and at four lanes
              the RTL's own assertion that the solver's sum read never meets a
              contribution (18 times)
reset_entry   trk_ready and res_valid high at the first clk edge of rst_n in all
              16 resets of busy streams, and an AXI ready or valid output high at
              the first aclk edge of the reset in all 24 AXI cases
reset_table   The memory wrappers' pin check, a table macro's pins changing 0.25
              or 0.75 ns after the clock edge when rst_n falls 3.25 or 3.75 clk
              cycles after the high word's handshake (12 times)
============  ==================================================================

With the monitors holding the ports low from the first edge of a reset,
reset_clk and reset_axi fail before the mend too, and the pin check fires 16
times in reset_axi. Before the mend, a table write met by rst_n up to 3.75
cycles after its handshake got SLVERR and left the entry, and one met from
4.25 cycles on got OKAY and wrote it. After the mend the boundary lies
between 2.75 and 3.25 cycles, one clk edge earlier, because the clk logic
takes the reset at the first edge after the fall.

Release 1.10
------------

Release 1.10 mends the AXI port under rst_n alone, which changed its
outputs at the fall of rst_n, between aclk edges, and withdrew a held
response until the reset ended. The new run reset_handshake and the new
monitor checks were run on the RTL before the mend (commit 9dd9c0d) with the
twice-patched bench at two, three and four lanes, and on the mended RTL.
Before the mend, reset_handshake, reset_entry, reset_clk and reset_axi each
stop at the check of outputs between edges (reset_handshake at its first
case, an output changing 250 ps after the aclk edge). With that check taken
out of a copy of the bench, reset_handshake stops at its first case because
the write offered after A0 is not taken at A1. On the mended RTL the four
runs, pivot_min and pivot_clamp pass at two, three and four lanes.

A copy of the mended slave without the flop that keeps a held write response
offered fails reset_handshake on the monitor's response hold check, with the
response withdrawn inside the reset. A copy without the rst_n gate of the
ready outputs fails on the check of readies after the first aclk edge, and a
copy that shows a response raised during rst_n fails on the check that no
response is raised. These copies are not kept in the tree.

Readings of the specification
-----------------------------

These rules are not stated to the cycle, and the bench takes them as follows.

- A table write that rst_n alone meets is answered after the reset. Its
  response is OKAY when the entry was written and SLVERR when it was not.
- A write and a read offered in the same cycle pass when the read is answered
  after the write with the written value. A slave may accept the read address
  before the write response.
- After rst_n the staging register may hold 0 or its old value, since the
  interface gives it no reset value. The reset sweep accepts either for a
  high word accepted after the reset.
- Offsets that are not in the register table are refused, unaligned ones
  (such as 0x0002) included.
- The throughput figures are the smallest over all six events of the
  workload.
- An event's parity selects only its storage. The same event offered to the
  idle block at the same frame phase therefore gives each result word the
  same number of cycles after its last word, whatever its parity.

Not covered
-----------

- The saturation of DROPPED and DISCARDED at 65,535 and the wrap of EVENTS,
  which need far more cycles than the runs allow.
- A register read in the cycle of a hardware update, whose cycle the bench
  cannot place from the ports. CLEAR during discards is only bounded.
- Four lanes beyond the function checks of its copy. Three lanes is the
  level ``vrf_lanes3``.
- The saturating stages of the solve and of the vertex record positions at
  their bounds, which the saturation run does not build.
- Scan, which has its own shift simulation.
