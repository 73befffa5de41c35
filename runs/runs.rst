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
r04   50307d0  sign-off     +0.898             0        +0.021 0        5      38,957 placed cells, 49.1%
r05   (r04+)   ECO, subset  +1.171             0        +0.049 0        n/a    after the routed ECO stage
r06   b8e0fb4  sign-off     +1.171             0        +0.049 0        5      39,404 placed cells, 49.2%
===== ======== ============ ================== ======== ====== ======== ===== =============================

Records: ``r01_first_synthesis.rst``, ``r02_r03_lane_count.rst``,
``r04_routed_closure.rst`` (r04 and r05), ``r06_release_run.rst``.
