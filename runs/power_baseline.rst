Power baseline of release 1.0 at full rate
==========================================

Release 1.0 gave its power and static drop over the whole workload run
(21,697 ns). The sustained part of that run, eight back-to-back events at
the full lane rate, lies between the ``workload_start_ns`` and
``workload_end_ns`` figures that the testbench prints (15,519 to 21,597 ns,
6,078 cycles). The rest is table loading and set-up with the block mostly
idle. The sign-off configuration now takes power and drop over that window.

We measured the release 1.0 layout in the window with sign-off's power and
ir checks alone, ``signoff run signoff/vrf.toml --only power,ir``, in a
checkout of commit ba7eede (the design of release 1.0, df3df65) with the
window added to the configuration, on the layout that the release run of
df3df65 had built. It ran in 8 min 0 s. Both checks passed::

    PASS  power        4 of 4 items passed, 346 s
            pass total: 81.8 mW on the run test=workload,seed=1, mode func, corner TT
            note: activity is counted from 15519 to 21597 ns of the run's 21697
    PASS  ir           2 of 2 items passed, 478 s
            pass drop/VDD: 2.3951 % (at most 3), 16.8 mV at u_accum.u_bank_3.u_macro (122.116, 72.24)
            pass drop/VSS: 2.5833 % (at most 3), 18.1 mV at u_accum.u_bank_3.u_macro (122.116, 72.24)

The window's power is the baseline B of release 1.1: **B = 81.8 mW**.

Window against whole run
------------------------

=============================  ==================  ==================
Figure (sign-off, TT)          Whole run (1.0)     Window (baseline)
=============================  ==================  ==================
Power                          69.9 mW             81.8 mW
Memories                       61.5 mW             61.7 mW
Memory clock pins (14)         37.69 mW            37.73 mW
Logic                          8.4 mW              20.1 mW
Sequential                     3.58 mW             8.18 mW
Clock                          2.52 mW             4.11 mW
Combinational                  2.29 mW             7.80 mW
Leakage (memories included)    1.32 mW             1.32 mW
Drop, VDD                      2.25% (15.7 mV)     2.40% (16.8 mV)
Drop, VSS                      2.42% (17.0 mV)     2.58% (18.1 mV)
=============================  ==================  ==================

Memory power is the Liberty power of the macros plus the locked
``power.macro_mw`` per instance (3.0 mW for each 256-word memory, 1.5 mW for
the vertex memory and each sum bank, 22.5 mW in all), which does not depend
on activity. Of the Liberty part, the internal power of the 14 clock pins is
2.69 pJ a pulse, and every pin pulses in every cycle at 1.0, so it is nearly
the same over the whole run (37.69 mW) and in the window (37.73 mW, 5.39 mW
for each sum bank with two pins and 2.69 to 2.70 mW for each single-port
memory). The group figures are sign-off's. Sequential, clock and
combinational exclude the memories. The whole-run drop of VDD comes from the
same release run's ir check, which gave only the worse rail's figure in the
release record.

Largest logic units in the window
---------------------------------

From sign-off's ``power/instances.tsv``, grouped by the first level of the
instance name with ``scripts/power_by_unit.py``. The clock tree holds the
buffers that the tree builder adds at the top level; the clock gates and
registers count in their units.

==================  ===========
Unit                Power (mW)
==================  ===========
clock tree          4.07
``lane[1]``         2.79
``lane[0]``         2.76
top level           2.67
``u_accum``         2.37
==================  ===========

The top level is mostly the repair buffers of the layout (1.63 mW in the
``rebuffer`` cells, 0.36 mW in hold buffers).

Drop
----

The peak of both rails lies on sum bank 3 at (122.1, 72.2) um, in the bank
column east of the loop channel, at 2.40% on VDD and 2.58% on VSS. The
window drop is below the 3% limit, so release 1.0 meets its drop limit at
full-rate activity as well. Gating the memory clocks takes about 24 mW off
the window, 3.4 mW of it at each sum bank, so the drop after gating is
estimated below 2%. The grid of release 1.0 is therefore kept, and the
release 1.1 work only joins the macro supply shapes that it left open
(see below).

Drop of the layout tool
-----------------------

The flow's own final report prints a second drop, 3.77% on VDD and 3.87%
on VSS, from 301 mW at SS. That analysis uses the layout tool's default
activity on every net, with every clock and every memory clock pin at full
rate, the slow corner's power and the straps' own pins as sources instead
of the bumps. It is an early warning in the flow and no sign-off figure.

The same report lists four memory supply pins with metal that no via joins
(PSM-9101), most of all sum bank 0 with 5.6% of its VDD pin and 5.3% of its
VSS pin. These are the two M4 supply stripes at the edge where the two
banks of a column face each other 0.08 um apart. The halos of the two banks'
grids overlap there, and the grid builder put no M5 strap in the band, so
the VDD and the VSS stripe nearest that edge stayed unjoined on each of the
four banks (one stripe in 18 on VDD and one in 19 on VSS, read from the
final DEF). Release 1.1 gives each bank a grid of its own whose halo on the
facing edge is half the gap, so that the two grids meet there; on a
floorplan built with it, every supply stripe of the four banks has its
vias.
