r10: the functional ECO of release 1.1, development runs
========================================================

These runs built the ECO stage (``flow/functional_eco.tcl``) on the routed
release database of 1.0, in the working tree on top of commit 7606c6b, with
the ECO's own scratch folders. Each one took the spliced netlist of the
patched RTL (``scripts/eco_splice.py``) into the release layout. Figures are
the router's own extraction and timer at the end of the stage (setup at ss in
``func``, hold at ff), and sign-off's timing check (``signoff run --only
timing``) where it ran. Runs A to C used an estimator that was later
restructured for timing, with a function unchanged; runs D to H used the
released patch.

===== ============================================== ============ ============ ======== =====================================
run   change                                         global route routed       sign-off result
===== ============================================== ============ ============ ======== =====================================
A     the router's netlist update alone              -5.39 ns     n/a          n/a      1,028,453 routing markers, stopped
B     global placement of the new cells, rest locked -3.35 ns     n/a          n/a      550 markers after 22 min, stopped
C     the whole estimator placed again; clock pins   -0.63 ns     n/a          n/a      stopped at the 3% floor
      joined after placement
D     synthesis derate 1.20 in place of 1.10         +0.02 ns     -0.07 ns     n/a      chain 3 broken at a new register
E     chains traced and restitched; 24 sinks a leaf  +0.18 ns     +0.05 ns     +0.30 ns clock slew 177.5 ps at tt (limit 150)
F     leftover registers on new leaf drivers         +0.03 ns     -0.02 ns     +0.22 ns an emptied leaf out of the tree
G     leaves no fuller than built; estimator cells   +0.12 ns     +0.22 ns     n/a      insertion 4.038 ns (limit 4.0)
      free for repair
H     new leaves on the nearest upper net with room; +0.12 ns     +0.22 ns     +0.47 ns insertion 3.975 ns, skew 0.613 ns;
      emptied leaves kept                                                               chains 849 and 705 flops
I     every ``clk_smp`` chain takes new registers    +0.15 ns     +0.24 ns     see r11  chains of 787 and 788 flops;
                                                                                        insertion 3.965 ns, skew 0.603 ns
===== ============================================== ============ ============ ======== =====================================

Cause and fix
-------------

The router's netlist update places a new cell next to the cells it connects
to. In a cone of new cells those are new cells too, so the estimator's 6,800
new cells landed in a heap (run A: -23 ns after placement, a million routing
markers). Global placement of the new cells with every released cell locked
spread them, but the estimator's kept registers stayed where 1.0 had put them
and the new logic spread between them and their loads (run B). Placing the
whole estimator again, its kept cells with the new ones, brought the worst
path to -0.63 ns at global route (run C). Its worst paths were the
comparators of the first peak-search stage, which synthesis had built as
ripple chains of ``maj3`` cells because its estimate of the layout left them
time. Synthesizing the patched RTL with a late derate of 1.20 built faster
comparators and adders (run D: +0.02 ns at global route).

The new registers first took the clock pin of their nearest leaf at the place
that the netlist update gave them. Global placement then moved them far from
that leaf, and some leaves' nets were not leaves at all but nets of the level
above, of the other phase, so a capture register timed on the falling edge
(-8.45 ns in an early try). The stage now joins every register of the
estimator after placement, only to nets that clocked released registers.

Run E loaded every leaf with up to 24 sinks, and sign-off's clock check
measured a slew of 177.5 ps at tt on 64 clock pins. Run F kept the tree's
cluster size of 20 and put the registers left over, clustered by place, on
new leaf drivers beside the nearest leaf. A leaf whose sinks had all been old
registers of the estimator was then left empty, and the frozen check counted
its driver as removed from the clock tree. A leaf that took more sinks than it
was built with, far from its driver, still read 150.85 ps in a whole sign-off
of that layout. Run G caps each leaf at its own sink count and frees the
estimator's released cells for repair, which cleared six slew misses on nets
that those cells drive. Its new leaves all hung on the input net of their
nearest leaf, and one such net of the level above went from 9 loads to 16 and
0.45 pF, so the latest register arrived at 4.038 ns. Run H hangs each new
leaf on the nearest upper net that has taken fewer than two, and gives an
emptied leaf its nearest register first.

Run H gave the chains through the estimator 849 or 850 flops and left the
others at 704 or 705, which the floorplan and scan check fails (it allows a
spread of 1%). Run I shares the new registers among all seven ``clk_smp``
chains, so that each holds 787 or 788. The same check had only followed
plain buffers back from each chain end, as on a placed layout; it now also
follows the inverter pairs of repair and lockup latches, so that it can judge
a routed layout, and it still fails on its bad case.

The stage ends with the layout of run I as ``make eco1-layout`` builds it.
On it the project's checks pass: floorplan and scan targets, clock check
(insertion 3.965 ns at ss, skew 0.603 ns, offsets within 0.114 ns, hold
cells 0.26%), scan shift through all 8 chains, the four-state reset check of
the patched RTL, and the frozen table check with its bad case. A whole
sign-off of the layout of run F (``signoff run signoff/xcor_eco1.toml``)
passed 28 checks, DRC and LVS among them, and failed only the two clock
faults named above and the record, which had no row yet.
