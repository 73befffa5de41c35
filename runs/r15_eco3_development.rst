r15: release 1.3, the random-start failure and the ECO in the working tree
==========================================================================

Run r15 covers the work in the working tree before the release run r16: the
cause of the resets failure from a random start, the seed runs on 1.2 and
1.3, the capture mode on the 1.2 layout, and the ECO of 1.3 in four trials,
each judged by sign-off (``signoff run signoff/xcor_eco3.toml`` with its own
``--out``) and the project's checks. Every figure here is from the working
tree's ``build/`` and names its trial.

Resets from a random start
--------------------------

The resets test of the 1.2 bench, on the 1.2 sources in ``build/eco2``, was
simulated with every register of ``xcor`` started at a random two-state value
(the simulator option that ``SIM_RANDOM_START`` in ``tools/tools.mk`` holds,
seed 1; the command and its lines are in ``tools/logs/reset_seed1_1_2.log``).
The bench printed ``BENCH PASS``, but the simulator stopped with exit 1 on
the assertion at line 385 of ``build/eco2/rtl/xcor_estimator.sv``, at
118,750 ps in ``xcor_tb.dut.u_estimator`` (its ERROR line is in that log)::

   assert property (@(posedge clk) disable iff (!rst_n) $past(sum_valid, 9) |-> term_valid);

The time is the tenth ``clk_smp`` edge of the run, the edge at which
``smp_rst_n`` rises. The random start put the reset synchronizer at
``stage_q = 01``, so ``smp_rst_n`` was 0 at time 0. The bench holds
``rst_smp_n`` high at the start and pulls it low at 0.2 ns; that cleared
``stage_q`` but made no edge on ``smp_rst_n``, so every register with an
asynchronous clear kept its random value until the first edge, at 6.25 ns,
which cleared it. The correlator's ``sum_valid`` had started at 1. The run has
only nine edges before the failing one; the values sampled at each:

====  =========  =========  =======  =========  =========  ===========  ==========  ======  =====  ======
edge  time (ns)  rst_smp_n  stage_q  smp_rst_n  sum_valid  slot_select  slot_score  group   peak   term
                                                                                    valid   valid  valid
====  =========  =========  =======  =========  =========  ===========  ==========  ======  =====  ======
0     0 (start)  1          01       0          1          11101        10011       0       1      0
1     6.25       0          00       0          **1**      11101        10011       0       1      0
2     18.75      0          00       0          0          00000        00000       0       0      0
3-8   31.25-     0          00       0          0          00000        00000       0       0      0
      93.75
9     106.25     1          00       0          0          00000        00000       0       0      0
10    118.75     1          01       0 (1 at    0          00000        00000       0       0      **0**
                                     the edge)
====  =========  =========  =======  =========  =========  ===========  ==========  ======  =====  ======

At edge 10, ``disable iff`` read the current ``rst_n``, already 1, so the
attempt was not disabled; ``$past(sum_valid, 9)`` read the sample of edge 1,
the random start value that the first edge cleared; ``term_valid``, cleared
by the reset, read 0. Silicon cannot hold that state, since a low
asynchronous clear holds its flop cleared without an edge, and no register
that the reset leaves random reaches a word, a port or an SRAM (the data
registers of the estimator load only under the valid bits that the reset
clears). The fault is the assertion's history, which reached back to an edge
in reset. ``eco3/assertions.patch`` adds ``&& $past(rst_n, 9)``, and the
other histories of the RTL cannot read back into a reset (plan, section
*Resets from a random start*). The proof that the routed 1.2 database still
equals the 1.2 RTL with the patch (``make eco3-assertion-equivalence``) is in
``tools/logs/assertion_equivalence_1_2.log``: EQUIVALENT after 18 s, and its
bad case (one changed estimator line) NOT-EQUIVALENT.

``make eco2-reset-seeds`` and ``make eco3-reset-seeds``, seeds 1 to 50 (commit
baca4d5):

========================  =============================  =============================
resets run, seeds 1-50    release 1.2                    release 1.3
========================  =============================  =============================
pass                      36                             50
fail                      14 (1, 5, 6, 8, 9, 17, 20,     0
                          25, 27, 31, 37, 40, 42, 48)
first error of a fail     ``xcor_estimator.sv:385`` at   none
                          118,750 ps
========================  =============================  =============================

A 1.2 seed fails exactly when its start has ``smp_rst_n`` at 0 and
``sum_valid`` at 1; a short run of every seed gave that start for the same 14
seeds. Sign-off's bench runs in Verilator, where seeds 11, 13, 16, 17 and 43
reach the same start but no seed fails on 1.2: Verilator takes the reset of
``disable iff`` before the release edge's update. The bench list of 1.3 adds
the resets run from the random start of seed 17, which fills sign-off's
twelve runs.

Capture mode on the 1.2 layout
------------------------------

``constraints/xcor_capture.sdc`` was first timed on the 1.2 layout
(``signoff run`` of a scratch configuration, ``--only timing,crossings``,
6 min 16 s). Every item passed but removal at the two flops of the
``rst_host_n`` synchronizer:

======== ======================================================== ========================================
check    ss                                                       ff
======== ======================================================== ========================================
setup    +9.345 (strain FIFO ``word_q[8]`` to ``read_data[8]``)   +11.686
hold     +0.356 (``rst_host_n`` to the host's synchronizer)       +0.051 (estimator scan link)
recovery +22.774 (``rst_smp_n`` to ``u_fir.history[1][3]``)       +27.068
removal  **-0.058** (``rst_host_n`` to ``u_host_reset.stage_q``)  **-0.015**
======== ======================================================== ========================================

The pin reaches the two flops through three buffers in 0.56 ns at ss, against
a removal time of 0.62 ns. The ECO puts a ``dlygate4sd3_1`` before the reset
pin of each.

ECO trials
----------

========= ============================================================ ===================================================
trial     change                                                       result
========= ============================================================ ===================================================
A         gate, OR3B and select register replaced in place; repair     1,078 hold buffers: the repair saw every released
          on placement estimates                                       net's estimate and padded released paths
B         released cells and nets held during repair; parasitics of    sign-off (``--out build/signoff/eco3-layout``):
          the start SPEF                                               20 passed, electrical failed (227 pins over slew,
                                                                       ``select0_q`` of REF3 at 228 fF on a long chain
                                                                       link whose old short wire the SPEF still gave)
C         repair on global routes of the changed nets; OR3B kept       REF2 read enable 0.432 ns of setup at ss on the
                                                                       clock check's wires (1.2: 0.664 ns), the block's
                                                                       worst path; found by the plan's review (T1)
D         enable as a NAND3 with the register's inverted output        sign-off (``--out build/signoff/eco3-full``): 29
          (``sdfxbp_1``)                                               passed, antenna failed (``net24010`` on met4 at a
                                                                       hold buffer, ratio 3001 against 2952), record
                                                                       failed (no row yet); REF enable setup 1.106 ns
E         antenna round on the new nets with every released net held   the layout of the release run
========= ============================================================ ===================================================

In trial D the router's own antenna check found nothing, as in release 1.0,
where its met4 count was seen to be about 1/8 of sign-off's; the long chain
links run on met4. Trial E always runs one round of repair with the margin of
1.0 on the nets of new and changed cells, which put 46 diodes on them.

Trial D's sign-off figures (``build/signoff/eco3-full``): setup +0.472 ns at
ss in ``func`` (as in 1.2; the REF enable is no longer the worst path), hold
+0.051 ns, capture setup +9.345 ns at ss and +11.686 ns at ff, capture hold
+0.309 ns at ss and +0.051 ns at ff, power 75.78 mW, cells added 79, removed
16, resized 32, moved 23, nets rerouted 254, mutants 29 of 30 and 15 of 20
with the same six survivors as 1.2, which ``make eco3-mutant-proofs`` proves
on the 1.3 copy.

Scan chains of trial E (``build/eco3/final/chain_links.csv``): six select
registers joined chain 0, four chain 2, four chain 5 and two chain 6; the
``clk_smp`` chains hold 787 to 793 flops and chain 7 holds 165. ``make
eco3-check-floorplan`` counts 5,693 of 5,693 scan flops on a chain, and ``make
eco3-scan-shift`` passes all 8 chains.
