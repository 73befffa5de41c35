r06: whole sign-off from a clean checkout
=========================================

``make signoff`` ran on a clean checkout of commit b8e0fb4: synthesis,
floorplan, placement, clock tree, routing, ECO and finish, the project's own
checks, the hand-off views and the whole sign-off with ``--record``. It took
about 70 minutes. The verdict::

   OPEN  antenna      0 of 1 items passed
           fail nets: 21 nets break an antenna rule: clock_u_gatestate_u_bank_odd_clk1_0_net on met4
           at u_gatestate.u_bank_odd.u_macro/clk1 (ratio 5958.53, at most 4046.20) ...
   OPEN  drc          3 of 4 items passed
           fail rule/npc.2: 5 of 'npc.2 : min. npc spacing ... 0.27um' at (1587.08, 643.52) ...
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row xcor:record: remove the row
   SIGNOFF FAIL xcor (not signed off): 27 passed; failed: record; open: antenna, drc

The run wrote ``runs/signoff.csv``, which is committed, and the pending row
for it is removed, so the next run of the same layout ends open on antenna
and drc alone.

=============== =========
figure          value
=============== =========
setup slack     +1.171 ns
hold slack      +0.049 ns
placed cells    39,404
utilization     49.2%
power           101.1 mW
IR drop         0.037%
DRC markers     5
=============== =========

The antenna nets are the SRAM read clocks and address, select and data nets
that reach the SRAM pins on met4, the top signal layer, so neither jumpers
nor diodes at the driver fix them; a driver placed at each SRAM input pin is
the next fix. The npc.2 markers sit in the channel logic with tie cells
already padded, and their cause is the next thing to read in the DRC report.

This is the RTL freeze: the RTL last changed in commit 9fc0d7d, and later
RTL changes need a reason from a report, a review or a failing test.
