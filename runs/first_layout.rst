First layout to GDS
===================

The two-lane netlist was taken from placement to GDS by the flow of commit
c3d8b2b (``make views`` at 8 threads, 3.5 minutes in all, of which the clock
tree took 2). Five runs on the way decided the clock and routing scripts.

Memory clocks
-------------

The memories' 14 clock pins are taken off the clock before the tree is
built and hung on the register tree afterwards. Hung on copies of the
nearest leaf buffer, they arrived about 85 ps after the register mean (399
ps against 314), because a weak parent buffer then drove a long wire, and
the hold repair at the memory inputs grew by hundreds of buffers. The script
now chooses the source net and the buffer size by measuring the arrival, and
places each buffer beside its source cell with a bound on the memories one
net takes. Hold buffers fell from 2,635 to 2,050, register skew came back
from 56 to 30 ps, and the worst port register from 48.6 to within 19 ps of
the mean.

aclk balance
------------

aclk has 114 registers and a short tree. BUFx4 stages are added at its root
until it lies within half a buffer of clk. Stopping within 10 ps had left it
21 ps late. At the final layout aclk is 2.5 ps early at SS.

Global-route overflow
---------------------

The first gated run stopped at global route with 33 to 97 gcell edges over
capacity, all over the west column of sum banks. There the stacked vias from
M5 to M8 of the denser bank grid leave M6 almost no east-west tracks under
each M8 strap. M6 and M7 now keep no extra reserve (M2 to M5 keep the
platform's 25%), and one full global route runs after the repairs, whose
1,000 or so hold buffers had made the overflow again. Overflow fell to 0.
Fewer M5 to M8 vias over the banks remain the better fix and are not yet
made.

Parasitics of the memory clock nets
-----------------------------------

Each added memory clock buffer had the name of its net, and sign-off's
extraction then misread the parasitics file. The buffers and nets are now
named ``clkbuf_memory_*`` and ``clknet_memory_*``, and the parasitics check
passes.

Shift-mode hold and M4 spacing
------------------------------

Sign-off's timing of that layout failed only hold in shift mode, on the 16
paths from scan_in to the first flop of each chain, by up to 48 ps at SS.
The layout's constraints had taken over the functional mode's false hold
path from scan_in, so the flow never padded them. The layout constraints now
time scan_in against the mean clock arrival with a minimum delay of 0, as in
shift mode (commit 0767c10). The router's checker also found M4 spacing
markers along the shared edge of the two event buffers, which stood flush.
They now stand one halo (1.08 um) apart.

=====================  ===========  ==========  ==========  ==========  ========  =====
Layout                 Setup SS     Hold SS     Hold FF     Overflow    Router    Cells
                       clk (ps)     (ps)        (ps)                    DRC
=====================  ===========  ==========  ==========  ==========  ========  =====
before (c3d8b2b)       +23.7        +37.6       +11.4       0           1         63,286
after (de82d20)        +17.2        +34.6       +13.8       0           0         64,477
=====================  ===========  ==========  ==========  ==========  ========  =====

Figures are the flow's final report with extracted parasitics, read once for
each corner. The sign-off run of the second layout is recorded in
signoff_first_run.rst.
