# Revision B1 of the 90 MHz grade: bench and clock rule checks

GRADE90B1_CHECKS_DIR := $(GRADE90B1_DIR)/checks
GRADE90B1_SRAM_MODEL := $(GRADE90B1_CHECKS_DIR)/sram_model.v

# Quiet the kit's SRAM model
$(GRADE90B1_SRAM_MODEL): $(SRAM_MODEL)
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@.new
	grep -q 'parameter VERBOSE = 0 ;' $@.new
	mv $@.new $@

# Clock rule checkers of B1
# B1's rule is a patch on a copy of the checkers of release 1.3, and the bench's part of it is in
# grade90b1/tb.patch.
GRADE90B1_CLOCK_RULE_PATCH := grade90b1/clock_rule.patch
GRADE90B1_CLOCK_RULE := $(GRADE90B1_CHECKS_DIR)/macro_clock_rule.sv

$(GRADE90B1_CLOCK_RULE): $(ECO3_CLOCK_RULE) $(GRADE90B1_CLOCK_RULE_PATCH)
	mkdir -p $(@D)
	rm -f $@ $@.new
	patch --batch --forward --no-backup-if-mismatch -o $$(cd -P $(@D) && pwd)/$(@F).new $(ECO3_CLOCK_RULE) \
	  < $(GRADE90B1_CLOCK_RULE_PATCH)
	grep -q '^// Macro clock rule checkers, revision B1$$' $@.new
	mv $@.new $@

# Runs beyond the bench list
# The bench list holds twelve runs, the most that sign-off's bench takes, so the scan run and the drain
# run of the grade join it here.
GRADE90B1_EXTRA_RUNS := "+test=scan $(GRADE90_PERIOD)" "+test=drain $(GRADE90_PERIOD)"

# Bench list and extra runs with the checkers bound
# Every run must pass at the grade's clock with no ERROR line and print the clock rule's lines. A run
# passes the rule's reset part only when no reset took more than one pulse at a pin and every release
# edge gave a pulse at a high chip select. Arguments: folder, simulator command with the design, bench
# and checker files, target name.
GRADE90B1_CLOCK_PASS = grep -q '^clock rule: 16 macro clock pins, [0-9]* selecting cycles' $$log && \
  grep -q '^clock rule: 16 macro clock pins, [0-9]* reset cycles' $$log && \
  grep -Eq '^clock rule: 16 macro clock pins, [1-9][0-9]* resets with at most [01] pulses in one reset, ([1-9][0-9]*) release edges with \1 pulses at a high chip select$$' $$log

define grade90b1_clock_runs
	rm -rf $(1)
	mkdir -p $(1)
	$(GRADE90B1_FIELD) bench plusargs > $(1)/runs.txt
	test -s $(1)/runs.txt
	printf '%s\n' $(GRADE90B1_EXTRA_RUNS) >> $(1)/runs.txt
	failed=0; while read -r run; do \
	  log=$(1)/$$(echo $$run | tr -c 'a-z0-9=\n' _).log; \
	  echo "$(3): $$run, log in $$log"; \
	  start=$$(date +%s); \
	  $(2) $$run +clock_rule > $$log 2>&1 || true; \
	  echo "$(3): $$run took $$(($$(date +%s) - start)) s"; \
	  grep '^clock rule: \|^resets: .*clk_smp stopped' $$log || true; \
	  { grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && ! grep -q '^ERROR' $$log && \
	    grep -q '^test .*, clk_smp $(GRADE90_PERIOD_TEXT) ns, ' $$log && $(GRADE90B1_CLOCK_PASS); } || \
	    { echo "$(3): $$run failed"; failed=$$((failed + 1)); }; \
	done < $(1)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "$(3): $$failed of $$(wc -l < $(1)/runs.txt) runs failed"; exit 1; fi
	grep -l '^clock rule: 16 macro clock pins, .* reset pulses, [1-9][0-9]* shift cycles' $(1)/*.log > $(1)/shift_runs.txt || \
	  { echo "$(3): no run shifts, so the rule in scan shift went unchecked"; exit 1; }
	grep -H '^clock rule: 16 macro clock pins, .* shift cycles' $$(cat $(1)/shift_runs.txt)
	grep -l '^resets: sample resets with clk_smp stopped done' $(1)/*.log > $(1)/stopped_runs.txt || \
	  { echo "$(3): no run stops clk_smp in a reset"; exit 1; }
	grep '^pulse_rate ' $(1)/_test=workload__period_ns=*.log > $(1)/pulse_rates.txt
	test $$(wc -l < $(1)/pulse_rates.txt) -eq 16
	grep '^pulse_modes ' $(1)/_test=workload__period_ns=*.log > $(1)/pulse_modes.txt
	test $$(wc -l < $(1)/pulse_modes.txt) -eq 16
	cat $(1)/pulse_rates.txt $(1)/pulse_modes.txt
endef

# Clock rule on B1's RTL
GRADE90B1_CLOCK_DIR := $(GRADE90B1_CHECKS_DIR)/clock_rule

.PHONY: grade90b1-clock-rule
grade90b1-clock-rule: $(GRADE90B1_DIR)/sources.done $(GRADE90B1_SRAM_MODEL) $(GRADE90B1_CLOCK_RULE)
	$(call grade90b1_clock_runs,$(GRADE90B1_CLOCK_DIR),$(GRADE90_SIMULATE) $(GRADE90B1_SRAM_MODEL) $(GRADE90B1_RTL_FILES) $(GRADE90B1_BENCH_FILES) $(GRADE90B1_CLOCK_RULE),$@)
	@echo "$@: every run passed B1's clock rule at 16 macro clock pins, in reset, at each release and in scan shift"

# Clock rule on B1's RTL with one gate changed
# The patch goes on a copy of B1's sources, and the run must fail on that pin alone with the given
# message. Arguments: case, plusargs, pin, message, target name.
define grade90b1_clock_rule_bad
	rm -rf $(GRADE90B1_CHECKS_DIR)/$(1)
	mkdir -p $(GRADE90B1_CHECKS_DIR)/$(1)
	cp -r $(GRADE90B1_DIR)/rtl $(GRADE90B1_DIR)/tb $(GRADE90B1_CHECKS_DIR)/$(1)/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(GRADE90B1_CHECKS_DIR)/$(1) < tests/grade90b1/$(1).patch
	@echo "$(5): run $(2) on $(1), log in $(GRADE90B1_CHECKS_DIR)/$(1)/run.log"
	$(GRADE90_SIMULATE) $(GRADE90B1_SRAM_MODEL) \
	  $(patsubst $(GRADE90B1_DIR)/%,$(GRADE90B1_CHECKS_DIR)/$(1)/%,$(GRADE90B1_RTL_FILES) $(GRADE90B1_BENCH_FILES)) \
	  $(GRADE90B1_CLOCK_RULE) $(2) $(GRADE90_PERIOD) +clock_rule > $(GRADE90B1_CHECKS_DIR)/$(1)/run.log 2>&1 || true
	$(call grade90_period_check,$(GRADE90B1_CHECKS_DIR)/$(1)/run.log,$(5))
	if grep -qx 'BENCH PASS' $(GRADE90B1_CHECKS_DIR)/$(1)/run.log || ! grep -qx 'BENCH FAIL' $(GRADE90B1_CHECKS_DIR)/$(1)/run.log; then \
	  tail -n 40 $(GRADE90B1_CHECKS_DIR)/$(1)/run.log; echo "$(5): the bench did not fail $(1)"; exit 1; \
	fi
	grep '^ERROR.*clock rule\|^clock rule: .* failed' $(GRADE90B1_CHECKS_DIR)/$(1)/run.log
	grep -q '^ERROR at [0-9.]* ns: clock rule: $(3) $(4)' $(GRADE90B1_CHECKS_DIR)/$(1)/run.log
	test "$$(grep '^clock rule: .* failed in' $(GRADE90B1_CHECKS_DIR)/$(1)/run.log | cut -d ' ' -f 3 | sort -u)" = "$(3)"
endef

# Check that a failed run has no error beyond the clock rule at its pin. Arguments: log, pin, target name.
define grade90b1_clock_rule_alone
	if grep '^ERROR' $(1) | grep -v 'clock rule: $(2) '; then \
	  echo "$(3): the run failed more than the clock rule at $(2)"; exit 1; \
	fi
endef

GRADE90B1_CLOCK_BAD_CASES := gate_held_open gate_held_shut no_closing_pulse no_release_pulse held_reset_pulses \
  write_at_release no_test_enable
GRADE90B1_CLOCK_BAD_INPUTS := $(GRADE90B1_DIR)/sources.done $(GRADE90B1_SRAM_MODEL) $(GRADE90B1_CLOCK_RULE)

.PHONY: grade90b1-clock-rule-bad $(addprefix grade90b1-,$(subst _,-,$(GRADE90B1_CLOCK_BAD_CASES)))
grade90b1-clock-rule-bad: $(addprefix grade90b1-,$(subst _,-,$(GRADE90B1_CLOCK_BAD_CASES)))

# A gate held open passes every function check, so the clock rule alone must fail it.
grade90b1-gate-held-open: $(GRADE90B1_CLOCK_BAD_INPUTS) tests/grade90b1/gate_held_open.patch
	$(call grade90b1_clock_rule_bad,gate_held_open,+test=workload,u_refstore.u_bank3.u_macro/clk1,rose in a cycle that neither selects its port nor follows one that does,$@)
	grep -q '^ERROR at [0-9.]* ns: clock rule: u_refstore.u_bank3.u_macro/clk1 rose at edge 2 of one reset' \
	  $(GRADE90B1_CHECKS_DIR)/gate_held_open/run.log
	$(call grade90b1_clock_rule_alone,$(GRADE90B1_CHECKS_DIR)/gate_held_open/run.log,u_refstore.u_bank3.u_macro/clk1,$@)
	@echo "$@: the clock rule failed u_refstore.u_bank3.u_macro/clk1 alone, as it should"

# A gate held shut loses the bank's writes, which the word checks also see, and its release pulses.
grade90b1-gate-held-shut: $(GRADE90B1_CLOCK_BAD_INPUTS) tests/grade90b1/gate_held_shut.patch
	$(call grade90b1_clock_rule_bad,gate_held_shut,+test=workload,u_refstore.u_bank5.u_macro/clk0,did not pulse in a cycle that selects its port,$@)
	grep -q '^ERROR at [0-9.]* ns: clock rule: u_refstore.u_bank5.u_macro/clk0 did not pulse at the first edge after the core leaves reset' \
	  $(GRADE90B1_CHECKS_DIR)/gate_held_shut/run.log
	@echo "$@: the clock rule failed u_refstore.u_bank5.u_macro/clk0 alone, as it should"

# A gate without its select register stops right after a read and leaves the row open. The words
# stay right, so the clock rule alone must fail it.
grade90b1-no-closing-pulse: $(GRADE90B1_CLOCK_BAD_INPUTS) tests/grade90b1/no_closing_pulse.patch
	$(call grade90b1_clock_rule_bad,no_closing_pulse,+test=workload,u_gatestate.u_bank_even.u_macro/clk1,did not pulse in the cycle after one that selects its port,$@)
	$(call grade90b1_clock_rule_alone,$(GRADE90B1_CHECKS_DIR)/no_closing_pulse/run.log,u_gatestate.u_bank_even.u_macro/clk1,$@)
	@echo "$@: the clock rule failed u_gatestate.u_bank_even.u_macro/clk1 alone, as it should"

# A gate whose enable lacks the release term stays shut at E0+2. The words stay right, so the clock rule
# alone must fail it.
grade90b1-no-release-pulse: $(GRADE90B1_CLOCK_BAD_INPUTS) tests/grade90b1/no_release_pulse.patch
	$(call grade90b1_clock_rule_bad,no_release_pulse,+test=workload,u_gatestate.u_bank_odd.u_macro/clk0,did not pulse at the first edge after the core leaves reset,$@)
	$(call grade90b1_clock_rule_alone,$(GRADE90B1_CHECKS_DIR)/no_release_pulse/run.log,u_gatestate.u_bank_odd.u_macro/clk0,$@)
	@echo "$@: the clock rule failed u_gatestate.u_bank_odd.u_macro/clk0 alone, as it should"

# A gate that keeps the reset term of releases 1.3 to 1.5 pulses at every edge of a held reset. The
# words stay right, so the clock rule alone must fail it, on the rule and on the count in one reset.
grade90b1-held-reset-pulses: $(GRADE90B1_CLOCK_BAD_INPUTS) tests/grade90b1/held_reset_pulses.patch
	$(call grade90b1_clock_rule_bad,held_reset_pulses,+test=workload,u_refstore.u_bank0.u_macro/clk0,rose in a reset cycle with its select register at 0,$@)
	grep -q '^ERROR at [0-9.]* ns: clock rule: u_refstore.u_bank0.u_macro/clk0 rose at edge 2 of one reset' \
	  $(GRADE90B1_CHECKS_DIR)/held_reset_pulses/run.log
	$(call grade90b1_clock_rule_alone,$(GRADE90B1_CHECKS_DIR)/held_reset_pulses/run.log,u_refstore.u_bank0.u_macro/clk0,$@)
	@echo "$@: the clock rule failed u_refstore.u_bank0.u_macro/clk0 alone, as it should"

# A port that writes at E0+2 meets its chip select low at the release edge. The write goes to a
# reference bank, which no word reads before a refresh, so the clock rule alone must fail it.
grade90b1-write-at-release: $(GRADE90B1_CLOCK_BAD_INPUTS) tests/grade90b1/write_at_release.patch
	$(call grade90b1_clock_rule_bad,write_at_release,+test=workload,u_refstore.u_bank2.u_macro/clk0,did not meet its chip select high at the first edge after the core leaves reset,$@)
	$(call grade90b1_clock_rule_alone,$(GRADE90B1_CHECKS_DIR)/write_at_release/run.log,u_refstore.u_bank2.u_macro/clk0,$@)
	@echo "$@: the clock rule failed u_refstore.u_bank2.u_macro/clk0 alone, as it should"

# A gate whose test enable is tied low stays shut in scan shift, which the scan run must show. The
# words after the resets stay right, so the clock rule alone must fail it.
grade90b1-no-test-enable: $(GRADE90B1_CLOCK_BAD_INPUTS) tests/grade90b1/no_test_enable.patch
	$(call grade90b1_clock_rule_bad,no_test_enable,+test=scan,u_refstore.u_bank1.u_macro/clk1,did not pulse in a scan shift cycle,$@)
	$(call grade90b1_clock_rule_alone,$(GRADE90B1_CHECKS_DIR)/no_test_enable/run.log,u_refstore.u_bank1.u_macro/clk1,$@)
	@echo "$@: the clock rule failed u_refstore.u_bank1.u_macro/clk1 alone, as it should"
