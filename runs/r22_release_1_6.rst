r22: release 1.6, one make signoff from a clean checkout
========================================================

A clean checkout of 635e76c, with the locked limits beside it and an empty
``build/`` folder, ran ``make signoff``: 17,774 s, make returned 0.

====== ======== ========= ======================================================================
run    commit   time, s   verdicts
====== ======== ========= ======================================================================
r22    635e76c  17,774    SIGNOFF PASS for ``xcor`` (29 passed), ``xcor_eco1`` (30),
                          ``xcor_eco2`` (30), ``xcor_eco3`` (30), ``xcor_90`` (30),
                          ``xcor_90_b0`` (30) and ``xcor_90_b1`` (30); make returned 0
====== ======== ========= ======================================================================

The run built each release and ran its checks in turn, each whole sign-off
beside the build of the next, as in run r20. B1's RTL checks ran in the
sign-off lane before the first sign-off, B1's metal ECO right after B0's
layout, B1's checks in a third lane beside B0's checks and the hand-off, and
B1's sign-off after B0's. The final DEFs of 1.0 to 1.5 equal those of r20
byte for byte, and B1's equals that of r21, trial B:

============================ ================================================================
file                         SHA-256
============================ ================================================================
``final/xcor.def``           3f48c59bb0b00ac86dbd1d95e1c9ad36378ca88193b204dc976b3f2b3b014cf7
``eco1/final/xcor.def``      25ebac29a829ff7957ef89e0e08df751529443b98f337e3bf6d73808c780cd2d
``eco2/final/xcor.def``      b6b1f44c2e746aa9f27aa3e63b98e682c30946e781d144d746adb521b407ce84
``eco3/final/xcor.def``      5f0e436a37e4755c49ca672d6a5da8a7fd6f375e8927fcbc3b63cd0c1c00e16e
``grade90/final/xcor.def``   4bd1eca683b03656f98501d9d1cf8fe2b59f9f94ddbadf84b0a1c37f8a0fcfc1
``grade90b0/final/xcor.def`` 1703fb458fd0a60644b26f074c12494486b0ca6b5cabc7d7cfa74d2c4fd2edf5
``grade90b1/final/xcor.def`` 4492e4e0125b56aad9f1f4343b57d1b721190261d3c0940e612887d4e4cbeba1
============================ ================================================================

The sign-offs of 1.0 to 1.5 gave the figures of r20, and B1's those of r21, so
the record check found each release within 2% of ``runs/signoff.csv``, whose
rows the run left unchanged. The sign-off of ``xcor_90_b1``
(``build/signoff/xcor_90_b1/``) ended::

   PASS  goals        8 of 8 items passed
   SIGNOFF PASS xcor_90_b1: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.709 ns at ss in ``func``, hold +0.047 ns, 83.00 mW on the
workload, no cell changed and 41 nets rerouted against B0.

B1's checks
-----------

Every check of B1 passed in the run, and each bad case failed as it should:

================================================ ============================================================
target                                           result
================================================ ============================================================
``grade90b1-clock-rule`` and its 7 bad cases     every bench run and the scan run pass B1's rule at 16 pins;
                                                 each bad case fails its own pin alone
``grade90b1-reset-seeds`` and bad case           50 of 50 seeds pass; a copy without the release pulse and
                                                 one with a drop counter without reset fail seed 1
``grade90b1-xstate`` and bad case                the four-state reset check passes on B1's RTL
``grade90b1-mutant-scope`` and bad case          B1's patch touches no logic of the mutant proofs
``grade90b1-held-reset`` (RTL)                   B1 at most 1 pulse a pin in 10,000 held cycles; B0 fails
``grade90b1-eco`` and ``-eco-clean-bad``         58 pin changes on 41 nets, 0 cell changes, 0 markers, 0
                                                 antenna, slew or capacitance violations
``grade90b1-layout-checks``                      clock check and bad case, floorplan and scan, scan shift
                                                 and bad case, feed points, spares taken and left and bad
                                                 case, enable paths, arrivals, ``scan_en`` at 6,179 ends
``grade90b1-netlist-checks``                     B1's rule on its routed netlist from 1 and from X; B0's
                                                 netlist and three edited copies of B1's fail; four-state
                                                 check on the routed netlist and its bad case
``grade90b1-held-reset-netlist``, ``-power``     B1 at most 1 pulse a pin; macro clock power 0.0000 mW
                                                 against 39.767 mW for B0 at tt (estimates); B0 in B1's
                                                 place fails
``handoff`` (B1)                                 views of B1 in ``build/grade90b1/handoff``; each mode's SDC with
                                                 the pins of ss and of ff reads back to 0.0 ps of sign-off;
                                                 the spare list marks 21 spares taken
================================================ ============================================================

The run took 2,686 s longer than r20 (15,088 s). The first sign-off ended
660 s later, behind B1's RTL checks (mainly the resets at seeds 1 to 50) in
the same lane; the layout lane ran slower beside B1's checks, a CI run at the
lowest priority during its first hour and the extra sign-off; and the hand-off
of B1's views, last in its lane, added about 20 minutes at the end. Moving
B1's RTL checks out of the sign-off lane and its hand-off ahead of the grade's
would bring the run nearer r20's; neither was tried.

The hand-off views of all seven layouts read back as in r20, and the bad cases
of the hand-off checks failed as they must. Not run here: CI, which passed on
74fd354 (a later commit with the README and user guide, the layout and
pipeline of 635e76c) in 488 s.
