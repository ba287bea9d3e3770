Runs
====

Each row is one run that decided something. Setup slack is at the SS corner
for clk and hold slack at the FF corner, with OCV and uncertainty, as the
stage reports it (placement with ideal clocks). Cells exclude taps and fill.
The record of each run is the file named in its row.

==============================  =========  ========  ========  =========  ========  ===  ======  =========  =====================
Run (commit)                    Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Cells   Cell area  Record
                                                                                                 (um2)
==============================  =========  ========  ========  =========  ========  ===  ======  =========  =====================
first synthesis (d307b54)       synthesis  +4.5      0         -          -         -    55,789  7,769      first_synthesis.rst
first route (c3d8b2b)           final      +23.7     0         +11.4      0         1    63,286  9,270      first_layout.rst
scan hold fix (de82d20)         placement  +28.8     0         +0.9       -         -    60,418  -          first_layout.rst
scan hold fix (de82d20)         final      +17.2     0         +13.8      0         0    64,477  9,375      first_layout.rst
sign-off 1 (de82d20)            sign-off   +25.1     0         +12.7      0         568  -       9,375      signoff_first_run.rst
sign-off 2 (1e64422)            sign-off   +31.2     0         +14.2      0         0    63,836  9,309      signoff_first_run.rst
clean make signoff (ae855ad)    sign-off   +31.2     0         +14.2      0         0    63,836  9,309      signoff_first_run.rst
drain copy, no gates (none)     final      +31.0     0         +11.2      0         -    67,230  9,739      closing_run.rst
closing run (82c4948)           sign-off   +34.1     0         +12.4      0         0    63,877  9,367      closing_run.rst
release 1.0 (df3df65)           sign-off   +34.1     0         +12.4      0         0    63,877  9,367      release_1_0.rst
memory gates (4075a04)          sign-off   +26.2     0         +11.1      0         0    63,162  9,309      release_1_1.rst
buffered gate stubs (69db7f4)   sign-off   +49.5     0         +13.2      0         0    63,740  9,361      release_1_1.rst
record run 1.1 (ee5398b)        sign-off   +59.6     0         +7.9       0         0    63,411  9,329      release_1_1.rst
release 1.1 (fb79d71)           sign-off   +59.6     0         +7.9       0         0    63,411  9,329      release_1_1.rst
ECO, logic for area (none)      final      +34.7     0         +9.5       0         0    63,539  9,343      release_1_2.rst
ECO, logic for speed (none)     final      +45.8     0         +9.5       0         0    63,528  9,342      release_1_2.rst
ECO sign-off (ca668e6)          sign-off   +55.6     0         +8.2       0         0    63,527  9,342      release_1_2.rst
record run 1.2 (4e856ec)        sign-off   +55.6     0         +8.2       0         0    63,527  9,342      release_1_2.rst
release 1.2 (f3ac219)           sign-off   +55.6     0         +8.2       0         0    63,527  9,342      release_1_2.rst
grade synthesis (f27d840)       synthesis  -2.0      -         -          -         -    55,065  7,817      grade_layout.rst
grade first layout (f27d840)    sign-off   +47.3     0         +13.2      0         0    63,817  9,428      grade_layout.rst
grade pins kept (fe00a6a)       sign-off   +48.4     0         +9.8       0         0    61,389  9,213      grade_layout.rst
record run 1.3 (cccf34c)        sign-off   +48.4     0         +9.8       0         0    61,389  9,213      release_1_3.rst
release 1.3 (035fbb6)           sign-off   +48.4     0         +9.8       0         0    61,389  9,213      release_1_3.rst
compact first place (95e134c)   placement  +12.4     0         -5.0       -         -    -       -          compact_layout.rst
compact first route (95e134c)   global rt  +35.9     0         -          1         -    -       -          compact_layout.rst
compact trials, default (none)  global rt  +35.4 to  0         -          1 to 11   -    -       -          compact_layout.rst
                                           +43.9
compact highest effort (none)   global rt  +40.2     0         -          1         -    -       -          compact_layout.rst
compact halo 2.16 um (a5558fe)  global rt  +35.7     0         -          0         -    -       -          compact_layout.rst
compact halo 2.16 um (a5558fe)  sign-off   +51.3     0         +14.1      0         0    60,651  9,176      compact_layout.rst
record run 1.4 (1976ed4)        sign-off   +51.3     0         +14.1      0         0    60,651  9,176      release_1_4.rst
release 1.4 (d58ecbb)           sign-off   +51.3     0         +14.1      0         0    60,651  9,176      release_1_4.rst
spare, across, 35 grp (none)    global rt  +41.9     0         -          1         -    -       -          spare_layout.rst
spare, apart, 35 grp (f43d745)  global rt  +35.5     0         -          0         -    -       -          spare_layout.rst
spare, apart, 35 grp (f43d745)  sign-off   +55.8     0         +9.2       0         0    -       -          spare_layout.rst
spare, windows, 0.76 (none)     global rt  +38.2     0         -          2         -    -       -          spare_layout.rst
spare, windows, 0.74 (d82ea60)  global rt  +31.5     0         -          0         -    -       -          spare_layout.rst
spare, windows, 0.74 (d82ea60)  sign-off   +57.8     0         +6.8       0         0    62,427  9,330      spare_layout.rst
metal ECO, nearest (none)       final      -50.9     -50.9     +7.8       -         0    62,427  9,330      spare_layout.rst
metal ECO, roles (d82ea60)      sign-off   +57.8     0         +6.8       -         0    62,427  9,330      spare_layout.rst
record run 1.5 (b1f4a14)        sign-off   +57.8     0         +6.8       0         0    62,427  9,330      release_1_5.rst
release 1.5 (f9d85c2)           sign-off   +57.8     0         +6.8       0         0    62,427  9,330      release_1_5.rst
three lanes (d81b0ad)           placement  +3.7      0         -          -         -    -       -          lanes3_trial.rst
three lanes (d81b0ad)           global rt  +39.8     0         +14.4      3         -    80,061  11,705     lanes3_trial.rst
three lanes, trials (d81b0ad)   global rt  +34.9 to  0         -          1 to 11   -    -       -          lanes3_trial.rst
                                           +39.9
3 lanes, high, halo (d81b0ad)   global rt  +35.6     0         +14.6      0         -    78,704  11,735     lanes3_trial.rst
mutant draws 1.6 (6b1aa4c)      mutants    -         -         -          -         -    -       -          release_1_6.rst
lanes 3 and 4 bench (6b1aa4c)   bench      -         -         -          -         -    -       -          release_1_6.rst
first record 1.6 (b43284a)      ECO pts    -         -         -          -         -    -       -          release_1_6.rst
record run 1.6 (04c2296)        sign-off   +59.6     0         +7.9       0         0    63,411  9,329      release_1_6.rst
release 1.6 (2b4f32f)           sign-off   +59.6     0         +7.9       0         0    63,411  9,329      release_1_6.rst
lanes3, pair centred (none)     global rt  +38.2     0         -          2         -    -       -          lanes3_layout.rst
lanes3, halo 2.16 um (none)     global rt  +36.8     0         -          0         -    -       -          lanes3_layout.rst
lanes3, pair 21.6 up (none)     global rt  +39.3     0         -          0         -    -       -          lanes3_layout.rst
lanes3, both (9385b82)          global rt  +37.4     0         +13.7      0         -    76,261  11,390     lanes3_layout.rst
lanes3, both (9385b82)          final      +41.9     0         +12.7      0         0    76,261  11,390     lanes3_layout.rst
lanes3, both (9385b82)          sign-off   +50.1     0         +12.6      0         0    76,261  11,390     lanes3_layout.rst
record run 1.7 (ab6db19)        sign-off   +53.0     0         +2.6       0         0    76,032  11,373     release_1_7.rst
release 1.7 (951cedb)           sign-off   +53.0     0         +2.6       0         0    76,032  11,373     release_1_7.rst
vrf, no pin regions (none)      placement  -         -         -          -         -    -       -          release_1_8.rst
vrf, pins from table (758b806)  final      +50.1     0         +9.5       0         0    63,411  9,329      release_1_8.rst
vrf at 5 threads (758b806)      placement  -         -         -          -         -    -       -          release_1_8.rst
model checks (e9b0012)          models     -         -         -          -         -    -       -          release_1_8.rst
release 1.8 (1b57998)           sign-off   +59.6     0         +7.9       0         0    63,411  9,329      release_1_8.rst
compact, mended RTL (e26fc0e)   global rt  +34.2     0         -          5         -    -       -          release_1_9.rst
spare, mended RTL (e26fc0e)     global rt  +29.6     0         -          13        -    -       -          release_1_9.rst
compact, keep-outs (5d9c133)    global rt  -12.8     -12.8     -          0         -    -       -          release_1_9.rst
compact, keep-outs (5d9c133)    final      +37.7     0         +13.5      0         0    60,722  9,218      release_1_9.rst
spare, keep-outs (5d9c133)      final      +38.6     0         +13.5      0         0    62,150  9,299      release_1_9.rst
vrf, mended RTL (5d9c133)       final      +43.9     0         +13.2      0         0    62,999  9,305      release_1_9.rst
record run 1.9 (9344a82)        sign-off   +53.3     0         +13.4      0         0    62,999  9,305      release_1_9.rst
spare, AXI mend (8e76562)       global rt  +32.3     0         -          1         -    -       -          release_1_10.rst
spare, monitor halo (8c4bd2f)   global rt  +38.0     0         -          0         -    -       -          release_1_10.rst
spare, no hold ECO (8c4bd2f)    final      +44.1     0         -0.8       0         0    61,525  9,265      release_1_10.rst
spare, hold ECO (6187335)       final      +44.1     0         +11.9      0         0    61,526  9,266      release_1_10.rst
ECO, mean placement (7012454)   final      +12.6     0         +13.6      0         0    -       -          release_1_10.rst
ECO, load weights (42534b7)     final      +37.4     0         +13.6      0         0    64,774  9,485      release_1_10.rst
vrf, AXI mend (42534b7)         final      +37.3     0         +13.6      0         0    64,661  9,473      release_1_10.rst
record run 1.10 (5c7aa9f)       sign-off   +54.7     0         +13.6      0         0    64,661  9,473      release_1_10.rst
==============================  =========  ========  ========  =========  ========  ===  ======  =========  =====================
