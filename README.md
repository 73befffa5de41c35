# Oswestry-XCOR

Oswestry-XCOR is the Rayleigh correlator of a chirped-pulse fiber strain-sensing
interrogator. It filters the backscatter trace from the ADC capture block (two
14-bit samples per cycle at 80 MHz), correlates every 10 m gate with a stored
reference trace in 12 lag lanes, finds the peak with sub-sample interpolation,
and streams one strain word per gate to the host on its own clock. It is one
flat sky130hd block with eight sky130 SRAM macros, built for 12.5 ns at ss
1.60 V 100 C.

![Routed layout](doc/images/layout.png)

**It is not signed off.** The last whole sign-off run (commit b8e0fb4) passed
27 checks and left two open, antenna and drc, which stand in
`signoff/pending`. Its only failed check was `record`, on a pending row for the
then-missing `runs/signoff.csv`, which that run wrote and which is now
committed with the row removed.

## Targets and results

Figures are from the whole sign-off run and the project's own scripts on
commit b8e0fb4 (`make signoff` from a clean checkout), unless a row
says otherwise. Timing that touches an SRAM rests on its typical-only view
and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| clock | 12.5 ns (80 MHz) at ss 1.60 V 100 C, 5% OCV | setup slack +1.171 ns at ss (func), +6.36 ns (shift) | sign-off slack |
| hold at ff 1.95 V -40 C, both modes | 0 ns with 0.05 ns uncertainty | hold slack +0.049 ns worst over all corners | sign-off slack |
| throughput | 2 samples per cycle | 2.0 | bench workload |
| latency to the strain FIFO | constant, at most 31 cycles | 24 cycles exactly (RTL assertion); 382 to 399 ns at the host port | bench workload |
| placed cells | about 37,000 | 39,404 (12 lanes) | sign-off placement |
| outline | about 1.5:1 at 46% | 3003.8 x 1874.1 um die, core 1.61:1 at 46.0% | floorplan stage |
| clk_smp insertion delay | at most 4.0 ns | 3.79 ns at ss, 1.59 ns at ff | clock check |
| skew outside the schedule | at most 0.7 ns | 0.44 ns at ss, 0.37 ns at ff | clock check |
| scheduled offsets | within 0.15 ns | REF 0.75 ns early, off by -0.071 ns; GS 0.55 ns early, off by -0.058 ns (ss) | clock check |
| hold buffers | under 8% of cell area | 0.24% (193 cells) | clock check |
| static IR drop | at most 3% per rail, 3 mW per SRAM | 0.037% (block's own share) | sign-off ir |
| power | | 101.1 mW at tt on the workload | sign-off power |
| antenna | no violation | 21 nets into SRAM pins (open) | sign-off antenna |
| DRC and LVS | clean | 5 npc.2 markers (open); LVS clean | sign-off drc, lvs |
| coverage, mutants | 90%; 85% and 70% | lines 100%, branches 99.5%; 30 of 30, 15 of 20 | sign-off |

## Status

Closed:

- Specification, interface specification, integration notes and the design
  review table (findings R1 to R13 and S1 to S4, each with its test or run).
- Full-size RTL at 12 lanes, the bit-exact reference model and the
  self-checking testbench (11 runs, 15 s of CPU); coverage and mutants pass.
- Constraints for both modes; synthesis, floorplan, power grid, scan
  insertion (8 chains), placement, clock tree with the written skew schedule
  (`doc/skew_schedule.rst`), routing, a scripted ECO stage, GDS and the
  hand-off views.
- Sign-off: slack in both modes at ss, tt and ff, electrical, clocks,
  crossings, equivalence, RTL match, gate-level simulation, power, IR drop,
  routing, grid, LVS and all function checks pass.
- The project's own scripts pass on the routed layout: clock targets
  (insertion, skew, offsets, hold-buffer share), floorplan and scan targets,
  scan shift through every chain, four-state reset check; each is seen to
  fail on its bad-input case.
- RTL freeze is declared at commit 9fc0d7d: later RTL changes need a reason
  from a report, a review or a failing test.

Open (in `signoff/pending`):

- antenna: 21 nets on met4 into SRAM input pins break the antenna rule once
  the SRAM inputs carry a gate area; the planned fix is a driver placed at
  each SRAM input pin (review finding R12).
- drc: 5 npc.2 markers in the channel logic; the cause is not found yet.

Not checked here: density rules, the SRAM insides (the kit's black boxes),
and any timing beyond the SRAM's typical-only view. The IR figure is the
block's own share, fed over its met5 straps.

## Using the repository

The test command is `make ci`; CI runs it through `.ci/run`. It runs the
sign-off's function checks (lock, design, bench, coverage, mutants),
synthesis, floorplan and placement with the floorplan, scan and log checks,
the equivalence of the placed netlist to the RTL, the early sign-off on the
placed layout and the four-state reset check. It takes about 12 minutes.

`make signoff` rebuilds every stage from a clean checkout to GDS (synthesis,
floorplan, placement, clock tree, routing, ECO, finish), runs the project's
own checks (floorplan and scan targets, clock targets, scan shift through
every chain, four-state reset check), writes the hand-off views
(`make handoff`: GDS, LEF, Liberty for three corners, netlist, SPEF, SDC for
both modes) and runs the whole sign-off with `--record`. It takes about 65
minutes. Every stage writes under `build/` and is redone when the content of
its inputs changes.

The project needs the installed sign-off command `signoff`, the sky130 kit in
`$PDK_ROOT`, OpenROAD, KLayout and Verilator, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also gives their versions and which tool runs each step.

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | scan-shift and four-state benches, and the bad-input cases of the project's checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, finishing and hand-off stages |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface specification, integration notes, design review, skew schedule, verification |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the flow's tools |
