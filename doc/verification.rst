Verification
============

The self-checking testbench (``tb/xcor_tb.sv``) drives ``xcor`` from its
ports and checks every host word against the reference model
(``tb/xcor_model_pkg.sv``). The model was written from the specification
alone, and turns the pairs, triggers, configuration words and resets of every
clock edge into the exact host words. Stimulus is a seeded speckle signal of
realistic amplitude, with gate-by-gate sub-sample shifts, noise, fades and
bright speckles where a run needs them.

Runs
----

================ ===========================================================
run              what it checks
================ ===========================================================
workload         back-to-back traces at 6,144 pairs; prints
                 ``FIGURE samples_per_cycle`` (2.0); latency at the ports;
                 power workload
speckle          R1: bright speckles at the window edge with zero shift
fades            R2 and S1: dead gates, saturation of S and strain, fades
                 after a good fractional shift, references taken in deep fades
drift            R3 and S4: shifts drifting past the search edge, end moves
                 on lanes 5 and -6, a faded gate
lanes            R4: every lane as the peak at every offset
triggers         R5 and R8: triggers inside a trace, during the sweep, one pair
                 early, in every cycle from reset release to ready
backpressure     R6: host not ready across a trigger and mid-trace, overflow
                 and drop counts, host reset mid-trace
resets           R7, R2 and S2: each reset alone mid-traffic, both at 100 ns,
                 from a random start state, in each cycle of a transfer, and
                 accesses in the first cycle after each reset
headers          S3: headers that meet a gate word's write cycle
config           every configuration code, words mid-trace, a threshold set at
                 the median margin of low-energy gates
gaps             random ``smp_valid`` gaps with peaks on every lane
================ ===========================================================

Every run also checks the host port rules: words held until taken, no data
change while ``host_out_valid`` is low, changes only just after ``clk_host``
edges, and ``scan_out`` at 0. The RTL carries assertions for the fixed
24-edge latency to the strain FIFO, the read schedule, and SRAM read and
write addresses.

Coverage and mutants
--------------------

Sign-off's coverage check reached 100% of lines and 99.5% of branches; the
one branch not reached is the test bypass of the reset synchronizer, which
the scan-shift simulation exercises. Its mutant check caught 30 of 30 mutants
over all modules and 15 of 20 in control logic. The five survivors change no
output under any legal input:

- ``pre_valid`` stuck at 1 and ``pair_valid`` never reset: the valid bit is
  only used with the in-trace bit, which implies it.
- ``sum_in_trace`` never reset: it reloads from a stage held in reset, so any
  reset of two edges or more (the specification asks for 100 ns) clears it.
- ``quotient_done`` stuck at 1 as the load enable of ``est_offset`` and
  ``est_peak``: the terms hold for the whole 8-cycle gate slot, so loading
  them every cycle gives the same values at the result edge.

Figures are from the sign-off runs of commit f01ca95.
