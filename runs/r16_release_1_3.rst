r16: release 1.3, one make signoff from a clean checkout
========================================================

A clean checkout of 0e2784d, with the locked limits beside it and an empty
``build/`` folder, ran ``make signoff``: 7,537 s, make returned 0.

====== ======== ========= ======================================================================
run    commit   time, s   verdicts
====== ======== ========= ======================================================================
r16    0e2784d  7,537     SIGNOFF PASS for ``xcor`` (29 passed), ``xcor_eco1`` (30), ``xcor_eco2``
                          (30) and ``xcor_eco3`` (30); make returned 0
====== ======== ========= ======================================================================

The run built release 1.0 and ran its checks, then each release's whole
sign-off beside the build of the next: 1.0's sign-off with the ECO of 1.1,
1.1's with the ECO of 1.2, 1.2's with the ECO of 1.3 and its checks, and
1.3's with the hand-off views of all four layouts. Each sign-off ran with 7
threads, each build step with 8. The final DEFs of 1.0, 1.1 and 1.2 equal
those of r14 byte for byte, and the 1.3 DEF equals that of the working tree
after trial E of r15:

======================== ================================================================
file                     SHA-256
======================== ================================================================
``final/xcor.def``       3f48c59bb0b00ac86dbd1d95e1c9ad36378ca88193b204dc976b3f2b3b014cf7
``eco1/final/xcor.def``  25ebac29a829ff7957ef89e0e08df751529443b98f337e3bf6d73808c780cd2d
``eco2/final/xcor.def``  b6b1f44c2e746aa9f27aa3e63b98e682c30946e781d144d746adb521b407ce84
``eco3/final/xcor.def``  5f0e436a37e4755c49ca672d6a5da8a7fd6f375e8927fcbc3b63cd0c1c00e16e
``eco3/final/xcor.v``    eddcdf64a90fa0b561420d24426a5f33850bc808e6fb7835cfa74c8e8e33ade8
``eco3/synth/xcor.v``    5dd486a1cec349b694833ed013de15ff2e1cdcc1e0acc9b674245455883835df
======================== ================================================================

The ``make signoff`` of 0e2784d did not yet run four checks of release 1.3
that commit d4c71e7 adds to it: the clock rule on the routed 1.3 netlist and
its bad case, the bad case of the seed script and the bad case of the
assertion patch's equivalence, nor ``make eco2-reset-seeds``. They ran right
after, in the same checkout and build folder, and all passed:

================================== ======= ===========================================================
target                             time, s result
================================== ======= ===========================================================
``eco3-clock-rule-netlist``        66      all 13 runs (the 12 of the bench list and the scan run)
                                           pass and judge 16 pins on the routed netlist
``eco3-clock-rule-netlist-bad``    10      the netlist with the REF3 read gate held open, and one with
                                           the REF1 read gate's test enable tied low, each fail at that
                                           pin alone, as they should
``eco3-reset-seeds-bad``           8       seed 1 of 1.2 fails the seed script, as it should
``eco3-assertion-equivalence-bad`` 64      the estimator with one changed line is not equivalent
``eco2-reset-seeds``               305     14 of 50 seeds fail on 1.2, the same as in r15
================================== ======= ===========================================================

The sign-off of ``xcor_eco3`` (``build/signoff/xcor_eco3/``)::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  frozen       9 of 9 items passed
   PASS  placement    4 of 4 items passed
   PASS  macros       7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  corners      15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        69 of 69 items passed
   PASS  clocks       24 of 24 items passed
   PASS  electrical   28 of 28 items passed
   PASS  sdc          30 of 30 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS xcor_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

Capture cycles
--------------

Worst paths of mode ``capture`` in sign-off's slack check:

========= ====== ========= ===================================================================
check     corner slack, ns path
========= ====== ========= ===================================================================
setup     ss     9.345     ``u_host.u_strain_fifo.gen_entry[0].word_q[8]`` to ``read_data[8]`` (a
                           crossing, bound 12.5 ns)
setup     ff     11.686    ``gen_entry[0].word_q[16]`` to ``read_data[16]``
hold      ss     0.356     ``rst_host_n`` to ``u_host.u_host_reset_sync.stage_q[0]/D``
hold      ff     0.051     ``u_estimator.captured_signal[17]`` to ``captured_signal[18]/SCD``
recovery  ss     22.702    ``rst_smp_n`` to ``u_fir.history[1][1]/RESET_B``
recovery  ff     27.052    ``rst_smp_n`` to ``u_fir.history[1][1]/RESET_B``
removal   ss     0.311     ``rst_host_n`` to ``u_host.u_strain_fifo.read_data[5]/RESET_B``
removal   ff     0.113     ``rst_host_n`` to ``u_host.u_strain_fifo.read_data[5]/RESET_B``
========= ====== ========= ===================================================================

The two synchronizer flops of ``rst_host_n``, which missed removal by
0.058 ns at ss on the 1.2 layout, have their delay cells and no longer bind.

Chain links, enable paths and clock targets
-------------------------------------------

``make eco3-enable-paths`` on the clock check's extracted wires: the links
into and out of the 16 select registers keep at least 0.103 ns of hold at ff
in shift (REF0 ``select1_q`` into ``u_fir.history[6][8]``) and 0.683 ns at ss.
The REF read-clock enables keep 1.105 ns of setup at ss (REF2 ``clk1``, from
``u_gatectl.prefetch``), the other enables 4.4 ns or more, and every enable
and select register input at least 0.337 ns of hold at ff.

The clock check (``make eco3-clock-check``) passed its 29 items: insertion
3.965 ns at ss and 1.612 ns at ff, skew 0.602 ns at ss and 0.392 ns at ff over
5,520 flops, REF off its 0.55 ns offset by at most 0.054 ns at ss and 0.051 ns
at ff, GS off its 0.45 ns by at most 0.086 ns at ss and 0.095 ns at ff, and
268 hold cells, 0.28% of the standard-cell area. ``doc/clock_arrivals_1_3.csv``
holds every arrival of the check and ``doc/skew_schedule_1_3.csv`` the written
schedule, which is that of 1.2.

Frozen figures against the goals
--------------------------------

=================== ====== ======== =========================================================
figure              r16    goal     note
=================== ====== ======== =========================================================
``cells_added``     83     128      16 NAND3, hold and slew buffers on new nets, two removal
                                    delay cells (antenna diodes are not counted)
``cells_removed``   16     64       the 16 OR2 gates
``cells_resized``   32              the 16 gates and the 16 select registers
``cells_moved``     23     64       changed cells placed again beside their old places
``nets_rerouted``   259    432
``power_mw``        75.78  80
=================== ====== ======== =========================================================

Release 1.2 against 1.3
-----------------------

================================ ================= =================
figure                           1.2 (r14B)        1.3 (r16)
================================ ================= =================
setup, ss ``func`` / ``shift``   +0.472 / +6.227   +0.472 / +4.211
setup, ss ``capture``            not timed         +9.345
hold, worst of all modes         +0.051            +0.051
power on the workload, tt        75.74 mW          75.78 mW
macro power                      27.85 mW          27.87 mW
IR drop                          0.307%            0.307%
placed cells                     45,198            45,305
scan flops on a chain            5,677 of 5,677    5,693 of 5,693
select registers on a chain      0 of 16           16 of 16
REF read enable setup, ss        0.664 ns          1.105 ns
hold cells                       0.26% (257)       0.28% (268)
clock skew (sign-off, all sinks) 0.76 ns           0.77 ns
resets from random starts, 1-50  36 pass           50 pass
================================ ================= =================

Setup in ``shift`` falls because the reset term's path from ``rst_smp_n`` to
each SRAM gate's enable is bounded to 12.5 ns in that mode (4.21 ns left).

Hand-off
--------

``make handoff`` wrote the views of all four layouts and read back the
standalone SDCs: each mode at ss and ff equals sign-off's worst setup and
hold slack to 0.0 ps, the three modes of 1.3 included::

   mode    corner            setup  sign-off  diff ps      hold  sign-off  diff ps
   func    ss_100C_1v60     0.4720    0.4720      0.0    0.3697    0.3697      0.0
   func    ff_n40C_1v95     4.3605    4.3605      0.0    0.0508    0.0508      0.0
   shift   ss_100C_1v60     4.2106    4.2106      0.0    0.4708    0.4708      0.0
   shift   ff_n40C_1v95     9.5298    9.5298      0.0    0.0508    0.0508      0.0
   capture ss_100C_1v60     9.3452    9.3452      0.0    0.3106    0.3106      0.0
   capture ff_n40C_1v95    11.6864   11.6864      0.0    0.0508    0.0508      0.0

Not checked: density rules, the SRAMs' insides, timing beyond the SRAM's
typical-only view, and the ``scan_en`` transition between shift and capture
(see the plan, *Capture cycles*).
