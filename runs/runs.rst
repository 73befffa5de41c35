Runs
====

Each row is one run of the flow that decided something. Timing is setup at
ss (1.60 V, 100 C) with 5% derates; before the clock tree it uses ideal
clocks and placement parasitics, and every figure that touches an SRAM rests
on its typical-only view, so it is an estimate.

===== ======== ============ ================== ======== ====== ======== ===== =============================
run   commit   stage        WNS clk_smp (ns)   TNS (ns) hold   overflow DRC   size
===== ======== ============ ================== ======== ====== ======== ===== =============================
r01   af089b3+ synthesis    -1.735 (ideal)     -107.6   n/a    n/a      n/a   32,200 cells, 16 lanes
r02   cfc4e55  placement    +1.247 func        0        n/a    n/a      n/a   46,752 placed cells, 49.5%
r03   cfc4e55  placement    +0.731 func        0        n/a    n/a      n/a   38,761 placed cells, 12 lanes
===== ======== ============ ================== ======== ====== ======== ===== =============================

Records: ``r01_first_synthesis.rst``, ``r02_r03_lane_count.rst``.
