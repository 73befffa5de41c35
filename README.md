# Oswestry-XCOR

Oswestry-XCOR is the Rayleigh correlator of a chirped-pulse fiber strain-sensing
interrogator. It filters the backscatter trace from the ADC capture block (two
14-bit samples per cycle at 80 MHz), correlates every 10 m gate with a stored
reference trace in 12 lag lanes, finds the peak with sub-sample interpolation,
and streams one strain word per gate to the host on its own clock. It is one
flat sky130hd block with eight sky130 SRAM macros, built for 12.5 ns at ss
1.60 V 100 C, with a scheduled clock skew on the SRAM read clocks.

![Routed layout of release 1.1](doc/images/layout_eco1.png)

## Releases

**Release 1.1** keeps 12 fraction bits in the logarithm of the peak search,
so that the R1 speckle check meets its allowance at every seed from 1 to 20
(`doc/eco_logarithm.rst`). It is a functional ECO on the routed database of
release 1.0: the RTL and bench changes are patches in `eco/`, the ECO is the
stage `make eco1-layout`, and `signoff/xcor_eco1.toml` signs off its layout
with the same locked limits, a frozen table and its own goals.

**Release 1.1 is commit 3460992.** Its layouts are built from the same files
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

Figures are from run r12B (release 1.1, the ECO layout of `xcor_eco1`, equal
to run r11's) unless a row says otherwise; release 1.0's are in
`runs/r08_release_run.rst`, and r11 compares the two. Timing that touches an SRAM rests on its typical-only
view and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| clock | 12.5 ns (80 MHz) at ss 1.60 V 100 C, 5% OCV | setup slack +0.472 ns at ss (func), +6.227 ns (shift) | sign-off slack, r12B |
| hold at ff 1.95 V -40 C, both modes | 0 ns with 0.05 ns uncertainty | +0.051 ns worst over all corners and modes | sign-off slack, r12B |
| throughput | 2 samples per cycle | 2.0 | bench workload, r12B |
| latency to the strain FIFO | constant, at most 31 cycles | 24 cycles exactly (RTL assertion); 382 to 399 ns at the host port | bench workload, r08; RTL assertions of 1.1 |
| R1 speckle allowance | at least 100 words, at most 1 in 20 misled, every seed 1 to 20 | all 20 seeds pass, no misled word (1.0: 4 seeds miss) | `make speckle-seeds`, commit 2ba350e |
| placed cells | about 37,000 | 45,152 (29,747 after synthesis) | sign-off placement, r12B |
| outline | about 1.5:1 at 46%, die at most 5,660,000 um2 | 3003.8 x 1874.1 um = 5,629,362 um2 (unchanged); utilization 50.0% | sign-off goals, r12B |
| clk_smp insertion delay | at most 4.0 ns | 3.965 ns at ss, 1.612 ns at ff | clock check, r12B |
| skew outside the schedule | at most 0.7 ns | 0.603 ns at ss, 0.392 ns at ff (5,512 flops) | clock check, r12B |
| scheduled offsets | within 0.15 ns | REF 0.55 ns early, worst miss 0.108 ns; GS 0.45 ns early, worst miss 0.075 ns (ss); GS 0.119 ns at ff | clock check, r12B |
| hold buffers | under 8% of cell area | 0.26% (257 cells) | clock check, r12B |
| static IR drop | at most 3% per rail, 3 mW per SRAM | 0.328% (5.90 mV), fed at the 136 met5 strap ends of each rail | sign-off ir, r12B |
| power | | 107.5 mW at tt on the workload | sign-off power, r12B |
| antenna, DRC, LVS | clean | clean | sign-off, r12B |
| coverage, mutants | 90%; 85% and 70% | lines 100%, branches 99.5%; 29 of 30, 15 of 20 | sign-off, r12B |
| surviving mutants | | 1.1: 3 of 3 estimator survivors proved (k-induction); 1.0: 5 of 5; the strain product step after the estimator proved for both | `make eco-mutant-proofs`, `make mutant-proofs` |
| ECO size | goals of `signoff/xcor_eco1.toml` | 10,124 cells added (at most 12,855), 5,743 removed (8,092), 2,303 moved (6,527), 21,353 nets rerouted (27,213) | sign-off goals and frozen, r12B |
| hand-off constraints | stand alone | read back at ss and ff in both modes, equal to sign-off's worst slacks to 0.0 ps on both layouts | `make handoff`, r12B |

Sign-off's own `clock_skew_ns` figure (0.76 ns) spans every clock sink, the
early SRAM read clocks of the schedule included; the target applies to the
flops outside the schedule, which the clock check measures.

## Status

Signed off: release 1.0 (`xcor`, runs r08, r11 and r12B) and release 1.1
(`xcor_eco1`, runs r11 and r12B), every sign-off check PASS or not applicable:

- Function: lock, design, bench (11 runs each), coverage, mutants, gate-level
  simulation, RTL match and equivalence.
- Timing: slack in `func` and `shift` at ss, tt and ff, electrical limits,
  clocks, crossings, constraints and exceptions.
- Layout: placement, macros, grid, routing, antenna, DRC, LVS, parasitics,
  power, IR drop, goals, the record, and for 1.1 the frozen table against
  the 1.0 layout.

The project's own checks pass on both layouts, and each is seen to fail on
its bad-input case: floorplan and scan targets, clock targets (insertion,
skew, offsets, hold-buffer share), scan shift through every chain, the
four-state reset check, the feed points of the drop analysis, the frozen
table, the logarithm bound, and the hand-off read-backs.

Open and known weaknesses:

- The ECO added 50 leaf drivers to the clock tree (`clock_eco1_leaf_*`) for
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
- The estimator mutant proofs (1.0 and 1.1) end at gate control's strain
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
the proof of the strain product step. It took 489 s on a clean checkout of
3460992 with an empty HOME.

`make signoff` rebuilds every stage from a clean checkout to GDS (synthesis,
floorplan, placement, clock tree, routing, ECO, finish), runs the project's
own checks, writes the hand-off views (`make handoff`: GDS, LEF, Liberty for
three corners, netlist with and without supplies, SPEF for each corner,
standalone SDC for both modes, scan chain list) and runs the whole sign-off
with `--record`; then it does the same for release 1.1: the ECO's mutant
proofs, `make eco1-layout` on the routed 1.0 database, the checks on the ECO
layout, its hand-off views in `build/eco1/handoff/`, and the sign-off of
`signoff/xcor_eco1.toml`. It took 80 minutes in run r12A and 80 in r12B,
which ran beside each other for part of the time. Every stage writes under `build/` and is redone when the content of its
inputs changes. `make speckle-seeds` runs the speckle check over seeds 1 to
20 on both releases.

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
| `tests/` | scan-shift and four-state benches, mutant proofs, the speckle seed script, and the bad-input cases of the project's checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, finishing and hand-off stages, and the functional ECO of release 1.1 |
| `scripts/` | the project's own checks, tables and pictures |
| `signoff/` | sign-off configurations of both releases, locked limits, supply feed points, the ECO's frozen table and the list of open items |
| `doc/` | specification, interface specification, release 1.1 plan, integration notes, design review, skew schedule, verification |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the flow's tools |
