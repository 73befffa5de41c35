Oswestry-XCOR user guide
========================

Oswestry-XCOR is the Rayleigh correlator of a chirped-pulse fiber
strain-sensing interrogator. It filters the backscatter trace from the ADC
capture block (two 14-bit samples per cycle at 80 MHz), correlates every
10 m gate with a stored reference trace in 12 lag lanes, finds the peak with
sub-sample interpolation, and streams one strain word per gate to the host on
its own clock. It is one flat sky130hd block with eight sky130 SRAM macros,
built for 12.5 ns at ss 1.60 V 100 C, with a scheduled clock skew on the SRAM
read clocks. The 90 MHz grade of releases 1.4 and later runs the same block
at 11.111 ns.

Each release after 1.0 is either an ECO on the routed database of the release
before it or a new layout of the grade, and ``make`` rebuilds every earlier
release from its frozen RTL and scripts. A release is signed off only when one
``make signoff`` on a clean checkout ends in SIGNOFF PASS at every level and
the project's own checks pass.

Releases
--------

Release 1.7, FIFO checks in scan test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 changes two assertions in the sources of release 1.3 and of the
90 MHz grade, and nothing that synthesis reads. Each side of each FIFO checks
the distance between its own pointer and the other side's. In scan capture
the tester may pulse one clock with that domain's reset pin low. The reset
then passes the synchronizer and clears that side's pointers at once, while
the other side is not clocked and never sees it, and shift carries the
cleared pointer across. Both checks were disabled only by their own domain's
reset, so they failed on this legal input. ``fifo_checks/rtl.patch`` brings
``test_mode`` to both FIFOs and holds both checks off in scan test, which the
block leaves only through both resets (integration notes, *Scan test*). The
source stage of 1.3 applies the patch last, so 1.3, the grade, B0 and B1 take
it. Releases 1.0 to 1.2 keep their released sources.

The testbench's ``capture_resets`` test runs one trace, pulses one clock with
its reset pin low in capture, shifts 400 and captures 50 tester cycles on both
clock pins, leaves scan test through both resets and checks two traces, with
the assertions on. ``make fifo-checks-capture-resets`` runs it for each pin
on the 1.3 sources and on B1's, and all four runs pass. Without the patch each
fails on the pointer checks of the pin's FIFO (``make
fifo-checks-capture-resets-bad``). Synthesis gives the 1.3, grade and B1
netlists byte for byte with and without the patch (``make
fifo-checks-netlists``), and every final DEF equals release 1.6's (``make
fifo-checks-layouts``), so the layouts and figures of 1.3 to 1.6 stand for
1.7 (run r23). One ``make signoff`` on a clean checkout of commit ab72efb
(run r24, 13,504 s) built all seven layouts with the final DEFs of r22 and
gave SIGNOFF PASS for all seven configurations, those of 1.3 to 1.6 on the
patched sources, with every figure of the run record equal to r22's.

Release 1.6, revision B1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 is revision B1 of the 90 MHz grade (*Release 1.6: revision B1 of
the 90 MHz grade*). Its SRAM clock gates no longer open throughout a reset.
Each enable takes ``rst_n & ~reset_q`` in place of ``~rst_n``, where
``reset_q`` is a register on the free ``clk_smp`` that holds ``rst_n`` of the
edge before. A held reset then gives each SRAM pin at most one pulse, at its
first edge, and the first edge after the core leaves reset (``E0 + 2``) pulses
every pin with its chip select high, so that every row is closed before the
sweep's first write at ``E0 + 3``. The specification (SRAM clock pins) states
the rule and the integration notes (Resets) its held-reset power, so you no
longer need to stop ``clk_smp`` in a long reset.

B1 is a metal-only ECO on B0's routed database (``make grade90b1-layout``).
At each of the seven inverters of ``~rst_n`` that feed the gates' OR3
enables, it takes a spare flop, a spare NOR2 and a spare ``buf_4`` of one
cluster, 21 spares in all: 58 pin changes on 41 nets, routed again on met1 to
met4 with two metal jumpers, and no cell added, removed, resized or moved.
Its first layout (run r21, trial A) drove the long release nets from the
NOR2 and broke the 0.5 ns slew limit, which the ECO stage now checks. The
record sign-off of trial B gave SIGNOFF PASS ``xcor_90_b1`` with 30 passed
(run r21): setup +0.709 ns (``func``), +2.375 ns (``shift``) and +7.053 ns
(``capture``) at ss, hold +0.047 ns, 83.00 mW on the workload. In a held
reset of 10,000 cycles the macros' clock power falls from 39.77 mW (B0) to
0.00 mW (B1) at tt, estimates on the SRAM's typical view. One ``make
signoff`` on a clean checkout of commit 635e76c (run r22, 17,774 s) rebuilt
1.0 to 1.5 byte for byte, built B1 with the same final DEF as r21 and gave
SIGNOFF PASS for all seven configurations.

Release 1.5, revision B0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is revision B0 of the 90 MHz grade, the layout that chip
integration takes for the next interrogator. Its plan is *Release 1.5:
revision B0 of the 90 MHz grade*. B0 has the RTL, the synthesized netlist,
the function and the figures of release 1.4 and takes the same slot. Its
layout is made afresh from the floorplan on and closes three gaps of 1.4 as a
tape-out base:

- Spare cells. B0 carries 1,176 spare cells in 42 clusters near every unit
  and at every SRAM clock gate, so that the next fix to the grade can be made
  in metal only. The clusters hold flops on the scan chains and the clock
  tree, two-input, AND-OR-invert and mux cells, buffers, delay cells, clock
  gates and diodes, all tied and fixed.
- Scan enable. ``scan_en`` is timed in ``shift`` and ``capture`` from the
  tester's budget (0 to 10 ns after a tester pulse, like the scan ports)
  instead of being held constant.
- Antenna repair. The repair follows from its cause. The kit's cell LEF gives
  the diode cell a gate area that sign-off's LEF does not, so the router took
  every diode as one more gate. B0 reads a copy without that area and repairs
  with a margin of 10 instead of 93, which leaves 350 repair diodes where 1.4
  has 4,485.

You build B0 from the grade's synthesized netlist with ``make
grade90b0-layout``. ``signoff/xcor_90_b0.toml`` signs it off with the grade's
locked limits and a frozen table against the 1.4 layout.

Release 1.5 is commit 6ed45eb. One ``make signoff`` on a clean checkout of
that commit, with an empty ``build/`` folder and the locked limits beside it,
rebuilt releases 1.0 to 1.4, built B0, ran each release's checks and hand-off
views, and ended in SIGNOFF PASS for ``xcor``, ``xcor_eco1``, ``xcor_eco2``,
``xcor_eco3``, ``xcor_90`` and ``xcor_90_b0``. The project's checks passed on
each layout (run r20). The final DEFs of 1.0 to 1.4 equal those of r18 byte
for byte, and B0's equals that of its development run r19, whose record also
compares 1.4 with B0 and gives the antenna cause. ``signoff/pending`` is
empty.

.. figure:: images/layout_90_b0.png
   :width: 50%
   :alt: Routed layout of release 1.5, revision B0 of the 90 MHz grade

   Routed layout of release 1.5, revision B0 of the 90 MHz grade (run r19,
   trial E, whose final DEF run r20 gave again byte for byte)

Release 1.4, the 90 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is a speed grade for a 180 MS/s ADC. It runs ``clk_smp`` at
11.111 ns (90 MHz) at ss 1.60 V 100 C and keeps every other figure of the
specification and the slot of release 1.3 on the chip. Its plan is *Release
1.4: 90 MHz speed grade*. It is a full build of the 1.3 RTL with the patch
``grade90/rtl.patch``, which adds three register stages to the estimator,
per-lane accumulate controls and a bank decode ahead of the offset add. A
gate word therefore reaches the strain FIFO 27 edges after its last pair
instead of 24, which is the same 300 ns.

You build the grade from synthesis to GDS with ``make grade90-layout``. It
uses the stages of release 1.0, the core of 1.3 and a skew schedule derived
afresh (REF 0.60 ns early). ``signoff/xcor_90.toml`` signs it off in
``func``, ``shift`` and ``capture`` with the locked limits of the grade and a
frozen table that holds it to the 1.3 slot. At 0.556 m per sample the 12,288
reference samples cover 6.83 km of fiber, short of the 7.5 km that the
requirement of the 80 MHz releases asks for. *Integration notes*, section
*90 MHz grade*, gives the grade's figures.

Release 1.4 is commit bb5514c. One ``make signoff`` on a clean checkout of
that commit, with an empty ``build/`` folder and the locked limits beside it,
rebuilt releases 1.0 to 1.3, built the grade, ran each release's checks and
hand-off views, and ended in SIGNOFF PASS for ``xcor``, ``xcor_eco1``,
``xcor_eco2``, ``xcor_eco3`` and ``xcor_90``. The project's checks passed on
each layout (run r18, whose record also compares 1.3 with the grade). The
final DEFs of 1.0 to 1.3 equal those of r16 byte for byte. Run r17 records
the grade's development, with the trials that failed. ``signoff/pending`` was
empty.

.. figure:: images/layout_90.png
   :width: 50%
   :alt: Routed layout of release 1.4, the 90 MHz grade

   Routed layout of release 1.4, the 90 MHz grade (run r18)

Release 1.3, test closure
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 closes three gaps in how the block is tested. Its plan is
*Release 1.3: test closure*.

- Resets from a random start. A resets run from a random start state failed
  the estimator's result latency assertion, whose nine-edge history read back
  into the reset. The design was not at fault. The assertion now leaves out
  histories that start in reset, and the resets run passes from random starts
  at seeds 1 to 50.
- Capture cycles. A third mode, ``capture`` (``test_mode`` 1, ``scan_en``
  0), times the capture cycles of scan test at the 40 ns tester clock. It
  covers every functional path, the reset pins as inputs with recovery and
  removal, and the paths between the clocks.
- SRAM clock gates in test. The 16 select registers of the SRAM clock gates
  are scan flops on the chains, and each SRAM clock gate has a test enable.
  The gate's enable also takes the core reset, so that every row closes and
  every select register clears in reset, whatever power-up or scan left.
  Every flop of the block is on a chain.

Release 1.3 is an ECO on the routed database of release 1.2. Its patches are
in ``eco3/`` and are applied after those of 1.2. The ECO is the stage ``make
eco3-layout``, and ``signoff/xcor_eco3.toml`` signs off its layout in the
three modes with the same locked limits, a frozen table against the 1.2
layout and its own goals.

Release 1.3 is commit 0e2784d. One ``make signoff`` on a clean checkout of
that commit, with an empty ``build/`` folder, rebuilt releases 1.0, 1.1 and
1.2, then ran the ECO of 1.3 on the 1.2 database, ran each release's checks
and hand-off views, and ended in SIGNOFF PASS for ``xcor``, ``xcor_eco1``,
``xcor_eco2`` and ``xcor_eco3``. The project's checks passed on each layout
(run r16, whose record also compares 1.2 with 1.3). Commit d4c71e7 adds four
checks to ``make signoff`` that the run of r16 did not include: the clock
rule on the routed 1.3 netlist with its bad case, and the bad cases of the
seed script and of the assertion patch's proof. They ran right after, in the
same checkout and build folder, and passed. ``signoff/pending`` was empty.
Run r18 signed 1.3 off again on the release 1.4 commit, with the same layout
and figures.

Release 1.2, SRAM clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 gates the clocks of the eight SRAM macros to recover power. Its
plan is *Release 1.2: SRAM clock gating*. Each of the 16 macro clock pins has
a latch clock gate of its own, which pulses the pin in each cycle that
selects its port and once more in the cycle after, so that the macro closes
the row of its last access. On the workload the block takes 75.7 mW at tt,
against 107.5 mW in 1.1. The function, latency and throughput of 1.1 and
every target of the specification are held.

Release 1.2 is an ECO on the routed database of release 1.1. The RTL and
bench changes are patches in ``eco2/``, applied after those of 1.1. The ECO
is the stage ``make eco2-layout``, and ``signoff/xcor_eco2.toml`` signs off
its layout with the same locked limits, a frozen table against the 1.1 layout
and its own goals.

Release 1.2 is commit e0ff013. Run r14B gave SIGNOFF PASS for ``xcor``,
``xcor_eco1`` and ``xcor_eco2``, and its record also compares 1.1 with 1.2.
Run r16 signed 1.2 off again on the release 1.3 commit.

Release 1.1, logarithm of the peak search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 keeps 12 fraction bits in the logarithm of the peak search, so
that the R1 speckle check meets its allowance at every seed from 1 to 20. Its
plan is *Release 1.1: logarithm of the peak search*. It is a functional ECO
on the routed database of release 1.0. The RTL and bench changes are patches
in ``eco/``, the ECO is the stage ``make eco1-layout``, and
``signoff/xcor_eco1.toml`` signs off its layout with the same locked limits,
a frozen table and its own goals.

Release 1.1 is commit 3460992 (run r12B). Its layouts are built from the same
files as at commit 97f39c5, where the ECO was closed, and 3460992 adds the
proof of the strain product step to the mutant proofs. One ``make signoff``
on a clean checkout of 3460992, with an empty ``build/`` folder, rebuilt
release 1.0, ran its checks and its whole sign-off, then built the ECO on
that database and ran the checks on the ECO layout and its whole sign-off. It
ended in SIGNOFF PASS for ``xcor`` (29 passed) and SIGNOFF PASS for
``xcor_eco1`` (30 passed), with the project's checks passing on both layouts,
in 80 minutes (run r12B). Its figures, reports and ``runs/signoff.csv`` equal
those of run r11, whose record gives the ECO's detail and the table of 1.0
against 1.1. ``signoff/pending`` was empty.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit d12ea38. Run r08 gave SIGNOFF PASS for ``xcor``, and
its record keeps the figures of 1.0. ``make`` still rebuilds the database of
1.0 from the frozen RTL and scripts. The clean rebuild in run r11 gave the
same final DEF and netlist, byte for byte, and run r12 gave its sign-off
figures again.

Building and testing
--------------------

You need the installed sign-off command ``signoff``, the sky130 kit in
``$PDK_ROOT``, OpenROAD, KLayout, SymbiYosys with Yosys and Yices, and the
synthesis, layout, simulation and equivalence tools that *Tools* (the README
of ``tools/``) names. That document also gives their versions and which tool
runs each step.

The test command
~~~~~~~~~~~~~~~~

The test command is ``make ci``, and CI runs it through ``.ci/run``. It runs
these checks:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - release
     - what ``make ci`` runs
   * - 1.0
     - the sign-off's function checks (lock, design, bench, coverage,
       mutants), synthesis, floorplan and placement with the floorplan, scan
       and log checks, the equivalence of the placed netlist to the RTL, the
       early sign-off on the placed layout, the four-state reset check and the
       mutant proofs
   * - 1.1
     - the logarithm bound with its bad case, the sign-off's lock, design and
       bench checks of the patched copy and its mutant proofs, each with the
       proof of the strain product step
   * - 1.2
     - the lock, design and bench checks of its copy, the clock rule on its
       RTL with the three bad cases, and its mutant proofs
   * - 1.3
     - the same as 1.2: the lock, design and bench checks of its copy, the
       clock rule on its RTL with the scan run and the five bad cases, and its
       mutant proofs
   * - 1.4, the 90 MHz grade
     - the check of its constraints against those of 1.3 with its bad case,
       the lock, design and bench checks of its copy, synthesis at 11.111 ns,
       floorplan and placement with the floorplan, scan and log checks and the
       floorplan check's bad case, the equivalence of the placed netlist to
       the grade's RTL and the early sign-off on its placed layout
   * - 1.5, revision B0
     - the check of its constraints against the grade's with its bad case,
       the lock, design and bench checks, floorplan and placement with its
       spare cells and the floorplan, scan and log checks with the floorplan
       check's bad case, the equivalence of its placed netlist to the grade's
       RTL and the early sign-off on its placed layout
   * - 1.6, revision B1
     - the lock, design and bench checks of its copy, its clock rule on the
       RTL with the scan run and seven bad cases, the four-state reset check
       with its bad case, and the check that its patch touches no logic that
       the grade's mutant proofs reach, with its bad case
   * - 1.7
     - the capture test on the 1.3 and B1 sources and its bad case, and the
       synthesis of the 1.3, grade and B1 sources without the patch, compared
       with their netlists, with its bad case

``make ci`` runs these in nine lanes side by side, each with a pinned thread
count and 14 threads in all (``ci.mk``), and prints each lane's log at the
end. It took 476 s on a clean checkout of 85ae17e with an empty HOME. Before
the lanes, all three placements (1.0, the grade and B0) fit in the 20
minutes that CI aims at. ``make ci`` took 1,113 s on a clean checkout of 966684d with an
empty HOME, beside a sign-off and a layout build of the working tree, and
1,214 s on a clean checkout of 6ed45eb at the lowest priority, beside the
release run r20.

The sign-off build
~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds every stage from a clean checkout to GDS
(synthesis, floorplan, placement, clock tree, routing, ECO, finish) and runs
the project's own checks and the whole sign-off with ``--record``. Then it
does the same for each later release:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - release
     - what ``make signoff`` adds
   * - 1.1
     - the ECO's mutant proofs, ``make eco1-layout`` on the routed 1.0
       database and the checks on its layout
   * - 1.2
     - its mutant proofs and clock rule runs, ``make eco2-layout`` on the
       routed 1.1 database and the checks on its layout, the enable paths,
       the arrivals at every SRAM pin and the clock rule on the routed netlist
       included
   * - 1.3
     - its mutant proofs, the equivalence of its assertion patch, the resets
       from random starts at seeds 1 to 50, its clock rule runs, ``make
       eco3-layout`` on the routed 1.2 database and the checks on its layout
   * - 1.4, the 90 MHz grade
     - the build from synthesis to GDS (``make grade90-layout``) and its
       checks: its RTL checks, the resets at seeds 1 to 50, speckle at seeds
       1 to 20, the clock and write rules, the drain run and its mutant
       proofs, which run in the sign-off lane while release 1.0 is built
   * - 1.5, revision B0
     - the layout (``make grade90b0-layout``), its checks and the antenna
       comparison on the grade's routed layout
   * - 1.6, revision B1
     - its RTL checks in the sign-off lane ahead of the first sign-off (clock
       rule, resets at seeds 1 to 50, four-state check, held reset), the
       metal ECO (``make grade90b1-layout``) as soon as B0's layout stands,
       the checks of B0 on its layout and on its routed netlist with the
       held-reset power in a lane of their own, and its sign-off after B0's
   * - 1.7
     - the capture test and its bad case in the sign-off lane ahead of the
       first sign-off, and after B1's checks the comparison of the netlists
       and of all seven final DEFs with those of 1.6, each with its bad case.
       The sign-offs of 1.3 to 1.6 read the patched sources.

Last, ``make handoff`` writes the hand-off views of all six layouts: GDS,
LEF, Liberty for three corners, the netlist with and without supplies, SPEF
for each corner, a standalone SDC for each mode, the scan chain list, and for
B0 the list of spare cells. They go to ``build/handoff/``,
``build/eco1/handoff/`` to ``build/eco3/handoff/``,
``build/grade90/handoff/`` and ``build/grade90b0/handoff/``.

Each release's sign-off runs beside the next release's build, one sign-off at
a time with 7 threads beside the layout's 8. ``make signoff`` took 251
minutes in run r20 (15,088 s), against 168 minutes in run r18 without B0,
296 minutes in run r22 (17,774 s) with B1, and 225 minutes in run r24
(13,504 s) with release 1.7's checks, on a host whose layout stages ran
faster.
Every stage writes under ``build/`` and is redone when the content of its
inputs changes.

``make speckle-seeds`` runs the speckle check over seeds 1 to 20 on releases
1.0 and 1.1, and ``make eco2-speckle-seeds`` does so on release 1.2.

Targets and results
-------------------

Timing and power figures that touch an SRAM rest on its typical-only view,
so they are estimates. Each table names the run of its figures in the last
column.

Revision B0 (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from run r20, the layout of ``xcor_90_b0`` on commit
6ed45eb, which run r19 gave first in the working tree. Every other target of
the grade holds as in its table, with the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 22 38 22

   * - target
     - limit
     - measured
     - source
   * - clock
     - 11.111 ns (90 MHz) at ss 1.60 V 100 C, 5% OCV
     - setup slack +0.710 ns at ss (func), +2.903 ns (shift), +7.053 ns
       (capture)
     - sign-off slack, r19
   * - hold at ff 1.95 V -40 C, every mode
     - 0 ns with 0.05 ns uncertainty
     - +0.047 ns worst over all corners and modes
     - sign-off slack, r19
   * - ``scan_en`` budget
     - 0 to 10 ns after a tester pulse, against both clocks
     - 6,179 ends met, with setup +7.053 ns at ss and hold +0.527 ns at ff,
       and no hold cell on the tree
     - ``make grade90b0-scan-enable-paths``, r19
   * - slot of releases 1.3 and 1.4
     - same outline, ports, pin shapes and order, met5 and via4
     - equal to the 1.4 layout
     - sign-off frozen, r19
   * - spare cells
     - the plan's 42 clusters
     - 1,176 cells (126 scan flops on chains), 10,930 um2, 2.52% of the cell
       area, fixed and tied
     - ``make grade90b0-spare-check``, r19
   * - placed cells
     - about 37,000
     - 45,354 (1.4: 47,353), of which 350 repair diodes (1.4: 4,485) and the
       spares
     - sign-off placement, r19
   * - clk_smp insertion delay
     - at most 4.0 ns
     - 3.858 ns at ss, 1.519 ns at ff
     - clock check, r19
   * - skew outside the schedule
     - at most 0.7 ns
     - 0.281 ns at ss, 0.224 ns at ff (5,902 flops)
     - clock check, r19
   * - scheduled offsets
     - within 0.15 ns
     - REF 0.60 ns early (kept from 1.4), worst miss 0.066 ns at ss,
       0.071 ns at ff
     - clock check, r19
   * - hold buffers
     - under 8% of cell area
     - 0.36% (398 cells)
     - clock check, r19
   * - scan
     - every flop on a chain
     - 6,095 of 6,095 scan flops on 8 chains (846 or 847 on ``clk_smp``, 169
       on ``clk_host``), each shifted through
     - ``make grade90b0-check-floorplan``, ``make grade90b0-scan-shift``, r19
   * - static IR drop
     - at most 3% per rail
     - 0.332%
     - sign-off ir, r19
   * - power
     - at most 90 mW on the workload
     - 83.0 mW at tt
     - sign-off power, r19
   * - antenna, DRC, LVS
     - clean
     - clean, with 51 jumpers and no diode added by the routed stage (1.4:
       12,568 and 4,107)
     - sign-off, r19
   * - hand-off constraints
     - stand alone, within 10 ps of sign-off
     - the SDCs with the reference pins of ss and of ff read back equal to
       sign-off's worst slacks at their corner, to 0.0 ps. Those with one pin
       for every corner differ by 26.4 ps in capture at ss.
     - ``make grade90b0-handoff``, r19

The 90 MHz grade (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from run r18, the layout of ``xcor_90``, unless a row says
otherwise. The development run r17 gives the trials behind them and compares
the grade with 1.3 by path class.

.. list-table::
   :header-rows: 1
   :widths: 18 22 38 22

   * - target
     - limit
     - measured
     - source
   * - clock
     - 11.111 ns (90 MHz) at ss 1.60 V 100 C, 5% OCV
     - setup slack +1.063 ns at ss (func), +1.976 ns (shift), +7.782 ns
       (capture)
     - sign-off slack, r18
   * - hold at ff 1.95 V -40 C, every mode
     - 0 ns with 0.05 ns uncertainty
     - +0.051 ns worst over all corners and modes
     - sign-off slack, r18
   * - throughput
     - 2 samples per cycle
     - 2.0
     - bench workload, r18
   * - latency to the strain FIFO
     - constant, at most 31 cycles
     - 27 cycles exactly, every gate word of 14 runs (write rule and RTL
       assertions), and 380.0 to 400.0 ns at the host port
     - ``make grade90-latency``, r18
   * - resets from a random start
     - the specification's resets tested from a random start
     - seeds 1 to 50 pass
     - ``make grade90-reset-seeds``, r18
   * - R1 speckle allowance
     - at least 100 words, at most 1 in 20 misled, every seed 1 to 20
     - all 20 seeds pass, no misled word
     - ``make grade90-speckle-seeds``, r18
   * - fiber reach
     - 7.5 km (the 80 MHz requirement)
     - 6.83 km, from 12,288 samples at 0.556 m. The grade's own requirement
       gives 6.8 km.
     - plan and integration notes
   * - slot of release 1.3
     - same outline, ports, pin shapes and order, met5 and via4
     - equal to the 1.3 layout
     - sign-off frozen, r18
   * - placed cells
     - about 37,000
     - 47,353 (1.3: 45,305), about 4,100 of them antenna diodes
     - sign-off placement, r18
   * - outline
     - the 1.3 outline
     - 3003.8 x 1874.1 um, 48.2% of the core at the floorplan, against 46%
       for the 80 MHz releases
     - sign-off goals, ``make grade90-check-floorplan``, r18
   * - clk_smp insertion delay
     - at most 4.0 ns
     - 3.726 ns at ss, 1.506 ns at ff
     - clock check, r18
   * - skew outside the schedule
     - at most 0.7 ns
     - 0.370 ns at ss, 0.286 ns at ff (5,798 flops)
     - clock check, r18
   * - scheduled offsets
     - within 0.15 ns
     - REF 0.60 ns early, worst miss 0.103 ns at ss, 0.078 ns at ff. GS is
       not scheduled, since its even split is below zero.
     - clock check, r18
   * - hold buffers
     - under 8% of cell area
     - 0.29% (306 cells)
     - clock check, r18
   * - scan
     - every flop on a chain
     - 5,969 of 5,969 scan flops on 8 chains (829 or 830 on ``clk_smp``, 165
       on ``clk_host``), each shifted through
     - ``make grade90-check-floorplan``, ``make grade90-scan-shift``, r18
   * - static IR drop
     - at most 3% per rail, 3 mW per SRAM
     - 0.329%
     - sign-off ir, r18
   * - power
     - at most 90 mW on the workload (goal of the grade)
     - 82.4 mW at tt
     - sign-off power, r18
   * - SRAM clock rule
     - as in 1.3
     - kept at all 16 pins in every bench run, the scan run and the drain
       run, on the RTL and the routed netlist
     - ``make grade90-clock-rule``, ``make grade90-clock-rule-netlist``, r18
   * - antenna, DRC, LVS
     - clean
     - clean
     - sign-off, r18
   * - coverage, mutants
     - 90%, 85% and 70%
     - lines 100%, branches 99.6%, 30 of 30, 14 of 20
     - sign-off, r18
   * - surviving mutants
     -
     - the 6 survivors proved, three by the proofs of 1.0 and three by the
       grade's own
     - ``make grade90-mutant-proofs``, r18
   * - hand-off constraints
     - stand alone
     - read back at ss and ff in every mode, equal to sign-off's worst slacks
     - ``make handoff``, r18

Releases 1.0 to 1.3, at 80 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from run r16 (release 1.3, the layout of ``xcor_eco3``),
which run r18 gave again, unless a row says otherwise. The figures of release
1.2 are in the record of run r14, those of 1.1 in the record of run r12 and
those of 1.0 in the record of run r08. Run r16 compares 1.2 with 1.3.

.. list-table::
   :header-rows: 1
   :widths: 18 22 38 22

   * - target
     - limit
     - measured
     - source
   * - clock
     - 12.5 ns (80 MHz) at ss 1.60 V 100 C, 5% OCV
     - setup slack +0.472 ns at ss (func), +4.211 ns (shift), +9.345 ns
       (capture)
     - sign-off slack, r16
   * - hold at ff 1.95 V -40 C, every mode
     - 0 ns with 0.05 ns uncertainty
     - +0.051 ns worst over all corners and modes
     - sign-off slack, r16
   * - capture cycles
     - timed at ss and ff
     - setup, hold, recovery and removal met, as the record of run r16 gives
     - sign-off slack (mode ``capture``), r16
   * - throughput
     - 2 samples per cycle
     - 2.0
     - bench workload, r16
   * - latency to the strain FIFO
     - constant, at most 31 cycles
     - 24 cycles exactly (RTL assertion), and 382 to 399 ns at the host port
     - bench runs, r16
   * - resets from a random start
     - the specification's resets tested from a random start
     - seeds 1 to 50 pass on 1.3 (1.2: 14 of 50 fail the estimator's latency
       assertion)
     - ``make eco3-reset-seeds``, ``make eco2-reset-seeds``, r15 and r16
   * - R1 speckle allowance
     - at least 100 words, at most 1 in 20 misled, every seed 1 to 20
     - all 20 seeds pass, no misled word (1.0: 4 seeds miss)
     - ``make eco2-speckle-seeds`` (1.2, commit e0ff013), ``make
       speckle-seeds`` (1.1, commit 2ba350e)
   * - placed cells
     - about 37,000
     - 45,305 (1.2: 45,198)
     - sign-off placement, r16
   * - outline
     - about 1.5:1 at 46%, die at most 5,660,000 um2
     - 3003.8 x 1874.1 um = 5,629,362 um2 (unchanged), utilization 50.0%
     - sign-off goals, r16
   * - clk_smp insertion delay
     - at most 4.0 ns
     - 3.965 ns at ss, 1.612 ns at ff
     - clock check, r16
   * - skew outside the schedule
     - at most 0.7 ns
     - 0.602 ns at ss, 0.392 ns at ff (5,520 flops)
     - clock check, r16
   * - scheduled offsets
     - within 0.15 ns
     - REF 0.55 ns early, worst miss 0.054 ns at ss, 0.051 ns at ff. GS
       0.45 ns early, worst miss 0.086 ns at ss, 0.095 ns at ff.
     - clock check, r16
   * - hold buffers
     - under 8% of cell area
     - 0.28% (268 cells)
     - clock check, r16
   * - scan
     - every flop on a chain
     - 5,693 of 5,693 scan flops on 8 chains (787 to 793 flops on
       ``clk_smp``, 165 on ``clk_host``), each shifted through
     - ``make eco3-check-floorplan``, ``make eco3-scan-shift``, r16
   * - static IR drop
     - at most 3% per rail, 3 mW per SRAM
     - 0.307% (5.52 mV), fed at the 136 met5 strap ends of each rail
     - sign-off ir, r16
   * - power
     - at most 80 mW on the workload (goal of 1.2 and 1.3)
     - 75.8 mW at tt (1.2: 75.7 mW, 1.1: 107.5 mW)
     - sign-off power, r16
   * - SRAM clock rule
     - a pin pulses in each cycle that selects its port, in the cycle after
       and in reset, never otherwise, and at every edge in shift
     - kept at all 16 pins in every bench run and the scan run, on the RTL
       and the routed netlist
     - ``make eco3-clock-rule``, ``make eco3-clock-rule-netlist``, r16
   * - antenna, DRC, LVS
     - clean
     - clean
     - sign-off, r16
   * - coverage, mutants
     - 90%, 85% and 70%
     - lines 100%, branches 99.5%, 29 of 30, 15 of 20
     - sign-off, r16
   * - surviving mutants
     -
     - 1.3, 1.2 and 1.1: the same 6 survivors proved (k-induction), with the
       strain product step after the estimator. 1.0: 5 of 5.
     - ``make eco3-mutant-proofs``, ``make eco2-mutant-proofs``, ``make
       eco-mutant-proofs``, ``make mutant-proofs``
   * - ECO size
     - goals of ``signoff/xcor_eco3.toml``
     - 83 cells added (at most 128), 16 removed (64), 23 moved (64), 259 nets
       rerouted (432)
     - sign-off goals and frozen, r16
   * - hand-off constraints
     - stand alone
     - read back at ss and ff in every mode, equal to sign-off's worst slacks
       to 0.0 ps on all four layouts
     - ``make handoff``, r16

Note that sign-off's own ``clock_skew_ns`` figure (0.77 ns) spans every clock
sink, the early SRAM read clocks of the schedule included. The target applies
to the flops outside the schedule, which the clock check measures.

Sign-off status
---------------

These releases are signed off, with every sign-off check PASS or not
applicable:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - release
     - configuration
     - runs with SIGNOFF PASS
   * - 1.0
     - ``xcor``
     - r08, r11, r12B, r14B, r16, r18, r20, r22 and r24
   * - 1.1
     - ``xcor_eco1``
     - r11, r12B, r14B, r16, r18, r20, r22 and r24
   * - 1.2
     - ``xcor_eco2``
     - r14B, r16, r18, r20, r22 and r24
   * - 1.3
     - ``xcor_eco3``
     - r16, r18, r20 and r22
   * - 1.4
     - ``xcor_90``
     - r18, r20 and r22
   * - 1.5
     - ``xcor_90_b0``
     - r19, r20 and r22
   * - 1.6
     - ``xcor_90_b1``
     - r21 and r22
   * - 1.7
     - ``xcor_eco3``, ``xcor_90``, ``xcor_90_b0`` and ``xcor_90_b1`` on the
       patched sources
     - r24

In run r24 the sign-offs of ``xcor`` and ``xcor_eco1`` started before the
locked limits stood beside the checkout, so their lock check was not
applicable. ``signoff lock`` passed in that checkout, and the five later
sign-offs passed their lock check.

The sign-off checks fall into three groups:

- Function: lock, design, bench (11 runs each up to 1.2, 12 in 1.3 to 1.5),
  coverage, mutants, gate-level simulation, RTL match and equivalence.
- Timing: slack in ``func`` and ``shift`` at ss, tt and ff, and in 1.3 to 1.5
  in ``capture`` too, electrical limits, clocks, crossings, constraints and
  exceptions.
- Layout: placement, macros, grid, routing, antenna, DRC, LVS, parasitics,
  power, IR drop, goals and the record, and for 1.1 to 1.5 the frozen table
  against an earlier layout.

The project's own checks pass on all seven layouts, and each is seen to fail on
its bad-input case. They cover the floorplan and scan targets, the clock
targets (insertion, skew, offsets, hold-buffer share), scan shift through
every chain, the four-state reset check, the feed points of the drop
analysis, the frozen tables, the logarithm bound, the SRAM clock rule on the
RTL and on the routed netlist, the resets from random starts, the equivalence
of the 1.3 assertion patch, the grade's constraints against those of 1.3, its
FIFO write edge and drain run, release 1.7's capture test and its
comparison of netlists and final DEFs with 1.6's, and the hand-off
read-backs. The enable path
reports of 1.3 and the grade also time the chain links of the select
registers. B0 adds its spare-cell check, the ``scan_en`` paths at every end,
the check of its constraints against the grade's, the stop of its routed
stage on antenna violations and the comparison of the router's antenna ratios
with openroad's, each with a bad case.

Folders
-------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - folder
     - content
   * - ``rtl/``
     - SystemVerilog RTL of release 1.0, one module per file (frozen)
   * - ``tb/``
     - reference model and self-checking testbench of release 1.0 (frozen)
   * - ``eco/``
     - release 1.1: RTL and bench patches, the design file of the patched
       copy, the logarithm tables and its make rules
   * - ``eco2/``
     - release 1.2: RTL and bench patches applied after those of 1.1, the
       design file of its copy, and its make rules
   * - ``eco3/``
     - release 1.3: the assertion, RTL and bench patches applied after those
       of 1.2, the design file of its copy, and its make rules
   * - ``grade90/``
     - release 1.4, the 90 MHz grade: RTL and bench patches applied after
       those of 1.3, the design file of its copy, its layout settings, and its
       make rules
   * - ``grade90b0/``
     - release 1.5, revision B0 of the grade: its design file, layout
       settings with the spare cells, the expected spare table, and its make
       rules
   * - ``grade90b1/``
     - release 1.6, revision B1 of the grade: RTL, bench and clock rule
       patches applied after those of the grade, the design file of its
       copy, the ECO's release sites, and its make rules
   * - ``fifo_checks/``
     - release 1.7: the RTL and bench patches that the 1.3 source stage
       applies last, the digests of 1.6's final DEFs, and the make rules of
       its checks
   * - ``tests/``
     - scan-shift and four-state benches, mutant proofs, the speckle and
       reset seed scripts, the clock rule checkers of 1.2 and 1.3, and the
       bad-input cases of the project's checks
   * - ``constraints/``
     - SDC for the modes ``func``, ``shift`` and ``capture``. In ``grade90/``
       are those of the 90 MHz grade, written by
       ``scripts/grade_constraints.sh``, and in ``grade90b0/`` the test modes
       of B0, written by ``scripts/scan_enable_constraints.sh``.
   * - ``flow/``
     - floorplan, power grid, scan, placement, spare cells, clock tree,
       routing, ECO, finishing and hand-off stages, the functional ECO of
       release 1.1, the clock gate ECO of release 1.2 and the test ECO of
       release 1.3
   * - ``scripts/``
     - the project's own checks, tables and pictures
   * - ``signoff/``
     - sign-off configurations of the seven layouts, locked limits, supply
       feed points, the ECOs' frozen tables and the list of open items
   * - ``doc/``
     - specification, interface specification, release 1.1 to 1.6 plans,
       integration notes, design review, skew schedule,
       verification and this guide
   * - ``runs/``
     - the run table and a record of each run that decided something
   * - ``tools/``
     - everything that names the flow's tools

Open items and known weaknesses
-------------------------------

The README lists each of these in one line, in the same order.

- FIFO checks of 1.0 to 1.2. Releases 1.0 to 1.2 keep their released
  sources, whose FIFO pointer checks are disabled by their own domain's reset
  alone and fail in scan capture with one reset pin low. Release 1.7 mends
  1.3 and the grade, which take their slots.
- Other assertions in scan test. Every other assertion of the design relates
  the state of one domain and is disabled by its reset alone. The RTL has no
  scan chains, so its shift clocks the logic as in operation, and none of
  them failed in the capture test. A scan load can give states that they
  reject (the input stage's pair count failed with a forced state, run r23),
  and no assertion runs on a netlist, so none of them is checked against scan
  loads.
- Tester sequence of the capture test. The capture test's 50 capture cycles
  pulse both clocks, and ``scan_en`` changes 5 ns after a tester edge, as in
  the sequence of the fault. The integration notes ask for one clock pin at a
  time in capture and, for 1.3, a ``scan_en`` change at least 40 ns before
  the next pulse. The RTL has no delays, so the result does not depend on it.
  The test runs at seed 1 on the RTL only.
- Fiber reach of the grade. The 90 MHz grade covers 6.83 km of fiber (12,288
  samples at 0.556 m), short of the 7.5 km of the 80 MHz requirement. Its own
  requirement gives 6.8 km, and the memories are full (review V2). The host
  must take a word at least once in four ``clk_host`` cycles on average at
  back-to-back traces (V6).
- Outline of the grade. The grade's outline is that of 1.3, so it starts at
  48.2% of the core at the floorplan, against the 46% of the 80 MHz
  releases. Its floorplan check holds it to the 1.3 core instead of the 46%
  target.
- Antenna margin of 1.0 to 1.4. The grade's routed ECO stage repairs antennas
  with a margin of 93 (1.0 to 1.3: 90), which adds about 4,100 diodes.
  Releases 1.0 to 1.4 took the gap between the router's ratios and sign-off's
  for a met4 count. Run r19 found its cause, the diode's gate area in the
  kit's cell LEF, which B0 removes. The comments of the 1.0 to 1.4 scripts
  now give that cause, and their margins stay as they are, so that those
  layouts do not change (review B13).
- Reach of B0's spares. B0's spares give every unit more than the 83 cells of
  1.3 within 200 um. A change of 1.3's own mix (56 buffers, 16 clock gates)
  confined to one unit finds all its kinds only near the estimator, the
  correlator and the reference store (review B1). The spares hold no clock
  buffer, so a changed SRAM branch can be buffered only at its ends, and each
  SRAM gate has one cluster within reach (B2).
- B0's SDCs with one reference pin. B0's standalone SDCs with one reference
  pin for every corner read back 26.4 ps above sign-off's setup in capture at
  ss, where the worst path is a port path bounded with the clock latency left
  out at its end. The hand-off gives the SDCs of each corner beside them, and
  those match.
- Stubs at the SRAM pins. At the SRAM pins on met4, sign-off judges a short
  stub beyond the pin against the ratio for no diffusion, which the router
  does not see. The worst stands at 9.8% of the rule (review B9).
- B0's REF offset and spares on the schedule. B0 keeps the 1.4 REF offset of
  0.60 ns where the even split of its own placement gives 0.45 ns
  (``schedule_offsets``). The 18 spare flops of the REF read pins are
  scheduled with it, though no path needs it, and the chains leave the early
  group 10 times, held by hold cells (B6, B12). The four-state reset check
  runs on the RTL, which B0 shares with the grade, so it does not see the
  spares. Sign-off's gate-level bench runs B0's netlist.
- REF branches of the grade. The grade's REF branches reach the even split
  only because the clock tree stage moves every flop group 0.35 ns later
  (``flops_follow_schedule``). The trim stage's wire estimate and the clock
  check's extraction differ by up to about 0.2 ns on a REF pin, so the
  offsets land up to 0.103 ns early of the schedule, inside the 0.15 ns
  limit.
- Latency of the grade. In sign-off's bench the grade's latency is checked at
  the ports, within the synchronizer's uncertainty. The exact edge
  ``t0 + 27`` is held by the RTL's assertions and by the write rule of
  ``make grade90-latency``, which is bound to the host port and cannot run on
  the flat netlist. The four-state reset check runs at 12.5 ns, since its
  bench fixes the period (the check counts cycles, not time).
- Control mutants of the grade. The grade's control mutant score is 14 of 20,
  exactly the 70% bar. The six survivors are proved equivalent, one of them
  under the estimator's own gate spacing assertion, which every bench run
  checks.
- ERROR lines in logs. The sim rule and the clock and write rule runs fail on
  any ERROR line in a log. That condition has no bad case of its own, and the
  seed script's bad case shows the same test failing.
- SRAM clock rule outside sign-off. The SRAM clock rule is checked by the
  project's own checker, bound to the macro in ``make eco3-clock-rule`` (RTL)
  and ``make eco3-clock-rule-netlist`` (routed netlist, with every cell
  starting at 1), as for 1.2. Sign-off's bench may not reach inside the
  design, so its runs leave the checker out, and its mutant check sets
  mutants of the gate enables aside as touching only idle macro pins. The
  bench's scan run, which shifts and captures, is not in the bench list,
  which holds sign-off's most of twelve runs, and the clock rule runs add it.
  On the RTL, which has no chains, it does not reach the cycles after shift
  that the rule excepts. Only the routed netlist's run does.
- Random-start resets in sign-off. The bench list has room for one resets run
  from a random start beside the old one (seeds 1 and 17). Seeds 1 to 50 run
  in ``make eco3-reset-seeds``, outside sign-off. Sign-off's bench runs in
  Verilator, which does not show the 1.2 failure at any seed.
- ``scan_en`` in 1.0 to 1.4. In releases 1.0 to 1.4 ``scan_en`` is a
  constant in both test modes, so its change between shift and capture is
  timed in neither. *Integration notes*, section *Scan test*, gives the
  tester a rule for it (review T8). B0 times it from a budget, which ``make
  grade90b0-scan-enable-paths`` measures at every end.
- SRAM pins in a held reset, releases 1.3 to 1.5. With ``rst_smp_n`` held
  low and ``clk_smp`` running, every SRAM pin pulses at every edge, which
  costs 39.77 mW of macro clock power at 90 MHz on B0's routed netlist, on
  the typical view (run r21; about 35 mW at 80 MHz) (review T12). The
  integration notes advise stopping ``clk_smp`` in a long reset with those
  releases. Release 1.6 closes it: at most one pulse a pin, 0.00 mW.
- Narrow pulse at reset, releases 1.3 to 1.5. A reset asserted just before a
  ``clk_smp`` rising edge can give an idle SRAM gate one narrow pulse (review
  T5). It meets the chip select high and is argued harmless, not simulated.
  Release 1.6 closes it for idle gates.
- Narrow pulses left in B1. A reset asserted inside a gate's setup window in a
  cycle that selects its port (with no access at the edge before) lowers that
  gate's enable through the chip select, and a reset asserted again between
  ``E0 + 1`` and ``E0 + 2`` lowers every gate's release term, untimed. Either
  can give a narrow pulse, which the pulse at ``E0 + 2`` of the next release
  follows. Both are argued only (review P2); the interface sets no least high
  time between two resets.
- Reach of B1's spares. B1's flops, NOR2 and buffers stand in unit clusters,
  up to 554 um from the OR3 enables they serve, beyond the 200 um reach of
  B0's plan, with each long wire driven by B0's inverter or a cluster
  ``buf_4``. B1 takes both plain flops of fir cluster 0, so the next
  free-clock plain flops for the west REF gates lie 593 to 639 um away, and
  the SRAM clusters hold no flop on the free clock (review P6).
- B1's margins. B1 gives up 0.53 ns of setup in ``shift`` at ss (+2.375 ns
  against +2.903 ns), on the reset pin's path into the SRAM gates through the
  NOR2 and buffer. Its worst changed net stands at 94.4% of the antenna rule
  (``_1227_``, met3 side area), above the 90% that the repair aims for
  (review P5).
- Length of the release run. ``make signoff`` took 13,504 s in run r24
  (17,774 s in r22 on another host). Its length is set by the seven
  sign-offs, which run one at a time in one lane because each writes the run
  record, and B1's RTL checks (mainly the resets at seeds 1 to 50) still run
  in that lane ahead of the first sign-off.
- Open row after shift. The cycles after shift may leave an SRAM row open
  until the port's next pulse or the next reset (the rule's exception). The
  integration notes require both resets after scan test.
- Open row of a stopped clock. The row that a stopped clock would leave open,
  which the closing pulse removes, is argued from the kit's transistor
  netlist of the macro. Neither the SRAM's model nor its typical-only view
  shows it. The saving itself rests on that view, which charges every clock
  edge the same energy.
- REF offset at 80 MHz. The 80 MHz layouts keep the REF offset at 0.55 ns. In
  1.3 the enables of its gates (a NAND3 after the chip select) keep 1.106 ns
  of setup at ss, against 1.81 ns for the read. The even split of the skew
  schedule would put REF nearer zero offset, which would need new pads in six
  branches.
- Select registers on read clocks. The eight select registers on read clocks
  are scheduled with their pins (REF_SELECT, GS_SELECT), and their chain
  links out of them are held by hold buffers, worst 0.103 ns of hold at ff in
  shift. The SDCs set no clock slew limit, so the clock check's slew item is
  not applicable. The gated pins see 0.14 to 0.18 ns at ss, under the
  design-wide 0.5 ns that sign-off holds.
- Clock tree of 1.1. The 1.1 ECO added 50 leaf drivers to the clock tree
  (``clock_eco1_leaf_*``) for the estimator's 580 more registers, so the tree
  is not kept cell for cell. The frozen table lists them, with the estimator
  and 1,538 released cells of its old cones, as exceptions with their reason.
  Insertion delay is 35 ps inside its limit and skew 97 ps, smaller margins
  than those of 1.0 (200 and 260 ps).
- Bound of the 1.1 logarithm. The 1.1 logarithm bounds the order of two
  neighbouring scores (a swing of 0.162 units of 1/64 against the smallest
  misled fall of 0.175). It does not bound the offset of a flat peak or a
  decision within 0.11 units of the threshold. A ``thr`` of 1 or more now
  rejects every gate, where the rounding of 1.0 let some pass.
- Lanes of the 1.1 estimator. The 1.1 estimator serves exactly 12 lanes. Its
  synthesis derates late paths by 20%, where that of 1.0 took 10%.
- Composed estimator proofs. The estimator mutant proofs (1.0, 1.1 and 1.2)
  end at gate control's strain product, which a proof of its own
  (``tests/mutants/product_step``) takes to the host port with the product
  registers cut under a congruence assumption. The composition of the two
  proofs at the estimator's output registers is argued, not run as one proof.
- Reference pins of the hand-off SDCs. The hand-off SDCs take one reference
  pin a mode, and sign-off picks one a corner, up to 5 ps away at ss and tt.
- Multiplier points. Sign-off's RTL check compares some multiplier points of
  the lanes on random cycles, not by proof. The equivalence check of the
  placed netlist proves them.
- Offsets at ff. The clock check holds the ff offsets against the ss offsets
  scaled by the ratio of mean flop arrivals, a rule of the project's own.
- Not checked here: density rules, the SRAM insides (the kit's black boxes),
  and any timing beyond the SRAM's typical-only view.
