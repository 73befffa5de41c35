r08: release 1.0, whole sign-off from a clean checkout
======================================================

``make signoff`` ran on a clean checkout of commit d12ea38 with an empty
``build/`` folder and the thread counts of the flow (8 for synthesis, layout
and sign-off, 4 for simulation): synthesis, equivalence, floorplan,
placement, clock tree, routing, ECO and finish, the project's own checks, the
hand-off views and the whole sign-off with ``--record``. It ended with exit
code 0 after 2,967 s (49 minutes). The layout is the one of r07's run C, and
its figures repeat run C's to the last digit. The sign-off's verdict
(``build/signoff/xcor/report.json``)::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  bench        15 of 15 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      12 of 12 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xcor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``, which is committed. The project's own
checks in the same run: floorplan and scan targets, clock check (19 items),
scan shift through all 8 chains, the four-state reset check, the feed point
check of the drop analysis and the hand-off read-back passed, and each of
their bad-input cases failed as it must. The mutant proofs are not in this
commit; ``make mutant-proofs`` proved all five on commit 148db8a.

Worst paths
-----------

The five worst setup paths at ss in ``func``, from the sign-off's
``timing/func/ss_100C_1v60/setup.rpt`` (``scripts/worst_paths.py``). The
clock column names the group of each end's clock pin: ``flops`` are the
registers outside the schedule.

   ==================================== =========== ====================================================== =========== ============ =========
   start                                start clock end                                                    end clock   path group   slack, ns
   ==================================== =========== ====================================================== =========== ============ =========
   u_correlator.square[1][0]$_DFFE_PP_  flops       u_correlator.gen_lane[0].u_lane.square_sum[14]$_DFF_P_ flops       clk_smp          1.200
   u_correlator.product_first$_DFFE_PP_ flops       u_correlator.gen_lane[3].u_lane.energy[17]$_DFFE_PP_   flops       clk_smp          1.272
   u_correlator.square[6][0]$_DFFE_PP_  flops       u_correlator.gen_lane[5].u_lane.square_sum[14]$_DFF_P_ flops       clk_smp          1.292
   u_correlator.product_first$_DFFE_PP_ flops       u_correlator.gen_lane[3].u_lane.energy[18]$_DFFE_PP_   flops       clk_smp          1.299
   u_correlator.product_first$_DFFE_PP_ flops       u_correlator.gen_lane[3].u_lane.energy[16]$_DFFE_PP_   flops       clk_smp          1.354
   ==================================== =========== ====================================================== =========== ============ =========

The worst five hold paths at ff, in ``func`` and in ``shift``
(``hold.rpt``). They are the same scan links, from one strain FIFO entry to
the scan input (``SCD``) of another, since the scan inputs are timed in both
modes:

   ==================================================== =========== ===================================================== =========== ============ =========
   start                                                start clock end                                                   end clock   path group   slack, ns
   ==================================================== =========== ===================================================== =========== ============ =========
   u_host.u_strain_fifo.gen_entry[6].word_q[17]$_DFF_P_ flops       u_host.u_strain_fifo.gen_entry[13].word_q[31]$_DFF_P_ flops       clk_smp          0.054
   u_host.u_strain_fifo.gen_entry[6].word_q[12]$_DFF_P_ flops       u_host.u_strain_fifo.gen_entry[13].word_q[0]$_DFF_P_  flops       clk_smp          0.055
   u_host.u_strain_fifo.gen_entry[6].word_q[24]$_DFF_P_ flops       u_host.u_strain_fifo.gen_entry[8].word_q[26]$_DFF_P_  flops       clk_smp          0.066
   u_host.u_strain_fifo.gen_entry[6].word_q[26]$_DFF_P_ flops       u_host.u_strain_fifo.gen_entry[14].word_q[19]$_DFF_P_ flops       clk_smp          0.068
   u_host.u_strain_fifo.gen_entry[6].word_q[15]$_DFF_P_ flops       u_host.u_strain_fifo.gen_entry[4].word_q[15]$_DFF_P_  flops       clk_smp          0.069
   ==================================================== =========== ===================================================== =========== ============ =========

The shift mode's five are the same paths with the same slacks.

Clock check
-----------

======================================= ========= =========
figure                                  ss        ff
======================================= ========= =========
largest insertion delay (``u_fir``)     3.801 ns  1.607 ns
flop skew outside the schedule          0.440 ns  0.388 ns
REF 0.55 ns early, worst miss           -0.069 ns -0.054 ns
GS 0.45 ns early, worst miss            -0.108 ns +0.076 ns
hold cells, share of cell area          0.24%     0.24%
======================================= ========= =========

The read and address path slacks at ss with the offsets applied are
1.874 and 1.991 ns for REF, and 4.106 and 4.111 ns for GS. The SRAM input
transitions at ss are 0.096 ns at most (``clk0``), 0.086 ns on ``clk1``,
0.095 ns on the address pins, 0.087 ns on the selects and 0.091 ns on the data
pins.

Before and after
----------------

========================== ============== ==============
figure                     r06 (b8e0fb4)  r08 (d12ea38)
========================== ============== ==============
verdict                    FAIL (record)  PASS
antenna nets               21             0
DRC markers                5 (npc.2)      0
setup slack, ss func       +1.171 ns      +1.200 ns
hold slack, worst          +0.049 ns      +0.054 ns
placed cells               39,404         40,788
utilization                49.2%          49.2%
die area                   5,629,362 um2  5,629,362 um2
power at tt                101.1 mW       101.3 mW
IR drop                    0.037% (a)     0.281% (b)
REF / GS offset            0.75 / 0.55 ns 0.55 / 0.45 ns
worst SRAM input slew, ss  0.293 ns       0.096 ns
========================== ============== ==============

(a) every met5 strap held at the supply along its length. (b) fed at the two
ends of each met5 strap only.

Not run or not judged here: density rules (the sign-off's DRC leaves them
out), the insides of the SRAMs, and any timing beyond the SRAM's typical-only
view.
