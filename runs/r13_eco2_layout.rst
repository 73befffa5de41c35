r13: release 1.2, the clock gate ECO in the working tree
=========================================================

Two layouts of release 1.2 were built in the working tree by ``make
eco2-layout`` on the routed 1.1 database that ``make`` rebuilds (the same
database as runs r11 and r12), and each had a whole sign-off of
``signoff/xcor_eco2.toml`` without ``--record`` into a folder of its own
(``--out build/signoff/eco2-try`` and ``eco2-try2``). Neither is the release
run, which is r14.

r13A: the gates alone
---------------------

Commit 1681baf (with the frozen table written again afterwards, see below).
Each of the 16 macro clock pins had a ``sky130_fd_sc_hd__dlclkp_4`` in place
of its branch's last ``clkbuf_8``, enabled by the inverse of the port's chip
select through an ``inv_2``. The insertion stage took 9 s and the trim stage
15 s.

The gate is about 0.11 ns slower than the buffer. Measured on the open
extractor's wires before the trim, the REF read clocks stayed within 0.072 ns
of their 0.55 ns offset (they had been 0.04 to 0.11 ns early in 1.1), the GS
read clocks were 0.045 to 0.093 ns late at ss and 0.084 to 0.096 ns early at
ff, and the write clocks were up to 0.240 ns late (REF0 ``clk0`` at 3.985 ns
against the flop mean of 3.745 ns, 15 ps inside the insertion limit). The trim
resized 12 branch cells and took one pad out of REF0 ``clk0``. The clock check
then passed with insertion 3.965 ns and skew 0.602 ns, as in 1.1, and offsets
within 0.092 ns.

The sign-off gave ``power_mw`` 75.10 against 107.49 in 1.1, setup +0.472 ns
and hold +0.051 ns, as in 1.1. It failed two checks::

   FAIL  frozen       8 of 9 items passed
         fail clock_tree: 9 changes: clock_u_refstore_u_bank0_clk0_0 (was ... on
         clock_u_refstore_u_bank0_clk0_delay_148.X ..., is ... on clock_u_refstore_u_bank0_clk0_tap.Y ...),
         u_gatestate.u_bank_even.u_macro (was on clock_u_gatestate_u_bank_even_clk0_2.X ...,
         is on u_gatestate.u_bank_even.u_clk0_gate.u_cell.GCLK ...) ... and 4 more
   SIGNOFF FAIL xcor_eco2 (not signed off): 29 passed; failed: frozen, record

The frozen table named every released cell that went, moved or changed
size, but not the eight macros and the one ``clkbuf_16`` that take their
clock from a new driver. ``scripts/frozen_gates.py`` now compares the driver
of every clock input in the two DEFs and names those cells too, and the
frozen check alone then passed (9 of 9 items). The record check fails in any
run without ``--record``.

The design review of this plan (``doc/design_review.rst``, G1) then found
from the kit's SRAM netlist that a port keeps the word line of its last access
open while its clock pin stays low. With the gates alone, 1,952 writes of the
workload land in a row that the other port of the same macro still holds
open, which neither the SRAM's model nor its typical-only view shows. The
fix, one more pulse after every access, gave r13B.

r13B: the closing pulse
-----------------------

Commit fde6f48. Each gate's enable is now the inverted chip select or a
select register on the gated clock, through an ``or2_2``, so 64 cells are
added. The select registers of the read clocks join their pins' schedule
groups (REF_SELECT, GS_SELECT). The insertion and trim stages took 2 min 10 s
in all. The trim resized 10 branch cells and took the pads out of REF0 and
REF3 ``clk0``. The clock check passed with insertion 3.965 ns, skew 0.602 ns
over 5,520 flops (the eight select registers of the write clocks among them)
and offsets within 0.095 ns.

The enable of a REF read gate now passes the inverter and the OR2 after the
decode, so its setup slack at ss fell from 1.369 ns (r13A) to 0.664 ns at
REF2, still positive with the 0.55 ns offset kept.

The sign-off (``eco2-try2``) passed every check but frozen and record, with
``power_mw`` 75.74, setup +0.472 ns, hold +0.051 ns, IR drop 0.307%, and the
goals met (64 cells added, 18 removed, 5 moved, 141 nets rerouted). The
frozen check failed on the new select registers::

   FAIL  frozen       7 of 9 items passed
         fail clock_tree: 16 changes: u_gatestate.u_bank_even.select0_q$_DFF_P_ (added), ...
         fail listed: 1 frozen.except names that match no change: u_*.select?_q$_DFF_P_

Sign-off matched no cell with that pattern. With the two patterns
``u_*.select0_q*`` and ``u_*.select1_q*`` (commit 0660d90) the frozen check
alone passed, 9 of 9 items, on the same layout. A first clean ``make
signoff`` of fde6f48 was stopped during its 1.0 part once this was found,
and r14 ran on 5de2090.

========================= ============ ============
figure                    r13A         r13B
========================= ============ ============
cells added, removed      32, 17       64, 18
cells moved, resized      3, 12        5, 10
nets rerouted             104          141
``power_mw``              75.10        75.74
setup at ss, ns           +0.472       +0.472
hold at ff, ns            +0.051       +0.051
REF enable setup, ns      1.369        0.664
IR drop                   0.306%       0.307%
========================= ============ ============
