Luckau-VRF design review
========================

The plan of the block was reviewed against the customer's requirements before
any design work, by working concrete cases through it. A second reading of
the plan added cases C1 to C6. Each finding below is fixed in the
specification, and the table gives the test or run that covers it. Test
names are the runs of the testbench in the Luckau-VRF verification plan.

First review
------------

=====  ========  ==============================================  ==============================================  ==============================================
Id     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==============================================
R1     high      The solver of event N+1 starts before the last  The solver of N+1 starts after pass two of N     Testbench: two events back to back with
                 vertex-memory read of event N. A res_ready      has read the vertex memory for its last track,  res_ready low for 1,000 cycles five records
                 stall five records into N's records lets it     and issues vertex k only after record k of N     into the first event, compared with the model.
                 overwrite records 6 to 31 of N.                 has been read.
R2     high      Nothing clears the sum banks after power-up or  A 64-bit slot-valid vector in flops, cleared     Gate-level runs from random and all-ones
                 reset, or the seeds between events. Random      by reset and by the solver's read; the first    starts; reset after 100 tracks then two full
                 memories, a reset after 100 of 256 tracks, or   contribution adds to zero. A candidate mask per  events; events with 32, 32 and 5 candidates.
                 an event of 5 candidates after one of 32 give   event, cleared at its first word.
                 results of an earlier event.
R3     high      With one vertex per event, contributions four   Forwarding of contributions one to four behind, Testbench: every track on one vertex at the
                 behind cross the solver's slot, and a read      newest first, compared on the 6-bit address;    full lane rate (also on both netlists), and
                 meets the write of the same word; a 2:1 loop    the bank model returns the old word on a         tracks i and i+2, i and i+3 on one vertex.
                 select alone loses a contribution.              same-cycle read and write.
R4     high      About five refit results are in flight, so a    Refit lanes issue against the credits of a      Testbench: random res_ready with low bursts of
                 two-word skid buffer drops results when         16-word output FIFO.                            4 to 60 cycles during tracks and records.
                 res_ready falls for 8 cycles.
R5     high      A reset of one domain alone leaves the toggle   Both flops of each toggle are realigned while   Testbench: each reset alone after odd and even
                 handshake misaligned, so the aclk side answers  either domain is in reset; a transfer accepted  transfer counts, in each cycle of a transfer,
                 a write that never happened, or makes a         when the clk domain enters reset ends with      and an access in the first cycle after it ends.
                 phantom access.                                 SLVERR.
R6     high      A clock gate enabled only by activity holds     Every gate's enable includes its domain's       Four-state simulation from X: no control
                 its flops through a synchronous reset, so       reset; the minimum reset length counts the      output unknown after reset; CTRL written, rst_n
                 CTRL.enable survives rst_n and flops that       gate's extra cycle.                             pulsed, reset value read back.
                 start unknown stay unknown.
R7     medium    257 tracks of saturated diagonal entries sum    Tracks beyond 256 are dropped with a flag and   Testbench: an event of 257 saturating tracks.
                 past 2^27 - 1 and wrap to a negative pivot; the a counter.
                 257th also overwrites event-buffer word 0.
R8     high      Two event buffers, the gain table and the       Three macro columns in the east centre.         First floorplan under sign-off's early run and
                 vertex memory make 221 um in one column of a                                                    the project's floorplan check in CI.
                 110 um core.
R9     medium    The solver needs about 22 products a vertex,    Estimates corrected; the throughput bar is      Cell counts per module at the first synthesis;
                 so two lanes may be nearest 50,000 cells,       LANES/4 in each pass.                           sustained workload at the chosen lane count.
                 where a pass reaches only 0.5.
R10    medium    The memory abstracts charge 2.69 mW a clock     The grid is sized for both figures, with        Sign-off power and drop on the placed and
                 pin whether enabled or not, 37.7 mW in all,     denser straps over the bank cluster.            routed layouts; the drop map at the banks.
                 and the drop analysis adds 22.5 mW more.
R11    medium    The input logic does not fit the gap between    Only the skid stage sits between the tables;    The project's floorplan check after the first
                 the two west tables.                            decode, seeds and masks take a band beside the  placement.
                                                                 lanes.
=====  ========  ==============================================  ==============================================  ==============================================

Second reading
--------------

=====  ========  ==============================================  ==============================================  ==============================================
Id     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==============================================
C1     high      The vertex memory has one port, and the         The solver's write takes the port; a record     Testbench: the 1,000-cycle stall five records
                 schedule gives the solver's write no slot. A    read that meets it waits a cycle and is issued  into an event, with the next event's solve
                 record read resuming after a stall can meet     again without moving on.                        running behind it.
                 the write of vertex 0 of the next event.
C2     high      A track whose vertex has no candidate is        Such a track contributes nothing and leaves     Testbench: events with 32, 32 and 5
                 fitted about a seed left from an older event,   pass two uncorrected with its flag set.         candidates, with tracks on the missing slots.
                 so its result depends on that event.
C3     high      After rst_n in mid-event, the rest of the       A ``first`` bit in both word kinds; after a     Testbench: rst_n after track 100, the source
                 event is taken as a new event without seeds.    reset, words are discarded up to the next       resuming at track 101, then two full events.
                                                                 ``first``.
C4     high      Tables and beamline can be written under        Clearing enable stops the input at an event     Testbench: table and beamline access while not
                 events still in flight, so a lane's read or     boundary and accepted events finish. STATUS     idle gets SLVERR and changes nothing; enable
                 the write is lost and later tracks use new      idle; table and beamline accesses before idle   cleared in mid-event.
                 values.                                         get SLVERR without effect.
C5     medium    At four lanes the solver gets no slot while     At four lanes the input holds an event's        Specification only: the design is built at the
                 tracks stream, so after a long stall the        tracks until the solver has read all 32 slots   lane count of the first synthesis, and a four-
                 period grows to about 680 cycles and never      of the previous event.                          lane build needs its own sustained-workload
                 recovers.                                                                                       run after a long stall.
C6     medium    The clk and aclk pins may differ by tens of     The integration notes allow 20 ps between the   Constraints: the extra uncertainty on paths
                 picoseconds, which eats the hold margin of the  pins, and the constraints add 20 ps to setup    between the clocks, in both directions.
                 synchronous crossings.                          and hold uncertainty between the clocks.
=====  ========  ==============================================  ==============================================  ==============================================
