# Oswestry-XCOR

Oswestry-XCOR is the Rayleigh correlator of a chirped-pulse fiber strain-sensing
interrogator. It filters the backscatter trace from the ADC capture block (two
14-bit samples per cycle), correlates every 10 m gate with a stored reference
trace in 12 lag lanes, finds the peak with sub-sample interpolation, and streams
one strain word per gate to the host on its own clock. It is one flat sky130hd
block with eight sky130 SRAM macros and a scheduled clock skew on the SRAM read
clocks, built for 12.5 ns (80 MHz) at ss 1.60 V 100 C, and for 11.111 ns in the
90 MHz grade of release 1.4 on.

<img src="doc/images/layout_90_b1.png" width="360" alt="Routed layout of release 1.6, revision B1 of the 90 MHz grade">

The [*Oswestry-XCOR user guide*](doc/user_guide.rst) describes each release,
gives the targets of every release with their sources, and explains each open
item below in full.

## Releases

| release | change | commit | configuration | run | verdict |
|---|---|---|---|---|---|
| 1.0 | the block at 80 MHz | d12ea38 | `signoff/xcor.toml` | r08 | SIGNOFF PASS |
| 1.1 | 12 fraction bits in the peak search's logarithm (ECO on 1.0) | 3460992 | `signoff/xcor_eco1.toml` | r12B | SIGNOFF PASS |
| 1.2 | SRAM clock gates, 75.7 mW instead of 107.5 mW (ECO on 1.1) | e0ff013 | `signoff/xcor_eco2.toml` | r14B | SIGNOFF PASS |
| 1.3 | test closure with the `capture` mode, resets from random starts and every flop on a chain (ECO on 1.2) | 0e2784d | `signoff/xcor_eco3.toml` | r16 | SIGNOFF PASS |
| 1.4 | 90 MHz speed grade in the 1.3 slot | bb5514c | `signoff/xcor_90.toml` | r18 | SIGNOFF PASS |
| 1.5 | revision B0 of the grade, with 1,176 spare cells, a timed `scan_en` and antenna repair from its cause | 6ed45eb | `signoff/xcor_90_b0.toml` | r20 | SIGNOFF PASS |
| 1.6 | revision B1: SRAM clock gates stop in a held reset and open at the first edge after the core leaves reset (metal-only ECO on B0, 21 spares) | 635e76c | `signoff/xcor_90_b1.toml` | r22 | SIGNOFF PASS |
| 1.7 | the FIFO pointer checks held off in scan test, in the sources of 1.3 to 1.6; netlists and layouts unchanged | ab72efb | `signoff/xcor_eco3.toml` to `signoff/xcor_90_b1.toml` | r24 | SIGNOFF PASS |

Run r20 ran one `make signoff` on a clean checkout of commit 6ed45eb, with an
empty `build/` folder and the locked limits beside it. It rebuilt releases 1.0
to 1.4, built B0, and ended in SIGNOFF PASS for `xcor`, `xcor_eco1`,
`xcor_eco2`, `xcor_eco3`, `xcor_90` and `xcor_90_b0`, with the project's own
checks passing on each layout. `signoff/pending` is empty. Only a run that ends
in SIGNOFF PASS at every level, with those checks passing, signs a release off.
Run r22 ran one `make signoff` on a clean checkout of commit 635e76c in the
same way. It rebuilt releases 1.0 to 1.5 byte for byte, built B1 on B0's
database, and ended in SIGNOFF PASS for all seven configurations,
`xcor_90_b1` (30 passed) included, with the project's own checks passing on
each layout. Release 1.6 is signed off.
Run r24 ran one `make signoff` on a clean checkout of commit ab72efb, whose
sources of 1.3 to 1.6 carry the patch of release 1.7. It built all seven
layouts with r22's final DEFs byte for byte and ended in SIGNOFF PASS for all
seven configurations, with the project's own checks passing. The locked
limits stood beside the checkout only from the third sign-off on, so those of
`xcor` and `xcor_eco1`, whose sources 1.7 leaves alone, judged no lock, and
`signoff lock` passed in the same checkout. Release 1.7 is signed off.

## Targets and results

The B0 figures are from run r20 on commit 6ed45eb, which gave again those of
its development run r19 on the same final DEF. The B1 figures are from run
r22 on commit 635e76c, which gave again those of its development run r21 on
the same final DEF, and run r24 on commit ab72efb gave them again from the
sources of release 1.7. A
figure marked r18 comes from the grade's release run on the RTL that B0
shares. Timing and power that touch
an SRAM rest on its typical-only view and are estimates.

| target | limit | B0 (r20) | B1 (r22) |
|---|---|---|---|
| clock | 11.111 ns at ss 1.60 V 100 C, 5% OCV | setup slack +0.710 ns (func), +2.903 ns (shift), +7.053 ns (capture) | setup slack +0.709 ns (func), +2.375 ns (shift), +7.053 ns (capture) |
| hold at ff 1.95 V -40 C, every mode | 0 ns with 0.05 ns uncertainty | +0.047 ns | +0.047 ns |
| throughput | 2 samples per cycle | 2.0 (r18) | 2 (bench) |
| latency to the strain FIFO | constant, at most 31 cycles | 27 cycles exactly (r18) | 27 cycles (bench) |
| `scan_en` budget | 0 to 10 ns after a tester pulse | 6,179 ends met, setup +7.053 ns at ss, hold +0.527 ns at ff | the same |
| placed cells | about 37,000 | 45,354, with 350 repair diodes and 1,176 spares | 45,354, 21 spares taken, 1,155 left |
| clk_smp insertion delay | at most 4.0 ns | 3.858 ns at ss, 1.519 ns at ff | the same |
| skew outside the schedule | at most 0.7 ns | 0.281 ns at ss, 0.224 ns at ff | the same |
| scheduled offsets | within 0.15 ns | REF 0.60 ns early, worst miss 0.066 ns at ss, 0.071 ns at ff | worst miss 0.065 ns at ss, 0.070 ns at ff |
| hold buffers | under 8% of cell area | 0.36% (398 cells) | the same |
| scan | every flop on a chain | 6,095 of 6,095 scan flops on 8 chains | the same, shift through every chain |
| static IR drop | at most 3% per rail, 3 mW per SRAM | 0.332% | 0.332% |
| power | at most 90 mW on the workload | 83.0 mW at tt | 83.0 mW at tt |
| slot of 1.3 and 1.4 | same outline, ports, pins, met5 and via4 | equal to the 1.4 layout | equal to B0 |
| SRAM clock power in a held reset | B1 at most a tenth of B0 | 10,000 pulses a pin, 39.77 mW (r22) | at most 1 pulse a pin, 0.00 mW |
| metal-only change of B0 | no cell changed, at most 41 nets | | 0 cells, 41 nets, base layers and clock tree equal to B0 |
| antenna, DRC, LVS | clean | clean | clean, worst changed net at 94.4% of the rule |

## Building and testing

The project needs the installed sign-off command `signoff`, the sky130 kit in
`$PDK_ROOT`, OpenROAD, KLayout, SymbiYosys with Yosys and Yices, and the
synthesis, layout, simulation and equivalence tools that [*Tools*](tools/README.rst)
in `tools/` names, with their versions and the step that each runs.

- `make ci` is the test command, which CI runs through `.ci/run`. It runs
  sign-off's function checks, then synthesis and placement with their checks,
  equivalence and the early sign-off for 1.0, the grade and B0, and B1's
  RTL checks and release 1.7's capture test and netlist comparison, in nine
  lanes side by side: 634 s on a clean checkout of 5b693c8 with an empty
  HOME.
- `make signoff` rebuilds every release from a clean checkout to GDS, runs the
  project's checks and the whole sign-off of each layout, and writes the
  hand-off views under `build/`. It took 13,504 s in run r24 (17,774 s in run r22, 15,088 s in
  r20 without B1).

The user guide, section *Building and testing*, lists what each command runs
for each release.

## Open items

The user guide, section *Open items and known weaknesses*, gives each in full.

- Releases 1.0 to 1.2 keep FIFO pointer checks that fail in scan capture with one reset pin low; 1.7 mends 1.3 and the grade.
- The design's other assertions are disabled by reset alone and are not checked against scan loads, since the RTL has no chains and the netlist no assertions.
- The capture test pulses both clocks in its 50 capture cycles and changes `scan_en` 5 ns after an edge, as the fault's sequence did; it runs at seed 1 on the RTL only.
- The grade reaches 6.83 km of fiber, not 7.5 km, and the host must take a word at least once in four `clk_host` cycles on average (V2, V6).
- The grade keeps the 1.3 outline, at 48.2% of the core at the floorplan against 46%.
- Releases 1.0 to 1.4 repair antennas with margins of 90 and 93, which add about 4,100 diodes to the grade (B13).
- B0's spares fit 1.3's change mix in one unit only near the estimator, correlator and reference store, and hold no clock buffer (B1, B2).
- B0's SDCs with one reference pin for every corner read 26.4 ps above sign-off in capture at ss.
- Sign-off judges a stub beyond each met4 SRAM pin that the router does not see, worst at 9.8% of the rule (B9).
- B0 keeps REF at 0.60 ns, schedules 18 spare flops with it, and its four-state check runs on the RTL (B6, B12).
- The grade's REF offsets rely on `flops_follow_schedule` and land up to 0.103 ns early.
- The grade's exact latency edge is held by RTL assertions and `make grade90-latency`, not by sign-off's bench.
- The grade's control mutant score is 14 of 20, exactly the 70% bar, with the six survivors proved.
- The runs that fail on an ERROR line in a log have no bad case of that condition.
- The SRAM clock rule is checked by the project's own checker, outside sign-off's bench and mutant check.
- Sign-off's bench holds one resets run from a random start, and seeds 1 to 50 run outside it.
- Releases 1.0 to 1.4 hold `scan_en` constant in both test modes, so its change is not timed (T8).
- Releases 1.3 to 1.5 pulse every SRAM pin in a held reset, 39.77 mW on B0 at 90 MHz; closed in 1.6 (T12).
- In 1.3 to 1.5 a reset just before a `clk_smp` edge can give an idle SRAM gate a narrow pulse; closed in 1.6 (T5).
- In B1 a reset asserted in a selecting cycle, or again between E0+1 and E0+2, can still give a gate a narrow pulse, argued only (P2).
- B1's reset_q flops lie up to 554 um from the enables they serve, beyond B0's 200 um reach, and use both plain flops of fir cluster 0 (P6).
- B1 gives up 0.53 ns of setup in shift (reset pin into the SRAM gates) and its worst changed net stands at 94.4% of the antenna rule (P5).
- `make signoff` took 13,504 s in r24, set by its seven sign-offs one at a time in one lane, with B1's RTL checks still ahead of the first.
- The cycles after shift may leave an SRAM row open, so both resets are required after scan test.
- The open row of a stopped clock is argued from the macro's transistor netlist, not simulated.
- The 80 MHz layouts keep REF at 0.55 ns, since the even split needs new pads in six branches.
- The chain links out of the select registers on read clocks are held by hold buffers, worst 0.103 ns at ff.
- The 1.1 ECO added 50 leaf drivers to the clock tree, with smaller insertion and skew margins than 1.0.
- The 1.1 logarithm does not bound a flat peak's offset or a decision within 0.11 units of the threshold.
- The 1.1 estimator serves exactly 12 lanes, and its synthesis derates late paths by 20%.
- The estimator mutant proofs and the strain product proof are composed by argument, not as one proof.
- The hand-off SDCs take one reference pin a mode, up to 5 ps from sign-off's choice at ss and tt.
- Sign-off's RTL check compares some lane multiplier points on random cycles, and equivalence proves them.
- The clock check holds the ff offsets to the scaled ss offsets, a rule of the project's own.
- Not checked: density rules, the SRAM insides, and timing beyond the SRAM's typical-only view.
