r21: revision B1 of the 90 MHz grade in the working tree
========================================================

Run r21 covers the development of release 1.6 in the working tree: two
layouts of B1's metal ECO on B0's final database (trials A and B, each with
the spare choices that moved a neighbouring net), the sign-offs of both under
their own ``--out``, and the sign-off of trial B with ``--record``, which wrote
B1's first row of ``runs/signoff.csv``. B0's database is that of run r20,
byte for byte (``grade90b0/final/xcor.def`` SHA-256 ``1703fb45...``). Layout
figures come from the ECO stage's log, sign-off figures from its reports.

Trial A: NOR2 at the enables, no buffer
---------------------------------------

At each of the seven inverters of ``~rst_n`` a spare ``sdfxtp_1`` of a unit
cluster took ``rst_n`` from the inverter's input net, and a spare ``nor2_1``
near the OR3 cells drove them. The first spare choices made the router move
three neighbouring nets, the second one; the third (flop and NOR2 of lanes
cluster 0 at site 6, host cluster 1's NOR2 at site 1) moved none. Site 1 with
host cluster 0's NOR2 lost 0.28 ns more setup in ``shift`` and was not kept.

============================ ==================================================
ECO stage (trial A)          result
============================ ==================================================
changes                      44 pin changes on 38 nets, 0 cell changes
routing                      0 markers, 0 antenna violations, 2 jumpers
run time                     12 s on 8 threads
setup through the enables    +3.057 ns at ss in ``func`` (slow rules)
============================ ==================================================

The sign-off (``build/signoff/b1-trial``) passed every check it reached but
``electrical``, and was stopped in ``drc``::

   FAIL  electrical   16 of 28 items passed
         fail slew/func/ss_100C_1v60: 36 pins over; worst u_gatestate.u_bank_odd.u_clk1_gate._02_/C 2.103 ns (at most 0.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_host_1_nor2_1_1/Y 73.47 fF (at most 50.36)

A ``nor2_1`` drove each release net up to 255 um to its OR3 inputs, and an
``sdfxtp_1`` drove up to 501 um of flop output. The independent review found
the same (P1) and that the stage checked no slew.

Trial B: one cluster a site, with a buffer
------------------------------------------

Each site took its flop, NOR2 and a ``buf_4`` from one cluster, the flop's
``D`` from the nearest branch of the reset tree, and the buffer drove the long
wire. The stage now extracts ss with the maximum rules and ff with the minimum
rules and fails on any slew or capacitance violation. At lanes cluster 3 the
first NOR2 and buffer moved one neighbouring net, the second buffer two (one a
clock net); the second NOR2 with the second buffer moved none.

============================ ==================================================
ECO stage (trial B)          result
============================ ==================================================
changes                      58 pin changes on 41 nets (27 of B0's, 14 new),
                             0 cell changes, no other net rerouted
routing                      0 markers, 0 antenna violations, 2 jumpers
electrical                   0 slew or capacitance violations at ss and ff
setup through the enables    +3.283 ns at ss in ``func``, +19.678 ns in
                             ``capture``
hold                         +0.581 ns at ff from a taken flop, +0.375 ns at
                             the D of the lanes cluster 0 flop
worst antenna ratio          94.4% (``_1227_``, met3 side area), then 91.4%
                             (``net12329``), by ``check_antennas -verbose``
                             on the 41 nets
============================ ==================================================

Two runs of the stage on the same inputs gave the same database, byte for
byte. The sign-off of trial B without ``--record`` (``build/signoff/b1-trial2``)
passed 29 checks and failed ``goals`` on ``nets_rerouted``, 41 against the
trial A goal of 38, which the configuration then raised to the plan's 41, and
``record``, since ``runs/signoff.csv`` had no row for ``xcor_90_b1``.

Slack by mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup and hold in sign-off's reports, in ns (B0 from run r20, B1 from
``build/signoff/b1-trial2``):

======= ============== ========= ========= ======== ========
mode    corner         B0 setup  B1 setup  B0 hold  B1 hold
======= ============== ========= ========= ======== ========
func    ss_100C_1v60   +0.710    +0.709    +0.388   +0.388
func    tt_025C_1v80   +2.991    +2.991    +0.121   +0.121
func    ff_n40C_1v95   +3.782    +3.782    +0.047   +0.047
shift   ss_100C_1v60   +2.903    +2.375    +0.388   +0.388
shift   tt_025C_1v80   +6.847    +6.435    +0.121   +0.121
shift   ff_n40C_1v95   +8.368    +8.071    +0.047   +0.047
capture ss_100C_1v60   +7.053    +7.053    +0.388   +0.388
capture tt_025C_1v80   +9.451    +9.451    +0.121   +0.121
capture ff_n40C_1v95   +10.211   +10.211   +0.047   +0.047
======= ============== ========= ========= ======== ========

Only ``shift`` moves: its worst path is the reset pin's budget into an SRAM
gate, which now passes the NOR2 and the buffer.

Checks of trial B's layout
--------------------------

``make grade90b1-layout-checks`` and ``make grade90b1-netlist-checks`` ran on
trial B's final layout; every check passed and each bad case failed as it
should:

================================================ ============================================================
target                                           result
================================================ ============================================================
``grade90b1-clock-check`` and bad case           insertion 3.858 ns at ss, 1.519 ns at ff; skew 0.281 and
                                                 0.224 ns; REF 0.60 ns early, worst miss 0.065 ns at ss and
                                                 0.070 ns at ff; hold cells 0.36%; a wrong offset fails
``grade90b1-check-floorplan`` and bad case       floorplan, keep-outs, pins and 8 chains pass; a moved core
                                                 fails
``grade90b1-scan-shift`` and bad case            8 chains shift; a swapped link fails chain 3 alone
``grade90b1-power-sources-check``                the feed points equal the committed list
``grade90b1-spare-check`` and bad case           21 taken spares off their ties and driving logic, 1,155
                                                 left as the table less those taken; B0's layout fails
``grade90b1-eco-clean-bad``                      the stage fails on an antenna violation, a changed cell and
                                                 a slew violation
``grade90b1-enable-paths``                       release paths from the synchronizer at least +3.345 ns at
                                                 ss in ``func``, worst gate setup +1.431 ns (a REF read
                                                 gate, as in B0); hold from a taken flop at least +0.720 ns
``grade90b1-scan-enable-paths``                  6,179 ends, setup +7.053 ns at ss, hold +0.527 ns at ff
``grade90b1-netlist-checks``                     the clock rule on B1's routed netlist, B0's netlist failing
                                                 it at 16 of 16 pins, the four-state check and its bad case
================================================ ============================================================

Held reset
----------

``make grade90b1-held-reset-netlist`` holds both resets low for 10,000
``clk_smp`` edges at 11.111 ns with both clocks running, counts the pulses at
the 16 SRAM clock pins and releases. ``make grade90b1-held-reset-power`` times
the power at tt (nominal extraction of each final DEF) from the activity of
edges 101 to 10,000. The figures are estimates, since the SRAM has a typical
view only.

============================== ================ ================
routed netlist                 B0               B1
============================== ================ ================
pulses in 10,000 held edges    10,000 a pin     at most 1 a pin
pulses after the release       at E0 and E0+1   at E0+2
total power in the held reset  72.01 mW         31.82 mW
macro clock power              39.77 mW         0.00 mW
16 SRAM clock gates and nets   0.223 mW         0.039 mW
============================== ================ ================

B1's one held pulse a pin is the closing pulse of a select register that the
netlist run starts at 1. B1's macro clock power is under a tenth of B0's, and
the check fails with B0 in B1's place.

B0 against B1
-------------

================================ =================== ===================
figure                           B0 (r20)            B1 (r21, trial B)
================================ =================== ===================
setup at ss, ``func``            +0.710 ns           +0.709 ns
hold at ff                       +0.047 ns           +0.047 ns
power on the workload at tt      83.02 mW            83.00 mW
macro clock power, held reset    39.77 mW            0.00 mW
cells, places, fill, clock tree  as placed           unchanged
nets                             46,593              46,607 (14 new)
spares                           1,176               1,155 left, 21 taken
================================ =================== ===================

Record sign-off
---------------

``make grade90b1-signoff-full`` then ran the whole sign-off of trial B with
``--record`` (``build/signoff/xcor_90_b1``), after the goal of 41 nets and the
plan's corrections, and wrote B1's 14 figures into ``runs/signoff.csv``::

   PASS  goals        8 of 8 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xcor_90_b1: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.709 ns at ss in ``func``, hold +0.047 ns, 83.00 mW on the
workload at tt and 45,354 placed cells, those of trial B's first sign-off.

Not run here: the sign-off of B1 inside one ``make signoff`` from a clean
checkout, which release 1.6's run gives.
