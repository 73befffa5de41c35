# Scan shift and reset checks

include tools/sim_checks.mk

CHECKS_DIR := build/checks
CHECK_NETLIST ?= build/final/xcor.v
CHECK_CHAINS ?= build/place/scan_chains.txt
SCAN_BAD_DIR := $(CHECKS_DIR)/scan_shift_bad
XSTATE_BAD_DIR := $(CHECKS_DIR)/xstate_bad

.PHONY: checks scan-shift scan-shift-bad xstate xstate-bad
checks: scan-shift scan-shift-bad xstate xstate-bad

# Scan shift on the final netlist
# The layout is not a prerequisite, so that these targets never start the backend. Run them after finish.
scan-shift: tests/scan_shift_tb.sv scripts/scan_shift.sh $(CHECK_SIMULATE_INPUTS)
	$(CHECK_SIMULATE) scripts/scan_shift.sh $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS_DIR)/scan_shift

# Scan shift on a broken chain
# Two links of chain 3 are swapped, so that chain alone must fail.
scan-shift-bad: tests/cases/scan_swap_link.py tests/scan_shift_tb.sv scripts/scan_shift.sh \
  $(CHECK_SIMULATE_INPUTS)
	mkdir -p $(SCAN_BAD_DIR)
	python3 tests/cases/scan_swap_link.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(SCAN_BAD_DIR)/xcor.v
	if $(CHECK_SIMULATE) scripts/scan_shift.sh $(SCAN_BAD_DIR)/xcor.v $(CHECK_CHAINS) $(SCAN_BAD_DIR) \
	  > $(SCAN_BAD_DIR)/run.log 2>&1; then \
	  cat $(SCAN_BAD_DIR)/run.log; echo "scan-shift-bad: the shift check passed a broken chain"; exit 1; \
	fi
	grep -E '^chain [0-9]+ (PASS|FAIL)' $(SCAN_BAD_DIR)/run.log | sort -u
	grep -q '^chain 3 FAIL' $(SCAN_BAD_DIR)/run.log
	test $$(grep -E '^chain [0-9]+ PASS' $(SCAN_BAD_DIR)/run.log | sort -u | wc -l) -eq 7
	@echo "scan-shift-bad: the shift check failed chain 3 as it should"

# Reset check on the RTL
xstate: design.json $(RTL_FILES) tests/xstate_tb.sv scripts/xstate.sh $(CHECK_SIMULATE_INPUTS)
	$(CHECK_SIMULATE) scripts/xstate.sh . $(CHECKS_DIR)/xstate

# Reset check on RTL with one reset removed
xstate-bad: design.json $(RTL_FILES) tests/cases/xstate_reset_removed.py tests/xstate_tb.sv scripts/xstate.sh \
  $(CHECK_SIMULATE_INPUTS)
	rm -rf $(XSTATE_BAD_DIR)
	python3 tests/cases/xstate_reset_removed.py $(XSTATE_BAD_DIR)/source
	if $(CHECK_SIMULATE) scripts/xstate.sh $(XSTATE_BAD_DIR)/source $(XSTATE_BAD_DIR) \
	  > $(XSTATE_BAD_DIR)/run.log 2>&1; then \
	  cat $(XSTATE_BAD_DIR)/run.log; echo "xstate-bad: the reset check passed a flop without reset"; exit 1; \
	fi
	grep -E 'unknown control output' $(XSTATE_BAD_DIR)/run.log
	grep -q 'samples with an unknown control output' $(XSTATE_BAD_DIR)/run.log
	@echo "xstate-bad: the reset check failed as it should"

# Supply feed points
# Sign-off feeds each supply at the ends of its met5 straps, as listed in signoff/power_sources.toml.
# That file is written from the final layout by `make power-sources` and committed; the check
# writes it again and fails where the committed list no longer matches the layout.
POWER_SOURCES := signoff/power_sources.toml
POWER_SOURCES_DIR := $(CHECKS_DIR)/power_sources

.PHONY: power-sources power-sources-check power-sources-check-bad
power-sources: scripts/power_sources.py
	python3 scripts/power_sources.py build/final/xcor.def $(POWER_SOURCES)

power-sources-check: scripts/power_sources.py build/final/xcor.def
	mkdir -p $(POWER_SOURCES_DIR)
	python3 scripts/power_sources.py build/final/xcor.def $(POWER_SOURCES_DIR)/power_sources.toml
	diff $(POWER_SOURCES) $(POWER_SOURCES_DIR)/power_sources.toml
	@echo "power-sources-check: $(POWER_SOURCES) matches the final layout"

# A layout whose straps moved must fail the feed point check
power-sources-check-bad: scripts/power_sources.py tests/cases/straps_shifted.def
	mkdir -p $(POWER_SOURCES_DIR)
	python3 scripts/power_sources.py tests/cases/straps_shifted.def $(POWER_SOURCES_DIR)/shifted.toml
	sed -i 's|tests/cases/straps_shifted.def|build/final/xcor.def|' $(POWER_SOURCES_DIR)/shifted.toml
	if diff -q $(POWER_SOURCES) $(POWER_SOURCES_DIR)/shifted.toml; then \
	  echo "power-sources-check-bad: the check passed straps that moved"; exit 1; \
	fi
	@echo "power-sources-check-bad: the check failed as it should"

# Pin table of the final layout
# The layout is not a prerequisite here either. Run it after finish, and commit doc/pins.csv.
PIN_TABLE_DEF ?= build/final/xcor.def
PIN_TABLE_BAD_DIR := $(CHECKS_DIR)/pin_table_bad

.PHONY: pin-table pin-table-bad
pin-table: scripts/pin_table.py
	python3 scripts/pin_table.py $(PIN_TABLE_DEF) doc/pins.csv

# Pin table of a pin off the edge
# smp_valid sits 5 um inside the west edge, so the table must refuse the layout and write nothing.
pin-table-bad: scripts/pin_table.py tests/cases/pin_off_edge.def
	rm -rf $(PIN_TABLE_BAD_DIR)
	mkdir -p $(PIN_TABLE_BAD_DIR)
	if python3 scripts/pin_table.py tests/cases/pin_off_edge.def $(PIN_TABLE_BAD_DIR)/pins.csv \
	  > $(PIN_TABLE_BAD_DIR)/run.log 2>&1; then \
	  cat $(PIN_TABLE_BAD_DIR)/run.log; echo "pin-table-bad: the table passed a pin off the edge"; exit 1; \
	fi
	cat $(PIN_TABLE_BAD_DIR)/run.log
	grep -q '^pin_table: FAIL smp_valid .* on no side' $(PIN_TABLE_BAD_DIR)/run.log
	test ! -e $(PIN_TABLE_BAD_DIR)/pins.csv
	@echo "pin-table-bad: the table refused the pin off the edge, as it should"

# Speckle run over many seeds
# This runs outside CI. A seed that misses stays in the table, because the spread over seeds is the figure.
# Release 1.0 keeps its misses as listed. Release 1.1 runs on the patched copy, where a miss fails the target,
# and its table is printed even when the 1.0 run breaks.
SPECKLE_SEEDS ?= $(shell seq 1 20)
SPECKLE_DIR ?= $(CHECKS_DIR)/speckle_seeds
SPECKLE_ECO_DESIGN ?= eco/design.json
SPECKLE_ECO_DIR ?= $(CHECKS_DIR)/speckle_seeds_eco1

.PHONY: speckle-seeds
speckle-seeds: design.json $(RTL_FILES) $(BENCH_FILES) tests/speckle_seeds.sh eco-sources
	failed=0; \
	SIMULATE="$(SIM) $(SIM_OPTIONS) $(SIM_CELLS)" tests/speckle_seeds.sh $(SPECKLE_DIR) $(SPECKLE_SEEDS) || failed=1; \
	DESIGN=$(SPECKLE_ECO_DESIGN) MISSES=fail SIMULATE="$(SIM) $(SIM_OPTIONS) $(SIM_CELLS)" \
	  tests/speckle_seeds.sh $(SPECKLE_ECO_DIR) $(SPECKLE_SEEDS) || failed=1; \
	test $$failed -eq 0

# Proofs of the surviving mutants
# Each folder in tests/mutants holds one mutant as a patch on the RTL, a miter against the original
# and its proof job. bad_case changes an output, so its proof must end in a counterexample on an
# output check.
MUTANT_CASES := pre_valid_stuck_high pair_valid_no_reset sum_in_trace_no_reset offset_load_every_cycle \
  peak_load_every_cycle
MUTANT_DIR ?= $(CHECKS_DIR)/mutants
MUTANT_INPUTS := $(RTL_FILES) tests/mutants/prove.sh $(foreach case,$(MUTANT_CASES) bad_case,\
  $(addprefix tests/mutants/$(case)/,mutant.patch miter.sv proof.sby))

# Strain product step of the estimator mutants
# The estimator mutants' proofs end at the strain product of gate control. product_step proves that
# step for all of them: two copies of gate control, whose inputs stand in the relation that those
# proofs hold at the estimator's outputs, give equal outputs, word_data included. Its product
# registers are cut free under a congruence assumption, which whole copies in the same proof tie to
# the product's function. product_step_bad multiplies by the wrong byte of the scale in the second
# module, so its proof must end in a counterexample on a product function check.
# Arguments: work folder, RTL root, target name.
PRODUCT_STEP_INPUTS := $(foreach case,product_step product_step_bad,\
  $(addprefix tests/mutants/$(case)/,mutant.patch miter.sv proof.sby))
define product_step_proof
	tests/mutants/prove.sh tests/mutants/product_step $(1)/product_step $(2)
	if tests/mutants/prove.sh tests/mutants/product_step_bad $(1)/product_step_bad $(2) > $(1)/product_step_bad.log 2>&1; then \
	  cat $(1)/product_step_bad.log; echo "$(3): the product step passed a wrong product"; exit 1; \
	fi; \
	cat $(1)/product_step_bad.log; \
	grep -q 'failed assertion miter.function_' $(1)/product_step_bad.log; \
	grep -q 'NOT PROVED: counterexample' $(1)/product_step_bad.log; \
	echo "$(3): product_step_bad ends in a counterexample, as it should"
	@echo "$(3): the strain product step of the estimator mutants proved"
endef

.PHONY: mutant-proofs
mutant-proofs: $(MUTANT_INPUTS) $(PRODUCT_STEP_INPUTS)
	mkdir -p $(MUTANT_DIR)
	failed=0; \
	for case in $(MUTANT_CASES); do \
	  tests/mutants/prove.sh tests/mutants/$$case $(MUTANT_DIR)/$$case || failed=$$((failed + 1)); \
	done; \
	if tests/mutants/prove.sh tests/mutants/bad_case $(MUTANT_DIR)/bad_case > $(MUTANT_DIR)/bad_case.log 2>&1; then \
	  cat $(MUTANT_DIR)/bad_case.log; echo "mutant-proofs: the proof passed a mutant that changes an output"; exit 1; \
	fi; \
	cat $(MUTANT_DIR)/bad_case.log; \
	grep -q 'failed assertion miter.output_' $(MUTANT_DIR)/bad_case.log; \
	grep -q 'NOT PROVED: counterexample' $(MUTANT_DIR)/bad_case.log; \
	echo "mutant-proofs: bad_case ends in a counterexample, as it should"; \
	if [ $$failed -ne 0 ]; then echo "mutant-proofs: $$failed of $(words $(MUTANT_CASES)) mutants not proved"; exit 1; fi; \
	echo "mutant-proofs: $(words $(MUTANT_CASES)) of $(words $(MUTANT_CASES)) mutants proved"
	$(call product_step_proof,$(MUTANT_DIR),.,mutant-proofs)
