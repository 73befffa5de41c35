# 90 MHz grade checks

GRADE90_CHECKS_DIR := $(GRADE90_DIR)/checks
GRADE90_SIGNOFF_CONFIG ?= signoff/xcor_90.toml
GRADE90_SIMULATE = $(SIM) $(SIM_OPTIONS) $(SIM_CELLS)

# Clock of the grade's runs
# Every run takes the clk_smp period of the grade's design file, and the bench prints it with three
# decimals at the start of each log, which these checks read back.
GRADE90_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(GRADE90_DESIGN)"))["clocks"][0]["period_ns"])')
GRADE90_PERIOD_TEXT := $(shell python3 -c 'print(f"{float($(GRADE90_PERIOD_NS)):.3f}")')
GRADE90_PERIOD := +period_ns=$(GRADE90_PERIOD_NS)

# Check that each log ran at the grade's clock. Arguments: log files, target name.
define grade90_period_check
	@for log in $(1); do \
	  grep -q '^test .*, clk_smp $(GRADE90_PERIOD_TEXT) ns, ' $$log || \
	    { echo "$(2): $$log did not run at clk_smp $(GRADE90_PERIOD_TEXT) ns"; exit 1; }; \
	done; \
	echo "$(2): $(words $(1)) logs ran at clk_smp $(GRADE90_PERIOD_TEXT) ns"
endef

# Sign-off's function checks of the grade
# The design check also reads the grade's specification, doc/speed_grade_90.rst.
.PHONY: grade90-signoff-function
grade90-signoff-function: $(GRADE90_DIR)/sources.done
	$(SIGNOFF) run $(GRADE90_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/grade90-function

# Runs beyond the bench list
# The bench list holds twelve runs, the most that sign-off's bench takes, so the scan run and the drain
# run join the bench list in the targets below. In the drain run the host falls behind the gate words
# only at the grade's clock, and pauses as long as the FIFO allows.
GRADE90_EXTRA_RUNS := "+test=scan $(GRADE90_PERIOD)" "+test=drain $(GRADE90_PERIOD)"

# Bench list and extra runs with a checker bound
# Every run must pass at the grade's clock with no ERROR line, since a failed RTL assertion leaves the
# bench verdict as it is, and print the lines that the variable named in the fifth argument asks for.
# Arguments: folder, simulator command with the design, bench and checker files, plusarg of the checker,
# target name, variable with the shell test of a log.
define grade90_checked_runs
	rm -rf $(1)
	mkdir -p $(1)
	$(GRADE90_FIELD) bench plusargs > $(1)/runs.txt
	test -s $(1)/runs.txt
	printf '%s\n' $(GRADE90_EXTRA_RUNS) >> $(1)/runs.txt
	failed=0; while read -r run; do \
	  log=$(1)/$$(echo $$run | tr -c 'a-z0-9=\n' _).log; \
	  echo "$(4): $$run, log in $$log"; \
	  start=$$(date +%s); \
	  $(2) $$run $(3) > $$log 2>&1 || true; \
	  echo "$(4): $$run took $$(($$(date +%s) - start)) s"; \
	  grep '^clock rule: \|^write rule: \|^drain: ' $$log || true; \
	  { grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && ! grep -q '^ERROR' $$log && \
	    grep -q '^test .*, clk_smp $(GRADE90_PERIOD_TEXT) ns, ' $$log && $($(5)); } || \
	    { echo "$(4): $$run failed"; failed=$$((failed + 1)); }; \
	done < $(1)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "$(4): $$failed of $$(wc -l < $(1)/runs.txt) runs failed"; exit 1; fi
endef

# Clock rule on the grade's RTL
# The checkers of release 1.3 watch all 16 macro clock pins in every run. Some run must shift, and the
# workload's pulse rates and reset pulses go to files of their own for the power figures.
GRADE90_CLOCK_DIR := $(GRADE90_CHECKS_DIR)/clock_rule
GRADE90_CLOCK_PASS = grep -q '^clock rule: 16 macro clock pins, [0-9]* selecting cycles' $$log && \
  grep -q '^clock rule: 16 macro clock pins, [0-9]* reset cycles' $$log

.PHONY: grade90-clock-rule
grade90-clock-rule: $(GRADE90_DIR)/sources.done $(ECO2_SRAM_MODEL) $(ECO3_CLOCK_RULE)
	$(call grade90_checked_runs,$(GRADE90_CLOCK_DIR),$(GRADE90_SIMULATE) $(ECO2_SRAM_MODEL) $(GRADE90_RTL_FILES) $(GRADE90_BENCH_FILES) $(ECO3_CLOCK_RULE),+clock_rule,$@,GRADE90_CLOCK_PASS)
	grep -l '^clock rule: 16 macro clock pins, .* reset pulses, [1-9][0-9]* shift cycles' $(GRADE90_CLOCK_DIR)/*.log \
	  > $(GRADE90_CLOCK_DIR)/shift_runs.txt || { echo "$@: no run shifts, so the rule in scan shift went unchecked"; exit 1; }
	grep -H '^clock rule: 16 macro clock pins, .* shift cycles' $$(cat $(GRADE90_CLOCK_DIR)/shift_runs.txt)
	grep '^pulse_rate ' $(GRADE90_CLOCK_DIR)/_test=workload__period_ns=*.log > $(GRADE90_CLOCK_DIR)/pulse_rates.txt
	test $$(wc -l < $(GRADE90_CLOCK_DIR)/pulse_rates.txt) -eq 16
	grep '^pulse_modes ' $(GRADE90_CLOCK_DIR)/_test=workload__period_ns=*.log > $(GRADE90_CLOCK_DIR)/pulse_modes.txt
	test $$(wc -l < $(GRADE90_CLOCK_DIR)/pulse_modes.txt) -eq 16
	cat $(GRADE90_CLOCK_DIR)/pulse_rates.txt $(GRADE90_CLOCK_DIR)/pulse_modes.txt
	@echo "$@: every run passed the clock rule at 16 macro clock pins, in reset and in scan shift too"

# Clock rule on RTL with one gate changed
# The patch goes on a copy of the grade's sources, and the run must fail on that pin alone with the given
# message. Arguments: patch, plusargs, pin, message, target name.
define grade90_clock_rule_bad
	rm -rf $(GRADE90_CHECKS_DIR)/$(notdir $(basename $(1)))
	mkdir -p $(GRADE90_CHECKS_DIR)/$(notdir $(basename $(1)))
	cp -r $(GRADE90_DIR)/rtl $(GRADE90_DIR)/tb $(GRADE90_CHECKS_DIR)/$(notdir $(basename $(1)))/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(GRADE90_CHECKS_DIR)/$(notdir $(basename $(1))) < $(1)
	@echo "$(5): run $(2) with $(1), log in $(GRADE90_CHECKS_DIR)/$(notdir $(basename $(1)))/run.log"
	$(GRADE90_SIMULATE) $(ECO2_SRAM_MODEL) \
	  $(patsubst $(GRADE90_DIR)/%,$(GRADE90_CHECKS_DIR)/$(notdir $(basename $(1)))/%,$(GRADE90_RTL_FILES) $(GRADE90_BENCH_FILES)) \
	  $(ECO3_CLOCK_RULE) $(2) $(GRADE90_PERIOD) +clock_rule > $(GRADE90_CHECKS_DIR)/$(notdir $(basename $(1)))/run.log 2>&1 || true
	$(call grade90_period_check,$(GRADE90_CHECKS_DIR)/$(notdir $(basename $(1)))/run.log,$(5))
	if grep -qx 'BENCH PASS' $(GRADE90_CHECKS_DIR)/$(notdir $(basename $(1)))/run.log || \
	  ! grep -qx 'BENCH FAIL' $(GRADE90_CHECKS_DIR)/$(notdir $(basename $(1)))/run.log; then \
	  tail -n 40 $(GRADE90_CHECKS_DIR)/$(notdir $(basename $(1)))/run.log; echo "$(5): the bench did not fail $(1)"; exit 1; \
	fi
	grep '^ERROR.*clock rule\|^clock rule: .* failed' $(GRADE90_CHECKS_DIR)/$(notdir $(basename $(1)))/run.log
	grep -q '^ERROR at [0-9.]* ns: clock rule: $(3) $(4)' $(GRADE90_CHECKS_DIR)/$(notdir $(basename $(1)))/run.log
	test "$$(grep '^clock rule: .* failed in' $(GRADE90_CHECKS_DIR)/$(notdir $(basename $(1)))/run.log | cut -d ' ' -f 3 | sort -u)" = "$(3)"
endef

# Check that a failed run has no error beyond the clock rule at its pin. Arguments: patch, pin, target name.
define grade90_clock_rule_alone
	if grep '^ERROR' $(GRADE90_CHECKS_DIR)/$(notdir $(basename $(1)))/run.log | grep -v 'clock rule: $(2) '; then \
	  echo "$(3): the run failed more than the clock rule at $(2)"; exit 1; \
	fi
endef

# The bad cases of release 1.3, whose patches apply to the grade's RTL as well
GRADE90_CLOCK_BAD_PATCHES := $(addprefix tests/eco3/,gate_held_open.patch gate_held_shut.patch no_closing_pulse.patch \
  no_reset_pulse.patch no_test_enable.patch)

.PHONY: grade90-clock-rule-bad
grade90-clock-rule-bad: $(GRADE90_DIR)/sources.done $(ECO2_SRAM_MODEL) $(ECO3_CLOCK_RULE) $(GRADE90_CLOCK_BAD_PATCHES)
	$(call grade90_clock_rule_bad,tests/eco3/gate_held_open.patch,+test=workload,u_refstore.u_bank3.u_macro/clk1,rose in a cycle that neither selects its port nor follows one that does,$@)
	$(call grade90_clock_rule_alone,tests/eco3/gate_held_open.patch,u_refstore.u_bank3.u_macro/clk1,$@)
	@echo "$@: a gate held open failed u_refstore.u_bank3.u_macro/clk1 alone, as it should"
	$(call grade90_clock_rule_bad,tests/eco3/gate_held_shut.patch,+test=workload,u_refstore.u_bank5.u_macro/clk0,did not pulse in a cycle that selects its port,$@)
	grep -q '^ERROR at [0-9.]* ns: clock rule: u_refstore.u_bank5.u_macro/clk0 did not pulse in a cycle in which the core is in reset' \
	  $(GRADE90_CHECKS_DIR)/gate_held_shut/run.log
	@echo "$@: a gate held shut failed u_refstore.u_bank5.u_macro/clk0 alone, as it should"
	$(call grade90_clock_rule_bad,tests/eco3/no_closing_pulse.patch,+test=workload,u_gatestate.u_bank_even.u_macro/clk1,did not pulse in the cycle after one that selects its port,$@)
	$(call grade90_clock_rule_alone,tests/eco3/no_closing_pulse.patch,u_gatestate.u_bank_even.u_macro/clk1,$@)
	@echo "$@: a gate without its closing pulse failed u_gatestate.u_bank_even.u_macro/clk1 alone, as it should"
	$(call grade90_clock_rule_bad,tests/eco3/no_reset_pulse.patch,+test=workload,u_gatestate.u_bank_odd.u_macro/clk0,did not pulse in a cycle in which the core is in reset,$@)
	$(call grade90_clock_rule_alone,tests/eco3/no_reset_pulse.patch,u_gatestate.u_bank_odd.u_macro/clk0,$@)
	@echo "$@: a gate without the reset in its enable failed u_gatestate.u_bank_odd.u_macro/clk0 alone, as it should"
	$(call grade90_clock_rule_bad,tests/eco3/no_test_enable.patch,+test=scan,u_refstore.u_bank1.u_macro/clk1,did not pulse in a scan shift cycle,$@)
	$(call grade90_clock_rule_alone,tests/eco3/no_test_enable.patch,u_refstore.u_bank1.u_macro/clk1,$@)
	@echo "$@: a gate without its test enable failed u_refstore.u_bank1.u_macro/clk1 alone, as it should"

# Strain FIFO writes at the grade's latency
# A checker bound into the host port holds the gate word input of the strain FIFO, in every cycle of
# every run, to the bench model, which writes each gate word exactly at edge t0 plus the latency figure.
GRADE90_WRITE_RULE := tests/grade90/fifo_write_rule.sv
GRADE90_LATENCY_DIR := $(GRADE90_CHECKS_DIR)/latency
GRADE90_WRITE_PASS = grep -q '^write rule: [0-9]* clk_smp edges judged, [1-9][0-9]* gate words at edge t0 + [0-9]*, 0 edges missed' $$log

.PHONY: grade90-latency
grade90-latency: $(GRADE90_DIR)/sources.done $(ECO2_SRAM_MODEL) $(GRADE90_WRITE_RULE)
	$(call grade90_checked_runs,$(GRADE90_LATENCY_DIR),$(GRADE90_SIMULATE) $(ECO2_SRAM_MODEL) $(GRADE90_RTL_FILES) $(GRADE90_BENCH_FILES) $(GRADE90_WRITE_RULE),+write_rule,$@,GRADE90_WRITE_PASS)
	grep -h '^latency: ' $(GRADE90_LATENCY_DIR)/*.log
	@echo "$@: every gate word of every run reached the strain FIFO at edge t0 + $$(sed -n 's/^  localparam int WRITE_EDGES = \([0-9]*\);$$/\1/p' $(GRADE90_DIR)/tb/xcor_model_pkg.sv)"

# Write rule with the bench's latency one cycle long
# A copy of the grade's bench expects each gate word one edge after the design writes it, so the first
# gate word of the workload must fail the checker as one that the model does not write.
GRADE90_LATENCY_BAD_DIR := $(GRADE90_CHECKS_DIR)/latency_bad

.PHONY: grade90-latency-bad
grade90-latency-bad: $(GRADE90_DIR)/sources.done $(ECO2_SRAM_MODEL) $(GRADE90_WRITE_RULE)
	rm -rf $(GRADE90_LATENCY_BAD_DIR)
	mkdir -p $(GRADE90_LATENCY_BAD_DIR)
	cp -r $(GRADE90_DIR)/tb $(GRADE90_LATENCY_BAD_DIR)/
	latency=$$(sed -n 's/^  localparam int WRITE_EDGES = \([0-9]*\);$$/\1/p' $(GRADE90_DIR)/tb/xcor_model_pkg.sv); \
	test -n "$$latency"; \
	sed -i "s/^  localparam int WRITE_EDGES = $$latency;$$/  localparam int WRITE_EDGES = $$((latency + 1));/" \
	  $(GRADE90_LATENCY_BAD_DIR)/tb/xcor_model_pkg.sv; \
	echo "$@: bench latency figure $$latency made $$((latency + 1))"
	diff $(GRADE90_DIR)/tb $(GRADE90_LATENCY_BAD_DIR)/tb > $(GRADE90_LATENCY_BAD_DIR)/tb.diff || true
	cat $(GRADE90_LATENCY_BAD_DIR)/tb.diff
	test $$(grep -c '^[<>]' $(GRADE90_LATENCY_BAD_DIR)/tb.diff) -eq 2
	@echo "$@: workload run, log in $(GRADE90_LATENCY_BAD_DIR)/run.log"
	$(GRADE90_SIMULATE) $(ECO2_SRAM_MODEL) $(GRADE90_RTL_FILES) \
	  $(patsubst $(GRADE90_DIR)/%,$(GRADE90_LATENCY_BAD_DIR)/%,$(GRADE90_BENCH_FILES)) $(GRADE90_WRITE_RULE) \
	  +test=workload $(GRADE90_PERIOD) +write_rule > $(GRADE90_LATENCY_BAD_DIR)/run.log 2>&1 || true
	$(call grade90_period_check,$(GRADE90_LATENCY_BAD_DIR)/run.log,$@)
	if grep -qx 'BENCH PASS' $(GRADE90_LATENCY_BAD_DIR)/run.log || ! grep -qx 'BENCH FAIL' $(GRADE90_LATENCY_BAD_DIR)/run.log; then \
	  tail -n 40 $(GRADE90_LATENCY_BAD_DIR)/run.log; echo "$@: the bench did not fail a latency figure one cycle long"; exit 1; \
	fi
	grep '^ERROR.*write rule\|^write rule: ' $(GRADE90_LATENCY_BAD_DIR)/run.log
	grep -q '^ERROR at [0-9.]* ns: write rule: a gate word (gate 0 .*) reaches the strain FIFO at edge [0-9]*, where the model writes none' \
	  $(GRADE90_LATENCY_BAD_DIR)/run.log
	@echo "$@: the write rule failed the first gate word, as it should"

# Drain run of the strain FIFO
# The host reads in one clk_host cycle of 4 and then in bursts between pauses, and must lose no word.
# Then it reads in one cycle of 5, and every gate word that is dropped must meet a full FIFO.
GRADE90_DRAIN_DIR := $(GRADE90_CHECKS_DIR)/drain

.PHONY: grade90-drain
grade90-drain: $(GRADE90_DIR)/sources.done $(ECO2_SRAM_MODEL)
	rm -rf $(GRADE90_DRAIN_DIR)
	mkdir -p $(GRADE90_DRAIN_DIR)
	@echo "$@: drain run, log in $(GRADE90_DRAIN_DIR)/run.log"
	$(GRADE90_SIMULATE) $(ECO2_SRAM_MODEL) $(GRADE90_RTL_FILES) $(GRADE90_BENCH_FILES) +test=drain $(GRADE90_PERIOD) \
	  > $(GRADE90_DRAIN_DIR)/run.log 2>&1 || true
	grep '^drain: \|^latency: \|^ERROR' $(GRADE90_DRAIN_DIR)/run.log || true
	$(call grade90_period_check,$(GRADE90_DRAIN_DIR)/run.log,$@)
	grep -qx 'BENCH PASS' $(GRADE90_DRAIN_DIR)/run.log && ! grep -q '^BENCH FAIL' $(GRADE90_DRAIN_DIR)/run.log && \
	  ! grep -q '^ERROR' $(GRADE90_DRAIN_DIR)/run.log || { echo "$@: the drain run failed"; exit 1; }
	@echo "$@: no gate word lost while the host kept up, and every dropped word met a full FIFO"

# Drain run with a FIFO of eight words
# The pauses then overflow it, and every word is dropped with at most eight in it.
GRADE90_DRAIN_BAD_DIR := $(GRADE90_CHECKS_DIR)/drain_bad

.PHONY: grade90-drain-bad
grade90-drain-bad: $(GRADE90_DIR)/sources.done $(ECO2_SRAM_MODEL) tests/grade90/strain_fifo_eight_words.patch
	rm -rf $(GRADE90_DRAIN_BAD_DIR)
	mkdir -p $(GRADE90_DRAIN_BAD_DIR)
	cp -r $(GRADE90_DIR)/rtl $(GRADE90_DIR)/tb $(GRADE90_DRAIN_BAD_DIR)/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(GRADE90_DRAIN_BAD_DIR) < tests/grade90/strain_fifo_eight_words.patch
	@echo "$@: drain run with a FIFO of eight words, log in $(GRADE90_DRAIN_BAD_DIR)/run.log"
	$(GRADE90_SIMULATE) $(ECO2_SRAM_MODEL) \
	  $(patsubst $(GRADE90_DIR)/%,$(GRADE90_DRAIN_BAD_DIR)/%,$(GRADE90_RTL_FILES) $(GRADE90_BENCH_FILES)) \
	  +test=drain $(GRADE90_PERIOD) > $(GRADE90_DRAIN_BAD_DIR)/run.log 2>&1 || true
	$(call grade90_period_check,$(GRADE90_DRAIN_BAD_DIR)/run.log,$@)
	if grep -qx 'BENCH PASS' $(GRADE90_DRAIN_BAD_DIR)/run.log || ! grep -qx 'BENCH FAIL' $(GRADE90_DRAIN_BAD_DIR)/run.log; then \
	  tail -n 40 $(GRADE90_DRAIN_BAD_DIR)/run.log; echo "$@: the bench did not fail a FIFO of eight words"; exit 1; \
	fi
	grep '^drain: \|^ERROR' $(GRADE90_DRAIN_BAD_DIR)/run.log
	grep -q '^ERROR at [0-9.]* ns: trace 1 lost [0-9]* gate words while the host kept up' $(GRADE90_DRAIN_BAD_DIR)/run.log
	grep -q '^ERROR at [0-9.]* ns: trace 2: [0-9]* gate words were dropped with fewer than 14 gate words in the FIFO' \
	  $(GRADE90_DRAIN_BAD_DIR)/run.log
	@echo "$@: the drain run failed the FIFO of eight words in the pauses and when the host fell behind, as it should"

# Reset runs from random start states
# Every seed must pass on the grade's sources at the grade's clock.
GRADE90_RESET_DIR := $(GRADE90_CHECKS_DIR)/reset_seeds

.PHONY: grade90-reset-seeds
grade90-reset-seeds: $(GRADE90_DIR)/sources.done tests/reset_seeds.sh
	DESIGN=$(GRADE90_DESIGN) WATCHED="$(GRADE90_SOURCE_INPUTS)" MISSES=fail SIMULATE="$(RESET_SIMULATE) $(GRADE90_PERIOD)" \
	  RANDOM_START="$(SIM_RANDOM_START)" tests/reset_seeds.sh $(GRADE90_RESET_DIR) $(RESET_SEEDS)
	$(call grade90_period_check,$(foreach seed,$(RESET_SEEDS),$(GRADE90_RESET_DIR)/seed_$(seed).log),$@)
	@echo "$@: seeds $(firstword $(RESET_SEEDS)) to $(lastword $(RESET_SEEDS)) pass at clk_smp $(GRADE90_PERIOD_TEXT) ns"

# Seed script on a copy without the reset of the drop counter
# A random start then leaves drops in the first header that never happened, so seed 1 must fail on it.
GRADE90_RESET_BAD_DIR := $(GRADE90_CHECKS_DIR)/reset_seeds_bad
GRADE90_RESET_BAD_COPY := $(GRADE90_RESET_BAD_DIR)/copy

.PHONY: grade90-reset-seeds-bad
grade90-reset-seeds-bad: $(GRADE90_DIR)/sources.done tests/reset_seeds.sh tests/grade90/dropped_no_reset.patch
	rm -rf $(GRADE90_RESET_BAD_DIR)
	mkdir -p $(GRADE90_RESET_BAD_COPY)
	cp -r $(GRADE90_DIR)/rtl $(GRADE90_DIR)/tb $(GRADE90_RESET_BAD_COPY)/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(GRADE90_RESET_BAD_COPY) < tests/grade90/dropped_no_reset.patch
	sed 's|"$(GRADE90_DIR)/|"$(GRADE90_RESET_BAD_COPY)/|' $(GRADE90_DESIGN) > $(GRADE90_RESET_BAD_DIR)/design.json
	test $$(grep -c '"$(GRADE90_RESET_BAD_COPY)/' $(GRADE90_RESET_BAD_DIR)/design.json) -eq \
	  $$(grep -c '"$(GRADE90_DIR)/' $(GRADE90_DESIGN))
	if DESIGN=$(GRADE90_RESET_BAD_DIR)/design.json WATCHED="$(GRADE90_SOURCE_INPUTS) tests/grade90/dropped_no_reset.patch" \
	  MISSES=fail SIMULATE="$(RESET_SIMULATE) $(GRADE90_PERIOD)" RANDOM_START="$(SIM_RANDOM_START)" \
	  tests/reset_seeds.sh $(GRADE90_RESET_BAD_DIR) 1 > $(GRADE90_RESET_BAD_DIR)/script.log 2>&1; then \
	  cat $(GRADE90_RESET_BAD_DIR)/script.log; echo "$@: the seed script passed seed 1 without the drop counter's reset"; exit 1; \
	fi
	cat $(GRADE90_RESET_BAD_DIR)/script.log
	$(call grade90_period_check,$(GRADE90_RESET_BAD_DIR)/seed_1.log,$@)
	grep -qx 'reset_seeds: FAIL: 1 of 1 seeds fail' $(GRADE90_RESET_BAD_DIR)/script.log
	grep -q '^1  *fail  *[0-9]*  *ERROR at [0-9.]* ns: header of trace [0-9.]* (dropped [1-9][0-9]*,' $(GRADE90_RESET_BAD_DIR)/seeds.txt
	@echo "$@: the seed script failed seed 1 on the drops of its first header, as it should"

# Speckle runs over seeds 1 to 20
# A seed that misses fails the target, as for releases 1.1 and 1.2.
GRADE90_SPECKLE_DIR := $(GRADE90_CHECKS_DIR)/speckle_seeds

.PHONY: grade90-speckle-seeds
grade90-speckle-seeds: $(GRADE90_DIR)/sources.done tests/speckle_seeds.sh
	DESIGN=$(GRADE90_DESIGN) MISSES=fail SIMULATE="$(GRADE90_SIMULATE) $(GRADE90_PERIOD)" \
	  tests/speckle_seeds.sh $(GRADE90_SPECKLE_DIR) $(SPECKLE_SEEDS)
	$(call grade90_period_check,$(foreach seed,$(SPECKLE_SEEDS),$(GRADE90_SPECKLE_DIR)/seed_$(seed).log),$@)
	@echo "$@: seeds $(firstword $(SPECKLE_SEEDS)) to $(lastword $(SPECKLE_SEEDS)) meet the speckle allowance at clk_smp $(GRADE90_PERIOD_TEXT) ns"

# Speckle run of release 1.0 at the grade's clock
# Release 1.0 keeps 6 fraction bits in the logarithm, and at seed 5 more than 1 in 20 of its words
# follow the bright speckle, so the script must fail that seed.
GRADE90_SPECKLE_BAD_DIR := $(GRADE90_CHECKS_DIR)/speckle_seeds_bad

.PHONY: grade90-speckle-seeds-bad
grade90-speckle-seeds-bad: design.json $(RTL_FILES) $(BENCH_FILES) tests/speckle_seeds.sh
	rm -rf $(GRADE90_SPECKLE_BAD_DIR)
	mkdir -p $(GRADE90_SPECKLE_BAD_DIR)
	if DESIGN=design.json MISSES=fail SIMULATE="$(GRADE90_SIMULATE) $(GRADE90_PERIOD)" \
	  tests/speckle_seeds.sh $(GRADE90_SPECKLE_BAD_DIR) 5 > $(GRADE90_SPECKLE_BAD_DIR)/script.log 2>&1; then \
	  cat $(GRADE90_SPECKLE_BAD_DIR)/script.log; echo "$@: the speckle script passed seed 5 of release 1.0"; exit 1; \
	fi
	cat $(GRADE90_SPECKLE_BAD_DIR)/script.log
	$(call grade90_period_check,$(GRADE90_SPECKLE_BAD_DIR)/seed_5.log,$@)
	grep -qx 'speckle_seeds: FAIL: 1 of 1 seeds miss' $(GRADE90_SPECKLE_BAD_DIR)/script.log
	grep -q '^5  *[0-9]*  *[0-9]*  *miss, over 1 in 20$$' $(GRADE90_SPECKLE_BAD_DIR)/seeds.txt
	@echo "$@: the speckle script failed seed 5 of release 1.0 over 1 in 20, as it should"

# Four-state reset check on the grade's RTL
# The check's own bench runs clk_smp at 12.5 ns, because the period is fixed in it.
GRADE90_XSTATE_DIR := $(GRADE90_CHECKS_DIR)/xstate

.PHONY: grade90-xstate
grade90-xstate: $(GRADE90_DIR)/sources.done tests/xstate_tb.sv scripts/xstate.sh $(CHECK_SIMULATE_INPUTS)
	DESIGN_FILE=$(GRADE90_DESIGN) $(CHECK_SIMULATE) scripts/xstate.sh . $(GRADE90_XSTATE_DIR)

# Four-state reset check on a copy without the reset of the header register
GRADE90_XSTATE_BAD_DIR := $(GRADE90_CHECKS_DIR)/xstate_bad

.PHONY: grade90-xstate-bad
grade90-xstate-bad: $(GRADE90_DIR)/sources.done tests/xstate_tb.sv scripts/xstate.sh $(CHECK_SIMULATE_INPUTS) \
  tests/grade90/header_no_reset.patch
	rm -rf $(GRADE90_XSTATE_BAD_DIR)
	mkdir -p $(GRADE90_XSTATE_BAD_DIR)/source/$(GRADE90_DIR)
	cp -r $(GRADE90_DIR)/rtl $(GRADE90_XSTATE_BAD_DIR)/source/$(GRADE90_DIR)/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(GRADE90_XSTATE_BAD_DIR)/source/$(GRADE90_DIR) \
	  < tests/grade90/header_no_reset.patch
	if DESIGN_FILE=$(GRADE90_DESIGN) $(CHECK_SIMULATE) scripts/xstate.sh $(GRADE90_XSTATE_BAD_DIR)/source $(GRADE90_XSTATE_BAD_DIR) \
	  > $(GRADE90_XSTATE_BAD_DIR)/run.log 2>&1; then \
	  cat $(GRADE90_XSTATE_BAD_DIR)/run.log; echo "$@: the reset check passed a header register without reset"; exit 1; \
	fi
	grep -E 'unknown control output' $(GRADE90_XSTATE_BAD_DIR)/run.log
	grep -q 'samples with an unknown control output' $(GRADE90_XSTATE_BAD_DIR)/run.log
	@echo "$@: the reset check failed as it should"

# Proofs of the surviving mutants
# Sign-off's mutant check leaves six survivors on the grade. The three of the input stage and the filter
# are in files that the grade's patch does not touch, so their proofs of release 1.0 run again on the
# grade's copy. The three of the estimator are proved by miters of the grade's own, whose invariants
# name its new stages, and the strain product step carries each of them to the host port as in release
# 1.1. The peak signs of the mutant that loads them without group_valid agree only with gates at least
# eight cycles apart, which the estimator's gate spacing assertion checks in every bench run. Each bad
# case changes an output, so its proof must end in a counterexample on an output check.
GRADE90_MUTANT_CASES := $(addprefix tests/mutants/,pre_valid_stuck_high pair_valid_no_reset sum_in_trace_no_reset) \
  $(addprefix tests/grade90/mutants/,grade90_offset_load_every_cycle grade90_peak_load_every_cycle \
  grade90_positive_load_without_group)
GRADE90_MUTANT_BAD_CASES := tests/mutants/bad_case tests/grade90/mutants/grade90_bad_case \
  tests/grade90/mutants/grade90_positive_bad
GRADE90_MUTANT_DIR := $(GRADE90_CHECKS_DIR)/mutants
GRADE90_MUTANT_INPUTS := tests/mutants/prove.sh $(foreach case,$(GRADE90_MUTANT_CASES) $(GRADE90_MUTANT_BAD_CASES),\
  $(addprefix $(case)/,mutant.patch miter.sv proof.sby))

.PHONY: grade90-mutant-proofs
grade90-mutant-proofs: $(GRADE90_DIR)/sources.done $(GRADE90_MUTANT_INPUTS) $(PRODUCT_STEP_INPUTS)
	mkdir -p $(GRADE90_MUTANT_DIR)
	failed=0; \
	for case in $(GRADE90_MUTANT_CASES); do \
	  tests/mutants/prove.sh $$case $(GRADE90_MUTANT_DIR)/$$(basename $$case) $(GRADE90_DIR) || failed=$$((failed + 1)); \
	done; \
	for case in $(GRADE90_MUTANT_BAD_CASES); do \
	  bad_log=$(GRADE90_MUTANT_DIR)/$$(basename $$case).log; \
	  if tests/mutants/prove.sh $$case $(GRADE90_MUTANT_DIR)/$$(basename $$case) $(GRADE90_DIR) > $$bad_log 2>&1; then \
	    cat $$bad_log; echo "grade90-mutant-proofs: the proof passed $$case, which changes an output"; exit 1; \
	  fi; \
	  cat $$bad_log; \
	  grep -q 'failed assertion miter.output_' $$bad_log; \
	  grep -q 'NOT PROVED: counterexample' $$bad_log; \
	  echo "grade90-mutant-proofs: $$(basename $$case) ends in a counterexample, as it should"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "grade90-mutant-proofs: $$failed of $(words $(GRADE90_MUTANT_CASES)) mutants not proved"; exit 1; fi; \
	echo "grade90-mutant-proofs: $(words $(GRADE90_MUTANT_CASES)) of $(words $(GRADE90_MUTANT_CASES)) mutants proved"
	$(call product_step_proof,$(GRADE90_MUTANT_DIR),$(GRADE90_DIR),grade90-mutant-proofs)
