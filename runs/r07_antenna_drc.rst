r07: antenna into the SRAM pins and npc.2
=========================================

The whole sign-off of commit b8e0fb4 (r06) left two checks open. These runs
found the cause of each, fixed it in the flow and measured the layout after
each change with sign-off's antenna, slack and electrical checks
(``signoff run --only``) and the project's clock check. Runs A to C are
development runs of the working tree on top of b8e0fb4; the fixes landed as
commits 28f07cb (npc.2), 7eaefde (SRAM pin drivers) and a82f84a (ECO pads and
antenna margin).

Antenna
-------

r06 reported 21 nets on met4 into SRAM input pins::

   OPEN  antenna      0 of 1 items passed
           fail nets: 21 nets break an antenna rule: clock_u_gatestate_u_bank_odd_clk1_0_net on met4
           at u_gatestate.u_bank_odd.u_macro/clk1 (ratio 5958.53, at most 4046.20), ...
           clock_u_refstore_u_bank1_clk1_0_net ... (ratio 11075.07, at most 4220.08) and 18 more

Every one is a side-area violation on met4, the top signal layer, at a pin
whose gate area is the 0.06 um2 that the run-time SRAM LEF gives. A met4 run
of about 150 um into such a pin reaches the limit (0.8 um thick on both sides,
over 0.06 um2, is 27 per um of wire), and the read clocks and the address,
select and data nets crossed the channel on met4 for 200 to 600 um.

Why the router passed them
~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's own check (``check_antennas -verbose`` on the routed database)
was compared with sign-off's report net by net on the same layout:

================================ ========================= ==============================
quantity                         router against sign-off   reading
================================ ========================= ==============================
via3 ratio at the SRAM pin       equal (0.67, 1.33)        the same 0.06 um2 gate area
required side-area ratio         equal (3,486 to 4,582)    diffusion and PWL rule alike
side area over plain area        equal (5.35)              met4 thickness 0.8 read alike
met4 ratio, all 21 nets          8.19 to 8.25 times lower  met4 wire counted short
met3 ratio, 14 nets              about 25 higher           about 1.5 um2 more side area
================================ ========================= ==============================

The gate area, the diffusion credit and the layer rules are read alike, but
the router counts about one eighth of the met4 wire that sign-off counts,
on every net and whatever its length. Why it does so was not found: the
factor is the same on nets of 220 um and of 410 um of met4, so it is not a
segment cut short at a via, and the router's help does not describe how it
measures wire area. On met3 it reads higher than sign-off,
so the margin only matters on met4. A repair margin m lowers the router's limit
to (1 - m/100) of the rule, so m = 100 (1 - 1/8.25) = 87.9% puts it at
sign-off's limit on met4. The ECO stage now repairs with a margin of 90%
(7,489 jumpers on 5,600 nets and 1,053 diodes in run C, routed with no
marker). Jumpers cannot lift a met4 wire, so the drivers below are the fix.

Fix
~~~

- The clock tree stage puts a second branch buffer (``clkbuf_8``) 30 um from
  every SRAM clock pin, the read clocks too, as the write clocks had.
- The placement stage finds every SRAM input pin on the macros and gives each
  address, select, mask and data pin that is not tied a ``buf_4`` just
  outside the macro's halo beside it, held from repair. Run A buffered only
  the 136 pins whose driver lay more than 100 um away after global
  placement, and two nets still failed, because timing repair later moved
  and merged their drivers (``rebuffer13605`` moved 285 um, and the
  buffer in front of ``csb0`` of REF5 was taken out). Run B buffered all 416.
- Placing a buffer in front of every read clock moved the REF branches, and
  the schedule was derived again (below).

SRAM input transitions at ss on extracted wires, worst pin of each class
(``report_sram_inputs``, from the clock check):

============ ================ ==============
pin class    b8e0fb4 (r06)    run C
============ ================ ==============
``clk0``     0.091 ns         0.096 ns
``clk1``     0.235 ns         0.086 ns
``addr``     0.293 ns         0.095 ns
``csb0``     0.228 ns         0.087 ns
``csb1``     0.229 ns         0.087 ns
``din``      0.292 ns         0.091 ns
============ ================ ==============

Schedule
~~~~~~~~

The clock tree stage derives the offsets from placed timing at ss
(*Clock tree and skew schedule*, Skew schedule). With the new drivers:

===== ========================== ========================== ===================
group read / address slack, r06  read / address slack, now  offset, r06 / now
===== ========================== ========================== ===================
REF   1.266 / 2.803 ns           1.243 / 2.879 ns           0.75 / 0.55 ns
GS    3.818 / 4.991 ns           3.811 / 4.751 ns           0.55 / 0.45 ns
===== ========================== ========================== ===================

The REF branches now reach only 0.575 ns early without delay cells, since
each passes one more buffer, so REF is held to 0.55 ns. GS's address slack
fell by 0.24 ns with the pin buffers, and its offset comes out at
(4.751 - 3.811) / 2, rounded down to 0.45 ns. In run B the trim after routing left GS_EVEN
0.147 ns early of its offset at ss and 0.149 ns at ff, because all four of its
pads already had the slowest size and resizing could only speed it up. The
ECO stage now adds one ``clkbuf_1`` pad ahead of the strong branch buffer in
that case and keeps it only if it lowers the miss; in run C GS_EVEN ended
0.108 ns late of its offset at ss. The router's prediction for the added pad
was 0.08 ns, so the router and the extracted timing still differ by up to
0.19 ns on a branch that changed.

DRC npc.2
---------

r06 reported five npc.2 markers (npc spacing 0.27 um). Each pair of shapes,
read from the DRC report and the layout of b8e0fb4:

================== ========================================= ================================= ===========
marker (um)        cell with the npc tab                     neighbour across the shared edge  orientation
================== ========================================= ================================= ===========
(1587.08, 643.52)  ``gen_lane[10].u_lane._0688_`` ``and2_0`` ``_1031_`` ``o21ai_1``, west      N, N
(1758.20, 705.60)  ``u_estimator._09167_`` ``and2_0``        ``_09177_`` ``o21ai_1``, west     FS, FS
(1439.26, 1282.35) ``u_estimator._10619_`` ``and2_0``        ``rebuffer7940`` ``buf_1``, east  S, FS
(2710.40, 1002.45) ``u_gatectl._2420_`` ``and2_0``           ``rebuffer6365`` ``buf_1``, west  N, N
(1532.34, 1032.10) ``gen_lane[4].u_lane._1056_`` ``and2_0``  ``rebuffer16889`` ``buf_1``, west FS, FS
================== ========================================= ================================= ===========

Every marker has an ``and2_0`` abutting another cell. The ``and2_0`` layout
has an npc tab from 0.16 to 0.53 um inside its A-input edge, from 1.345 to
1.90 um up the cell. ``o21ai_1`` (up to 1.645 um) and ``buf_1`` (up to
1.41 um) draw npc right up to their own edge above 1.345 um, which leaves a
0.16 um gap. The ``and2_0`` cells come from synthesis and the ``buf_1``
neighbours from timing repair; no diode, tap, fill or ECO cell is involved,
and in orientation S the tab is on the east side. The fix pads ``and2_0``
by one site on each side, like ``conb_1``, before every legalization
(``padded_cells`` in ``flow/settings.tcl``). The DRC of run A found no npc.2
marker.

Before and after
----------------

========================== ============== ========== ========== ==========
figure                     r06 (b8e0fb4)  run A      run B      run C
========================== ============== ========== ========== ==========
antenna nets (sign-off)    21             2          0          0
DRC markers (npc.2)        5              0          not run    0 (r08)
setup slack, ns            +1.171         +1.342     +1.200     +1.200
hold slack, ns             +0.049         +0.048     +0.054     +0.054
REF worst miss at ss, ns   -0.071         -0.073     -0.069     -0.069
GS worst miss at ss, ns    -0.058         +0.063     +0.147     -0.108
cells after finishing      39,404 placed  40,508     40,786     40,788
========================== ============== ========== ========== ==========

Run C is the layout that r08 rebuilt from a clean checkout, with the same
figures. In run A the schedule still had GS at 0.55 ns, as the pin buffers
then sat on 136 pins only.
