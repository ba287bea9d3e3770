Runs
====

Each row is one run that decided something. Slack is at the SS corner for
clk, with OCV and uncertainty, as the stage reports it. The record of each
run is the file named in its row.

=====================  =========  ========  =========  ========  ==========  =====  =========  ========================
Run                    Stage      WNS (ps)  TNS (ps)   Hold (ps) Overflow    DRC    Cells      Record
=====================  =========  ========  =========  ========  ==========  =====  =========  ========================
first synthesis        synthesis  +4.5      0          -         -           -      55,789     first_synthesis.rst
=====================  =========  ========  =========  ========  ==========  =====  =========  ========================
