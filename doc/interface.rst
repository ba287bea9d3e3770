Luckau-VRF interface
====================

The block ``vrf`` has a track input stream and a result output stream on
``clk``, an AXI4-Lite register slave on ``aclk``, and scan ports. Word
formats, arithmetic and event processing are given in the Luckau-VRF
specification. This description gives what can be seen at the ports and in
the registers, and the outcome wherever two requests meet.

The 1.1 GHz speed grade of release 1.3, ``vrf_1100``, has the ports, pins
and register map of release 1.2, PIVOT_MIN included, and differs only in its
clocks (section Speed grade).

Ports
-----

===================  =====  =====  =======================================================
Port                 Dir    Width  Function
===================  =====  =====  =======================================================
clk                  in     1      1.0 GHz clock (1.1 GHz in vrf_1100)
rst_n                in     1      clk-domain reset, active low, asynchronous assert
aclk                 in     1      500 MHz clock (550 MHz in vrf_1100), synchronous to clk
aresetn              in     1      aclk-domain reset, active low, asynchronous assert
trk_valid            in     1      track word valid
trk_ready            out    1      track word accepted when both are high
trk_data             in     96     track or candidate word
res_valid            out    1      result word valid
res_ready            in     1      result word accepted when both are high
res_data             out    64     track result or vertex record
s_axi_aw*            in     16+3   write address (awaddr, awprot), awvalid, awready out
s_axi_w*             in     32+4   write data (wdata, wstrb), wvalid, wready out
s_axi_b*             out    2      write response (bresp), bvalid, bready in
s_axi_ar*            in     16+3   read address (araddr, arprot), arvalid, arready out
s_axi_r*             out    32+2   read data (rdata, rresp), rvalid, rready in
scan_en              in     1      scan shift enable
scan_in              in     16     scan chain inputs
scan_out             out    16     scan chain outputs
===================  =====  =====  =======================================================

The streams follow the usual valid/ready rules. The block holds res_valid
and res_data until the word is accepted. A source may change trk_data while
trk_ready is low, and the block reads it only in the cycle of a transfer.

Track input
-----------

trk_ready is low while the clk domain is in reset, and between events while
CTRL.enable is low. The input holds up to two words before it decodes
them. A word waits there while the event that it opens waits for its parity
to be free, or while its track has no lane slot, so trk_ready falls only
once two words wait. Candidate words are taken one a cycle. With
trk_valid held high, tracks are then taken at LANES per four cycles (at two
lanes the first four tracks of a run are taken in four consecutive cycles).
The four-cycle frame starts anew at the end of every clk-domain reset, so
these cycles take the same places in the frame, counted from the end of
rst_n, after every reset, whatever its length.

Words are discarded, dropped or used as the framing rules of the
specification say (``first`` after reset, a candidate after a track, tracks
beyond 256). DISCARDED, DROPPED and STATUS bits 2:1 count a word when it is
decoded, which can be long after its acceptance.

Result output
-------------

For each event the block sends its track results in input order, then 32
vertex records in slot order, the last with ``last`` set. An event with no
track sends the 32 records alone. res_valid is low while the clk domain is in
reset. A stall on res_ready of any length loses nothing.

Registers
---------

Registers are 32 bits wide at byte addresses. Only full-word writes
(s_axi_wstrb = 4'b1111) are accepted. s_axi_awprot and s_axi_arprot are
ignored. A response is OKAY (2'b00) or SLVERR (2'b10).

=======  ==========  ======  ========  ==========================================================
Offset   Name        Access  Reset     Fields
=======  ==========  ======  ========  ==========================================================
0x0000   CTRL        RW      0         0 enable
0x0004   STATUS      RO      0x1       0 idle, 1 overflow, 2 discard, 3 event open
0x0008   BEAM_X      RW      0         15:0 beamline x (signed, position LSB)
0x000C   BEAM_Y      RW      0         15:0 beamline y (signed, position LSB)
0x0010   EVENTS      RO      0         events whose last record has been accepted (wraps)
0x0014   DROPPED     RO      0         15:0 tracks dropped beyond the 256th (saturates)
0x0018   DISCARDED   RO      0         15:0 words discarded by the framing rules (saturates)
0x001C   CLEAR       WO      -         0 write 1 to clear EVENTS, DROPPED, DISCARDED and
                                       STATUS bits 2:1
0x0020   ID          RO      -         0x56524600 + LANES
0x0024   PIVOT_MIN   RW      8         4:0 n, pivot threshold 2^n (word clamped to 8 to 26)
0x1000   PHI         RW      -         phi table, entry i at 0x1000 + 8i
0x2000   WEIGHT      RW      -         weight table, entry i at 0x2000 + 8i
0x3000   GAIN        RW      -         gain table, entry i at 0x3000 + 8i
=======  ==========  ======  ========  ==========================================================

Unused bits read as 0 and writes to them are ignored. STATUS.overflow and
STATUS.discard are sticky. STATUS.idle is 1 when CTRL.enable is 0, no
event is open or in flight and the last result word of every accepted event,
its last vertex record included, has been accepted at res_data. STATUS.idle
follows these conditions within two clk cycles. STATUS.event open is 1 from
the acceptance of an event's first word to that of its last word.

PIVOT_MIN was added in release 1.2. A pivot of the vertex solve below 2^n
makes the solve fail. In release 1.5 (the metal ECO ``vrf_metal_eco``) a
write takes the whole word as an unsigned number, clamps it to the range 8 to 26 and stores the result.
Writes of 0, 7, 27 and 31 store 8, 8, 26 and 26, and every write of 32 or
more stores 26 (0x20, 0x80000000 and 0xFFFFFFFF included). A read returns
the stored n, which is the value the solver uses. rst_n alone returns n to
8, so software writes PIVOT_MIN again after it, and aresetn alone leaves n
as it is.

Release 1.2 clamps bits 4:0 of the written word alone and ignores bits 31:5,
so a write of 0x20 stores 8 and one of 0x3F stores 26. Note that a write of
32 or more meant as a high threshold can therefore give a low one in release
1.2. Software that must run on both releases writes values of 8 to 26 only.

Release 1.1 fixes the threshold at 256 and has no register at 0x0024: an
access there gets SLVERR, as at any offset not in the table. At the reset
value of 8, every track result and vertex record of release 1.2 equals that
of release 1.1; only the register map differs. ID is the same in all three
releases. Software tells them apart by writing 0x20 to PIVOT_MIN while idle
and reading it back, and then writes the n that it wants. The speed grade,
the compact derivative and the tape-out base ``vrf_spare`` answer as release
1.2 does.

=======  =======================  ==========================
Release  Write of 0x20 to 0x0024  Read back
=======  =======================  ==========================
1.1      SLVERR                   SLVERR
1.2      OKAY                     8
1.5      OKAY                     26 (``vrf_metal_eco``)
=======  =======================  ==========================

A table entry is 64 bits. Its low word is at offset +0 and its high word at
+4. A write of the low word is held in a staging register. One staging
register serves all three tables. It has no reset. A write of the high word
writes the entry with the high word and the staging register, so software
writes the low word first. A read of either word returns that half
of the entry as it is in the table.

Access errors
~~~~~~~~~~~~~

These accesses get SLVERR and have no effect (a read returns 0):

- any offset not in the table above, a write to a read-only register, and a
  read of CLEAR;
- a write whose strobes are not all set;
- an access to PHI, WEIGHT, GAIN, BEAM_X, BEAM_Y or PIVOT_MIN while
  STATUS.idle is 0, reads included, and a write of the staging register
  included.

Requests that meet
------------------

=====================================================  ================================================
Case                                                   Outcome
=====================================================  ================================================
AXI write and read valid in the same aclk cycle        Both are accepted. The write is done and answered
                                                       first, then the read, which sees the write.
Two AXI writes to one register                         Done in the order in which they are accepted,
                                                       so the later one stays. Each gets its response.
AXI read and write to one register, overlapping        The read sees every write whose address and data
                                                       were both accepted no later than the read's
                                                       address, and no write with neither accepted by
                                                       then. The order is free otherwise.
Write of CTRL.enable to 0 during an event              The event and all accepted events finish.
                                                       trk_ready falls at the next event boundary.
Write of CTRL.enable to 1 with events in flight        Accepted at once. New events open as parity
                                                       allows.
Table, beamline or PIVOT_MIN access while not idle     SLVERR, no effect, also for a write in the
                                                       cycle of an event's first word.
Register read in the cycle of a hardware update        The read returns the value before the update.
CLEAR in the cycle of a counter increment              The counter reads 0 afterwards (the increment is
                                                       lost).
Contributions of several tracks to one vertex          The sums are exact in any order, so the result
in one frame or in consecutive frames                  does not depend on lane or timing.
Two candidates for one slot in one event               The later one sets the seed.
Solver write and vertex-record read in one cycle       The write is done first, and the record read
                                                       waits a cycle. The record order is unchanged.
AXI transfer accepted, then rst_n alone                If the clk domain has already carried it out,
                                                       it keeps its response, given after the reset if
                                                       it was not yet offered (a read returns the value
                                                       it read, a register written then holds its reset
                                                       value, and a table entry keeps the write).
                                                       Otherwise it completes with SLVERR and has no
                                                       effect, as a transfer accepted at the first
                                                       rising aclk edge of the reset always does. No
                                                       later transfer is accepted until rst_n has ended.
AXI transfer accepted, then aresetn alone              If its request reached the clk domain it takes
                                                       effect, otherwise not. Its response is dropped.
                                                       Nothing is repeated after the reset. Whether it
                                                       takes effect depends only on when aresetn falls
                                                       against the transfer's handshakes, and is the
                                                       same for every register and table.
AXI transfer accepted, then both resets                As for each reset alone, except that it gets no
                                                       response, and it takes effect only if the clk
                                                       domain had carried it out before rst_n fell.
Words on trk_data during rst_n                         Not accepted (trk_ready low). After the reset,
                                                       words are discarded up to the next ``first``.
=====================================================  ================================================

Resets
------

=========  ==================  ===================================================
Reset      Minimum length      Ports that accept nothing while it lasts
=========  ==================  ===================================================
rst_n      16 clk cycles       trk (trk_ready low), res (res_valid low), AXI (no
                               transfer is taken after the first rising aclk
                               edge of the reset, and a response already
                               offered stays offered)
aresetn    8 aclk cycles       AXI (all ready and valid outputs low)
=========  ==================  ===================================================

Each reset may be asserted at any time, alone or with the other. Each port
accepts a transfer in the first cycle after its reset has ended. The AXI
slave learns of the end of rst_n through the two synchronizer flops on clk
and a flop of its own on aclk (its own synchronizer of rst_n on aclk is
released at the same edge), so after rst_n alone a transfer offered from
the release is accepted on the third rising edge of aclk after rst_n rises.
After aresetn alone, a transfer offered from the release is accepted on the
fourth rising edge of aclk after aresetn rises.

Speed grade
-----------

``vrf_1100`` is built from the RTL of release 1.2, so every response,
result word and vertex record, and the cycle in which it comes, is that of
release 1.2 for the same inputs. ID reads the same 0x56524600 + LANES, and
0x0024 answers OKAY as in release 1.2, so software tells the grade apart only
by the clock it runs at. Reset lengths and the rate of the streams are the
same in cycles.

The clocks are shorter, and the budgets outside the block stay those of the
1.0 GHz block. Budgets count from the mean clock arrival at the block's
registers.

========================  ==================  ==================
Item                      vrf                 vrf_1100
========================  ==================  ==================
clk period                1,000 ps            909 ps
aclk period               2,000 ps            1,818 ps
track input, trk_ready    400 ps outside      400 ps outside
result output, res_ready  500 ps outside      500 ps outside
AXI4-Lite                 1,000 ps outside    1,000 ps outside
shift, both clocks        10 ns, ports        10 ns, ports
                          2.0 ns outside      2.0 ns outside
========================  ==================  ==================

Integration
-----------

- clk and aclk must come from one source with the rising edges of aclk on
  every second rising edge of clk, and with at most 20 ps of skew between the
  two pins.
- In shift mode both clocks run at 100 MHz with scan_en high. Chain 15 is
  clocked by aclk, chains 0 to 14 by clk.
- The block has 96 clock gates on clk, 82 in front of registers and 14 in
  front of the memory clock pins. In func a memory's clock pulses only in a
  cycle with an access. While scan_en is high the memories get no clock and
  hold their contents, so a scan test leaves them as they were.
- The supply pins are the M8 and M9 straps. The 20 x 20 um area at the
  northeast corner is left for the chip's process and thermal monitor, with
  no cells or signal routing inside the block.
