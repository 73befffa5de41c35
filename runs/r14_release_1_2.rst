r14: release 1.2, one make signoff from a clean checkout
========================================================

Two clean checkouts, each with the locked limits beside it and an empty
``build/`` folder, ran ``make signoff`` with 8 threads a run, beside each
other for most of the time:

===== ======== ========= =================================================================
run   commit   time, s   verdicts
===== ======== ========= =================================================================
r14A  5de2090  7,000     SIGNOFF PASS for ``xcor`` (29 passed), ``xcor_eco1`` (30) and ``xcor_eco2`` (30); make returned 0
r14B  e0ff013  7,172     SIGNOFF PASS for ``xcor`` (29 passed), ``xcor_eco1`` (30) and ``xcor_eco2`` (30); make returned 0
===== ======== ========= =================================================================

Each run rebuilt release 1.0 and ran its checks, hand-off views and whole
sign-off, then the ECO of 1.1 on that database with its checks, views and
sign-off, then the ECO of 1.2 on the 1.1 database with the same. e0ff013 adds
to 5de2090 only the clock rule on the routed netlist (``make
eco2-clock-rule-netlist`` and its bad case, inside ``eco2-checks``) and the
simulator option that those runs need, so both runs built the same files.
Their final DEFs and netlists are equal byte for byte, and equal to those of
the working tree (r13B); the 1.0 and 1.1 DEFs equal those of r12:

======================== ================================================================
file                     SHA-256
======================== ================================================================
``final/xcor.def``       3f48c59bb0b00ac86dbd1d95e1c9ad36378ca88193b204dc976b3f2b3b014cf7
``eco1/final/xcor.def``  25ebac29a829ff7957ef89e0e08df751529443b98f337e3bf6d73808c780cd2d
``eco2/final/xcor.def``  b6b1f44c2e746aa9f27aa3e63b98e682c30946e781d144d746adb521b407ce84
``eco2/final/xcor.v``    065378befa682cb8ff7d1032e9a8b393b31be99176b4f672fa3c706e173d2dc8
``eco2/synth/xcor.v``    dbb09678e42f5a2a4f9ede3db78d0b0cab9d7eb553d75c8f596f07ae2e61ab6b
======================== ================================================================

The sign-off of ``xcor_eco2`` (``build/signoff/xcor_eco2/``)::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        4 of 4 items passed
   PASS  frozen       9 of 9 items passed
   PASS  coverage     3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xcor_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The runs wrote the ``xcor_eco2`` rows of ``runs/signoff.csv`` and left its
rows of 1.0 and 1.1 as they were. The figures below are r14B's; r14A gave the
same.

The project's checks
--------------------

On the 1.2 layout, inside ``make signoff``:

- Clock check (``make eco2-clock-check``): insertion 3.965 ns at ss and
  1.611 ns at ff, skew 0.602 and 0.392 ns over 5,520 flops, REF within
  0.054 ns of its 0.55 ns offset and GS within 0.095 ns of its 0.45 ns, their
  select registers within 1 ps of their pins, hold cells 0.26% of cell area.
  The clock slew item is not applicable, since the SDCs set no clock slew
  limit; the gated pins see 0.142 to 0.177 ns at ss. The arrivals by scene are
  ``doc/clock_arrivals_1_2.csv`` and the schedule ``doc/skew_schedule_1_2.csv``.
- Floorplan and scan targets, scan shift through the 8 chains (5,677 scan
  flops), the four-state reset check of the 1.2 RTL, the frozen table against
  the 1.2 layout and its bad case: pass.
- Clock rule: all 11 bench runs on the 1.2 RTL keep it at 16 pins; the gate
  held open, the gate held shut and the gate without its closing pulse each
  fail on their own pin alone. In r14B the same 11 runs on the routed netlist
  keep it too, and the netlist with one gate held open fails on that pin.
- Mutant proofs on the 1.2 copy: the 6 survivors proved, both bad cases and
  the product step's bad case end in counterexamples, the product step
  proved.
- Hand-off views in ``build/eco2/handoff/`` and the read-back of the
  standalone SDCs, equal to sign-off's worst slacks to 0.0 ps:

  ===== ============== ========= ========= ======== ========
  mode  corner         setup     sign-off  hold     sign-off
  ===== ============== ========= ========= ======== ========
  func  ss_100C_1v60   0.4720    0.4720    0.3687   0.3687
  func  ff_n40C_1v95   4.3635    4.3635    0.0508   0.0508
  shift ss_100C_1v60   6.2267    6.2267    0.4708   0.4708
  shift ff_n40C_1v95   10.1988   10.1988   0.0508   0.0508
  ===== ============== ========= ========= ======== ========

Power
-----

Sign-off's power at tt on the workload (393,162.5 ns), by group, with the
3.0 mW per macro that the locked limits add for the drop analysis in the
macro figure:

=================== ============ ============ =========
group, mW           1.1 (r12B)   1.2 (r14B)   change
=================== ============ ============ =========
total (power_mw)    107.49       75.74        -31.74
internal            60.56        28.85        -31.71
switching           22.78        22.75        -0.03
leakage             0.142        0.142        0.000
clock               11.96        11.90        -0.06
sequential          18.10        18.11        +0.01
combinational       17.88        17.88        0.00
macro               59.54        27.85        -31.69
=================== ============ ============ =========

The plan expected 75.70 mW. The macros take 3.85 mW besides their 24 mW of
added power, against 35.35 mW in 1.1. The IR drop fell with them from 0.328%
(5.90 mV) to 0.307% (5.52 mV).

Each macro clock pin's rate on the workload, in pulses per ``clk_smp`` cycle:
the plan's derivation counts the bench's selecting and closing cycles
(``build/eco2/checks/clock_rule/pulse_rates.txt``), and sign-off's activity
is the toggle rate of the pin in its gate-level run, divided by twice the
clock frequency. In 1.1 every pin ran at 1.

=================== ========= ======== ============ ============
pin                 selecting closing  plan         sign-off
=================== ========= ======== ============ ============
REF0 ``clk0``       732       183      0.02909      0.02909
REF0 ``clk1``       5,116     12       0.16305      0.16304
REF1 ``clk0``       668       167      0.02655      0.02655
REF1 ``clk1``       5,124     15       0.16340      0.16339
REF2 ``clk0``       644       161      0.02560      0.02559
REF2 ``clk1``       5,114     15       0.16308      0.16307
REF3 ``clk0``       704       176      0.02798      0.02798
REF3 ``clk1``       5,125     15       0.16343      0.16342
REF4 ``clk0``       688       172      0.02735      0.02734
REF4 ``clk1``       5,117     15       0.16318      0.16316
REF5 ``clk0``       720       180      0.02862      0.02861
REF5 ``clk1``       5,110     10       0.16280      0.16278
GS_EVEN ``clk0``    2,304     1,921    0.13434      0.13433
GS_EVEN ``clk1``    1,921     1,921    0.12216      0.12215
GS_ODD ``clk0``     2,304     1,921    0.13434      0.13433
GS_ODD ``clk1``     1,921     1,921    0.12216      0.12215
=================== ========= ======== ============ ============

The two counts differ only by the few cycles at the start of the run before
the bench's checks begin.

Timing
------

The five worst setup paths at ss in ``func`` are those of 1.1, in the first
peak-search stage of the estimator (``timing/func/ss_100C_1v60/setup.rpt``,
``scripts/worst_paths.py``):

================================== ======================================== =========
start                              end                                      slack, ns
================================== ======================================== =========
u_estimator.score[11][0]$_DFFE_PP_ u_estimator.group_upper[2][3]$_DFFE_PP_  0.472
u_estimator.score[0][0]$_DFFE_PP_  u_estimator.group_lower[0][4]$_DFFE_PP_  0.492
u_estimator.score[0][0]$_DFFE_PP_  u_estimator.group_lower[0][6]$_DFFE_PP_  0.500
u_estimator.score[11][0]$_DFFE_PP_ u_estimator.group_upper[2][13]$_DFFE_PP_ 0.544
u_estimator.score[11][0]$_DFFE_PP_ u_estimator.group_score[2][7]$_DFFE_PP_  0.547
================================== ======================================== =========

The worst enable path of each gated group, at the gate's ``GATE`` pin
(``make eco2-enable-paths``, on the clock check's extracted wires):

========== ============== ================================ ======================================
group      setup at ss    from                             hold at ff, from
========== ============== ================================ ======================================
REF clk1   0.664 (REF2)   ``u_gatectl.prefetch``           0.311 (REF0), its select register
REF clk0   6.034 (REF0)   ``u_refstore.write_gate[8]``     0.317 (REF0), its select register
GS clk1    5.059 (ODD)    ``u_fir.pre_valid``              0.314 (EVEN), its select register
GS clk0    7.204 (ODD)    ``u_gatectl.decide_valid``       0.328 (ODD), its select register
========== ============== ================================ ======================================

The worst hold paths at ff are the same in ``func`` and ``shift``, and those
of 1.1: ``u_estimator.captured_signal[17]`` to ``captured_signal[18]``
(0.051 ns), ``score[6][15]`` to ``score[6][16]`` (0.055 ns) and
``captured_energy[3][18]`` to ``captured_energy[3][1]`` (0.057 ns).

Frozen figures
--------------

================= ======== ======
figure            1.2      goal
================= ======== ======
cells added       64       128
cells removed     18       75
cells moved       5        75
nets rerouted     141      417
cells resized     10       (none)
================= ======== ======

The removed cells are the 16 ``clkbuf_8`` that the gates replace and the pads
of REF0 and REF3 ``clk0``, which the trim took out. ``power_mw`` meets its
goal of 80.

1.1 against 1.2
---------------

=============================== ================ ================
figure                          1.1 (r12B)       1.2 (r14B)
=============================== ================ ================
setup slack at ss, func / shift +0.472 / +6.227  +0.472 / +6.227
hold slack at ff                +0.051           +0.051
power at tt, mW                 107.49           75.74
IR drop                         0.328%           0.307%
placed cells                    45,152           45,198
cell area, um2                  434,800          435,455
wire length, um                 2,276,055        2,277,490
clk_smp insertion at ss, ns     3.965            3.965
flop skew at ss, ns             0.603            0.602
REF, GS worst miss at ss, ns    0.108, 0.075     0.054, 0.095
hold cells                      0.26%            0.26%
coverage, lines and branches    100%, 99.5%      100%, 99.5%
mutants, all and control        29/30, 15/20     29/30, 15/20
=============================== ================ ================

Not checked: the SRAM insides, which hold the open-row hazard that the closing
pulse removes; any timing beyond the SRAM's typical-only view; density rules.
