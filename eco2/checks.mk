# Release 1.2 bench checks

ECO2_CHECKS_DIR := $(ECO2_DIR)/checks
ECO2_SIMULATE = $(SIM) $(SIM_OPTIONS) $(SIM_CELLS)
ECO2_SRAM_MODEL := $(ECO2_CHECKS_DIR)/sram_model.v

# Quiet the kit's SRAM model
$(ECO2_SRAM_MODEL): $(SRAM_MODEL)
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@.new
	grep -q 'parameter VERBOSE = 0 ;' $@.new
	mv $@.new $@

# Clock rule at every macro clock pin
# Sign-off's bench must not reach inside the design, so the checkers are bound from a file of their
# own, which these runs add to the bench with +clock_rule. Every run of the bench list must pass and
# judge all 16 pins, and the workload run's pulse rates go to pulse_rates.txt for the power plan.
ECO2_CLOCK_RULE := tests/eco2/macro_clock_rule.sv
ECO2_CLOCK_DIR := $(ECO2_CHECKS_DIR)/clock_rule

.PHONY: eco2-clock-rule
eco2-clock-rule: $(ECO2_DIR)/sources.done $(ECO2_SRAM_MODEL) $(ECO2_CLOCK_RULE)
	rm -rf $(ECO2_CLOCK_DIR)
	mkdir -p $(ECO2_CLOCK_DIR)
	$(ECO2_FIELD) bench plusargs > $(ECO2_CLOCK_DIR)/runs.txt
	test -s $(ECO2_CLOCK_DIR)/runs.txt
	failed=0; while read -r run; do \
	  log=$(ECO2_CLOCK_DIR)/$$(echo $$run | tr -c 'a-z0-9=\n' _).log; \
	  echo "eco2-clock-rule: $$run, log in $$log"; \
	  $(ECO2_SIMULATE) $(ECO2_SRAM_MODEL) $(ECO2_RTL_FILES) $(ECO2_BENCH_FILES) $(ECO2_CLOCK_RULE) $$run +clock_rule \
	    > $$log 2>&1 || true; \
	  grep '^clock rule: ' $$log || true; \
	  { grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && ! grep -q '^ERROR' $$log && \
	    grep -q '^clock rule: 16 macro clock pins' $$log; } || \
	    { echo "eco2-clock-rule: $$run failed"; failed=$$((failed + 1)); }; \
	done < $(ECO2_CLOCK_DIR)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "eco2-clock-rule: $$failed of $$(wc -l < $(ECO2_CLOCK_DIR)/runs.txt) runs failed"; exit 1; fi
	grep '^pulse_rate ' $(ECO2_CLOCK_DIR)/_test=workload.log > $(ECO2_CLOCK_DIR)/pulse_rates.txt
	test $$(wc -l < $(ECO2_CLOCK_DIR)/pulse_rates.txt) -eq 16
	cat $(ECO2_CLOCK_DIR)/pulse_rates.txt
	@echo "eco2-clock-rule: every run passed the clock rule at 16 macro clock pins"

# Clock rule on RTL with one gate enable changed
# The patch goes on a copy of the release 1.2 sources, and the workload run must fail on that pin
# alone with the given message. Arguments: case, pin, message, target name.
define eco2_clock_rule_bad
	rm -rf $(ECO2_CHECKS_DIR)/$(1)
	mkdir -p $(ECO2_CHECKS_DIR)/$(1)
	cp -r $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_CHECKS_DIR)/$(1)/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO2_CHECKS_DIR)/$(1) < tests/eco2/$(1).patch
	@echo "$(4): workload run on $(1), log in $(ECO2_CHECKS_DIR)/$(1)/run.log"
	$(ECO2_SIMULATE) $(ECO2_SRAM_MODEL) $(patsubst $(ECO2_DIR)/%,$(ECO2_CHECKS_DIR)/$(1)/%,$(ECO2_RTL_FILES) $(ECO2_BENCH_FILES)) \
	  $(ECO2_CLOCK_RULE) +test=workload +clock_rule > $(ECO2_CHECKS_DIR)/$(1)/run.log 2>&1 || true
	if grep -qx 'BENCH PASS' $(ECO2_CHECKS_DIR)/$(1)/run.log || ! grep -qx 'BENCH FAIL' $(ECO2_CHECKS_DIR)/$(1)/run.log; then \
	  tail -n 40 $(ECO2_CHECKS_DIR)/$(1)/run.log; echo "$(4): the bench did not fail $(1)"; exit 1; \
	fi
	grep '^ERROR.*clock rule\|^clock rule: .* failed' $(ECO2_CHECKS_DIR)/$(1)/run.log
	grep -q '^ERROR at [0-9.]* ns: clock rule: $(2) $(3)' $(ECO2_CHECKS_DIR)/$(1)/run.log
	test "$$(grep '^clock rule: .* failed in' $(ECO2_CHECKS_DIR)/$(1)/run.log | cut -d ' ' -f 3)" = "$(2)"
endef

.PHONY: eco2-clock-rule-bad eco2-gate-held-open eco2-gate-held-shut eco2-no-closing-pulse
eco2-clock-rule-bad: eco2-gate-held-open eco2-gate-held-shut eco2-no-closing-pulse

# A gate held open passes every function check, so the clock rule alone must fail it.
eco2-gate-held-open: $(ECO2_DIR)/sources.done $(ECO2_SRAM_MODEL) $(ECO2_CLOCK_RULE) tests/eco2/gate_held_open.patch
	$(call eco2_clock_rule_bad,gate_held_open,u_refstore.u_bank3.u_macro/clk1,rose in a cycle that neither selects its port nor follows one that does,$@)
	if grep '^ERROR' $(ECO2_CHECKS_DIR)/gate_held_open/run.log | grep -v 'clock rule: '; then \
	  echo "$@: the gate held open failed more than the clock rule"; exit 1; \
	fi
	@echo "$@: the clock rule failed u_refstore.u_bank3.u_macro/clk1 alone, as it should"

# A gate held shut loses the bank's writes, which the word checks also see.
eco2-gate-held-shut: $(ECO2_DIR)/sources.done $(ECO2_SRAM_MODEL) $(ECO2_CLOCK_RULE) tests/eco2/gate_held_shut.patch
	$(call eco2_clock_rule_bad,gate_held_shut,u_refstore.u_bank5.u_macro/clk0,did not pulse in a cycle that selects its port,$@)
	@echo "$@: the clock rule failed u_refstore.u_bank5.u_macro/clk0 alone, as it should"

# A gate without its select register stops right after a read and leaves the row open. The words
# stay right, so the clock rule alone must fail it.
eco2-no-closing-pulse: $(ECO2_DIR)/sources.done $(ECO2_SRAM_MODEL) $(ECO2_CLOCK_RULE) tests/eco2/no_closing_pulse.patch
	$(call eco2_clock_rule_bad,no_closing_pulse,u_gatestate.u_bank_even.u_macro/clk1,did not pulse in the cycle after one that selects its port,$@)
	if grep '^ERROR' $(ECO2_CHECKS_DIR)/no_closing_pulse/run.log | grep -v 'clock rule: '; then \
	  echo "$@: the gate without a closing pulse failed more than the clock rule"; exit 1; \
	fi
	@echo "$@: the clock rule failed u_gatestate.u_bank_even.u_macro/clk1 alone, as it should"

# Clock rule on the routed 1.2 netlist
# Every run of the bench list goes on the routed netlist with the checker. The netlist without supplies has the RTL's ports, so the bench holds scan_en, test_mode and scan_in
# low as in every run. Its cell flops start at 1, because from X the select registers of the gates
# never load. The layout is not a prerequisite, so that this target never starts the backend.
ECO2_ROUTED_NETLIST := $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).v
ECO2_NETLIST_SIMULATE = $(ECO2_SIMULATE) $(SIM_NETLIST_START)
ECO2_CLOCK_NETLIST_DIR := $(ECO2_CHECKS_DIR)/clock_rule_netlist

.PHONY: eco2-clock-rule-netlist
eco2-clock-rule-netlist: $(ECO2_DIR)/sources.done $(ECO2_SRAM_MODEL) $(ECO2_CLOCK_RULE)
	@test -s $(ECO2_ROUTED_NETLIST) || { echo "$@: no routed netlist $(ECO2_ROUTED_NETLIST), run make eco2-layout first"; exit 1; }
	rm -rf $(ECO2_CLOCK_NETLIST_DIR)
	mkdir -p $(ECO2_CLOCK_NETLIST_DIR)
	$(ECO2_FIELD) bench plusargs > $(ECO2_CLOCK_NETLIST_DIR)/runs.txt
	test -s $(ECO2_CLOCK_NETLIST_DIR)/runs.txt
	failed=0; while read -r run; do \
	  log=$(ECO2_CLOCK_NETLIST_DIR)/$$(echo $$run | tr -c 'a-z0-9=\n' _).log; \
	  echo "$@: $$run, log in $$log"; \
	  start=$$(date +%s); \
	  $(ECO2_NETLIST_SIMULATE) $(ECO2_SRAM_MODEL) $(ECO2_ROUTED_NETLIST) $(ECO2_BENCH_FILES) $(ECO2_CLOCK_RULE) $$run +clock_rule \
	    > $$log 2>&1 || true; \
	  echo "$@: $$run took $$(($$(date +%s) - start)) s"; \
	  grep '^clock rule: ' $$log || true; \
	  { grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && ! grep -q '^ERROR' $$log && \
	    grep -q '^clock rule: 16 macro clock pins' $$log; } || \
	    { echo "$@: $$run failed"; failed=$$((failed + 1)); }; \
	done < $(ECO2_CLOCK_NETLIST_DIR)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "$@: $$failed of $$(wc -l < $(ECO2_CLOCK_NETLIST_DIR)/runs.txt) runs failed"; exit 1; fi
	grep '^pulse_rate ' $(ECO2_CLOCK_NETLIST_DIR)/_test=workload.log > $(ECO2_CLOCK_NETLIST_DIR)/pulse_rates.txt
	test $$(wc -l < $(ECO2_CLOCK_NETLIST_DIR)/pulse_rates.txt) -eq 16
	cat $(ECO2_CLOCK_NETLIST_DIR)/pulse_rates.txt
	@echo "$@: every run passed the clock rule at 16 macro clock pins of the routed netlist"

# Clock rule on the netlist with one gate held open
# A copy of the routed netlist ties the enable of the REF3 read clock gate high. The workload run must
# fail with an idle pulse on that pin alone and no other error.
ECO2_CLOCK_NETLIST_BAD_DIR := $(ECO2_CHECKS_DIR)/clock_rule_netlist_bad
ECO2_CLOCK_NETLIST_BAD_PIN := u_refstore.u_bank3.u_macro/clk1

.PHONY: eco2-clock-rule-netlist-bad
eco2-clock-rule-netlist-bad: $(ECO2_DIR)/sources.done $(ECO2_SRAM_MODEL) $(ECO2_CLOCK_RULE)
	@test -s $(ECO2_ROUTED_NETLIST) || { echo "$@: no routed netlist $(ECO2_ROUTED_NETLIST), run make eco2-layout first"; exit 1; }
	rm -rf $(ECO2_CLOCK_NETLIST_BAD_DIR)
	mkdir -p $(ECO2_CLOCK_NETLIST_BAD_DIR)
	sed '/ \\u_refstore\.u_bank3\.u_clk1_gate\.u_cell /,/;/ s/\.GATE([^)]*)/.GATE(1'\''b1)/' $(ECO2_ROUTED_NETLIST) \
	  > $(ECO2_CLOCK_NETLIST_BAD_DIR)/xcor.v
	diff $(ECO2_ROUTED_NETLIST) $(ECO2_CLOCK_NETLIST_BAD_DIR)/xcor.v > $(ECO2_CLOCK_NETLIST_BAD_DIR)/netlist.diff || true
	cat $(ECO2_CLOCK_NETLIST_BAD_DIR)/netlist.diff
	test $$(grep -c '^[<>]' $(ECO2_CLOCK_NETLIST_BAD_DIR)/netlist.diff) -eq 2
	grep -q "^> *\.GATE(1'b1)" $(ECO2_CLOCK_NETLIST_BAD_DIR)/netlist.diff
	@echo "$@: workload run on the netlist with the gate held open, log in $(ECO2_CLOCK_NETLIST_BAD_DIR)/run.log"
	$(ECO2_NETLIST_SIMULATE) $(ECO2_SRAM_MODEL) $(ECO2_CLOCK_NETLIST_BAD_DIR)/xcor.v $(ECO2_BENCH_FILES) $(ECO2_CLOCK_RULE) \
	  +test=workload +clock_rule > $(ECO2_CLOCK_NETLIST_BAD_DIR)/run.log 2>&1 || true
	if grep -qx 'BENCH PASS' $(ECO2_CLOCK_NETLIST_BAD_DIR)/run.log || ! grep -qx 'BENCH FAIL' $(ECO2_CLOCK_NETLIST_BAD_DIR)/run.log; then \
	  tail -n 40 $(ECO2_CLOCK_NETLIST_BAD_DIR)/run.log; echo "$@: the bench did not fail the netlist with the gate held open"; exit 1; \
	fi
	grep '^ERROR.*clock rule\|^clock rule: .* failed' $(ECO2_CLOCK_NETLIST_BAD_DIR)/run.log
	grep -q '^ERROR at [0-9.]* ns: clock rule: $(ECO2_CLOCK_NETLIST_BAD_PIN) rose in a cycle that neither selects its port nor follows one that does' \
	  $(ECO2_CLOCK_NETLIST_BAD_DIR)/run.log
	test "$$(grep '^clock rule: .* failed in' $(ECO2_CLOCK_NETLIST_BAD_DIR)/run.log | cut -d ' ' -f 3)" = "$(ECO2_CLOCK_NETLIST_BAD_PIN)"
	if grep '^ERROR' $(ECO2_CLOCK_NETLIST_BAD_DIR)/run.log | grep -v 'clock rule: $(ECO2_CLOCK_NETLIST_BAD_PIN) '; then \
	  echo "$@: the gate held open failed more than the clock rule at its pin"; exit 1; \
	fi
	@echo "$@: the clock rule failed $(ECO2_CLOCK_NETLIST_BAD_PIN) alone, as it should"

eco2-checks: eco2-clock-rule-netlist eco2-clock-rule-netlist-bad

# Speckle run over seeds 1 to 20 on release 1.2
# A seed that misses fails the target, as for release 1.1.
ECO2_SPECKLE_DIR := $(ECO2_CHECKS_DIR)/speckle_seeds

.PHONY: eco2-speckle-seeds
eco2-speckle-seeds: $(ECO2_DIR)/sources.done tests/speckle_seeds.sh
	DESIGN=$(ECO2_DESIGN) MISSES=fail SIMULATE="$(ECO2_SIMULATE)" tests/speckle_seeds.sh $(ECO2_SPECKLE_DIR) $(SPECKLE_SEEDS)

# Proofs of the surviving mutants
# Release 1.2 leaves the same six survivors as release 1.1, in files that its patch does not touch,
# so the proofs of both earlier releases run again on the patched copy. Each bad case changes an
# output, so its proof must end in a counterexample on an output check.
ECO2_MUTANT_CASES := pre_valid_stuck_high pair_valid_no_reset sum_in_trace_no_reset $(ECO1_MUTANT_CASES)
ECO2_MUTANT_BAD_CASES := bad_case eco1_bad_case
ECO2_MUTANT_DIR ?= $(ECO2_CHECKS_DIR)/mutants
ECO2_MUTANT_INPUTS := tests/mutants/prove.sh $(foreach case,$(ECO2_MUTANT_CASES) $(ECO2_MUTANT_BAD_CASES),\
  $(addprefix tests/mutants/$(case)/,mutant.patch miter.sv proof.sby))

.PHONY: eco2-mutant-proofs
eco2-mutant-proofs: $(ECO2_DIR)/sources.done $(ECO2_MUTANT_INPUTS) $(PRODUCT_STEP_INPUTS)
	mkdir -p $(ECO2_MUTANT_DIR)
	failed=0; \
	for case in $(ECO2_MUTANT_CASES); do \
	  tests/mutants/prove.sh tests/mutants/$$case $(ECO2_MUTANT_DIR)/$$case $(ECO2_DIR) || failed=$$((failed + 1)); \
	done; \
	for case in $(ECO2_MUTANT_BAD_CASES); do \
	  bad_log=$(ECO2_MUTANT_DIR)/$$case.log; \
	  if tests/mutants/prove.sh tests/mutants/$$case $(ECO2_MUTANT_DIR)/$$case $(ECO2_DIR) > $$bad_log 2>&1; then \
	    cat $$bad_log; echo "eco2-mutant-proofs: the proof passed $$case, which changes an output"; exit 1; \
	  fi; \
	  cat $$bad_log; \
	  grep -q 'failed assertion miter.output_' $$bad_log; \
	  grep -q 'NOT PROVED: counterexample' $$bad_log; \
	  echo "eco2-mutant-proofs: $$case ends in a counterexample, as it should"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco2-mutant-proofs: $$failed of $(words $(ECO2_MUTANT_CASES)) mutants not proved"; exit 1; fi; \
	echo "eco2-mutant-proofs: $(words $(ECO2_MUTANT_CASES)) of $(words $(ECO2_MUTANT_CASES)) mutants proved"
	$(call product_step_proof,$(ECO2_MUTANT_DIR),$(ECO2_DIR),eco2-mutant-proofs)
