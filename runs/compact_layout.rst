Compact derivative: synthesis, floorplan and first layouts
==========================================================

The derivative ``vrf_compact`` builds the patched RTL of release 1.2 at
1,000 ps in a die of 213.30 x 106.65 um with the flow of release 1.1 and the
settings of ``vrf_compact/config.mk``. The runs below decided the macro
positions, the synthesis setting and the row halo. The first layout was made at
commit 95e134c, the trials in folders of their own under ``build/trial`` from
the same sources, and the chosen layout at commit a5558fe in
``build/compact``. All were made at 8 threads, except the trials marked (4)
below, which ran at 4, and gave the same figures as the 8-thread run where both
were made.

Width budget
------------

Before the first placement the macro positions were derived from the width
of the core. Macros, halos and hold-buffer strips take 125.22 um of the
208.98 um, the same parts as in release 1.1, and the three logic columns
share the other 83.76 um in release 1.1's proportions (54.89, 3.53 and
25.34 um). That puts the bank channel's centre at 91.19 um and the gain
table's east edge at 181.49 um from the core's west edge. Release 1.1's
fractions of the core width would have put event buffer 0 over sum banks 2
and 3.

The first floorplan read:

.. code-block:: text

   Outline: cells 7877.0 um2, scan growth 720.3 um2 on 9880 flops, macros 5920.1 um2
   Outline: core 208.980 x 102.330 um (21384.9 um2, 67.9% used), die 213.300 x 106.650 um
   Pins: 98 on the west edge on M4, 49.116 to 58.428 um, moved -6.432 um into the window
   Pins: 66 on the east edge on M4, 21.756 to 41.292 um, moved 0.000 um into the window
   Pins: 157 on the south edge on M5, 34.524 to 206.364 um, moved 0.000 um into the window

The first placement met setup on its estimates (+12.4 ps at SS) with no SLVT
cell. The density map after global routing had the logic columns at 70 to
85% of their rows, the channel between event buffer 1 and the gain table at
25 to 78%, and no column much emptier than the others, so the budget's split
was kept.

Global-route overflow at the bank column
----------------------------------------

The first global route left one gcell edge one track over capacity on M4,
at 79.8 um, 20.5 um, under the south-west corner of the west bank column.
Setup at global route was +35.9 ps, so only the overflow stopped detailed
routing. The nets through that gcell are the solver's own, which global
placement put south of the bank column between 70 and 112 um, and which run
east and west under the column. The hot gcells sit on the two columns of M5
straps nearest the bank column's west edge (77.5 and 79.8 um), where the
strap pairs' via stacks to the rails take M3 and M4 tracks.

We tried the following changes, one at a time, on the default-effort netlist
and judged each at global route:

==========================================  =============  ===========  ====================================
Change                                      Overflow       Setup (ps)   Where
==========================================  =============  ===========  ====================================
first layout (target density 0.76)          1 edge, 1      +35.9        under the bank column's SW corner
target density 0.72                         5 edges, 5     +38.5        same strap column, 18 to 22 um
target density 0.80 (4)                     7 edges, 9     +36.0        same strap columns
M4 reserve 20% (4)                          1 edge, 1      +35.4        bank column's SW corner, on M2
rows 2.16 um short of macro edges           3 edges, 4     +35.9        under the SW corner
bank column raised 2.16 um (4)              9 edges, 11    +43.9        follows the column's corner
raised and rows 2.16 um short (4)           1 edge, 1      +36.7        follows the column's corner
partial blockage under the column           2 edges, 2     +35.6        the column's NW corner
banks split by 6.5 um                       1 edge, 1      +37.2        west column, 64.4 um, 12 um
banks split by 4.3 um                       6 edges, 8     +38.1        in the split, 79.8 um
==========================================  =============  ===========  ====================================

None cleared it. The demand follows the solver's cells wherever the column's
corners leave them, and the overflow stays between one and a few tracks. The
placer's own congestion estimate, which is taken from global routes, put the
top 1% of edges at 0.957 of its target, under the target, so it showed no hot
spot there.

Synthesis at the highest effort
-------------------------------

The patched RTL was also synthesized at the highest effort, with the same
constraints at 1,000 ps. The area is that of cells and macros, and the slack
is the synthesis estimate of the layout:

==================  ======  =========  ===================  ====================  ===============
Setting             Cells   Area um2   Estimate at 1.0 ns   Setup at placement    Start
==================  ======  =========  ===================  ====================  ===============
default effort      55,309  13,671.9   met with 14 ps       +12.4 ps              67.9%
highest effort      52,820  13,528.5   met with 3 ps        +18.7 ps              67.2%
==================  ======  =========  ===================  ====================  ===============

The highest effort is the smaller and placed with more slack, and its wire
was 2.6% shorter at placement (382,905 against 393,297 um). With the first
floorplan its global route left one edge one track over at the same corner
(77.5 um, 22.2 um, in the column's 1.08 um halo), at +40.2 ps. With the rows
stopping 2.16 um short of each macro's south and north edges it left none:

.. code-block:: text

   Global route: 0 gcell edges over capacity by 0 tracks
   Global route: setup WNS of clk at the slow corner 35.7 ps, limit -30 ps
   Global route: setup WNS of aclk at the slow corner 376.2 ps, limit -30 ps

We took both, the highest effort in ``Makefile.compact`` and the halo in
``vrf_compact/config.mk``. The start then falls to 67.2%, under the plan's
estimate of 68.2%, which came from the speed grade's netlist at 909 ps. The
derivative's specification fixes the start at 67.2% +- 0.5% (section Compact
derivative vrf_compact), and its floorplan check holds that.

Chosen layout
-------------

At commit a5558fe the layout routed with no router violation, and the flow's
report on extracted wires read:

.. code-block:: text

   setup slow clk  WNS     42.4 ps  TNS        0.0 ps  failing endpoints 0
   hold  slow all  WNS     35.1 ps  TNS        0.0 ps  failing endpoints 0
   hold  fast all  WNS     14.1 ps  TNS        0.0 ps  failing endpoints 0
   cells 60651 (9175.5 um2), hold buffers 1948, taps 3525, fill and decap 47936 (4643.2 um2), macros 5920.1 um2
   core 21384.9 um2, utilization 71.1%

Global placement saw 13,186.6 um2 of free rows and 8,444.1 um2 of movable
cells, 64.0% at the start. The 9,175.5 um2 of cells at the end, taps
excluded, fill 69.6% of those rows. The ECO stage on the routed database made
no edit, since the layout met every target. Sign-off and the project's
checks on this layout are in the run record of release 1.4.

Not checked
-----------

- The trials were judged at global route only. None was routed in detail.
- The density grid and the demand map were read from the databases and the
  router's guides by scripts that are not part of the project.
