First synthesis and the lane count
==================================

The whole block was synthesized at the SS corner, with LVT and RVT cells and a
1.0 ns clock, once for each lane count that the plan allows (``make synth``
with ``FLOW_LANES`` of 2, 3 and 4, on the RTL of commit d307b54). Synthesis
met the clock at two and three lanes. At four lanes it missed by about 100
ps in the solver.

==============  ==========  ==========  ==========
Instance        LANES = 2   LANES = 3   LANES = 4
==============  ==========  ==========  ==========
whole block     55,789      70,063      83,934
one lane        8,860       9,111
one refit lane  3,810       3,922
u_solver        13,550      13,713
(u_recip)       1,665       1,690
u_accum         4,761       5,011
u_input         5,531       5,593
u_output        3,247       3,249
u_regs          890         881
u_axi           255         256
==============  ==========  ==========  ==========

The rule of the plan sets LANES to the count nearest 50,000, which is two
lanes (55,789 cells, 12% over). Three lanes would be 40% over. We set the
RTL's default to two.

Against the unit estimates of the specification, the lane (8,860 against
7,000) and the solver with its reciprocal (13,550 against 12,000) are over,
because every stage saturates and the solver splits its 20 x 28 products to
meet the clock. The input unit (5,531 against 2,500) holds 1,024 seed flops
with their load multiplexers and two 32-to-1 seed lookups. The output unit
(3,247 against 1,500) holds the 16-word FIFO in flops. Nothing was padded or
cut to move the count.

Consequence for the throughput bar
----------------------------------

At two lanes each pass reaches 0.5 tracks a cycle, which is the
specification's bar of LANES / 4, and the event period grows to 28
crossings (700 cycles). The sustained workload of the testbench measured
0.501 for both passes (``signoff run --only lock,design,bench``). The locked
limits still carry the three-lane figure of 0.75, so both throughput goals
stand in the pending list with their measured figure.
