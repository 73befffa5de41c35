Release 1.2: SRAM clock gating
==============================

Release 1.2 changes how the eight SRAM macros of ``xcor`` are clocked. Each
macro has two clock pins, ``clk0`` for the write port and ``clk1`` for the
read port. In releases 1.0 and 1.1 both pins take ``clk_smp`` in every cycle,
and the kit's SRAM view charges the same energy at every edge of either pin,
whether or not the port's chip select is low. On the workload the macros
therefore draw 35.35 mW of internal power, 42% of the Liberty power of the
whole block (83.49 mW, before sign-off adds 3 mW for each macro). In 1.2 each
of the 16 pins has a clock gate of its own, which lets ``clk_smp`` through
in a cycle that selects the pin's port and in the cycle right after one, whose
pulse closes the access. The expected power on the workload falls from
107.49 mW to about 75.7 mW (see `Expected power`_).

The change is made as an ECO on the routed database of release 1.1. The RTL
and testbench of 1.0 and the patches of 1.1 stay as they are. The changes of
1.2 stand as patches in ``eco2/``, which make applies after those of 1.1 to a
copy of its own. The rule of 1.2 is the subsection *SRAM clock pins* of the
*Oswestry-XCOR specification*, and this document replaces the offsets of the
*Clock tree and skew schedule* with those of its section `Clocking`_.
Everything else in those documents, in the *Oswestry-XCOR interface
specification* and in the plan of release 1.1 (*Release 1.1: logarithm of the
peak search*) holds unchanged.

What the host sees
------------------

Nothing at the ports changes. Every SRAM read and write takes place in the
same cycle, at the same address and with the same data as in release 1.1, so
every word on the host stream is the word that 1.1 sends. The latency from
``t0`` to the write into the strain FIFO stays exactly 24 edges, and
throughput stays two samples per cycle. The difference is inside the block: a
macro clock pin stays low through every cycle that neither selects its port
nor follows a cycle that does, where in 1.1 it took an edge that the macro
ignored.

A macro whose read pin does not pulse keeps its last ``dout1``. No held word
is used. A slot of the next-window register is written only on
``window_write``, the bank mux passes only the bank that was read the cycle
before (``read_select``), and ``state_even`` and ``state_odd`` load only on
``read_even_q`` and ``read_odd_q``.

Gated pins
----------

``xcor_sram``, the wrapper of each macro, passes ``clk_smp`` to each clock pin
through a clock gate of its own, the module ``xcor_sram_clock_gate``
(instances ``u_clk0_gate`` and ``u_clk1_gate``). Beside each gate the wrapper
holds a select register (``select0_q`` for port 0, ``select1_q`` for port 1),
which is clocked by the gate's output and loads the inverse of the port's chip
select at each pulse. The enable of a gate is ``~csb0 | select0_q`` or
``~csb1 | select1_q``. The gate takes the enable at the same rising edge of
``clk_smp`` at which the macro samples the chip select, so a pin pulses once
in each cycle whose chip select is low at the edge that ends it, and once in
the cycle after each such cycle. Where that cycle does not select the port
itself, its pulse is the closing pulse. It meets the chip select high, so the
macro registers the deselect and closes the row of the access (see `Open
rows`_). A pin takes no other pulse.

The select register takes the gated clock, not ``clk_smp``. While a gate is
shut, its enable is low, so the register holds 0 and the chip select is high,
and a free-running clock would load the same 0. The gated clock therefore
changes no value of the register, and the register adds no clock load to the
tree above the gate.

The chip selects are made from ``clk_smp`` registers alone, through logic,
with no input port, latch or other clock in their cones. A select register
changes a gate delay and a clock-to-output delay after the edge that the gate
has just taken. Every enable is therefore valid for the whole cycle before the
edge at which it is sampled, once its paths have settled. The table gives each
chip select and the edges at which it is low, which are the selecting edges.
``t0`` is the capture of gate ``g``'s last pair, and ``E0`` is the first edge
at which the reset synchronizer samples ``rst_smp_n`` high (see the
specification's *Pipeline* and *Start-up*).

========= ================== ============================================= ==============================================
pins      port selected by   made from                                     selecting edges
========= ================== ============================================= ==============================================
REF clk1  ``read_bank[b]``   ``ref_read`` (``pre_valid & pre_in_trace``,   that load pair ``w`` of gate ``g`` into the
                             or ``prefetch``) and the range test and bank  filter output register, when word ``w`` of
                             decode of ``ref_word``, which comes from the  gate ``g+1``'s window lies in bank ``b``
                             offset add of ``state_even`` or               (window read); ``E0+389`` to ``E0+394``,
                             ``state_odd``, ``read_gate`` and its          REF0 only (start-up prefetch)
                             neighbours and ``ref_slot``
REF clk0  ``write_bank[b]``  ``write_active`` and ``write_gate[9:7]``      ``t0+23`` to ``t0+26`` of a refreshed gate
                                                                           ``g`` with ``g / 128 = b`` (refresh write)
GS clk0   ``write_even``,    ``sweep`` (``timer < 384``), or ``write``     ``t0+22`` of each gate of the bank's parity
          ``write_odd``      (``decide_valid``) with the parity of         (write-back); ``E0+3`` to ``E0+386``, both
                             ``write_gate`` (``decide_gate``)              banks, row ``n`` at ``E0+3+n`` (sweep)
GS clk1   ``read_even``,     ``prefetch_state`` (``timer = 376``), or      that load pair 0 of gate ``g`` into the
          ``read_odd``       ``state_fetch`` (``pre_valid &                filter output register, in the bank of gate
                             pre_in_trace`` at ``pre_index = 0``) with     ``g+2`` (state read); ``E0+379``, both banks,
                             the parity of ``next_gate``                   row 0 (start-up read)
========= ================== ============================================= ==============================================

The chip selects of the reference banks are made in ``xcor_refstore``, those
of the gate-state banks in ``xcor_gatestate`` from the sweep, write-back and
read signals of ``xcor_gatectl``.

================ ===== ===================== ============================== =======================================
pin              group enable                selecting cycles               gate instance
================ ===== ===================== ============================== =======================================
REF0 ``clk0``    write ``~csb0 | select0_q`` refresh write                  ``u_refstore.u_bank0.u_clk0_gate``
REF0 ``clk1``    REF   ``~csb1 | select1_q`` window read, start-up prefetch ``u_refstore.u_bank0.u_clk1_gate``
REF1 ``clk0``    write ``~csb0 | select0_q`` refresh write                  ``u_refstore.u_bank1.u_clk0_gate``
REF1 ``clk1``    REF   ``~csb1 | select1_q`` window read                    ``u_refstore.u_bank1.u_clk1_gate``
REF2 ``clk0``    write ``~csb0 | select0_q`` refresh write                  ``u_refstore.u_bank2.u_clk0_gate``
REF2 ``clk1``    REF   ``~csb1 | select1_q`` window read                    ``u_refstore.u_bank2.u_clk1_gate``
REF3 ``clk0``    write ``~csb0 | select0_q`` refresh write                  ``u_refstore.u_bank3.u_clk0_gate``
REF3 ``clk1``    REF   ``~csb1 | select1_q`` window read                    ``u_refstore.u_bank3.u_clk1_gate``
REF4 ``clk0``    write ``~csb0 | select0_q`` refresh write                  ``u_refstore.u_bank4.u_clk0_gate``
REF4 ``clk1``    REF   ``~csb1 | select1_q`` window read                    ``u_refstore.u_bank4.u_clk1_gate``
REF5 ``clk0``    write ``~csb0 | select0_q`` refresh write                  ``u_refstore.u_bank5.u_clk0_gate``
REF5 ``clk1``    REF   ``~csb1 | select1_q`` window read                    ``u_refstore.u_bank5.u_clk1_gate``
GS_EVEN ``clk0`` write ``~csb0 | select0_q`` write-back, sweep              ``u_gatestate.u_bank_even.u_clk0_gate``
GS_EVEN ``clk1`` GS    ``~csb1 | select1_q`` state read, start-up read      ``u_gatestate.u_bank_even.u_clk1_gate``
GS_ODD ``clk0``  write ``~csb0 | select0_q`` write-back, sweep              ``u_gatestate.u_bank_odd.u_clk0_gate``
GS_ODD ``clk1``  GS    ``~csb1 | select1_q`` state read, start-up read      ``u_gatestate.u_bank_odd.u_clk1_gate``
================ ===== ===================== ============================== =======================================

The group is the pin's group in the skew schedule: REF and GS are clocked
early, and the write clocks are balanced to the mean arrival of the flops.
Each gate is the cell ``u_cell`` inside its instance. Each select register is
a ``sky130_fd_sc_hd__dfxtp_1`` in the same wrapper, for example
``u_refstore.u_bank0.select1_q$_DFF_P_`` in the netlist, and belongs to the
group of its pin.

The specification's table of units gives ``xcor_sram_clock_gate`` and
``xcor_sram`` as they stand in 1.2.

Gate cell and placement
-----------------------

The gate is ``sky130_fd_sc_hd__dlclkp_4``, an integrated clock gate without a
test enable. Its latch is transparent while ``CLK`` is low and closes at the
rising edge, and ``GCLK`` is ``CLK`` and the latched enable. The enable must
therefore be settled a setup time before the rising edge at the gate's
``CLK`` pin (the clock-gating setup check) and be held for a hold time after
it. A change of the enable while ``CLK`` is high, or a glitch while it is low,
never reaches ``GCLK``. The high phase of a pulse is that of ``clk_smp``, far
above the macro's minimum pulse width of 0.978 ns. The core's clock gates
(``xcor_clock_gate``) keep their scan enable.

In the layout each gate takes the place of the ``clkbuf_8`` that ends the
pin's branch, 30 um before the pin (see the skew schedule, *SRAM clock
branches*). That cell is ``clock_<bank>_clk1_1`` on a read branch and
``clock_<bank>_clk0_2`` on a write branch, whose longer route has a second
``clkbuf_8`` halfway. ``<bank>`` is the wrapper's path with underscores for
dots, for example ``u_refstore_u_bank0``. The tap, the ``clkbuf_16`` beside
it, the delay pads and the long wire stay where they are and toggle in every
cycle. The gate drives the same short net to the pin (about 10 fF, from its
switching power in the 1.1 sign-off) with the select register's clock pin
(1.8 fF) added, and it loads the long wire with 4.9 fF against the buffer's
3.9 fF.

Each pin has four cells placed together: the gate, an inverter
(``sky130_fd_sc_hd__inv_2``), an OR2 and the select register. The inverter is
fed from the port's ``csb`` net, after the buffer that drives the macro's
``csb`` pin, so the gate and the macro see the same value, an inverter apart.
The OR2 forms the enable from the inverted chip select and the select
register, and the select register takes the inverted chip select at its data
input. The register is clocked from the gate's output net, which is the net
of the macro pin, so it takes its edges with the pin. ``csb0`` sits on the
macro's left edge beside ``clk0``. ``csb1`` sits on the right edge and
``clk1`` on the read edge, so the ``csb1`` net has to reach from the right
edge to the inverter of the read clock's gate.

Each gate has three checks on its enable and its select register:

- The enable check at the gate's ``GATE`` pin is the check of its ``csb`` pin
  with the inverter and the OR2 added, made at the gate's ``CLK``, which the
  clock reaches before the pin by the gate's own delay, and with the gate's
  setup in place of the SRAM's 0.103 ns. The REF ``clk1`` enable ends the path
  from the gate-state register through the offset add and the bank decode,
  which the specification fixes to one cycle. Its gate is clocked early with
  the REF group, so its setup check at ss is the one with the least margin.
  The other chip selects come from a few registers through a compare.
- The select register's data input is checked like the macro's ``csb`` pin,
  because both are clocked by the pin's net, with the inverter in the path and
  the flop's setup in place of the SRAM's.
- The path from the select register through the OR2 to ``GATE`` starts a gate
  delay after the gate's ``CLK`` edge and ends at the next one, so it has
  almost a whole cycle for setup. For hold, the gate delay, the flop's
  clock-to-output delay and the OR2 stand against the hold time of the latch.

`Clocking`_ gives the measured slacks of the enables.

Open rows
---------

The kit's SRAM holds the word line of an access open while the port's clock
pin stays low. In the kit's transistor netlist each port registers its chip
select at the rise of its own clock pin, and its word-line enable
(``wl_en``) is the low phase of that clock together with the registered chip
select. A port whose pin takes no rise after an access therefore keeps the
accessed row open until its next pulse. In releases 1.0 and 1.1 every idle
edge registered the chip select high and closed the row within one cycle.

A gate that stops right after an access leaves the row open. On the workload
that puts 1,952 writes into a row that the read port of the same macro still
holds open without precharge: 960 write-backs in each gate-state bank (the
write-back of gate ``g`` lands in the row of the state read of gate ``g+4``
whenever ``g mod 8`` is below 4), and 32 refresh writes of the last gates of
the reference banks (127 to 767) into the row of that bank's last window
read. In 1.1 no write met an open read row.

The closing pulse removes the hazard. The gate stays open for the cycle after
every access, and that edge, with the chip select high, registers the deselect
and closes the row, as every idle edge did in 1.1. A pin therefore stops only
after a deselect, on a port with no open row. The closing pulse starts no
access, so the macro's contents are those of 1.1. Neither the
SRAM's simulation model nor its typical-only view shows an open row, so the
hazard is argued from the netlist, and the testbench checks the closing pulse
(see `Verification`_).

Scan shift
----------

The SRAM clock gates have no test enable, so they keep their rule in scan
shift. The specification's *Clocks and modes* says that the core's clock gates
are open in ``shift`` and the SRAM clock gates are not.

The SRAMs are in no chain, and neither are the gates or the select registers,
because the ECO does not restitch the chains. In shift every register behind
a chip select shifts scan data, so a pin pulses in a shift cycle where the
shifted state drives its chip select low and in the cycle after. The select
registers load the inverted chip select at those pulses as in ``func``. The
macros take the same accesses as in 1.0 and 1.1, where the chip selects
already decided which shift cycles read and which write (``web0`` is tied
low, so every cycle that selects port 0 writes). The SRAM contents after scan
shift are undefined, as before. Capture cycles (``test_mode`` 1, ``scan_en``
0), which neither mode's constraints cover, follow the same rule.

The rule in shift is argued from this structure and is not simulated, since
the scan shift simulation does not bind the checker of the rule. The gates
and select registers take the scan clock through ``clk_smp`` like every other
sink, and the ``shift`` constraints time their enable and select paths at its
period of 40 ns.

Resets
------

While ``rst_smp_n`` holds the core in reset, every chip select is high. A pin
whose port was selected in the cycle before the reset took hold takes its
closing pulse at the first edge in reset, which loads 0 into its select
register, and then stays low. Every other pin stays low throughout the reset.
Each chip select is held high by a register that the core's reset clears
asynchronously, and the registers without a reset in its cone are masked by
those:

========= ============================================= ================================================
pins      reset registers (value in reset)              registers without reset, masked by them
========= ============================================= ================================================
REF clk1  ``pre_valid``, ``pre_in_trace`` (0),          ``state_even``, ``state_odd``, ``pre_index``
          ``prefetch`` (0), ``read_gate`` and its       (``ref_word``), masked by ``ref_read = 0``
          neighbours (0, 1023, 1)
REF clk0  ``write_active`` (0)                          ``write_gate``
GS clk0   ``timer`` (511, so ``sweep`` is 0),           ``decide_gate`` (``write_gate``)
          ``decide_valid`` (0)
GS clk1   ``timer`` (511, so ``prefetch_state`` is 0),  ``pre_index``
          ``pre_valid``, ``pre_in_trace`` (0),
          ``read_gate`` (0)
========= ============================================= ================================================

The reset is asserted asynchronously. A pulse under way when ``rst_smp_n``
falls (gate latch closed, ``clk_smp`` high) ends with the ``clk_smp`` fall,
and its rising edge had started an access that the macro had already sampled,
as in 1.1. Its select register is then 1, so the next edge brings the closing
pulse. The gates and the select registers need no reset of their own. A latch
takes its enable in every low phase of ``clk_smp``, and a select register is 0
after at most one edge in reset, so the minimum reset length of the interface
specification (100 ns with ``clk_smp`` running, 8 edges) leaves every gate
closed before the reset ends.

After the release, the core's registers first change at edge ``E0+2``, where
the start-up timer wraps from 511 to 0. The pins pulse as follows until the
block is ready:

==================== ===================================== =========================================
edges                pins that pulse                       access
==================== ===================================== =========================================
up to ``E0+2``       none, after the closing pulses at the
                     first edge in reset
``E0+3`` to          GS_EVEN ``clk0``, GS_ODD ``clk0``     sweep, no-reference word to row ``n`` at
``E0+386``                                                 ``E0+3+n``, both banks
``E0+379``           GS_EVEN ``clk1``, GS_ODD ``clk1``     state of gates 0 and 1 (row 0)
``E0+380``           GS_EVEN ``clk1``, GS_ODD ``clk1``     closing pulse
``E0+387``           GS_EVEN ``clk0``, GS_ODD ``clk0``     closing pulse
``E0+389`` to        REF0 ``clk1``                         window of gate 0, words 0 to 5 (words -2
``E0+394``                                                 and -1 lie outside the reference and are
                                                           not read)
``E0+395``           REF0 ``clk1``                         closing pulse
from ``E0+400``      as in a trace                         a trigger pair can be accepted
==================== ===================================== =========================================

No other pin pulses until the first trace. Every gate of the first trace
after a reset has no reference and is refreshed, so each REF ``clk0`` then
pulses five times for each of its 128 gates, four writes and the closing
pulse.

At power-up a select register holds an unknown value until the first edge of
``clk_smp``. A gate whose register starts at 1 passes that edge with its chip
select high, which is the one exception of the rule in the specification.
From that edge on every select register holds a defined value, and the rule
holds.

``rst_host_n`` reaches no register behind a chip select, so a host reset alone
changes no pulse. It can only lose configuration words that have not yet been
applied, which changes the refreshes of a later trace as it does in 1.1. In
``shift`` the reset synchronizers pass the reset pins, and the same table of
registers applies.

Clocking
--------

A gate is slower than the ``clkbuf_8`` that it replaces, by about 0.11 ns at
ss, so every SRAM pin arrives later than in 1.1 once the gate is in. The
ECO stage rebalances these 16 branches and no other. It keeps the written
skew schedule of 1.0 and 1.1 (REF 0.55 ns early, GS 0.45 ns early, write
clocks at the mean flop arrival), and trims each gated branch toward its
target on arrivals that the open extractor and timer measure:

- Every delay pad of the branch and its ``clkbuf_8`` halfway down a write
  branch may take another clock buffer or delay size, and the branch's
  ``clkbuf_16`` may drop to ``clkbuf_8``. Each round keeps the one change
  with the smallest miss at ss and ff together.
- A branch that is still late loses a pad, which stays out only where the
  miss falls.

The schedule is kept because the gated branches meet it. In the routed 1.1
layout the REF read clocks arrived 0.04 to 0.11 ns earlier than their offset
(0.59 to 0.66 ns before the mean flop arrival), because the skew schedule's
limit on REF, the earliness that its slowest branch reaches without delay
(0.575 ns), was set on placed-layout estimates. With the gate in, REF0 and
REF3, which have no pad, reach 0.53 ns, and the other REF branches are
trimmed to the same place. The GS branches keep four pads each and are
trimmed toward 0.45 ns.

The gate moves the paying path of REF. The enable of a REF read gate is
checked at the gate's ``CLK``, a gate delay before the pin, with the gate's
own setup, and it passes the inverter and the OR2 after the decode, so it has
less time than the address of the same read. At the kept offset its worst
setup slack is 0.66 ns, against 1.91 ns for the address and 1.81 ns for the
read in the clock check of the 1.2 layout. The even split of the read slack
and this enable slack would now put REF at about zero offset. The offset is
not moved there: every slack of the group stays positive, and the block's
worst setup slack (0.472 ns) lies elsewhere, while a later REF clock would
need new pads in all six read branches, each a change to the released clock
tree. GS and the write clocks keep their paying paths, since their enables
have more than 5 ns.

The select registers are sinks on their pins' nets. The eight on read clocks
(REF and GS ``clk1``) are therefore early with their pins, and the schedule
lists them with their group, so that the clock check holds them to the
group's offset and leaves them out of the flop skew. The eight on write clocks
are not scheduled and arrive with the write clocks, near the mean flop
arrival.

======== ================================ ======== ============================================
group    sinks                            offset   reason
======== ================================ ======== ============================================
REF      ``clk1`` of REF0 to REF5 and     0.55 ns  kept, met within 0.06 ns at ss and ff; the
         their select registers           early    enable keeps 0.66 ns of setup slack
GS       ``clk1`` of GS_EVEN and GS_ODD   0.45 ns  kept, met within 0.10 ns at ss and ff
         and their select registers       early
write    ``clk0`` of all eight banks      none     balanced to the mean flop arrival, as in 1.1
WIN      next-window registers            none     the reference read keeps 1.8 ns of setup slack
======== ================================ ======== ============================================

The enable paths end at the gates' ``GATE`` pins, and the select paths at
the select registers' ``D`` pins. Setup is timed at ss and hold at ff, in
both modes, on wires that the open extractor gives for each corner
(``make eco2-enable-paths``, on the layout of run r14). The worst of each row
is in mode ``func``. The worst hold of every enable is the path from the
select register through the OR2:

================= ================================ ============= ============ ============= ============ ==============================
pins              port selected by                 enable setup  enable hold  select setup  select hold  worst enable setup starts at
                                                   at ss, ns     at ff, ns    at ss, ns     at ff, ns
================= ================================ ============= ============ ============= ============ ==============================
REF ``clk1``      ``read_bank[b]``                 0.664         0.311        1.690         1.010        ``u_gatectl.prefetch``
REF ``clk0``      ``write_bank[b]``                6.034         0.317        6.870         0.778        ``u_refstore.write_gate[8]``
GS ``clk0``       ``write_even``, ``write_odd``    7.204         0.328        8.165         0.564        ``u_gatectl.decide_valid``
GS ``clk1``       ``read_even``, ``read_odd``      5.059         0.314        5.705         0.838        ``u_fir.pre_valid``
================= ================================ ============= ============ ============= ============ ==============================

The clock check holds every SRAM pin to the insertion limit of 4.0 ns, and
each scheduled pin and select register within 0.15 ns of its offset at ss and
ff. The write clocks have no tolerance of their own. They arrive at 3.631 to
3.810 ns at ss, against a flop mean of 3.745 ns, and are held only by the
insertion limit and by sign-off's setup and hold checks. Each pin now sees a
transition of 0.14 to 0.18 ns at ss from its gate, where the ``clkbuf_8`` gave
below 0.1 ns.

Measured arrivals
~~~~~~~~~~~~~~~~~

The clock check of the 1.2 layout (``make eco2-clock-check``, run r14)
measured 5,520 flops outside the schedule, the eight select registers of the
write clocks among them. ``doc/skew_schedule_1_2.csv`` is the schedule that it
held the layout to (its groups REF_SELECT and GS_SELECT list the
``select1_q`` registers of the REF and GS banks), and
``doc/clock_arrivals_1_2.csv`` holds every figure of the check by scene, as
``doc/clock_arrivals.csv`` does for release 1.0.

=================================== =========== ===========
figure                              ss          ff
=================================== =========== ===========
largest insertion delay, ns         3.965       1.611
mean flop arrival, ns               3.745       1.472
earliest and latest flop, ns        3.362-3.965 1.219-1.611
flop skew, ns                       0.602       0.392
hold cells, share of cell area      0.26%       0.26%
=================================== =========== ===========

Each scheduled pin, with its arrival, its target (mean flop arrival less the
offset, scaled at ff) and its miss (positive where it arrives earlier than
scheduled). The select register of each read clock arrives within 1 ps of its
pin and is held to the same target:

=================== ===== ============= ============= ============= =============
pin                 group arrival at ss target at ss  miss at ss    miss at ff
=================== ===== ============= ============= ============= =============
REF0 ``clk1``       REF   3.218         3.195         -0.023        -0.037
REF1 ``clk1``       REF   3.208         3.195         -0.013        +0.019
REF2 ``clk1``       REF   3.246         3.195         -0.051        +0.040
REF3 ``clk1``       REF   3.220         3.195         -0.025        -0.037
REF4 ``clk1``       REF   3.164         3.195         +0.031        +0.034
REF5 ``clk1``       REF   3.249         3.195         -0.054        +0.054
GS_EVEN ``clk1``    GS    3.390         3.295         -0.095        +0.077
GS_ODD ``clk1``     GS    3.350         3.295         -0.055        +0.092
=================== ===== ============= ============= ============= =============

The delay pads of each SRAM branch in the routed layout of 1.1, between its
tap and its ``clkbuf_16``:

===================== ======================================== =====================================================
bank                  ``clk0``                                 ``clk1``
===================== ======================================== =====================================================
REF0                  ``clkbuf_8``                             none
REF1                  ``clkbuf_8``                             ``clkbuf_1``
REF2                  ``clkdlybuf4s15_2``, ``clkbuf_2``        ``clkdlybuf4s15_2``, ``clkbuf_16``, 2 x ``clkbuf_1``
REF3                  ``clkbuf_8``                             none
REF4                  ``clkbuf_8``                             ``clkdlybuf4s15_2``
REF5                  ``clkdlybuf4s15_2``, ``clkbuf_2``        3 x ``clkdlybuf4s15_2``
GS_EVEN               3 x ``clkdlybuf4s15_2``                  4 x ``clkdlybuf4s15_2``, ``clkbuf_1``
GS_ODD                3 x ``clkdlybuf4s15_2``                  4 x ``clkdlybuf4s15_2``, ``clkbuf_8``
===================== ======================================== =====================================================

Expected power
--------------

These figures are an estimate, made before the ECO ran. They take the power
that sign-off computed at tt from the activity of the 1.1 sign-off's workload
(run r12B) and the pulse counts of the same workload on the 1.2 RTL, and they
rest on the SRAM's typical-only view.

That view gives each clock pin the same internal energy, 13.81 pJ at each
rising and at each falling edge, whatever the values of ``csb0``, ``web0`` and
``csb1``. A pin that takes every cycle of ``clk_smp`` therefore draws
2 x 13.81 pJ x 80 MHz = 2.210 mW, and a macro 4.419 mW, which is the internal
power that sign-off reports for each of the eight macros. A closing pulse
draws the same energy as an access. A gated pin draws 2.210 mW times its
pulses over the cycles of the run.

The counts come from the workload run of ``make eco2-clock-rule``, which
writes them to ``build/eco2/checks/clock_rule/pulse_rates.txt``. The run has
31,450 counted ``clk_smp`` cycles (393 us: the start-up and five traces at
full rate, with 1,039 refreshes). A pin takes one pulse in each selecting
cycle and one closing pulse after each run of consecutive selecting cycles,
so its closing pulses are the number of those runs. Each gate-state bank takes
2,304 writes (384 sweep rows and 5 x 384 write-backs) and 1,921 reads (the
start-up read and 5 x 384), and the reference banks take 4,156 writes (4 words
for each of the 1,039 refreshes) and about 1,024 reads each per trace. The
selecting cycles are those that the static probability of each chip select in
the 1.1 activity gives.

======= ======== ========= ======= ======= ======= ========== =========
bank    pin      selecting closing pulses  share   before, mW after, mW
======= ======== ========= ======= ======= ======= ========== =========
REF0    ``clk0`` 732       183     915     2.91%   2.210      0.064
REF0    ``clk1`` 5,116     12      5,128   16.31%  2.210      0.360
REF1    ``clk0`` 668       167     835     2.66%   2.210      0.059
REF1    ``clk1`` 5,124     15      5,139   16.34%  2.210      0.361
REF2    ``clk0`` 644       161     805     2.56%   2.210      0.057
REF2    ``clk1`` 5,114     15      5,129   16.31%  2.210      0.360
REF3    ``clk0`` 704       176     880     2.80%   2.210      0.062
REF3    ``clk1`` 5,125     15      5,140   16.34%  2.210      0.361
REF4    ``clk0`` 688       172     860     2.73%   2.210      0.060
REF4    ``clk1`` 5,117     15      5,132   16.32%  2.210      0.361
REF5    ``clk0`` 720       180     900     2.86%   2.210      0.063
REF5    ``clk1`` 5,110     10      5,120   16.28%  2.210      0.360
GS_EVEN ``clk0`` 2,304     1,921   4,225   13.43%  2.210      0.297
GS_EVEN ``clk1`` 1,921     1,921   3,842   12.22%  2.210      0.270
GS_ODD  ``clk0`` 2,304     1,921   4,225   13.43%  2.210      0.297
GS_ODD  ``clk1`` 1,921     1,921   3,842   12.22%  2.210      0.270
total            43,312    8,805   52,117          35.354     3.662
======= ======== ========= ======= ======= ======= ========== =========

The closing pulses add 0.62 mW to the macros. The clock tree changes only at
the ends of the SRAM branches. In 1.1 the 16 ``clkbuf_8`` that the gates
replace draw 0.109 mW of internal power and their pin nets 0.047 mW of
switching power. A gate's clock input draws 0.026 pJ in every cycle (2.1 uW a
gate at 80 MHz), and its output and pin net switch only with the pulses, so
the 16 gates and their nets come to about 0.046 mW. A select register takes
0.040 pJ of internal power at each pulse, and its clock pin adds 1.8 fF to the
pin net, so the 16 registers add about 0.006 mW. The gates' larger input adds
about 0.004 mW on the long wires, and the enable inverters and OR2 cells,
which switch only with the chip selects and the select registers, add less
than 0.001 mW. The cells upstream of the gates still toggle in every cycle.

=================================================== ============ ============
item                                                1.1, mW      1.2, mW
=================================================== ============ ============
macro internal power                                35.35        3.66
macro switching and leakage power                   0.19         0.19
3 mW per macro, added by the locked limits          24.00        24.00
macros, as sign-off counts them                     59.54        27.85
SRAM branch ends (gates, select registers, nets)    0.16         0.06
rest of the block                                   47.79        47.79
``power_mw``                                        107.49       75.70
=================================================== ============ ============

The expected saving is 31.8 mW, 30% of the block's power on the workload.
It is what the typical-only view predicts. That view does not tell a cycle
without an access from one with an access, so the macros' real saving can be
smaller. The static IR check counts each macro at its Liberty power and
3 mW, so the power that it counts for each macro falls by about 4 mW, and the
ECO's sign-off measures the drop. The pulses of each pin in the workload run
must equal its selecting cycles and closing pulses above, because the
accesses are those of 1.1.

Verification
------------

The checker of the clock rule (``tests/eco2/macro_clock_rule.sv``) is bound
to the macro's module, so it finds the pins of all eight macros in the RTL
and in a flat netlist alike. At each rising edge of ``clk_smp`` it takes the
port's chip select as it stood before that time step, and it counts the pin's
rises in each cycle. A run fails when a pin rises
in a cycle that neither selects its port nor follows a selecting cycle, when
a selecting cycle or the cycle after one has no rise, or when a pin rises
more than once in a cycle. ``make eco2-clock-rule`` runs every run of the
bench list with the checker, and ``make eco2-clock-rule-bad`` shows that it
fails a gate held open, a gate held shut and a gate without its closing pulse
(``no_closing_pulse``), as described in *Oswestry-XCOR verification*, section
*Release 1.2 clock rule*. The workload run prints each pin's selecting
cycles, closing pulses, pulses and pulse rate, which the record compares with
the table in `Expected power`_.

The rule is checked on the RTL and, with every run of the bench list, on the
routed netlist (``make eco2-clock-rule-netlist``), by the project's own
checker. Sign-off's bench must not reach inside the design, so its runs and
its gate-level runs leave the checker out. The open row that the closing
pulse removes is argued from the kit's netlist of the macro and simulated
nowhere.

The ECO
-------

``make eco2-layout`` builds the layout of 1.2, in ``build/eco2/final/``, from
the routed database of 1.1 (``build/eco1/final/``):

#. ``make eco2-sources`` applies the patches of 1.1 and then
   ``eco2/rtl.patch`` and ``eco2/tb.patch`` to copies of ``rtl/`` and ``tb/``
   in ``build/eco2/``, which ``eco2/design.json`` names. ``make eco2-synth``
   synthesizes the patched RTL with the settings of 1.1, its late derate of
   20% included.
#. ``flow/clock_gate_insert.tcl`` puts each of the 16 gates in the place of
   its branch's last ``clkbuf_8``, with its enable inverter
   (``sky130_fd_sc_hd__inv_2``) on the port's ``csb`` net, its OR2 and its
   select register beside it, legalizes the new cells with every other cell
   locked, and routes the changed nets again.
#. The open extractor and timer measure the arrivals at the gated pins, as
   the clock check and sign-off do.
#. ``flow/clock_gate_eco.tcl`` reports the enable paths, trims the 16 SRAM
   branches as in `Clocking`_, repairs the new logic where it fails with
   every released cell held, routes the changed nets again, repairs antennas
   and fills the rows.

``signoff/xcor_eco2.toml`` signs off the ECO layout with the locked limits of
1.0, and its frozen table holds the released cells of 1.1 outside the SRAM
clock branches as they were.
