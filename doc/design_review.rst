Luckau-VRF design review
========================

The plan of the block was reviewed against the customer's requirements before
any design work, by working concrete cases through it. A second reading of
the plan added cases C1 to C6. A change after RTL freeze, the drain copy of
the seeds, was reviewed in the same way and added C7 to C9. Each finding
below is fixed in the specification, and the table gives the test or run
that covers it. Test
names are the runs of the testbench in the Luckau-VRF verification plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The solver of event N+1 starts before the last vertex-memory read of event N. A res_ready stall five records into N's records lets it overwrite records 6 to 31 of N.
     - The solver of N+1 starts after pass two of N has read the vertex memory for its last track, and issues vertex k only after record k of N has been read.
     - Testbench: two events back to back with res_ready low for 1,000 cycles five records into the first event, compared with the model.
   * - R2
     - high
     - Nothing clears the sum banks after power-up or reset, or the seeds between events. Random memories, a reset after 100 of 256 tracks, or an event of 5 candidates after one of 32 give results of an earlier event.
     - A 64-bit slot-valid vector in flops, cleared by reset and by the solver's read; the first contribution adds to zero. A candidate mask per event, cleared at its first word.
     - Gate-level runs from random and all-ones starts; reset after 100 tracks then two full events; events with 32, 32 and 5 candidates.
   * - R3
     - high
     - With one vertex per event, contributions four behind cross the solver's slot, and a read meets the write of the same word; a 2:1 loop select alone loses a contribution.
     - Forwarding of contributions one to four behind, newest first, compared on the 6-bit address; the bank model returns the old word on a same-cycle read and write.
     - Testbench: every track on one vertex at the full lane rate (also on both netlists), and tracks i and i+2, i and i+3 on one vertex.
   * - R4
     - high
     - About five refit results are in flight, so a two-word skid buffer drops results when res_ready falls for 8 cycles.
     - Refit lanes issue against the credits of a 16-word output FIFO.
     - Testbench: random res_ready with low bursts of 4 to 60 cycles during tracks and records.
   * - R5
     - high
     - A reset of one domain alone leaves the toggle handshake misaligned, so the aclk side answers a write that never happened, or makes a phantom access.
     - Both flops of each toggle are realigned while either domain is in reset; a transfer accepted when the clk domain enters reset ends with SLVERR.
     - Testbench: each reset alone after odd and even transfer counts, in each cycle of a transfer, and an access in the first cycle after it ends.
   * - R6
     - high
     - A clock gate enabled only by activity holds its flops through a synchronous reset, so CTRL.enable survives rst_n and flops that start unknown stay unknown.
     - Every gate's enable includes its domain's reset; the minimum reset length counts the gate's extra cycle.
     - Four-state simulation from X: no control output unknown after reset; CTRL written, rst_n pulsed, reset value read back.
   * - R7
     - medium
     - 257 tracks of saturated diagonal entries sum past 2^27 - 1 and wrap to a negative pivot; the 257th also overwrites event-buffer word 0.
     - Tracks beyond 256 are dropped with a flag and a counter.
     - Testbench: an event of 257 saturating tracks.
   * - R8
     - high
     - Two event buffers, the gain table and the vertex memory make 221 um in one column of a 110 um core.
     - Three macro columns in the east centre.
     - First floorplan under sign-off's early run and the project's floorplan check in CI.
   * - R9
     - medium
     - The solver needs about 22 products a vertex, so two lanes may be nearest 50,000 cells, where a pass reaches only 0.5.
     - Estimates corrected; the throughput bar is LANES/4 in each pass.
     - Cell counts per module at the first synthesis; sustained workload at the chosen lane count.
   * - R10
     - medium
     - The memory abstracts charge 2.69 mW a clock pin whether enabled or not, 37.7 mW in all, and the drop analysis adds 22.5 mW more.
     - The grid is sized for both figures, with denser straps over the bank cluster.
     - Sign-off power and drop on the placed and routed layouts; the drop map at the banks.
   * - R11
     - medium
     - The input logic does not fit the gap between the two west tables.
     - Only the skid stage sits between the tables; decode, seeds and masks take a band beside the lanes.
     - The project's floorplan check after the first placement.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - The vertex memory has one port, and the schedule gives the solver's write no slot. A record read resuming after a stall can meet the write of vertex 0 of the next event.
     - The solver's write takes the port; a record read that meets it waits a cycle and is issued again without moving on.
     - Testbench: the 1,000-cycle stall five records into an event, with the next event's solve running behind it.
   * - C2
     - high
     - A track whose vertex has no candidate is fitted about a seed left from an older event, so its result depends on that event.
     - Such a track contributes nothing and leaves pass two uncorrected with its flag set.
     - Testbench: events with 32, 32 and 5 candidates, with tracks on the missing slots.
   * - C3
     - high
     - After rst_n in mid-event, the rest of the event is taken as a new event without seeds.
     - A ``first`` bit in both word kinds; after a reset, words are discarded up to the next ``first``.
     - Testbench: rst_n after track 100, the source resuming at track 101, then two full events.
   * - C4
     - high
     - Tables and beamline can be written under events still in flight, so a lane's read or the write is lost and later tracks use new values.
     - Clearing enable stops the input at an event boundary and accepted events finish. STATUS idle; table and beamline accesses before idle get SLVERR without effect.
     - Testbench: table and beamline access while not idle gets SLVERR and changes nothing; enable cleared in mid-event.
   * - C5
     - medium
     - At four lanes the solver gets no slot while tracks stream, so after a long stall the period grows to about 680 cycles and never recovers.
     - At four lanes the input holds an event's tracks until the solver has read all 32 slots of the previous event.
     - Built into the RTL for LANES = 4 and not covered by the bench, which runs at the two lanes of the first synthesis, where the solver has slot 0 in every frame. A four-lane trial of the top measured 0.687 tracks a cycle in pass one with the hold in place, under its bar of 1.0, so the rule must be reworked before a four-lane build. This stays open.
   * - C6
     - medium
     - The clk and aclk pins may differ by tens of picoseconds, which eats the hold margin of the synchronous crossings.
     - The integration notes allow 20 ps between the pins, and the constraints add 20 ps to setup and hold uncertainty between the clocks.
     - Constraints: the extra uncertainty on paths between the clocks, in both directions.

Review of the drain copy
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C7
     - high
     - Eight events of 32 candidates and 256 tracks offered back to back from idle. The third event waits until the first has sent its last record, so the fourth first word follows the third by 732 cycles, above the 700 of the 28-crossing period (the steady period is 680).
     - Pass two and the records read a drain copy of the seeds and mask, taken when pass two starts, and the input opens the next event of a parity once the last track of the event before has been read. The gap falls to 688 cycles.
     - Testbench: the sustained workload's event period figure, and every run whose records are checked while the next event of the same parity fills.
   * - C8
     - medium
     - The drain copy adds 544 flops inside the outline fixed at RTL freeze, and the utilization at the start of placement rises from 54.0% to 55.5%, outside the floorplan check's 54 +- 0.5%.
     - A clock gate for each seed slot and for each output FIFO entry replaces an enable multiplexer at every flop, and the output FIFO holds 4 x LANES + 4 words (12 at two lanes, where 6 keep the full rate). The utilization at the start of placement is 53.8%.
     - The floorplan check in CI, and the sustained workload's pass-two figure for the FIFO depth.
   * - C9
     - low
     - STATUS.idle now waits for pass two to send its last record, but no run could tell: a block whose idle ignored pass two passed every run, because the testbench accepted idle with up to 16 results still to come and polled in step with the records.
     - The testbench treats idle with any result still due as a failure, and polls from a random cycle after each of 24 events without tracks with CTRL.enable cleared during the solve.
     - Testbench: the registers run (the block without the pass-two term fails it in five of six seeds).
