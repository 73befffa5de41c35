# Release 1.3 clock rule checks

ECO3_CHECKS_DIR := $(ECO3_DIR)/checks
ECO3_SIMULATE = $(SIM) $(SIM_OPTIONS) $(SIM_CELLS)
ECO3_NETLIST_SIMULATE = $(ECO3_SIMULATE) $(SIM_NETLIST_START)
ECO3_CLOCK_RULE := tests/eco3/macro_clock_rule.sv

# Clock rule over the bench list and the scan run
# The checkers are bound from a file of their own, as in release 1.2, and the runs add +clock_rule. Every
# run must pass and judge all 16 pins, and some run must shift. The bench list already holds twelve runs,
# the most that sign-off's bench takes, so the scan run of the bench joins these runs here. The
# workload's pulse rates and its reset pulses go to files of their own for the power plan. Arguments:
# folder, simulator command with the design and bench files, target name.
ECO3_CLOCK_EXTRA_RUNS := +test=scan

define eco3_clock_rule_runs
	rm -rf $(1)
	mkdir -p $(1)
	$(ECO3_FIELD) bench plusargs > $(1)/runs.txt
	test -s $(1)/runs.txt
	printf '%s\n' $(ECO3_CLOCK_EXTRA_RUNS) >> $(1)/runs.txt
	failed=0; while read -r run; do \
	  log=$(1)/$$(echo $$run | tr -c 'a-z0-9=\n' _).log; \
	  echo "$(3): $$run, log in $$log"; \
	  start=$$(date +%s); \
	  $(2) $$run +clock_rule > $$log 2>&1 || true; \
	  echo "$(3): $$run took $$(($$(date +%s) - start)) s"; \
	  grep '^clock rule: ' $$log || true; \
	  { grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && ! grep -q '^ERROR' $$log && \
	    grep -q '^clock rule: 16 macro clock pins, [0-9]* selecting cycles' $$log && \
	    grep -q '^clock rule: 16 macro clock pins, [0-9]* reset cycles' $$log; } || \
	    { echo "$(3): $$run failed"; failed=$$((failed + 1)); }; \
	done < $(1)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "$(3): $$failed of $$(wc -l < $(1)/runs.txt) runs failed"; exit 1; fi
	grep -l '^clock rule: 16 macro clock pins, .* reset pulses, [1-9][0-9]* shift cycles' $(1)/*.log > $(1)/shift_runs.txt || \
	  { echo "$(3): no run shifts, so the rule in scan shift went unchecked"; exit 1; }
	grep -H '^clock rule: 16 macro clock pins, .* shift cycles' $$(cat $(1)/shift_runs.txt)
	grep '^pulse_rate ' $(1)/_test=workload.log > $(1)/pulse_rates.txt
	test $$(wc -l < $(1)/pulse_rates.txt) -eq 16
	grep '^pulse_modes ' $(1)/_test=workload.log > $(1)/pulse_modes.txt
	test $$(wc -l < $(1)/pulse_modes.txt) -eq 16
	cat $(1)/pulse_rates.txt $(1)/pulse_modes.txt
endef

# Clock rule on the release 1.3 RTL
ECO3_CLOCK_DIR := $(ECO3_CHECKS_DIR)/clock_rule

.PHONY: eco3-clock-rule
eco3-clock-rule: $(ECO3_DIR)/sources.done $(ECO2_SRAM_MODEL) $(ECO3_CLOCK_RULE)
	$(call eco3_clock_rule_runs,$(ECO3_CLOCK_DIR),$(ECO3_SIMULATE) $(ECO2_SRAM_MODEL) $(ECO3_RTL_FILES) $(ECO3_BENCH_FILES) $(ECO3_CLOCK_RULE),$@)
	@echo "$@: every run passed the clock rule at 16 macro clock pins, in reset and in scan shift too"

# Clock rule on RTL with one gate changed
# The patch goes on a copy of the release 1.3 sources, and the run must fail on that pin alone with
# the given message. Arguments: case, plusargs, pin, message, target name.
define eco3_clock_rule_bad
	rm -rf $(ECO3_CHECKS_DIR)/$(1)
	mkdir -p $(ECO3_CHECKS_DIR)/$(1)
	cp -r $(ECO3_DIR)/rtl $(ECO3_DIR)/tb $(ECO3_CHECKS_DIR)/$(1)/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO3_CHECKS_DIR)/$(1) < tests/eco3/$(1).patch
	@echo "$(5): run $(2) on $(1), log in $(ECO3_CHECKS_DIR)/$(1)/run.log"
	$(ECO3_SIMULATE) $(ECO2_SRAM_MODEL) $(patsubst $(ECO3_DIR)/%,$(ECO3_CHECKS_DIR)/$(1)/%,$(ECO3_RTL_FILES) $(ECO3_BENCH_FILES)) \
	  $(ECO3_CLOCK_RULE) $(2) +clock_rule > $(ECO3_CHECKS_DIR)/$(1)/run.log 2>&1 || true
	if grep -qx 'BENCH PASS' $(ECO3_CHECKS_DIR)/$(1)/run.log || ! grep -qx 'BENCH FAIL' $(ECO3_CHECKS_DIR)/$(1)/run.log; then \
	  tail -n 40 $(ECO3_CHECKS_DIR)/$(1)/run.log; echo "$(5): the bench did not fail $(1)"; exit 1; \
	fi
	grep '^ERROR.*clock rule\|^clock rule: .* failed' $(ECO3_CHECKS_DIR)/$(1)/run.log
	grep -q '^ERROR at [0-9.]* ns: clock rule: $(3) $(4)' $(ECO3_CHECKS_DIR)/$(1)/run.log
	test "$$(grep '^clock rule: .* failed in' $(ECO3_CHECKS_DIR)/$(1)/run.log | cut -d ' ' -f 3 | sort -u)" = "$(3)"
endef

# Check that a failed run has no error beyond the clock rule at its pin. Arguments: log, pin, target name.
define eco3_clock_rule_alone
	if grep '^ERROR' $(1) | grep -v 'clock rule: $(2) '; then \
	  echo "$(3): the run failed more than the clock rule at $(2)"; exit 1; \
	fi
endef

.PHONY: eco3-clock-rule-bad eco3-gate-held-open eco3-gate-held-shut eco3-no-closing-pulse eco3-no-reset-pulse eco3-no-test-enable
eco3-clock-rule-bad: eco3-gate-held-open eco3-gate-held-shut eco3-no-closing-pulse eco3-no-reset-pulse eco3-no-test-enable

ECO3_BAD_INPUTS := $(ECO3_DIR)/sources.done $(ECO2_SRAM_MODEL) $(ECO3_CLOCK_RULE)

# A gate held open passes every function check, so the clock rule alone must fail it.
eco3-gate-held-open: $(ECO3_BAD_INPUTS) tests/eco3/gate_held_open.patch
	$(call eco3_clock_rule_bad,gate_held_open,+test=workload,u_refstore.u_bank3.u_macro/clk1,rose in a cycle that neither selects its port nor follows one that does,$@)
	$(call eco3_clock_rule_alone,$(ECO3_CHECKS_DIR)/gate_held_open/run.log,u_refstore.u_bank3.u_macro/clk1,$@)
	@echo "$@: the clock rule failed u_refstore.u_bank3.u_macro/clk1 alone, as it should"

# A gate held shut loses the bank's writes, which the word checks also see, and its reset pulses.
eco3-gate-held-shut: $(ECO3_BAD_INPUTS) tests/eco3/gate_held_shut.patch
	$(call eco3_clock_rule_bad,gate_held_shut,+test=workload,u_refstore.u_bank5.u_macro/clk0,did not pulse in a cycle that selects its port,$@)
	grep -q '^ERROR at [0-9.]* ns: clock rule: u_refstore.u_bank5.u_macro/clk0 did not pulse in a cycle in which the core is in reset' \
	  $(ECO3_CHECKS_DIR)/gate_held_shut/run.log
	@echo "$@: the clock rule failed u_refstore.u_bank5.u_macro/clk0 alone, as it should"

# A gate without its select register stops right after a read and leaves the row open. The words
# stay right, so the clock rule alone must fail it.
eco3-no-closing-pulse: $(ECO3_BAD_INPUTS) tests/eco3/no_closing_pulse.patch
	$(call eco3_clock_rule_bad,no_closing_pulse,+test=workload,u_gatestate.u_bank_even.u_macro/clk1,did not pulse in the cycle after one that selects its port,$@)
	$(call eco3_clock_rule_alone,$(ECO3_CHECKS_DIR)/no_closing_pulse/run.log,u_gatestate.u_bank_even.u_macro/clk1,$@)
	@echo "$@: the clock rule failed u_gatestate.u_bank_even.u_macro/clk1 alone, as it should"

# A gate whose enable lacks the reset stays shut in reset and leaves its select register as power-up
# made it. The words stay right, so the clock rule alone must fail it.
eco3-no-reset-pulse: $(ECO3_BAD_INPUTS) tests/eco3/no_reset_pulse.patch
	$(call eco3_clock_rule_bad,no_reset_pulse,+test=workload,u_gatestate.u_bank_odd.u_macro/clk0,did not pulse in a cycle in which the core is in reset,$@)
	$(call eco3_clock_rule_alone,$(ECO3_CHECKS_DIR)/no_reset_pulse/run.log,u_gatestate.u_bank_odd.u_macro/clk0,$@)
	@echo "$@: the clock rule failed u_gatestate.u_bank_odd.u_macro/clk0 alone, as it should"

# A gate whose test enable is tied low stays shut in scan shift, which the scan run must show. The
# words after the resets stay right, so the clock rule alone must fail it.
eco3-no-test-enable: $(ECO3_BAD_INPUTS) tests/eco3/no_test_enable.patch
	$(call eco3_clock_rule_bad,no_test_enable,+test=scan,u_refstore.u_bank1.u_macro/clk1,did not pulse in a scan shift cycle,$@)
	$(call eco3_clock_rule_alone,$(ECO3_CHECKS_DIR)/no_test_enable/run.log,u_refstore.u_bank1.u_macro/clk1,$@)
	@echo "$@: the clock rule failed u_refstore.u_bank1.u_macro/clk1 alone, as it should"

# Clock rule on the routed 1.3 netlist
# Every run of the bench list goes on the netlist with the checker, with every cell flop and latch
# started at 1 as for release 1.2. Release 1.3 passes from X too, because the reset pulses clear the
# select registers. The layout is not a prerequisite, so that this target never starts the backend. ECO3_CLOCK_NETLIST=build/eco3/synth/xcor.v runs the synthesized netlist instead, which
# has no scan chains, so its registers keep their function in scan shift.
ECO3_CLOCK_NETLIST := $(ECO3_DIR)/final/$(FLOW_DESIGN).v
ECO3_CLOCK_NETLIST_DIR = $(ECO3_CHECKS_DIR)/clock_rule_netlist_$(notdir $(patsubst %/,%,$(dir $(ECO3_CLOCK_NETLIST))))

.PHONY: eco3-clock-rule-netlist
eco3-clock-rule-netlist: $(ECO3_DIR)/sources.done $(ECO2_SRAM_MODEL) $(ECO3_CLOCK_RULE)
	@test -s $(ECO3_CLOCK_NETLIST) || { echo "$@: no netlist $(ECO3_CLOCK_NETLIST), build the release 1.3 layout first"; exit 1; }
	$(call eco3_clock_rule_runs,$(ECO3_CLOCK_NETLIST_DIR),$(ECO3_NETLIST_SIMULATE) $(ECO2_SRAM_MODEL) $(ECO3_CLOCK_NETLIST) $(ECO3_BENCH_FILES) $(ECO3_CLOCK_RULE),$@)
	@echo "$@: every run passed the clock rule at 16 macro clock pins of $(ECO3_CLOCK_NETLIST), in reset and in scan shift too"

# Clock rule on the netlist with one gate changed
# A copy of the netlist ties one pin of one SRAM clock gate, and the run must fail on its macro pin alone
# with the given message. Arguments: case, gate instance as a pattern, gate pin, constant, plusargs,
# macro pin, message, target name. The sed script stands in double quotes, because the constants hold
# a single quote.
define eco3_clock_rule_netlist_bad
	rm -rf $(ECO3_CLOCK_NETLIST_DIR)_$(1)
	mkdir -p $(ECO3_CLOCK_NETLIST_DIR)_$(1)
	sed "/ \\\\$(2) /,/;/ s/\\.$(3)([^)]*)/.$(3)($(4))/" $(ECO3_CLOCK_NETLIST) > $(ECO3_CLOCK_NETLIST_DIR)_$(1)/xcor.v
	diff $(ECO3_CLOCK_NETLIST) $(ECO3_CLOCK_NETLIST_DIR)_$(1)/xcor.v > $(ECO3_CLOCK_NETLIST_DIR)_$(1)/netlist.diff || true
	cat $(ECO3_CLOCK_NETLIST_DIR)_$(1)/netlist.diff
	test $$(grep -c '^[<>]' $(ECO3_CLOCK_NETLIST_DIR)_$(1)/netlist.diff) -eq 2
	grep -q "^> *\.$(3)($(4))" $(ECO3_CLOCK_NETLIST_DIR)_$(1)/netlist.diff
	@echo "$(8): run $(5) on the netlist with $(1), log in $(ECO3_CLOCK_NETLIST_DIR)_$(1)/run.log"
	$(ECO3_NETLIST_SIMULATE) $(ECO2_SRAM_MODEL) $(ECO3_CLOCK_NETLIST_DIR)_$(1)/xcor.v $(ECO3_BENCH_FILES) $(ECO3_CLOCK_RULE) \
	  $(5) +clock_rule > $(ECO3_CLOCK_NETLIST_DIR)_$(1)/run.log 2>&1 || true
	if grep -qx 'BENCH PASS' $(ECO3_CLOCK_NETLIST_DIR)_$(1)/run.log || ! grep -qx 'BENCH FAIL' $(ECO3_CLOCK_NETLIST_DIR)_$(1)/run.log; then \
	  tail -n 40 $(ECO3_CLOCK_NETLIST_DIR)_$(1)/run.log; echo "$(8): the bench did not fail the netlist with $(1)"; exit 1; \
	fi
	grep '^ERROR.*clock rule\|^clock rule: .* failed' $(ECO3_CLOCK_NETLIST_DIR)_$(1)/run.log
	grep -q '^ERROR at [0-9.]* ns: clock rule: $(6) $(7)' $(ECO3_CLOCK_NETLIST_DIR)_$(1)/run.log
	test "$$(grep '^clock rule: .* failed in' $(ECO3_CLOCK_NETLIST_DIR)_$(1)/run.log | cut -d ' ' -f 3 | sort -u)" = "$(6)"
	$(call eco3_clock_rule_alone,$(ECO3_CLOCK_NETLIST_DIR)_$(1)/run.log,$(6),$(8))
	@echo "$(8): the clock rule failed $(6) alone, as it should"
endef

# The read gate of REF3 held open must pulse in idle cycles, and the read gate of REF1 with its test
# enable tied low must miss the shift cycles of the scan run.
.PHONY: eco3-clock-rule-netlist-bad
eco3-clock-rule-netlist-bad: $(ECO3_DIR)/sources.done $(ECO2_SRAM_MODEL) $(ECO3_CLOCK_RULE)
	@test -s $(ECO3_CLOCK_NETLIST) || { echo "$@: no netlist $(ECO3_CLOCK_NETLIST), build the release 1.3 layout first"; exit 1; }
	$(call eco3_clock_rule_netlist_bad,gate_held_open,u_refstore\.u_bank3\.u_clk1_gate\.u_cell,GATE,1'b1,+test=workload,u_refstore.u_bank3.u_macro/clk1,rose in a cycle that neither selects its port nor follows one that does,$@)
	$(call eco3_clock_rule_netlist_bad,no_test_enable,u_refstore\.u_bank1\.u_clk1_gate\.u_cell,SCE,1'b0,+test=scan,u_refstore.u_bank1.u_macro/clk1,did not pulse in a scan shift cycle,$@)

# The clock rule on the routed netlist belongs to the checks of the 1.3 layout
eco3-checks: eco3-clock-rule-netlist eco3-clock-rule-netlist-bad
