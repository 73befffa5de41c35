# Oswestry-XCOR

Oswestry-XCOR is the Rayleigh correlator of a chirped-pulse fiber strain-sensing
interrogator. It filters the backscatter trace from the ADC capture block (two
14-bit samples per cycle at 80 MHz), correlates every 10 m gate with a stored
reference trace in 12 lag lanes, finds the peak with sub-sample interpolation,
and streams one strain word per gate to the host on its own clock. It is one
flat sky130hd block with eight sky130 SRAM macros, built for 12.5 ns at ss
1.60 V 100 C, with a scheduled clock skew on the SRAM read clocks.

![Routed layout](doc/images/layout.png)

**Release 1.0 is commit d12ea38.** `make signoff` from a clean checkout of that
commit ended in **SIGNOFF PASS** for `xcor` (run r08, `runs/r08_release_run.rst`),
with the project's own checks passing and `signoff/pending` empty. Later
commits add the run's record and documents, the mutant proofs below, and two
script fixes that leave the layout as it is (the simulator target and the
names of the clock check's tables). `make signoff` on a clean checkout of
222207d, which holds all of these, also ended in SIGNOFF PASS with the same
layout and figures (run r09).

## Targets and results

Figures are from run r08 (`make signoff` on a clean checkout of d12ea38, 8
threads) unless a row says otherwise. Timing that touches an SRAM rests on its
typical-only view and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| clock | 12.5 ns (80 MHz) at ss 1.60 V 100 C, 5% OCV | setup slack +1.200 ns at ss (func), +6.632 ns (shift) | sign-off slack, r08 |
| hold at ff 1.95 V -40 C, both modes | 0 ns with 0.05 ns uncertainty | +0.054 ns worst over all corners and modes | sign-off slack, r08 |
| throughput | 2 samples per cycle | 2.0 | bench workload, r08 |
| latency to the strain FIFO | constant, at most 31 cycles | 24 cycles exactly (RTL assertion); 382 to 399 ns at the host port | bench workload, r08 |
| placed cells | about 37,000 | 40,788 (12 lanes; 27,045 after synthesis), of which 1,385 antenna diodes and 416 SRAM pin buffers | sign-off placement, r08 |
| outline | about 1.5:1 at 46%, die at most 5,660,000 um2 | 3003.8 x 1874.1 um = 5,629,362 um2; core 1.61:1 | sign-off goals, r08 |
| clk_smp insertion delay | at most 4.0 ns | 3.80 ns at ss, 1.61 ns at ff | clock check, r08 |
| skew outside the schedule | at most 0.7 ns | 0.44 ns at ss, 0.39 ns at ff (4,932 flops) | clock check, r08 |
| scheduled offsets | within 0.15 ns | REF 0.55 ns early, worst miss 0.069 ns; GS 0.45 ns early, worst miss 0.108 ns (ss) | clock check, r08 |
| hold buffers | under 8% of cell area | 0.24% (212 cells) | clock check, r08 |
| static IR drop | at most 3% per rail, 3 mW per SRAM | 0.281% (5.06 mV), fed at the 136 met5 strap ends of each rail | sign-off ir, r08 |
| power | | 101.3 mW at tt on the workload | sign-off power, r08 |
| antenna | no violation | none | sign-off antenna, r08 |
| DRC and LVS | clean | clean | sign-off drc, lvs, r08 |
| coverage, mutants | 90%; 85% and 70% | lines 100%, branches 99.5%; 30 of 30, 15 of 20 | sign-off, r08 |
| surviving mutants | | 5 of 5 proved to change no output (k-induction) | `make mutant-proofs`, commit 148db8a |

Sign-off's own `clock_skew_ns` figure (0.76 ns) spans every clock sink, the
early SRAM read clocks of the schedule included; the target applies to the
flops outside the schedule, which the clock check measures.

## Status

Signed off (run r08 on commit d12ea38, every sign-off check PASS or not
applicable):

- Function: lock, design, bench (11 runs), coverage, mutants, gate-level
  simulation, RTL match and equivalence.
- Timing: slack in `func` and `shift` at ss, tt and ff, electrical limits,
  clocks, crossings, constraints and exceptions.
- Layout: placement, macros, grid, routing, antenna, DRC, LVS, parasitics,
  power, IR drop, goals and the record.

The project's own checks pass on the same run, and each is seen to fail on its
bad-input case: floorplan and scan targets, clock targets (insertion, skew,
offsets, hold-buffer share), scan shift through every chain, the four-state
reset check, the feed points of the drop analysis, and the hand-off
read-back. The hand-off views (`make handoff`) are written from the final
database and read back.

Open and known weaknesses:

- The R1 speckle check passes on the bench's seed, but over 20 seeds
  (`make speckle-seeds`) seeds 5 and 14 mislead 8 words each, over the 1-in-20
  allowance. The cause is the logarithm's precision in the peak search
  (`doc/verification.rst`). The RTL is frozen, so the estimator stays as
  specified and the two seeds stand as listed misses. A scratch experiment
  outside the repository, not a committed run, found no misled word with 10
  fraction bits in the logarithm.
- Two steps of the mutant proofs (the strain product of gate control for the
  two estimator mutants) are argued, not proved: the solvers did not finish
  the multipliers within 10 minutes.
- Sign-off's RTL check compares 310 of 15,797 points (multiplier bits of the
  lanes) on 20,000 random cycles, not by proof; the equivalence check of the
  placed netlist against the RTL (`make equivalence`) proves all of them.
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
placed layout, the four-state reset check and the mutant proofs. It takes
about 9 minutes.

`make signoff` rebuilds every stage from a clean checkout to GDS (synthesis,
floorplan, placement, clock tree, routing, ECO, finish), runs the project's
own checks, writes the hand-off views (`make handoff`: GDS, LEF, Liberty for
three corners, netlist with and without supplies, SPEF for each corner, SDC
for both modes, scan chain list) and runs the whole sign-off with `--record`.
It took 49 minutes in r08. Every stage writes under `build/` and is redone when
the content of its inputs changes.

The project needs the installed sign-off command `signoff`, the sky130 kit in
`$PDK_ROOT`, OpenROAD, KLayout, SymbiYosys with Yosys and Yices, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and which
tool runs each step.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | scan-shift and four-state benches, mutant proofs, the speckle seed script, and the bad-input cases of the project's checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, finishing and hand-off stages |
| `scripts/` | the project's own checks, tables and pictures |
| `signoff/` | sign-off configuration, locked limits, supply feed points and the list of open items |
| `doc/` | specification, interface specification, integration notes, design review, skew schedule, verification |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the flow's tools |
