r12: release 1.1 from one ``make signoff`` on a clean checkout
==============================================================

Run r11 signed off the ECO layout in the working tree, and its clean
checkout ran the release 1.0 part and the ECO targets in two ``make`` calls,
the second cut off during the ECO's DRC. Run r12 repeats the whole of
``make signoff`` as one command on a clean checkout of commit 3460992, which
adds the proof of the strain product step (``tests/mutants/product_step``)
to ``make mutant-proofs`` and ``make eco-mutant-proofs`` and changes nothing
that the layouts are built from.

Two clean checkouts of 3460992 ran it, each with an empty ``build/`` folder
and eight sign-off threads:

- r12A: a checkout with no locked limits beside it. Its sign-off found no
  locked limits to compare with and gave ``lock`` as not applicable, so it
  counts 28 and 29 passed. It took 4,816 s; ``make`` returned 0.
- r12B: a checkout with the locked limits beside it, as a project member's
  is. It took 4,777 s; ``make`` returned 0. Its lock check compared the
  locked files (3 of 3 items for ``xcor``, 2 of 2 for ``xcor_eco1``).

Both gave the same verdicts, reports and figures apart from the lock check,
and both wrote ``runs/signoff.csv`` with the values committed (the file was
unchanged after each run). Their outputs are equal byte for byte; SHA-256
of r12B's:

======================== ================================================================
file (under ``build/``)  SHA-256
======================== ================================================================
``synth/xcor.v``         7aab09f5a0f0f50e36a352acd9d731791489bb290b37375fa5cace1f69fbc284
``final/xcor.def``       3f48c59bb0b00ac86dbd1d95e1c9ad36378ca88193b204dc976b3f2b3b014cf7
``final/xcor.v``         8b643532a4e81de4bb789b3cca03e6555aaceb4ceeb874f06690fc48b5bd55dc
``eco1/synth/xcor.v``    905238c138afda5f0edb00629974aba3e71fb2d48bd5f5cd21cf75502fd81e4e
``eco1/final/xcor.def``  25ebac29a829ff7957ef89e0e08df751529443b98f337e3bf6d73808c780cd2d
``eco1/final/xcor.v``    567ca2d87c8e90a40f7a874584fa80061d536c12b486e959adca8f0686e4966e
======================== ================================================================

The figures below are r12B's; where r12A's log was read for them, the two
agreed.

Order and time
--------------

From the output files' times, in seconds from the start of ``make
signoff``:

=================================== ======= =======
step done                           r12A    r12B
=================================== ======= =======
synthesis                           34      45
release 1.0 final database          273     341
its hand-off views and read-back    630     755
ECO layout                          966     1,182
its hand-off views                  1,161   1,423
release 1.0 sign-off                2,992   3,120
ECO sign-off                        4,808   4,761
=================================== ======= =======

The two ran beside each other from r12B's start to r12A's end (about 8
minutes). The DRC deck is the longest check of each sign-off (1,338 s and
1,439 s in r12B).

Verdicts
--------

The verdicts of r12B, as ``signoff`` printed them (seconds from the start of
each sign-off)::

   xcor                                    xcor_eco1
   PASS  lock         3 of 3               PASS  lock         2 of 2
   PASS  design       14 of 14             PASS  design       14 of 14
   PASS  size         2 of 2               PASS  size         2 of 2
   PASS  structure    7 of 7               PASS  structure    7 of 7
   PASS  crossings    6 of 6               PASS  crossings    6 of 6
   PASS  bench        15 of 15             PASS  bench        15 of 15
   PASS  equiv        6 of 6               PASS  equiv        6 of 6
   PASS  antenna      1 of 1               PASS  antenna      1 of 1
   PASS  placement    4 of 4               PASS  placement    4 of 4
   PASS  grid         7 of 7               PASS  grid         7 of 7
   PASS  parasitics   3 of 3               PASS  parasitics   3 of 3
   PASS  electrical   19 of 19             PASS  electrical   19 of 19
   PASS  slack        45 of 45             PASS  slack        45 of 45
   PASS  corners      12 of 12             PASS  corners      12 of 12
   PASS  macros       7 of 7               PASS  macros       7 of 7
   PASS  coverage     3 of 3               PASS  coverage     3 of 3
   PASS  clocks       16 of 16             PASS  clocks       16 of 16
   PASS  constrained  19 of 19             PASS  constrained  19 of 19
   PASS  sdc          21 of 21             PASS  sdc          21 of 21
   PASS  exceptions   3 of 3               PASS  exceptions   3 of 3
   N/A   frozen       freezes nothing      PASS  frozen       9 of 9
   PASS  power        4 of 4               PASS  power        4 of 4
   PASS  routing      6 of 6               PASS  routing      6 of 6
   PASS  gatesim      22 of 22             PASS  gatesim      22 of 22
   PASS  ir           2 of 2               PASS  ir           2 of 2
   PASS  rtl          7 of 7               PASS  rtl          7 of 7
   PASS  mutants      2 of 2               PASS  mutants      2 of 2
   PASS  lvs          10 of 10 (772 s)     PASS  lvs          10 of 10 (721 s)
   PASS  drc          3 of 3 (1,338 s)     PASS  drc          3 of 3 (1,439 s)
   PASS  goals        2 of 2               PASS  goals        6 of 6
   N/A   rebuilt, levels, faults, record   N/A   rebuilt, levels, faults, record
   SIGNOFF PASS xcor: 29 passed            SIGNOFF PASS xcor_eco1: 30 passed

The ECO's goals: ``cells_added`` 10,124 (at most 12,855), ``cells_removed``
5,743 (8,092), ``cells_moved`` 2,303 (6,527), ``nets_rerouted`` 21,353
(27,213). Figures of ``xcor_eco1``: setup +0.472 ns at ss in ``func``, hold
+0.051 ns, 29,747 cells after synthesis, 45,152 placed, 107.5 mW at tt, IR
drop 0.328% (5.90 mV, VPWR), lines 100% and branches 99.5%, mutants 29 of 30
and 15 of 20 in control logic. Those of ``xcor``: setup +1.200 ns, hold
+0.054 ns, 101.3 mW. ``record`` is not applicable because sign-off writes
the rows rather than comparing them; the rows it wrote equal the committed
ones.

Project checks
--------------

On the release 1.0 layout: floorplan and scan targets (``check_floorplan``,
110 items, 0 missed), clock check (19 items) and its wrong-offset case,
the feed points of the drop analysis and their bad case, scan shift through
all 8 chains and its broken-chain case, the four-state reset check and its
bad case, the equivalence of the placed netlist to the RTL, the mutant
proofs (5 of 5, the bad case a counterexample) and the strain product step
(proved in 1 s; ``product_step_bad`` a counterexample on
``function_high_b``).

On the ECO layout: floorplan and scan targets (110 items, 0 missed), clock
check (19 items), scan shift through all 8 chains (787 or 788 flops on the
seven ``clk_smp`` chains, 165 on ``clk_host``), the four-state reset check
of the patched RTL, the frozen table against the ECO layout and its bad
case, the ECO's mutant proofs (3 of 3, the bad case a counterexample) and
the strain product step on the patched sources. The clock check gave
r11's figures:

=========================== ====================== ======================
item                        ss (func and shift)    ff (func and shift)
=========================== ====================== ======================
insertion, limit 4.0 ns     3.965 ns               1.612 ns
skew of 5,512 flops, 0.7 ns 0.603 ns               0.392 ns
REF offset, 0.15 ns         off by 0.108 ns        off by 0.076 ns
GS offset, 0.15 ns          off by 0.075 ns        off by 0.119 ns
hold buffers, 8%            0.26% (257 cells)
=========================== ====================== ======================

The frozen check counted 10,124 cells added, 5,743 removed, 2,303 moved and
409 resized, and the table names 1,538 released cells outside the estimator
(r11 and the README said 1,544 in error; the committed table has held 1,538
names and two patterns since commit 3b52aeb).

Hand-off constraints
--------------------

The standalone SDCs, read back in a fresh timer session with only the
hand-off views and the kit's libraries, gave sign-off's worst slacks:

=========== ============ =================== ===================
mode        corner       1.0 setup / hold    1.1 setup / hold
=========== ============ =================== ===================
``func``    ss_100C_1v60 +1.2004 / +0.3687   +0.4720 / +0.3687
``func``    ff_n40C_1v95 +4.3933 / +0.0545   +4.3944 / +0.0508
``shift``   ss_100C_1v60 +6.6317 / +0.4050   +6.2272 / +0.4710
``shift``   ff_n40C_1v95 +10.3099 / +0.0545  +10.1991 / +0.0508
=========== ============ =================== ===================

Each row equals sign-off's to 0.0 ps (the limit is 10 ps). On the 1.0
views, ``make handoff-sdc-bad`` saw the generator refuse a constraint it has
no rule for (a ``foreach`` loop) and the read-back fail on a hold budget and
on a setup budget without its reference pin and on a file without
``set_propagated_clock``, as it should.

Worst paths
-----------

The five worst setup paths at ss in ``func`` and hold paths at ff in both
modes of the ECO layout (``scripts/worst_paths.py`` on
``timing/func/ss_100C_1v60/setup.rpt`` and ``timing/*/ff_n40C_1v95/hold.rpt``
of the ``xcor_eco1`` sign-off) are r11's, path for path and to the
picosecond: setup from +0.472 ns (``u_estimator.score[11][0]`` to
``u_estimator.group_upper[2][3]``), hold from +0.051 ns
(``u_estimator.captured_signal[17]`` to ``captured_signal[18]``), the same
in ``func`` and ``shift``. The 1.0 against 1.1 table of r11 holds unchanged.

Not run or not judged here: density rules, the insides of the SRAMs, and any
timing beyond the SRAM's typical-only view.
