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
r07A  (r06+)   sign-off     +1.342             0        +0.048 0        0      40,508 cells, 2 antenna nets
r07B  (r06+)   ECO, subset  +1.200             0        +0.054 0        n/a    40,786 cells, GS off 0.147 ns
r07C  a82f84a+ sign-off     +1.200             0        +0.054 0        0      40,788 cells, record only
r08   d12ea38  sign-off     +1.200             0        +0.054 0        0      40,788 placed cells, 49.2%, PASS
r09   222207d  sign-off     +1.200             0        +0.054 0        0      same layout and figures, PASS
r10A  7606c6b+ ECO, global  -5.39 (global)     n/a      n/a    n/a      n/a   1.1 ECO, new cells unplaced
r10C  7606c6b+ ECO, global  -0.63 (global)     -18.2    +0.065 0        n/a   estimator placed again
r10E  7606c6b+ ECO, timing  +0.302             0        +0.061 0        n/a   clock slew 177.5 ps at tt
r10F  7606c6b+ sign-off     +0.190             0        +0.051 0        0      1.1 ECO, 28 passed, 2 clock faults
r10I  97f39c5  ECO          +0.236 (router)    0        +0.048 0        0      45,152 placed cells, checks pass
r11   97f39c5  sign-off     +0.472             0        +0.051 0        0      1.1 ECO, 45,152 placed cells, PASS
r12A  3460992  sign-off     +0.472             0        +0.051 0        0      clean make signoff, both PASS, no lock
r12B  3460992  sign-off     +0.472             0        +0.051 0        0      clean make signoff, 29 and 30 passed, PASS
r13A  1681baf  sign-off     +0.472             0        +0.051 0        0      1.2 gates alone, 75.10 mW, frozen and record fail
r13B  fde6f48  sign-off     +0.472             0        +0.051 0        0      1.2 closing pulse, 75.74 mW, frozen and record fail
r14A  5de2090  sign-off     +0.472             0        +0.051 0        0      clean make signoff, three PASS, 45,198 cells
r14B  e0ff013  sign-off     +0.472             0        +0.051 0        0      clean make signoff, three PASS, 75.74 mW
r15B  4836d41+ sign-off     +0.395             0        +0.051 0        0      1.3 OR3B trial, electrical fails
r15D  4836d41+ sign-off     +0.472             0        +0.051 0        0      1.3 NAND3, 75.78 mW, antenna fails
r16   0e2784d  sign-off     +0.472             0        +0.051 0        0      clean make signoff, four PASS
r17   0e2784d  1.3 at 11.1  -0.917             n/a      +0.051 n/a      n/a   1.3 layout timed at 11.111 ns
r17A  a756526+ placement    -0.646 (ideal)     -12.8    n/a    n/a      n/a   grade, 1.3 RTL, 50.0%
r17B  a756526+ ECO, timing  +0.424             0        +0.019 0        n/a   grade, 1.3 RTL, 44,382 cells
r17F  efc7dfb  sign-off     +0.905             0        +0.036 0        0      grade RTL, trunk slew fails
r17I  8886d08  sign-off     +1.103             0        +0.050 0        0      REF 0.60 ns, antenna, slew fail
r17K  4f31057+ sign-off     +1.063             0        +0.051 0        0      grade, 47,353 cells, PASS
r18   bb5514c  sign-off     +1.063             0        +0.051 0        0      clean make signoff, five PASS
r19A  2a5eb28+ clock tree   +0.765             0        +0.100 n/a      n/a   B0, 1,050 spares, REF 0.45 ns
r19B  966684d+ ECO          +1.130 (router)    0        +0.050 0        0      B0, REF 0.60 ns, 3,973 ECO diodes
r19C  e74cb35+ sign-off     +1.257             0        +0.041 0        0      B0, crossings, exceptions fail
r19D  966684d+ sign-off     +1.257             0        +0.041 0        0      B0, LEF copy, 315 diodes, record
r19E  be39940  sign-off     +0.710             0        +0.047 0        0      B0, 45,354 cells, 1,176 spares, PASS
r20   6ed45eb  sign-off     +0.710             0        +0.047 0        0      clean make signoff, six PASS
r21A  1d294b6+ sign-off     +0.709             0        +0.047 0        n/a   B1, 38 nets, electrical fails
r21B  159cd75+ sign-off     +0.709             0        +0.047 0        0      B1, 41 nets, goals and record fail
r21C  a16c279+ sign-off     +0.709             0        +0.047 0        0      B1, 41 nets, record, PASS
r22   635e76c  sign-off     +0.709             0        +0.047 0        0      clean make signoff, seven PASS
r23   ba9da92  layouts      n/a                n/a      n/a    n/a      n/a   1.7 sources, seven DEFs equal r22's
r24   ab72efb  sign-off     +0.709             0        +0.047 0        0      clean make signoff, seven PASS
===== ======== ============ ================== ======== ====== ======== ===== =============================

Records: ``r01_first_synthesis.rst``, ``r02_r03_lane_count.rst``,
``r04_routed_closure.rst`` (r04 and r05), ``r06_release_run.rst``,
``r07_antenna_drc.rst`` (runs A to C, development runs of the working tree)
and ``r08_release_run.rst`` (release 1.0). r09 repeated ``make signoff`` on a
clean checkout of 222207d, with the mutant proofs inside it: SIGNOFF PASS
with the same layout, ``runs/signoff.csv`` and picture, in 4,338 s (the CI
ran beside it). r07A ran antenna, slack and
electrical, and DRC on its own; r07C ran the whole sign-off, which failed only
its record and a stale pending row.

Release 1.1: ``r10_eco1_layout.rst`` (the ECO stage's development runs A to
I on the release database, in the working tree) and
``r11_release_1_1.rst`` (the clean rebuild of 1.0 and the ECO's whole
sign-off, SIGNOFF PASS for ``xcor`` and ``xcor_eco1``). The r10 and r11 ECO
rows time the ECO layout; r10A and r10C stopped before detailed routing.
``r12_release_1_1_clean.rst``: one ``make signoff`` on clean checkouts of
3460992, which rebuilt 1.0, the ECO and both sign-offs in one command;
r12A had no locked limits beside its checkout, r12B had them.

Release 1.2: ``r13_eco2_layout.rst`` (the ECO's layouts in the working
tree, A with the gates alone and B with the closing pulse, each with a whole
sign-off without ``--record``) and ``r14_release_1_2.rst`` (one ``make
signoff`` on clean checkouts of 5de2090 and e0ff013, SIGNOFF PASS for
``xcor``, ``xcor_eco1`` and ``xcor_eco2``). Their WNS is sign-off's at ss in
``func``.

Release 1.3: ``r15_eco3_development.rst`` (the random-start failure, the
seed runs, the capture mode on the 1.2 layout and the ECO trials in the
working tree, with sign-off runs of trials B and D under their own
``--out``) and ``r16_release_1_3.rst`` (one ``make signoff`` on a clean
checkout of 0e2784d, SIGNOFF PASS for ``xcor``, ``xcor_eco1``, ``xcor_eco2``
and ``xcor_eco3``). Their WNS is sign-off's at ss in ``func``.

Release 1.4: ``r17_grade90_development.rst`` (the 1.3 layout timed at
11.111 ns, the grade's trials A to K in the working tree, and the sign-offs
of trials F, I and K). The r17 rows of the grade give sign-off's WNS at ss in
``func`` where a sign-off ran, else the stage's own figure.
``r18_release_1_4.rst``: one ``make signoff`` on a clean checkout of bb5514c,
SIGNOFF PASS for ``xcor``, ``xcor_eco1``, ``xcor_eco2``, ``xcor_eco3`` and
``xcor_90``; its WNS is that of the grade at ss in ``func``.

Release 1.5: ``r19_revision_b0.rst`` (the antenna cause on the 1.4 layout,
B0's trials A to E in the working tree, the sign-offs of trials C and D and
the record sign-off of trial E). The r19 rows give sign-off's WNS at ss in
``func`` where a sign-off ran, else the stage's own figure.
``r20_release_1_5.rst``: one ``make signoff`` on a clean checkout of 6ed45eb,
SIGNOFF PASS for ``xcor``, ``xcor_eco1``, ``xcor_eco2``, ``xcor_eco3``,
``xcor_90`` and ``xcor_90_b0``; its WNS is that of B0 at ss in ``func``.

Release 1.6: ``r21_revision_b1.rst`` (B1's metal ECO trials A and B on B0's
database in the working tree, their sign-offs, and the record sign-off of
trial B). The r21 rows give sign-off's WNS at ss in ``func``.
``r22_release_1_6.rst``: one ``make signoff`` on a clean checkout of 635e76c,
SIGNOFF PASS for ``xcor``, ``xcor_eco1``, ``xcor_eco2``, ``xcor_eco3``,
``xcor_90``, ``xcor_90_b0`` and ``xcor_90_b1``; its WNS is that of B1 at ss in
``func``.

Release 1.7: ``r23_fifo_checks.rst`` (the capture test and its bad case, the
netlists with and without the patch, the layouts of a clean checkout of
ba9da92 built without sign-off, and the function part of sign-off of
``xcor_eco3`` and ``xcor_90_b1`` on the patched sources).
``r24_release_1_7.rst``: one ``make signoff`` on a clean checkout of ab72efb,
SIGNOFF PASS for all seven configurations, those of 1.3 to 1.6 on the
patched sources; its WNS is that of B1 at ss in ``func``.
