Release 1.10: the AXI port under rst_n alone
============================================

Release 1.10 mends the AXI4-Lite slave's behaviour under rst_n alone, which
every level carried, adds a bench run and monitor checks that fail before
the mend, and builds and signs off all seven levels again. Constraints,
limits, outlines and pin tables are release 1.9's. The spare base's rows
keep a halo from the monitor keep-out, the flow's ECO stage mends hold
after extraction, and the release 1.2 ECO places its logic towards its
loads.

Fault and mend
--------------

rst_n resets the clk domain only. The AXI master is not reset with it, so
under rst_n alone the interface is not in reset and its outputs may change
only after rising aclk edges. Release 1.9 had gated the slave's ready and
valid outputs with a synchronizer of rst_n on aclk that cleared at once, so
awready, wready and arready fell at the fall of rst_n, between edges, and a
held bvalid or rvalid was withdrawn until the reset ended. A master that
sees the outputs late in their 1.0 ns budget could count a transfer that the
slave never took and wait for its response, or take a response at the edge
after the fall and get it a second time after the reset.

- The aclk synchronizer of rst_n (``u_sync_clk_axi``) now takes the reset
  at the first aclk edge, as the clk logic's does. A transfer offered at
  that edge is still taken, reaches the clk domain while it is in reset and
  is answered with SLVERR after the reset, with no effect.
- A flop of each response's valid-and-not-ready (``b_offered``,
  ``r_offered``) keeps an offered response up through rst_n until its
  handshake, which may come during the reset. A response raised during
  rst_n stays hidden until the port reopens.
- aresetn still closes every output at once, through the slave's own flop
  of it and its synchronizer.

The two ECO patches apply unchanged, and the release 1.2 ECO's cut takes
the same registers as before.

Tests
-----

The AXI monitor now holds the outputs low only under aresetn. Under rst_n
alone a ready may be high at the first rising aclk edge of the reset and at
no later one, no response is raised, and a held response must stay offered
and unchanged until its handshake. A new check fails any AXI output that
changes, with aresetn high, outside the time step of a rising aclk edge.
The new run ``reset_handshake`` follows ``reset_axi`` and ``reset_table``
in the sixth bench run, since sign-off takes at most twelve runs. It drops
rst_n alone 250 or 750 ps into either clk cycle of an aclk period with a
write or a read offered after the edge before, or with a held write or read
response that the master accepts at the next edge or at the fifth, 24 cases.

On the RTL before the mend (commit 9dd9c0d), under the project's simulator
at two, three and four lanes, ``reset_handshake``, ``reset_entry``,
``reset_clk`` and ``reset_axi`` stop at the check of outputs between edges,
and ``reset_handshake`` does the same under sign-off's simulator at two
lanes:

.. code-block:: text

   BENCH FAIL test=reset_handshake seed=6 time=110.8 ns cycle=111: an AXI output changed 250 ps after
   the last rising aclk edge, with aresetn high

With that check taken out of a copy of the bench, ``reset_handshake`` stops
because the write offered after A0 is not taken at A1 (at 1.0 and 0.909 ns).
Copies of the mended slave without ``b_offered``, without the rst_n gate of
the readies, and with a response raised during rst_n shown, each fail on one
of the new monitor checks. The verification plan (section Release 1.10)
lists them.

The first record run found two faults of the new run itself, both in how it
measured rather than in the slave:

- Under sign-off's simulator the monitor saw a valid that the run drove by
  a nonblocking assignment at the rising aclk edge in that same edge, and
  counted a handshake that the slave never made (vrf, seed 6, first case:
  ``no response within 60 aclk cycles``). The transfer is now offered 100
  ps after the edge (commit 5c7aa9f). The record run was stopped and
  started again.
- At vrf_1100's 0.909 ns the clock edges are rounded to the simulator's
  1 ps, so A1 fell a few picoseconds off ``a0 + 2 periods`` and the first
  case read as not taken at A1 (bench, coverage, mutants and gate-level runs
  of vrf_1100). Times are now compared within a quarter of a clk period
  (commit 951440c), and vrf_1100 was signed off again with it.

Layouts
-------

Every level was built again at the flow's 8 threads. The new netlists
differ from release 1.9's throughout, so each placement is new.

vrf_spare's global route was left one gcell edge a track over:

.. code-block:: text

   Global route: not ready for detailed routing
   Global route: 1 gcell edges over capacity by 1 tracks
   violation type: Vertical congestion ... capacity:23 usage:23 congestion:1
   bbox = (192.6600, 86.0700) - (193.2300, 86.6400)

The edge lies at the south-west corner of the monitor keep-out (193.30,
86.65 um), with input unit cells placed against both of its sides and their
nets turning the corner past its M1 to M7 obstruction. A placement blockage
drawn after the taps covered fixed end caps and failed legalization, so the
rows that reach the keep-out now end 2.16 um short of its west and south
sides before the taps are placed (MONITOR_HALO in ``vrf_spare/config.mk``,
in ``flow/macros.tcl``). Global route then had no overflow, setup WNS of
clk +38.0 ps at SS. The other levels leave MONITOR_HALO unset and keep their
rows.

vrf_spare's final stage also read one hold miss at FF, scan_in[4] to the
first flop of its chain:

.. code-block:: text

   refit[0].u_refit.gain_cot[11]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  188.21  187.36   -0.85 (VIOLATED)

The flow's ECO stage (``flow/eco.tcl``), which had no edits, now extracts the
routed design, times it at FF, and puts a BUFx2 in front of every endpoint
still short of hold, routed incrementally with the rest locked. On the spare
base it added ``eco_hold_0`` (2 nets touched, 0 routing violations), and the
final stage reads hold +11.9 ps at FF. No other level had an endpoint to
mend, and their databases are unchanged by the stage.

The release 1.2 ECO on the new vrf did its dry run with new goals (88 cells
of the change, 90 touched and 93 new nets, so at most 155 cells added and
354 nets rerouted), which ``signoff/vrf_pivot_eco.toml`` now holds. Its
first layout left the fail path of failed_d2 at +12.6 ps of setup after
extraction, 25 ps under the base's +37.3 ps, which ``check_eco_margins``
would fail (10 ps at most). The logic cells had been placed at the mean of
their pins, and the last cells before failed_d2 sat among their inputs,
about 20 um from the register's D pin, with two BUFx6f repair buffers on
the path. Each logic cell's output net now weighs as much as its late
inputs together, and four times that where it drives a changed register's
D pin. Trials on copies of the ECO database, extracted:

=====================================================  ============  ==============  ======
Placement of the ECO logic                             failed_d2     Worst setup     Repair
=====================================================  ============  ==============  ======
mean of the pins (release 1.9's script)                +12.6 ps      +12.6 ps        33
output net as heavy as the late inputs                 +24.9 ps      +24.9 ps        31
the same, with the repair's cell moves allowed         +24.9 ps      +24.9 ps        31
and four times that at a changed D pin (taken)         +51.2 ps      +37.4 ps        25
=====================================================  ============  ==============  ======

(Repair is the count of cells that the ECO's repair added. Allowed to
move new cells, the repair moved none.) The router then moved 20 neighbours of the
touched nets, and the ECO rerouted 223 nets against its goal of 354.

Final stage reports of the working build (setup of clk at SS, hold at FF,
cells without taps and fill):

==============  ========  =========  ======  =========
Level           Setup     Hold       Cells   Cell area
==============  ========  =========  ======  =========
vrf             +37.3 ps  +13.6 ps   64,661  9,473.1
vrf_pivot_eco   +37.4 ps  +13.6 ps   64,774  9,485.3
vrf_1100        +42.1 ps  +8.3 ps    61,039  9,172.8
vrf_compact     +33.7 ps  +14.3 ps   60,154  9,149.5
vrf_spare       +44.1 ps  +11.9 ps   61,526  9,265.6
vrf_metal_eco   +44.1 ps  +12.0 ps   61,526  9,265.6
vrf_lanes3      +43.2 ps  +13.7 ps   77,017  11,461.1
==============  ========  =========  ======  =========

Every detailed route ended with 0 violations.

Record run
----------

``make -k -j 3 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=4`` with the seven
sign-off targets, in the working build of commit 5c7aa9f, beside ``make
checks`` at three threads, and vrf_1100 again on its own at commit 951440c
(``SIGNOFF_FLAGS=--record SIGNOFF_THREADS=4``). vrf, vrf_metal_eco and
vrf_lanes3 were signed off once more at commit 4d51200, the final bench
(``SIGNOFF_THREADS=5``), with the same verdicts and figures. vrf_pivot_eco,
vrf_compact and vrf_spare ran with the bench of 5c7aa9f, which differs only
in reset_handshake's time tolerance, the same at 1.0 ns, and one comment.
The run wrote its figures
to ``runs/signoff.csv``. Setup of clk at SS, hold at FF (the worse mode),
power in the workload window at TT and the worst static drop, release 1.9's
record figures before the arrow:

==============  =========================================================  ==================  ==================  ================  ===========
Level           Verdict                                                    Setup (ps)          Hold (ps)           Power (mW)        Drop
==============  =========================================================  ==================  ==================  ================  ===========
vrf             ``SIGNOFF PASS vrf: 28 passed``                            +53.3 -> +54.7      +13.4 -> +13.6      56.86 -> 57.69    1.48%
vrf_pivot_eco   ``SIGNOFF OPEN ... 28 passed; open: equiv``                +53.3 -> +54.7      +13.3 -> +13.6      56.87 -> 57.70    1.48%
vrf_1100        ``SIGNOFF PASS vrf_1100: 29 passed``                       +47.9 -> +47.7      +13.3 -> +7.7       63.48 -> 62.82    1.63%
vrf_compact     ``SIGNOFF PASS vrf_compact: 29 passed``                    +46.8 -> +47.9      +13.9 -> +13.7      57.10 -> 56.83    1.72%
vrf_spare       ``SIGNOFF PASS vrf_spare: 29 passed``                      +46.3 -> +51.8      +13.8 -> +13.4      57.26 -> 57.17    1.73%
vrf_metal_eco   ``SIGNOFF PASS vrf_metal_eco: 29 passed``                  +46.3 -> +51.8      +13.8 -> +13.4      57.26 -> 57.17    1.73%
vrf_lanes3      ``SIGNOFF PASS vrf_lanes3: 29 passed``                     +47.5 -> +49.2      +4.8 -> +12.8       67.04 -> 66.72    1.75%
==============  =========================================================  ==================  ==================  ================  ===========

Not applicable on every level: antenna, rebuilt, levels, faults and record
(written, not compared), and on vrf also frozen. vrf_1100's thinnest hold
is in shift at FF (+7.7 ps). Cells after synthesis and placed: vrf 55,011
and 64,661, vrf_1100 54,956 and 61,039, vrf_compact 51,717 and 60,154,
vrf_spare 53,839 and 61,526, vrf_lanes3 67,958 and 77,017. Every level
passes its bench at 0.501 tracks a cycle in each pass and 688 cycles an
event, and vrf_lanes3 at 0.750 and 517 cycles. Mutants caught are 26 of 30
and 19 of 20 at two lanes and 27 of 30 and 19 of 20 at three, with release
1.1's five survivors, and coverage 99.9% of lines and 98.6% of branches.

vrf_pivot_eco is open on one row, release 1.2's equivalence tool row:

.. code-block:: text

   registers error 62 of 9904 registers' next states are undecided: lane[0].u_lane.c_product[0], ...

after 1,421 s, the 20 bits of ``lane[0].u_lane.c_product``, the 20 of
``lane[1].u_lane.s_product`` and the 22 of ``u_solver.a_low``. ``make
eco-check-equiv`` stands in and proved the ECO layout's netlist equal to the
patched synthesized netlist register by register in 16 s, and the row of
``signoff/pending`` gives the new registers. Its goals passed: 113 cells
added (at most 155), none removed, 223 nets rerouted (at most 354).
``check_eco_margins`` passed, the ECO's slacks within 0.3 ps of vrf's
(setup in func at SS +54.7 ps on both, loop setup +93.9 to +94.2 ps, power
+0.01%).

Project checks
--------------

``make checks`` on the same build passed every check on all seven levels
(SLVT share, clock tree, vertex-sum loop, scan chains, start from unknown
values, memory clock gates, floorplan, LEF, pins, the pin rules and the ECO
checks) but the timing model check, which read open on every level with
every port beyond 5 ps in the pending list (vrf 108 port checks, vrf_1100
155, vrf_compact 213, vrf_spare and vrf_metal_eco 212, vrf_lanes3 84). The
rows of ``signoff/pending`` now give this build's figures. The reset and
scan_in bounds read +129.4 to +317.5 ps better in the models, the track
inputs' hold up to +10.1 ps better (vrf_compact at SS), and every other
port beyond 5 ps reads worse, by up to 27.8 ps (vrf_1100's track hold).
s_axi_bvalid's hold from ``u_axi.bvalid``, whose output now passes the
flop of the held response, reads up to 11.7 ps worse in the model and was
not traced to a cell.

CI
--

``.ci/run`` in a fresh clone of commit 951440c with an empty HOME, while
vrf_lanes3's and vrf_1100's sign-off runs (and for its first 14 minutes
vrf_metal_eco's) ran beside it at four threads each: ``ci: 40 passed, 0
failed, 0 not run`` in 1,112 s. The twice-patched bench with its mutants set
that time (1,111 s). In a fresh clone of commit a4fc236, the record's last
commit, on the otherwise idle machine: ``ci: 40 passed, 0 failed, 0 not
run`` in 970 s.

Not done
--------

- No release run (``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone)
  was made for release 1.10. The last release run that ended is release
  1.8's.
- The extra mutant draws (seeds 1 to 4) were not run again on the mended
  RTL.
- No ECO or metal-change script became unused: the release 1.2 ECO and the
  release 1.5 metal ECO run on the new layouts in the build.
