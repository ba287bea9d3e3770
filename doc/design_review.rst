Luckau-VRF design review
========================

The plan of the block was reviewed against the customer's requirements before
any design work, by working concrete cases through it. A second reading of
the plan added cases C1 to C6. A change after RTL freeze, the drain copy of
the seeds, was reviewed in the same way and added C7 to C9. The plan of
release 1.1, the gates on the memory clock pins and power at full rate,
added R12 to R15, and a review of that change added R16 to R20. The plan of
release 1.2, the PIVOT_MIN register as a functional ECO, added R21 to R26,
and a review of that change added R27 to R34. The plan of release 1.3, the
1.1 GHz speed grade, added R35 to R39, the plan of release 1.4, the
compact derivative, added R40 to R44, and the plan of release 1.5, the
tape-out base with spare cells and its metal-only ECO, added R45 to R49.
Each finding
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
     - Both flops of each toggle are realigned while either domain is in reset; a transfer accepted when the clk domain enters reset ends with SLVERR unless the clk domain has already carried it out.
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


Release 1.2
-----------

Cases R21 to R26 come from the plan of release 1.2, which adds PIVOT_MIN
as a functional ECO on the routed release 1.1 database. R27 to R34 come from
an independent review of the change, given only the specification and
interface as edited for release 1.2, the RTL patch and the ECO logic. The
figures are those of the record run of release 1.2 (commit 4e856ec) and of the project's
checks on it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R21
     - high
     - An ECO that replaces the fan-in cones of the fail, pivot and read-data registers swaps several hundred placed and repaired cells, through D1's and D2's subtraction and saturation, for unsized cells in leftover sites, and loses the margin on logic whose function did not change.
     - Minimal patch. The release 1.1 and the patched synthesized netlists are compared register pin by register pin: 9 pins differ (response_error, response_data[4:0] and the three fail decisions), 5 flops are new, and every other pin is proved equal. The new logic takes the old D nets and ORs the masked term into each fail decision; the pivot registers keep their 256 test. No start cell is removed, moved or resized.
     - Sign-off's frozen check and the ECO's goals on cells added and removed; the ECO check's setup of the three fail decisions at SS against release 1.1 (471.7, 167.8 and 165.5 ps before, 211.2, 59.4 and 55.6 ps after).
   * - R22
     - medium
     - Mask flops placed beside the solver, 40 to 60 um from the register bank's clock leaves, stretch those leaves unbuffered and move the hold of every flop on them.
     - n is held in five flops placed beside the command_data flops that feed them, on those flops' own leaves (four on one, one on another), so no clock buffer is added. The mask is decoded at the solver from n as plain logic on timed data nets.
     - The ECO check: the two leaves go from 35 to 39 and from 34 to 35 sinks, 20.97 to 23.92 fF and 20.87 to 21.35 fF, with the slowest sink slew 34.6 to 38.4 ps and 34.4 to 35.6 ps at SS; every sink of both meets hold in func and shift at SS and FF (worst 15.7 ps at FF).
   * - R23
     - medium
     - The nearest chain to a flop at the south edge can be the aclk chain, which would give a chain that crosses clocks and a new shift hold path between two trees.
     - Each new flop is spliced after a flop behind the register bank's clock gate, on the shortest clk chain that holds one, so into chains 8 and 9 (651 flops each before, 653 and 654 after). The chains are traced again from the ECO netlist for the shift simulation.
     - The shift simulation of all 16 chains of the ECO netlist; the ECO check's hold of each new hop in shift at FF (worst 23.8 ps).
   * - R24
     - medium
     - Routing the touched nets before the repair leaves the repair's buffers unrouted, and a filled database has no free site for new cells.
     - The ECO removes the fillers first, places and legalizes the new cells with every start cell locked, routes the touched nets globally, repairs in func and shift (the layout constraints leave scan_en free) with new buffers and resizes of new cells only, routes in detail, puts back the start fillers that no new cell overlaps, fills the rest and joins the supplies.
     - Sign-off's routing, LVS and frozen placement checks on the ECO layout.
   * - R25
     - medium
     - Goals taken from the patch's synthesis miss the repair buffers, the ECO's own hold buffers and diodes and the nets at every cone boundary, and cannot be loosened after a run.
     - A dry run of the ECO's selection on the rebuilt release 1.1 database counts 92 cells of the change, 87 touched and 97 new nets, and sets the goals with an allowance of 57 repair buffers and 10 antenna diodes, two nets for each, and a fifth of the nets for neighbours that the router moves. make fails if the configuration's goals differ from the dry run's.
     - The goals cells_added at most 159, cells_removed at most 0 and nets_rerouted at most 355 in the ECO's sign-off configuration.
   * - R26
     - low
     - A register documented only inside the patch, and a clamp that can be read on the whole word or on bits 4:0 (0x20 stores 26 one way and 8 the other).
     - The specification and the interface describe PIVOT_MIN as added in release 1.2, with the threshold fixed at 256 in release 1.1, and the clamp reads bits 4:0 only.
     - The pivot_min run writes 0x20 and 0x3F and reads back 8 and 26, on the patched RTL and on both netlists.
   * - R27
     - medium
     - The ECO logic assumes how the 1.1 netlist encodes the register bank's state, the polarity of every flop output it reads, that the old D nets hold the full next state and that the response path answers a write with data 0.
     - The assumptions are not trusted: the ECO netlist is proved against the patched synthesized netlist register by register, and compared with the patched RTL.
     - Sign-off's equiv and rtl checks on the ECO layout; the gate-level runs of the patched bench.
   * - R28
     - medium
     - A wrong polarity of one c_reduced net fails good slots even at n = 8.
     - The polarity is taken from the unateness of the gates between the net and the three registers that load it, and must agree for all three; the ECO stops otherwise.
     - Sign-off's equivalence check; every release 1.1 run passes bit-exact on the ECO netlist at n = 8.
   * - R29
     - medium
     - The masked terms add gates behind D1's and D2's saturation and load the c_reduced nets, which also feed the pivot and y1 registers.
     - The ECO logic is synthesized against the arrival of each of its input nets on the start layout, placed by the pins of its late nets, and repaired.
     - Sign-off's slack check; setup at SS 55.6 ps against 59.6 ps for release 1.1; the ECO check's fail decisions.
   * - R30
     - medium
     - The five n nets cross from the register bank to the solver as single-cycle paths, and an exception on them would need a proof.
     - No exception: the n nets and the mask are timed as ordinary data paths.
     - Sign-off's slack and exceptions checks.
   * - R31
     - medium
     - Sinks added to routed leaves shift their latency, which moves the crossings between clk and aclk into the register bank.
     - The new flops join leaves whose slew rises by at most 3.8 ps, and the crossings are timed as before.
     - Sign-off's slack and clocks checks; the ECO check.
   * - R32
     - medium
     - New flops outside the chains break full scan.
     - Each new flop is a scan flop in a clk chain.
     - The shift simulation. Stuck-at coverage is not measured for release 1.2, as for release 1.1.
   * - R33
     - low
     - The interface read as if 0x0024 still answered SLVERR in release 1.2, did not say how software tells the releases apart, what a reset does to n, or that a write of 32 gives the lowest threshold.
     - The interface now states that release 1.2 answers at 0x0024, that results and records equal release 1.1's at n = 8, that ID is unchanged and a read of 0x0024 tells the releases apart, that rst_n alone returns n to 8 and aresetn leaves it, and warns of the clamp on bits 4:0.
     - The pivot_min run's reset and clamp checks.
   * - R34
     - low
     - The specification said that the pivot registers keep the 256 test, but D1's and D2's registers also take the safe pivot after an earlier pivot of the slot failed under the mask; its cell and register counts were those of release 1.1.
     - The sentence now gives both, and the specification adds the ECO's cells and the five registers behind the register bank's gate.
     - Reading of the specification.


Release 1.3
-----------

Cases R35 to R39 come from a reading of the plan of release 1.3, the speed
grade ``vrf_1100`` that closes the release 1.2 function at 1.1 GHz in release
1.1's outline and pins, and of the grade's limits. Both were read once
against the budgets at 909 ps and at every change of a limit or a mode. The
same reading confirmed the setup gap, the enable margin of the memory clock
gates (+128.4 ps at SS in the record run of release 1.1, so about +37 ps at
909 ps), power (an estimate of 62.6 mW against the goal of 69.5 mW, with
under 1 mW of SLVT leakage at the 25% cap), the event period, and the clock
and port names of the limits. The figures are those of the record run of
release 1.3 (commit cccf34c) and of the project's checks on it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R35
     - medium
     - An early version of the limits scaled the AXI4-Lite budget to 909 ps outside the block at 1,818 ps. The chip's AXI side was built against the block's 1.0 ns, so its path would take 1,000 + 879 + 30 = 1,909 ps in a 1,818 ps cycle, and the grade would not drop in.
     - The AXI4-Lite budget keeps its 1.0 ns outside, as the track and result budgets keep theirs, which leaves 788 ps inside the block after the 30 ps uncertainty.
     - Sign-off's sdc and timing checks of vrf_1100 against its limits: the AXI4-Lite ports meet their budget, with setup at SS of +48.4 ps over the whole grade.
   * - R36
     - medium
     - Synthesis at 909 ps picks faster adders and multipliers and grows the area at the start of placement. At 5% more the start is about 56.6% against 54% +- 0.5%. Release 1.1 started at 53.9%, so only about 1% of growth fits.
     - The starting utilization is held at 54% +- 0.5% by the grade's floorplan check. Time is found first in repair, threshold voltage and placement, and a miss is listed as pending at sign-off with its figure.
     - The project's floorplan check on the grade's placed database, in CI and in make signoff: 54.13% at placement start. Synthesis at the highest effort grew the cells by 0.5% over release 1.2's, where the default effort grew them by 4.2%.
   * - R37
     - medium
     - The locked layout constraints bound the loop to 945 ps, 55 ps under 1,000 ps. At 909 ps that bound is 36 ps longer than the period, so a loop path of 900 ps meets 945 - 30 in the layout and is left alone, then fails sign-off by 909 - 30 - 900 = -21 ps.
     - The grade has func, shift and layout constraints of its own, with every bound and exception restated at 909 ps and its reason given. The loop bound is 854 ps.
     - The project's loop check at SS and FF on the grade's layout (setup +122.4 ps at SS, hold +89.4 ps at SS and +41.3 ps at FF); sign-off's timing of vrf_1100.
   * - R38
     - low
     - Release 1.2 is not signed off (vrf_pivot_eco is OPEN in a record run and FAIL in a release run, on its equivalence row), so a recipe that stops at the first failing configuration would never judge vrf_1100 in the release run.
     - make signoff runs every configuration and every project check even after one has failed, and fails at the end if any did. vrf_pivot_eco keeps its verdict and its row, and the grade is judged on its own verdict.
     - The three verdict lines of the release run in the run record of release 1.3.
   * - R39
     - low
     - The plan took the starting gap from release 1.1, +59.6 ps at 1.0 GHz and so -31 ps at 909 ps. The grade builds the release 1.2 function, whose fail decisions D2 and D1 are at +55.6 and +59.4 ps on the ECO layout, so the gap is about -35 ps, and those cones were not among the paths to work.
     - The gap is taken as about -35 ps, and the fail decisions join the lane and refit multipliers and the solver's operands among the cones to work.
     - The worst setup paths at SS of the grade's placed and final layouts in its run records: the fail decisions D0, D1 and D2 have +188.8, +81.6 and +80.2 ps on the final layout, and the worst paths are the lane multipliers and the result input res_ready (+48.4 ps).


Release 1.4
-----------

Cases R40 to R44 come from a reading of the plan of release 1.4, the
derivative ``vrf_compact`` that builds the release 1.2 function at 1.0 GHz
in a smaller outline of its own with release 1.1's ports, edges and pin
order, and of the derivative's limits. The figures of the final layout
(slack, power, drop and the SLVT share) are given in the run record of
release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R40
     - high
     - The plan left the start utilization to what the outline gives, and its floorplan check compared the outline script with itself, so a synthesis 5% larger would still pass. The requirements' 54% cannot hold in this outline, since 0.54 x 21,385 = 11,548 um2 against about 14,400 um2 of cells and macros.
     - The derivative's specification fixes its die (213.30 x 106.65 um) and its start (67.2% +- 0.5%), and its floorplan check holds both.
     - The project's floorplan check on the derivative's placed database in CI and in make signoff (start 67.22%), seen to fail in tests/cases/floorplan_compact_bad.
   * - R41
     - medium
     - Release 1.1 places the bank channel and the east block by fractions of the core width. In this core event buffer 0 (110.39 to 127.11 um) then overlaps sum banks 2 and 3 (104.13 to 112.49 um) by 2.1 um, and by 5.3 um with halos and strips.
     - The positions come from a width budget before the first placement, and are then adjusted from its congestion map and worst paths.
     - Sign-off's placement and macros checks, and the layout record of the derivative.
   * - R42
     - medium
     - After halos, keep-out and strips the rows hold about 13,200 um2, so the cells fill them to 64% at the start and about 69% at the end (49% in release 1.1). The released target density of 0.60 is below the start.
     - The target density is 0.76, derived from the free rows, and the hold-buffer strips are sized from the macros' input counts. The layout record gives the density at the start and at the end.
     - The placement and global-route records, with no overflow before detailed routing, and sign-off's slack and routing checks.
   * - R43
     - medium
     - A power goal of 56.9 mW would leave 0.02 mW over release 1.2. Only the logic's 19.5 mW moves with the layout, and shorter wires save about 0.5 mW while 10% SLVT and upsizing cost about 0.9 mW.
     - The goal is 58.0 mW, within 2% of release 1.2, and SLVT is used only where a path needs it.
     - Sign-off's power goal in the workload window and the project's SLVT check by unit, with both figures in the run record of release 1.4.
   * - R44
     - low
     - A core of 102.4 um is 379.3 rows, and rounding up to 380 rows misses the area goal by 76.5 um2. On the 2.16 um grid the gap between the west tables is 16.32 um, not 18 um.
     - 379 rows and a die of 213.30 x 106.65 um. The west gap of 16.32 um leaves a pin window of about 12.3 um for the 98 track pins.
     - Sign-off's die_area_um2 goal and the floorplan check's die rule.


Release 1.5
-----------

Cases R45 to R49 come from a reading of the plan of release 1.5, the
tape-out base ``vrf_spare``, which is the compact derivative with spare cell
groups and every module synthesized apart, and the metal-only ECO
``vrf_metal_eco``, which changes the PIVOT_MIN clamp on the routed base with
those spares alone. The figures are those of the working build at commit
728cd08 and of the project's checks there, which the record run of release
1.5 (commit b1f4a14) repeated. The run
record of the spare base and its metal ECO gives them in full.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R45
     - high
     - The plan forced 11010 (26) at the five PIVOT_MIN D pins whenever a bit of 31:5 is set. Those D pins also carry the register's hold and reset, so any write to the bank with a high bit set, such as a negative BEAM_X or a table word, would rewrite PIVOT_MIN to 26.
     - The OR of bits 31:5 enters at the clamp's input bits 4:2, found in the base's netlist as the gate pins that read ``command_data[4:2]`` and reach no endpoint but the PIVOT_MIN D pins. Hold and reset stay as they are. A gate that reads the bit and reaches another register stops the ECO.
     - The bench run pivot_clamp on the twice-patched RTL: PIVOT_MIN at 12, then BEAM_X = 0xFFFFFFD8 and a table word of 0xFFFFFFFF, and 12 read back. Sign-off's gate-level runs of the bench, pivot_clamp among them, on the ECO's final netlist from random and all-ones starts.
   * - R46
     - medium
     - The plan sized a group at 2.5 um2 and put the start at 67.6% from an estimate of the cells, so the floorplan check would hold the base to a figure that no placed group gives.
     - Groups of 17 cells and a tie cell, 1.954 um2 each and 64.47 um2 for the 33 groups. The start is release 1.4's 67.22% plus the LEF area of the placed groups over the core (0.30%), 67.5% +- 0.5%.
     - The base's floorplan check, in CI and in make signoff, with its spare rules (33 groups, their mix and places, tie nets and flops) and its start (67.63%). The spare rules were seen to fail in tests/cases/spare_bad, and the start rule in tests/cases/floorplan_compact_bad.
   * - R47
     - low
     - The plan put the change at about 25 to 30 cells in four to six groups and 80 to 100 um of wire a path, with no run behind the figures.
     - The ECO is run dry on the placed base before the base is routed, and the run gives the cells, groups, distance from the bank's flops, new wire and slack of the new paths.
     - The placed dry run's record: 30 cells in five groups, the farthest 34.2 um from the bank's flops, 155 to 198 um of wire a path and +115.8 ps at SS. The bank lies under the event buffers, where no group stands, and the slack is ample, so density and mix were kept.
   * - R48
     - medium
     - A dry run on the placed base counts only the nets that the change connects. The router also moves neighbours' wires, and the placed base gives neither the wire of the routed change nor its slack.
     - The ECO's run on a copy of the routed base is its second dry run. It reports the nets rerouted with the neighbours, the wire added, the slack of each new path at global route and on extracted wires and the spare buffers taken, and the ECO's goals allow half the change's nets again for neighbours.
     - The routed run's record: 96 nets rerouted (69 of the change and 27 neighbours), 1,627.5 um of wire, +29.6 ps at global route and +79.4 ps extracted at SS, no spare buffer taken. Sign-off's frozen figures and goals of vrf_metal_eco: nets_rerouted 96 of at most 104, no cell added, removed, resized or moved.
   * - R49
     - medium
     - No project check compares the layers of two GDS files, so a change of a base layer by the ECO would go unseen.
     - Sign-off's frozen check keeps the base layers of the routed base (the same cells in the same places, fill too). The route comparison names the masks from the layers of the rerouted nets' old and new wires and vias.
     - Sign-off's frozen check of vrf_metal_eco, 5 of 5 items with base_layers. The routed run's record names M1 to M7 and V1 to V6 as the masks that change, and no base layer.


Release 1.7
-----------

Cases L1 to L3 come from a reading of the plan of release 1.7, the
three-lane derivative ``vrf_lanes3`` in an outline of its own sized for a
start of 54%, and of its limits. The reading confirmed the outline
arithmetic (455 rows, a core of 250.02 x 122.85 um, a start of 53.99% and a
die of 254.34 x 127.17 um), the power goal (1.03 x 39.1 nJ over 517 ns, 77.96
mW), the throughput bars against the 517 cycles an event of the bench, the
pin windows on each edge and the port budgets, which are ``vrf``'s. The
figures of the level's layout are given in the run record of release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - low
     - At 455 rows the start band of 54% +- 0.5% is only -151 to +156 um2 of cells. A synthesis setting that adds 1% of cell area starts at 54.53% and fails, and 456 rows give a die of 32,482.9 um2, over the goal, so re-deriving the row count leaves no legal outline when the area grows and moves a published outline when it shrinks.
     - The die is fixed at 254.34 x 127.17 um from the trial's synthesis. The level synthesizes with ``vrf``'s settings, as the trial did, and a start outside 53.5% to 54.5% is a finding in the pending list, not a new outline.
     - The level's floorplan check (start and die), seen to fail in tests/cases/floorplan_lanes3_bad, and sign-off's die_area_um2 goal.
   * - L2
     - low
     - The drop estimate scaled by power density. The next bump columns (257.16 and 267.16 um) and row (140 um) fall outside the die, so each rail keeps 18 points, and the current per point rises by (78 + 22.5) / (56.88 + 22.5) = 1.27, to about 1.9% of drop. The last VDD column lies 37.2 um from the east edge (21.5 um in release 1.1), over the third refit lane and the output logic.
     - The specification states about 1.9% and 18 points a rail, and the first drop map over the east strip is read before detailed routing.
     - Sign-off's drop check in the workload window, and the first drop map in the level's run record.
   * - L3
     - low
     - The size check allows 1.5 times the limits' cells, so 138,000 admits about 207,000 cells, three times the trial's 68,843.
     - No change. Each level's limits hold twice its estimate, as ``vrf``'s 100,000 for 50,000, and the level's synthesis is also held by its start band (L1), which a growth of 1% already fails.
     - The level's floorplan check and sign-off's size check.

Forwarding at distance two, which the two-lane frame never uses, is
exercised at three lanes. The one-vertex run, with every other bench run,
passes on the level's final netlist in sign-off's gate-level simulation.
