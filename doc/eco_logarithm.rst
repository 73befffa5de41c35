Release 1.1: logarithm of the peak search
=========================================

Release 1.1 changes one thing in the function of ``xcor``: the logarithm
``lg()`` of the peak search keeps 12 fraction bits in place of 6, so that
neighbouring lags whose exact scores differ by a fifth of a unit (1/64 of a
binary logarithm) keep their order. The change is made as a functional ECO on
the routed database of release 1.0. The RTL and testbench of 1.0 stay as they
are; the changes stand as patches in ``eco/``, which make applies to a copy.
This document replaces the sections *Peak search*, *Interpolation*,
*Threshold* and *Pipeline* of the *Oswestry-XCOR specification* for release
1.1 where it says so. Everything else in that specification and in the
*Oswestry-XCOR interface specification* holds unchanged.

What the host sees
------------------

Nothing at the ports changes. ``thr`` keeps its units (1/64 of a binary
logarithm), its 16-bit signed range and its default of -64. Every word and
flag code of the interface specification stays. The latency from ``t0`` to
the write into the strain FIFO stays exactly 24 edges, and throughput stays
two samples per cycle. Only the choice of ``k*``, the interpolated offset
``d`` and the good-peak decision can differ, where the 6-bit logarithm of
1.0 rounded them differently.

One such difference concerns ``thr`` of 1 and above. The squared normalized
correlation never exceeds 1, so ``L(k*) - lg(Ex)`` is at most the rounding
error of the logarithms. In 1.0 that error could raise the margin to +3, and a
gate could pass ``thr`` of 1 to 3. In 1.1 the margin is at most 0, so any
``thr`` of 1 or more rejects every gate.

Logarithm
---------

``lg(v)`` of an unsigned 19-bit ``v`` is a base-2 logarithm with 12 fraction
bits (unit 1/4096). ``lg(0) = lg(1) = 0``. For ``v >= 2``:

- ``e`` is the position of the leading one of ``v``,
- ``m = floor(v * 4096 / 2^e) - 4096`` (0 to 4095: the twelve bits below the
  leading one, zero-filled on the right when ``e < 12``),
- ``i = m >> 7`` (segment, 0 to 31) and ``r = m & 127`` (position in the
  segment),
- ``lg(v) = 4096 e + B[i] + floor(D[i] * r / 128)``, with
  ``B[i] = floor(4096 log2(1 + i/32) + 0.5)`` for ``i`` from 0 to 32 and
  ``D[i] = B[i+1] - B[i]``.

This is a linear interpolation between 33 rounded points of ``log2(1 + x)``.
``eco/logarithm_table.py`` generates the two tables (the RTL and the model
type them in) and checks every ``v`` below ``2^19``:

::

   B  0..15 :    0  182  358  530  696  858 1016 1169 1319 1465 1607 1746 1882 2015 2145 2272
   B 16..31 : 2396 2518 2637 2754 2869 2982 3092 3200 3307 3412 3514 3615 3715 3812 3908 4003
   D  0..15 :  182  176  172  166  162  158  153  150  146  142  139  136  133  130  127  124
   D 16..31 :  122  119  117  115  113  110  108  107  105  102  101  100   97   96   95   93

``lg(v)`` never decreases as ``v`` grows, and differs from the exact
``4096 log2(v)`` by -2.97 to +0.49 (-0.046 to +0.008 in units of 1/64). The
error is the sum of the truncated mantissa (up to 1.44 * 4096 / 4096, below
zero), the chord under the curve (up to 0.72, below zero) and the rounding of
``B`` and of the product (-1 to +0.5).

Score and peak
--------------

The score of lane ``k`` is ``L(k) = 2 lg(C(k)) - lg(Er(k))`` when
``C(k) > 0`` (unit 1/4096, 19-bit signed, -77,823 to 155,646), and
``L(k) = -131,072`` when ``C(k) <= 0``. The peak ``k*`` is the lag with the
largest ``L``, the lowest ``k`` on a tie, as in 1.0.

Why 12 bits are enough
~~~~~~~~~~~~~~~~~~~~~~

The error of one score is ``2 e(C) - e(Er)`` with ``e`` the error of one
``lg()``, so it lies between ``2 * (-2.97) - 0.49 = -6.43`` and
``2 * 0.49 + 2.97 = 3.95``. Two scores can therefore move against each other
by at most 10.39 units of 1/4096, which is 0.162 units of 1/64. In 1.0 the
same swing was 7.0 units of 1/64.

The 55 misled words of the 1.0 speckle run over seeds 1 to 20 (see the
verification document, *Speckle run over seeds*) have exact score falls of
0.175 to 3.789 units of 1/64 from lag 0 to the nearer neighbour, the smallest
at seed 5, trace 1, gate 736. The exact fall is
``64 (2 log2 C(0) - log2 Er(0)) - max over k = -1, +1 of 64 (2 log2 C(k) - log2 Er(k))``
on the model's lane sums, computed in real arithmetic. Every one of these
falls exceeds the largest swing of 0.162, so with the 1.1 logarithm each of
these words keeps lag 0 above its neighbours. ``eco/logarithm_table.py`` fails
where the swing reaches 0.175.

The derivation bounds the order of two scores, not everything. A word whose
exact fall is below 0.162 units (0.18% of its squared normalized correlation)
can still swap two lags, a good-peak decision within 0.11 units of ``64 thr``
can still go either way, and the interpolated offset of a flat peak can still
move by a large part of a sample, since it divides small differences. The
speckle run over 20 seeds measures the result (see the verification
document).

Threshold
---------

The peak is good when ``C(k*) > 0`` and
``floor((L(k*) - lg(Ex)) / 64) >= thr``. Because ``thr`` is an integer, this
is exactly ``L(k*) - lg(Ex) >= 64 thr``: the threshold keeps its unit of
1/64 and is compared at full precision. The estimator delivers
``floor((L(k*) - lg(Ex)) / 64)``, an arithmetic shift, as the 14-bit margin
(-3,264 to 2,431), so gate control is unchanged.

Interpolation
-------------

The formula is that of 1.0 on the finer scores: ``num = Lm - Lp``,
``den = 2 (Lm + Lp - 2 L0)``, ``q = floor(256 |num| / |den|)`` (0 to 128),
``d = q`` if ``num < 0``, else ``-q``. The ratio has no unit, so ``d`` keeps
its unit of 1/256 sample. ``|num|`` and ``|den|`` are at most 286,718 and
1,146,872 (the latter with neutral scores beside an end lane, where the
result is forced to 0), so the divider is 21 bits wide. When the
interpolation is on, ``|num| <= |den| / 2``, so ``q <= 128``. The tie rule
makes ``Lm < L0``, so ``d = -128`` never occurs, and ``d = 128`` occurs where
``Lp = L0``.

Structure and cost
------------------

The estimator takes 25 logarithms for each gate: ``C(k)`` and ``Er(k)`` of 12
lanes and ``Ex``. Three structures were priced by synthesizing one logarithm
unit alone at ss, without registers:

================================== ========== ============== ====================================
structure                          one unit   25 units       note
================================== ========== ============== ====================================
table of 1,024 entries, 10 bits    562 cells  14,050 cells   swing 0.45 units of 1/64, not enough
                                   2,990 um2  74,750 um2
interpolation, 12 bits, in every   224 cells  5,600 cells    pipeline as in 1.0
lane                               1,810 um2  45,250 um2
interpolation, 12 bits, six units  224 cells  1,344 cells    plus capture and stage registers,
shared over four edges             1,810 um2  10,860 um2     selection and a faster divider
================================== ========== ============== ====================================

The stage registers of the estimator hold for a whole gate slot of 8 cycles,
and the divider used 8 of the 13 edges of the estimator. A divider that
makes two quotient bits an edge frees four edges, in which six shared units
take the 24 lane logarithms three lanes at a time, and the logarithm of
``Ex`` follows in a fifth slot. The sharing needs a capture register for the
raw sums (505 bits) and 32 stage bits in each unit, so its saving is smaller
than the unit count suggests: with about 12,000 um2 of registers and 3,200
um2 of selection, the shared structure comes to about 28,000 um2 against
45,000 um2 of logic alone for the parallel one. The shared structure is
chosen, and the latency stays as it is.

Synthesis of the whole block gives these figures (``make eco-synth``, from
the patched RTL of commit 7606c6b with the ECO patches applied):

======================== ============ ============
figure                   1.0          1.1
======================== ============ ============
block cells              27,063       28,073
block registers          5,097        5,677
block area, um2          2,543,742    2,563,497
estimator cells          6,972        8,636
estimator registers      768          1,348
estimator area, um2      54,582       76,919
reads past an array end  6            0
======================== ============ ============

Stages
------

Edges count from ``t0``, the capture of a gate's last pair, as in the
specification's *Pipeline*. Rows ``t0+8`` to ``t0+20`` replace that table's
rows for the logarithms, the peak search, the terms and the divider.

========= ===================================================================
edge      stage
========= ===================================================================
t0+8      capture: ``C(k) > 0``, ``C(k)``, ``Er(k)``, ``Ex``, the gate and the
          trace number as they are
t0+9..12  select lanes ``3s`` to ``3s+2`` in slot ``s`` (0 to 3), leading
          one, ``m``, ``B[i]`` and ``D[i]`` for their six values
t0+10..13 product, sum and ``L(k)`` of the lanes of slot ``t - 10``
t0+13     select ``Ex`` in the first unit (slot 4)
t0+14     ``lg(Ex)``; peak search, best of each group of four lanes with its
          neighbours
t0+15     peak search, best of the groups
t0+16     interpolation terms ``|num|``, ``|den|`` and the sign, margin
t0+17..19 divider, two quotient bits an edge
t0+20     result register: the last two bits go straight in
========= ===================================================================

The capture registers hold their values until the next gate's capture at
``t0+16`` at the earliest, and slot 4 reads them at ``t0+13``. The scores
hold from ``t0+13`` to ``t0+18`` and are read at ``t0+14``. The terms hold
from ``t0+16`` for a whole gate slot, as long as the divide and the result
register need them. The gate and trace number are captured at ``t0+8``
because the correlator moves on to the next gate's numbers at ``t0+15``.
Four slots of three lanes serve 12 lanes, so the 1.1 estimator accepts no
other lane count.

The divider is a radix-4 restoring divider: it subtracts one, two and three
times the divisor side by side and keeps the largest that fits, two quotient
bits an edge. The interface specification's row on the divider (*one gate at
a time; a gate slot is at least 8 cycles, the divide takes 8*) reads, for
1.1: the divide takes 4 edges, and the six logarithm units serve one gate at
a time, from ``t0+9`` to ``t0+14``. The specification's unit row for
``xcor_divider`` reads: radix-4 restoring divider, two quotient bits a cycle.

Timing at ss
~~~~~~~~~~~~

The longest new paths are the selection, leading one and table read into the
unit's stage registers, the 8 x 7 product, the 17-bit sum and the 19-bit
score, and the divider's three trial subtractions of 21 bits with the choice
among them. Each is one edge of 12.5 ns with 0.375 ns uncertainty. At about
11 ns of logic, the score stage is above the 8 ns that the specification's
budgets allow an estimator stage, so it has the least margin in the block.
Synthesis puts it at +0.05 ns by its own estimate of the layout, the tightest
path of the block. The ECO record gives its slack on the routed layout.

Review findings on 1.0
----------------------

Synthesis of 1.0 reported six reads in the estimator that can pass the end
of their arrays (``entry_score``, ``entry_positive``, ``group_lane``,
``group_lower``, ``group_upper`` and ``group_positive``), where the simulator
gives an unknown and the netlist any value. The 1.1 estimator bounds every
index by the array's size, so these reads are gone.

The ECO
-------

``make eco1-layout`` builds the ECO layout, in ``build/eco1/final/``, from the
routed database of 1.0 (``build/final/``) as make rebuilds it from the frozen
scripts:

#. ``make eco-sources`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to
   copies of ``rtl/`` and ``tb/`` in ``build/eco1/``; ``eco/design.json`` names
   the copies.
#. ``make eco-synth`` synthesizes the patched RTL with the script of 1.0 and a
   late derate of 20% in place of 10%, because the new cells go into a
   finished layout, whose wires are longer than those of a fresh placement.
#. ``scripts/eco_splice.py`` splices the new netlist into the netlist of the
   1.0 layout. It takes the fan-in cones of the estimator's registers from the
   new netlist, cut at the registers, macros and ports outside the estimator,
   whose nets it finds in the layout by register name. It keeps the
   estimator registers that both netlists hold, adds the new ones as scan
   flops, and drops the old registers and every gate, repair buffer, hold
   buffer and diode that then drives nothing. The scan chains lose the old
   registers, and the chains of ``clk_smp`` take the new ones, so that they
   end up with equal lengths (787 or 788 flops). A chain that lost registers
   takes its share where it lost the first, and the others at their ends.
#. ``flow/functional_eco.tcl`` takes the spliced netlist into the routed
   database through the router's netlist update, which keeps every cell that
   still serves. Global placement places the estimator again, its kept cells
   with the new ones, with every other cell locked, and legalization puts
   them on the rows.
#. Each estimator register takes the nearest leaf of the main clock tree
   within 60 um that has room for it, among the leaves that clocked released
   registers. A leaf takes no more sinks than it had when the tree was built
   (20 at most), and a leaf that served only old registers takes its nearest
   register first, so that no driver leaves the tree. The registers left over
   are clustered by place, 20 at most within 80 um, and each cluster gets a
   new leaf driver (``clock_eco1_leaf_N``), of the cell of the existing leaves,
   on the nearest net of the level above that has taken fewer than two new
   leaves. Reset and scan enable come from the nearest branch that served the
   old registers.
#. Repair of slew, setup (0.2 ns margin) and hold (0.1 ns margin) runs with
   every released cell outside the estimator held, so that only the
   estimator's logic is buffered and sized.
   Global routing is incremental, and detailed routing starts only with setup
   within 3% of the period on global routes. Up to two rounds repair on
   extracted wires where slew or timing still fail, antenna repair runs up to
   three rounds with the margin of the 1.0 ECO stage, and fill closes the
   rows.
#. The stage writes DEF, GDS, the netlists with and without supplies, the
   scan chains as traced from each ``scan_in`` port, and the list of hold
   cells for the clock check.

The ECO's configuration ``signoff/xcor_eco1.toml`` includes the locked limits
of 1.0 and points at the patched design, its synthesis and the ECO layout.
Its ``[frozen]`` table (``signoff/xcor_eco1_frozen.toml``, written by
``make eco-frozen`` from both layouts and checked by ``make eco-frozen-check``)
keeps the ports, pins, pin order, outline, clock tree, placement and the
supply grid on met5 and via4, except the estimator's cells, the new leaf
drivers, and the released repair buffers, hold buffers and other cells of the
old cones that went or were placed again, each by name. Its goals bound the
cells added, removed and moved and the nets rerouted. The run record
derives them.
