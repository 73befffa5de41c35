Integration notes
=================

These notes are for the chip team that places ``xcor`` in the interrogator
top level. The function and the ports are in the *Oswestry-XCOR
specification* and the *Oswestry-XCOR interface specification*.

Placement and pins
------------------

The block is a rectangle of about 3004 x 1907 um with its wide side
horizontal. The sample bus (``smp_*``) is on the west edge, to face the ADC
capture block. The host stream, ``clk_host`` and ``rst_host_n`` are on the
east edge. ``clk_smp`` and ``rst_smp_n`` are on the north edge at the
northeast corner, where the clock generator sits. The test ports are on the
south edge. Signal pins are on met3 and met4.

Supplies
--------

The block's supply pins are its met5 straps, ``VPWR`` and ``VGND``. Met4 and
met5 carry the block's grid. The rest of met5 belongs to the top level, which
you join to the block's straps with vias from met5 only. The static IR-drop
limit of the requirements (3% per rail) is shared between the levels, since
their drops add: the block's own share is given in the README with the run
that measured it.

Clocks and resets
-----------------

``clk_smp`` must arrive at the corner pin as an 80 MHz clock (the ADC sample
clock divided by two, or its phase), and ``clk_host`` at 50 MHz. The two are
asynchronous. The block's clock tree starts at the pins; its insertion delay
and the written skew schedule are in the skew schedule document. Drive both
reset pins low for at least 100 ns; each may be released on its own.

Timing budgets
--------------

The block's constraints assume these outside budgets, counted from the mean
clock arrival at the block's registers:

===================== ======================================
ports                 budget
===================== ======================================
``smp_*``             input delay 5.0 ns (adjacent neighbour)
``host_*``            input and output delay 9.0 ns
``scan_*``            input and output delay 10.0 ns in shift
===================== ======================================

Every port is timed with a ``sky130_fd_sc_hd__buf_2`` driver and a 20 fF load.
The constraints for the two modes are ``constraints/xcor_func.sdc`` and
``constraints/xcor_shift.sdc``.

Test
----

In operation, hold ``test_mode`` and ``scan_en`` at 0. For scan shift, set
both to 1 and clock both clock pins with the 25 MHz tester clock. Chains 0 to
6 run on ``clk_smp`` and chain 7 on ``clk_host``; ``scan_in[k]`` feeds chain
``k`` and ``scan_out[k]`` ends it. The chain order is written by the
placement stage.
