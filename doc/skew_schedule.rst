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
SRAM branch drivers       ``clkbuf_16`` beside its tap, ``clkbuf_8`` 30 um before the pin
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

SRAM clock branches
~~~~~~~~~~~~~~~~~~~

Every SRAM clock pin has a branch of its own from the trunk, which no local
tree touches. A tap on the trunk drives a ``clkbuf_16`` beside it, which
drives the wire across the channel to a ``clkbuf_8`` placed 30 um before the
pin. The pin therefore sees a short, sharp edge (below 0.1 ns at ss), and the
long wire ends on a standard-cell input, which the router can protect against
the antenna rule. The branch's delay cells go between the tap and the
``clkbuf_16``, where they neither load the trunk nor drive the long wire. The
write clocks (``clk0``) are balanced to the flops. The read clocks (``clk1``)
face the channel, so their branches arrive early enough to be scheduled.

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
``build/cts/skew_schedule.csv``. The slacks below are those of the worst read
path and the worst address path of each group, in ``func`` at ss. The slacks
at zero offset come from the placed layout with the tree built, as the stage
measures them. The slacks at the offset come from the clock check on the
routed layout with extracted parasitics.

===== =============================== ========= ====== =========== ===========
group sinks                           direction offset read, ns    address, ns
===== =============================== ========= ====== =========== ===========
REF   ``clk1`` of REF0 to REF5        early     0.55   1.24 / 1.87 2.88 / 1.99
GS    ``clk1`` of GS_EVEN and GS_ODD  early     0.45   3.81 / 4.11 4.75 / 4.11
WIN   next-window registers           late      none   1.79
===== =============================== ========= ====== =========== ===========

Each slack pair is at zero offset and at the scheduled offset, in ns.

- REF moves the reference read, from the REF banks' read data through the
  six-way bank mux to the next-window register, in half a cycle. It pays on
  the full-cycle path from the gate-state register through the offset add to
  the REF read address pins. The even split would be 0.82 ns, but the REF
  branches reach only 0.575 ns early with no delay cell, so REF is held to
  0.55 ns.
- GS moves the gate-state read to its register, in half a cycle, and pays on
  the gate counter's path to the gate-state read address. Its split,
  (4.751 - 3.811) / 2, rounds down to 0.45 ns.
- WIN is not scheduled. After the REF offset the reference read meets setup
  with 1.79 ns to spare, so a late window clock would only take time from the
  window to the multipliers and add hold repair at ff.

The offsets are set at ss. At ff every delay of the tree shrinks, so there an
offset is held against its ss value scaled by the ratio of the mean flop
arrivals at the two corners (1.431 / 3.612 = 0.40). This scaling is the
project's own rule, not a figure from the specification.

Scan across skew groups
~~~~~~~~~~~~~~~~~~~~~~~

Where a scan chain passes between a register of the late window group and one
outside it, the stage puts a ``sky130_fd_sc_hd__dlxtn_1`` lockup latch
(``lockup_N``) into the chain. The latch is open while the launching clock is
low and holds the shifted bit for half a cycle, which covers the offset. It
takes its clock from the launching flop's clock net. SRAMs are in no chain, so
the REF and GS groups need no latch. The latches of a run are listed in
``build/cts/lockup_latches.txt``. No scan chain passes between offset groups
in this layout: the REF and GS sinks are SRAM clock pins, which are in no
chain, and the window group is not scheduled, so the stage placed no latch.

From release 1.3 the select registers of the SRAM clock gates are on the
chains, and the eight of the read clocks belong to the groups ``REF_SELECT``
and ``GS_SELECT`` with their pins' offsets. A link into such a register from
a flop on the mean arrival only gains hold margin. A link out of it launches
early by the offset, so the ECO stage of 1.3 repairs hold on those links with
delay buffers in every mode and at both corners, and adds no lockup latch,
which would hang one more load on the gated macro clock net (see *Release
1.3: test closure*, section *Scan chains*).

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

The figures below are from the clock check of the release run (``runs/``,
r08). It measured 4,932 flops on ``clk_smp`` outside the schedule. The
modes ``func`` and ``shift`` gave the same figures, since both share the
tree. ``build/final/clock_check_arrivals.csv`` holds every figure of the
check by scene. ``doc/clock_arrivals.csv`` is that table for the layout of
r08, written by the clock check of commit d1d3ccc on that layout, after a fix
that stopped the wrong-offset case from overwriting the table.

=================================== ========= =========
figure                              ss        ff
=================================== ========= =========
largest insertion delay, ns         3.80      1.61
mean flop arrival, ns               3.61      1.43
earliest and latest flop, ns        3.36-3.80 1.22-1.61
flop skew, ns                       0.44      0.39
hold cells, share of cell area      0.24%     0.24%
=================================== ========= =========

The farthest sinks at both corners are flops of the FIR stage near the west
pins (``u_fir.group3[1][*]``, 3.80 ns at ss). The hold cells are the 212 buffers that hold repair added,
961 um2 of 393,659 um2 of standard cells. The SDCs set no slew limit on clock
paths apart from the design-wide 0.5 ns, so the check's clock slew item is
reported as not applicable; sign-off's electrical check holds that limit.

Each scheduled pin, with its arrival, its target (mean flop arrival less the
offset, scaled at ff) and its miss (positive where it arrives earlier than
scheduled):

=================== ===== ============= ============= ============= =============
pin                 group arrival at ss target at ss  miss at ss    miss at ff
=================== ===== ============= ============= ============= =============
REF0 ``clk1``       REF   3.065         3.062         -0.003        -0.054
REF1 ``clk1``       REF   3.055         3.062         +0.006        +0.002
REF2 ``clk1``       REF   3.096         3.062         -0.035        +0.033
REF3 ``clk1``       REF   3.059         3.062         +0.003        -0.051
REF4 ``clk1``       REF   3.126         3.062         -0.064        -0.021
REF5 ``clk1``       REF   3.131         3.062         -0.069        +0.031
GS_EVEN ``clk1``    GS    3.270         3.162         -0.108        +0.061
GS_ODD ``clk1``     GS    3.220         3.162         -0.058        +0.076
=================== ===== ============= ============= ============= =============

Every offset is within 0.11 ns of its schedule at both corners, against the
limit of 0.15 ns. These offsets rest on the SRAM's typical-only timing view
only through the read and address slacks that set them; the arrivals
themselves are clock-tree delays of standard cells and wires.

Trim after routing
~~~~~~~~~~~~~~~~~~

The clock tree stage balances on the router's own estimates, and the router's
own extraction disagrees with the kit's extractor and timer, which the clock
check and sign-off use, by up to 0.2 ns at an SRAM clock pin. The ECO stage
(``flow/eco.tcl``) therefore starts from arrivals that the open extractor and
timer measure on the routed layout (``build/eco/arrivals.csv``). Every
scheduled pin that misses its offset by more than 0.05 ns at ss or ff has its
branch pads resized toward the offset. Where every pad already has its
slowest size and the pin is still early, one more ``clkbuf_1`` pad goes ahead
of the branch's ``clkbuf_16``, and it stays only if it lowers the miss. The
changed nets are then routed again. In the release run this resized pads of
REF1, REF4, REF5 and GS_ODD and added a pad to REF2 and GS_EVEN, whose
misses had been 0.05 to 0.15 ns. The router's timing predicts a pad that it
has just added less well than a resized one: GS_EVEN was predicted at
0.08 ns and measured 0.11 ns late. The same stage gives a clock gate whose
output misses the SDC's slew limit the strongest size (one in the release
run), which moves the flops behind it up to 0.15 ns earlier.

To check a different schedule file, give it as ``SCHEDULE`` to
``scripts/clock_check.tcl``. ``make clock-check-bad`` moves the first group's
offset by 0.5 ns and requires the check to fail on it.
