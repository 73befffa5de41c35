Clock tree and skew schedule
============================

The ``clk_smp`` tree is built on the placed layout by ``flow/cts.tcl``. It
starts at the ``clk_smp`` pin at the northeast corner, runs down the east edge
to the central channel and then west along the channel as one trunk. Local
trees hang from taps on the trunk, and every SRAM clock pin has a branch of
its own. The clock tree stage then applies the skew schedule below, which
moves the read clocks of the SRAM banks early by fixed offsets. ``clk_host``
gets its own tree, built by the tree builder from its port.

Trunk
-----

The trunk runs at the median height of the flops, inside the channel, and
reaches from the westmost to the eastmost flop. It is routed on met3 and met4
with twice the width and spacing of those layers. Its repeaters are spread
evenly along the path, at most 1,000 um apart, and the first one sits at the
pin.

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
REF   ``clk1`` of REF0 to REF5        early     0.65       1.31/2.79 reference read to the next-window register
GS    ``clk1`` of GS_EVEN and GS_ODD  early     0.55       3.85/4.99 gate-state read to its register
WIN   next-window registers           late      none       1.96      not needed: the read meets setup with REF
===== =============================== ========= ========== ========= =============================================

The slacks are those of the read path and of the address path at zero offset.
The offsets are set at ss. At ff every delay of the tree shrinks, so there an
offset is held against its ss value scaled by the ratio of the mean flop
arrivals at the two corners (0.41).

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
largest insertion delay, ns         3.70      1.61
mean flop arrival, ns               3.52      1.44
flop skew, ns                       0.29      0.33
REF offset, ns (scheduled 0.65)     0.61-0.78 0.14-0.35
GS offset, ns (scheduled 0.55)      0.77      0.44
hold cells, share of cell area      0.18%     0.18%
=================================== ========= =========

At ff the scaled REF offset is 0.27 ns and the scaled GS offset 0.23 ns. The
REF offsets are within tolerance at both corners. The GS pins come out about
0.22 ns earlier than scheduled at both corners, so the GS items of the check
fail. The router's own extraction of the same layout with the same rules,
timed the same way, places them within 0.11 ns of the schedule (0.04 ns at
ss), so the difference lies between the two extractors, and the stage balances
on the router's estimates. The five farthest sinks
at ss are the write clocks of REF0, REF3, REF1 and REF4 (3.66 to 3.70 ns) and a
window register (3.63 ns). The SDCs set no slew limit on clock paths, so the
slew item is reported as not applicable.

To check a different schedule file, give it as ``SCHEDULE`` to
``scripts/clock_check.tcl``. ``make clock-check-bad`` moves the first group's
offset by 0.5 ns and requires the check to fail on it.
