Integration notes
=================

``xcor`` is a hardened sky130hd block with eight SRAM macros, which you place
in the interrogator top level with its west edge toward the ADC capture block
and its northeast corner toward the clock generator. Its function and ports
are in the *Oswestry-XCOR specification* and the *Oswestry-XCOR interface
specification*. The figures below come from the final layout and the whole
sign-off run of release 1.0 (run r08, ``make signoff`` from a clean checkout
of commit d12ea38) unless a line names another source.

Outline
-------

The die is 3003.80 x 1874.08 um. The core is 2983.56 x 1852.32 um (1.61:1),
inset 10.12 um from the west and east edges and 10.88 um from the south and
north edges. Its width is set by a row of four SRAMs with 50 um gaps, and its
height by 46% utilization at the floorplan (*Oswestry-XCOR specification*,
Floorplan).

The SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.10 x 416.54 um) are
placed in two rows. In both rows the columns start at x = 60.26, 793.50,
1526.74 and 2259.98 um. The logic is placed in the 908 um channel between the
rows.

===== ========================== ================== =====================
row   banks, west to east        y (um)             orientation
===== ========================== ================== =====================
north REF0, REF1, REF2, GS_EVEN  1392.06 to 1808.60 MX (FS in the DEF),
                                                    read edge facing south
south REF3, REF4, REF5, GS_ODD   67.26 to 483.80    R0 (N in the DEF),
                                                    read edge facing north
===== ========================== ================== =====================

Pins
----

Every signal pin is 0.3 um wide and reaches 0.8 um into the die from its edge.
Positions are pin centres from the die's lower left corner, y on the west and
east edges and x on the south and north edges. The side pins face the central
channel at a 4.08 um step, and the south pins have a 5.52 um step.

======================= ======================= ===== ===== ===================
side                    pins                    layer count along the side (um)
======================= ======================= ===== ===== ===================
west                    ``smp_data[27:0]``      met3  28    878.90 to 989.06
west                    ``smp_trigger``         met3  1     993.14
west                    ``smp_valid``           met3  1     997.22
east                    ``host_in_data[31:0]``  met3  32    797.30 to 923.78
east                    ``host_in_ready``       met3  1     927.86
east                    ``host_in_valid``       met3  1     931.94
east                    ``clk_host``            met3  1     936.02
east                    ``rst_host_n``          met3  1     940.10
east                    ``host_out_data[31:0]`` met3  32    944.18 to 1070.66
east                    ``host_out_ready``      met3  1     1074.74
east                    ``host_out_valid``      met3  1     1078.82
south                   ``scan_in[7:0]``        met4  8     27.14 to 2965.62
south                   ``scan_out[7:0]``       met4  8     32.66 to 2971.14
south                   ``test_mode``           met4  1     1493.62
south                   ``scan_en``             met4  1     1499.14
north, northeast corner ``rst_smp_n``           met4  1     2958.26
north, northeast corner ``clk_smp``             met4  1     2968.38
over the core           ``VGND`` straps         met5  68    24.48 to 1846.88
over the core           ``VPWR`` straps         met5  68    38.08 to 1860.48
======================= ======================= ===== ===== ===================

``doc/pins.csv`` holds the same table. ``make pin-table`` writes it from
``build/final/xcor.def`` with ``scripts/pin_table.py``, which stops with an
error when a signal pin touches no die edge or the DEF has no ``PINS``
section. ``make pin-table-bad`` shows it failing on a DEF with ``smp_valid``
moved 5 um inside the west edge.

Clocks
------

``clk_smp`` enters on the north edge 35.4 um from the northeast corner, and
``rst_smp_n`` is 10.12 um west of it. The first buffer of the block's tree is
placed at the pin, and the tree runs down the east side into the channel and
west along it (*Clock tree and skew schedule*). ``clk_host`` enters on the east
edge among the host pins and has a tree of its own.

========================= ============================ ============================
item                      ``clk_smp``                  ``clk_host``
========================= ============================ ============================
frequency in operation    80 MHz (12.5 ns), the ADC    50 MHz (20 ns), asynchronous
                          sample clock divided by two  to ``clk_smp``
                          or its phase
frequency in scan test    25 MHz tester clock          25 MHz tester clock
setup uncertainty         0.375 ns                     0.6 ns
hold uncertainty          0.05 ns                      0.05 ns
source latency in the SDC none                         none
transition at the pin     from a ``buf_2`` driver      from a ``buf_2`` driver
largest insertion delay   3.80 ns at ss, 1.61 ns at ff given in the Liberty views
========================= ============================ ============================

The SDCs set no clock source latency and no clock transition. The clock pins
take the driving cell of every input, so the block was timed with the edge
that a ``sky130_fd_sc_hd__buf_2`` gives at the pin with no wire outside the
block. Drive each clock pin from a cell at least that strong, placed close to
the pin. The jitter of your source and tree must fit within the uncertainties
above.

Port budgets
------------

Every port budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The SDCs take that reference from
``at_mean_arrival``, which after the clock tree names a register clock pin near
the mean, and the hand-off SDCs name that pin outright (see `Hand-off
constraints`_). An input budget is the time after that edge at which
your side delivers the data to the pin, and an output budget is the time your
side needs from the pin to its capturing edge. Your registers on these paths
must therefore be clocked in step with the block's registers. Each Liberty view
gives the insertion delay of both trees (``min_clock_tree_path`` and
``max_clock_tree_path`` on the clock pins), so balance your tree to those
figures.

============================================ ============ ===================== ======================
ports                                        clock        input, max / min (ns) output, max / min (ns)
============================================ ============ ===================== ======================
``smp_valid``, ``smp_data``, ``smp_trigger`` ``clk_smp``  5.0 / 0.0
``host_in_data``, ``host_in_valid``          ``clk_host`` 9.0 / 0.0
``host_out_ready``                           ``clk_host`` 9.0 / 0.0
``host_out_data``, ``host_out_valid``        ``clk_host``                       9.0 / 0.0
``host_in_ready``                            ``clk_host``                       9.0 / 0.0
``scan_in[6:0]``, ``scan_out[6:0]``          ``clk_smp``  10.0 / 0.0            10.0 / 0.0
``scan_in[7]``, ``scan_out[7]``              ``clk_host`` 10.0 / 0.0            10.0 / 0.0
``rst_smp_n``, ``rst_host_n``                both         10.0 / 0.0 in capture
============================================ ============ ===================== ======================

The budgets are the same in every mode, apart from ``scan_in``, which is
timed in scan shift only, and the reset pins, which have a budget in scan
capture only. Every port is timed with a ``sky130_fd_sc_hd__buf_2`` driver and
a 20 fF load. ``test_mode`` and ``scan_en`` are constants in each mode (see
`Scan test`_), and the reset pins are covered below.

Resets
------

``rst_smp_n`` resets the ``clk_smp`` domain and ``rst_host_n`` the
``clk_host`` domain. Both are active low. Each pin asserts its domain's reset
asynchronously, and the release passes a two-flop synchronizer on that
domain's clock, so you may release either pin at any time and each one alone.
Hold each pin low for at least 100 ns with both clocks running (eight
``clk_smp`` and five ``clk_host`` cycles). That length covers the other
domain's synchronizer and the clearing of the FIFO pointers. Assert both pins
after power-up and after every scan test session, before operation. From
release 1.3 the reset also closes every SRAM row. In releases 1.3 to 1.5 each
SRAM clock pin pulses at every ``clk_smp`` edge in reset, with its chip
select high, so the SRAMs draw clock power for as long as ``rst_smp_n`` is
held low with ``clk_smp`` running (39.8 mW at 90 MHz on B0's routed netlist,
typical view, an estimate), and you should stop ``clk_smp`` during a long
reset with those releases. From release 1.6 (revision B1) you need not. A
pin then pulses at most once while the reset is held, at its first edge and
only to close an access of the edge before, and once more at the first edge
after the core leaves reset (``E0 + 2``), which meets every chip select high
and closes every row. A reset held for 10,000 cycles gives each pin at most
one pulse, and the SRAMs' clock power in it falls to 0.00 mW on B1's routed
netlist (typical view, an estimate). This holds with ``clk_smp`` stopped
during the reset too, as long as it runs for the three edges after the
release. ``clk_smp`` must run when you release ``rst_smp_n``. The
*Oswestry-XCOR interface specification* (Resets) gives what each reset does,
and the *Oswestry-XCOR specification* (Start-up) gives the 400 ``clk_smp``
cycles after the release before a trigger is accepted.

In operation and in scan shift, every path from a reset pin is bounded to
12.5 ns with no hold check, because the pins may change at any time. In scan
shift the pins reach the flops directly, so hold both high while you shift.

In scan capture the pins also reach the flops directly, and the tester drives
them like any other input. Each pin is then a clocked input with the budget in
the table above, counted from the mean arrival of both clocks, because each pin
clears its own domain and feeds the synchronizer of the other. The block is
timed for recovery and removal at every flop that a pin clears, for setup and
hold at the other domain's synchronizer, and from release 1.3 for setup and
hold at the enables of the SRAM clock gates, which take the ``clk_smp`` domain's
reset. A path that a pin's delay against one clock opens to the registers of
the other clock is bounded to 40 ns, one tester period, since the same path is
timed against its own clock as well.

Scan test
---------

The block has 8 scan chains, stitched by location after placement, with every
flop of the block in one of them: 5,693 in release 1.3, with the 16 select
registers of the SRAM clock gates, which release 1.2 left out (5,097 in
release 1.0). Chain ``k`` starts at ``scan_in[k]`` and ends at
``scan_out[k]``, and the two pins sit side by side on the south edge below
one of the five gaps beside and between the south SRAMs. The lengths are
those of the final netlist of release 1.3, and ``scan_chains.txt`` among the
hand-off views of each release gives the order of each chain. A shift of the
longest chain takes 793 cycles.

===== ============ ===== ========================
chain clock        flops pins, x on south edge (um)
===== ============ ===== ========================
0     ``clk_smp``  793   27.14, 32.66
1     ``clk_smp``  788   38.18, 43.70
2     ``clk_smp``  792   760.38, 765.90
3     ``clk_smp``  787   771.42, 776.94
4     ``clk_smp``  787   1504.66, 1510.18
5     ``clk_smp``  791   2226.86, 2232.38
6     ``clk_smp``  790   2237.90, 2243.42
7     ``clk_host`` 165   2965.62, 2971.14
===== ============ ===== ========================

============ ============= =========== ====================== ============ ==============
mode         ``test_mode`` ``scan_en`` clock pins             reset pins   ``scan_in``
============ ============= =========== ====================== ============ ==============
operation    0             0           80 and 50 MHz          as above     held constant
scan shift   1             1           25 MHz tester clock    held high    tester data
scan capture 1             0           25 MHz tester clock,   tester data  held constant
                                       one pin at a time
============ ============= =========== ====================== ============ ==============

``scan_en`` selects the scan input of every scan flop and opens every clock
gate. ``test_mode`` takes both reset pins around their synchronizers. Each
chain ends on a ``sky130_fd_sc_hd__and2_2`` with ``scan_en``, so
``scan_out[k]`` stays 0 in operation and in capture, and you may share its
pad. In operation, tie ``scan_in`` low or hold it at another constant, because
it is not timed then. The two clock pins may take the tester clock by separate
routes, since the shift SDC treats the two clocks as unrelated and bounds the
paths between them to 12.5 ns.

In scan capture (``test_mode`` 1, ``scan_en`` 0) every flop loads its
functional input and every clock gate follows its enable. Pulse one clock pin
at a time, each by its own route, and start each pulse at least 40 ns after
the other pin's last pulse has ended. The capture SDC times every path within
a domain at the 40 ns tester period, with the port budgets of operation and
the reset budgets above. It treats the two clocks as unrelated and bounds the
paths between them to 12.5 ns with no hold check, as in operation, so no path
between the domains may be launched and captured by one pulse. Hold
``scan_in`` at a constant, because it is not timed in capture either.

In releases 1.0 to 1.4 ``scan_en`` is a constant in both test SDCs, so its
change between shift and capture is timed in neither. Change it only between
clock pulses, at least one tester period (40 ns) before the next pulse.
Revision B0 of the grade times it instead (see `Revision B0`_).

From release 1.3 ``scan_en`` also opens the SRAM clock gates, so every shift
cycle and every capture cycle can read or write the SRAMs at whatever address
the shifted state holds. Treat
every SRAM output as unknown in your patterns: in capture the next-window
registers and the gate-state registers load SRAM read data. End a scan session
with both reset pins low, lower ``test_mode`` while they are low, and release
them at least 100 ns later, which clears the core and closes every SRAM row
before operation.

Supplies and IR drop
--------------------

The supply pins are the block's met5 straps, 68 of ``VPWR`` and 68 of
``VGND``. They run horizontally over the whole core width, from x = 10.12 to
2993.68 um, so each ends 10.12 um inside the west and east die edges. They are
1.6 um wide, each net has a 27.2 um pitch, and the two nets are 13.6 um apart
(``flow/pdn.tcl`` with the grid settings in ``flow/settings.tcl``). Below them
the grid has met4 vertical straps (1.6 um at a 27.14 um pitch) and met1 rails,
and the met5 straps over the SRAMs drop onto the SRAMs' met4 ``vccd1`` and
``vssd1`` pins. Join your grid to the straps on met5 at their west and east
ends.

The sign-off's static IR check feeds each supply at the west and east end of
each of its met5 straps, where you join them (``signoff/power_sources.toml``,
272 points). It measured a worst drop of 0.281% of 1.80 V (5.06 mV) at tt,
with the workload's 101.3 mW and 3 mW added for each SRAM. That figure
contains the drop along the straps and down to the cells. The specification's
limit is 3% per rail for the block and the top together, because their drops
add, so 2.72% per rail is left to your supply network up to the strap ends.

Routing layers
--------------

The block routes its signals on met1 to met4 and its clock trees on met3 and
met4, and it has no signal wire on met5. Its signal pins are on met3 (west and
east edges) and met4 (south and north edges).

=============== ========================================= ===========================
layer           block's use                               left to you over the block
=============== ========================================= ===========================
li1, met1, met2 cells, signals, met1 supply rails         nothing
met3, met4      signals, clock trees, met4 supply straps  nothing
met5            ``VPWR`` and ``VGND`` straps only         everything else, in the
                                                          12 um gaps between the
                                                          straps and parallel to them
=============== ========================================= ===========================

The abstract (``xcor.lef``) obstructs li1 to met4 over the whole outline,
so your router uses none of those layers over the block. On met5 the abstract
holds the strap pins alone, and the read-back fails if an obstruction covers
less than 95% of the block on any of li1 to met4.

SRAM timing view
----------------

The kit gives ``sky130_sram_2kbyte_1rw1r_32x512_8`` one Liberty view, at tt
(1.80 V, 25 C). The flow, the sign-off and the hand-off views use it at every
corner, and every SDC derates its cell delays by 10% (0.90 early, 1.10 late)
beside the 5% derates on every other cell and net. The flow reads a copy of
that view without its 0.04 ns transition limit on the address and mask pins,
which no cell meets at ss, and the SDCs hold every pin of the block to 0.5 ns
instead.

Every timing figure of a path that starts or ends at an SRAM is therefore an
estimate. These are the reference and gate-state reads, the paths into the
SRAM address, data, mask and select pins, and the skew schedule's offsets,
which are set from those slacks. The power and IR-drop figures are estimates
too, since they take the SRAM's power from the same view. The interface paths
start and end at flops, so the setup, hold and clock-to-output arcs of the
block's Liberty views do not rest on the SRAM view.

Constraints and hand-off views
------------------------------

================================ =========== ========================== =====================
file                             mode        ``test_mode``, ``scan_en`` clocks
================================ =========== ========================== =====================
``constraints/xcor_func.sdc``    ``func``    0, 0 (operation)           12.5 ns and 20 ns
``constraints/xcor_shift.sdc``   ``shift``   1, 1 (scan shift)          40 ns on both
``constraints/xcor_capture.sdc`` ``capture`` 1, 0 (scan capture)        40 ns on both, pulsed
                                                                        one at a time
================================ =========== ========================== =====================

These are the sources, which the flow and the sign-off read. Each of them
sources ``/opt/signoff/sdc.tcl``, which defines ``at_mean_arrival``, and
propagates the clocks only when the Tcl variable ``clock_tree_built`` is 1, so
they serve every stage of the flow. To time the block alone, use the hand-off copies
instead, which need neither (see `Hand-off constraints`_).

``make handoff`` writes the views from the final layout into
``build/handoff/``, and those of the release 1.1 layout into
``build/eco1/handoff/``, and then reads each set back:

============================ ======================================================
file                         content
============================ ======================================================
``xcor.gds``                 layout, with the cells' and SRAMs' own layouts
``xcor.lef``                 abstract: outline, pins, obstructions
``xcor.v``                   final netlist
``xcor_power.v``             final netlist with supply pins, for LVS at the top
``scan_chains.txt``          order of the flops in each scan chain
``xcor_CORNER.lib``          timing model of the corner in mode ``func``
``xcor_CORNER.spef``         parasitics of the corner
``xcor_func.sdc``            constraints of mode ``func``, standalone
``xcor_shift.sdc``           constraints of mode ``shift``, standalone
``xcor_capture.sdc``         constraints of mode ``capture``, standalone, from
                             release 1.3
============================ ======================================================

CORNER is ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95``, and the
SPEF of each is extracted with the kit's max, nominal or min rules.

Each corner's Liberty view and SPEF are written in a session of their own,
because with several corners loaded every view would take the slow
corner's clock-to-output delays. The Liberty views are written from the
``func`` SDC without its driving cells, which the model would otherwise count
into every arc from a clock port. They model operation only, so time scan
shift and capture with the netlist, the SPEF and ``xcor_shift.sdc`` or
``xcor_capture.sdc``. The read-back (``scripts/check_handoff.tcl``) checks the
abstract's outline, pins, supply straps and obstructions, each view's ports
and interface arcs, the SPEF's annotation, and that each faster corner's
clock-to-output delays lie below those of the slower one. The constraints have a read-back of their own,
described below.

Hand-off constraints
--------------------

Each standalone SDC holds the constraints of one mode on the routed block.
Releases 1.0 to 1.2 hand off ``xcor_func.sdc`` and ``xcor_shift.sdc``, and
release 1.3 adds ``xcor_capture.sdc``. ``scripts/standalone_sdc.tcl`` writes
each one from its source in ``constraints/``, and the first lines of the file
say so. The commands are those of the source, in the same order and with the
same comments, with three changes:

- ``set_propagated_clock [all_clocks]`` is stated plainly.
- Every port budget names its clock and its reference pin, for example
  ``-clock clk_host -reference_pin [get_pins {u_host.u_strain_fifo.read_binary[3]$_DFF_PP0_/CLK}]``.
- The ``source`` line, the Tcl variables and the ``if`` are gone, and where
  a clock's reference was set, a comment names its pin.

The files therefore stand alone. They hold SDC commands and object queries
only, and refer to no file. The generator stops with an error on a source
command that it has no rule for, and on a reference pin that is missing from
``xcor.v``.

Read one mode at one corner in a session of its own, with the cell library of
the corner, the SRAM view, the netlist, the SPEF of the corner and the SDC of
the mode. In OpenSTA, for ``func`` at ss:

.. code-block:: tcl

   read_liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
   read_liberty $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
   read_verilog xcor.v
   link_design xcor
   read_spef xcor_ss_100C_1v60.spef
   read_sdc xcor_func.sdc
   report_worst_slack -max
   report_worst_slack -min

The SRAM view is the kit's typical one at every corner (see `SRAM timing
view`_). The flow's copy of it, without the 0.04 ns limit, gives the same
delays. Keep the timer's recovery, removal and clock gating checks on, as
OpenSTA has them by default, because the slack figures below include them.

Each reference pin is the clock pin of the register whose clock arrival lies
nearest the mean arrival of its clock's registers at all three corners, with
the SRAMs left out. The generator picks it with the hand-off netlist and the
SPEFs of all three corners in one session, so one pin serves every corner.
Sign-off picks the pin in each corner's session alone, and at ss and tt it
takes another ``clk_smp`` register, whose arrival differs by less than 5 ps.
The budgets' paths move by that much, and no worst slack below moves.

============ ===================================================== ===== ===== =====
clock        reference pin                                         ss    tt    ff
============ ===================================================== ===== ===== =====
``clk_smp``  ``u_correlator.next_window[3][11]$_DFFE_PP_/CLK``     3.610 2.071 1.432
``clk_host`` ``u_host.u_strain_fifo.read_binary[3]$_DFF_PP0_/CLK`` 0.955 0.550 0.384
============ ===================================================== ===== ===== =====

The corner columns give the clock arrival at the pin in ns, midway between
its early and late values.

``make handoff`` reads the constraints back. It times each mode at ss and ff
in a fresh ``sta`` session with the views above alone, and compares the
worst setup and hold slack with the sign-off figures of the same mode and
corner (``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` in
the report of ``signoff run --only timing`` on the same DEF). Each must agree
within 10 ps. The check also fails on a file with a Tcl command or variable,
without ``set_propagated_clock``, or with a mean-arrival budget of the source
that names no reference pin. ``make handoff-sdc-bad`` shows it failing on
damaged copies of ``xcor_func.sdc``.

The figures below come from ``make handoff`` on the release 1.0 layout, with
the scripts of this section on top of commit 7606c6b. Sign-off's timing run on
the same DEF gives the worst setup and hold slack of run r08 (+1.200 ns and
+0.054 ns).

========== ============ ========== ========== ========= =========
mode       corner       setup (ns) sign-off   hold (ns) sign-off
========== ============ ========== ========== ========= =========
``func``   ss_100C_1v60 +1.2004    +1.2004    +0.3687   +0.3687
``func``   ff_n40C_1v95 +4.3933    +4.3933    +0.0545   +0.0545
``shift``  ss_100C_1v60 +6.6317    +6.6317    +0.4050   +0.4050
``shift``  ff_n40C_1v95 +10.3099   +10.3099   +0.0545   +0.0545
========== ============ ========== ========== ========= =========

The hand-off SPEFs carry the same values as sign-off's own extraction, so the
read-back and sign-off agree to the picosecond. Recovery checks set the
``shift`` setup figures, and a removal check sets the ``func`` hold figure at
ss.

90 MHz grade
------------

Release 1.4 is a speed grade of the block for a 180 MS/s ADC, with
``clk_smp`` at 11.111 ns (90 MHz). It goes into the slot of release 1.3: the
outline, the ports, the pin shapes and order and the met5 supply straps are
those of 1.3, and sign-off holds them to the 1.3 layout. Everything in these
notes holds for the grade except the figures below, and its plan is
*Release 1.4: 90 MHz speed grade*.

================================= ===================== ======================
figure                            80 MHz releases       90 MHz grade
================================= ===================== ======================
``clk_smp``                       12.5 ns               11.111 ns
sample rate                       160 MS/s              180 MS/s
sample spacing on the fiber       0.625 m               0.556 m
reach of the 12,288 samples       7.68 km               6.83 km
gate (16 samples)                 10.0 m                8.89 m
search range (plus or minus)      6.25 m                5.56 m
FIFO write after ``t0``           24 edges (300 ns)     27 edges (300 ns)
gate word at the host port        at most 420 ns        at most 420 ns
                                  (480 ns for a word    (480 ns for a word
                                  written within 4      written within 4
                                  ``clk_host`` periods  ``clk_host`` periods
                                  after ``rst_host_n``  after ``rst_host_n``
                                  ends)                 ends)
time-stamp of gate ``g``          ``8g + 31`` cycles    ``8g + 34`` cycles
                                  after the trigger     after the trigger
                                  pair                  pair
words at back-to-back traces      one every 99.9 ns     one every 88.8 ns
minimum reset length              100 ns, 8 cycles      100 ns, 9 cycles
constraints                       ``constraints/``      ``constraints/grade90/``
hand-off views                    ``build/handoff/``    ``build/grade90/handoff/``
================================= ===================== ======================

The grade covers 6.83 km of fiber, so the last 0.67 km of a 7.5 km fiber lies
beyond its trace, and its memories are full. The strain word is the shift in
samples times the configured scale, so set the scale for the 0.556 m spacing
(8/9 of the 80 MHz value for the same strain units). The host must take a
word from ``host_out_data`` at least once in every four ``clk_host`` cycles on
average at back-to-back traces, or the 16-word FIFO fills and gate words are
dropped and counted in the next header.

The grade's constraints are those of the 80 MHz releases with the
``clk_smp`` period and the crossing and reset bounds of one ``clk_smp`` period
at 11.111 ns, written by ``scripts/grade_constraints.sh``. ``make
grade90-handoff`` writes and reads back the grade's views in
``build/grade90/handoff/``, with the standalone SDCs of its three modes.

Revision B0
-----------

Release 1.5 is revision B0 of the 90 MHz grade, the layout to take for the
next interrogator. Its RTL, synthesized netlist, function and figures are
those of release 1.4, and it goes into the same slot, which sign-off holds to
the 1.4 layout. Everything in the grade's notes above holds for B0 except
what follows, and its plan is *Release 1.5: revision B0 of the 90 MHz grade*.

``scan_en`` is timed in scan shift and scan capture with the budget of the
scan ports. Change it between 0 and 10 ns after the mean clock arrival of a
tester pulse, in the same window as ``scan_in``, and hold it until the next
pulse. The budget counts from both clocks, because ``scan_en`` reaches the scan
flops, the clock gates and the chain ends of both domains, and a path from
the budget against one clock into the other clock's registers is bounded to
one tester period. You can therefore lower ``scan_en`` in the tester cycle
after the last shift pulse and raise it in the cycle after the capture pulse,
with no spare tester period. Once ``scan_en`` is high again, ``scan_out[k]``
shows the last flop of chain ``k`` within the output budget of the scan ports.
In operation ``scan_en`` stays at 0. The mean clock arrival at the registers
is 3.61 ns (ss) and 1.42 ns (ff) after the ``clk_smp`` pin and 1.30 and
0.51 ns after the ``clk_host`` pin (run r19), so where both pins take the
tester edge together, change ``scan_en`` between 3.61 and 10.51 ns after that
edge.

============================== ============ =======================================
port                           clock        input delay max / min (ns)
============================== ============ =======================================
``scan_en``                    both         10.0 / 0.0 in scan shift and capture
============================== ============ =======================================

B0 carries 1,176 spare cells in 42 clusters, for a later fix in metal only.
Their inputs are tied, their outputs open, and their flops are on the scan
chains, so the chains are longer than in 1.4 (846 or 847 flops on chains 0
to 6 and 169 on chain 7). ``make grade90b0-handoff`` writes B0's views into
``build/grade90b0/handoff/`` with the standalone SDCs of its three modes, the
scan chain list and ``spare_cells.csv``, which gives each spare's cell,
place and the tie net of each input. B0's worst setup in capture at ss is
the path from ``scan_en``, against ``clk_smp``, through the chain end to
``scan_out[7]``, bounded with the clock latency left out at its end, and its
worst hold at ff an input port path, so the reference pin of a budget shows
in both. No single register lies near enough to the mean arrival at ss and at
ff, and the standalone SDCs, whose pins serve every corner, give the capture
setup at ss 26 ps above sign-off (run r19). B0 therefore also hands off each
mode's SDC with the reference pins of one corner, in ``ss_100C_1v60/`` and
``ff_n40C_1v95/``; time each corner with its own folder's files, which read
back within 10 ps of sign-off. B0's shift and capture constraints are
in ``constraints/grade90b0/``, and its functional constraints are the grade's
own ``constraints/grade90/xcor_func.sdc``.
