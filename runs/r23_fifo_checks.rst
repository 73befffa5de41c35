r23: release 1.7, the FIFO pointer checks in scan capture
=========================================================

Fault and fix
-------------

The integration notes (*Scan test*) let the tester drive both reset pins in
scan capture, one clock pin pulsed at a time. With one pin low across one
capture pulse of its own clock, the reset passes the synchronizer in test
mode and clears that side's FIFO pointers at once, while the other side is
not clocked and never sees it. Shift then carries the cleared pointer across,
and the pointer distance between the two sides is arbitrary. Both
pointer-distance assertions of ``xcor_async_fifo`` were disabled only by their
own domain's reset, so on the 1.3 and 1.6 sources the read-side check stopped
the simulation in the first shift cycles: in ``u_host.u_strain_fifo`` for
``rst_smp_n``, in ``u_host.u_config_fifo`` for ``rst_host_n``. They are the
only assertions of the design that relate the state of both domains.

``fifo_checks/rtl.patch`` brings ``test_mode`` through ``xcor_host`` into
both FIFOs, where it feeds the two checks' disable condition and nothing
else. The eco3 source stage applies it last (commit ba9da92), so 1.3, the
grade, B0 and B1 take it.

Capture test
------------

The testbench's new ``capture_resets`` test (``fifo_checks/tb.patch``) runs
one trace to the host (three configuration words first for the host pin),
stops both clocks, sets ``test_mode``, pulses the pin's own clock once with
the pin low, shifts 400 and captures 50 cycles of the 40 ns tester clock on
both pins, leaves scan test through both resets, and checks two traces
against the model, with the assertions on. ``make
fifo-checks-capture-resets`` and its bad case, on commit cdabb10:

================= ============== =============== ==========================================
sources           pin            with the patch  without it (bad case)
================= ============== =============== ==========================================
1.3 at 12.5 ns    ``rst_smp_n``  pass            fails at 86.100 us, 34 pointer check
                                                 failures, all in ``u_strain_fifo``
1.3 at 12.5 ns    ``rst_host_n`` pass            fails at 86.100 us, 6, all in
                                                 ``u_config_fifo``
B1 at 11.111 ns   ``rst_smp_n``  pass            fails at 76.595 us, 34, ``u_strain_fifo``
B1 at 11.111 ns   ``rst_host_n`` pass            fails at 76.595 us, 6, ``u_config_fifo``
================= ============== =============== ==========================================

Each failure without the patch is a pointer-distance check of the pin's FIFO,
the read-side check first. A scratch copy with ``test_mode`` in one of the two
checks only failed all four runs on the other check. The 12 bench runs of 1.3
and of B1 passed unchanged with the new testbench, as did both scan runs and
the grade's drain run.

Netlists and layouts
--------------------

``make fifo-checks-netlists`` synthesized the 1.3, grade and B1 sources with
the patch taken out again. Each netlist equals its line's byte for byte, and
both equal those of a clean build of 83ca629 (release 1.6's sources):

=========== ==================
netlist     SHA-256, first 16
=========== ==================
1.3         5dd486a1cec349b6
grade, B0   765f251464522026
B1          76ba8153c7894c10
=========== ==================

A clean checkout of ba9da92 with an empty build folder then built every
layout from 1.0 to B1 (``backend`` to ``grade90b1-layout``, 1,658 s). All
seven final DEFs equal those of run r22, which ``fifo-checks-layouts`` now
compares with ``fifo_checks/release_1_6_layouts.sha256``.

Function sign-off on the patched sources
----------------------------------------

``signoff run ... --only lock,design,bench,coverage,mutants`` with its own
``--out``, on the sources of cdabb10 (the same as those of 5b693c8). Both
ended in SIGNOFF PARTIAL, as a run with ``--only`` does, with all five checks
passing:

============== ===== ====== ===== ======== ============================
configuration  lock  design bench coverage mutants (all, control)
============== ===== ====== ===== ======== ============================
``xcor_eco3``  2/2   14/14  16/16 3/3      29 of 30, 16 of 20
``xcor_90_b1`` 2/2   14/14  16/16 3/3      29 of 30, 14 of 20
============== ===== ====== ===== ======== ============================

The survivors are listed in each run's report. The mutant proofs of 1.3 and
of the grade, which run on the patched copies, were not run here.

Probes and what was not checked
-------------------------------

The RTL has no scan chains (``scan_in`` is unconnected and ``scan_out`` tied
low), so its shift clocks the logic as in operation. Random data on
``scan_in`` (seeds 1 to 10, both pins, both lines) changed nothing, and says
nothing. A state that a real scan load can give, forced at the end of shift
(``u_input.running`` 1 with ``pair_count`` at 13'h1fff), made the input
stage's assertion (``xcor_input.sv`` line 97) fail in 49 of the 50 capture
cycles. Every other assertion of the design is disabled by its reset alone
and relates one domain's state, and no assertion runs on a netlist, so none
of them is checked against scan loads.

The test's 50 capture cycles pulse both clocks, and ``scan_en`` changes 5 ns
after a tester edge, as in the sequence of the fault. The integration notes
ask for one clock pin at a time in capture and, for 1.3, a ``scan_en`` change
at least 40 ns before the next pulse. The RTL has no delays, so the result
does not depend on it. The test runs at seed 1, on the RTL only.
