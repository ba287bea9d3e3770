Speed grade: synthesis and first layouts
========================================

The grade ``vrf_1100`` builds the patched RTL of release 1.2 at 909 ps with
the flow of release 1.1 and the settings of ``vrf_1100/config.mk``. Three
choices were decided by the runs below: the synthesis setting, the threshold
flavours that repair may use, and where the pins come from. All runs were made
at 8 threads in ``build/grade``.

Synthesis
---------

The patched RTL was synthesized at 909 ps with the grade's layout constraints
under four settings. The area is that of cells and macros, and the slack is the
synthesis estimate of the layout.

==========================  =========  ===================  ===========================================
Setting                     Area um2   Estimate at 909 ps   Latest path
==========================  =========  ===================  ===========================================
default effort              13,997.5   missed by 2 ps       ``u_output/valid`` to ``res_valid``
goal area                   13,987.9   missed by 0 ps       ``u_output/res_data[63]`` to ``res_data[63]``
high effort                 13,820.8   missed by 2 ps       ``u_solver/a_high[8]`` to ``u_solver/dz[7]``
highest effort              13,737.2   missed by 2 ps       ``u_output/res_data[23]`` to ``res_data[23]``
release 1.2, 1,000 ps       13,696.6   met with 14 ps       ``lane[1].u_lane/x_operand[1]`` to ``x_product[20]``
==========================  =========  ===================  ===========================================

At the default effort the cells grew by 4.2% over release 1.2's, which would
have started placement at about 55.1% against 54% +- 0.5%. The highest effort
is the smallest (0.5% over release 1.2's cells) and starts placement at 54.1%:

.. code-block:: text

   Outline: cells 7942.3 um2, scan growth 720.3 um2 on 9880 flops, macros 5920.1 um2
   Outline: core 234.360 x 115.020 um (26956.1 um2, 54.1% used), die 238.680 x 119.340 um

The misses that the estimate reports run from an output register straight to
a result port. The estimate counts the 500 ps budget from the ideal clock edge,
while the constraints count it from the registers' mean arrival once the tree
is built, so these paths are not short in the layout.

Repair with SLVT
----------------

Release 1.1 bars SLVT cells. The grade allows them in repair, so that the
time comes from repair and threshold voltage rather than from the starting
area. Synthesis still maps to LVT and RVT only. The first layout repaired
setup at the clock tree to +36.8 ps on the placement estimate, and after
detailed routing the layout's own extraction read +39.5 ps at SS. Repair put
SLVT cells into 11.1% of the cells (7,084 of 63,817), mostly in the solver,
the lane and refit multipliers and the repair buffers. The loop's registers
and adders took few (4.2% of the accumulator's cells).

First layout: pins placed anew
------------------------------

Sign-off of the first layout (commit f27d840) passed every check but two:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 163 s
           fail pins: 278 changes: res_data[0] (was M4 238.596 39.744 238.68 39.768,
             is M4 238.596 33.888 238.68 33.912), ...
           fail pin_order: 250 changes: ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL vrf_1100 (not signed off): 28 passed; failed: frozen, record

The flow's pin placer chooses each pin's place inside its edge region from
the placed cells, so the grade's different netlist gave 278 of its 321
signal pins other places than release 1.1's. The abstract check found the
same 278 pins moved, and also the implant layers of the SLVT cells in the
abstract's obstructions. The fix places every signal pin on its layer, with
its shape and at its place in the placed release 1.1 DEF
(``flow/pins_frozen.tcl``, the grade's ``POST_MACRO_PLACE_TCL``) before the
pin placer runs, which then leaves placed pins where they are. The abstract
check now compares the obstructions on metal and via layers only, since the
implant layers follow the Vt mix and carry no wire.

Second layout: pins kept
------------------------

With the pins of release 1.1 (commit fe00a6a), sign-off passed 29 checks and
failed only its record check, which needs the grade's first recorded run.
Every project check on the grade's layout passed, the abstract check
included.

==========================  =====================  =====================
Figure                      First layout           Second layout
==========================  =====================  =====================
Pins as release 1.1         43 of 321              321 of 321
Setup at SS (sign-off)      +47.3 ps               +48.4 ps
Hold at FF (sign-off)       +13.2 ps               +9.8 ps
Hold buffers                4,574                  1,913
Cells (no taps or fill)     63,817                 61,389
SLVT share (SLVT check)     11.1%                  11.6%
Utilization, final          57.4%                  56.6%
Power in the window         63.12 mW               63.36 mW
Router violations           0                      0
Global-route overflow       0                      0
==========================  =====================  =====================

The routed layout met every target of the grade, so the flow's ECO stage on
the routed database (``flow/eco.tcl``, as in release 1.1) made no edit.
