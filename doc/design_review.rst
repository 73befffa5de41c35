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

Release 1.2
-----------

The plan of release 1.2 (*Release 1.2: SRAM clock gating*) was reviewed in
the same way by a reviewer who had no part in it and got the requirements,
the specifications, the skew schedule and the plan, with the patched RTL and
the records of the ECO run. The review found G1 to G11. A row of severity
none records a case that was worked through and found to be handled.

==== ============================================ ======== ============================================ ==========================================
id   failing case                                 severity fix, or the reason for none                  covered by
==== ============================================ ======== ============================================ ==========================================
G1   A gated pin stays low after an access, and   serious  Fixed: each port's gate also opens in the    the closing-pulse check of ``make
     the macro's control logic keeps that port's           cycle after every access. The enable is      eco2-clock-rule`` and its bad case
     row open until its next pulse (in the kit's           ``~csb | select_q``, with ``select_q`` a     ``no_closing_pulse`` in ``make
     netlist ``wl_en`` is the clock's low phase            flop in ``xcor_sram`` on the port's gated    eco2-clock-rule-bad``. The open row itself
     and the chip select registered at the pin's           clock (``select0_q``, ``select1_q``). That   is argued from the kit's SRAM netlist,
     last rise). In the workload run 1,952 writes          closing pulse, with the chip select high,    since neither the SRAM's model nor its
     (960 write-backs in each gate-state bank,             registers the deselect and closes the row,   typical-only view shows it
     and 32 refresh writes of the last gates of            as every idle edge did in 1.1. The rule, its
     the reference banks, 127 to 767) go into the          checker, the skew schedule (select registers
     row that the read port still holds open               of the read clocks in REF and GS) and the
     without precharge. In 1.1 no write met an             power (0.62 mW more on the workload) change
     open read row.                                        with it.
G2   First cycles after ``rst_smp_n``: does a pin none     None: every chip select is held high through run ``resets`` under ``make
     pulse in reset, and is the first access               registers that the core reset clears         eco2-clock-rule`` (clock rule in every
     (sweep row 0 at E0+3, state read at E0+379,           (``timer`` 511, ``prefetch``, ``pre_valid``, cycle, in and after each reset, sample
     REF0 reads at E0+389 to E0+394) served?               ``write_active``, ``decide_valid``). A port  resets swept across the cycle, host resets
     ``rst_host_n`` alone.                                 selected in the cycle before the reset takes alone, first trace over old contents)
                                                           its closing pulse at the first edge in reset
                                                           and then stays low. The RTL gives the plan's
                                                           start-up edges. A host reset only loses
                                                           configuration words.
G3   Back-to-back reads of one bank, and a window none     None: the latch stays open while the enable  run ``workload`` under ``make
     that crosses a bank boundary (gate 128's              stays high, and at a boundary each bank's    eco2-clock-rule`` (every boundary of five
     window reads words 510 and 511 of REF0, then          gate takes its own enable in the same cycle. traces, 5,110 to 5,125 reads a REF bank,
     REF1).                                                The mux uses ``read_select``, the registered pulses equal to selecting cycles and
                                                           ``read_bank``.                               closing pulses); runs ``lanes``,
                                                                                                        ``drift``, ``gaps``
G4   A refresh write and a read of one bank in    none     None for the cycle itself: the two pins have runs of ``make eco2-clock-rule``; RTL
     the same cycle.                                       gates of their own and both pulse; the RTL   assertion in ``xcor_refstore``
                                                           assertion keeps the addresses apart. The row
                                                           held open after the read was G1 and is
                                                           closed by its fix.
G5   A macro whose pin does not pulse keeps       minor    No held word is used: a slot is written only argued from the RTL; the word checks of
     ``dout1``, where 1.1's model gave X after             on ``window_write``, the mux masks every     every run see a held word only where it
     every rise. Is a held word used at the                bank but the one read the cycle before, and  differs from the right one
     next-window or the gate-state register?               ``state_even`` and ``state_odd`` load only
                                                           on ``read_even_q`` and ``read_odd_q``. The
                                                           plan now says so. A load without that
                                                           condition no longer shows X in simulation
                                                           (the G1 fix restores it).
G6   Scan shift with random chip selects, and the minor    None for the design: a pin pulses where its  ``eco2-enable-paths`` in ``shift``; the
     first functional cycle after it.                      chip select is low and in the cycle after,   rule in shift is argued only (the scan
                                                           in every mode, and the enables meet 40 ns    shift simulation does not bind the
                                                           with 27.9 ns to spare. The specification's   checker, and no bench run shifts)
                                                           *Clocks and modes* still said the clock
                                                           gates are open in ``shift``; it now names
                                                           the core's gates.
G7   Setup of a REF read gate's enable at ss,     minor    None: 0.664 ns at REF2 through the inverter  ``make eco2-enable-paths``; sign-off setup
     checked at the gate's ``CLK``, a gate delay           and OR2, against 1.912 ns for the address    of the 1.2 layout (worst 0.472 ns,
     before the macro pin and 0.55 ns early.               and 1.813 ns for the read in the 1.2 clock   elsewhere)
                                                           check. The plan quoted 1.99 ns from the 1.0
                                                           layout and now quotes the 1.2 figures.
G8   Hold at ff on the enables and on the macro   none     None: enables keep at least 0.311 ns         ``make eco2-enable-paths``; sign-off hold
     pins whose branches were trimmed (REF0                (REF0 ``clk1``, from its select register     at ff (worst 0.051 ns, not at a macro)
                                                           through the OR2), select registers 0.564
                                                           ns, and an earlier write
     ``clk0`` lost a pad and arrives 0.29 ns               clock only eases hold at its pins.
     earlier at ss).
G9   Gated branches against the 0.15 ns           none     None: REF within 0.054 ns at ss and ff, GS   ``make eco2-clock-check``; write clocks by
     tolerance; write clocks against the flops             within 0.095 and 0.092 ns. Write clocks      ``make eco2-arrivals`` and sign-off setup
     and the 4.0 ns insertion limit.                       arrive at 3.631 to 3.810 ns at ss            and hold only
                                                           (flop mean 3.745 ns). They have no tolerance
                                                           of their own. The plan now says that they
                                                           are held only by the insertion limit and
                                                           sign-off's setup and hold. The select
                                                           registers of the read clocks are held to
                                                           their group's offset.
G10  Enable glitches, the latch before the first  none     None: a glitch while ``CLK`` is low stays in sign-off pulse width and electrical
     reset, X in simulation, minimum pulse width           the latch. Before the first reset accesses   checks; gate-level runs from random and
     and clock slew at the pins.                           are random and contents are undefined, as in all-ones starts; ``make eco2-xstate``
                                                           1.1. A select register is unknown until the
                                                           first edge, so a pin can pulse once there
                                                           with its chip select high, which the
                                                           specification states as the rule's one
                                                           exception. Pin slew is 0.142 to 0.177 ns
                                                           against 0.5 ns; sign-off's pulse width
                                                           check passes.
G11  Sign-off's own bench leaves the checker out, minor    None for the bench, which must not reach     ``make eco2-clock-rule``, ``make
     so a gate held open passes sign-off. The              inside the design: make signoff runs the     eco2-clock-rule-netlist`` and their bad
     first 1.2 sign-off on disk ran before the             rule on the RTL and on the routed netlist,   cases; not in sign-off's own runs
     frozen table was written and failed it.               each with its bad case, and the release run
                                                           is the record (run r14). The plan states
                                                           where the rule is checked.
==== ============================================ ======== ============================================ ==========================================

G1 rests on the kit's transistor netlist of the macro, which no simulation of
the project covers. Each port registers its chip select at the rise of its own
clock pin and enables its word line for the whole low phase that follows, so a
port that sees no rise after an access keeps the last row open. The write-back
of gate ``g`` then lands in the row of the gate-state read of gate ``g+4``
whenever ``g mod 8`` is below 4, and the refresh of the last gate of a
reference bank lands in the row of that bank's last window read. The closing
pulse registers the deselect in the cycle after every access, so no port
stops with a row open. The testbench checks the closing pulse, and the open
row itself stays argued from the netlist.
