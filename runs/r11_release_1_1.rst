r11: release 1.1, the ECO's sign-off
=====================================

The ECO of release 1.1 (``make eco1-layout``, the stage of run r10's run I)
ran on the routed database of release 1.0 as ``make`` rebuilds it. A clean
checkout of commit 97f39c5 with an empty ``build/`` folder ran ``make
signoff``. Its release 1.0 part (synthesis, equivalence, the mutant proofs,
the backend, the project's checks, the hand-off views with the constraint
read-back and its bad cases, and the whole sign-off of ``xcor`` with
``--record``) ended in SIGNOFF PASS for ``xcor``, 29 passed and frozen,
rebuilt, levels, faults and record not applicable, with the figures of r08.
Its final DEF, netlists and synthesized netlist equal those of the working
tree byte for byte. While that sign-off ran, a second ``make`` in the same
checkout started the ECO targets of ``make signoff`` (``make
eco-mutant-proofs eco1-layout eco-checks eco-signoff-full``), so that they
could end within the session, and the first ``make`` was stopped once its
1.0 sign-off had passed, before it reached the ECO targets, so that the two
would not run the ECO's sign-off into one folder at once.

The ECO layout that ``make eco1-layout`` built in the working tree at the
same scripts, on the same 1.0 database, had its whole sign-off
(``signoff run signoff/xcor_eco1.toml -j 6 --record``) in the working tree
beside the clean checkout's run, in 2,621 s. Its verdict
(``build/signoff/xcor_eco1/report.json``)::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      12 of 12 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  frozen       9 of 9 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xcor_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The run wrote the ``xcor_eco1`` rows of ``runs/signoff.csv``. The project's
checks on the same ECO layout, run in the working tree: floorplan and scan
targets, clock check (19 items), scan shift through all 8 chains, the
four-state reset check of the patched RTL, the frozen table check, and each
one's bad-input case, passed. ``make eco-mutant-proofs`` proved the three
estimator survivors. ``make eco-handoff`` wrote the ECO layout's views into
``build/eco1/handoff/`` and read them back, and the standalone constraints
gave sign-off's worst slacks in both modes at ss and ff to 0.0 ps:

=========== ============ ========== ========= ========
mode        corner       setup (ns) hold (ns) sign-off
=========== ============ ========== ========= ========
``func``    ss_100C_1v60 +0.4720    +0.3687   equal
``func``    ff_n40C_1v95 +4.3944    +0.0508   equal
``shift``   ss_100C_1v60 +6.2272    +0.4710   equal
``shift``   ff_n40C_1v95 +10.1991   +0.0508   equal
=========== ============ ========== ========= ========

In the clean checkout, the second ``make`` proved the mutants, built the
ECO layout, whose DEF equals the working tree's byte for byte (the GDS
differs in its header's date only), and passed the checks on it.

ECO targets
-----------

The goals come from the synthesized patch and the release layout, as the
splice reports them before the layout stage runs: the patch's cones hold
7,711 gates and 859 new registers, the release layout holds 7,813 gates and
279 registers that only the old cones use, the estimator had 6,527 cells,
and 501 nets cross the cones' border.

================ ======================================== ======== ========
figure           bound                                    limit    measured
================ ======================================== ======== ========
cells_added      1.5 x (7,711 + 859): the new cells and   12,855   10,124
                 half again for repair, hold, diodes and
                 clock leaves
cells_removed    7,813 + 279: the old cones at most       8,092    5,743
cells_moved      6,527: the estimator placed again        6,527    2,303
nets_rerouted    3 x (7,711 + 859 + 501)                  27,213   21,353
================ ======================================== ======== ========

The netlist update kept 409 released cells of the estimator in new sizes
(``cells_resized``), and the frozen table names 1,538 released cells outside
the estimator: repair buffers, inverter pairs and gates of the old cones
that went or were placed again. Besides the estimator's cells, the ECO added
50 leaf drivers to the clock tree (``clock_eco1_leaf_*``), which the frozen
table lists as an exception with its reason.
(This record first said 1,544; run r12 counted the committed table's
1,538 names.)

Worst paths
-----------

The five worst setup paths at ss in ``func`` (``timing/func/ss_100C_1v60/
setup.rpt``, ``scripts/worst_paths.py``) are all in the first peak-search
stage of the new estimator:

   ================================== =========== ======================================== =========== ============ =========
   start                              start clock end                                      end clock   path group   slack, ns
   ================================== =========== ======================================== =========== ============ =========
   u_estimator.score[11][0]$_DFFE_PP_ flops       u_estimator.group_upper[2][3]$_DFFE_PP_  flops       clk_smp          0.472
   u_estimator.score[0][0]$_DFFE_PP_  flops       u_estimator.group_lower[0][4]$_DFFE_PP_  flops       clk_smp          0.492
   u_estimator.score[0][0]$_DFFE_PP_  flops       u_estimator.group_lower[0][6]$_DFFE_PP_  flops       clk_smp          0.500
   u_estimator.score[11][0]$_DFFE_PP_ flops       u_estimator.group_upper[2][13]$_DFFE_PP_ flops       clk_smp          0.544
   u_estimator.score[11][0]$_DFFE_PP_ flops       u_estimator.group_score[2][7]$_DFFE_PP_  flops       clk_smp          0.547
   ================================== =========== ======================================== =========== ============ =========

The five worst hold paths at ff are the new scan links inside the estimator,
the same in ``func`` and ``shift``:

   ============================================ =========== =========================================== =========== ============ =========
   start                                        start clock end                                         end clock   path group   slack, ns
   ============================================ =========== =========================================== =========== ============ =========
   u_estimator.captured_signal[17]$_DFFE_PP_    flops       u_estimator.captured_signal[18]$_DFFE_PP_   flops       clk_smp          0.051
   u_estimator.score[6][15]$_DFFE_PP_           flops       u_estimator.score[6][16]$_DFFE_PP_          flops       clk_smp          0.055
   u_estimator.captured_energy[3][18]$_DFFE_PP_ flops       u_estimator.captured_energy[3][1]$_DFFE_PP_ flops       clk_smp          0.057
   u_estimator.score[6][5]$_DFFE_PP_            flops       u_estimator.group_positive[1][0]$_DFFE_PP_  flops       clk_smp          0.064
   u_estimator.score[3][0]$_DFFE_PP_            flops       u_estimator.score[3][2]$_DFFE_PP_           flops       clk_smp          0.065
   ============================================ =========== =========================================== =========== ============ =========

1.0 against 1.1
---------------

================================ ====================== ======================
figure                           1.0 (r08, d12ea38)     1.1 (r11, 97f39c5)
================================ ====================== ======================
verdict                          PASS (``xcor``)        PASS (``xcor_eco1``)
setup slack, ss func             +1.200 ns              +0.472 ns
setup slack, ss shift            +6.632 ns              +6.227 ns
hold slack, worst                +0.054 ns              +0.051 ns
cells after synthesis            27,045                 29,747
placed cells                     40,788                 45,152
cell area                        393,659 um2            434,800 um2
utilization                      49.2%                  50.0%
die area                         5,629,362 um2          5,629,362 um2
power at tt                      101.3 mW               107.5 mW
IR drop                          0.281%                 0.328% (5.90 mV)
insertion delay, ss              3.801 ns               3.965 ns
skew outside the schedule, ss    0.440 ns               0.603 ns
REF worst miss, ss               0.069 ns               0.108 ns
GS worst miss, ss                0.108 ns               0.075 ns
hold cells                       0.24% (212)            0.26% (257)
scan chains, clk_smp             704 or 705 flops       787 or 788 flops
coverage, lines and branches     100%, 99.5%            100%, 99.5%
mutants, all and control         30 of 30, 15 of 20     29 of 30, 15 of 20
speckle seeds that miss, 1 to 20 4 (4, 5, 13, 14)       0
================================ ====================== ======================

Not run or not judged here: density rules, the insides of the SRAMs, and any
timing beyond the SRAM's typical-only view. The clean checkout's own run of
the ECO targets was still running when these records were written. Its
result was lost; run r12 repeated the whole ``make signoff`` in one command.
