# Oswestry-XCOR

Oswestry-XCOR is the Rayleigh correlator of a chirped-pulse fiber strain-sensing
interrogator. It filters the backscatter trace from the ADC capture block (two
14-bit samples per cycle at 80 MHz), correlates every 10 m gate with a stored
reference trace in 12 lag lanes, finds the peak with sub-sample interpolation,
and streams one strain word per gate to the host on its own clock. It is one
flat sky130hd block with eight sky130 SRAM macros, built for 12.5 ns at ss
1.60 V 100 C, with a scheduled clock skew on the SRAM read clocks.

![Routed layout of release 1.2](doc/images/layout_eco2.png)

## Releases

**Release 1.2** gates the clocks of the eight SRAM macros to recover power
(`doc/eco_clock_gating.rst`). Each of the 16 macro clock pins has a latch
clock gate of its own, which pulses the pin in each cycle that selects its
port and once more in the cycle after, so that the macro closes the row of
its last access. On the workload the block takes 75.7 mW at tt, against
107.5 mW in 1.1, with the function, latency and throughput of 1.1 and every
target of the specification held. It is an ECO on the routed database of
release 1.1: the RTL and bench changes are patches in `eco2/`, applied after
those of 1.1, the ECO is the stage `make eco2-layout`, and
`signoff/xcor_eco2.toml` signs off its layout with the same locked limits, a
frozen table against the 1.1 layout and its own goals.

**Release 1.2 is commit e0ff013.** One `make signoff` on a clean
checkout of that commit, with an empty `build/` folder, rebuilt releases 1.0
and 1.1, then the ECO of 1.2 on the 1.1 database, ran each release's checks
and hand-off views, and ended in **SIGNOFF PASS** for `xcor`, `xcor_eco1` and
`xcor_eco2`, with the project's checks passing on each layout (run r14B,
`runs/r14_release_1_2.rst`, which also compares 1.1 with 1.2).
`signoff/pending` is empty.

**Release 1.1** keeps 12 fraction bits in the logarithm of the peak search,
so that the R1 speckle check meets its allowance at every seed from 1 to 20
(`doc/eco_logarithm.rst`). It is a functional ECO on the routed database of
release 1.0: the RTL and bench changes are patches in `eco/`, the ECO is the
stage `make eco1-layout`, and `signoff/xcor_eco1.toml` signs off its layout
with the same locked limits, a frozen table and its own goals.

**Release 1.1 is commit 3460992** (run r12B). Its layouts are built from the same files
as at commit 97f39c5, where the ECO was closed; 3460992 adds the proof of the
strain product step to the mutant proofs. One `make signoff` on a clean
checkout of 3460992, with an empty `build/` folder, rebuilt release 1.0, ran
its checks and its whole sign-off, then built the ECO on that database, ran
the checks on the ECO layout and its whole sign-off, and ended in
**SIGNOFF PASS** for `xcor` (29 passed) and **SIGNOFF PASS** for `xcor_eco1`
(30 passed), with the project's checks passing on both layouts, in
80 minutes (run r12B, `runs/r12_release_1_1_clean.rst`). Its figures,
reports and `runs/signoff.csv` equal those of run r11
(`runs/r11_release_1_1.rst`), which gives the ECO's detail and the 1.0
against 1.1 table. `signoff/pending` is empty.

**Release 1.0 is commit d12ea38** (run r08, SIGNOFF PASS for `xcor`). Its
figures stay in `runs/r08_release_run.rst`; `make` still rebuilds its
database from the frozen RTL and scripts; the clean rebuild in run r11
gave the same final DEF and netlist, byte for byte, and run r12 its sign-off
figures again.

## Targets and results

Figures are from run r14B (release 1.2, the layout of `xcor_eco2`) unless a
row says otherwise; release 1.1's are in `runs/r12_release_1_1_clean.rst` and
release 1.0's in `runs/r08_release_run.rst`, and r14 compares 1.1 with 1.2.
Timing and power that touch an SRAM rest on its typical-only view and are
estimates.

| target | limit | measured | source |
|---|---|---|---|
| clock | 12.5 ns (80 MHz) at ss 1.60 V 100 C, 5% OCV | setup slack +0.472 ns at ss (func), +6.227 ns (shift) | sign-off slack, r14B |
| hold at ff 1.95 V -40 C, both modes | 0 ns with 0.05 ns uncertainty | +0.051 ns worst over all corners and modes | sign-off slack, r14B |
| throughput | 2 samples per cycle | 2.0 | bench workload, r14B |
| latency to the strain FIFO | constant, at most 31 cycles | 24 cycles exactly (RTL assertion); 382 to 399 ns at the host port | bench runs of 1.2, r14B |
| R1 speckle allowance | at least 100 words, at most 1 in 20 misled, every seed 1 to 20 | all 20 seeds pass, no misled word (1.0: 4 seeds miss) | `make eco2-speckle-seeds` (1.2, commit e0ff013), `make speckle-seeds` (1.1, commit 2ba350e) |
| placed cells | about 37,000 | 45,198 (1.1: 45,152) | sign-off placement, r14B |
| outline | about 1.5:1 at 46%, die at most 5,660,000 um2 | 3003.8 x 1874.1 um = 5,629,362 um2 (unchanged); utilization 50.0% | sign-off goals, r14B |
| clk_smp insertion delay | at most 4.0 ns | 3.965 ns at ss, 1.611 ns at ff | clock check, r14B |
| skew outside the schedule | at most 0.7 ns | 0.602 ns at ss, 0.392 ns at ff (5,520 flops) | clock check, r14B |
| scheduled offsets | within 0.15 ns | REF 0.55 ns early, worst miss 0.054 ns; GS 0.45 ns early, worst miss 0.095 ns at ss, 0.092 ns at ff | clock check, r14B |
| hold buffers | under 8% of cell area | 0.26% (257 cells) | clock check, r14B |
| static IR drop | at most 3% per rail, 3 mW per SRAM | 0.307% (5.52 mV), fed at the 136 met5 strap ends of each rail | sign-off ir, r14B |
| power | at most 80 mW on the workload (goal of 1.2) | 75.7 mW at tt (1.1: 107.5 mW) | sign-off power, r14B |
| SRAM clock rule | a pin pulses in each cycle that selects its port and in the cycle after, never otherwise | kept at all 16 pins in every bench run, on the RTL and the routed netlist | `make eco2-clock-rule`, `make eco2-clock-rule-netlist`, r14B |
| antenna, DRC, LVS | clean | clean | sign-off, r14B |
| coverage, mutants | 90%; 85% and 70% | lines 100%, branches 99.5%; 29 of 30, 15 of 20 | sign-off, r14B |
| surviving mutants | | 1.2 and 1.1: the 6 survivors proved (k-induction), with the strain product step after the estimator; 1.0: 5 of 5 | `make eco2-mutant-proofs`, `make eco-mutant-proofs`, `make mutant-proofs` |
| ECO size | goals of `signoff/xcor_eco2.toml` | 64 cells added (at most 128), 18 removed (75), 5 moved (75), 141 nets rerouted (417) | sign-off goals and frozen, r14B |
| hand-off constraints | stand alone | read back at ss and ff in both modes, equal to sign-off's worst slacks to 0.0 ps on all three layouts | `make handoff`, r14B |

Sign-off's own `clock_skew_ns` figure (0.76 ns) spans every clock sink, the
early SRAM read clocks of the schedule included; the target applies to the
flops outside the schedule, which the clock check measures.

## Status

Signed off: release 1.0 (`xcor`, runs r08, r11, r12B and r14B), release 1.1
(`xcor_eco1`, runs r11, r12B and r14B) and release 1.2 (`xcor_eco2`, run
r14B), every sign-off check PASS or not applicable:

- Function: lock, design, bench (11 runs each), coverage, mutants, gate-level
  simulation, RTL match and equivalence.
- Timing: slack in `func` and `shift` at ss, tt and ff, electrical limits,
  clocks, crossings, constraints and exceptions.
- Layout: placement, macros, grid, routing, antenna, DRC, LVS, parasitics,
  power, IR drop, goals, the record, and for 1.1 and 1.2 the frozen table
  against the layout before the ECO.

The project's own checks pass on all three layouts, and each is seen to fail
on its bad-input case: floorplan and scan targets, clock targets (insertion,
skew, offsets, hold-buffer share), scan shift through every chain, the
four-state reset check, the feed points of the drop analysis, the frozen
tables, the logarithm bound, the SRAM clock rule on the RTL and on the routed
netlist, and the hand-off read-backs.

Open and known weaknesses:

- The SRAM clock rule is checked by the project's own checker, bound to the
  macro in `make eco2-clock-rule` (RTL) and `make eco2-clock-rule-netlist`
  (routed netlist, with every cell starting at 1, since from X the select
  registers never load in the cell models). Sign-off's bench may not reach
  inside the design, so its runs leave the checker out, and its mutant check
  sets mutants of the gate enables aside as touching only idle macro pins.
- The row that a stopped clock would leave open, which the closing pulse
  removes, is argued from the kit's transistor netlist of the macro; neither
  the SRAM's model nor its typical-only view shows it. The saving itself
  rests on that view, which charges every clock edge the same energy.
- The 1.2 layout keeps the REF offset at 0.55 ns. Its gates' enables pass an
  inverter and an OR2 after the bank decode, and keep 0.664 ns of setup at
  ss, against 1.81 ns for the read; the even split of the skew schedule would
  now put REF near zero offset, which would need new pads in six branches.
- The 16 select registers of the SRAM gates are on no scan chain, and the
  eight on read clocks are scheduled with their pins (REF_SELECT,
  GS_SELECT). The SDCs set no clock slew limit, so the clock check's slew
  item is not applicable; the gated pins see 0.14 to 0.18 ns at ss, under the
  design-wide 0.5 ns that sign-off holds.
- In one resets run with a random two-state start (seed 1) outside the bench
  list, the estimator's latency assertion failed once, 118.75 ns into the
  run, on the sources of 1.1 and 1.2 alike, while the bench passed. It is
  not investigated.
- The 1.1 ECO added 50 leaf drivers to the clock tree (`clock_eco1_leaf_*`) for
  the estimator's 580 more registers, so the tree is not kept cell for cell.
  The frozen table lists them, with the estimator and 1,538 released cells of
  its old cones, as exceptions with their reason. Insertion delay is 35 ps
  inside its limit and skew 97 ps, smaller margins than 1.0's (200 and 260 ps).
- The 1.1 logarithm bounds the order of two neighbouring scores (a swing of
  0.162 units of 1/64 against the smallest misled fall of 0.175); it does not
  bound the offset of a flat peak or a decision within 0.11 units of the
  threshold. `thr` of 1 or more now rejects every gate, where 1.0's rounding
  let some pass.
- The 1.1 estimator serves exactly 12 lanes. Its synthesis derates late paths
  by 20%, where 1.0's took 10%.
- The estimator mutant proofs (1.0, 1.1 and 1.2) end at gate control's strain
  product, which a proof of its own (`tests/mutants/product_step`) takes to
  the host port with the product registers cut under a congruence
  assumption; the composition of the two proofs at the estimator's output
  registers is argued, not run as one proof.
- The hand-off SDCs take one reference pin a mode; sign-off picks one a
  corner, up to 5 ps away at ss and tt.
- Sign-off's RTL check compares some multiplier points of the lanes on
  random cycles, not by proof; the equivalence check of the placed netlist
  proves them.
- Capture cycles (`test_mode` 1, `scan_en` 0) are constrained by neither SDC.
- The clock check holds the ff offsets against the ss offsets scaled by the
  ratio of mean flop arrivals, a rule of the project's own.
- Not checked here: density rules, the SRAM insides (the kit's black boxes),
  and any timing beyond the SRAM's typical-only view.

## Using the repository

The test command is `make ci`; CI runs it through `.ci/run`. It runs the
sign-off's function checks (lock, design, bench, coverage, mutants),
synthesis, floorplan and placement with the floorplan, scan and log checks,
the equivalence of the placed netlist to the RTL, the early sign-off on the
placed layout, the four-state reset check and the mutant proofs, and for
release 1.1 the logarithm bound with its bad case, the sign-off's lock,
design and bench checks of the patched copy and its mutant proofs, each with
the proof of the strain product step, and for release 1.2 the lock, design
and bench checks of its copy, the clock rule on its RTL with the three bad
cases, and its mutant proofs. It took 580 s on a clean checkout of
e0ff013 with an empty HOME.

`make signoff` rebuilds every stage from a clean checkout to GDS (synthesis,
floorplan, placement, clock tree, routing, ECO, finish), runs the project's
own checks, writes the hand-off views (`make handoff`: GDS, LEF, Liberty for
three corners, netlist with and without supplies, SPEF for each corner,
standalone SDC for both modes, scan chain list) and runs the whole sign-off
with `--record`; then it does the same for release 1.1: the ECO's mutant
proofs, `make eco1-layout` on the routed 1.0 database, the checks on the ECO
layout, its hand-off views in `build/eco1/handoff/`, and the sign-off of
`signoff/xcor_eco1.toml`; and then for release 1.2: its mutant proofs and
clock rule runs, `make eco2-layout` on the routed 1.1 database, the checks on
its layout (those of 1.1, the enable paths, the arrivals at every SRAM pin
and the clock rule on the routed netlist), its hand-off views in
`build/eco2/handoff/`, and the sign-off of `signoff/xcor_eco2.toml`. It took
120 minutes in run r14B (7,172 s; r14A on 5de2090, beside it, 7,000 s). Every stage writes under `build/` and is
redone when the content of its inputs changes. `make speckle-seeds` runs the
speckle check over seeds 1 to 20 on releases 1.0 and 1.1, and `make
eco2-speckle-seeds` on release 1.2.

The project needs the installed sign-off command `signoff`, the sky130 kit in
`$PDK_ROOT`, OpenROAD, KLayout, SymbiYosys with Yosys and Yices, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and which
tool runs each step.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file (frozen) |
| `tb/` | reference model and self-checking testbench of release 1.0 (frozen) |
| `eco/` | release 1.1: RTL and bench patches, the design file of the patched copy, the logarithm tables and its make rules |
| `eco2/` | release 1.2: RTL and bench patches applied after those of 1.1, the design file of its copy, and its make rules |
| `tests/` | scan-shift and four-state benches, mutant proofs, the speckle seed script, and the bad-input cases of the project's checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, finishing and hand-off stages, the functional ECO of release 1.1 and the clock gate ECO of release 1.2 |
| `scripts/` | the project's own checks, tables and pictures |
| `signoff/` | sign-off configurations of the three releases, locked limits, supply feed points, the ECOs' frozen tables and the list of open items |
| `doc/` | specification, interface specification, release 1.1 and 1.2 plans, integration notes, design review, skew schedule, verification |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the flow's tools |
