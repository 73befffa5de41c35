r02 and r03: placement and the lane count
=========================================

r02 placed the 16-lane netlist of commit cfc4e55 on the designed floorplan
(3003.8 x 1906.7 um, 46.0% from the netlist, 49.5% after placement). Timing
at ss with ideal clocks met in both modes::

   Timing: func  clk_smp      WNS   1.247 ns  TNS     0.000 ns  endpoints 11637
   Timing: func  clk_host     WNS   3.684 ns  TNS     0.000 ns  endpoints 365
   Timing: shift clk_smp      WNS  14.947 ns  TNS     0.000 ns  endpoints 11651

Placement added 8,635 buffers, 4,089 inverters and 1,223 clock buffers and
inverters for slew, load and fan-out across the 3 mm die, so the 32,707
synthesized cells became 46,752 placed cells (taps aside), 26% over the
planned 37,000.

r03 repeated synthesis and placement with ``LANES = 12``, the smallest count
that the plan accepts: 27,120 synthesized and 38,761 placed cells, with
clk_smp WNS +0.731 ns in func. Twelve lanes come nearest the planned size,
so the specification takes ``LANES = 12`` (lags -6 to 5, search range
plus or minus 6 samples, plus the window offset of up to 4). The read
schedule and the 8-word window are unchanged. The outline does not move,
since the macro row sets its width.

================ ========= =========
figure           16 lanes  12 lanes
================ ========= =========
synthesized      32,707    27,120
placed           46,752    38,761
clk_smp WNS      +1.247    +0.731
================ ========= =========

Not checked in these runs: clock tree, hold, routing.
