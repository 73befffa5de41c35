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
  grep -Eq '^clock rule: 16 macro clock pins, [1-9][0-9]* resets with at most [01] pulses in one reset and [0-9]* rises to X in reset, ([1-9][0-9]*) release edges with \1 pulses at a high chip select$$' $$log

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

# Clock rule on B1's routed netlist
# Every run of the bench list and the scan and drain runs go on the netlist with the checkers, with every
# cell flop and latch started at 1 as for release 1.3, and the workload runs once more from X. From X a
# select register clocked by an unknown pin stays unknown, so the pin rises to X at every edge of the
# power-up reset, which the checkers count apart, and the release edge must still give a real pulse.
# The layout is not a prerequisite, so that this target never starts the backend.
GRADE90B1_ROUTED_NETLIST ?= $(GRADE90B1_FINAL_DIR)/$(FLOW_DESIGN).v
GRADE90B1_NETLIST_SIMULATE = $(GRADE90_SIMULATE) $(SIM_NETLIST_START)
GRADE90B1_CLOCK_NETLIST_DIR := $(GRADE90B1_CHECKS_DIR)/clock_rule_netlist

.PHONY: grade90b1-clock-rule-netlist
grade90b1-clock-rule-netlist: $(GRADE90B1_DIR)/sources.done $(GRADE90B1_SRAM_MODEL) $(GRADE90B1_CLOCK_RULE)
	@test -s $(GRADE90B1_ROUTED_NETLIST) || { echo "$@: no netlist $(GRADE90B1_ROUTED_NETLIST), build B1's layout first"; exit 1; }
	$(call grade90b1_clock_runs,$(GRADE90B1_CLOCK_NETLIST_DIR),$(GRADE90B1_NETLIST_SIMULATE) $(GRADE90B1_SRAM_MODEL) $(GRADE90B1_ROUTED_NETLIST) $(GRADE90B1_BENCH_FILES) $(GRADE90B1_CLOCK_RULE),$@)
	@echo "$@: workload from X, log in $(GRADE90B1_CLOCK_NETLIST_DIR)/from_x.log"
	$(GRADE90_SIMULATE) $(GRADE90B1_SRAM_MODEL) $(GRADE90B1_ROUTED_NETLIST) $(GRADE90B1_BENCH_FILES) $(GRADE90B1_CLOCK_RULE) \
	  +test=workload $(GRADE90_PERIOD) +clock_rule > $(GRADE90B1_CLOCK_NETLIST_DIR)/from_x.log 2>&1 || true
	grep '^clock rule: ' $(GRADE90B1_CLOCK_NETLIST_DIR)/from_x.log || true
	log=$(GRADE90B1_CLOCK_NETLIST_DIR)/from_x.log; \
	{ grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && ! grep -q '^ERROR' $$log && \
	  grep -q '^test .*, clk_smp $(GRADE90_PERIOD_TEXT) ns, ' $$log && $(GRADE90B1_CLOCK_PASS); } || \
	  { echo "$@: the workload from X failed"; exit 1; }
	@echo "$@: every run passed B1's clock rule at 16 macro clock pins of $(GRADE90B1_ROUTED_NETLIST), from 1 and from X"

# Clock rule on B1's netlist with one gate changed
# A copy of the netlist changes one connection inside one SRAM clock gate, and the run must fail on its
# macro pin alone with the given message. Arguments: case, instance as a pattern, variable that holds
# the sed command, plusargs, macro pin, message, target name. The sed command stands in double quotes,
# because the constants hold a single quote.
GRADE90B1_GATE_OPEN_SED := s/\.GATE([^)]*)/.GATE(1'b1)/
GRADE90B1_TEST_ENABLE_SED := s/\.SCE([^)]*)/.SCE(1'b0)/
GRADE90B1_RELEASE_SED := s/(release_edge[0-9_]*)/(1'b0)/

define grade90b1_clock_rule_netlist_bad
	rm -rf $(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)
	mkdir -p $(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)
	sed "/ \\\\$(2) /,/;/ $($(3))" $(GRADE90B1_ROUTED_NETLIST) > $(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)/xcor.v
	diff $(GRADE90B1_ROUTED_NETLIST) $(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)/xcor.v > $(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)/netlist.diff || true
	cat $(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)/netlist.diff
	test $$(grep -c '^[<>]' $(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)/netlist.diff) -eq 2
	@echo "$(7): run $(4) on the netlist with $(1), log in $(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)/run.log"
	$(GRADE90B1_NETLIST_SIMULATE) $(GRADE90B1_SRAM_MODEL) $(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)/xcor.v $(GRADE90B1_BENCH_FILES) \
	  $(GRADE90B1_CLOCK_RULE) $(4) $(GRADE90_PERIOD) +clock_rule > $(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)/run.log 2>&1 || true
	$(call grade90_period_check,$(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)/run.log,$(7))
	if grep -qx 'BENCH PASS' $(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)/run.log || ! grep -qx 'BENCH FAIL' $(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)/run.log; then \
	  tail -n 40 $(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)/run.log; echo "$(7): the bench did not fail the netlist with $(1)"; exit 1; \
	fi
	grep '^ERROR.*clock rule\|^clock rule: .* failed' $(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)/run.log
	grep -q '^ERROR at [0-9.]* ns: clock rule: $(5) $(6)' $(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)/run.log
	test "$$(grep '^clock rule: .* failed in' $(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)/run.log | cut -d ' ' -f 3 | sort -u)" = "$(5)"
	$(call grade90b1_clock_rule_alone,$(GRADE90B1_CLOCK_NETLIST_DIR)_$(1)/run.log,$(5),$(7))
	@echo "$(7): the clock rule failed $(5) alone, as it should"
endef

# B0's routed netlist under B1's rule
# B0's gates keep the reset term of releases 1.3 to 1.5, so every pin pulses at every edge of a held
# reset and stays shut at E0+2. The workload must fail at all 16 pins on the pulses after the first
# edge of its reset and on the missing release pulse.
GRADE90B1_B0_NETLIST := $(GRADE90B0_FINAL_DIR)/$(FLOW_DESIGN).v
GRADE90B1_B0_DIR := $(GRADE90B1_CHECKS_DIR)/clock_rule_b0

.PHONY: grade90b1-clock-rule-b0-bad
grade90b1-clock-rule-b0-bad: $(GRADE90B1_DIR)/sources.done $(GRADE90B1_SRAM_MODEL) $(GRADE90B1_CLOCK_RULE)
	@test -s $(GRADE90B1_B0_NETLIST) || { echo "$@: no netlist $(GRADE90B1_B0_NETLIST), build B0's layout first"; exit 1; }
	rm -rf $(GRADE90B1_B0_DIR)
	mkdir -p $(GRADE90B1_B0_DIR)
	@echo "$@: workload on $(GRADE90B1_B0_NETLIST), log in $(GRADE90B1_B0_DIR)/run.log"
	$(GRADE90B1_NETLIST_SIMULATE) $(GRADE90B1_SRAM_MODEL) $(GRADE90B1_B0_NETLIST) $(GRADE90B1_BENCH_FILES) $(GRADE90B1_CLOCK_RULE) \
	  +test=workload $(GRADE90_PERIOD) +clock_rule > $(GRADE90B1_B0_DIR)/run.log 2>&1 || true
	$(call grade90_period_check,$(GRADE90B1_B0_DIR)/run.log,$@)
	if grep -qx 'BENCH PASS' $(GRADE90B1_B0_DIR)/run.log || ! grep -qx 'BENCH FAIL' $(GRADE90B1_B0_DIR)/run.log; then \
	  tail -n 40 $(GRADE90B1_B0_DIR)/run.log; echo "$@: the bench did not fail B0's netlist"; exit 1; \
	fi
	grep '^clock rule: ' $(GRADE90B1_B0_DIR)/run.log
	test $$(grep -c '^clock rule: [^ ]* failed in .* [1-9][0-9]* rises after the first edge of a reset' $(GRADE90B1_B0_DIR)/run.log) -eq 16
	test $$(grep -c '^clock rule: [^ ]* failed in [0-9]* cycles: [1-9][0-9]* release edges without a pulse' $(GRADE90B1_B0_DIR)/run.log) -eq 16
	grep -Eq '^clock rule: 16 macro clock pins, 16 resets with at most ([2-9]|[1-9][0-9]+) pulses in one reset and [0-9]+ rises to X in reset, 16 release edges with 0 pulses' \
	  $(GRADE90B1_B0_DIR)/run.log
	@echo "$@: B0's netlist failed B1's rule at all 16 pins in its held reset and at its release, as it should"

# The routed REF3 read gate held open must pulse in idle cycles, the REF1 read gate with its test enable
# tied low must miss the shift cycles of the scan run, and the GS_ODD write gate without the release term
# must stay shut at E0+2.
.PHONY: grade90b1-clock-rule-netlist-bad
grade90b1-clock-rule-netlist-bad: grade90b1-clock-rule-b0-bad $(GRADE90B1_DIR)/sources.done $(GRADE90B1_SRAM_MODEL) $(GRADE90B1_CLOCK_RULE)
	@test -s $(GRADE90B1_ROUTED_NETLIST) || { echo "$@: no netlist $(GRADE90B1_ROUTED_NETLIST), build B1's layout first"; exit 1; }
	$(call grade90b1_clock_rule_netlist_bad,gate_held_open,u_refstore\.u_bank3\.u_clk1_gate\.u_cell,GRADE90B1_GATE_OPEN_SED,+test=workload,u_refstore.u_bank3.u_macro/clk1,rose in a cycle that neither selects its port nor follows one that does,$@)
	$(call grade90b1_clock_rule_netlist_bad,no_test_enable,u_refstore\.u_bank1\.u_clk1_gate\.u_cell,GRADE90B1_TEST_ENABLE_SED,+test=scan,u_refstore.u_bank1.u_macro/clk1,did not pulse in a scan shift cycle,$@)
	$(call grade90b1_clock_rule_netlist_bad,no_release_pulse,u_gatestate\.u_bank_odd\.u_clk0_gate\.[^ ]*,GRADE90B1_RELEASE_SED,+test=workload,u_gatestate.u_bank_odd.u_macro/clk0,did not pulse at the first edge after the core leaves reset,$@)

# Reset runs from random start states
# Every seed must pass on B1's sources at the grade's clock with the checkers bound, so that B1's rule is
# also judged from a random two-state start.
GRADE90B1_RESET_DIR := $(GRADE90B1_CHECKS_DIR)/reset_seeds
GRADE90B1_RESET_SIMULATE = $(RESET_SIMULATE) $(GRADE90_PERIOD) $(GRADE90B1_CLOCK_RULE) +clock_rule
GRADE90B1_RESET_WATCHED = $(GRADE90B1_SOURCE_INPUTS) $(ECO3_CLOCK_RULE) $(GRADE90B1_CLOCK_RULE_PATCH)

.PHONY: grade90b1-reset-seeds
grade90b1-reset-seeds: $(GRADE90B1_DIR)/sources.done $(GRADE90B1_CLOCK_RULE) tests/reset_seeds.sh
	DESIGN=$(GRADE90B1_DESIGN) WATCHED="$(GRADE90B1_RESET_WATCHED)" MISSES=fail SIMULATE="$(GRADE90B1_RESET_SIMULATE)" \
	  RANDOM_START="$(SIM_RANDOM_START)" tests/reset_seeds.sh $(GRADE90B1_RESET_DIR) $(RESET_SEEDS)
	$(call grade90_period_check,$(foreach seed,$(RESET_SEEDS),$(GRADE90B1_RESET_DIR)/seed_$(seed).log),$@)
	for log in $(foreach seed,$(RESET_SEEDS),$(GRADE90B1_RESET_DIR)/seed_$(seed).log); do \
	  $(GRADE90B1_CLOCK_PASS) || { echo "$@: $$log has no passing line of the clock rule"; exit 1; }; \
	done
	grep -h '^clock rule: 16 macro clock pins, .* resets with' $(GRADE90B1_RESET_DIR)/seed_*.log | sort | uniq -c
	@echo "$@: seeds $(firstword $(RESET_SEEDS)) to $(lastword $(RESET_SEEDS)) pass with B1's clock rule at clk_smp $(GRADE90_PERIOD_TEXT) ns"

# Seed script on a copy with one change
# The patch goes on a copy of B1's sources, and seed 1 must fail with the given first error. Arguments:
# patch, first error as a pattern, target name.
GRADE90B1_RESET_BAD_DIR := $(GRADE90B1_CHECKS_DIR)/reset_seeds_bad

define grade90b1_reset_seed_bad
	rm -rf $(GRADE90B1_RESET_BAD_DIR)/$(notdir $(basename $(1)))
	mkdir -p $(GRADE90B1_RESET_BAD_DIR)/$(notdir $(basename $(1)))/copy
	cp -r $(GRADE90B1_DIR)/rtl $(GRADE90B1_DIR)/tb $(GRADE90B1_RESET_BAD_DIR)/$(notdir $(basename $(1)))/copy/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(GRADE90B1_RESET_BAD_DIR)/$(notdir $(basename $(1)))/copy < $(1)
	sed 's|"$(GRADE90B1_DIR)/|"$(GRADE90B1_RESET_BAD_DIR)/$(notdir $(basename $(1)))/copy/|' $(GRADE90B1_DESIGN) \
	  > $(GRADE90B1_RESET_BAD_DIR)/$(notdir $(basename $(1)))/design.json
	test $$(grep -c '"$(GRADE90B1_RESET_BAD_DIR)/$(notdir $(basename $(1)))/copy/' $(GRADE90B1_RESET_BAD_DIR)/$(notdir $(basename $(1)))/design.json) -eq \
	  $$(grep -c '"$(GRADE90B1_DIR)/' $(GRADE90B1_DESIGN))
	@echo "$(3): seed 1 with $(1), logs in $(GRADE90B1_RESET_BAD_DIR)/$(notdir $(basename $(1)))"
	if DESIGN=$(GRADE90B1_RESET_BAD_DIR)/$(notdir $(basename $(1)))/design.json WATCHED="$(GRADE90B1_RESET_WATCHED) $(1)" \
	  MISSES=fail SIMULATE="$(GRADE90B1_RESET_SIMULATE)" RANDOM_START="$(SIM_RANDOM_START)" \
	  tests/reset_seeds.sh $(GRADE90B1_RESET_BAD_DIR)/$(notdir $(basename $(1))) 1 > $(GRADE90B1_RESET_BAD_DIR)/$(notdir $(basename $(1)))/script.log 2>&1; then \
	  cat $(GRADE90B1_RESET_BAD_DIR)/$(notdir $(basename $(1)))/script.log; echo "$(3): the seed script passed seed 1 with $(1)"; exit 1; \
	fi
	cat $(GRADE90B1_RESET_BAD_DIR)/$(notdir $(basename $(1)))/script.log
	$(call grade90_period_check,$(GRADE90B1_RESET_BAD_DIR)/$(notdir $(basename $(1)))/seed_1.log,$(3))
	grep -qx 'reset_seeds: FAIL: 1 of 1 seeds fail' $(GRADE90B1_RESET_BAD_DIR)/$(notdir $(basename $(1)))/script.log
	grep -q '^1  *fail  *[0-9]*  *ERROR at [0-9.]* ns: $(2)' $(GRADE90B1_RESET_BAD_DIR)/$(notdir $(basename $(1)))/seeds.txt
endef

# Without the reset of the drop counter a random start leaves drops in the first header that never
# happened, and without its release term the GS_ODD write gate stays shut at E0+2, so seed 1 must fail on
# each, the second on B1's clock rule.
GRADE90B1_DROPS_ERROR := header of trace [0-9.]* (dropped [1-9][0-9]*,

.PHONY: grade90b1-reset-seeds-bad
grade90b1-reset-seeds-bad: $(GRADE90B1_DIR)/sources.done $(GRADE90B1_CLOCK_RULE) tests/reset_seeds.sh tests/grade90/dropped_no_reset.patch \
  tests/grade90b1/no_release_pulse.patch
	$(call grade90b1_reset_seed_bad,tests/grade90/dropped_no_reset.patch,$(GRADE90B1_DROPS_ERROR),$@)
	@echo "$@: the seed script failed seed 1 on the drops of its first header, as it should"
	$(call grade90b1_reset_seed_bad,tests/grade90b1/no_release_pulse.patch,clock rule: u_gatestate.u_bank_odd.u_macro/clk0 did not pulse at the first edge after the core leaves reset,$@)
	@echo "$@: the seed script failed seed 1 on B1's clock rule without the release pulse, as it should"

# Four-state reset check on B1's RTL
# The check's own bench runs clk_smp at 12.5 ns, because the period is fixed in it.
GRADE90B1_XSTATE_DIR := $(GRADE90B1_CHECKS_DIR)/xstate

.PHONY: grade90b1-xstate
grade90b1-xstate: $(GRADE90B1_DIR)/sources.done tests/xstate_tb.sv scripts/xstate.sh $(CHECK_SIMULATE_INPUTS)
	DESIGN_FILE=$(GRADE90B1_DESIGN) $(CHECK_SIMULATE) scripts/xstate.sh . $(GRADE90B1_XSTATE_DIR)

# Four-state reset check on a copy without the reset of the header register
GRADE90B1_XSTATE_BAD_DIR := $(GRADE90B1_CHECKS_DIR)/xstate_bad

.PHONY: grade90b1-xstate-bad
grade90b1-xstate-bad: $(GRADE90B1_DIR)/sources.done tests/xstate_tb.sv scripts/xstate.sh $(CHECK_SIMULATE_INPUTS) \
  tests/grade90/header_no_reset.patch
	rm -rf $(GRADE90B1_XSTATE_BAD_DIR)
	mkdir -p $(GRADE90B1_XSTATE_BAD_DIR)/source/$(GRADE90B1_DIR)
	cp -r $(GRADE90B1_DIR)/rtl $(GRADE90B1_XSTATE_BAD_DIR)/source/$(GRADE90B1_DIR)/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(GRADE90B1_XSTATE_BAD_DIR)/source/$(GRADE90B1_DIR) \
	  < tests/grade90/header_no_reset.patch
	if DESIGN_FILE=$(GRADE90B1_DESIGN) $(CHECK_SIMULATE) scripts/xstate.sh $(GRADE90B1_XSTATE_BAD_DIR)/source $(GRADE90B1_XSTATE_BAD_DIR) \
	  > $(GRADE90B1_XSTATE_BAD_DIR)/run.log 2>&1; then \
	  cat $(GRADE90B1_XSTATE_BAD_DIR)/run.log; echo "$@: the reset check passed a header register without reset"; exit 1; \
	fi
	grep -E 'unknown control output' $(GRADE90B1_XSTATE_BAD_DIR)/run.log
	grep -q 'samples with an unknown control output' $(GRADE90B1_XSTATE_BAD_DIR)/run.log
	@echo "$@: the reset check failed as it should"

# Four-state reset check on B1's routed netlist
# The check reads its files from a design file, so a copy of B1's names the netlist alone. The netlist
# starts from X, as the RTL does, and the kit's cell models run without timing.
GRADE90B1_XSTATE_NETLIST_DIR := $(GRADE90B1_CHECKS_DIR)/xstate_netlist
GRADE90B1_NETLIST_DESIGN := python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["files"] = [sys.argv[2]]; \
  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(GRADE90B1_DESIGN)

.PHONY: grade90b1-xstate-netlist
grade90b1-xstate-netlist: tests/xstate_tb.sv scripts/xstate.sh $(CHECK_SIMULATE_INPUTS)
	@test -s $(GRADE90B1_ROUTED_NETLIST) || { echo "$@: no netlist $(GRADE90B1_ROUTED_NETLIST), build B1's layout first"; exit 1; }
	rm -rf $(GRADE90B1_XSTATE_NETLIST_DIR)
	mkdir -p $(GRADE90B1_XSTATE_NETLIST_DIR)
	$(GRADE90B1_NETLIST_DESIGN) $(GRADE90B1_ROUTED_NETLIST) $(GRADE90B1_XSTATE_NETLIST_DIR)/design.json
	DESIGN_FILE=$(GRADE90B1_XSTATE_NETLIST_DIR)/design.json $(CHECK_SIMULATE) scripts/xstate.sh . $(GRADE90B1_XSTATE_NETLIST_DIR)

# Four-state reset check on the netlist with the header register's reset pin tied high
GRADE90B1_XSTATE_NETLIST_BAD_DIR := $(GRADE90B1_CHECKS_DIR)/xstate_netlist_bad

.PHONY: grade90b1-xstate-netlist-bad
grade90b1-xstate-netlist-bad: tests/xstate_tb.sv scripts/xstate.sh $(CHECK_SIMULATE_INPUTS)
	@test -s $(GRADE90B1_ROUTED_NETLIST) || { echo "$@: no netlist $(GRADE90B1_ROUTED_NETLIST), build B1's layout first"; exit 1; }
	rm -rf $(GRADE90B1_XSTATE_NETLIST_BAD_DIR)
	mkdir -p $(GRADE90B1_XSTATE_NETLIST_BAD_DIR)
	sed "/ \\\\u_host\.header_valid[^ ]* /,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" $(GRADE90B1_ROUTED_NETLIST) \
	  > $(GRADE90B1_XSTATE_NETLIST_BAD_DIR)/xcor.v
	diff $(GRADE90B1_ROUTED_NETLIST) $(GRADE90B1_XSTATE_NETLIST_BAD_DIR)/xcor.v > $(GRADE90B1_XSTATE_NETLIST_BAD_DIR)/netlist.diff || true
	cat $(GRADE90B1_XSTATE_NETLIST_BAD_DIR)/netlist.diff
	test $$(grep -c '^[<>]' $(GRADE90B1_XSTATE_NETLIST_BAD_DIR)/netlist.diff) -eq 2
	$(GRADE90B1_NETLIST_DESIGN) $(GRADE90B1_XSTATE_NETLIST_BAD_DIR)/xcor.v $(GRADE90B1_XSTATE_NETLIST_BAD_DIR)/design.json
	if DESIGN_FILE=$(GRADE90B1_XSTATE_NETLIST_BAD_DIR)/design.json $(CHECK_SIMULATE) scripts/xstate.sh . $(GRADE90B1_XSTATE_NETLIST_BAD_DIR) \
	  > $(GRADE90B1_XSTATE_NETLIST_BAD_DIR)/run.log 2>&1; then \
	  cat $(GRADE90B1_XSTATE_NETLIST_BAD_DIR)/run.log; echo "$@: the reset check passed a header register without reset"; exit 1; \
	fi
	grep -E 'unknown control output' $(GRADE90B1_XSTATE_NETLIST_BAD_DIR)/run.log
	grep -q 'samples with an unknown control output' $(GRADE90B1_XSTATE_NETLIST_BAD_DIR)/run.log
	@echo "$@: the reset check failed as it should"

# Mutant proofs of the grade carried to B1
# Sign-off's mutants of the grade that survive are proved by grade90-mutant-proofs. B1 changes
# xcor_sram.sv alone, and no proof reads that file or mutates it, so every proof holds for B1 as it
# stands. The check fails where a proof reads or mutates a file in which B1's RTL differs from the grade's.
GRADE90B1_MUTANT_SCOPE := tests/grade90b1/mutant_scope.sh
GRADE90B1_MUTANT_SCOPE_CASES = $(GRADE90_MUTANT_CASES) $(GRADE90_MUTANT_BAD_CASES) tests/mutants/product_step \
  tests/mutants/product_step_bad
GRADE90B1_MUTANT_SCOPE_INPUTS = $(GRADE90_DIR)/sources.done $(GRADE90B1_DIR)/sources.done $(GRADE90B1_MUTANT_SCOPE) \
  $(GRADE90_MUTANT_INPUTS) $(PRODUCT_STEP_INPUTS)

.PHONY: grade90b1-mutant-scope
grade90b1-mutant-scope: $(GRADE90B1_MUTANT_SCOPE_INPUTS)
	$(GRADE90B1_MUTANT_SCOPE) $(GRADE90_DIR)/rtl $(GRADE90B1_DIR)/rtl $(GRADE90B1_MUTANT_SCOPE_CASES)
	@echo "$@: the grade's mutant proofs hold for B1"

# Scope check on a copy whose estimator differs too
# The proofs of the grade's own mutants read the estimator, so the check must fail.
GRADE90B1_MUTANT_SCOPE_BAD_DIR := $(GRADE90B1_CHECKS_DIR)/mutant_scope_bad

.PHONY: grade90b1-mutant-scope-bad
grade90b1-mutant-scope-bad: $(GRADE90B1_MUTANT_SCOPE_INPUTS)
	rm -rf $(GRADE90B1_MUTANT_SCOPE_BAD_DIR)
	mkdir -p $(GRADE90B1_MUTANT_SCOPE_BAD_DIR)
	cp -r $(GRADE90B1_DIR)/rtl $(GRADE90B1_MUTANT_SCOPE_BAD_DIR)/
	sed -i 's/term_positive     <= peak_positive\[1\];/term_positive     <= peak_positive[0];/' \
	  $(GRADE90B1_MUTANT_SCOPE_BAD_DIR)/rtl/xcor_estimator.sv
	! cmp -s $(GRADE90B1_DIR)/rtl/xcor_estimator.sv $(GRADE90B1_MUTANT_SCOPE_BAD_DIR)/rtl/xcor_estimator.sv
	if $(GRADE90B1_MUTANT_SCOPE) $(GRADE90_DIR)/rtl $(GRADE90B1_MUTANT_SCOPE_BAD_DIR)/rtl $(GRADE90B1_MUTANT_SCOPE_CASES) \
	  > $(GRADE90B1_MUTANT_SCOPE_BAD_DIR)/run.log 2>&1; then \
	  cat $(GRADE90B1_MUTANT_SCOPE_BAD_DIR)/run.log; echo "$@: the scope check passed a changed estimator"; exit 1; \
	fi
	cat $(GRADE90B1_MUTANT_SCOPE_BAD_DIR)/run.log
	grep -q '^mutant_scope: FAIL: [a-z0-9_]* uses xcor_estimator.sv, which differs' $(GRADE90B1_MUTANT_SCOPE_BAD_DIR)/run.log
	@echo "$@: the scope check failed on the changed estimator, as it should"

# Sign-off's function checks on B1's copy
# Lock, design and bench, as for B0 in CI.
.PHONY: grade90b1-signoff-ci
grade90b1-signoff-ci: $(GRADE90B1_DIR)/sources.done
	$(SIGNOFF) run $(GRADE90B1_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/grade90b1-ci

# Groups
# grade90b1-ci holds B1's fast checks for CI, and grade90b1-function every check of B1 that needs its
# sources alone, for the release pipeline. grade90b1-netlist-checks runs once B1's layout is built.
.PHONY: grade90b1-ci grade90b1-function grade90b1-netlist-checks
grade90b1-ci: grade90b1-signoff-ci grade90b1-clock-rule grade90b1-clock-rule-bad grade90b1-xstate grade90b1-xstate-bad \
  grade90b1-mutant-scope grade90b1-mutant-scope-bad
grade90b1-function: grade90b1-clock-rule grade90b1-clock-rule-bad grade90b1-reset-seeds grade90b1-reset-seeds-bad \
  grade90b1-xstate grade90b1-xstate-bad grade90b1-mutant-scope grade90b1-mutant-scope-bad
grade90b1-netlist-checks: grade90b1-clock-rule-netlist grade90b1-clock-rule-netlist-bad grade90b1-xstate-netlist \
  grade90b1-xstate-netlist-bad
