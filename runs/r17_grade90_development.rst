r17: the 90 MHz grade in the working tree
==========================================

Run r17 covers the development of release 1.4 in the working tree: the
timing of the routed 1.3 layout at 11.111 ns, ten trials of the grade's flow
(A to J), sign-offs of trials F and I under their own ``--out``, and the
sign-off of trial J with ``--record``, which wrote the grade's first row of
``runs/signoff.csv``. Every layout
figure of a trial comes from its own stage logs, and the setup slack by path
class from ``scripts/grade_path_classes.tcl`` on the final DEF with the clock
check's extraction at ss, as ``scripts/path_classes.py`` groups it.

First table: release 1.3 at 11.111 ns
-------------------------------------

``make grade90-first-table`` timed the routed 1.3 layout (``build/eco3/final``,
the DEF of run r16) with the clock check's extracted wires and the grade's
``func`` constraints, at ss and ff. Setup at ss, every class, with the ends
under 5% of the period (0.556 ns) and under zero:

========================================= ======== ===== ===== ==================================================
class                                     worst ns <5%   <0    worst path
========================================= ======== ===== ===== ==================================================
estimator, full cycle                     -0.917   532   341   ``score[11][0]`` to ``group_upper[2][3]``
REF clock gate enables                    -0.283   5     1     ``u_gatectl.prefetch`` to the REF2 read gate
correlator, full cycle                    -0.218   166   12    ``product_first`` to lane 3 ``energy[17]``
FIR, full cycle                           -0.023   26    1     ``history[6][0]`` to ``group2[1][19]``
reference store, full cycle               0.097    1     0     ``prefetch`` to REF2 ``select1_q``
gate control, full cycle                  0.274    6     0     ``decide_report[2]`` to ``product_high[24]``
REF read address, from the read schedule  0.491    1     0     ``prefetch`` to REF2 ``csb1``
gate-state register to REF read address   0.661    0     0     ``state_even[0]`` to REF2 ``csb1``
into the REF banks (write side)           0.819    0     0     ``write_gate[1]`` to REF3 ``din0[18]``
REF read, half cycle (0.55 ns early)      1.181    0     0     REF5 ``dout1[29]`` to ``next_window[2][29]``
input stage, full cycle                   2.295    0     0     ``port_valid`` to ``trace_count[7]``
port ``smp_trigger``                      2.344    0     0
into the GS banks                         2.679    0     0     ``read_gate[1]`` to GS_EVEN ``addr1[6]``
port ``smp_data``                         2.759    0     0
port ``smp_valid``                        3.429    0     0
GS read, half cycle (0.45 ns early)       3.487    0     0     GS_ODD ``dout1[25]`` to ``state_odd[25]``
GS clock gate enables                     3.793    0     0
host port, full cycle                     3.839    0     0
port ``host_out_ready``                   3.932    0     0
========================================= ======== ===== ===== ==================================================

At ff every class keeps more than 3.6 ns of setup (the REF read 3.666 ns, the
offset add 7.404 ns), and the worst hold is +0.051 ns, as at 12.5 ns.

Trials
------

======= =============================================== ========= ========== ========== ========= =========== ===========
trial   change                                          placed    after tree extracted  final     insertion,  REF offset
                                                        (ideal)   (repaired) ss / ff    cells     skew        (split,
                                                                             hold                             reach)
======= =============================================== ========= ========== ========== ========= =========== ===========
A       RTL of 1.3, first flow of the grade             -0.646    +0.387     +0.879 /   44,435    4.369, 0.761 0 (split
                                                                             +0.031               FAIL        below 0)
B       select registers placed beside their gates      -0.646    +0.357     +0.424 /   44,382    3.975, 0.335 0 (0.876
                                                                             +0.019                           and 0.702)
C       gated branches one trunk stage upstream         -0.646    +0.703     +0.615 /   44,279    not run     0 (0.986
                                                                             -0.017                           and 0.598)
D       grade RTL patch with the bank decode            +0.591    +0.917     +1.089 /   45,231    4.032, 0.499 0.45 (0.50,
                                                                             -0.010               FAIL        0.455)
E       gated branches two trunk stages upstream        +0.591    +1.117     stopped    -         -           0 (0.50,
                                                                                                              -0.016)
F       one stage upstream, ``clkbuf_16`` repeaters     +0.591    +0.907     +0.906 /   45,033    3.933, 0.401 0.50 (0.52,
                                                                             -0.005                           0.523)
G       a small tap for each gated branch               +0.591    n/a        stopped    -         -           0.40 (0.63,
                                                                                                              0.418)
H       one shared tap at each trunk point              +0.591    n/a        stopped    -         -           0.35 (0.60,
                                                                                                              0.391)
I       H, with the flops moved 0.35 ns later           +0.591    n/a        +1.105 /   44,434    3.727, 0.359 0.60 (0.60,
                                                                             +0.086                           0.687)
J       I, with ECO antenna margin 93 and slew margin   +0.591    n/a        +1.105 /   47,463    3.727, 0.355 0.60 (0.60,
        10%                                                                  +0.086                           0.687)
K       J, with ``buf_6`` SRAM pin buffers              +0.591    n/a        see below  47,353    3.726, 0.370 0.60 (0.60,
                                                                                                              0.687)
======= =============================================== ========= ========== ========== ========= =========== ===========

Placed slack is setup at ss in ``func`` with ideal clocks on placement wires;
the tree figure is after its repair; the extracted figures are the routed ECO
stage's, before its edits (hold at ff, where the ECO's own repair and the
clock check's extraction later read +0.063 and +0.038 ns). Insertion and skew
are the clock check's at ss, in ns.

**A.** The RTL of 1.3, synthesized at 11.111 ns, took the flow of release 1.0
with the grade's settings and nothing else. Placement missed by 0.646 ns on
the peak search's first stage (``score`` to ``group_upper``), which repair
mended. The layout met setup, but the clock check failed: the select
registers of the SRAM clock gates were where the placer had put them, so the
gated net ran up to the outer corner and the register of REF3's write gate
was the farthest sink at 4.369 ns, and the flop skew was 0.761 ns. Fix: the
clock tree stage moves each select register beside its gate.

**B.** The clock check passed (insertion 3.975 ns at REF3 ``clk0``, skew
0.335 ns, hold cells 0.42%), with 25 ps of insertion margin. On extracted
wires the worst classes were the correlator's accumulate control (0.424 ns),
the FIR's adder stages (0.435 ns) and the estimator's log conversion
(0.666 ns). The schedule came out zero: the REF clock gate enables kept 0.702
ns against the read's 0.876 ns at zero offset, so an early REF clock would
only have moved the miss to the enables.

**C.** The gated branches left the trunk one stage upstream, for the gate
that each passes. The branches reached 0.516 ns early, but the split stayed
below zero (read 0.986 ns, enables 0.598 ns). The trial was built to GDS; its
clock check was overtaken by trial D, which started from the same command.

**D.** The grade's RTL patch: three estimator stages, per-lane controls and
the bank decode ahead of the offset add. Placed slack rose to +0.591 ns, the
paying paths of REF to 1.556 ns, and the split to 0.50 ns; but the branches
reached only 0.455 ns, so the rule held REF at 0.45 ns. The write clock of
REF3 arrived at 4.032 ns, over the limit. Both branches showed the same
cause: past the 700 um repeater spacing the branch's second repeater was a
``clkbuf_8``, which took about 0.5 ns on that wire.

**E.** Tapping the trunk two stages upstream left the REF branches later still
(reach -0.016 ns): each branch ran up to 1,400 um with two ``clkbuf_8``
repeaters of about 0.5 ns each. Stopped after detailed routing.

**F.** One stage upstream, with every repeater of a gated branch a
``clkbuf_16``: reach 0.523 ns, REF scheduled 0.50 ns early without clamping,
GS not scheduled (split below zero). The clock check passed all 19 items:
insertion 3.933 ns, skew 0.401 ns at ss and 0.380 ns at ff, hold cells 496
(0.50%). The REF pins lie 0.121 ns late (REF5) to 0.067 ns early (REF2 at
ff): the ECO stage measured REF5 0.103 ns early and trimmed it, and the clock
check's extraction then finds it 0.121 ns late, a disagreement of about
0.2 ns between the trim stage's wire estimate and the extraction.

Sign-off of trial F (``signoff run signoff/xcor_90.toml --out
build/signoff/grade90-trialF``) passed 29 checks and failed two: the record,
since a trial run writes none, and the electrical check, on the clock
transition at ss and tt in every mode::

   FAIL  electrical   22 of 28 items passed
           fail slew/func/ss_100C_1v60: 13 pins over; worst clock_u_refstore_u_bank1_clk0_tap/A 0.6914 ns (at most 0.5)

The pins over the limit were the inputs of six SRAM branch taps, two gate
taps and a trunk inverter, all on one trunk segment, and three delay cells on
another. Each gated branch had its own ``clkinv_16`` tap at the end of the
segment before its own, so up to eight such inputs hung where the segment
ends. Its figures otherwise: setup +0.905 ns, hold +0.036 ns (ff, every
mode), 82.11 mW at tt on the workload, IR drop 0.326%, 45,033 placed cells,
DRC and LVS clean, frozen table against the 1.3 layout passed.

**G.** A ``clkinv_2`` or ``clkbuf_2`` tap for each gated branch lightened the
trunk, and the flops' mean arrival fell from 3.80 to 3.32 ns. The branches
gained less, so they reached 0.418 ns against a split of 0.63 ns. Stopped at
routing.

**H.** One ``clkinv_16`` or ``clkbuf_16`` tap at each trunk point where gated
branches leave, shared by them: reach 0.391 ns against 0.60 ns. Stopped at
routing.

**I.** H, with the clock tree stage moving every flop group and write clock
later by the shortfall where a split exceeds the reach
(``flops_follow_schedule``): the groups moved 0.35 ns later, the flops' mean
arrival became 3.642 ns, the REF branches reached 0.687 ns and REF was
scheduled 0.60 ns early. The first try stopped in the routed ECO stage
(``ODB-0370``): the trim added a pad ahead of REF3's held branch buffer,
found it no better and could not take it out again, since the buffer was
held from repair; the ECO stage now frees it while it reconnects. The clock
check passed all 19 items: insertion 3.727 ns, skew 0.359 ns at ss and
0.283 ns at ff, the REF pins 0.102 ns early (REF0, ss) to 0.074 ns early
(REF5, ff), hold cells 300 (0.29%). The same trial built again in
``build/grade90`` gave a final DEF equal to the first byte for byte.

Sign-off of trial I (``--out build/signoff/grade90-trialI``) passed 28 checks
and failed three: the record, the antenna check and the electrical check::

   FAIL  antenna      0 of 1 items passed
           fail nets: 2 nets break an antenna rule: net8612 on met4 at rebuffer8600/A (ratio 4725.53,
           at most 4538.60), u_refstore._0033_ on met4 at sram_pin_buffer16705/A (ratio 3683.62, at most 3610.04)
   FAIL  electrical   25 of 28 items passed
           fail slew/func/ss_100C_1v60: 13 pins over; worst ANTENNA_49/DIODE 0.524 ns (at most 0.5),
           u_gatestate.u_bank_even.u_clk0_gate.u_cell/SCE 0.524 ns (at most 0.5)

Setup was +1.103 ns and hold +0.050 ns, power 82.17 mW. The routed ECO stage
repairs antennas with a margin of 90, which lowers the router's limit to 0.1
times the rule, for a router that counts about 8.25 times less met4 than
sign-off; on these two nets it counted at least 10.4 times less. Its slew
repair ran without margin, and it left the test controls held in ``capture``.
Fix: the grade's settings give the stage a margin of 93 (0.07 times the rule)
and a slew margin of 10%, and the stage frees the test controls in every mode
it times.

**J.** The margin of 93 added 12,488 jumpers and 4,215 diodes in the ECO
stage, against 8,799 and 1,193 at 90, and brought the block to 47,463 placed
cells. Timing and the clock tree are as in trial I: setup +0.943 ns and hold
+0.050 ns on the stage's own wires, the clock check passed all 19 items. Its
sign-off (stopped before its end, so it wrote no record) passed the electrical
check and failed the antenna check on one net:

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: u_refstore._0033_ on met4 at sram_pin_buffer16705/A
           (ratio 3683.62, at most 3610.04)

The net runs on met4 into a held SRAM pin buffer (``buf_4``) and already has
one diode. The router reads its met4 side ratio as 1,336 against 3,610, 2.76
times less than sign-off, not the 8.25 times of most nets, and its repair
added nothing even with the margin of 93. A try that freed the held pin
buffers for the repair gave the same layout byte for byte.

**K.** The grade's SRAM pin buffers are ``buf_6``, whose input gate area is
twice that of a ``buf_4`` (0.495 against 0.2475 um2), so the antenna ratio of
every net into a pin buffer halves. The clock check passed all 19 items
(insertion 3.726 ns, skew 0.370 ns at ss, REF up to 0.103 ns early, hold cells
306, 0.29%), the clock rule ran on the routed netlist in all 14 runs and
failed its bad case, and the sign-off with ``--record``
(``build/signoff/xcor_90``) wrote the grade's row of ``runs/signoff.csv``::

   SIGNOFF PASS xcor_90: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +1.063 ns at ss in ``func`` (+1.976 ns in ``shift``, +7.782 ns in
``capture``), hold +0.051 ns at ff in every mode, 82.39 mW at tt on the
workload (goal 90 mW), IR drop 0.329%, 47,353 placed cells, DRC and LVS
clean. The hand-off read-back of trial J's views equalled sign-off's worst
slacks to 0.0 ps in all three modes at ss and ff. Trial K's commit, bb5514c,
is the one that the release run r18 rebuilt.

RTL changes by path class
-------------------------

Setup at ss on extracted wires of the final DEF, in ns. The 1.3 layout is the
first table; trial B is the 1.3 RTL through the grade's flow, trial I the
grade's RTL with the final tree.

========================================== ============ ======== ======== =====================================
class                                      1.3 layout   trial B  trial I  change
========================================== ============ ======== ======== =====================================
estimator, full cycle                      -0.917       +0.666   +1.140   three stages
correlator, full cycle                     -0.218       +0.424   +1.103   per-lane accumulate controls
FIR, full cycle                            -0.023       +0.435   +1.232   none
gate control, full cycle                   +0.274       +0.799   +1.239   none
REF clock gate enables                     -0.283       +1.087   +1.491   bank decoded ahead of the offset add
REF read, half cycle                       +1.181       +1.098   +1.728   REF 0.60 ns early (1.3: 0.55 ns,
                                                                          trial B: not scheduled)
REF read address, worst start              +0.491       n/a      +1.843   pays the REF offset
gate-state register to REF read address    +0.661       +2.292   +2.015   pays the REF offset
========================================== ============ ======== ======== =====================================
