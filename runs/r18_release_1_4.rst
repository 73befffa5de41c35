r18: release 1.4, one make signoff from a clean checkout
========================================================

A clean checkout of bb5514c, with the locked limits beside it and an empty
``build/`` folder, ran ``make signoff``: 10,080 s, make returned 0.

====== ======== ========= ======================================================================
run    commit   time, s   verdicts
====== ======== ========= ======================================================================
r18    bb5514c  10,080    SIGNOFF PASS for ``xcor`` (29 passed), ``xcor_eco1`` (30),
                          ``xcor_eco2`` (30), ``xcor_eco3`` (30) and ``xcor_90`` (30); make
                          returned 0
====== ======== ========= ======================================================================

The run built release 1.0 and ran its checks while the grade's simulations
ran in the sign-off lane, then each release's whole sign-off beside the build
of the next: 1.0's sign-off with the ECO of 1.1, 1.1's with the ECO of 1.2,
1.2's with the ECO of 1.3, 1.3's with the build of the grade and its checks,
and the grade's with the hand-off views of all five layouts. Each sign-off ran
with 7 threads, each build step with 8. The final DEFs of 1.0 to 1.3 equal
those of r16 byte for byte, and the grade's equals that of trial K of r17:

========================== ================================================================
file                       SHA-256
========================== ================================================================
``final/xcor.def``         3f48c59bb0b00ac86dbd1d95e1c9ad36378ca88193b204dc976b3f2b3b014cf7
``eco1/final/xcor.def``    25ebac29a829ff7957ef89e0e08df751529443b98f337e3bf6d73808c780cd2d
``eco2/final/xcor.def``    b6b1f44c2e746aa9f27aa3e63b98e682c30946e781d144d746adb521b407ce84
``eco3/final/xcor.def``    5f0e436a37e4755c49ca672d6a5da8a7fd6f375e8927fcbc3b63cd0c1c00e16e
``grade90/final/xcor.def`` 4bd1eca683b03656f98501d9d1cf8fe2b59f9f94ddbadf84b0a1c37f8a0fcfc1
========================== ================================================================

The sign-offs of 1.0 to 1.3 gave the figures of r16 (setup +1.200, +0.472,
+0.472 and +0.472 ns, hold +0.054, +0.051, +0.051 and +0.051 ns, power 101.33,
107.49, 75.74 and 75.78 mW). The sign-off of ``xcor_90``
(``build/signoff/xcor_90/``)::

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  frozen       6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    9 of 9 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        69 of 69 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  macros       7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS xcor_90: 30 passed; not applicable: rebuilt, levels, faults, record

The grade's checks
------------------

Every check of the grade passed in the run, and each bad case failed as it
should:

=========================================== ===============================================================
target                                      result
=========================================== ===============================================================
``grade90-constraints-check`` and bad case  the three SDCs equal the script's output; a changed budget fails
``grade90-mutant-proofs``                   6 of 6 survivors proved, the strain product step too, three
                                            bad cases end in counterexamples
``grade90-reset-seeds`` and bad case        seeds 1 to 50 pass at 11.111 ns; a copy without the drop
                                            counter's reset fails seed 1
``grade90-speckle-seeds`` and bad case      seeds 1 to 20 meet the allowance; release 1.0 fails seed 5
``grade90-clock-rule`` and bad cases        12 bench runs, the scan run and the drain run keep the rule at
                                            16 pins; the five gates of 1.3's bad cases each fail alone
``grade90-latency`` and bad case            every gate word of 14 runs at edge ``t0 + 27``; a bench figure
                                            of 28 fails the first word
``grade90-drain`` and bad case              no word lost while the host reads one cycle in four; a FIFO of
                                            eight words fails
``grade90-xstate`` and bad case             no control output unknown after reset; a header register
                                            without reset fails
``grade90-equivalence``                     the placed netlist equals the grade's RTL
``grade90-clock-check`` and bad case        19 items pass; a wrong offset fails
``grade90-check-floorplan`` and bad case    the 1.3 core, 48.2% at the floorplan; a moved core fails
``grade90-scan-shift`` and bad case         8 chains of 829, 830 and 165 flops shift through; a swapped
                                            link fails chain 3
``grade90-power-sources-check``             the feed points of ``signoff/power_sources.toml``
``grade90-enable-paths``                    REF read gate enables 1.501 ns at ss, chain links out of the
                                            select registers 0.160 ns of hold at ff
``grade90-clock-rule-netlist`` and bad case the routed netlist keeps the rule in all 14 runs; REF3's read
                                            gate held open fails alone
``grade90-first-table``                     the 1.3 layout at 11.111 ns: estimator -0.917 ns, REF enables
                                            -0.284 ns
=========================================== ===============================================================

The first table of this run gives the REF enables of the 1.3 layout 1 ps
worse than the working tree's (-0.284 against -0.283 ns), from a second
extraction of the same layout.

Clock tree
----------

The clock check passed its 19 items: insertion 3.726 ns at ss and 1.506 ns at
ff, skew 0.370 ns at ss and 0.286 ns at ff over 5,798 flops, REF 0.60 ns
early with the worst pin 0.103 ns early of it at ss (REF0) and 0.078 ns at ff,
306 hold cells, 0.29% of the standard-cell area. ``doc/clock_arrivals_90.csv``
holds every arrival of the check and ``doc/skew_schedule_90.csv`` the written
schedule.

Release 1.3 against the grade
-----------------------------

==================================== ================= ==================
figure                               1.3 (r16, r18)    1.4 (r18)
==================================== ================= ==================
``clk_smp``                          12.5 ns           11.111 ns
setup, ss ``func``                   +0.472            +1.063
setup, ss ``shift``                  +4.211            +1.976
setup, ss ``capture``                +9.345            +7.782
hold, worst of all modes             +0.051            +0.051
power on the workload, tt            75.78 mW          82.39 mW
macro power                          27.87 mW          28.35 mW
IR drop                              0.307%            0.329%
placed cells                         45,305            47,353
utilization at the floorplan         (1.0) 46%         48.2%
insertion delay, ss                  3.965 ns          3.726 ns
skew outside the schedule, ss        0.602 ns          0.370 ns
REF offset, worst miss at ss         0.55 ns, 0.054    0.60 ns, 0.103
GS offset                            0.45 ns, 0.086    not scheduled
hold cells                           0.28% (268)       0.29% (306)
latency to the strain FIFO           24 edges          27 edges
scan flops on a chain                5,693             5,969
==================================== ================= ==================

Setup in ``shift`` falls in the grade because the reset and crossing bounds of
one ``clk_smp`` period are 11.111 ns there too.

Hand-off
--------

``make handoff`` wrote the views of all five layouts and read back the
standalone SDCs: each mode at ss and ff equals sign-off's worst setup and
hold slack to 0.0 ps on every layout. The grade's views are in
``build/grade90/handoff/``::

   mode    corner            setup  sign-off  diff ps      hold  sign-off  diff ps
   func    ss_100C_1v60     1.0627    1.0627      0.0    0.4313    0.4313      0.0
   func    ff_n40C_1v95     3.8644    3.8644      0.0    0.0510    0.0510      0.0
   shift   ss_100C_1v60     1.9758    1.9758      0.0    0.4313    0.4313      0.0
   shift   ff_n40C_1v95     7.9636    7.9636      0.0    0.0510    0.0510      0.0
   capture ss_100C_1v60     7.7815    7.7815      0.0    0.4149    0.4149      0.0
   capture ff_n40C_1v95    10.2229   10.2229      0.0    0.0510    0.0510      0.0

The bad cases of the hand-off checks failed on each damaged view and
constraint file, as they must. ``runs/signoff.csv`` as the run left it equals
the committed file.

Not checked: density rules, the SRAMs' insides, timing beyond the SRAM's
typical-only view, and the ``scan_en`` transition between shift and capture.
