Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no
part in it, each working concrete cases through it. The first review found
R1 to R13, the second S1 to S4. Every serious finding has a bench run or an
assertion that fails on the unfixed design. Runs are named by the bench's
plusargs (``+test=NAME``).

==== ============================================ ======== ============================================ ==========================================
id   failing case                                 severity fix, or the reason for none                  covered by
==== ============================================ ======== ============================================ ==========================================
R1   A bright speckle at the window edge makes    serious  Search and interpolate on the normalized     run ``speckle``
     raw C(4) = C(5) > C(0) for zero shift, so             log score L(k) = 2 lg C(k) - lg Er(k); the
     the gate reports 4.5 samples.                         threshold in the same log domain.
R2   A refresh after the sweep added a shift      serious  S gains t only on a good peak, 4o + rem on   run ``resets`` (first trace after a reset
     computed from power-up contents, and dead             a bad one, nothing without a reference; a    over old SRAM contents), run ``fades``
     gates lost 8 samples of S every trace.                no-reference word reports 0 with flag 3;     (dead gate over many traces, saturation)
                                                           S saturates.
R3   With large offsets a gate's window held      serious  o limited to -1..+1 words; refresh when      run ``drift``
     none of its own words, so one faded gate's            abs(4o + k*) > LANES/2 - 2.
     refresh cascaded through its neighbours.
R4   The last window word landed on the copy      serious  Word w of gate g+1 is read at pair w of      run ``lanes``; RTL assertion on slot 7
     edge, so the top lanes used the old word.             gate g, one stage ahead of the lanes, so     landing before the copy
                                                           word 7 lands a cycle before the copy.
R5   Triggers at the trace rate were lost, or     serious  A trace ends at its last pair; triggers      runs ``workload`` (back-to-back traces),
     accepted with gate 0's window incomplete.             need the ready state; gate 0's window is     ``triggers``
                                                           prefetched in gate 767's slot.
R6   The host could not place words after a       serious  Every gate word carries its gate number and  run ``backpressure``
     host reset or an overflow.                            trace bits; headers wait; drops are counted.
R7   The other domain's reset moved host outputs  serious  Each domain is reset only by its own pin;    run ``resets``
     between clk_host edges.                               the other's reset arrives synchronized.
R8   A trigger during the prefetch was accepted   serious  Same ready state as R5, from edge E0 + 400.  run ``triggers`` (a trigger in every cycle
     before gate 0's window was read.                                                                   from reset release to ready)
R9   The farthest clock sink is 4.8 mm from the   serious  Only read clocks are scheduled early; write  the project's insertion-delay script on
     corner pin, beyond a 4.0 ns insertion.                clocks get their own branch.                 the routed layout (clock tree stage)
R10  The cell limit of 74,000 lets a netlist      minor    None: the ceiling is twice the planned size  README target table (placed cells)
     twice the planned size pass.                          on purpose; size is held by LANES.
R11  Read address bits 7 and 8 sit on the write   minor    Pin table corrected; 2.6 mm budgeted; gap    placed timing of the offset-add path;
     edge, so every read address crosses a gap.            tracks kept for about 40 nets per macro.     floorplan check of gap blockages
R12  The SRAM pins' 0.04 ns transition limit is   minor    A buffer beside every address, select,       sign-off electrical check; own report of
     met by no buffer at ss.                               mask and data pin and a clock buffer 30 um   SRAM input transitions (clock tree stage
                                                           before every SRAM clock pin, an SDC limit    and clock check)
                                                           and a [[timing.macro_pin]] entry.
R13  3 mW per SRAM is added to the Liberty power. minor    None: adding to Liberty's figure is never    sign-off ir check
                                                           kinder than the requirement.
S1   One faded trace after a good shift of 1.75   serious  The state word keeps rem, the last good      run ``fades``
     samples lost the 1.75 from S for good.                shift minus 4o; a bad peak adds 4o + rem.
S2   A reset of one domain could make the other   serious  Gray pointers pass four flops, the other     run ``resets`` (reset phase swept against
     pop a stale word from an empty FIFO when the          domain's reset two; the receiving side       both clocks)
     reset was seen a cycle after the pointer.             clears and blocks on the synchronized
                                                           reset.
S3   A header in the register at the cycle of a   serious  A gate word is written at its fixed cycle    run ``headers`` (at least 4 headers meet
     gate word's write dropped the gate word               whenever the FIFO has room; the header       a gate word's write cycle)
     although the FIFO had room.                           waits for the next free cycle.
S4   A good peak on an end lane was refreshed     serious  End move: if o can move toward the peak,     run ``drift``
     with d = 0, leaving up to 0.5 sample in S             only o moves; the next trace interpolates
     for good.                                             and refreshes with the full shift.
==== ============================================ ======== ============================================ ==========================================

The ``speckle`` run checks every word exactly against the model, and in
addition counts the gates whose raw correlation peak is two or more lags
from the true shift. Of those, at most 1 in 20 may report half a sample or
more: the normalized score can still miss by up to about 3 samples at zero
shift on weak gates, which the model and the RTL agree on. That residue is a
limit of the estimator as specified, not of the fix.
With 12 lanes this rule depends on the stimulus seed: seed 1, which the bench
runs, gives 111 misled words with none at half a sample or more, but seed 5
gives 8 of 129 and seed 4 too few misled words to judge. The check is kept as
written and the seed dependence is listed as a weakness of the R1 test.

Release 1.1
-----------

The plan of release 1.1 (*Release 1.1: logarithm of the peak search*) was
reviewed in the same way by a reviewer who had no part in it and got the
requirements, the specifications and the plan. The review found E1 to E8.

==== ============================================ ======== ============================================ ==========================================
id   failing case                                 severity fix, or the reason for none                  covered by
==== ============================================ ======== ============================================ ==========================================
E1   The score edge (8 x 7 product, 17-bit sum,   serious  Kept as one edge. Its synthesis derates late synthesis report of ``make eco-synth``;
     19-bit score) adds up to about 12.4 ns at             paths by 20% in place of 10%, and the ECO    sign-off slack of the ECO layout (run r10)
     ss against 12.125 ns.                                 repairs on the routed layout; sign-off
                                                           measures the slack.
E2   The cost table left out the capture and      minor    Table corrected: about 28,000 um2 shared     the plan's *Structure and cost*; synthesis
     stage registers and the selection of the              against 45,000 um2 of logic for the          figures of both releases
     shared structure.                                     parallel one; the choice stands.
E3   The ECO adds about 580 registers: new clock  minor    The ECO stage joins them to the nearest      project clock check and scan shift on the
     sinks on a scheduled tree and flops outside           leaves with room, clusters the rest on new   ECO layout (run r10); sign-off clocks
     the scan chains.                                      leaf drivers, and restitches the chains      check
                                                           through the estimator to equal lengths.
E4   The interface row on the divider (the        minor    The plan gives the 1.1 rows for the divider  the plan's *Stages*
     divide takes 8) and the unit row of                   and the logarithm units.
     ``xcor_divider`` are stale in 1.1.
E5   "Flat to within 0.04%" is wrong: 0.162 of    minor    Corrected to 0.18%.                          the plan's *Why 12 bits are enough*
     1/64 is 0.18% of the squared correlation.
E6   The margin's upper end is 2,431, not 2,432.  minor    Corrected.                                   the plan's *Threshold*
E7   The smallest fall was quoted as 0.2, which   minor    The exact smallest fall, 0.175 (seed 5,      ``make eco-logarithm-check`` and its bad
     covers 0.15 to 0.25, against a swing of               trace 1, gate 736), is quoted and the        case
     0.162.                                                generator checks the swing against it.
E8   ``thr`` of 1 to 3 passed gates in 1.0 by     minor    None: the margin cannot exceed 0 by          the plan's *What the host sees*; run
     rounding, and passes none in 1.1.                     Cauchy-Schwarz; the plan says so.            ``config`` of the 1.1 bench
==== ============================================ ======== ============================================ ==========================================
