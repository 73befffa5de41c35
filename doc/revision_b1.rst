Release 1.6: revision B1 of the 90 MHz grade
============================================

Revision B1 is revision B0 (*Release 1.5: revision B0 of the 90 MHz grade*)
with one change to the enable of the 16 SRAM clock gates, made in metal only
on B0's routed layout. It closes two weaknesses that every release since 1.3
carries in the reset term ``~rst_n`` of those enables:

- With ``rst_smp_n`` held low and ``clk_smp`` running, every SRAM clock pin
  pulses at every edge, about 35 mW of macro clock power on the typical view,
  for as long as the reset is held (review T12). The integration notes of 1.3
  to 1.5 ask you to stop ``clk_smp`` in a long reset instead.
- ``~rst_n`` asserts asynchronously, so it reaches the enable of every idle
  gate untimed, and an assertion inside a gate's setup window can give a
  narrow pulse below the macro's 0.978 ns minimum width (review T5).

``make grade90b1-layout`` builds B1 into ``build/grade90b1/`` from B0's final
database, ``grade90b1/rtl.patch`` gives the RTL (after the grade's patches),
and ``signoff/xcor_90_b1.toml`` signs it off with the grade's locked limits
and a frozen table against B0's layout.

Reset behaviour of the SRAM clock pins
---------------------------------------

The enable of each gate becomes ``~csb | select_q | release_edge``, where

- ``reset_q`` is a register on the free ``clk_smp``, with no reset of its own,
  that loads ``rst_n`` at every edge, and
- ``release_edge = rst_n & ~reset_q`` is 1 only in the cycle after the first
  edge at which the core is out of reset.

``rst_n`` is the core reset behind its synchronizer in ``func`` (the reset pin
itself while ``test_mode`` is 1). The rule, as the specification states it
from release 1.6 on, is this. In ``func`` and in capture cycles a pin pulses
at a ``clk_smp`` edge exactly when its chip select is low at that edge, when
its select register holds 1, or when ``rst_n`` was 1 before this edge and 0
before the one before, and at no other edge. In ``func`` that last edge is
``E0 + 2``, ``E0`` being the first edge at which the synchronizer samples
``rst_smp_n`` high (the specification's Start-up section). In scan shift every
pin pulses at every edge, as in 1.3 to 1.5.

From that rule follow the figures that the bench checks:

- While ``rst_smp_n`` is held low, a pin pulses at most once, at the first
  edge of the reset and only where its select register holds 1 (an access at
  the edge before the reset, or a value that power-up or scan left). The count
  does not grow with the reset's length: a reset held for 10,000 cycles gives
  each pin at most one pulse, against 10,000 in B0.
- The first edge after the core leaves reset, ``E0 + 2``, finds every chip
  select high, since the start-up timer holds the sweep's first write to
  ``E0 + 3``. Every pin pulses there, so every row is closed and every select
  register holds 0 before the first access, whatever state power-up, a random
  start or scan shift left, and also where ``clk_smp`` stopped during the
  reset, as the power-up sentence of the integration notes allows.

======================================= ============================================
start of the reset                      what the pins do
======================================= ============================================
an access at the edge before            one closing pulse at the first edge in reset
power-up or a random start, X or 0/1    a pulse at the first edge where the select
                                        register holds 1; every pin at ``E0 + 2``
after scan shift                        as a random start
``clk_smp`` stopped during the reset    a pulse at ``E0`` where the select register
                                        holds 1; every pin at ``E0 + 2``
any reset of the minimum length         every row closed and every select register 0
(9 cycles)                              after ``E0 + 2``
======================================= ============================================

B0's gates opened at every edge in reset, so its rows closed inside the
reset, at ``E0`` and ``E0 + 1`` at the latest. B1 cannot close them there.
Any register that knows of the release before ``E0 + 2`` would have to read
the synchronizer's first stage, which the reset crossing scheme forbids (every
stage but the last may feed only the next flop), or the pin itself, which is
asynchronous. ``E0 + 2`` is early enough because no port is selected before
``E0 + 3``.

Timing of the reset term
~~~~~~~~~~~~~~~~~~~~~~~~~

Both terms of ``release_edge`` change only at ``clk_smp`` edges while the core
runs. The release of ``rst_n`` is a timed path from the synchronizer's last
flop, and ``reset_q`` is a register on ``clk_smp``. The asynchronous assertion
of ``rst_n`` meets ``reset_q`` at 1, so ``release_edge`` stays 0 through it,
and no idle gate sees its enable move. Setup and hold of the gates on the new
term are timed at ss and ff in ``func`` and ``capture`` by sign-off and by
``make grade90b1-enable-paths``.

Two asynchronous changes remain, and each is followed by a pulse at
``E0 + 2`` that closes every row whatever the narrow pulse did:

- The chip selects come from registers with an asynchronous reset, so a reset
  that asserts inside a gate's setup window in a cycle that selects its port,
  with no access at the edge before, lowers that gate's enable there. That
  gate may give a narrow pulse, and the macro's own chip select setup is
  violated at the same edge in any case. In B0 the rising ``~rst_n`` covered
  this case and left the idle gates exposed; B1 leaves the idle gates still.
- A reset that asserts again between ``E0 + 1`` and ``E0 + 2``, when
  ``rst_smp_n`` was high for under three cycles, meets ``reset_q`` at 0 and
  ``release_edge`` at 1, so it lowers the enable of every idle gate untimed.
  Inside the setup window before ``E0 + 2`` every pin may then give a narrow
  pulse. The interface asks for a reset of at least 100 ns but sets no least
  high time between two resets, so this case stands, argued only.

Scan shift and capture
~~~~~~~~~~~~~~~~~~~~~~~

In ``shift`` the gates' test enable is ``scan_en``, so every pin pulses at
every edge, and the ``reset_q`` registers shift on their chains. In
``capture`` ``test_mode`` takes the reset pin around its synchronizer, so
``rst_n`` is the pin, which the tester drives as an input timed against both
clocks. A pin then pulses at the first capture edge after the tester raises
``rst_smp_n``, as well as in selecting cycles and after them. In the layout
each ``reset_q`` is a scan flop, so after shift it holds the shifted value
rather than ``rst_n`` of the edge before: where that value is 0 and the reset
pins are high, the gates that it serves pulse at the first capture edge. The
rule therefore reads ``reset_q`` where the RTL's statement reads ``rst_n`` of
the edge before; the two agree from the first edge after shift on. The block
is reset after scan test, as before.

The change in metal
-------------------

The synthesized enable of each gate is an OR3 whose reset input is ``~rst_n``
from one of seven inverters, each fed by a branch of the reset tree and
feeding only OR3 inputs of SRAM gates. At each inverter the change takes three
spares of one cluster: a scan flop on a ``clk_smp`` leaf (``reset_q``, its
``D`` on the nearest branch of the reset tree), a NOR2 that takes the
inverter's output and the flop's output, and a ``buf_4`` that drives the
NOR2's result to the OR3 inputs in place of the inverter's output.
``grade90b1/release_sites.csv`` lists the sites.

============== ================================= ============ ========== ============ ===========
inverter       enables (OR3) served              cluster      reset pin  inverter to  buffer to
                                                              to flop    NOR2         OR3
============== ================================= ============ ========== ============ ===========
rebuffer16142  GS even clk0, REF2 clk1           estimator 5  46 um      110 um       174-227 um
_1323_         GS even clk1, GS odd clk1         host 1       101 um     209 um       135-240 um
_1329_         GS odd clk0, REF5 clk1            refstore 1   12 um      18 um        270 um
_1324_         REF0 clk0, REF0 clk1, REF1 clk0   fir 0        61 um      344 um       542-554 um
rebuffer12319  REF1 clk1, REF2 clk0              lanes 3      72 um      83 um        128-134 um
rebuffer12327  REF3 clk0, REF3 clk1, REF4 clk0   fir 0        61 um      142 um       429-444 um
rebuffer12329  REF4 clk1, REF5 clk0              lanes 0      195 um     179 um       158-161 um
============== ================================= ============ ========== ============ ===========

Distances are Manhattan, between the cells' origins; the three cells of a site
lie within 22 um of each other. The flops must be on the free clock, so they
come from the units' clusters, whose flops sit on ``clk_smp`` leaves (host
cluster 1 has one, on chain 6); the SRAM clusters' flops are on the gated nets
and would lose the release while their gate is shut. The fir cluster gives
both of its plain flops, so the next free-clock plain flops for the west REF
gates lie 593 to 639 um away. These are wires across the core, longer than
the 200 um reach that B0's plan gives for a change inside one unit, and each
is driven by the inverter of B0 or by the cluster's ``buf_4``.

A first layout took the NOR2 near the enables and the flop's output across the
core, with no buffer. It broke the 0.5 ns slew limit of the SDCs on 11 nets
(up to 2.1 ns at ss, a ``nor2_1`` driving two OR3 inputs 370 um apart) and one
NOR2's capacitance limit, which the ECO stage did not check then. It now
fails on any slew or capacitance violation. Where a choice of spare made the
router move a neighbouring net, the next spare of the same kind in the
cluster was taken (lanes cluster 3).

The change makes 58 pin changes on 41 nets:

- 14 new nets, from each NOR2 to its buffer (``release_gate_0`` to
  ``release_gate_6``) and from each buffer to its OR3 inputs
  (``release_edge_0`` to ``release_edge_6``);
- 7 inverter outputs, which now feed only their NOR2;
- 7 branches of the reset tree, which gain a flop's ``D``;
- 7 flop outputs, which keep their chain link and gain a NOR2 input;
- 6 tie nets, which lose 28 spare inputs.

No cell is added, removed, resized or moved, fill included, and the clock
tree keeps its cells and sinks, since the taken flops were clock sinks of B0.
Only the 41 nets are routed again, on met1 to met4, so sign-off's
``nets_rerouted`` goal is 41.

Expected timing
~~~~~~~~~~~~~~~~

The ECO stage times the change on wires extracted with sign-off's rules, the
maximum rules at ss and the minimum rules at ff, with no new cell. The release
paths from the synchronizer's last flop through the inverters, NOR2 cells and
buffers to the gates keep at least 3.283 ns of setup at ss in ``func``
(19.678 ns in ``capture``, from the pin's budget). The paths from the taken
flops keep at least 0.581 ns of hold at ff, and the reset tree into the new
flops' ``D`` at least 0.375 ns (the lanes cluster 0 flop). The reset pin's
path into the gates in ``shift`` keeps 2.363 ns of setup (2.864 ns in B0,
timed by the same stage with no site). No slew or capacitance limit is broken
at either corner.

Antennas
~~~~~~~~~

The repair may use metal jumpers and the clusters' own spare diodes only. The
router put 2 jumpers on 2 of the changed nets and found no violation left; no
spare diode was needed. The stage fails on any antenna violation or routing
marker left, and on any changed cell.

Verification
------------

==================================================== ==========================================================
check                                                target
==================================================== ==========================================================
the new rule on B1's RTL, every bench run and scan   ``make grade90b1-clock-rule``
the new rule on B1's routed netlist                  ``make grade90b1-clock-rule-netlist``
B0's routed netlist fails the new rule               ``make grade90b1-clock-rule-netlist-bad``
10,000-cycle held reset, pulses at every pin         ``make grade90b1-held-reset``, ``grade90b1-held-reset-netlist``
held-reset power, B1 at most a tenth of B0           ``make grade90b1-held-reset-power``
resets from a random start, seeds 1 to 50            ``make grade90b1-reset-seeds``
four-state reset                                     ``make grade90b1-xstate``
spares taken and left                                ``make grade90b1-spare-check``
layout checks of B0 on B1                            ``make grade90b1-layout-checks``
==================================================== ==========================================================
