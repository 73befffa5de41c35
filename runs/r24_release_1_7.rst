r24: release 1.7, one make signoff from a clean checkout
========================================================

A clean checkout of ab72efb with an empty ``build/`` folder ran ``make
signoff``: 13,504 s, make returned 0.

====== ======== ========= ======================================================================
run    commit   time, s   verdicts
====== ======== ========= ======================================================================
r24    ab72efb  13,504    SIGNOFF PASS for ``xcor`` (28 passed), ``xcor_eco1`` (29),
                          ``xcor_eco2`` (30), ``xcor_eco3`` (30), ``xcor_90`` (30),
                          ``xcor_90_b0`` (30) and ``xcor_90_b1`` (30); make returned 0
====== ======== ========= ======================================================================

The sign-offs of 1.3 to 1.6 read the sources of release 1.7, with the FIFO
check patch and the new testbench. The locked limits were placed beside the
checkout 65 minutes into the run, after the sign-offs of ``xcor`` and
``xcor_eco1`` had started, so those two judged no lock (``lock`` not
applicable, one check fewer than in r22). ``signoff lock`` in the same
checkout then gave LOCK PASS (0 of 30 locked files missing or changed), and
the five later sign-offs passed their lock check.

Every figure that ``runs/signoff.csv`` holds for the seven configurations
came out equal, and the run left the file unchanged. The sign-off of
``xcor_90_b1`` (``build/signoff/xcor_90_b1/``) ended::

   PASS  goals        8 of 8 items passed
   SIGNOFF PASS xcor_90_b1: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.709 ns at ss in ``func``, hold +0.047 ns, 83.00 mW on the
workload, the frozen table against B0 with no change, as in r22. The other
sign-offs gave the figures of r22 too, for example ``xcor_eco3`` +0.472 ns
(``func``), +4.211 ns (``shift``) and +9.345 ns (``capture``) at ss and
75.78 mW, and ``xcor_90_b0`` +0.710 ns and 83.02 mW.

The run took 13,504 s against r22's 17,774 s, with release 1.7's checks
added. Its host ran the layout stages faster (run r23 built all seven layouts
in 1,658 s), and the seven sign-offs, one at a time in their lane, set the
length.

Release 1.7's checks
--------------------

============================================== ============================================================
target                                         result
============================================== ============================================================
``fifo-checks-capture-resets``                 4 of 4 runs pass on the 1.3 and B1 sources
``fifo-checks-capture-resets-bad``             4 of 4 runs without the patch fail on the pointer checks of
                                               the pin's FIFO (34 for ``rst_smp_n``, 6 for ``rst_host_n``)
``fifo-checks-netlists`` and bad case          1.3, grade and B1 netlists equal with and without the patch
                                               (5dd486a1, 765f2514, 76ba8153); a logic change differs
``fifo-checks-layouts`` and bad case           all seven final DEFs equal release 1.6's (run r22); a
                                               changed copy of B1's fails
============================================== ============================================================

The mutant proofs of 1.3 and of the grade ran on the patched copies and
passed, as did every other check of 1.0 to 1.6 in the run, each bad case
failing as it must, and the hand-off views of all seven layouts read back as
in r22.

Not run here: CI, which passed on 5b693c8 in 634 s with an empty HOME. The
two commits from there to ab72efb change records and documents only.
