Clock tree and skew schedule
============================

The ``clk_smp`` tree is built on the placed layout by ``flow/cts.tcl``. It
starts at the ``clk_smp`` pin at the northeast corner, runs down the east edge
to the central channel and then west along the channel as one trunk. Local
trees hang from taps on the trunk, and every SRAM clock pin has a branch of
its own. The clock tree stage then applies the skew schedule below, which
moves the read clocks of the SRAM banks early by fixed offsets. ``clk_host``
gets its own tree, built by the tree builder from its port. Its clock gates
are ``sky130_fd_sc_hd__sdlclkp_4``, since each drives the wire to the root of
its gated tree.

Trunk
-----

The trunk runs at the median height of the flops, inside the channel, and
reaches from the westmost to the eastmost flop. It is routed on met3 and met4
with twice the width and spacing of those layers. Its repeaters are spread
evenly along the path, at most 700 um apart, and the first one sits at the
pin. At 1,000 um the far taps of a segment saw a 0.69 ns transition at ss on
extracted wires, over the SDC's 0.5 ns limit.

========================= ==============================================================
part                      cells
========================= ==============================================================
first repeater at the pin ``sky130_fd_sc_hd__clkbuf_16``
further repeaters         ``sky130_fd_sc_hd__clkinv_16``
taps on the trunk         ``clkinv_16`` where the trunk is inverted, ``clkbuf_16`` elsewhere
local trees               ``clkinv_8`` and ``clkinv_16``, at most 20 sinks a cluster
SRAM branch driver        ``clkbuf_16`` beside its tap, ``clkbuf_8`` near a far ``clk0`` pin
delays                    ``clkbuf_1``, ``clkbuf_2``, ``clkbuf_4`` and ``clkdlybuf4s15_2``
========================= ==============================================================

Inverters are used because at ss they take about half the time of buffers
for the same distance. With buffers the trunk alone took 2.6 ns to reach the
west end of the channel, and the flops there missed the insertion limit. The
first repeater is a buffer because its small input keeps the load on the
port's driver light.

The channel is split along its length into leaves about 400 um wide. Each
leaf has up to three taps, and each tap is the root of a local tree:

- the leaf's flops and latches,
- its clock gates, whose tap takes the trunk one repeater upstream, since a
  gated flop passes one more tree and the gate,
- its next-window registers, so that they can be clocked late as a group.

A clock gate whose flops spread over several leaves is copied into each
further leaf, with the same enables, so that every gated tree stays inside one
leaf.

Balancing
~~~~~~~~~

After the local trees are built, every leaf tap and every clock gate forms a
group. Each group is padded with delay cells ahead of its tap or its gate
until its mean arrival matches the latest group, at ss and at ff together.
The delay cells drive one cell input, so the size of the group does not matter.
A padded tap loads the trunk less than before, which speeds up the taps
downstream, so the balancing is repeated toward the same target until no group
is early. The write clocks (``clk0``) are padded to the mean arrival of the
flops in the same way.

Skew schedule
-------------

The SRAMs present read data after the falling edge, so every read has half a
cycle to reach its register. An early read clock (``clk1``) gives that path
time, taken from the full-cycle path into the same bank's address pins. The
offset of a group therefore splits the two slacks evenly:

``offset = (address slack - read slack) / 2``

Both slacks are measured on the placed layout at ss in mode ``func``, with the
tree built, and are first taken back to the mean arrival of the flops outside
the schedule. The offset is rounded down to 0.05 ns and held to at most 1.0 ns.
It is also held to the earliness that the group's slowest branch reaches
without any delay, because tapping the trunk further upstream would load it
and move every flop. A group whose offset comes out zero is not scheduled.
The next-window registers are clocked late only if the read path still has
negative slack after the early reference clock.

The stage derives the schedule afresh on every run and writes it to
``build/cts/skew_schedule.csv``. The last run on the full netlist gave:

===== =============================== ========= ========== ========= =============================================
group sinks                           direction offset, ns slacks, ns path that needs it
===== =============================== ========= ========== ========= =============================================
REF   ``clk1`` of REF0 to REF5        early     0.75       1.27/2.80 reference read to the next-window register
GS    ``clk1`` of GS_EVEN and GS_ODD  early     0.55       3.82/4.99 gate-state read to its register
WIN   next-window registers           late      none       2.02      not needed: the read meets setup with REF
===== =============================== ========= ========== ========= =============================================

The slacks are those of the read path and of the address path at zero offset.
The offsets are set at ss. At ff every delay of the tree shrinks, so there an
offset is held against its ss value scaled by the ratio of the mean flop
arrivals at the two corners (0.40).

Scan across skew groups
~~~~~~~~~~~~~~~~~~~~~~~

Where a scan chain passes between a register of the late window group and one
outside it, the stage puts a ``sky130_fd_sc_hd__dlxtn_1`` lockup latch
(``lockup_N``) into the chain. The latch is open while the launching clock is
low and holds the shifted bit for half a cycle, which covers the offset. It
takes its clock from the launching flop's clock net. SRAMs are in no chain, so
the REF and GS groups need no latch. The latches of a run are listed in
``build/cts/lockup_latches.txt``, and the last run placed none, because the
window group was not needed.

Measured arrivals
-----------------

``make clock-check`` measures the routed layout with parasitics extracted by
the kit's rules, max at ss and min at ff, in both modes. Arrivals are the late
arrival of the rising ``clk_smp`` edge at each clock pin. The check fails when
any limit is missed:

================================== ========================================
item                               limit
================================== ========================================
insertion delay to every sink      4.0 ns, SRAM clock pins included
skew among flops outside schedule  0.7 ns
each scheduled offset              within 0.15 ns of the schedule
hold cells                         under 8% of standard-cell area
clock-path slew                    the SDC's, where it sets one
================================== ========================================

The last run on the full netlist (4,932 flops on ``clk_smp``) measured these
figures. The modes ``func`` and ``shift`` gave the same figures, since both
share the tree.

=================================== ========= =========
figure                              ss        ff
=================================== ========= =========
largest insertion delay, ns         3.79      1.59
mean flop arrival, ns               3.60      1.42
flop skew, ns                       0.44      0.37
REF offset, ns (scheduled 0.75)     0.68-0.79 0.25-0.33
GS offset, ns (scheduled 0.55)      0.49      0.29
hold cells, share of cell area      0.24%     0.24%
=================================== ========= =========

At ff the scaled REF offset is 0.30 ns and the scaled GS offset 0.22 ns. Every
offset is within 0.08 ns of its schedule at both corners. The five farthest
sinks at ss are flops of the input stage at the west pins (3.79 ns). The SDCs
set no slew limit on clock paths, so the slew item is reported as not
applicable.

Trim after routing
~~~~~~~~~~~~~~~~~~

The clock tree stage balances on the router's own estimates, and the router's
own extraction disagrees with the kit's extractor and timer, which the clock
check and sign-off use, by up to 0.2 ns at an SRAM clock pin. The ECO stage
(``flow/eco.tcl``) therefore starts from arrivals that the open extractor and
timer measure on the routed layout (``build/eco/arrivals.csv``). Every
scheduled pin that misses its offset by more than 0.05 ns at ss or ff has its
branch pads resized toward the offset, after which the changed nets are routed
again. On the last run this moved REF2, REF5 and both GS pins, whose misses
were 0.07 to 0.12 ns. The same stage gives a clock gate whose output misses
the SDC's slew limit the strongest size, which on the last run moved the flops
of two strain FIFO entries 0.14 ns earlier and widened the flop skew from
0.31 to 0.44 ns at ss.

To check a different schedule file, give it as ``SCHEDULE`` to
``scripts/clock_check.tcl``. ``make clock-check-bad`` moves the first group's
offset by 0.5 ns and requires the check to fail on it.
