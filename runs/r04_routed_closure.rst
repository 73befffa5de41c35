r04: closure of the routed layout
=================================

A sign-off run on the routed layout of commit 50307d0 met slack, routing,
grid, IR drop, LVS and the gate-level simulation, but failed the electrical
and antenna checks, and the clock check failed the GS group::

   fail slew/func/ss_100C_1v60: 164 pins over; worst load_slew15298/A 1.109 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 18 pins over; worst load_slew15298/A 0.6982 ns (at most 0.5)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: host_out_ready
   fail nets: 2 nets break an antenna rule: net14524 on met3 (ratio 4029.41, at most 3843.08), net1598 on met3
   FAIL  offset/GS/ss_func  0.55 ns early (0.550 scaled), worst 0.773 ns at u_gatestate.u_bank_odd.u_macro/clk1, off by 0.223 ns

Causes
------

Of the 164 slew misses at ss, 138 lay on the ``scan_en`` network: chains of
``inv_1`` and ``clkbuf_1`` up to 1.1 ns, which repair left alone because
both SDCs hold ``scan_en`` constant. Sign-off holds every pin to the SDC's
0.5 ns, constant or not. The other 26 were clock pins. Trunk segments of up
to 1,000 um gave their far taps 0.69 ns on extracted wires, and three
``sdlclkp_2`` clock gates of the strain FIFO entries drove their gated roots
at up to 0.52 ns. The placement stage buffered no port, so ``host_out_ready``, whose
net had met no limit, reached its logic directly.

The router's own timer and extraction place the SRAM read clocks later than
the open extractor and timer, which the clock check and sign-off use. On the
old layout the first trunk buffer saw the clock 0.18 ns after the pin in the
router's timing and 0.07 ns after it in the open timer, and the taps on the
first trunk segment differed by another 0.08 ns. The GS branches tap that
segment, so the clock tree stage, which balances on the router's estimates,
left them 0.22 ns early. The router's antenna check reads side-area ratios
2.8 to 4.5 times below sign-off's on met3 nets (8.2 times on met4), so a
margin of 30% did not cover them.

Fix
---

- The placement stage frees ``test_mode`` and ``scan_en`` for
  ``buffer_ports -inputs`` and ``repair_design``, which buffer every
  switching input (61 buffers) and the test controls' nets.
- The clock tree stage spaces trunk repeaters at most 700 um apart (six
  segments) and uses ``sdlclkp_4`` for the ``clk_host`` clock gates. The
  strain FIFO gates are on ``clk_smp`` and are left to the ECO stage.
- A new ECO stage runs between routing and finishing. The open extractor and
  timer first measure the routed layout (``build/eco/arrivals.csv``,
  ``routed_ss.spef``). The router then reads that SPEF, strengthens the clock
  gates whose output misses the slew limit (2), repairs slew with the test
  controls free (32 misses, 18 cells resized and 15 buffers), and resizes the
  pads of every scheduled SRAM clock branch whose measured offset misses by
  more than 0.05 ns (REF2, REF5, GS_EVEN, GS_ODD). Only the changed cells
  move, their nets are routed again, and antennas are repaired with a margin
  of 80% (2,344 jumpers and 154 diodes), followed by another detailed route.

The schedule moved with the new trunk: REF is now 0.75 ns early (0.65
before) and GS stays at 0.55 ns.

Results
-------

================================== ================ ================
figure                             before           after
================================== ================ ================
slew misses at ss / tt             164 / 18         0 / 0
worst slew at ss, ns               1.109            under 0.5
ports without a buffer             1                0
antenna nets (sign-off)            2                21
GS offset miss at ss / ff, ns      +0.223 / +0.218  -0.058 / +0.074
REF offset miss at ss / ff, ns     +0.127 / -0.128  -0.071 / -0.052
setup slack (sign-off), ns         +0.898           +1.171
hold slack (sign-off), ns          +0.021           +0.049
largest insertion delay at ss, ns  3.70             3.79
flop skew at ss / ff, ns           0.29 / 0.33      0.44 / 0.37
hold cells, share of cell area     0.18%            0.24%
router markers                     0                0
================================== ================ ================

The repeated sign-off of electrical, antenna and slack, and the clock check,
gave::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   FAIL  antenna      fail nets: 21 nets break an antenna rule: clock_u_gatestate_u_bank_odd_clk1_0_net on met4 at u_gatestate.u_bank_odd.u_macro/clk1 (ratio 5958.53, at most 4046.20) ...
   PASS  offset/GS/ss_func  0.55 ns early (0.550 scaled), worst 0.492 ns at u_gatestate.u_bank_even.u_macro/clk1, off by -0.058 ns
   PASS  offset/REF/ss_func 0.75 ns early (0.750 scaled), worst 0.679 ns at u_refstore.u_bank2.u_macro/clk1, off by -0.071 ns
   PASS  skew/ss_func       4932 flops from 3.345 to 3.788 ns, skew 0.443 ns, limit 0.7 ns

The two strengthened clock gates moved the flops of two strain FIFO entries
0.14 ns earlier, which widened the flop skew. The trimmed pads moved the
measured offsets by about 0.06 ns more than the router's timer foresaw, so
REF2 and the GS pins now miss on the other side, well within tolerance.

Open
----

Both nets of the first run (net14524, net1598) now pass, as does every other
net into standard cells. The sign-off configuration now also reads the SRAM
LEF copy with its gate areas, and 21 nets fail there, all on met4 into SRAM
pins: the five ``clk1`` branch nets of GS_ODD, REF0, REF1, REF3 and REF4
(5,947 to 11,075 against 4,046 to 4,220) and 16 address, select and data nets
(3,777 to 6,771 against 3,487 to 4,582). The router reads their ratios about
8 times lower than sign-off does, and met4 is the top signal layer, so its
jumpers cannot help and diodes do not reach these ratios. They need a buffer
near each pin, as the ``clk0`` branches already have, or a shorter met4 run.
This was not tried.

Not run: the whole sign-off (DRC, LVS, IR drop, power, gate-level simulation
and the rest). The layout changed in placement, the clock tree, routing and
the ECO stage, so every check must run again.
