Luckau-VRF integration notes
============================

The block is delivered as one hard macro, ``vrf``, with its GDS, LEF, a
Liberty view for each corner, the final netlist, SPEF and the SDC of each
mode. ``make views`` writes them into ``build/flow/views``. This note gives
what the chip must provide around the macro.

Clocks
------

- clk (1.0 GHz) and aclk (500 MHz) enter at their own pins on the south edge
  and each has its own tree inside the block. Both must come from one source,
  with every rising edge of aclk on a rising edge of clk.
- The paths between the two clocks inside the macro are timed as synchronous
  single-cycle paths. Their budget assumes at most 20 ps of skew between the
  clk and aclk pins, in either direction. The chip's clock tree must hold the
  two pins within that skew at every corner, because these paths are inside
  the macro and the Liberty view does not show them.
- The trees of the two clocks are balanced to about the same insertion
  delay, so the chip can drive both pins from one level of its tree.
- In shift mode both clocks run at 100 MHz and scan_en is high.

Resets
------

rst_n and aresetn are asserted asynchronously and released inside the block
through two flops of their own domain. Their minimum lengths are 16 clk
cycles and 8 aclk cycles, with both clocks running (Luckau-VRF interface
description, section Resets). Either may be asserted alone.

Ports
-----

=================  ======  =========================================================
Interface          Edge    Timing at the pins
=================  ======  =========================================================
track input        west    0.4 ns outside the block, of the 1.0 ns clk period
result output      east    0.5 ns outside the block, below the monitor keep-out
AXI4-Lite          south   1.0 ns outside the block, of the 2.0 ns aclk period
scan               south   2.0 ns outside the block in shift mode, on the chain's clock
clocks and resets  south   centre of the edge
=================  ======  =========================================================

Port budgets count from the mean clock arrival at the block's registers, as
the Liberty view gives it. Each input port drives one buffer inside the
block, and each output is driven by one buffer.

Supply and keep-out
-------------------

- The block's supply pins are the VDD and VSS straps on M8 and M9. The
  chip's grid connects to them from above. Signals inside the block use M1
  to M7 only.
- The drop budget of the block assumes bumps on the M9 straps at a 40 um
  pitch for each rail. The chip's own drop adds to the block's, so the
  chip's share of the 3% limit is what the block's sign-off leaves.
- The 20 x 20 um area at the northeast corner of the macro holds no cells,
  no signal routing and no grid below M8. It is left for the chip's process
  and thermal monitor.
