Release 1.3: test closure
=========================

Release 1.3 closes three gaps in how ``xcor`` is tested, and changes nothing
that the host sees in operation. A resets run from a random start state
failed an assertion of the estimator, the capture cycles of scan test were
constrained by neither mode, and the 16 select registers of the SRAM clock
gates of release 1.2 were on no scan chain, behind gates that scan could not
open. In 1.3 the assertion checks every gate after a reset as strictly as
before without reading the reset's own start values, a third mode
``capture`` times the capture cycles, and every flop of the block is on a
chain, the select registers included, with a test enable on each SRAM clock
gate.

The change is made as an ECO on the routed database of release 1.2. The RTL
and testbench of 1.0 and the patches of 1.1 and 1.2 stay as they are. The
changes of 1.3 stand as patches in ``eco3/``, which make applies after those
of 1.2 to a copy of its own: ``eco3/assertions.patch``, which changes one
assertion and no logic, and then ``eco3/rtl.patch``. The rule of the SRAM
clock pins is the subsection *SRAM clock pins* of the *Oswestry-XCOR
specification*, which gives the rule of 1.3 beside that of 1.2, and the modes
are in its subsection *Clocks and modes*. Everything else in the
specification, the *Oswestry-XCOR interface specification* and the plans of
releases 1.1 and 1.2 holds unchanged.

What the host sees
------------------

In operation nothing at the ports changes. Every SRAM access, every word on
the host stream, the latency of 24 edges to the strain FIFO and the
throughput of two samples per cycle are those of 1.2. Inside the block, each
SRAM clock pin now also pulses at every edge at which the core is in reset.
Those pulses meet the chip select high, so they start no access, and they end
with every row closed and every select register at 0.

For the tester there is a third mode. Capture cycles are timed (see `Capture
cycles`_), and a scan pattern now reaches and observes the select registers
and the enables of the SRAM clock gates.

Resets from a random start
--------------------------

The specification requires the resets to be tested from a random start
state. The simulator can start the design's registers from random two-state
values. From such a start, run ``resets`` at seed 1 failed the estimator's
result latency assertion

.. code-block:: systemverilog

   assert property (@(posedge clk) disable iff (!rst_n) $past(sum_valid, 9) |-> term_valid);

at 118.75 ns, on the sources of 1.1 and 1.2 alike. The run record (run r15)
gives the trace of the failing edge and the 19 edges before it.

The testbench raises ``rst_smp_n`` at time 0 and asserts it at 0.2 ns. The
random start had put the reset synchronizer's output ``smp_rst_n`` at 0
already, so the pin's fall made no edge on ``smp_rst_n``, and every register
that ``smp_rst_n`` clears kept its random start value until the first rising
edge of ``clk_smp``, at 6.25 ns, which cleared it. ``sum_valid`` started at
1. The pin was released at 100.2 ns, and ``smp_rst_n`` rose with the edge at
118.75 ns, the tenth edge. At that edge the assertion is no longer disabled,
since ``disable iff`` reads the current value, and ``$past(sum_valid, 9)``
reads the value sampled at the first edge, which was the random start value,
while ``term_valid`` is 0, as it must be after a reset.

The design is not at fault. In the layout an asynchronous clear that is low
holds its flop cleared at once, so no register can hold a start value while
``smp_rst_n`` is low, and the reset clears the pipeline of the estimator
before any of it reaches a word. Only the assertion's history reached back
into the reset, to the one value that the simulation keeps and the silicon
does not. The assertion of 1.3 reads the history only from an edge at which
the reset had already ended:

.. code-block:: systemverilog

   assert property (@(posedge clk) disable iff (!rst_n) $past(sum_valid, 9) && $past(rst_n, 9) |-> term_valid);

Every capture of a gate after a reset happens at an edge with ``rst_n`` at
1, so every gate after a reset is checked as before. A reset of the minimum
length holds ``rst_n`` low at ten edges up to and including the release edge,
so the guard reads an edge in reset only when the history starts before the
release, and a history that starts before a reset that then ends within nine
edges is not possible. The other assertions with a history cannot read back
into a reset:

=================================================== ==========================================================
assertion                                           why its history stays after the reset
=================================================== ==========================================================
``term_valid |-> $past(sum_valid, 9)``              ``term_valid`` is cleared by the reset and rises only nine
                                                    edges after a ``sum_valid`` of a trace, which needs
                                                    ``ready``
``quotient_done |-> $past(term_valid, 3)``          ``quotient_done`` rises only three edges after a
                                                    ``term_valid`` that follows the release
``$past(term_valid, 3) |-> quotient_done``          at the release edge it reads an edge at least seven edges
                                                    into the reset, where ``term_valid`` is cleared
``ready && $past(filt_valid ..., 19) |-> ...``      ``ready`` rises 400 edges after the release
(``xcor``)
``word_valid |-> $past(filt_valid ..., 19)``        ``word_valid`` needs a gate of a trace after ``ready``
(``xcor``)
=================================================== ==========================================================

Since the assertion is not logic, the netlist of 1.2 still matches the RTL
of 1.2 with ``eco3/assertions.patch`` applied, which ``make
eco3-assertion-equivalence`` proves. ``make eco3-reset-seeds`` runs the
resets run from random starts at seeds 1 to 50 on the copy of 1.3, and ``make
eco2-reset-seeds`` on that of 1.2. The bench list of 1.3 adds a resets run
from a random start at seed 17. Sign-off's bench takes twelve runs at most,
so that run fills the list, and the bench's new scan run joins the clock
rule runs of the project instead (see `Verification`_). Sign-off runs the
bench in Verilator, which does not show the failure at any seed: it reads
the reset of ``disable iff`` before the release edge's update.

SRAM clock gates in test
------------------------

Each of the 16 SRAM clock gates of release 1.2 becomes a
``sky130_fd_sc_hd__sdlclkp_4``, the latch gate with a test enable, with
``SCE`` on ``scan_en``. Its enable takes the core reset as a third term. In
the layout the enable is a ``sky130_fd_sc_hd__nand3_2`` of the chip select,
the select register's inverted output and ``rst_n`` (see `Clocking`_):

================ ======================================= ==========================================
pin              enable of 1.3                           pulses
================ ======================================= ==========================================
``clk0``         ``~csb0 | select0_q | ~rst_n``           selecting cycle, cycle after, reset
``clk1``         ``~csb1 | select1_q | ~rst_n``           selecting cycle, cycle after, reset
any, ``shift``   ``scan_en``                             every edge
================ ======================================= ==========================================

``rst_n`` is the input of the same name of ``xcor_sram``, which
``xcor_refstore`` and ``xcor_gatestate`` drive with the core reset
``smp_rst_n``: the output of the reset synchronizer of ``clk_smp``, or the pin
``rst_smp_n`` itself while ``test_mode`` is 1. The select registers stay
plain registers in the RTL and become scan flops in the layout, like every
other register. Their cell is ``sky130_fd_sc_hd__sdfxbp_1``, the scan flop
with both outputs, whose inverted output feeds the NAND3.

Scan shift
~~~~~~~~~~

While ``scan_en`` is 1 every SRAM clock pin pulses at every edge, so every
select register shifts with its chain. Each pulse also clocks the macro, which
registers whatever its pins hold. The chip selects, write enables, addresses
and data come from registers that shift too, so in each shift cycle a macro
reads or writes whatever row the shifted state points to, and writes whatever
data it holds (``web0`` is tied low, so a selected port 0 writes). The SRAM
contents are undefined after scan, as in every earlier release. The macros'
outputs reach no chain in shift, but in capture the next-window slots load
``dout1`` through the bank mux and the gate-state registers load the state
reads, so a pattern must take every macro output as unknown.

First cycle after shift
~~~~~~~~~~~~~~~~~~~~~~~

When ``scan_en`` falls, each gate follows its enable again. A select
register then holds a shifted bit, not the inverse of its chip select, so a
pin pulses at the first edge after shift if its chip select is low, if its
shifted select register holds 1, or if the core is in reset. A row that the
last shift edge opened and that none of these closes stays open until the
port's next pulse, and meanwhile the other port may write into it (the
open-row case of release 1.2). A shifted select register at 1 likewise
gives one pulse in a cycle that neither selects the port nor follows a
selecting cycle. These capture cycles after shift, up to each port's first
pulse, are the exception of the rule that the specification states. They are
harmless in test, where the contents are undefined, and they cannot reach
operation: the integration notes require both resets after scan test, with
``test_mode`` falling while the reset pins are low, and every pin pulses at
every edge in reset with its chip select high, which closes every row and
clears every select register. Release 1.2 had no such reset pulse, so there
a row opened in shift could stay open into operation; 1.3 removes that. Only
the routed netlist has chains, so only its scan run reaches these cycles;
on the RTL a select register keeps the inverse of its chip select through
shift.

Resets and power-up
~~~~~~~~~~~~~~~~~~~

The reset term also replaces the exception of 1.2 at power-up. A select
register is unknown until the first edge, and a macro's registered chip
select and row are unknown until its first pulse. The integration notes
require both resets after power-up. Whatever the clock does while the pin is
low, the synchronizer keeps the core in reset at the two edges after the
release (``E0`` and ``E0+1`` of the specification's *Start-up*), and each
of them pulses every pin with its chip select high, so after every reset every
macro has registered the deselect and every select register holds 0, and the
rule holds from the release on.

The reset is asserted asynchronously. A latch gate passes only an enable that
has settled while its clock is low, so a reset that falls while ``clk_smp``
is high starts the pulses at the next edge and cuts none short. A reset that
falls in the low phase just before a rising edge changes the enable of every
idle gate inside the latch's setup time, and that gate can give one late or
narrow pulse. The pulse meets the chip select high at an idle port, and the
following edges in reset, at least nine, register the deselect cleanly, so no
row stays open. The SRAM contents at a reset are not used: the sweep rewrites
every state word, and every gate of the first trace after a reset has no
reference. No simulation models the latch's setup window or the macro's
minimum pulse width, so this case is argued, not tested.

The pulses in reset cost about 35 mW of macro clock power on the typical
view while ``rst_smp_n`` is held low with ``clk_smp`` running, the level of
release 1.1. The workload of the power check has one short reset. The
integration notes advise stopping ``clk_smp`` during a long reset, which
costs nothing, since ``E0`` and ``E0+1`` still pulse every pin.

Capture cycles
--------------

In capture (``test_mode`` 1, ``scan_en`` 0) every register loads its
functional input and every clock gate follows its enable, so the functional
paths are those of ``func``. The reset synchronizers pass the reset pins, so
the pins reach the clear of every register directly, and the tester drives
them like any other input. The tester clock of 40 ns reaches both clock pins,
and the tester pulses one clock at a time, each by its own route, at least
40 ns after the other, as *Oswestry-XCOR integration notes* tells the
tester. ``constraints/xcor_capture.sdc`` therefore times:

- every functional path at 40 ns, setup at ss and hold at ff, with the
  uncertainties of ``shift``;
- the reset pins as clocked inputs with the scan ports' budget (10 ns late,
  0 ns early) against both clocks, so that recovery and removal are checked at
  every register that they clear. A pin's delay against the other clock,
  which reaches the other domain's synchronizer, is bounded to one tester
  period;
- the paths between the two clocks with the bounds of ``func`` (12.5 ns with
  no hold check), since the two clocks never pulse together.

``scan_en`` is a constant in both test modes, so its change between the last
shift pulse and the first capture pulse, and back, is timed in neither. At
an SRAM gate ``SCE`` enters the latch, so a fall inside the latch's setup
time before the capture edge would give a narrow macro clock. The
integration notes therefore tell the tester to change ``scan_en`` only
between pulses, at least one tester period before the next pulse, which the
buffer tree of ``scan_en`` meets with a wide margin; no check of the project
measures that tree against the period.

On the 1.2 layout the capture mode met every check but removal at the two
flops of the synchronizer of ``rst_host_n`` (``u_host_reset``), which missed
by 0.058 ns at ss and 0.015 ns at ff: the pin reaches them through three
buffers in 0.56 ns at ss, against a removal time of 0.62 ns. The ECO puts a
delay cell (``sky130_fd_sc_hd__dlygate4sd3_1``) before the reset pin of each
of the two flops. In operation both are asynchronous paths bounded to
12.5 ns, which the cell leaves far inside its bound.

Scan chains
-----------

Every select register joins a ``clk_smp`` chain between the two neighbours
where it lengthens the chain's wire least, without entering a link of a
synchronizer, whose first stage must feed its own second stage. The chains of
1.2 stay as they are elsewhere. In the ECO run before the release run (run
r15) six registers joined chain 0, four chain 2, four chain 5 and two chain 6,
some of them next to another select register, so the ``clk_smp`` chains hold
787 to 793 flops, within the check's spread of 8. The ECO writes each
register's link to ``build/eco3/final/chain_links.csv``.

The select registers sit beside their gates at the macros' edges, far from
the core's other flops, so some links are long (up to 2 mm of added wire).
They are routed like any other net and buffered for slew where they need it;
in ``func`` they are timed at 12.5 ns and in ``shift`` at 40 ns.

The eight registers of the read clocks take their clock with the scheduled
offset of their pins: 0.55 ns early for REF and 0.45 ns early for GS at ss,
about 0.25 ns at ff. A link into such a register from a flop on the mean
clock or a write clock only gains hold margin. A link out of it launches
early by the offset, so its hold loses it, most at ff. The ECO repairs hold
on those links in all three modes at ss and ff with delay buffers, which
count toward the clock check's hold-buffer share, rather than with a lockup
latch: a latch would hang one more load on the gated macro clock net, whose
arrival the schedule holds, and a buffered link stays an ordinary
flop-to-flop path that every mode times. The skew schedule's rule on scan
across groups names these links.

No flop of 1.3 is on no chain: the floorplan and scan check counts 5,693
scan flops and finds all of them chained, the synchronizers included, each
first stage straight into its own second stage. The latches inside the 76
integrated clock gates (60 in the core, 16 at the SRAMs) are not scan cells;
each gate's enable is observed through the registers that it clocks.

Expected size of the ECO
------------------------

The synthesized patch (``build/eco3/synth/``) has, for each of the 16 pins,
the gate ``sky130_fd_sc_hd__sdlclkp_4`` in place of ``dlclkp_4``, a
three-input OR of the enable (``or3_1``, with one inverter of the reset shared
by the wrapper's two gates) in place of the OR2, and the select register,
which scan turns into a scan flop. The layout takes the gate cell as
synthesized, the scan flop with both outputs for the register, and a NAND3
in place of the OR2, so that the enable's fall passes no PMOS stack (see
`Clocking`_). The gates and registers keep their names and are placed again
beside their old places, since the 1.2 layout has no room for the wider
cells where they stand. The goals of ``signoff/xcor_eco3.toml`` were set from
this, with the slew buffers and diodes that the trial ECOs of run r15 showed,
before the release run (r16):

========================================== =========== ===========
change                                     expected    goal
========================================== =========== ===========
gates and select registers, changed        32          counted as
                                                       added and
                                                       removed too
NAND3 in place of the OR2                  16 added,
                                           16 removed
hold buffers on the links out of the       up to 16
early registers
slew buffers on the long chain links and   up to 64
the new reset and scan enable branches
removal delay cells in capture             2
cells added                                            128
cells removed                                          64
cells moved                                            64
nets rerouted (nine at each pin, and                   432
twice as many for neighbours)
========================================== =========== ===========

Repair may also resize the new and changed cells. The run record compares
the result with these figures.

Clocking
--------

The flops' branches are not touched, so the insertion delay and skew of the
flops stay those of 1.2. The gate cell with a test enable is about 0.01 ns
faster than the one that it replaces at ss, so the SRAM pins move by that
much, well inside the tolerance of 0.15 ns of the scheduled offsets, and no
branch is trimmed. The select registers of the read clocks stay in the groups
``REF_SELECT`` and ``GS_SELECT`` of the written schedule of 1.2.

The enable of a REF read clock gate was the tightest setup path of the 1.2
layout that touches a gate (0.664 ns at ss on the clock check's wires), and
the gate with a test enable needs more setup at ``GATE``: 0.43 to 0.49 ns at
ss, against 0.27 to 0.31 ns for ``dlclkp_4``, because ``GATE`` passes a NOR
with ``SCE`` before the latch. The critical transition is the enable's fall
after a deselect, since a chip select from the bank decode can be low early
in a cycle that does not select the port. An OR3 of the three terms, as
synthesized, passes that fall through three PMOS in series: in a trial ECO
with an ``or3b`` the enable took about 0.4 ns more than through the OR2, and
the REF2 enable kept 0.432 ns of setup, the worst setup path of the block. A
NAND3 of the chip select, the select register's inverted output and
``rst_n`` forms the same enable with the fall through one NMOS stack, and
needs no inverter before the gate. The select register's data input still
takes the inverted chip select. The record gives the enable slacks of the
layout (``make eco3-enable-paths``).

The test enable reaches ``SCE``, which the modes hold constant, and the reset
term comes from the synchronizer's output register, or, in capture, from the
pin with a 40 ns period. The REF offset stays 0.55 ns, as in 1.2.

Verification
------------

================================================= ==========================================================
item                                              check
================================================= ==========================================================
function of 1.2 kept                              the bench of 1.2, every run, on the 1.3 copy; sign-off
                                                  bench, gatesim, rtl and equiv on the 1.3 layout
resets from random starts                         ``make eco3-reset-seeds`` (seeds 1 to 50), the resets
                                                  runs from random starts at seeds 1 and 17 in the bench list
assertion change leaves the logic                 ``make eco3-assertion-equivalence``
SRAM clock rule in ``func``, reset pulses         ``make eco3-clock-rule`` (RTL),
                                                  ``make eco3-clock-rule-netlist`` (routed netlist)
shift exception                                   the bench's scan run (``+test=scan``) with the checker;
                                                  its cycles after shift only on the routed netlist
checker fails where it should                     ``make eco3-clock-rule-bad`` and the netlist bad case
chains with the new lengths                       ``make eco3-scan-shift``, ``make eco3-check-floorplan``
four-state reset                                  ``make eco3-xstate``
capture timing, chain links at ff                 sign-off slack of ``xcor_eco3`` in all three modes
clock targets, hold-buffer share                  ``make eco3-clock-check``
enable paths with the reset term                  ``make eco3-enable-paths``
frozen table                                      ``make eco3-frozen-check`` and its bad case
================================================= ==========================================================

The ECO
-------

``make eco3-layout`` builds the layout of 1.3, in ``build/eco3/final/``, from
the routed database of 1.2 (``build/eco2/final/``):

#. ``make eco3-sources`` applies ``eco3/assertions.patch``,
   ``eco3/rtl.patch`` and the bench patch to copies of the 1.2 sources in
   ``build/eco3/``, which ``eco3/design.json`` names, and ``make eco3-synth``
   synthesizes the patched RTL with the settings of 1.2.
#. ``scripts/clock_gates.py`` lists the 16 gates of the synthesized patch
   with their cells and select registers.
#. ``flow/scan_gate_eco.tcl`` replaces each gate and select register in
   place and the OR by a NAND3, joins each NAND3 to the nearest net of the
   core reset tree and each gate and select register to the nearest net of
   ``scan_en``, joins the
   select registers to the chains, legalizes the changed cells with every
   other cell locked, routes the changed nets globally, and repairs slew,
   setup and hold in all three modes with every released cell and net held.
   It pads the reset pins that miss removal in capture, routes the changed
   nets, repairs antennas, fills the rows and writes the chain list.

``signoff/xcor_eco3.toml`` signs off the ECO layout with the locked limits of
1.0, the three modes and a frozen table against the 1.2 layout.
