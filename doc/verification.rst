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

Speckle run over seeds
----------------------

The speckle run checks R1 with an allowance. Of the words of its two
zero-shift traces whose raw correlation peaks two or more lags away, at least
100 must be found, and at most 1 in 20 may report a shift of half a sample or
more (a misled word). The bench list runs it with seed 1 alone.
``make speckle-seeds`` runs ``tests/speckle_seeds.sh`` with seeds 1 to 20 and
prints both counts and the verdict of each seed. On commit 18e88d0 it gave:

==== ===== ====== ==================
seed words misled result
==== ===== ====== ==================
1    111   0      pass
2    109   0      pass
3    113   3      pass
4    79    2      miss, under 100
5    129   8      miss, over 1 in 20
6    134   1      pass
7    114   0      pass
8    115   0      pass
9    134   3      pass
10   141   4      pass
11   117   2      pass
12   109   1      pass
13   89    1      miss, under 100
14   127   8      miss, over 1 in 20
15   111   4      pass
16   112   3      pass
17   148   5      pass
18   127   4      pass
19   132   4      pass
20   103   2      pass
==== ===== ====== ==================

Sixteen seeds pass. Seeds 5 and 14 exceed the allowance with 8 misled words
each, and they stay in the table as known misses of the estimator as
specified. Seeds 4 and 13 find fewer than 100 words, which is a shortfall of
the stimulus and not of the estimator.

The misses come from the precision of the logarithm in the peak search. In
every misled word the exact score falls by only 0.2 to 3.8 units (1/64 of a
binary logarithm) from lag 0 to its nearer neighbour, less than the 7 units by
which rounding can move two scores against each other (see the specification,
*Peak search*), so neighbouring lags tie or change places. The lane sums of
all 55 misled words of seeds 1 to 20, evaluated again with an exact logarithm,
put the peak at lag 0 and the offset within 0.35 sample, while their reference
energies of 1,069 or more lie far above the energy floor, and 16 lanes mislead
exactly the same words. That evaluation was made on the model's sums at commit
66d5cc4, with the same RTL and bench, by a script outside the repository.

Release 1.1
~~~~~~~~~~~

Release 1.1 keeps 12 fraction bits in the logarithm of the peak search (see
*Release 1.1: logarithm of the peak search*). Its RTL and testbench are
patches in ``eco/``, which ``make eco-sources`` applies to copies in
``build/eco1/``, and ``eco/design.json`` names those copies. The model takes
the new logarithm, scores in units of 1/4096 and the threshold compared at
full precision. Margins are still reported in units of 1/64. The 1.1 bench
list checks seeds 1, 5 and 14 in one speckle run
(``+test=speckle +speckle_seeds=1,5,14``), because sign-off allows at most 12
bench runs.

In release 1.1 every seed must pass. ``make speckle-seeds`` applies the
patches, prints the 1.0 table above and then the 1.1 table, and fails when a
1.1 seed misses.

A seed that finds fewer than 100 words is given a longer run. After its four
traces (the reference, two traces at zero shift and one at 0.35 sample) the
bench counts the words found so far. With fewer than 100 it resets the sample
domain, which clears the state of every gate and so its cumulative shift, and
runs the four traces again on a new speckle pattern, with the bright speckles
at the same gates. It takes at most three patterns. The decision rests on the
count of words alone and never on the misled words. A seed that finds 100
words in its first pattern sees exactly the stimulus of 1.0. Seeds 4 and 13
needed a second pattern. Their runs took 1.2 and 1.4 s in sign-off's
simulator, well inside the budget of 40 s for all bench runs together.

With ``+speckle_seeds`` the speckle run takes the seeds of the list in turn.
Before each later seed it resets the sample domain alone, with the timing of
start-up, and draws that seed's speckle pattern and noise afresh, so every seed drives exactly the
pairs of its own run with ``+seed`` and finds the same words. The longer run,
the count of 100 words and the allowance of 1 in 20 apply to each seed
separately, and the bench prints the counts of each seed. The run of seeds 1,
5 and 14 took 1.3 s in sign-off's simulator, and the 11 bench runs of 1.1 took
13.2 s together. The 1.1 testbench with the 1.0 model fails the same run on
the 1.0 RTL at seeds 5 and 14, with 8 misled words each as in the 1.0 table,
while seed 1 passes.

On commit 2ba350e, with the patches committed, it gave the table below, the
same as on commit 7606c6b with the patches not yet committed:

==== ===== ====== ======
seed words misled result
==== ===== ====== ======
1    111   0      pass
2    109   0      pass
3    113   0      pass
4    218   0      pass
5    129   0      pass
6    134   0      pass
7    114   0      pass
8    115   0      pass
9    134   0      pass
10   141   0      pass
11   117   0      pass
12   109   0      pass
13   219   0      pass
14   127   0      pass
15   111   0      pass
16   112   0      pass
17   148   0      pass
18   127   0      pass
19   132   0      pass
20   103   0      pass
==== ===== ====== ======

Every seed passes and no word is misled, so no seed is left as a miss. At
every seed the first pattern finds as many words as in 1.0, and the second
pattern of seeds 4 and 13 added 139 and 130 words.

Coverage and mutants
--------------------

Sign-off's coverage check reached 100% of lines and 99.5% of branches; the
one branch not reached is the test bypass of the reset synchronizer, which
the scan-shift simulation exercises. Its mutant check caught 30 of 30 mutants
over all modules and 15 of 20 in control logic. These figures are from the
whole sign-off of release 1.0 (run r08, commit d12ea38), and the earlier runs
from commit f01ca95 on gave the same.

Each of the five survivors is proved to change no output of its module as the
block reads that output. ``make mutant-proofs`` runs the proofs in
``tests/mutants/``, one folder for each mutant, with the mutant as a patch on
the RTL, a miter of the original and the mutated module, and its SymbiYosys
job. Both copies start in one state of any value and see the same inputs. The
miter asserts that the outputs agree. As the invariant of the induction it
also asserts every pair of registers equal, and those that the mutant changes
equal while their valid bit is high, so k-induction at depth 2 proves the
outputs equal in every cycle, with no bound. The reset is modelled once a
cycle, which holds because each reset synchronizer releases it on a clock
edge.

============================ ============== ============================ ============ ======
mutant                       miter          outputs compared             assumption   result
============================ ============== ============================ ============ ======
``pre_valid`` stuck at 1     input stage    all, ``pre_valid`` and       reset in the proved
                             and filter     ``filt_valid`` with their    first cycle
                                            in-trace bits
``pair_valid`` never reset   input stage    all but ``pair_valid``       none         proved
                             and filter
``sum_in_trace`` never reset input stage    all                          none         proved
                             and filter
``quotient_done`` stuck at 1 estimator and  all of gate control but      none         proved
as load enable of            gate control   ``word_data``, and
``est_offset``                              ``state_write_data`` with
                                            ``state_write``
``quotient_done`` stuck at 1 estimator and  as above                     none         proved
as load enable of            gate control
``est_peak``
============================ ============== ============================ ============ ======

Each proof took 10 to 17 s with Yices (commits 18e88d0 and 148db8a). They rest on these
reasons:

- ``pre_valid`` stuck at 1: gate control reads ``pre_valid`` only in
  ``pre_valid & pre_in_trace``, the reference store reads ``filt_valid`` only in
  ``filt_valid & filt_in_trace``, and from a reset on each in-trace bit
  implies its valid bit. The reset in the first cycle is an assumption
  (written as ``assume`` in the miter), because the block is reset before
  use. Without it the proof fails at once, from a start state with an
  in-trace bit set and its valid bit clear.
- ``pair_valid`` never reset: only the filter reads it, and it differs from
  the original only in cycles in which the reset holds the filter's
  ``sum_valid`` at 0.
- ``sum_in_trace`` never reset: ``pair_in_trace`` before it is held at 0 by
  the same reset, so the mutant loads 0 at the first edge of any reset while
  the stage after it is held in reset. No reset longer than one edge is
  needed.
- ``quotient_done`` stuck at 1: both copies load ``est_offset`` and
  ``est_peak`` from the same terms at the edge at which ``quotient_done`` is
  high, and ``est_valid`` is high in exactly the following cycle, whatever
  the spacing of the gates.

For the last two, the proof ends before the strain product of gate control,
because neither Yices nor Z3 finished the two copies of its multipliers within
10 minutes. That step has a proof of its own, ``tests/mutants/product_step``,
which serves every estimator mutant of 1.0 and 1.1 (see *Strain product
step* below).

``tests/mutants/bad_case`` holds ``pre_in_trace`` stuck at 0, which does
change the filter's output once a trace runs. Its proof must end in a
counterexample on an output check (5 cycles after the reset), and
``make mutant-proofs`` fails if it is proved or ends any other way.

Coverage and mutants of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's coverage and mutant checks on the patched RTL
(``signoff run signoff/xcor_eco1.toml --only coverage,mutants`` on commit
3b52aeb) gave these figures:

========================= ============= ==================
figure                    1.0           1.1
========================= ============= ==================
lines                     100%          100% (546 of 546)
branches                  99.5%         99.5% (207 of 208)
mutants, all modules      30 of 30      29 of 30
mutants, control logic    15 of 20      15 of 20
========================= ============= ==================

The branch not reached is again the test bypass of the reset synchronizer.
The five survivors in control logic are those of 1.0. The three in the input
stage and the filter sit in files that the patches leave as they are, so
their proofs above hold for 1.1 unchanged. The two in the estimator are
proved again on the patched RTL by ``make eco-mutant-proofs``, which runs the
cases ``tests/mutants/eco1_*`` on the sources in ``build/eco1/``.

Their miters are those of 1.0 with the registers of the 1.1 estimator. They
compare the same outputs and hold the same invariant. Two settings are new.
Arrays are compared element by element, and the job maps arrays to registers
and starts the solver afresh for each check
(``smtbmc --nomem yices -- --noincr``). Only then does Yices substitute each
pair of registers that the invariant holds equal. Without these settings
neither proof finished within 10 minutes, because the solver searched the
products of the six logarithm units in both copies. On the same commit the
proofs gave:

====================================== ================================= ====== ====
mutant                                 case                              result time
====================================== ================================= ====== ====
``est_offset`` loaded in every cycle   ``eco1_offset_load_every_cycle``  proved 7 s
``est_peak`` loaded in every cycle     ``eco1_peak_load_every_cycle``    proved 7 s
``est_offset[4]`` cleared between      ``eco1_offset_bit4_cleared``      proved 7 s
loads
====================================== ================================= ====== ====

The reason is that of 1.0. The 1.1 divider passes its last two quotient bits
straight to the result register, but both copies still load ``est_offset``
and ``est_peak`` from the same terms and quotient bits at the edge at which
``quotient_done`` is high, and ``est_valid`` is high in exactly the following
cycle. The proofs again end before the strain product of gate control,
because with the new settings neither Yices nor Z3 finished it within 10
minutes either. Gate control is unchanged, and ``make eco-mutant-proofs``
runs the proof of that step (*Strain product step*, below) again on the
patched sources.

``tests/mutants/eco1_bad_case`` inverts the sign of ``est_offset`` in the
result register, which changes ``state_write_data`` while ``state_write`` is
high. Its proof must end in a counterexample on an output check (2 cycles
after the start state), and ``make eco-mutant-proofs`` fails if it is proved
or ends any other way. The target takes about 30 s for the three proofs and
the bad case.

Over all modules one mutant survives that is new in 1.1, the third row of the
table. It holds bit 4 of ``est_offset`` at 0 on the hold path of its load
enable, so the bit is cleared in every cycle without ``quotient_done``. Like
the survivor that loads ``est_offset`` in every cycle, it changes
``est_offset`` only while ``est_valid`` is low, and the same miter proves
it.

Strain product step
~~~~~~~~~~~~~~~~~~~

Each estimator mutant's proof (two of 1.0, three of 1.1) holds, in every
cycle from the common start state, ``est_valid``, ``est_gate``,
``est_trace``, ``est_interp_off``, ``est_positive`` and ``est_margin`` equal
in both copies, and ``est_peak`` and ``est_offset`` equal whenever
``est_valid`` is high; each of the five holds one of those two
unconditionally and the other with ``est_valid``. Those are the estimator's
output registers, which gate control reads. ``tests/mutants/product_step``
proves the rest of the way to the block's outputs by assume-guarantee: two
copies of gate control (the second the same module under another name, the
only change of its ``mutant.patch``) start in one state, share every input
but ``est_peak`` and ``est_offset``, and may differ in those two only while
``est_valid`` is low. The proof holds every output of gate control equal as
the block reads it: ``state_write_data`` with ``state_write``, and
``word_data``, the strain product, with ``word_valid``.

The solver is spared the two multipliers. The proof job cuts the four
product registers of the two copies free (``cutpoint``), and the miter
assumes congruence in their place: when both copies had equal
``decide_report`` and equal bytes of ``decide_scale`` at one edge, they hold
equal products after it. Two further copies of the same two modules, left
whole, prove in the same job that each product register loads exactly
``25'(decide_report * {0, byte of decide_scale})`` of the edge before, at
every edge. The products are therefore one function of the operands in both
modules, which is what makes the congruence assumption hold. The job checks
that it made exactly four cut points and that there were none before.

``tests/mutants/product_step_bad`` multiplies by the low byte of the scale
in place of the high byte in the second module. With the cut alone the
comparison would pass it; the whole copies catch it, and its proof must end
in a counterexample on a product function check (``function_high_b``, one
cycle after the start). ``make mutant-proofs`` and ``make
eco-mutant-proofs`` run both, on the 1.0 sources and on the patched copy,
and fail if the first is not proved or the second ends any other way. Each
took 1 to 2 s in both targets on the commit that added them. So the estimator mutants' equivalence is proved up to the
host port; what rests on reasoning is only the composition of the two
proofs, which share the start state and meet at the estimator's output
registers.

Release 1.2 clock rule
----------------------

Release 1.2 passes each SRAM port clock (``clk0`` for writes, ``clk1`` for
reads) through a latch clock gate of its own. The SRAM macro keeps the word
line of an access open while its clock pin stays low, so a gate that stopped
right after an access would leave that row open. Each gate is therefore
enabled by the port's chip select or by a select register, which the gated
clock loads with the inverted chip select (``select0_q`` and ``select1_q`` in
``xcor_sram``). The gate opens in every cycle that selects the port and in
the cycle after it, whose edge registers the chip select high and closes the
row. The rule counts ``clk_smp`` cycles at every macro clock pin:

=========== ================================================ ===============
cycle       definition                                       pulses
=========== ================================================ ===============
selecting   ``csb0`` or ``csb1`` low at the rising edge      exactly one
closing     follows a selecting cycle and does not select    exactly one
idle        every other cycle                                none
=========== ================================================ ===============

The select registers have no reset. Before the first clock edge after
power-up their value is unknown, so a pin may pulse once in an idle cycle
before the testbench's checks start, three cycles into the run. In a
four-state run every pin shows this pulse as a rise from 0 to X, and from a
random start about half of the pins show a real one. A second idle pulse
before the checks start is a fault, and after that point the exception no
longer applies.

The checkers are in ``tests/eco2/macro_clock_rule.sv``. They are bound to the
SRAM macro's module, so they find the pins of all eight macros in the RTL and
in a flat netlist alike, and they report to the testbench, which gives the
verdict. Sign-off's bench must not reach inside the design, so its runs leave
the checkers out and print that the pins are not watched.
``make eco2-clock-rule`` runs every run of the release 1.2 bench list with
the checkers and ``+clock_rule``. A run then fails unless all 16 pins are
watched, each pin is selected in some cycles but not in all and has closing
cycles, and every pin keeps the rule.

In a zero-delay simulation the gated clock rises in the same time step as
``clk_smp``, in which the flops that drive the chip selects may already have
changed them. The checkers therefore take the chip select as it stood before
that time step, and judge each cycle at the falling edge of ``clk_smp``. A
fault is reported once for each pin and kind, and a line at the end of the
run gives its count:

================================== ===================================================
fault                              message
================================== ===================================================
pulse in an idle cycle             ``clock rule: PIN rose in a cycle that neither``
                                   ``selects its port nor follows one that does``
no pulse in a selecting cycle      ``clock rule: PIN did not pulse in a cycle that``
                                   ``selects its port``
no pulse in a closing cycle        ``clock rule: PIN did not pulse in the cycle after``
                                   ``one that selects its port``
more than one pulse in a cycle     ``clock rule: PIN rose N times in one cycle``
second idle pulse before the       ``clock rule: PIN rose N times before the checks``
checks start                       ``start in cycles that neither select its port nor``
                                   ``follow one that does``
================================== ===================================================

The workload run prints one line for each pin, which
``make eco2-clock-rule`` keeps in ``build/eco2/checks/clock_rule/pulse_rates.txt``
for the power plan, for example::

   pulse_rate u_refstore.u_bank0.u_macro/clk1 cycles 31450 selecting 5116 closing 12 pulses 5128 rate 0.163052

Cycles are counted from the point where the bench's checks start, and the
rate is pulses per ``clk_smp`` cycle. The closing pulses cost little where a
port's accesses come in bursts, as on the read ports of the reference store
(10 to 15 closing cycles against about 5,100 selecting ones), and most on
the gate state banks, whose single-cycle accesses double the read pulses
(rate 0.061 to 0.122) and raise the write pulses from 0.073 to 0.134.

Three bad cases, each a patch applied after the release 1.2 RTL patch to a
copy in ``build/eco2/checks/``, show that the rule can fail.
``make eco2-clock-rule-bad`` runs the workload on each. Each must fail with
its message, on its pin alone:

================================== =================================== ==============================================
case                               change                              result
================================== =================================== ==============================================
``tests/eco2/gate_held_open``      read gate of REF3 enabled in every  idle pulse at
                                   cycle                               ``u_refstore.u_bank3.u_macro/clk1``, and
                                                                       no other error
``tests/eco2/gate_held_shut``      write gate of REF5 never enabled    no pulse in a selecting cycle at
                                                                       ``u_refstore.u_bank5.u_macro/clk0``
``tests/eco2/no_closing_pulse``    read gate of the even gate state    no pulse in a closing cycle at
                                   bank enabled by its chip select     ``u_gatestate.u_bank_even.u_macro/clk1``, and
                                   alone                               no other error
================================== =================================== ==============================================

The gate held open also pulses twice in idle cycles before the checks start,
which shows the last fault of the table. A gate held open or without its
closing pulse changes no host word, so only the clock rule finds it.

``make eco2-clock-rule-netlist`` checks the rule on the routed release 1.2
netlist (``build/eco2/final/xcor.v``, without supplies) with the kit's
functional cell models. It runs every run of the bench list with the
checkers, which find all 16 pins under the netlist's flat names, and it
applies the same pass test as on the RTL. The workload's pulse rates go to
``build/eco2/checks/clock_rule_netlist/pulse_rates.txt`` and match those of
the RTL at every pin. The netlist has the RTL's ports, so the bench holds
``scan_en``, ``test_mode`` and ``scan_in`` low as in every run. The target
does not build the layout, so you must run ``make eco2-layout`` first; ``make
signoff`` runs it after the layout.

The run covers the gates as the layout stage connected them: each gate's
enable, its select register and the branch from the gate to its macro pin.
The cells have no delay, so the setup and hold of the enable paths are left
to ``make eco2-enable-paths``, and scan mode is not run. Every cell flop and
latch starts at 1 in these runs, because a select register is loaded
only by its own gated clock, which stays unknown until the port's first
access, and every cycle before that access would count as an idle pulse.
From ones, every pin shows its one allowed power-up pulse.
``make eco2-clock-rule-netlist-bad`` ties the enable of the REF3 read gate
(``u_refstore.u_bank3.u_clk1_gate.u_cell``) high in a copy of the netlist,
and the workload run must then fail with an idle pulse at
``u_refstore.u_bank3.u_macro/clk1`` and no other error.

Sign-off's coverage and mutant checks on the release 1.2 sources
(``signoff run signoff/xcor_eco2.toml --only lock,design,bench,coverage,mutants``)
gave these figures:

========================= ================== ==================
figure                    1.1                1.2
========================= ================== ==================
lines                     100% (546 of 546)  100% (550 of 550)
branches                  99.5% (207 of 208) 99.5% (207 of 208)
mutants, all modules      29 of 30           29 of 30
mutants, control logic    15 of 20           15 of 20
========================= ================== ==================

The survivors are the six of release 1.1. Sign-off sets aside, without
proof, mutants that change only a macro's idle pins, unused reads, the order
of words or scan mode. Among them are the write gate of REF5 with its enable
stuck at 1 and, in control logic, three mutants of the select registers
(``select1_q`` of REF2 inverted, ``select0_q`` of REF4 inverted and
``select1_q`` of REF0 stuck at 1). The fourth set aside in control logic is
``trigger_accept`` stuck at 1 in the host interface. Applied to a copy of the
sources, each of the three select register mutants fails the clock rule in
the workload run, on its pin alone, with pulses in idle cycles (the two
inverted ones also with closing cycles without a pulse). A select register
stuck at 0 is the bad case ``no_closing_pulse``.

``make eco2-speckle-seeds`` runs the speckle check for seeds 1 to 20 on the
release 1.2 sources and fails on a miss. ``make eco2-mutant-proofs`` runs the
proofs of the six surviving mutants of release 1.1, both bad cases and the
strain product step again on the release 1.2 copy, because release 1.2 leaves
the same survivors.

Release 1.3 checks
------------------

Release 1.3 adds the core reset and a test enable to each SRAM clock gate
(*Release 1.3: test closure*). The checkers of ``tests/eco3/macro_clock_rule.sv``
replace those of 1.2 in the 1.3 runs and judge every edge from the first on,
with each value taken just before the edge:

=================== ===================================================== ===============
edge                definition                                            pulses
=================== ===================================================== ===============
shift               ``scan_en`` high                                      exactly one
selecting           the port's chip select low                            exactly one
closing             the edge before selected the port and was not a       exactly one
                    shift edge
reset               the core in reset (``rst_smp_n`` in test mode, else   exactly one
                    up to the second edge that samples the pin high)
first after shift   none of the above, after a shift edge                 none or one
idle                every other edge                                      none
=================== ===================================================== ===============

The checkers follow the reset synchronizer themselves, since a netlist keeps
no ``smp_rst_n`` net, and an edge whose reset state is unknown is a fault.
Besides the faults of 1.2, a run fails with ``clock rule: PIN did not pulse in
a scan shift cycle`` and ``clock rule: PIN did not pulse in a cycle in which
the core is in reset``. The power-up exception of 1.2 no longer applies,
since the first edge is a reset edge.

The bench's scan run (``+test=scan``) runs two traces, shifts random
``scan_in`` for 800 cycles with ``test_mode`` and ``scan_en`` high, takes two
capture cycles, resets both domains in test mode, lowers ``test_mode`` in
reset, releases it, and checks every word of two more traces. The bench list
already holds sign-off's twelve runs, so ``make eco3-clock-rule`` and ``make
eco3-clock-rule-netlist`` add the scan run to the list. ``make
eco3-clock-rule-bad`` shows that the checkers fail a gate held open, a gate
held shut, a gate without its closing pulse, a gate without its reset term
(``no_reset_pulse``) and a gate without its test enable (``no_test_enable``),
each at its own pin alone, and ``make eco3-clock-rule-netlist-bad`` a routed
netlist with one gate held open and one without its test enable.

``make eco3-reset-seeds`` runs the resets run from random two-state starts of
``xcor`` at seeds 1 to 50, and fails on any seed that does not end in
``BENCH PASS`` without an error. ``make eco2-reset-seeds`` lists the seeds
that fail on 1.2, and ``make eco3-reset-seeds-bad`` shows that the script
fails seed 1 of 1.2.

Release 1.7 capture test
------------------------

The bench's ``capture_resets`` run (``+test=capture_resets
+capture_pin=smp`` or ``host``) covers a reset pin driven in scan capture.
It runs one trace to the host, for the host pin after three configuration
words, and stops both clocks. With ``test_mode`` high and ``scan_en`` low it
pulls the pin low across one 20 ns pulse of that pin's own clock, with the
other clock still, and raises it again. It then shifts 400 and captures 50
cycles of the 40 ns tester clock on both clock pins, leaves scan test through
both resets with ``test_mode`` lowered in reset, and requires every word of
two more traces to be correct, with every assertion of the design on.

``make fifo-checks-capture-resets`` runs it for each pin on the 1.3 sources
and on B1's at 11.111 ns. It is outside sign-off's bench list, which holds its
twelve runs. ``make fifo-checks-capture-resets-bad`` runs the same four on
copies without the patch of 1.7 and requires each to fail on the
pointer-distance checks of the pin's FIFO alone (the strain FIFO for
``rst_smp_n``, the configuration FIFO for ``rst_host_n``), the read-side check
among them. A patch that holds off only one of the two checks fails the test
too (run r23).
