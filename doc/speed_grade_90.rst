Release 1.4: 90 MHz speed grade
===============================

Release 1.4 is a speed grade of ``xcor`` for an interrogator whose ADC runs at
180 MS/s. The chip clock generator divides that clock by two, so ``clk_smp``
runs at 90 MHz, 11.111 ns at ss 1.60 V 100 C with 5% OCV. Everything else in
the *Oswestry-XCOR specification* holds: two samples per cycle over a whole
trace (180 MS/s), one gate result every 8 cycles, ``clk_host`` at 50 MHz, the
25 MHz tester clock in ``shift`` and ``capture``, and every target of its
section *Targets*. The grade takes the slot of release 1.3 on the chip, with
the same outline, ports, pin shapes, pin order and met5 grid.

The grade is built in full from the RTL of release 1.3, from synthesis to
GDS, and it is the first full build of that RTL. The changes of the grade are
the patch ``grade90/rtl.patch``, which make applies after the patches of
release 1.3 to a copy of its own in ``build/grade90/``. The bench of 1.3 is
the grade's bench, with the grade's latency figure in ``grade90/tb.patch``.
The constraints of the three modes are those of 1.3 with ``clk_smp`` at
11.111 ns (``constraints/grade90/``), and ``signoff/xcor_90.toml`` signs off
the layout of ``make grade90-layout``.

What the host sees
------------------

The words on the host stream, their format and their order are those of
release 1.3. Only the latency grows, by three stages of the peak estimator:

============================================ ============== ==============
figure                                       release 1.3    90 MHz grade
============================================ ============== ==============
``clk_smp``                                  12.5 ns        11.111 ns
edge of the FIFO write after ``t0``          ``t0 + 24``    ``t0 + 27``
FIFO write after ``t0``                      300 ns         300 ns
gate word at the host port after ``t0``      at most 420 ns at most 420 ns
                                             (24 cycles and (27 cycles and
                                             6 ``clk_host`` 6 ``clk_host``
                                             periods, 480   periods, 480
                                             ns for a word  ns for a word
                                             written within written within
                                             4 ``clk_host`` 4 ``clk_host``
                                             periods after  periods after
                                             ``rst_host_n`` ``rst_host_n``
                                             ends)          ends)
time-stamp offset of gate ``g``              ``8g + 31``    ``8g + 34``
                                             cycles         cycles
============================================ ============== ==============

``t0`` is the edge that captures the last pair of the gate. With no gaps in
``smp_valid`` the last pair of gate ``g`` is captured ``8g + 7`` edges after
the trigger pair, so the host time-stamps gate ``g`` at ``8g + 34`` cycles of
``clk_smp`` after the trigger pair in the grade. Note that 27 cycles at
11.111 ns take the same 300 ns as 24 cycles at 12.5 ns.

The words come faster. Back-to-back traces give 769 words (768 gate words
and a header) in 6,144 cycles, one every 88.8 ns against 99.9 ns at 80 MHz,
so the host must take a word at least once in every four ``clk_host`` cycles
on average, or the 16-word FIFO fills and gate words are dropped and counted.

The samples are 0.556 m apart at 180 MS/s, so the 12,288 reference samples
cover 6.83 km of fiber, against 7.68 km at 160 MS/s, and the last 0.67 km of a
7.5 km fiber lies beyond the trace. A gate spans 8.89 m, the search range
about plus or minus 5.6 m, and the strain scale that the host sets must
allow for the shorter sample spacing. The memories are full, so a longer
trace needs larger banks. The integration notes give these figures.

Timing at 11.111 ns
-------------------

The routed layout of release 1.3, timed with its extracted wires at
11.111 ns in ``func``, misses setup by 0.917 ns. The table gives each path
class that misses or keeps less than 5% of the period (0.556 ns) at ss, with
the number of ends under 5% and under zero. At ff every class keeps more
than 3.6 ns of setup, and hold does not depend on the period. The whole table,
with every class, is in the run record (``runs/r17_grade90_development.rst``), written by
``make grade90-first-table``.

========================================================= ======== ==== ====
class at ss                                               worst ns <5%  <0
========================================================= ======== ==== ====
estimator, full cycle                                     -0.917   532  341
REF clock gate enables                                    -0.283   5    1
correlator, full cycle                                    -0.218   166  12
FIR, full cycle                                           -0.023   26   1
reference store, full cycle (select registers)            0.097    1    0
gate control, full cycle                                  0.274    6    0
REF read address, from the read schedule                  0.491    1    0
========================================================= ======== ==== ====

The REF half-cycle read keeps 1.181 ns, the GS read 3.487 ns, the path from
the registered gate-state read through the offset add to the REF read
address 0.661 ns, and the port paths more than 2.3 ns.

That layout was repaired for 12.5 ns, and its synthesis traded every spare
nanosecond for area. The RTL of 1.3, synthesized at 11.111 ns and taken
through the grade's flow without any change (run r17, trial B), met
11.111 ns on its extracted wires with 0.424 ns to spare. Its worst classes
were the correlator's accumulate control (0.424 ns), the FIR's adder stages
(0.435 ns) and the estimator's log conversion (0.666 ns), and the peak search
missed by 0.646 ns at placement until repair mended it with buffers and
sizing. The changes below give those classes room of their own, so that
closure does not rest on repair, and they move the REF clock gate enables off
the paths that set the schedule.

Changes by path class
---------------------

The changes are hand-made register stages and one decode moved ahead of its
use. Synthesis retimes nothing.

======================================== ======================================== ==========
class                                    change                                   latency
======================================== ======================================== ==========
estimator log conversion                 the interpolated logarithm of each unit  +1
(multiply-add, score subtract)           is registered before the score subtract
estimator peak search, stage 1           the two-bit pick of each group of four   +1
                                         lanes is registered, and the lane and
                                         its neighbours are selected a cycle
                                         later from the score registers, which
                                         hold for the whole gate slot
estimator interpolation terms            the differences and the margin are       +1
                                         registered, then the dividend, the
                                         divisor and three times the divisor
divider start                            three times the divisor comes from a     0
                                         register
estimator leading one and table read     one copy of the slot select for each     0
                                         unit
correlator accumulate control            one copy of the accumulate enable and    0
                                         of ``first`` for each lane
REF clock gate enables and chip selects  the bank of the read gate and of each    0
                                         neighbour is decoded as the gate
                                         registers load, so a read's bank
                                         select waits only for the five-bit
                                         offset add
======================================== ======================================== ==========

The gate number and trace of each result now travel in a register of their
own from the peak search on, since the capture registers hold the next gate's
sums by the time the terms are formed. The sums are captured at ``t0 + 8``,
the terms are formed at ``t0 + 19``, the result register loads at ``t0 + 23``
and the word is written at ``t0 + 27``.

The three stages take the latency from 24 to 27 edges. The refresh buffer of
four gates then writes a refreshed gate's words at ``t0 + 26`` to ``t0 + 29``,
and the next gate that shares its entry loads at ``t0 + 30``, so 27 is the
most that the buffer takes as it stands. The gate-state decision slot would
take up to 33.

The path from the registered gate-state read through the offset add to the
REF read address stays one cycle, because the next gate's window starts the
cycle after its offset is known. It kept 0.661 ns on the 1.3 layout at
11.111 ns. In the grade's trial I it keeps 2.015 ns, with the REF clock
0.60 ns early, and the worst path into the REF address pins, 1.843 ns, starts
at the read gate register (``u_gatectl.read_gate``) and passes the state
word's mux, the five-bit add and the three-way select of the gate number, so
none of them needs a change. The chip selects and the clock gate enables of
the REF banks, which in 1.3 decoded the bank from the sum of that add, now
take the bank decoded ahead of it and keep 1.491 ns. They were the tightest
of the paths that pay for an early REF clock, and they held the schedule's
even split at zero. Synthesis forms the enable as an OR3, where the layout of
1.3 had a NAND3 put in by hand, and the decode leaves it ample slack.

Assertions follow the new stages: the gate word's latency in ``xcor`` counts
22 edges from the filter output, the estimator's terms 12 edges from the sums
and its result 3 more, and new assertions hold the decoded banks equal to the
decode of the read gates and the bank select equal to the decode of the read
address. With 12 edges of history, a minimum length sample reset (9 edges at
11.111 ns) fits between the ends of the history, where the guard of 1.3 saw
``rst_n`` high at both ends. The check that each sum reaches the terms
therefore asks for the reset released at every edge of its history.

Skew schedule
-------------

The schedule is derived afresh by the rule of the *Clock tree and skew
schedule*: each group's offset splits evenly the worst slack of its
half-cycle read and of the full-cycle paths that pay for an early clock, both
taken back to the mean arrival of the flops outside the schedule, rounded down
to 0.05 ns. In the grade the paying paths of a read clock are the read address
and chip select pins, the enable of its clock gate and the data input of its
select register, since the gate and the register take the early clock too.

With the enables of 1.3 the split came out zero in both groups, because the
REF enables kept no more slack than the REF read (0.60 and 0.99 ns before
repair in trial C). With the bank decoded ahead, the placed layout of the
grade gives a REF split of 0.60 ns (read 0.442 ns, paying paths 1.657 ns in
trial I), and GS a split below zero (read 3.009 ns, paying paths 2.416 ns),
so GS is not scheduled.

The gate of an SRAM branch is one more cell between the trunk and the pin, so
a gated branch leaves the trunk one stage upstream, as the gated trees of the
flops do, and every repeater of a gated branch is a ``clkbuf_16``, since the
gate beside the pin already gives the pin its sharp edge and the long wire
its standard-cell input. The branches that leave the trunk at one point share
one tap there. Even so, the REF branches with their gates reach only about
0.4 ns ahead of the flops, short of the split. Rather than hold the offset at
that reach, the clock tree stage moves every flop group and write clock later
by the shortfall, rounded up to 0.05 ns with one step more
(``flops_follow_schedule`` in ``grade90/settings.tcl``). Both slacks of the
split are taken back to the flops, so the split does not change, and the
branches then reach it. The grade has the insertion margin for this: in trial
I the flops moved 0.35 ns later, the REF branches reached 0.687 ns, REF was
scheduled 0.60 ns early, and the largest insertion delay was 3.727 ns.

The trials that led here are in the run record. A tap one stage upstream with
a ``clkbuf_8`` as the second repeater of a long branch took about 0.5 ns on
that wire and reached 0.455 ns (trial D), two stages upstream was later still
(trial E), and a ``clkinv_16`` tap for each branch at the end of a trunk
segment put up to eight such loads on that segment and a transition of
0.69 ns on the trunk at ss, over the 0.5 ns limit (trial F, sign-off's
electrical check). The flow stage writes the schedule to
``build/grade90/cts/skew_schedule.csv``, and the grade's written schedule is
``doc/skew_schedule_90.csv``.

============ =================================== =========== ==========================
group        sinks                               direction   path that needs it
============ =================================== =========== ==========================
REF          ``clk1`` of REF0 to REF5            early       reference read to the
                                                             next-window register
REF_SELECT   select registers of those gates     early       (clocked with their pins)
GS           ``clk1`` of GS_EVEN and GS_ODD      early if    gate-state read to its
                                                 its split   register
                                                 is above 0
WIN          next-window registers               late if the not expected
                                                 read still
                                                 misses
============ =================================== =========== ==========================

No scan chain needs a lockup latch. The only scheduled flops are the select
registers, whose chain links out of an early group are held by hold repair in
``shift``, as in release 1.3.

Floorplan
---------

The grade keeps the core of 1.3 (2983.56 by 1852.32 um, in a die of 3003.80 by
1874.08 um), set by ``core_size`` in ``grade90/settings.tcl``. With the same
core, the floorplan stage of release 1.0 puts the pins, the eight macros and
the supply grid where it put those of 1.0 to 1.3, by the same queries, and
``signoff/xcor_90.toml`` holds them to the 1.3 layout with a ``[frozen]``
table (ports, pins, pin order, outline, met5 and via4). The standard cells
are placed afresh. The SRAM clock gates stand 30 um before their pins on the
branches, and the select registers beside their gates.

At the floorplan, the grade's netlist with taps and scan flops fills 48.2% of
the core, against the 46% that sized the core for 1.0, since the slot fixes
the outline; the floorplan check therefore holds the grade to the 1.3 core
and reports its utilization. Placement stands at about 50%, as in 1.3, so
routing is expected to close as it did there.

The grade's own settings (``grade90/settings.tcl``) also give the routed ECO
stage an antenna margin of 93 and a slew margin of 10%, and the SRAM pin
buffers are ``buf_6``. Sign-off of the trials found two met4 nets up to 4%
over the antenna rule and pins up to 0.024 ns over the slew limit with the
settings of release 1.0 (run r17, trials I and J).

Expected size
-------------

Synthesis of the grade gives 29,565 cells and 5,969 registers, against 29,304
and 5,693 for the 1.3 RTL at 11.111 ns. The 276 new registers are the three
estimator stages with their valid bits and the gate and trace register (210),
the per-lane controls (24), the decoded banks (18) and the per-unit slot
selects (24). The layout adds taps, scan muxes, SRAM pin buffers, the clock
tree, repair and antenna diodes as in 1.3, so the grade is expected at about
45,500 placed cells, with 1.3 at 45,305. The antenna margin of 93 in the
routed ECO stage adds about 2,900 diodes more than the margin of 1.0 would,
so trial K came to 47,353 placed cells.

Clock tree targets
------------------

Release 1.3 kept 35 ps of the 4.0 ns insertion limit and 98 ps of the 0.7 ns
skew limit. The grade's tree aims at 50 ps of insertion margin (3.95 ns) and
150 ps of skew margin (0.55 ns) at ss, and hold buffers under 1% of the
standard-cell area. Each scheduled offset must lie within the specification's
0.15 ns. In trial I the tree kept 273 ps and 341 ps, the hold buffers took
0.29%, and the REF pins lay up to 0.102 ns early. The routed ECO stage trims
the branches from its own estimate of the wires, which in trial F put REF5
0.103 ns early where the clock check's extraction then found it 0.121 ns
late, so the offsets are held to the specification's limit, not to a
tighter aim. In trial B, before the gated branches left the trunk upstream,
the write clock of REF3 was the farthest sink at 3.975 ns, and in trial D at
4.032 ns, over the limit.

Verification
------------

======================================== ==================================================
item                                     check
======================================== ==================================================
function, latency 27, throughput         bench of 1.3 with the grade's latency, 12 runs at
                                         11.111 ns (sign-off), and the grade's own runs
coverage and mutants                     sign-off on the grade's copy; survivors proved by
                                         ``make grade90-mutant-proofs``
resets from random starts                ``make grade90-reset-seeds``, seeds 1 to 50
R1 speckle allowance                     ``make grade90-speckle-seeds``, seeds 1 to 20
SRAM clock rule                          ``make grade90-clock-rule`` (RTL) and the routed
                                         netlist
four-state reset                         ``make grade90-xstate``
constraints                              ``make grade90-constraints-check``
placed netlist against the RTL           ``make grade90-equivalence``
clock targets and schedule               ``make grade90-clock-check``
floorplan, scan, feed points             ``make grade90-checks``
hand-off views                           ``make grade90-handoff``
sign-off                                 ``signoff run signoff/xcor_90.toml``
======================================== ==================================================

Each own check is seen to fail on a bad input, as in the earlier releases.
