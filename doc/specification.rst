Luckau-VRF specification
========================

Luckau-VRF refits the tracks of one bunch crossing to their vertices. It is one
flat hard macro, ``vrf``, in ASAP7, closed at 1.0 GHz at the SS corner (0.63 V,
100 C). The trigger runs 24 of these blocks time-multiplexed, so each block
sees one crossing in 24: an event of up to 32 vertex candidates and 256 tracks
every 600 cycles. We process an event in two passes around a vertex solve, and
we keep two events in flight so that pass one of event N+1 overlaps the solve
and pass two of event N. Release 1.3 adds a 1.1 GHz speed grade of the same
function, ``vrf_1100`` (section Speed grade vrf_1100). Release 1.4 adds
``vrf_compact``, the same function at 1.0 GHz in a smaller outline of its own
(section Compact derivative vrf_compact). Release 1.5 adds the tape-out base
``vrf_spare``, the derivative with spare cells, and ``vrf_metal_eco``, which
changes the PIVOT_MIN clamp of the routed base in metal alone (section
Tape-out base vrf_spare and metal-only ECO vrf_metal_eco).

This document is the specification from which the RTL, the reference model
and the testbench are written. The ports and registers are given in the
Luckau-VRF interface description.

Event flow
----------

An event arrives on the track stream as a sequence of words. The first word
has ``first`` set and the last has ``last`` set (a word may carry both). The
vertex candidate words come first, then 0 to 256 track words.

- A candidate word writes the seed z of its slot into the event's seed bank
  and sets the slot's bit in the event's candidate mask. The mask is cleared
  when the event's first word is accepted. A second candidate for the same
  slot overwrites the first.
- Each track is linearized about the seed of its vertex (pass one) and its
  contribution is added to the running sums of that vertex. The track is also
  written, with its sin and cos, to the event buffer of the event's parity.
- When pass one of the event has drained, the solver reads the sums of each
  of the 32 slots, solves the 3x3 system and writes the offset of the vertex
  from its seed to the vertex memory.
- Pass two reads each track back in input order, corrects curvature, phi and
  cot theta at the solved vertex and sends the result on the result stream.
  The 32 vertex records follow in slot order, the last with ``last`` set.

Events take the parities 0, 1, 0, 1 in order of arrival, starting at 0 after
reset of the clk domain. The parity selects the event buffer, the seed bank,
the candidate mask and the half of the sum banks. When pass two of an event
starts, its seeds and mask are copied into a third bank, the drain copy,
which pass two and the vertex records read. The seed bank of that parity is
then free for the next event of the same parity once the last track has been
read.

Input framing and errors
~~~~~~~~~~~~~~~~~~~~~~~~

The input unit is either between events or inside one.

- Between events, a word without ``first`` is accepted and discarded, and the
  discard counter is incremented. A word with ``first`` opens an event. After
  a reset of the clk domain the input is between events, so the rest of an
  event that was cut by the reset is discarded up to the next ``first``.
- Inside an event, ``first`` is ignored. A word with ``last`` closes the event.
- A candidate word that comes after the event's first track word is discarded
  and the discard counter is incremented. Its ``last`` bit still closes the
  event.
- Track words beyond the 256th are accepted and dropped (only their ``last``
  bit is used). They set STATUS.overflow and increment the drop counter, so
  the sums cannot wrap and the event buffer address cannot roll over.
- A track whose vertex index has no candidate in the event's mask makes no
  contribution to the sums, and pass two leaves it uncorrected with flag
  ``uncorrected`` set. Its results therefore never depend on an earlier event.

Enable and idle
~~~~~~~~~~~~~~~

CTRL.enable lets the input open events. While it is low, trk_ready is low
between events. Clearing it during an event lets the input finish that event,
and every accepted event is processed to its last record. STATUS.idle is 1
when enable is low, no event is open or in flight, pass two has sent its
last record and the output FIFO is empty. The tables, the beamline
registers and PIVOT_MIN can be accessed only while STATUS.idle is 1. An
access to them at any other time gets SLVERR and has no effect, so tables,
beamline and pivot threshold never change under an event.

Shared-resource schedule
------------------------

A free-running frame counter counts slots 0 to 3. It is cleared by the clk
domain's reset. The single-port memories each serve one access per cycle, and
the slots give each user a fixed cycle.

========================  ======================================================
Slot s (s < LANES)        Use
========================  ======================================================
s                         pass-one lane s reads the phi and weight tables for
                          its new track and writes the event buffer of the
                          filling event
s                         refit lane s reads the event buffer of the draining
                          event
s + 1 (mod 4)             refit lane s reads the vertex memory and the gain
                          table, one cycle after its event-buffer read
========================  ======================================================

The sum banks are two-port. A contribution of lane s reaches the read port
in slot s + 1 (mod 4), a fixed multiple of four cycles after its table
words, and its write follows its read by a fixed latency, so the read port
is used in at most LANES slots of each frame. The solver reads in slot 0
when no contribution uses that slot, which is every frame at LANES of 2 or
3.

At LANES = 4 the solver would be starved while tracks stream in. The input
therefore holds the track words of an event (candidates still pass) until the
solver has read all 32 slots of the previous event.

The vertex memory is single-port. Refit reads of event N and solver writes of
event N+1 never overlap, because the solver of N+1 starts only after pass two
of N has read the vertex memory for its last track. Solver writes and
vertex-record reads can meet: the solver's write takes the port, and the
record read waits and is issued again in the next free cycle without moving
on to the next record. The solver issues vertex k of event N+1 only after
record k of event N has been read, so its write never overtakes a record that
is still to be read, even under back-pressure.

Tables are loaded over AXI4-Lite only while STATUS.idle is 1, so no slot is
reserved for them.

Interlocks
~~~~~~~~~~

- The input opens an event of parity p only when pass two of the previous
  event of parity p has read its last track from the event buffer. Its
  records, which read the drain copy, may still be in progress.
- Pass one of an event has drained when its last contribution has been
  written to the sum banks.
- The solver of event N+1 starts when pass one of N+1 has drained and pass two
  of N has read the vertex memory for its last track (or N has no track).
- Pass two of event N+1 starts when the solver has written all 32 vertices of
  N+1. Its results then follow the last record of N.
- A refit lane starts a track, and the record reader starts a record, only
  with a free credit of the output FIFO.

Both parities take the same paths through the block, so an event offered to
the idle block gives every result word the same number of cycles after its
last word, whichever parity it takes.

Cycle budget
~~~~~~~~~~~~

=================================  ==============================  ============
Stage (LANES = 3)                  Work                            Cycles
=================================  ==============================  ============
Input and pass one                 32 candidates, 256 tracks at    374
                                   0.75 a cycle
Solve                              32 vertices at 4 cycles each,   168
                                   plus about 40 of latency
Pass two and records               256 tracks at 0.75 a cycle, 32  374
                                   records
=================================  ==============================  ============

Pass one runs in stage one, and the solve and pass two in stage two, so the
event period is the larger stage, 542 cycles against the 600 available. At
LANES = 2 stage two is about 4 x 32 + 40 + 512 = 680 cycles against the 700
of the 28-crossing period that two lanes imply at 1.0 GHz. The records of
one event overlap the solve of the next, so they add nothing to the period.

From idle, the first words of the first three events are accepted one pass
one apart (542 to 544 cycles, then 544), because the skid stage takes the
third event's first word while that event waits for its event buffer. The
third event opens when pass two of the first has read its last track. That
wait covers the drain of pass one (16 cycles), the first solve (155 cycles,
27 of them latency) and the 514 cycles of track reads, so the fourth first
word follows the third by 687 or 688 cycles. Where a gap is given as a
range, it depends on the frame slot of the first word. Later gaps are the
steady 680 cycles. The transient leaves 12 cycles to the bar of 700 at the
worst frame slot, so a solver latency 13 cycles longer would break it.

Throughput figures
~~~~~~~~~~~~~~~~~~

For one event of T tracks (T > 1), pass-one throughput is (T - 1) / (t_last -
t_first), where t_first and t_last are the cycles in which its first and last
track words are accepted on the track input. Pass-two throughput is defined
alike on the cycles in which its first and last track results are accepted on
the result output. The figures ``pass1_tracks_per_cycle`` and
``pass2_tracks_per_cycle`` are the smallest of these over the events of the
sustained workload, in which eight events of 32 candidates and 256 tracks
arrive back to back with trk_valid and res_ready held high. The bar is
LANES / 4 for each.

The event period ``event_period_cycles`` is the largest number of cycles
between the acceptance of the first words of two consecutive events of the
sustained workload. At 1.0 GHz its bar is one event every 28 crossings of 25
cycles (700 cycles) at LANES = 2, and every 24 crossings (600 cycles) at
three or four lanes.

The transient figures depend on the frame slot in which the first word of
the workload is accepted, and each run of the bench gives those of its own
slot.
Over the four slots the event period is 687 or 688 cycles at LANES = 2 and
517 to 520 cycles at LANES = 3, and pass one at LANES = 4 gives 0.685 to
0.691 tracks a cycle (255 tracks in 369 to 372 cycles). The steady gaps
between first words do not depend on the slot: 680 cycles at LANES = 2, 508
at LANES = 3 and 424 at LANES = 4.

Word formats
------------

Bit 95 is the most significant bit of a track-stream word, and bit 63 of a
result word. All fields are two's complement unless marked unsigned.

Track stream (trk_data)
~~~~~~~~~~~~~~~~~~~~~~~

=========  ==================  =======================================================
Bits       Track word          Candidate word
=========  ==================  =======================================================
95         kind = 0            kind = 1
94         last                last
93         first               first
92:88      vertex index        slot index
87:70      curvature (18)      seed z (87:72, 16), then reserved
69:52      phi0 (18)           reserved
51:36      cot theta (16)      reserved
35:20      z0 (16)             reserved
19:4       d0 (16)             reserved
3:0        reserved            reserved
=========  ==================  =======================================================

Reserved bits are ignored.

Result stream (res_data)
~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===================  ====================================
Bits       Track result         Vertex record
=========  ===================  ====================================
63         kind = 0             kind = 1
62         last = 0             last (1 on slot 31)
61:57      vertex index         slot index
56:39      curvature (18)       x (56:41, 16)
38:21      phi (18)             y (40:25, 16)
20:5       cot theta (16)       z (24:9, 16)
4:0        flags                8:2 zero, 1 solve failed, 0 no candidate
=========  ===================  ====================================

Track flags: bit 0 ``uncorrected`` (the vertex has no candidate, or its solve
failed), bit 1 ``saturated`` (one of the three corrected values was clamped),
bits 4:2 zero.

Internal words
~~~~~~~~~~~~~~

=====================  ====  =============================================================
Word                   Bits  Layout (from bit 0)
=====================  ====  =============================================================
event buffer record    128   track word 95:0, sin 111:96, cos 127:112
sum word               256   entry k in bits 28k+27:28k, k = 0..8, bits 255:252 zero
vertex memory word     46    offset x 14:0, offset y 29:15, offset z 44:30, failed 45
=====================  ====  =============================================================

The nine entries of the sum word, in order k = 0..8, are M00, M01, M02, M11,
M12, M22, b0, b1 and b2. Sum word bits 63:0 are held in sum bank 0, bits
127:64 in bank 1, and so on. Word address = parity * 32 + slot.

Units and table entries
-----------------------

Positions (d0, z0, seed z, beamline x and y, vertex offsets and record
positions) share one unit, the position LSB of 10 um. phi0 is scaled so that
2^17 is pi. sin and cos are Q1.14, cot theta is Q3.12, weights are unsigned
16-bit, and gains are Q3.12 per position LSB.

Each table holds 256 entries of 64 bits.

========  ================  ================================================================
Table     Index             Entry (from bit 0)
========  ================  ================================================================
phi       phi0[17:10]       sin 15:0, cos 31:16, dsin 47:32, dcos 63:48 (all signed)
weight    curvature[17:10]  w_t 15:0, w_l 31:16 (unsigned), 63:32 reserved
gain      curvature[17:10]  g_curv 15:0, g_phi 31:16, g_cot 47:32 (signed), 63:48 reserved
========  ================  ================================================================

The index takes the field's top eight bits as they stand (so negative values
use the upper half of the table). The phi entry gives sin and cos at the
start of its bin and their change across the bin.

Arithmetic
----------

All arithmetic is two's-complement fixed point and exact, and the reference
model computes the same bits. Products round half up, sums keep guard bits
without rounding, and every stage but the running sums saturates. We write:

- ``sat(x, n)``: x clamped to the range of an n-bit signed number.
- ``rnd(x, k)``: floor((x + 2^(k-1)) / 2^k) for k >= 1 (round half up), x
  for k = 0.
- ``mul(a, b, k, n)`` = sat(rnd(a * b, k), n).

Each line below is computed on exact integers from the values above it. A
sum written without sat is exact.

Pass one
~~~~~~~~

Inputs: the track's curvature, phi0, cot theta ``t``, z0, d0 and vertex
index j; seed z ``zs`` of slot j of the event's seed bank; beamline ``xb``
and ``yb`` (BEAM_X, BEAM_Y); the phi entry at phi0[17:10] and the weight
entry at curvature[17:10]. ``f`` = phi0[9:0], unsigned.

::

    s    = sat(sin  + rnd(dsin * f, 10), 16)
    c    = sat(cos  + rnd(dcos * f, 10), 16)
    u    = mul(t, c, 12, 20)
    v    = mul(t, s, 12, 20)
    xs   = mul(xb, s, 14, 18)
    xc   = mul(xb, c, 14, 18)
    ys   = mul(yb, s, 14, 18)
    yc   = mul(yb, c, 14, 18)
    rt   = sat(d0 + xs - yc, 18)
    rl   = sat(z0 - zs + mul(t, xc + ys, 12, 20), 18)
    ws   = mul(w_t, s, 14, 18)
    wc   = mul(w_t, c, 14, 18)
    wu   = mul(w_l, u, 14, 22)
    wv   = mul(w_l, v, 14, 22)
    M00  = sat(rnd(ws * s, 12) + rnd(wu * u, 12), 20)
    M01  = sat(rnd(wu * v, 12) - rnd(ws * c, 12), 20)
    M02  = sat(-4 * wu, 20)
    M11  = sat(rnd(wc * c, 12) + rnd(wv * v, 12), 20)
    M12  = sat(-4 * wv, 20)
    M22  = sat(4 * w_l, 20)
    b0   = sat(-rnd(ws * rt, 4) - rnd(wu * rl, 4), 20)
    b1   = sat(rnd(wc * rt, 4) - rnd(wv * rl, 4), 20)
    b2   = sat(rnd(w_l * rl, 4), 20)

This is the linearization of the track about the seed (xb, yb, zs): the
transverse residual rt has the gradient (-s, c, 0) in the vertex position,
and the longitudinal residual rl has (-t c, -t s, 1). M holds the weighted
products of the gradients scaled by 4, and b the weighted residuals scaled by
1/16, so the vertex offset is 64 M^-1 b.

Each entry is sign-extended to 28 bits and added to its running sum. The
running sums wrap (they are not saturated). They cannot overflow, because 256
entries of at most 2^19 in magnitude stay inside 28 bits.

Reciprocal
~~~~~~~~~~

The solver has one reciprocal unit. For a pivot d with 256 <= d < 2^27:

::

    k    = floor(log2(d))                       (8 <= k <= 26)
    m    = d * 2^(26 - k)                       (27 bits, bit 26 set)
    i    = m[25:19]
    r0   = floor(2^24 / (257 + 2 i))            (seed table, 128 x 16 bits)
    p    = rnd(m[26:11] * r0, 15)
    e    = 2^17 - p
    r1   = min(rnd(r0 * e, 16), 2^17 - 1)

The result (r1, k) stands for 1 / d = r1 * 2^-(16 + k). Dividing by d at a
result scale of 2^q is written ``div(x, d, q, n)`` = sat(rnd(x * r1, 16 + k
- q), n).

The pivot threshold is 2^PIVOT_MIN.n, with the field in the range 8 to 26 and
reset to 8. Release 1.5 takes a write of PIVOT_MIN as the whole 32-bit word,
unsigned, and clamps it to that range, so every write of 32 or more gives 26.
Release 1.2 clamps bits 4:0 of the word alone. Release 1.1 has no PIVOT_MIN
and fixes the threshold at 256, the value at reset. A pivot below the
threshold (negative and zero included) makes the solve fail. The trigger's
vertex-quality cut raises PIVOT_MIN.n between runs, so that a vertex of one
or two soft tracks (small pivots and an offset dominated by noise) fails
instead of correcting its tracks.

Solve
~~~~~

For slot j, from the running sums:

::

    D0   = M00                                   fail if D0 < 2^PIVOT_MIN.n
    L10  = div(M01, D0, 14, 20)
    L20  = div(M02, D0, 14, 20)
    D1   = sat(M11 - rnd(L10 * M01, 14), 28)     fail if D1 < 2^PIVOT_MIN.n
    N21  = sat(M12 - rnd(L20 * M01, 14), 28)
    L21  = div(N21, D1, 14, 20)
    D2   = sat(M22 - rnd(L20 * M02, 14) - rnd(L21 * N21, 14), 28)
                                                 fail if D2 < 2^PIVOT_MIN.n
    y0   = b0
    y1   = sat(b1 - rnd(L10 * y0, 14), 28)
    y2   = sat(b2 - rnd(L20 * y0, 14) - rnd(L21 * y1, 14), 28)
    z0   = div(y0, D0, 10, 24)
    z1   = div(y1, D1, 10, 24)
    z2   = div(y2, D2, 10, 24)
    x2   = z2
    x1   = sat(z1 - rnd(L21 * x2, 14), 24)
    x0   = sat(z0 - rnd(L10 * x1, 14) - rnd(L20 * x2, 14), 24)
    dx   = sat(rnd(x0, 4), 15)
    dy   = sat(rnd(x1, 4), 15)
    dz   = sat(rnd(x2, 4), 15)

The L values are Q5.14, and z and x are in position LSBs with four fraction
bits. The vertex memory word of slot j holds (dx, dy, dz, failed = 0). When
the solve fails, it holds (0, 0, 0, failed = 1). A slot with no contribution
has D0 = 0 and fails. The solve uses exactly 16 products and three
reciprocals of two products each.

Pass two
~~~~~~~~

Inputs: the event buffer record (track word, s, c); the vertex memory word of
its vertex index j; ``zs`` of slot j; the candidate-mask bit of slot j;
beamline; the gain entry at curvature[17:10].

If the mask bit is clear or the word's failed bit is set, the result carries
curvature, phi0 and cot theta unchanged and flags = 1 (uncorrected).
Otherwise:

::

    vx   = xb + dx                               (17 bits)
    vy   = yb + dy
    vz   = zs + dz
    rt2  = sat(d0 + mul(vx, s, 14, 19) - mul(vy, c, 14, 19), 18)
    rl2  = sat(z0 - vz + mul(t, mul(vx, c, 14, 19) + mul(vy, s, 14, 19), 12, 21), 18)
    curv = sat(curvature + rnd(g_curv * rt2, 12), 18)
    phi  = sat(phi0 + rnd(g_phi * rt2, 12), 18)
    cot  = sat(t + rnd(g_cot * rl2, 12), 16)

Flag ``saturated`` is set when any of curv, phi and cot was clamped in its
last line. rt2 and rl2 are the residuals at the solved vertex, and the gains
are those of the constrained fit for the track's curvature bin.

Vertex records
~~~~~~~~~~~~~~

Record j carries x = sat(xb + dx, 16), y = sat(yb + dy, 16), z = sat(zs +
dz, 16) and status {failed, 0}. For a slot whose mask bit is clear it carries
x = y = z = 0 and status {failed, 1}; such a slot has no contribution, so its
solve fails.

Micro-architecture
------------------

Units
~~~~~

==================  ==========================================================  ==========  ===========
Module              Function                                                    Cells       Synthesized
                                                                                (estimate)  (two lanes)
==================  ==========================================================  ==========  ===========
``vrf``             top, frame counter, event control and interlocks            600         2,227
``vrf_input``       skid buffer, word decode, framing, seed banks, drain copy   2,500       5,484
``vrf_lane``        pass-one linearization (one a lane)                         7,000       9,097
``vrf_accum``       read-modify-write pipeline, forwarding, slot-valid vector   4,000       4,859
``vrf_solver``      LDL-transpose solve, vertices in flight                     10,000      12,099
``vrf_recip``       shared reciprocal                                           2,000       1,707
``vrf_refit``       pass-two correction (one a lane)                            4,000       3,932
``vrf_output``      record reader, output FIFO and credits                      1,500       1,574
``vrf_axi``         AXI4-Lite slave (aclk)                                      700         257
``vrf_regs``        registers, counters, table access (clk)                     800         896
wrappers            ``vrf_sram_*``, ``vrf_regfile_64x64``, ``vrf_clock_gate``,              84
                    ``vrf_sync``
==================  ==========================================================  ==========  ===========

The estimates, made before any synthesis, add up to about 44,000 cells at
two lanes, 55,000 at three and 66,000 at four. The synthesized column is the
netlist of the two-lane build with the drain copy, 55,245 cells, with the
lanes and refit lanes given as the mean of the two (their clock gates
included). The wrappers' count holds the memory wrappers and the
synchronizers, and each clock gate is counted in the unit that it serves.
The 14 memory clock gates of release 1.1 add one cell to each memory
wrapper, and synthesis now gives 55,223 cells in all. Release 1.2 adds 92
cells to the register bank and the solver by an ECO on the routed layout
(five of them flops), beside the cells of its repair. LANES is set after the
first synthesis to the value whose count is
nearest 50,000.

Lanes
~~~~~

The input unit gives a track to lane s in slot s. The lane sends the table
addresses in that slot, takes the table words one cycle later and computes
the contribution in a fixed-latency pipeline, the same for every lane. Lane
s therefore issues to the accumulator in a fixed slot, and the lanes never
meet there. The lane writes the event buffer record in its slot, at the
track's index within the event.

Accumulator
~~~~~~~~~~~

A contribution is added to its slot's running sums by a read-modify-write
pipeline over the four sum banks. The read is issued, the word arrives a cycle
later, the sum is formed in the loop register and is written back four cycles
after the read was issued. A contribution one behind the previous one to the
same word takes the loop register, so the path from the loop register through
a 2:1 select and a 28-bit adder back to the loop register closes in one
cycle. Contributions two, three and four behind take the newest matching sum
from the write pipeline or a just-written register, selected in front of the
operand register and compared on the full 6-bit address. A read in the cycle
of a write to the same word returns the old word, and the forwarding covers
it.

A 64-bit slot-valid vector in flops marks which words hold a sum of the
current event. Reset clears it, and the solver's read clears the slot's bit.
The first contribution to a slot adds to zero instead of the bank word, so the
banks need no clearing after power-up or reset, and a reset in mid-event
leaves nothing behind. The solver's read of a slot whose bit is clear returns
zero.

Solver
~~~~~~

The solver takes one vertex every four cycles (a frame) and runs it through
a pipeline of frames, with several vertices in flight, since the three
reciprocals of one vertex depend on each other. The reciprocal unit is
pipelined and serves the three pivots of three different vertices in three
different cycles of each frame. The solver reads the sum banks in slot 0.

The threshold is a power of two so that the fail test needs no comparator.
Release 1.1 fails a pivot on ``pivot[27] | ~|pivot[26:8]``. Release 1.2 fails
it on ``pivot[27] | ~|(pivot[26:8] & mask)``, where the mask has bits
PIVOT_MIN.n to 26 set. Bit 26 is always set, so 18 bits are gated. A pivot
that fails at 256 fails at every setting, so the new decision is the 256
decision ORed with the masked term. Only the fail decisions take the mask.
The pivot registers in front of the reciprocal keep the 256 test of their
own pivot, which guards the reciprocal's domain. D1's and D2's registers also
take the safe pivot when an earlier pivot of the slot has failed, now under
the mask as well, which leaves the failed slot's result (0, 0, 0, failed)
unchanged. The mask is decoded at the solver from the
five flops that hold the field in the register bank, behind the bank's clock
gate.

Output
~~~~~~

The output FIFO holds 4 x LANES + 4 words, 12 at two lanes. A refit lane
starts a track only with a credit, and so does the record reader, so a long
stall on res_ready stops the lanes at their next slot with nothing lost. A
credit returns 12 cycles after it was taken when res_ready is high, so the
rate of LANES / 4 words a cycle needs 3 x LANES credits, and the depth leaves
as many again plus four. At two lanes a FIFO of five words drops pass two to
0.417 tracks a cycle in the sustained workload, and six keep 0.501.

Clocks, resets and modes
------------------------

In ``vrf``, ``clk`` runs at 1.0 GHz and ``aclk`` at 500 MHz. Both come from
one source, and the rising edges of aclk coincide with every second edge of
clk. Each has its own port and its own tree. Paths between them are timed as
synchronous single-cycle paths of one clk period (1 ns), with no exception.
The skew between the two clock pins must stay within 20 ps (Luckau-VRF
integration notes), and the constraints add it to the uncertainty of paths
between the two clocks.

The AXI4-Lite slave runs on aclk, and the registers and tables on clk.
An accepted AXI transfer crosses to clk as a toggle request with its address
and data held until the acknowledge toggle returns with the response.

Resets
~~~~~~

``rst_n`` resets the clk domain and ``aresetn`` the aclk domain. Each is
asserted asynchronously at its pin and released through two flops in its own
domain. Every other flop resets synchronously. The clk logic takes ``rst_n``
from a synchronizer whose second flop has no asynchronous clear, so its reset
starts at the first clk edge after the fall and no memory pin or clock gate
enable changes between edges. trk_ready and res_valid are low from the fall
of ``rst_n``, through a second synchronizer of ``rst_n`` on clk, and the
AXI4-Lite outputs from the fall of ``aresetn``, through its synchronizer.
``rst_n`` is not the AXI interface's reset, so the AXI4-Lite outputs see it
through a third synchronizer, on aclk, that takes the reset at the first
aclk edge after the fall, and they change only after aclk edges while
``aresetn`` is high. All synchronizers are released at the same clock edges
as the logic. Each domain sees the other's synchronized reset through a flop
of its own.

======================  ===============================================================
Reset                   Effect
======================  ===============================================================
rst_n alone             Every clk-domain flop returns to its reset value: the input
                        is between events, lanes, sums (slot-valid vector), solver,
                        output FIFO and interlocks are emptied, registers take
                        their reset values, counters are cleared, event parity
                        returns to 0. The memories keep their contents, which
                        are never read as valid afterwards. trk_ready and
                        res_valid are low. The AXI slave may still accept a
                        transfer at the first rising aclk edge after the
                        fall, and no later one until the reset has ended. A
                        response offered at that edge stays offered,
                        unchanged, until its handshake, which may come during
                        the reset. An accepted transfer keeps its response if
                        the clk domain has already carried it out (a read
                        returns the value it read, a register written then
                        holds its reset value, and a table entry keeps the
                        write). Otherwise it completes with SLVERR and has no
                        effect. A response not yet offered is offered after
                        the reset.
aresetn alone           The AXI slave returns to idle with all valid and ready
                        outputs low. A transfer whose request has already reached
                        the clk domain takes effect there, and its response is
                        dropped. No transfer is lost or replayed after the reset.
both                    Both effects, except that a transfer in flight gets no
                        response, and it takes effect only if the clk domain had
                        carried it out before rst_n fell.
======================  ===============================================================

While either domain is in reset, both flops of each toggle handshake are
realigned (the acknowledge takes the request's value), so a reset of one
domain alone neither loses nor replays a transfer.

The minimum length of rst_n is 16 clk cycles and of aresetn 8 aclk cycles,
each counted with the other clock running. This covers the two synchronizer
flops, the clk logic's reset starting one edge after the fall, the extra cycle
of each clock gate (every gate's enable includes its
domain's reset), the pipelines that reset synchronously, and the two cycles
in which the other domain learns of the reset and realigns its handshake
flops. A transfer on either port is accepted in the first cycle after the
reset has ended.

Clock gating
~~~~~~~~~~~~

Register clock gates (ICG cells behind ``vrf_clock_gate``, test enable on
scan_en) cover each lane, each refit lane, the solver, the accumulator
pipeline and the register bank. Every register gate's enable includes its
domain's synchronized reset, so the synchronous reset reaches the flops
behind it. Storage without a reset
has a gate for each word, which opens only for a write of that word: each of
the 64 seed slots of the two seed banks, and each of the 11 entries of the
output FIFO's store at two lanes. These gates replace an enable multiplexer
at every flop.

Each of the 14 memory clock pins has a gate of its own in its memory
wrapper: the clock pin of each single-port memory, and the read and the
write clock of each sum bank. The memories' abstracts charge 2.69 pJ for
every clock pulse whether the memory is enabled or not, and in the workload
window each memory is accessed in 34% to 42% of the cycles. A memory gate's
enable is the access that the wrapper already decodes (the chip enable of a
single-port memory, the read or the write enable of a bank port), which is
low while scan_en is high. Its test enable is tied low, so the memories get
no clock in shift. The memory keeps its own enable pins. The gate drives the
25 fF clock pin alone, so it is the x4 cell (about 80 ps of slew at SS,
where the x1 cell would give about 300 ps against the memories' 227 ps
limit). In simulation each wrapper compares, at every falling clock edge,
the rising edges of its gated clock in that cycle with the enable sampled at
the cycle's rising edge, and fails on a pulse without an access or an access
without a pulse. The project's memory clock check counts the pulses at the
memory pins against the accesses over the workload window.

The block has 96 clock gates: 82 in front of 8,448 registers (8,453 from
release 1.2, whose five new flops are behind the register bank's gate) and 14
in front of the memory clock pins.

Modes and scan
~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. In shift, clk and aclk are both driven
at 100 MHz and scan_en is high. Full scan uses 16 chains. The aclk flops form
chain 15 alone, so no chain crosses a clock. Scan flops are swapped in after
the floorplan and stitched by location after the first global placement. No
chain ends on a synchronizer's first stage. The memories' chip enables are
forced low while scan_en is high.

The register gates' test enable is scan_en, which opens them while the
chains shift. The shift-mode constraints hold the scan flops' SE pins at 1 and the
memories' enable pins at 0, and leave the gates' test enable free. With
scan_en itself held at 1, the timer would pass no clock edge through the
gates, and the 8,448 registers behind the 82 register gates would not be
timed in that mode. The memory gates' enables come from logic that scan_en
drives, not from a constant, so the timer still reaches every memory clock
pin in shift, although the memories get no pulse there.

Memories
--------

All ten are the ASAP7 platform's abstract macros behind wrappers. Their
Liberty is a single typical view (218 ps clock to output, 50 ps setup and
hold), derated by 10% at sign-off. Their pins lie on the left edge on M4 and
they block M1 to M4.

=================  ==================  =====  ============  ==========================
Memory             Macro               Count  Size (um)     Use
=================  ==================  =====  ============  ==========================
phi table          fakeram_256x64      1      16.72 x 42.0  sin, cos by phi0 bin
weight table       fakeram_256x64      1      16.72 x 42.0  weights by curvature bin
gain table         fakeram_256x64      1      16.72 x 42.0  gains by curvature bin
event buffers      fakeram_256x128     2      16.72 x 84.0  track, sin and cos
sum banks          fakeregfile_64x64   4      8.36 x 28.0   64 bits of the sum word each
vertex memory      fakeram_32x46       1      6.08 x 11.2   offsets of each slot
=================  ==================  =====  ============  ==========================

The platform ships no model with the right ports for fakeregfile_64x64, and
its fakeram models OR a write into the old word, so the project has its own
models for all four. A read in the cycle of a write to the same word of a
sum bank returns the old word.

The abstracts charge 1.345 pJ on each clock edge of every memory clock pin,
2.69 mW a pin at 1 GHz and 37.7 mW for the 14 pins when they are clocked in
every cycle. With the memory clock gates, a pin pulses only in a cycle with
an access. The drop analysis adds the specified 22.5 mW at 1.0 GHz (3 mW
for each 256-word memory, 1.5 mW for each smaller one), and the grid is
sized for both.

Floorplan
---------

The outline is a 2:1 rectangle. The core area is the standard-cell area after
scan replacement plus the macro area, divided by the starting utilization of
0.54. At the first synthesis with two lanes the netlist held 7,951 um2 of
cells, scan replacement adds 699 um2 on 9,587 flops, and the macros take
5,920 um2, so the core is 26,956 um2. A core of 234.36 x 115.02 um inside a
margin of 2.16 um on each side gives a die of 238.68 x 119.34 um. The margin
keeps the core origin on the row grid and on the M4 tracks, so that macros
placed on whole rows keep their pins on track. The outline is fixed at RTL
freeze. The data flow runs west to east, so the regions are columns in that
order.

After RTL freeze the drain copy added 544 flops, which would have started
placement at 55.5%. The clock gates of the seed slots and of the output FIFO
entries, and the FIFO depth of 12 words, took back more than that, and the
two-lane netlist fills the frozen outline to 53.8% at the start of placement.

==============  ==========================================================================
Region          Contents
==============  ==========================================================================
west edge       phi table at the northwest and weight table at the southwest, pins facing
                east; track pins and the input skid stage between them
west centre     word decode, seed banks and masks next to the pins, then the pass-one lanes
                in horizontal bands
centre          sum banks in two columns of two with pins facing a central channel that
                holds the adders and forwarding; solver and reciprocal beside the banks;
                AXI and registers at the south edge
east centre     event buffer 0 with pins west, event buffer 1 back to back with it and pins
                east, a channel, then the gain table above the vertex memory with pins east
east            refit lanes, output FIFO and result pins, below the keep-out
==============  ==========================================================================

The chip's process and thermal monitor takes a 20 x 20 um keep-out at the
northeast corner of the die: a hard placement blockage, routing blockages on
M1 to M7 and no grid below M8. Signals route on M1 to M7. M8 and M9 carry
power and are the block's supply pins. The grid has M1 and M2 rails and M5
straps that also reach the macros' M4 pins, denser over the sum-bank
cluster. The chip's bumps are modelled as source points on the M9 straps at a
40 um pitch for each rail, and the static drop limit is 3% for each rail.

Timing budgets
--------------

These are the budgets of ``vrf`` at 1.0 GHz. The speed grade's follow in the
next section.

==========================  ======================================================
Item                        Value
==========================  ======================================================
clk period, uncertainty     1.0 ns, 30 ps setup and 8 ps hold
aclk period                 2.0 ns
shift period                10 ns on both clocks
clk to aclk pin skew        20 ps, added to the uncertainty between the clocks
OCV                         5% early and late on cells and nets, 10% on memories
track input, trk_ready      0.4 ns outside the block
result output, res_ready    0.5 ns outside the block
AXI4-Lite                   1.0 ns outside the block, of 2.0 ns
shift ports                 2.0 ns outside the block
driver, load                BUFx4_ASAP7_75t_L, 10 fF
corners                     setup at SS, hold at SS and FF, power at TT
==========================  ======================================================

The accumulator loop (loop register, 2:1 select, 28-bit adder, loop register)
is about 300 ps of logic, and it closes only if the banks, the forwarding
muxes and the lane feeds stay in one region. SLVT cells are kept to 25% of
all cells, and LVT is unrestricted.

Speed grade vrf_1100
--------------------

At two lanes an event of 256 tracks and 32 candidates takes up to 688
cycles (687 or 688 by the frame slot of the first word). At 1.0 GHz that is
688 ns, so the trigger time-multiplexes the block over 28 crossings (700
ns). The level ``vrf_1100`` closes the release 1.2 function at 1.1 GHz,
where the 688 cycles take 688 x 0.909 = 625 ns and fit in 26 crossings (650
ns), so the trigger needs two chips fewer in each time slice.

The grade is built from release 1.1's RTL with the PIVOT_MIN patch, the same
source as release 1.2, and no RTL is written for it. Its function, ports,
registers and reset values are those of release 1.2. Its outline (die 238.68
x 119.34 um, core 234.36 x 115.02 um), pin shapes and pin order are those of
release 1.1, which release 1.2 keeps, and the macro's cell name stays
``vrf``. The chip can therefore place it where the 1.0 GHz block stands
without any change around it. Only the clocks and the block's share of each
budget differ.

clk runs at 909 ps and aclk at 1,818 ps, still divided by two from one
source with the rising edges of aclk on every second edge of clk. Shift
stays at 10 ns on both clocks, and the shift mode is that of release 1.1.
Uncertainty (30 ps setup, 8 ps hold), OCV (5%, 10% on the memories), the
20 ps pin skew between the clocks, drivers and loads are the same in both
levels.

The budgets outside the block do not scale with the period. The track input
and result budgets come from the abutting track finder and the wire across
the die, and the AXI4-Lite budget from the chip's AXI side, which was built
against the block's 1.0 ns. The block's own share therefore shrinks by
1,000 - 909 = 91 ps on the track and result ports. On AXI4-Lite it is
1,818 - 1,000 = 818 ps, which leaves 788 ps after the 30 ps setup
uncertainty. The inside figures below are before uncertainty.

========================  ==========  ================  ================
Budget                    Outside     Inside at 1.0     Inside at 1.1
                                      GHz (vrf)         GHz (vrf_1100)
========================  ==========  ================  ================
track input, trk_ready    400 ps      600 ps            509 ps
result output, res_ready  500 ps      500 ps            409 ps
AXI4-Lite                 1,000 ps    1,000 ps          818 ps
shift ports               2.0 ns      8.0 ns            8.0 ns
========================  ==========  ================  ================

The grade has functional, shift and layout constraints of its own, which
take the shared drivers, loads, uncertainty, derates, reset bounds and port
budgets of release 1.1 and restate every bound at 909 ps.

========================  ==========  ==========  ==================================================
Bound                     vrf         vrf_1100    Reason
========================  ==========  ==========  ==================================================
clk and aclk paths        1,000 ps    909 ps      single-cycle at the clk period, 50 ps setup and
                                                  28 ps hold uncertainty for the two clocks' skew
scan_in in func           1,000 ps    909 ps      held input, bounded to one clk cycle
rst_n and aresetn         300 ps      300 ps      port buffer and a short wire to the
                                                  synchronizers, leaving the chip's reset tree
                                                  700 ps and 609 ps of a cycle
vertex-sum loop, layout   945 ps      854 ps      55 ps under the period in both levels, so the
                                                  layout repairs the loop with margin
========================  ==========  ==========  ==================================================

No multicycle path exists in either level.

The throughput bar stays LANES / 4 = 0.5 tracks a cycle in each pass. The
event-period bar at 1.1 GHz is 26 crossings of 25 ns, 650 / 0.909 = 715
cycles. The bench keeps its limit of 700 cycles, which is the stricter
one.

Power in the workload window is at most 69.5 mW, release 1.1's goal. The
56.9 mW of release 1.1's record run, scaled to 1.1 GHz, gives an estimate of
62.6 mW before upsizing and SLVT leakage. For the drop, the memory power
scales with the access rate to 3.3 mW for each 256-word memory and 1.65 mW
for each smaller one, 24.75 mW in all, and the drop is at most 3% on each
rail.

The patched RTL is synthesized as a whole at 909 ps, so the PIVOT_MIN logic
is part of the netlist and not an ECO as in release 1.2. At the highest
synthesis effort the grade's synthesis gives 13,737 um2 of cells and macros,
against 13,697 um2 in release 1.2's synthesis at 1,000 ps. Floorplan, grid,
macro placement, memory clock gates, scan (16 chains) and the clock-tree
plan are release 1.1's. The starting utilization stays 54% +- 0.5% (54.1% at
the grade's first floorplan). SLVT cells, which release 1.1 bars, are
allowed on critical paths in the grade, within the cap of 25% of all cells,
and the flow's ECO stage on the routed database is where the last
violations are repaired (it made no edit on the grade's layout, which met
every target after routing). A path that cannot close without an RTL change
is listed as pending at sign-off with its path and slack.

Compact derivative vrf_compact
------------------------------

The derivative ``vrf_compact`` is the release 1.2 function at 1.0 GHz in a
smaller, fixed outline. Its source is release 1.1's RTL with the PIVOT_MIN
patch, the patched copy that make writes for the ECO of release 1.2, and it
is built anew from synthesis. No RTL is written for it. Function, ports,
registers, clocks, modes and port budgets are those of release 1.2, and the
locked func, shift, layout, common and ports constraints are used unchanged,
since none of them holds a coordinate. The macro's cell name stays ``vrf``.

``vrf`` keeps its outline of 238.68 x 119.34 um and its start of 54%. The
outline, start and floorplan below belong to the derivative alone.

Outline
~~~~~~~

The die must be 2:1 and at most 0.80 of release 1.1's 28,484.1 um2, which is
22,787.3 um2. We keep release 1.1's margin of 2.16 um, so the core origin
stays on the row grid and the M4 tracks, and make the core as wide as twice
its height plus twice the margin, so the die is 2:1. The flow takes
the row count from OUTLINE_CORE_ROWS (426 rows in release 1.1). At the goal
the core would be 102.4 um tall, 379.3 rows, and we take 379.

=================  =================  =================  =================
Item               379 rows           380 rows           Release 1.1
=================  =================  =================  =================
core (um)          208.98 x 102.33    209.52 x 102.60    234.36 x 115.02
core area (um2)    21,384.9           21,496.8           26,956.1
die (um)           213.30 x 106.65    213.84 x 106.92    238.68 x 119.34
die area (um2)     22,748.4           22,863.8           28,484.1
against the goal   38.9 um2 under     76.5 um2 over
=================  =================  =================  =================

The die of 379 rows is 0.799 of release 1.1's.

Start utilization
~~~~~~~~~~~~~~~~~

As in release 1.1, the start utilization is the area of the cells after scan
replacement plus the macros over the core, at the start of placement. The
derivative is
synthesized at 1,000 ps at the highest effort. That effort gave 1.0% less
cell area than the default effort (52,820 against 55,309 cells after
synthesis) and more slack at placement (+18.7 against +12.4 ps at SS on the
placement estimates).

==============================  ==================  ==================
Item (um2)                      Highest effort      Default effort
==============================  ==================  ==================
cells after synthesis           7,733.6             7,877.0
scan growth (9,880 flops)       720.3               720.3
macros                          5,920.1             5,920.1
total                           14,374.0            14,517.4
start utilization               67.2%               67.9%
==============================  ==================  ==================

The plan of the release estimated 14,590 um2, a start of 68.2%, from the
speed grade's netlist at 909 ps (14,582.7 um2). The derivative does not use
that netlist, so its start is fixed at 67.2% +- 0.5% from its own synthesis
and not at the plan's 68.2%. The floorplan check (``make
compact-check-floorplan``) holds the die at exactly 213.30 x 106.65 um and
the start at 67.2% +- 0.5%. It reads 67.22% on the derivative (67.70% with
the tap cells). Half a percent of the core is about 107 um2, so a synthesis
that grows the cell area by more than about 100 um2 over this one fails the
check.

Density on the free rows
~~~~~~~~~~~~~~~~~~~~~~~~

Global placement sees only the rows that remain after the macros, the row
halos, the keep-out and the hold-buffer strips.

==============================  ==================  ==================
Item                            vrf_compact         Release 1.1
==============================  ==================  ==================
free rows                       13,186.6 um2        18,969.5 um2
movable cells at the start      8,444.1 um2
density at the start            64.0%               45.3%
density at the end              about 69 to 70%     about 49%
target density (PLACE_DENSITY)  0.76                0.60
==============================  ==================  ==================

Release 1.1's target of 0.60 is below the derivative's start. The target of
0.76 stands above the end figure with margin.

The rows stop 2.16 um short of each macro's south and north edges
(MACRO_ROWS_HALO_Y, 1.08 um in release 1.1), and 1.08 um short of its east
and west edges as before. Global routing of the first placements was left
one track over capacity at the south-west corner of the west bank column,
where the solver's nets turn around the column, and the taller halo gives
those turns tracks with no cell pins under them. Under and over each sum
bank column no cell is placed from that halo out to 4.32 um (BANK_KEEPOUT_Y,
about 100 um2 of rows in all), because the netlist of release 1.9 still left
5 gcell edges over capacity at that corner, on the M5 strap pair under the
column. The keep-outs are drawn after the spare groups.

Each macro has a hold-buffer strip beside its pins, sized for five BUFx2
cells (0.0729 um2 each) per input at 60% over the macro's height.

==========================  ======  ===========  ==========
Macro                       Inputs  Height (um)  Strip (um)
==========================  ======  ===========  ==========
sum banks                   142     28.0         3.08
event buffers               138     84.0         1.00
phi, weight, gain tables    74      42.0         1.07
vertex memory               53      11.2         2.87
==========================  ======  ===========  ==========

The strips take about 680 um2 in all.

Floorplan regions
~~~~~~~~~~~~~~~~~

The regions are those of release 1.1, in the same west-to-east order.
Release 1.1 placed the bank channel and the east block by fractions of the
core width (0.46 W and 0.85 W). In this core that would put event buffer 0
2.1 um over sum banks 2 and 3, so the derivative places them from a width
budget across the 208.98 um core instead.

================  ============================================================  ==========
Part              Contents, west to east (um)                                   Width (um)
================  ============================================================  ==========
west tables       tables 16.72, halo 1.08, strip 1.07                           18.87
logic column 1    input, lanes, solver                                          54.89
bank block        halo 1.08, bank 8.36, channel 16 (adders and loop             34.88
                  forwarding, strips inside), bank 8.36, halo 1.08
logic column 2                                                                  3.53
east block        strip 1.00, halo 1.08, event buffer 0 16.72, halo 1.08,       71.47
                  event buffer 1 16.72, channel 16 (read registers), gain
                  table 16.72, halo 1.08, strip 1.07
logic column 3    refit lanes, output, under and beside the keep-out            25.34
================  ============================================================  ==========

Macros, halos and strips take 125.22 um. The logic columns share the other
83.76 um in release 1.1's proportions of its 109 um (65.5%, 4.2% and
30.3%). The settings put the bank channel's centre at 91.19 um
(MACRO_CHANNEL_X) and the gain table's east edge at 181.49 um
(MACRO_EAST_X) from the core's west edge. The macros stand on the 2.16 um
grid in y, in release 1.1's orientations.

================  ===========  =========================  =========================
Macro             Orientation  vrf_compact (um)           Release 1.1 (um)
================  ===========  =========================  =========================
weight table      MY           2.16, 2.16                 2.16, 2.16
phi table         MY           2.16, 60.48                2.16, 73.44
sum banks 0, 1    MY           76.95, 23.76 and 51.84     93.58, 30.24 and 58.32
sum banks 2, 3    R0           101.30, 23.76 and 51.84    117.94, 30.24 and 58.32
event buffer 0    R0           116.37, 10.80              134.08, 17.28
event buffer 1    MY           134.19, 10.80              151.90, 17.28
gain table        MY           166.91, 51.84              184.63, 58.32
vertex memory     MY           177.55, 36.72              195.26, 43.20
================  ===========  =========================  =========================

Positions are the lower-left corners in the die. The keep-out of 20 x 20 um
stays at the die's northeast corner, as in release 1.1.

Pins
~~~~

Every signal pin keeps its release 1.1 edge, layer, shape and place in the
order along its edge, read from the placed release 1.1 layout. Along each
edge the positions scale with the edge's length, are snapped to the layer's
tracks at least two tracks apart, and a group that would leave its window
is moved back into it.

=====  ====================================================  =====  ==================  ==================
Edge   Pins                                                  Layer  vrf_compact (um)    Release 1.1 (um)
=====  ====================================================  =====  ==================  ==================
west   98 track pins (trk_*), 0.096 um apart                 M4     49.116 to 58.428    62.124 to 71.436
east   66 result pins (res_*), below the keep-out            M4     21.756 to 41.292    24.300 to 46.092
south  157 pins: clocks and resets at the centre, AXI4-Lite  M5     34.524 to 206.364   38.604 to 230.892
       and scan
=====  ====================================================  =====  ==================  ==================

On the 2.16 um grid the west tables leave a gap of 16.32 um, and the track
pins' window, 2 um clear of each table, runs from 46.16 to 58.48 um (12.32
um, 256 M4 tracks).

Grid and bump points
~~~~~~~~~~~~~~~~~~~~

The grid has release 1.1's layers and strap plan: M1 and M2 rails, M5
straps, the M8 and M9 mesh and the denser M5 over the banks. The bump
points stay at the chip's 40 um pitch for each rail on the M9 straps.

=====  =========================================  =============  ======
Rail   x (um)                                     y (um)         Points
=====  =========================================  =============  ======
VDD    17.16, 57.16, 97.16, 137.16, 177.16        20, 60, 100    15
VSS    27.16, 67.16, 107.16, 147.16, 187.16       20, 60, 100    15
=====  =========================================  =============  ======

Release 1.1 has 18 a rail. Its columns at 217.16 um (VDD) and 227.16 um
(VSS) fall outside the derivative's die. The plan estimated the drop near
1.8%, against the limit of 3% on each rail.

Timing, power and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing budgets are those of ``vrf`` (section Timing budgets). The
throughput bar is 0.5 tracks a cycle in each pass and the event period is at
most 700 cycles, as for ``vrf``. Power in the workload window must not
exceed 58.0 mW, within 2% of release 1.2's 56.88 mW.

SLVT cells are allowed up to the cap of 25% of all cells, and the power goal
affords about 10%. The derivative keeps release 1.1's dont-use list, which
bars SLVT, because its layout met setup at SS without them, so its SLVT
share is 0%. Scan (16 chains), the memory clock gates and the clock-tree
plan are release 1.1's.

Tape-out base vrf_spare and metal-only ECO vrf_metal_eco
--------------------------------------------------------

The tape-out base ``vrf_spare`` is the compact derivative with spare cells.
It builds the release 1.2 function at 1.0 GHz from the same patched RTL, in
the derivative's die of 213.30 x 106.65 um, with its pins, port budgets,
macro positions, grid, bump points and locked constraints. Two things
differ from ``vrf_compact``: every module is synthesized apart, and 33
groups of spare cells are placed on the rows before global placement. No
RTL is written for the base, and the macro's cell name stays ``vrf``.

``vrf_metal_eco`` is a metal-only ECO on the routed base. It changes the
PIVOT_MIN clamp from bits 4:0 to the whole written word, unsigned, clamped
to 8 to 26 (Luckau-VRF interface description, section Registers), and it
builds the change from spare cells alone, so that only metal and via masks
change. Its RTL is the release 1.2 copy with a second patch for the clamp,
which make applies after the first.

Synthesis
~~~~~~~~~

The register bank (``u_regs``) must stay a module of its own in the base's
netlist, with no flattening into the top and no constant or boundary
optimization across it. A change of the bank's RTL then stays inside the
bank in the synthesized netlist as well, the ECO finds the logic that it
changes in the base, and the twice-patched synthesis that its equivalence is
proved against differs from the base's in the bank alone.

The synthesis applies its rule on module boundaries to a whole run, not to
one module, so the base builds every module apart, each with its own
ports, at the highest effort. A second build reads the port times that the
first wrote for each module. The twice-patched RTL is synthesized with the
same rule and the base's port times, and every module but the register bank
must then have the base's cells and area (``make metal-synth`` compares
them by instance). The bank grows from 1,035 to 1,041 cells (143.4 to 144.2 um2).

Building apart costs 1,140 cells and 18.9 um2 (0.14%) against the
derivative's synthesis: 53,960 cells and 13,547.4 um2 of cells and macros,
against 52,820 cells and 13,528.5 um2. The settings that were tried are in
the run record of the spare base and its metal ECO.

Spare groups
~~~~~~~~~~~~

The groups stand on a grid of SPARE_PITCH = 20 um. The core of 208.98 x
102.33 um takes 10 x 5 grid points, 20.90 x 20.47 um apart. A group is
placed at each point that lands on free rows, at the nearest place of two
clear rows within a quarter pitch (5.2 um) in x and nine rows in y. 17 of the
50 points fall on macros, halos or pin windows, which leaves 33 groups. That
is also one group for each pitch squared (400 um2) of the 13,186.6 um2 of
free rows.

Each group holds 17 spare cells and a tie-low cell, all RVT
(``_ASAP7_75t_R``), in two rows:

===========  =====  ==========================  =========================================
Cell         Count  Name                        Use in an ECO
===========  =====  ==========================  =========================================
INVx1        4      ``inv_0`` to ``inv_3``      inverter
NAND2x1      2      ``nand2_0``, ``nand2_1``    NAND2
NOR2x1       2      ``nor2_0``, ``nor2_1``      NOR2
NAND3x1      1      ``nand3_0``                 NAND3
NOR3x1       1      ``nor3_0``                  NOR3
AOI21x1      1      ``aoi21_0``                 AOI21, or NOR2 with A1 and A2 joined
OAI21x1      1      ``oai21_0``                 OAI21, or NAND2 with A1 and A2 joined
AOI22x1      1      ``aoi22_0``                 AOI22, or NOR2 with A1, A2 and B1, B2
                                                joined
XOR2x1       1      ``xor2_0``                  XOR2
BUFx2        2      ``buf_0``, ``buf_1``        repair of a new path
SDFHx1       1      ``flop``                    scan flop
TIELOx1      1      ``tie``                     drives the group's tie net
===========  =====  ==========================  =========================================

Every cell is named ``spare_gNN_`` and its name in the table, where NN counts
the groups from the south-west corner of the core, west to east and then
north (``spare_g04_inv_2``). The tie net is ``spare_gNN_low``. The first row
holds NAND3, NOR3, the tie cell, XOR2 and the flop (3.348 um), the second the
other 13 cells (3.888 um).

A group takes 1.954 um2 of cell area, and the 33 groups 594 cells and
64.47 um2. The smallest size of each function would give about 1.5 um2 a
group, but the flow bars the xp and x1p cells, so the spares are x1 cells.

Placement of the groups
~~~~~~~~~~~~~~~~~~~~~~~

The groups are placed by the floorplan's hook after the taps
(POST_TAPCELL), after the memory clock gates have taken the rows in front of
the memory clock pins and before global placement. Every spare is FIXED, so
placement, repair and legalization leave it where it is. A group is kept
clear of:

- every placed cell (taps, end caps and memory clock gates),
- every blockage (the keep-out and the hold-buffer strips), and the macro
  halos, where the rows stop,
- a band of 5 um along the core's edges (SPARE_EDGE_CLEARANCE), which is
  left to the pins' wires,
- two pin windows (SPARE_PIN_WINDOWS), where the pins' wires cross the rows.

===================================  ================  ==============  ==========================
Window                               x (um)            y (um)          Extent
===================================  ================  ==============  ==========================
west channel, 98 track pins          0 to 21.03        44.16 to 60.48  between the west tables
east edge, 66 result pins            193.30 to 213.30  19.76 to 43.29  20 um deep, 2 um beyond
                                                                       the pins
===================================  ================  ==============  ==========================

The boxes are in die coordinates. Without the windows the grid put group
g15 between the west tables and g14 in front of the result pins, 35 groups
in all.

Every gate input and the flop's D are on the group's tie net, which the
group's tie cell alone drives, and no output has a net. The gates, the tie
cells and the tie nets are under dont_touch from placement on, so repair
neither sizes nor removes them and puts no buffer on a tie net. The flop
stays free until the clock tree has been built, because the tree builder
cannot clock a cell under dont_touch, and is put under dont_touch right
after, ahead of the tree's timing repair.

The spare flop's CLK is on the ``clk`` port's net, so the tree builder
clocks it from a leaf, and its SE is on ``scan_en``. The scan step
stitches the spare flops into the clk chains by location as it does every
other scan flop, which makes 9,913 scan flops in the 16 chains.

Start utilization of the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The start is derived from that of release 1.4. The derivative starts at
67.22%, and the placed groups add their LEF area over the core, 64.47 /
21,384.9 um2 = 0.30%, so the base starts at 67.52%. The floorplan check
(``make spare-check-floorplan``) holds the start at 67.5% +- 0.5%, the die
at exactly 213.30 x 106.65 um and the spares at 33 groups. The base reads
67.63% (68.11% with the tap cells). The 0.09% above the derivation is the
18.9 um2 that the synthesis of every module apart adds.

Density
~~~~~~~

The target density is 0.74, against the derivative's 0.76. The groups hold
64.5 um2 of fixed sites in the free rows, and each group's tie net reaches
all of its cells. At 0.76 global routing was left one track over at two
gcell edges beside spare groups, in the channel under event buffer 0 and at
the group above the west bank column. The lower target spreads the movable
cells a little wider around the fixed groups, and at 0.74 global routing has
no overflow.

The rows that reach the monitor keep-out end 2.16 um, the macros' halo,
short of its west and south sides (MONITOR_HALO). On the netlist of release
1.10, input unit cells stood against both sides, and global routing was left
one track over at the gcell edge of the keep-out's south-west corner, where
their nets turn past its M1 to M7 obstruction.

Metal-only ECO
~~~~~~~~~~~~~~

The ECO runs on a copy of the base's routed database, and its edits are
connections and wires only:

- no cell is added, moved, resized or removed, fill included,
- a spare gate is taken off its tie net, its inputs go to the new logic's
  nets and its output drives a new net, and it stays under dont_touch,
- a new path that fails timing may be repaired with spare buffers alone,
- every net whose pins change loses its wires and is routed again,
  incrementally, in global and then detailed routing.

The release 1.2 clamp reads bits 4:0 of the written word (``command_data``)
and maps values below 8 to 8 and above 26 to 26. The change ORs
``hi = |command_data[31:5]`` into bits 4:2 of the clamp's input. A word of 32
or more then reaches the clamp as 28 to 31 and is stored as 26, and a word
below 32 is clamped as before. The D pins of the five PIVOT_MIN flops are
not touched, because the logic in front of them also holds the register
between writes and resets it. A force there would rewrite PIVOT_MIN on any
write to the bank with a high bit set.

The stage finds the clamp's input by query, not by name: every gate pin
that reads ``command_data[k]`` (k = 2 to 4), directly or through buffers and
inverters, and reaches no endpoint but the five PIVOT_MIN D pins, with its
polarity. The base has nine such pins, all of which read the true bit, and
one of them is an inverter that repair added. A gate that reads the bit and
also reaches another register would spread the force beyond PIVOT_MIN, so
it stops the stage.

The new logic is built from the QN nets of ``command_data[31:5]``:

- A NAND level (2 NAND3, 10 NAND2 and 1 INV) gives 13 ORs of one to three
  bits.
- A NOR level (1 NOR3 and 5 NOR2) gives the complements of 6 ORs of those.
- Two NAND3 give z1 and z2, with z1 | z2 = hi.
- For each bit k, an INV of its QN gives ``command_data[k]``, a NOR3 of that
  bit with z1 and z2 gives the complement of the forced bit, and an INV gives
  the forced bit ``command_data[k] | hi``. A clamp pin that reads the
  complement takes the NOR3's output.

That is 30 gates, and a path from bits 31:5 passes four or five of them. A
gate's role takes its own cell or one that serves with inputs joined (an
OAI21 as NAND2, an AOI21 or AOI22 as NOR2). In the base the change takes 7
INV, 7 NAND2, 3 OAI21, 4 NAND3, 4 NOR2, 1 AOI21 and 4 NOR3.

Each gate first takes the nearest free spare of its role. Each gate then
tries every free spare of its role and a swap with every gate of the same
role, and keeps a change that shortens the longest way from a
``command_data`` flop to a clamp pin, or keeps it as long and shortens the
total. A way counts the half perimeters of the nets on it, from the QN net
to the net that reaches the clamp, because a gate's delay grows with the
wire that it drives. With the nearest spares alone the routed ECO missed
setup at global route.

The ECO is run dry twice before it is taken:

- on the placed base (``make metal-dry-placed``), with ideal clocks and
  placement estimates. It shows whether the change fits the spares near the
  register bank, and gives the groups taken, their distance from the bank's
  flops, the new wire as half perimeters and the slack of the new paths. It
  counts the nets of the change only.
- on the routed base, which is the ECO's own run (``make metal-layout`` and
  ``make metal-final``). It gives the nets rerouted, neighbours included, the
  wire added, the slack of the new paths at global route and on extracted
  wires by start flop, the spare buffers taken, and the masks, from the
  layers of the rerouted nets' old and new wires and vias.

The ECO's sign-off configuration holds the routed run to these targets:

===================================  ===========  ================================================
Figure or item                       Target       Reason
===================================  ===========  ================================================
nets_rerouted                        at most 104  69 nets of the change (30 new, 39 whose pins
                                                  change) and half as many again for neighbours
cells_added, cells_removed,          0            metal only
cells_resized, cells_moved
ports, pins, pin order, outline      unchanged    against the routed base
base layers                          unchanged    the same cells in the same places, fill too
===================================  ===========  ================================================

The masks that change must be metal and via layers only. The ECO's final
netlist is proved equivalent to the synthesis of the twice-patched RTL.

Three-lane derivative vrf_lanes3
--------------------------------

The derivative ``vrf_lanes3`` is the twice-patched function of release 1.5
at three lanes and 1.0 GHz, in an outline of its own sized for a start of
54%. Its source is the twice-patched copy with the top's LANES at 3, as
``make lanes-src`` writes it, and no RTL is written for it. Function,
ports, registers, clocks, modes, port budgets, uncertainty and OCV are those
of ``vrf``, the locked constraints are used unchanged, since none of them
names a lane instance or a coordinate, and the macro's cell name stays
``vrf``. At two lanes an event of 256 tracks and 32 candidates takes up to
688 cycles, 28 crossings at 1.0 GHz. At three lanes the bench measures 0.750
tracks a cycle in each pass and 517 cycles an event on the RTL at its frame
slot (517 to 520 over the four slots), inside the 600 cycles of 24
crossings, so one block serves 24 crossings.

Outline
~~~~~~~

The outline is sized on the three-lane synthesis, which uses ``vrf``'s
settings (release 1.1's dont-use list and the default effort): 68,843 cells,
9,804.3 um2 of cells, 859.1 um2 of scan growth on 11,785 flops and 5,920.1
um2 of macros, 16,583.5 um2 in all. A start of 54% needs a core of 30,710
um2. With release 1.1's margin of 2.16 um a 2:1 die has a core of h x (2h +
4.32) um, and the row count h / 0.27 comes out at 455.

=================  =================  =================  =================
Item               455 rows           456 rows           Release 1.1
=================  =================  =================  =================
core (um)          250.02 x 122.85    250.56 x 123.12    234.36 x 115.02
core area (um2)    30,715.0           30,848.9           26,956.1
die (um)           254.34 x 127.17    254.88 x 127.44    238.68 x 119.34
die area (um2)     32,344.4           32,482.9           28,484.1
start              53.99%             53.76%             53.9%
=================  =================  =================  =================

The die of 455 rows is fixed at the derivative's freeze and is a goal of
the limits (at most 32,344.5 um2); 456 rows break it. The floorplan check
(``make lanes3-check-floorplan``) holds the die at exactly 254.34 x 127.17
um and the start at 54% +- 0.5%. Half a percent of the core is about 155
um2 of cells, so a synthesis setting that grows or shrinks the cell area by
more than that leaves the band, and is a finding for the pending list, not a
new outline.

Floorplan
~~~~~~~~~

The regions keep the west-to-east order of the data flow (section
Floorplan): the third lane is a third band of the lane column in the west,
and the third refit lane stands beside the other two in the east. The macro
positions come from a width and a height budget across the new core, not
from release 1.1's fractions of its width.

================  ============================================================  ==========
Part              Contents, west to east (um)                                   Width (um)
================  ============================================================  ==========
west tables       tables 16.72, halo 1.08, strip 1.07                           18.87
logic column 1    input, three lanes, solver                                    78.79
bank block        halo 1.08, bank 8.36, channel 16 (adders and loop             34.88
                  forwarding, strips inside), bank 8.36, halo 1.08
logic column 2                                                                  3.53
east block        strip 1.00, halo 1.08, event buffer 0 16.72, halo 1.08,       71.47
                  event buffer 1 16.72, channel 16 (read registers), gain
                  table 16.72, halo 1.08, strip 1.07
logic column 3    three refit lanes, output, under and beside the keep-out      42.48
================  ============================================================  ==========

Macros, halos and strips take 125.22 um of the 250.02 um core, as in the
compact derivative. Column 2 keeps the compact derivative's 3.53 um. Columns
1 and 3 share the other 121.27 um as release 1.1's widths (71.50 and 33.00
um) grown by the cell area that each holds, from the two-lane synthesis of
the patched RTL to the three-lane one: 5,361.5 to 6,610.6 um2 for the input,
the lanes and the solver (1.233), and 1,408.4 to 2,028.3 um2 for the refit
lanes and the output (1.440). That gives 88.16 and 47.52 um, scaled by 0.894
to the room there is. The settings put the bank channel's centre at 115.10
um (MACRO_CHANNEL_X) and the gain table's east edge at 205.39 um
(MACRO_EAST_X) from the core's west edge.

In height, the event buffers (84 um) stand 21.60 um above the core's south
edge (MACRO_BUFFER_Y), which leaves a strip of 21.60 um to the south and
17.25 um to the north of the pair. The south strip is the wider one because
it also holds the input unit, the AXI interface and the register bank next
to the south pins. Centred and set down on the 2.16 um grid, as release 1.1
places them, the buffers would leave 17.28 um to the south and 21.57 um to
the north. The rows stop 2.16 um short of each macro's south and north edges
(MACRO_ROWS_HALO_Y, as in the compact derivative), so that the wires that
turn at the pair's corners find tracks with no cell pins under them. The
sum banks stand in two columns of two about the core's middle, and the gain
table is top-aligned with the buffers with the vertex memory under it, as
in release 1.1. The first placement, with the pair centred at 19.44 um and
release 1.1's halo, left two M4 gcell edges one track over at the south-west
corner of event buffer 0 (run record of release 1.7). Positions queried
from the floorplan (lower-left corners in the die, in um):

================  ===========  =========================
Macro             Orientation  vrf_lanes3 (um)
================  ===========  =========================
weight table      MY           2.16, 2.16
phi table         MY           2.16, 82.08
sum banks 0, 1    MY           100.87, 34.56 and 62.64
sum banks 2, 3    R0           125.23, 34.56 and 62.64
event buffer 0    R0           140.24, 23.76
event buffer 1    MY           158.06, 23.76
gain table        MY           190.78, 64.80
vertex memory     MY           201.42, 49.68
================  ===========  =========================

The sum banks, the forwarding muxes and the three lanes' feeds stay in one
region around the loop: the banks' channel holds the adders and the
forwarding, and the lanes lie west of it in column 1.

East-west demand past the event buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories block M1 to M4, so a wire that passes the buffer pair from
west to east runs either on M6 over it or on M2 and M4 through the strips
of rows to its south and north. Release 1.6's trial left three M4 gcell
edges one track over in those strips. ``make lanes3-demand`` counts the
nets from the netlist, with each unit on the side of the pair that the
floorplan gives it (input, lanes, solver and the west tables in the west;
refit lanes, output, gain table and vertex memory in the east; event buffer
0's pins face west and event buffer 1's face east):

=======================================================  ====
Nets between a unit on each side                         Nets
=======================================================  ====
shared by both event buffers (write data, address and    145
enables into buffer 0's west pins and buffer 1's east
pins)
west tables to the gain table (table loading)            77
solver to the vertex memory                              53
input to the vertex memory                               5
lanes, input and solver to the refit lanes and output    8
nets that reach units on both sides and more             4
read data of the pair into one 2:1 mux at the top        128
level, which can stand on one side only
in all                                                   420
=======================================================  ====

The lane-to-solver nets stay in column 1 and do not pass the pair. The
top-level glue, the register bank, the accumulator and the AXI interface
can stand on either side and are not in the count, which is why the trial
(whose placement put the solver east of the pair) read 297 nets with pins
on both sides.

The track budget of the strips, on the horizontal layers M2 (0.036 um
pitch) and M4 (0.048 um), with the 25% reserve that the global router keeps
on M2 to M5:

======  ==========  ==========  ==========  ===========================
Strip   Height      M2 tracks   M4 tracks   After the 25% reserve
======  ==========  ==========  ==========  ===========================
south   21.60 um    600         450         787
north   17.25 um    479         359         628
both                                        1,415
======  ==========  ==========  ==========  ===========================

The demand of 420 nets takes 30% of the budget, against 297 of 1,130
tracks (26%) in the trial's strips of 15.12 and 15.90 um, which still left
three edges over. The average does not bind: the trial's overflow stood at
the corners of the pair and south of the east bank column, where wires
turn around the macros and the strips' own cells use the same layers. The
strips give 25% more tracks in all, and 43% more on the south side, and
each placement and global route is judged on the worst gcells there.

Pins
~~~~

Every signal pin keeps its release 1.1 edge, layer, shape and place in the
order along its edge, read from the placed release 1.1 layout, scaled to the
longer edges, on track, at least two tracks apart and inside its window
(section Compact derivative vrf_compact, Pins).

=====  ====================================================  =====  ==================  ==================
Edge   Pins                                                  Layer  vrf_lanes3 (um)     Release 1.1 (um)
=====  ====================================================  =====  ==================  ==================
west   98 track pins (trk_*), 0.096 um apart                 M4     66.204 to 76.140    62.124 to 71.436
east   66 result pins (res_*), below the keep-out            M4     25.932 to 49.116    24.300 to 46.092
south  157 pins: clocks and resets at the centre, AXI4-Lite  M5     41.148 to 246.060   38.604 to 230.892
       and scan
=====  ====================================================  =====  ==================  ==================

The west tables leave a window of 37.92 um between them (44.16 to 82.08 um).

Grid, bump points and drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid has release 1.1's layers and strap plan on the new outline. The
bump points stay at the chip's 40 um pitch for each rail on the M9 straps,
at release 1.1's places:

=====  ==============================================  =============  ======
Rail   x (um)                                          y (um)         Points
=====  ==============================================  =============  ======
VDD    17.16, 57.16, 97.16, 137.16, 177.16, 217.16     20, 60, 100    18
VSS    27.16, 67.16, 107.16, 147.16, 187.16, 227.16    20, 60, 100    18
=====  ==============================================  =============  ======

The next columns (257.16 um for VDD, 267.16 um for VSS) and the next row
(140 um) fall outside the die. With the goal of 78.0 mW the current per
point rises by (78 + 22.5) / (56.88 + 22.5) = 1.27 over release 1.2, so the
drop estimate rises from 1.48% to about 1.9%, against the limit of 3% on
each rail. The last VDD column stands 37.2 um from the east edge (21.5 um in
release 1.1), over the third refit lane and the output logic, so the first
drop map is read there before detailed routing.

Timing, power and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing budgets are those of ``vrf`` (section Timing budgets), setup at
SS with 5% OCV and hold at SS and FF in both modes. SLVT cells are allowed
where a path needs them, up to 25% of all cells. Each pass carries at least
LANES / 4 = 0.75 tracks a cycle, and the event period is at most 600
cycles. The work per event is the same at three lanes, so power in the
workload window is held to release 1.2's 39.1 nJ an event plus 3% over the
shortest event, 517 cycles (517 to 520 by frame slot): at most 78.0 mW.

The memory clock gates are those of release 1.1, and every memory clock
pin must pulse exactly in the cycles with an access. Release 1.1 also holds
the clock-pin power in the window to 0.45 of release 1.0's ungated 37.73 mW,
for an access duty of 0.34 to 0.42 at two lanes. At three lanes each event
makes the same accesses in 517 cycles in place of 688, both at the bench's
frame slot, so the duty rises to 0.45 to 0.57 with the gates exact, and the
same clock-pin energy per event is 0.45 x 688 / 517 = 0.599 of the baseline
(22.6 mW). That is the level's bar in its memory clock check. Against 0.45
the level reads 17.93 mW (0.475), which that bar would fail.

Hand-off contract: pin tables and timing models
-----------------------------------------------

The chip builds on two views of each level: its pins and its Liberty
models. From release 1.8 both are held to a fixed reference, with no change
of RTL, constraints, testbench, outline, floorplan or placement.

Pin tables
~~~~~~~~~~

Each outline has one pin table, which is the pin assignment of every level
in that outline. A row gives the port, its edge, layer and rectangle in um
from the die's lower left corner, one signal pin a line. The supply pins
are the grid's M8 and M9 straps and are not listed.

=====================  ===================================================  ===================
Table                  Levels                                               Die (um)
=====================  ===================================================  ===================
pins/release_1_1.pins  ``vrf``, ``vrf_pivot_eco``, ``vrf_1100``             238.68 x 119.34
pins/compact.pins      ``vrf_compact``, ``vrf_spare``, ``vrf_metal_eco``    213.30 x 106.65
pins/lanes3.pins       ``vrf_lanes3``                                       254.34 x 127.17
=====================  ===================================================  ===================

The tables were written by ``scripts/pin_table.py`` (``make pin-tables``)
from the final layouts of the clean release build of release 1.7 (commit
951cedb), and the levels that share an outline had the same pins there. The
positions are the ones that the region script of release 1.1 and the order
script of the derivatives gave, and the tables are held to those rules
(``make check-pin-rules``): each pin on its edge and layer (M4 on the west
and east edges, M5 on the south edge), centred on a track, inside its
region (release 1.1's pins by their centre, as the pin placer holds them)
or its window (the derivatives' pins whole, as the order script holds
them), the derivatives' pins at least two tracks apart, and the same order
of ports along each edge in all three tables.

Every level places its signal pins from its table at the step where its
pins were placed before, so that every other step keeps its inputs:

- ``vrf`` at the pin placement step, after the global placement without
  pins. The pin placer then finds every pin placed. The regions of the
  region script are still set after the macros, because the global
  placement without pins draws each unplaced pin's nets to its region. A
  build without them placed every cell elsewhere.
- The other levels after macro placement, and the flow then skips the
  global placement without pins. No level reads another level's layout for
  its pins.

The pin check (``make checks``) compares the pins of each level's final
layout and of its LEF abstract with the table, by name, layer and
rectangle, and fails on any difference.

Timing model check
~~~~~~~~~~~~~~~~~~

Each level's hand-off model of each corner (SS and FF) is timed in a top
that instantiates the block alone. The top takes the functional
constraints at its own ports: both clocks, the port budgets, the driving
cell BUFx4_ASAP7_75t_L on every input and 10 fF on every output, the
uncertainties and the exceptions on ports. The final netlist of the same
level is timed flat under the same constraints with that corner's
extracted parasitics. For every port the worst setup slack and the worst
hold slack of the two timings are compared.

The port budgets count from the clock arrival at a reference register near
the mean arrival of the block's registers, a pin that the top cannot name.
Both timings therefore take the budgets as numbers: the reference
register's early and late clock arrival in the flat timing of that corner
is added to each budget, so that both see the same arrival and required
times at the block's edge that the functional constraints give.

The tolerance is 5 ps on every port, at both corners, for setup and hold.
The model holds each port's arcs as tables over the slew and load that the
top gives, interpolated between the table's index points, and it reduces
the port's net inside the block to a pin capacitance, so a difference of a
few ps remains on an exact model. 5 ps is also below the 8 ps hold
uncertainty of every clk and aclk port path, so a model within it cannot
make the top read a hold check as met that the flat timing misses by more
than the uncertainty covers. A port beyond the tolerance is a finding: it is
listed with its figure and cause, and the check fails.
