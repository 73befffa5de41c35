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

Release 1.3
-----------

The plan of release 1.3 (*Release 1.3: test closure*) was reviewed in the same
way by a reviewer who had no part in it and got the requirements, the
specification, the skew schedule and the plan, with the patches and the
records of the development runs of the ECO (run r15). The reviewer worked
through the first cycles after each reset from a random start, a reset in each
cycle of the word transfer, capture with a reset pin asserted and the first
capture after shift, a chain link from a select register into another offset
group at ff, the gates in the last shift cycle and the first cycle after it,
and the REF enable path at ss with the test enable. The review found T1 to
T14; none is serious.

==== ============================================ ======== ============================================ ==========================================
id   failing case                                 severity fix, or the reason for none                  covered by
==== ============================================ ======== ============================================ ==========================================
T1   Setup of a REF read gate's enable at ss      minor    Fixed: the layout forms the enable as a      ``make eco3-enable-paths`` (REF ``clk1``
     after the swap. The GATE setup of                     NAND3 of the chip select, the select         GATE at ss in all three modes, 1.106 ns,
     ``sdlclkp_4`` is 0.43 to 0.49 ns against              register's inverted output (the register is  against 0.664 ns in 1.2); sign-off setup
     0.27 to 0.31 ns for ``dlclkp_4``, and a               an ``sdfxbp_1``) and ``rst_n``, so the fall  of ``xcor_eco3``
     falling enable takes about 1.1 ns through             passes one NMOS stack and no inverter. The
     ``or3b_2`` against 0.69 ns through                    plan gives the figures. The reset term is
     ``or2_2``. In run r15 the worst ss ``func``           far from critical: its release crosses 15
     setup fell to -0.314 ns after the swap,               buffers of the reset tree to REF0, the
     before repair. Repair sized the REF2 OR up            farthest gate, and keeps 4.26 ns at ss.
     to ``or3b_4``. The routed path keeps 0.432
     ns on the clock check's wires and 0.195 ns
     on the ECO's own, 0.23 ns less than in 1.2
     on each (0.664 and 0.422 ns), and is now the
     worst setup path of the block. The plan
     calls the OR3B a little slower and gives no
     figure.
T2   First cycles after ``rst_smp_n`` from a      none     None: every pin pulses at every edge up to   ``make eco3-clock-rule`` (2,536 reset
     random start, alone and together with                 E0+1, the last edge with the core in reset,  cycles, 2,536 pulses in the resets run)
     ``rst_host_n``: every pin in reset, the               and meets a chip select held high by cleared and ``eco3-no-reset-pulse``; ``make
     select registers, and the first access (GS            registers. Every select register loads 0 and eco3-reset-seeds`` (seeds 1 to 50 pass);
     ``clk0`` sweep, row 0 at E0+3).                       every row closes. No pin pulses at E0+2, and ``make eco3-xstate``
                                                           the sweep pulses GS ``clk0`` from E0+3. A
                                                           pin released with ``clk_smp`` stopped still
                                                           leaves E0 and E0+1 in reset. ``rst_host_n``
                                                           reaches no SRAM gate.
T3   The plan says the three other latency        minor    The argument is corrected. Those two         ``make eco3-reset-seeds`` and
     assertions of the estimator look back no              assertions are safe because their            ``eco3-reset-seeds-bad`` (seed 1 fails 1.2
     more than three edges, and that both word             antecedents are valid bits that the reset    at ``xcor_estimator.sv`` line 385)
     assertions of ``xcor`` require ``ready``.             clears and that rise only after a real
     ``term_valid |-> $past(sum_valid, 9)`` looks          ``sum_valid``, so a history from before the
     back nine edges, and ``word_valid |->                 reset is never read. The changed assertion
     $past(..., 19)`` has no ``ready`` term.               itself is right.
T4   The rule of 1.3 rests on a reset after       minor    The integration notes (Resets, Scan test)    run ``scan`` (resets in test mode,
     power-up and after scan test, but neither             require both reset pins low after power-up   ``test_mode`` falls in reset, two checked
     the interface specification nor the                   and at the end of every scan session, with   traces) in ``make eco3-clock-rule`` and
     integration notes requires either. The                ``test_mode`` falling while they are low and ``eco3-clock-rule-netlist``; integration
     interface asks for 100 ns of reset with the           the release at least 100 ns later, as in the notes
     clocks running, not for a reset from                  bench's scan run. The specification's
     power-up. A chip that leaves test mode                power-up sentence names the two synchronizer
     without a reset starts operation with rows            edges after the release, which pulse every
     that the last shift or capture edge opened,           pin even with ``clk_smp`` stopped during the
     the G1 case.                                          reset.
T5   ``rst_smp_n`` asserted in the low phase of   minor    Closed in release 1.6: B1's enable has no    argued only; no simulation models the
     ``clk_smp`` within a gate's setup time                untimed reset term, so no idle gate sees its gate's setup window or the macro's pulse
     before a rising edge. The plan says a reset           enable move at a reset's assertion; P2 gives width, and the assertion through the
     cuts no pulse short, which holds only for an          the one case left. Before: The specification synchronizer's clear is not timed; in 1.6
     assertion in the high phase. The ``~rst_n``           states the case. The short pulse meets       sign-off setup and hold of the gates on
     term rises, untimed, at the GATE of every             ``csb`` high at an idle port, and the next   the new term, ``make
     idle gate, so a gate can give a late, narrow          edges in reset (at least nine at the minimum grade90b1-enable-paths``
     pulse below the macro's 0.978 ns minimum              length) register the deselect cleanly, so no
     width. In 1.2 an idle gate stayed shut in             row stays open. The SRAM contents at a reset
     reset.                                                are not used: the sweep rewrites every state
                                                           word, and the first trace after a reset has
                                                           no reference.
T6   A reset in each cycle of a gate word's       none     None: 1.3 changes no register or path of the run ``resets`` (sample resets at 8 phases
     transfer, from the estimator's result                 transfer and adds SRAM pulses in reset only. after a word's write, which meet every
     through the strain FIFO write at t0+24 to             A write-back (t0+22) or refresh write (t0+23 cycle of the 3 gates in flight; host
     the host side, from a random start.                   to t0+26) cut by the reset leaves nothing    resets swept over 116 ns) in ``make
                                                           that is used, since the sweep rewrites the   eco3-reset-seeds``, seeds 1 to 50
                                                           state and the first trace has no reference.
                                                           The new assertion is disabled in reset and
                                                           reads no history from before the release.
T7   Capture with ``rst_smp_n`` or ``rst_host_n`` none     None: each pin is an input 0 to 10 ns after  sign-off ``capture`` mode of
     low (``test_mode`` 1, pins around the                 the mean arrival of both clocks, so recovery ``xcor_eco3``; run r15: capture hold WNS
     synchronizers), and the first capture after           and removal at every cleared flop, setup and 0.318 ns at ss and 0.048 ns at ff after
     shift.                                                hold at the other domain's synchronizer and  the two ``dlygate4sd3_1``
                                                           at every SRAM gate's GATE are timed. A pin
                                                           that changes after an edge reaches each gate
                                                           while its latch is closed. The removal miss
                                                           at ``u_host_reset`` is padded. With
                                                           ``rst_smp_n`` low every SRAM pin pulses and
                                                           every select register captures 0, a known
                                                           value.
T8   ``scan_en`` is a case-analysis constant in   minor    The integration notes tell the tester to     none; listed as open
     ``shift`` (1) and ``capture`` (0), so its             change ``scan_en`` only between pulses and
     fall before the first capture edge and its            at least one tester period before the next
     rise after the last are timed in no mode, at          pulse. No check of the project measures the
     5,693 scan flops and 76 clock gates, the 16           ``scan_en`` tree against that window; the
     SRAM gates among them. A fall inside an SRAM          README lists it as open.
     gate's setup window before the capture edge
     gives a narrow macro clock and an unknown
     select register.
T9   First capture edge after shift on a macro    minor    Harmless in test, where the contents are     run ``scan`` in ``make
     whose read port opened row r at the last              undefined, and kept out of operation by the  eco3-clock-rule-netlist`` (14 first cycles
     shift edge, whose shifted ``select1_q`` is            reset of T4. The exception is worded as the  after shift, 7 pulses); the open row is
     0, and whose ``csb0`` is low with ``addr0``           capture or operating cycles after shift up   argued from the macro netlist, as in G1
     = r: port 0 writes into the row that port 1           to each port's first pulse, and the plan
     holds open (the G1 case), and the row stays           says that only the routed netlist's scan run
     open until port 1 pulses. The specification           reaches it.
     still says a pin pulses in every cycle after
     a selecting one and in no other cycle in
     capture, with ``shift`` as the one
     exception. The RTL has no chains, so its
     scan run shows no such cycle (16 first
     cycles after shift, 0 pulses).
T10  The plan says the macros' outputs are not    minor    The integration notes say that patterns must integration notes, Scan test
     observed by the chains. In capture the                treat every macro output as unknown in
     next-window slots load ``dout1`` through the          capture, and that shift and capture cycles
     bank mux on ``window_write``, and                     write the macros.
     ``state_even`` and ``state_odd`` load on
     ``read_even_q`` and ``read_odd_q``, so a
     capture can put read data of a macro that
     shift has written at random into scan flops.
T11  Chain links out of the eight select          minor    Hold buffers stand: a latch would load the   run r15: 12 hold cells, these links at
     registers of the read clocks (0.55 and 0.45           gated macro clock net, and the buffered link 0.166 to 0.280 ns of hold at ff and 0.72
     ns early at ss, about 0.25 ns at ff) into             is an ordinary path in all three modes. The  to 1.24 ns at ss (open extractor);
     flops on the mean clock or on a write clock,          period argument is dropped, hold is stated   sign-off hold in all three modes; ``make
     for example REF0 ``select1_q`` to                     at both corners, and the skew schedule's     eco3-clock-check``
     ``u_fir.history[6][8]`` and REF5                      rule on scan across groups names the
     ``select1_q`` to GS_ODD ``select0_q``. The            buffered links of REF and GS.
     plan rejects a lockup latch by the 40 ns
     shift period, which a hold check does not
     depend on, names ff only, and leaves the
     skew schedule saying that no chain crosses
     offset groups.
T12  ``rst_smp_n`` held low with ``clk_smp``      minor    Closed in release 1.6: a held reset gives    ``make grade90b1-held-reset-netlist`` and
     running for longer than a start-up, for               each pin at most one pulse, and the macros'  ``grade90b1-held-reset-power``; before 1.6
     example while the interrogator idles. Every           clock power in a 10,000-cycle held reset     the plan's power estimate; not measured by
     SRAM pin then pulses at every edge: about 35          falls from 39.77 mW (B0) to 0.00 mW (B1) at  sign-off, whose workload has one short
     mW of macro internal power on the typical             tt, estimates on the typical view. Before:   reset
     view, the level of 1.1 and ten times the              The integration notes give the figure and
     3.66 mW of the workload. The plan counts no           advise stopping ``clk_smp`` in a long reset,
     power in reset because a reset lasts a few            which costs nothing because E0 and E0+1
     edges, which the interface does not limit.            still pulse every pin. A reset term that
                                                           pulses only at the last edges in reset, from
                                                           the synchronizer's two stages, would need
                                                           its own rule in test mode and is not taken;
                                                           the README lists the cost.
T13  The expected size gives up to 16 slew        minor    The plan derives the slew buffers (one to    ``changed_cells.txt`` of ``make
     buffers and an ``or3b_2`` for each OR2. Run           three on each long link and branch, up to    eco3-layout``; ``make eco3-frozen-check``
     r15 added 53 slew buffers, on the select              64) and the goals from them, says that
     registers' chain links and on the new reset           repair may resize the changed cells, and the
     and scan enable branches, and repair resized          record compares the result with them. The
     the ORs (``or3b_4`` at REF2, ``or3b_1`` at            gate count is corrected.
     REF0). The plan also counts 68 integrated
     clock gates, where the 1.3 netlist has 76
     (60 in the core and 16 at the SRAMs).
T14  The integration notes, Scan test, still give minor    The chain table is updated from the chain    ``make eco3-check-floorplan``, ``make
     5,097 scan flops and chains of 704 and 705            list of the 1.3 layout, and the hand-off     eco3-scan-shift``
     flops. In 1.3 the block has 5,693 scan                ``scan_chains.txt`` of 1.3 is named.
     flops, chains 0 to 6 hold 787 to 793 and
     chain 7 holds 165, so a shift takes 793
     cycles.
==== ============================================ ======== ============================================ ==========================================

Release 1.4
-----------

The plan of the 90 MHz grade (*Release 1.4: 90 MHz speed grade*) was reviewed
by a reviewer who had no part in it and got the requirements, the
specification, the skew schedule and the plan, with the RTL patch, the flow
settings and the layouts of the development trials (run r17). The reviewer
worked through the REF address path at ss with the new offset, the
half-cycle read through the bank mux in 5.556 ns, each new stage against the
word order and the latency with resets of either domain and from random
starts, hold at ff on the scheduled groups and on chain links out of them,
the strain FIFO at the faster write rate, and the drop at the higher current.
The review found V1 to V7; V1 and V2 are serious.

==== ============================================ ======== ============================================ ==========================================
id   failing case                                 severity fix, or the reason for none                  covered by
==== ============================================ ======== ============================================ ==========================================
V1   The plan's new form of the estimator's       serious  Fixed: the check keeps the backward form     ``make grade90-signoff-function`` (bench
     latency check, ``sum_valid |-> ##12                   and asks for ``rst_n`` high at every edge    and coverage build in sign-off's
     term_valid``, is not built by the                     of its 12-edge history (twelve ``$past``     simulator); ``make grade90-reset-seeds``
     simulator of sign-off's bench ("Implication           terms), which both simulators take. A        (seeds 1 to 50)
     with sequence expression" unsupported), so            minimum length reset inside the history
     the bench, coverage and design checks of              then disables it.
     the grade fail to build.
V2   At 180 MS/s the samples are 0.556 m apart,   serious  No change to the design: the grade's         integration notes, *90 MHz grade*;
     so the 12,288 reference samples cover                 requirement gives 0.556 m per sample and     README
     6.83 km. A 7.5 km fiber needs 13,500                  6.8 km, and the six banks are full. The plan
     samples; the last 0.67 km (about 76 gates)            and the integration notes give the reach,
     is never correlated, a gate spans 8.89 m,             the gate length, the search range and the
     and strain reported with the 80 MHz scale             strain scale the host must set; the README
     is 12.5% high.                                        lists the reach against 7.5 km.
V3   The 90 mW goal scales the 24 mW that         minor    None: 90 mW is the goal that the grade's     sign-off ``power_mw`` of ``xcor_90``
     sign-off adds for the eight macros, which             requirement sets. The record gives the
     does not grow with the clock. Scaling only            measured power against both figures.
     the rest gives 87.0 mW.
V4   The plan's clock tree aims fail on its own   minor    Fixed: the plan gives the branches one stage ``make grade90-clock-check``; run r17
     layout. The branches reached 0.523 ns                 upstream with ``clkbuf_16`` repeaters, which
     against a 0.50 ns split, REF5 lies 0.121 ns           trial F used, aims at the specification's
     late at ss after the trim stage measured              0.15 ns for the offsets, and states the trim
     it 0.103 ns early, and the largest                    stage's disagreement with the clock check's
     insertion is a refresh-buffer flop.                   extraction as a weakness.
V5   The plan says the offset add kept more than  minor    Fixed: the plan gives 1.707 ns at REF0       ``make grade90-enable-paths``, ``make
     2 ns in every build. REF0 ``addr1[4]``                ``addr1[4]``, its start at the read gate     grade90-clock-check``, sign-off slack
     keeps 1.707 ns, its worst path starts at              register, 1.823 ns at the enable and the
     ``u_gatectl.read_gate[0]``, and the enable            OR3 of synthesis.
     is an OR3, not the NAND3 of 1.3.
V6   Words come every 88.8 ns, against 99.9 ns    minor    Fixed: the plan and the integration notes    the drain run of the grade's checks
     at 80 MHz. A host ready in one ``clk_host``           ask the host to take a word at least once in
     cycle of five loses about 86 gate words a             every four ``clk_host`` cycles on average.
     trace, where 1.3 lost about one.
V7   Text: a refresh buffer of "five gates"       minor    Fixed: four gates; the edges of the terms,   document review
     (the RTL has four), the result "12 edges"             result and write; 210 registers; the
     from the sums (the terms are at 12, the               specification and the interface
     result at 15), about 190 new registers (the           specification give the grade's latency; the
     netlist has 210), the interface and                   record and the schedule file are written
     specification figures that still say 24               before the plan cites them.
     edges, and citations of files not yet
     written.
==== ============================================ ======== ============================================ ==========================================

Release 1.5
-----------

The plan of revision B0 (*Release 1.5: revision B0 of the 90 MHz grade*) was
reviewed by a reviewer who had no part in it and got the requirements, the
specification, the grade's plan and B0's plan, with the settings, scripts
and constraints of B0 and the layout of trial D of run r19. The reviewer
worked through a change of 1.3's size in the estimator and one of 1.2's size
in the reference store from the spares within reach, ``scan_en`` at ss and
ff through every branch with the clock gates' test enables, spare flops on
chains that cross offset groups against the hold budget, the spares against
the grid and the drop, and the repair setting on a long met4 net into an SRAM
pin buffer. The review found B1 to B13; none is serious.

==== ============================================ ======== ============================================ ==========================================
id   failing case                                 severity fix, or the reason for none                  covered by
==== ============================================ ======== ============================================ ==========================================
B1   A change of 1.3's mix (16 three-input        moderate Partly fixed: each cluster holds 4 buffers   the spare check's table of spares within
     gates, 56 buffers, 11 hold and delay                  instead of 3. The plan gives the spares      reach of each unit (``make
     cells, 16 flops and 16 gates swapped)                 within reach of every unit, more than 83     grade90b0-spare-check``, run r19)
     confined to one unit finds all its kinds              cells everywhere, and states that 1.3's mix
     only in the estimator, the correlator and             fits only the three large units, since its
     the reference store. The estimator has 58             buffers lay along die-wide nets. Listed in
     buffers within reach for 56; the lanes,               the README.
     FIR, input, gate control, gate state, host
     and configuration have fewer.
B2   A change of 1.2's kind at each SRAM clock    minor    None needed: the plan states it, and that    ``make grade90b0-spare-check``, ``make
     gate finds a flop on the gated net, a                 the spares hold no clock buffer, so a        grade90b0-clock-check``
     clock gate, an inverter and a two-input               changed SRAM branch can be buffered only at
     gate within 35 um, but once per pin, and              its ends.
     no spare can rebalance an SRAM branch.
B3   ``scan_en`` reaches 6,095 scan enables, 76   none     None: every end is timed (worst setup        ``make grade90b0-scan-enable-paths``
     clock gate test enables and 8 chain ends;             +10.138 ns at ss, hold +0.477 ns at ff in
     the 42 spare clock gates have their test              trial D), the early REF gates keep at least
     enable tied and are not reached.                      +1.66 ns of hold.
B4   The budget counts from the mean arrival at   minor    Fixed: the plan and the integration notes    integration notes, *Revision B0*; sign-off
     the registers, so at the clock pins the               give the window at the pins and the port     ``clocks`` (port skew)
     window is 3.61 to 10.51 ns, not 0 to 10;              skew; the notes replace the 1.4 rule for
     the integration notes kept the 1.4 rule;              B0.
     sign-off's port skew rises to 0.659 ns
     (1.4: 0.387) of its 1.2 ns.
B5   Sign-off's exceptions check passes only      minor    Fixed: the plan states the order, and        ``make grade90b0-constraints-check``;
     while the ``scan_en`` block stands ahead              ``scripts/scan_enable_constraints.sh``       sign-off ``exceptions`` and
     of the ``scan_in`` false path, and its                writes it there; the reset pins' crossing    ``crossings`` of ``xcor_90_b0``
     crossings check needs the reset pins'                 entry names ``shift``.
     entry in ``shift``.
B6   The 18 spare flops of the REF read pins      minor    Fixed in the plan, which states it; the      ``make grade90b0-clock-check`` (offsets
     are scheduled 0.60 ns early though no                 hold cells stay under 1% of the cell area.   and hold buffers); sign-off hold
     path needs it, and the chains leave the
     early group 10 times (1.4: 6), with 15
     hold cells; all hold cells take 0.364%
     (1.4: 0.290%).
B7   The spares sit on rows between taps like     minor    None needed: the plan states the channel     sign-off ``placement``, ``grid``, ``ir``
     other cells; the drop rises from 0.329% to            occupancy and the power of the spare
     0.334%; the write-pin clusters raise the              flops.
     occupancy of the channels beside the
     macros from 3.0% to 4.5%.
B8   The LEF cause does not explain trial J's     moderate Fixed: B0's routed ECO stage fails on any    ``make grade90b0-routed-clean-bad``;
     ``buf_4`` net, which the router read over             antenna violation or routing marker that     sign-off ``antenna``
     its own limit and could not mend (met4 is             its check, now the same as sign-off's,
     the top signal layer), and the flow did               finds; the plan corrects the factors.
     not stop on it. The plan's factors of the
     two nets were 14.7 and 2.76, not 10.4 to
     14.7.
B9   At SRAM met4 pins sign-off judges a stub     minor    None: the worst stub stands at 9.8% of the   sign-off ``antenna``
     beyond the pin against the ratio for no               rule; the plan states the difference and
     diffusion (400), which the router does not            that only a stub ten times longer would
     see.                                                  fail. Listed in the README.
B10  The spares held no diode, and a change in    moderate Fixed: each cluster holds two ``diode_2``,   ``make grade90b0-spare-check``
     metal can neither add one nor jumper met4,            tied low, 84 in all.
     while B0 leaves its worst nets at about
     90% of the antenna rule.
B11  The equivalence script's change for the      minor    Fixed: the change is committed in            ``make grade90b0-equivalence``; ``make
     spare clock gates was not committed; the              ``tools/``; the four-state check runs on     grade90b0-scan-shift``
     four-state check runs on the RTL only; the            the RTL that B0 shares, sign-off's gate
     chains are 847 and 169 flops long.                    level bench covers the netlist, and the
                                                           integration notes give B0's chain lengths.
B12  B0 keeps REF at 0.60 ns where the rule       minor    Fixed: the written schedule states the kept  ``make grade90b0-schedule-docs``, ``make
     gives 0.45 ns, and the written schedule               offset in its header; both slacks stay       grade90b0-clock-check``
     did not say so.                                       positive (1.18 and 0.95 ns at placement).
B13  The comments of ``flow/eco.tcl`` and of      minor    None: they build releases 1.0 to 1.4, which  document review
     the grade's settings still give the old               stay as they are; B0's plan and settings
     cause, 8.25 times less met4.                          give the cause.
==== ============================================ ======== ============================================ ==========================================

Release 1.6
-----------

The plan of revision B1 (*Release 1.6: revision B1 of the 90 MHz grade*) was
reviewed by a reviewer who had no part in it and got the requirements, the
specification, the integration notes, the interface specification, the plans
of B0 and B1, the RTL patch, the metal ECO script with its edits and log, and
the spare check. The reviewer worked through a reset asserted in each phase of
``clk_smp`` with an access in the cycle before, a reset held for 10,000
cycles, power-up into reset from X and from a random state with ``clk_smp``
running and stopped, scan shift followed by capture and a reset, each reset
alone and both together at the minimum length, and the spares against their
reach, hold at ff and the antenna rule. The figures below come from the layout
that ``make grade90b1-eco`` leaves, timed again with the slow extraction rules
at ss and the fast ones at ff as sign-off extracts them, and from a short
simulation of the reset synchronizer with one bank. The review found P1 to P8
and confirmed the cases of P9 to P13; P1 is serious.

==== ============================================ ======== ============================================ ==========================================
id   failing case                                 severity fix, or the reason for none                  covered by
==== ============================================ ======== ============================================ ==========================================
P1   The ECO breaks the transition limit of 0.5   serious  Fixed: each site takes its flop, NOR2 and a  ``make grade90b1-eco`` and
     ns that all three SDCs set, on 11 of its 38           ``buf_4`` from one cluster, the flop's D     ``grade90b1-eco-clean-bad``; sign-off
     nets: 36 pins at ss and 9 at ff, and                  from the nearest branch of the reset tree,   ``electrical`` of
     ``spare_host_1_nor2_1_1`` drives 0.07 pF              and the buffer drives the long wire to the   ``signoff/xcor_90_b1.toml``
     against its Liberty limit of 0.05 pF, so              enables. The ECO stage extracts each corner
     sign-off's electrical check fails. A                  with its own rules and fails on any slew or
     ``nor2_1`` drives each release net 54 to 255          capacitance violation, with a bad case; none
     um to two or three OR3 inputs (1.93 ns at             is left. The plan gives the sites, the 41
     the GS ``clk1`` gates, 1.17 ns at GS even             nets, the goal and the timing.
     ``clk0``), an ``sdfxtp_1`` drives up to 501
     um of chain link and NOR2 input (1.21 ns at
     ``spare_config_0_sdfxtp_1_0/Q``), and the D
     wire of ``spare_lanes_0_sdfxtp_1_0`` takes
     B0's reset branch ``net12313`` to 0.52 ns.
     B0's final layout, timed in the same way,
     has no violator. The plan adds no buffer and
     gives no slew, and the ECO stage reports
     none.
P2   ``rst_smp_n`` asserted again in the cycle    minor    Stated: the plan, the specification (SRAM    argued only; no simulation models the
     after the core leaves reset, between E0+1             clock pins) and the comment in ``xcor_sram`` gate's setup window or the macro's pulse
     and E0+2. There ``reset_q`` is still 0 and            give the case beside the one of T5. No       width
     ``release_edge`` 1 at all 16 gates, so the            minimum high time is added to the interface;
     assertion lowers the enable of every idle             the pulse at E0+2 of the next release closes
     gate untimed, and inside the setup window             every row.
     before E0+2 every SRAM pin can give a narrow
     pulse. In the short simulation the enable of
     an idle bank fell 4.111 ns and 1.111 ns
     before E0+2 for assertions 7 ns and 10 ns
     after E0+1. The plan and the RTL comment say
     that no idle gate sees its enable move, and
     the interface specification sets no minimum
     high time. B0 was exposed at every
     assertion, and its rising ``~rst_n`` covered
     an access that starts in the cycle of the
     reset only where it reached the OR3 before
     the cleared chip select.
P3   The plan says that in capture a pin pulses   minor    Fixed: the plan and the specification give   ``make grade90b1-clock-rule-netlist``
     at the second capture edge after the tester           the first capture edge, and the value that   (scan run on the routed netlist); ``make
     raises ``rst_smp_n``. Its own rule                    ``reset_q`` holds in the first capture cycle grade90b1-clock-rule``
     (``rst_n`` 1 before the edge and 0 before             after shift, where RTL and layout differ.
     the one before) gives the first, and so did
     the short simulation with the pin raised 5
     ns after an edge. The rule also misses the
     first capture edge after shift in the
     layout. There the ``reset_q`` flops are on
     the chains, so every gate whose flop shifted
     a 0 pulses at that edge with the pin held
     high throughout. The RTL, whose ``reset_q``
     is no scan flop, never does (its scan run
     has 16 first cycles after shift with 0
     pulses), and the checker allows it by
     judging that edge on the chip select alone.
P4   The ECO stage extracts with the slow rules   minor    Fixed: the stage extracts each corner with   ``make grade90b1-eco``, ``make
     only, so its 0.703 ns of hold at ff is on             its own rules and reports the new D          grade90b1-enable-paths``; sign-off hold of
     max wires, where sign-off times ff on min             endpoints too. On the rebuilt sites the      ``signoff/xcor_90_b1.toml``
     wires, and it reports only paths through the          worst hold at ff is 0.375 ns at the D of the
     OR3 inputs, not the seven new D endpoints of          lanes cluster 0 flop and 0.581 ns from a
     the taken flops. On min wires the worst is            taken flop, both positive.
     0.620 ns at ``spare_lanes_0_sdfxtp_1_0/D``
     (from ``u_smp_reset.stage_q[1]``) and 0.637
     ns through
     ``spare_sram_gates_7_nor2_1_1/B``. The
     plan's statement that the stage times on
     wires extracted with sign-off's rules holds
     at ss only.
P5   After detailed routing ``release_edge_0``    minor    Stated: the rebuilt sites changed these      ``make grade90b1-eco``; sign-off
     stands at 93% of the met1 side-area ratio             nets. ``check_antennas -verbose`` on the 41  ``antenna`` of ``signoff/xcor_90_b1.toml``
     (372 of 400, at the OR3 input of GS even              nets gives 94.4% (``_1227_``, met3) and
     ``clk0``), above the 90% at which the                 91.4% (``net12329``, met3) at worst, above
     stage's repair (margin 10) aims and above             the repair's aim of 90% and below the rule;
     B0's worst of about 90%. The next are                 no violation is left, and each cluster's two
     ``net12313`` at 72% on met3 and the chain             spare diodes stay free for a later fix.
     link of ``spare_fir_0_sdfxtp_1_1`` at 66% on
     met4. The plan says only that no violation
     is left.
P6   Three taken flops lie 417, 501 and 451 um    minor    Stated in the plan: the wires cross the core ``make grade90b1-spare-check`` (kinds
     from their NOR2 and 225, 353 and 151 um from          beyond the 200 um reach, each driven by B0's taken and left); the reach itself argued
     the nearest cell of their site, and three             inverter or a cluster ``buf_4``; site 1      only
     NOR2 cells lie 209, 304 and 402 um from               takes the host cluster 1 flop beside its
     their inverter, where B0 sized the clusters           NOR2; the fir cluster gives both plain
     for a reach of 200 um. The plan does not say          flops, and the next free-clock plain flops
     so or give the cost (P1). At site 1                   for the west REF gates lie 593 to 639 um
     ``spare_host_1_sdfxtp_1_1``, a ``clk_smp``            away.
     flop on chain 6, lies 12 um from the NOR2
     and 221 um from the inverter, against 417
     and 225 um for the flop taken. B1 also takes
     both ``sdfxtp_1`` of ``fir_0``, the nearest
     free-clock flops (423 to 555 um) to six of
     the eight west REF gates, and the next lie
     593 to 639 um from them.
P7   Counts and figures of the plan. The change   minor    Fixed: the counts follow the rebuilt sites   sign-off ``nets_rerouted`` of
     touches 10 tie nets, not 11, since ``fir_0``          (6 tie nets, 41 nets); the B0 shift figure   ``signoff/xcor_90_b1.toml``; document
     gives the flops of sites 3 and 5 from one             is the stage's own run on B0 with no site,   review
     tie net, so its list adds up to 39 where the          2.864 ns; the text names lanes cluster 3,
     log and the goal have 38. B0's ECO stage              whose second NOR2 and buffer kept a
     gives 2.872 ns for the shift path, not 2.864          neighbour net in place.
     ns. The text names the lanes clusters 0 and
     2 where the sites take spares of clusters 3
     and 0.
P8   The specification (SRAM clock pins) still    minor    Fixed: the specification (SRAM clock pins)   document review
     gives the rule of 1.3, a pulse at every edge          gives B1's rule, E0+2 and the cases of P2
     in reset and the two edges after the                  and P3, and the integration notes (Resets)
     release, and the integration notes (Resets)           give the pulses in a held reset and its
     still ask you to stop ``clk_smp`` in a long           clock power in place of the advice to stop
     reset because E0 and E0+1 pulse every pin,            ``clk_smp``.
     which B1 no longer does. The plan cites the
     rule as the specification's from release 1.6
     on but names no change to either document.
P9   The first edge after the core leaves reset   none     None: the plan is right.                     ``make grade90b1-clock-rule`` (every
     and the sweep's first write. The timer                                                             release edge pulses at a high chip
     resets to 511 and wraps to 0 at E0+2, so                                                           select); ``make grade90b1-reset-seeds``
     ``sweep`` (count below 384) lowers both GS
     ``csb0`` for E0+3. Every other chip select
     comes from a register that the core reset
     clears (``decide_valid``, ``prefetch``, the
     pipeline valid bits behind ``trace_pair``,
     ``write_active``) or from the timer at 511
     (``prefetch_state`` at count 376), so every
     select, REF reads and writes included, is
     high at E0+2.
P10  A reset asserted at 12 phases from 0.5 to    none     None: in the short simulation each pin       ``make grade90b1-held-reset``,
     11.06 ns after an edge that selected both             pulsed once to close the access, never again ``grade90b1-held-reset-netlist`` and
     ports of a bank, a reset held for 10,000              in the reset, and once at E0+2, also after   ``grade90b1-held-reset-power``;
     cycles, and each reset alone and both                 10,000 cycles in reset. ``rst_host_n``       ``make grade90b1-reset-seeds``
     together at the minimum length of 9 cycles.           reaches no SRAM gate.
P11  Power-up into reset from X and from a random none     None: ``release_edge`` is 0 whatever         ``make grade90b1-xstate``;
     state, with ``clk_smp`` running and stopped.          ``reset_q`` holds while ``rst_n`` is 0, so a ``make grade90b1-reset-seeds``; the resets
     The asynchronous assertion may also leave             metastable ``reset_q`` reaches no gate. A    with ``clk_smp`` stopped in
     ``reset_q`` metastable, since it samples              pin pulses at the first edge where its       ``make grade90b1-clock-rule``
     ``rst_n`` as data.                                    select register holds 1 (with ``clk_smp``
                                                           stopped, at E0) and every pin at E0+2.
P12  Scan shift, then capture, then the reset     none     None: ``test_mode`` falls while both pins    ``make grade90b1-clock-rule`` and
     that ends the session, and the argument that          are low, so ``rst_n`` stays 0, and E0+2      ``grade90b1-clock-rule-netlist`` (scan
     no register may learn of the release before           closes every row that shift or capture       run); sign-off ``crossings`` of
     E0+2.                                                 opened. Sign-off's synchronizer scheme lets  ``signoff/xcor_90_b1.toml``
                                                           every stage but the last feed only the next
                                                           flop, and the pin is asynchronous, so the
                                                           argument holds.
P13  The other figures of the change: the         none     None: each agrees with the ECO log and the   ``make grade90b1-eco``;
     distances of the site table, 44 pin changes,          layout.                                      ``make grade90b1-spare-check``;
     0 changed cells, 3.057 ns of setup at ss in                                                        ``make grade90b1-layout-checks``
     ``func`` from ``u_smp_reset.stage_q[1]``
     through the NOR2 of GS odd ``clk1``, 19.404
     ns in ``capture``, and 1.872 ns in
     ``shift``, where the worst path of the mode
     is ``rst_smp_n`` to the GATE of GS odd
     ``clk1``.
==== ============================================ ======== ============================================ ==========================================
