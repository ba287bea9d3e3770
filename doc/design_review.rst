Luckau-VRF design review
========================

The plan of the block was reviewed against the customer's requirements before
any design work, by working concrete cases through it. A second reading of
the plan added cases C1 to C6. A change after RTL freeze, the drain copy of
the seeds, was reviewed in the same way and added C7 to C9. The plan of
release 1.1, the gates on the memory clock pins and power at full rate,
added R12 to R15, and a review of that change added R16 to R20. Each finding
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

Release 1.1
-----------

Cases R12 to R15 come from the plan of the release, which gates the 14
memory clock pins and takes power and drop over the workload window. Cases
R16 to R20 come from an independent review of the change, given only the
specification and the change (the RTL of the wrappers and the gate, the
grid script and the clock tree hooks). The review ran on an earlier version
of the tree hooks, in which each memory gate was taken off the clock and hung
on a leaf buffer chosen for its arrival. That version spread the memory pins
from 73 ps before to 37 ps after the registers' mean at SS and pushed the
latest port register to 32 ps from the mean. The gates are now nodes of the
register tree, which brings the memory pins within 10 ps of the mean at SS,
and the two findings on the leaf choice no longer apply.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R12
     - high
     - In the workload window the memory clock pins are about half of the power, and gating them at a duty of 0.34 to 0.42 saves about 24 mW. A goal set before the window baseline is measured may lie out of reach of gating alone.
     - The release 1.0 layout is measured in the window first (B = 81.8 mW). The goal is power in the window at most 0.85 x B, and memory clock-pin power at most 0.45 of its own baseline (37.73 mW). Logic power is recovered at its cause where gating falls short.
     - Sign-off's power check on the 1.0 layout in the window (power baseline record) and on the 1.1 layout, with the power by group and by memory; the goal in the sign-off configuration; the project's memory clock check.
   * - R13
     - high
     - The 1.0 drop of 2.42% came from power averaged over the whole run, and a linear estimate for the window gave about 4%, above the 3% limit.
     - The window drop on the 1.0 layout is measured first: 2.40% on VDD and 2.58% on VSS, within the limit, so the 1.0 grid is kept. Every macro supply stripe is joined; the facing stripes of the stacked sum banks were not.
     - Sign-off's ir check on the 1.0 layout in the window and in the whole sign-off of 1.1; the drop map's peak and place in the run records; the layout tool's report without PSM-9101.
   * - R14
     - medium
     - An x1 gate driving a 25 fF memory clock pin alone gives about 300 ps of slew at SS, above the memory's 227 ps limit, and delays the memory clock behind the gate.
     - The memory gates are the x4 cell, placed beside the pin. The tree builder balances the memory pin behind each gate against the registers, and the stub from the gate to the pin is left untouched, so the gate drives the pin alone.
     - The project's clock check: slew at every memory clock pin at SS and FF on the final layout, limit 227 ps (at most 77.7 ps at SS in the record run of release 1.1).
   * - R15
     - medium
     - A gate whose enable is held at 1, or whose scan_en term becomes an OR, clocks the memory every cycle without changing any result, so the locked testbench cannot see it.
     - Each memory wrapper checks every cycle that its gated clock pulses exactly with an access; the project's memory clock check counts each memory clock pin's pulses in the window against its accesses.
     - The memory clock check, seen to fail on a gate held open (tests/cases/memory_gate_open); sign-off's mutants.
   * - R16
     - medium
     - The gate's clock pin sees the clock ahead of the memory pin, so each enable path has less time than the memory's own enable had at 1.0, and a missed enable setup would drop an access without any other error.
     - The enable paths are timed at the gates in func as any gating check.
     - The project's clock check reports the enable setup slack at each of the 14 gates at both corners in both modes (worst +128.4 ps at SS, the gain table); sign-off's slack check.
   * - R17
     - medium
     - A later memory clock cuts into the 50 ps hold at the memory inputs.
     - Hold is repaired at both corners as before.
     - The project's clock check reports the worst input hold of each memory at SS and FF (worst +17.9 ps at FF, sum bank 2); sign-off's slack check.
   * - R18
     - medium
     - The gate wrapper's generate blocks rename the 82 register gates' cells, so a pattern on the old names would stop matching without an error, and an unknown DRIVE would give the x1 cell.
     - No script or constraint names a gate cell by path (all select ICG cells by their library cell). DRIVE other than 1 or 4 stops elaboration.
     - Synthesis and the bench elaborate the wrapper; the clock check finds 96 gates.
   * - R19
     - medium
     - The grid fix relies on the grid builder treating halos that meet exactly as not overlapping.
     - Each bank's halo on a facing edge is half the measured gap, found from the placed banks.
     - A probe of the floorplan found every supply stripe of the four banks under a via; the layout tool's final report no longer lists unjoined block pins; sign-off's grid and ir checks.
   * - R20
     - low
     - The wrapper check compares the enable with the gated clock in each cycle, so it would miss a second pulse in one cycle, and in a sum bank an unknown value on one port skips the check of both ports.
     - The memory clock check counts the pulses at the memory pins in every cycle of the workload and fails on more than one pulse in a cycle.
     - The memory clock check; the wrapper check was seen to fail in tests/cases/memory_gate_open. A per-port unknown skip is left as it is and listed here.

