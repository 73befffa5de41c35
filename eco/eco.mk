# Release 1.1 sources

ECO1_DIR := build/eco1
ECO1_RTL_PATCH := eco/rtl.patch
ECO1_TB_PATCH := eco/tb.patch
ECO1_DESIGN := eco/design.json
ECO1_FIELD := python3 -c 'import json, sys; value = json.load(open("$(ECO1_DESIGN)")); [value := value[key] for key in sys.argv[1:]]; print("\n".join(value) if isinstance(value, list) else value)'
ECO1_RTL_FILES := $(shell $(ECO1_FIELD) files)
ECO1_BENCH_FILES := $(shell $(ECO1_FIELD) bench files)
ECO1_SOURCE_INPUTS = $(RTL_FILES) $(BENCH_FILES) $(ECO1_RTL_PATCH) $(ECO1_TB_PATCH)

.PHONY: eco-sources eco-always
eco-sources: $(ECO1_DIR)/sources.done

$(ECO1_DIR)/sources.sha: eco-always
	@scripts/stamp.sh $@ $(ECO1_SOURCE_INPUTS)

# Patch copies of the frozen RTL and bench
# rtl/ and tb/ stay as released, so that make still rebuilds the 1.0 layout from them.
$(ECO1_DIR)/sources.done: $(ECO1_DIR)/sources.sha
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $@
	mkdir -p $(ECO1_DIR)/rtl $(ECO1_DIR)/tb
	cp $(RTL_FILES) $(ECO1_DIR)/rtl/
	cp $(BENCH_FILES) $(ECO1_DIR)/tb/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO1_DIR) < $(ECO1_RTL_PATCH)
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO1_DIR) < $(ECO1_TB_PATCH)
	for file in $(ECO1_RTL_FILES) $(ECO1_BENCH_FILES); do test -s $$file; done
	touch $@

# Synthesis of the patched RTL
# The ECO's cells go into a finished layout, whose wires are longer than a fresh placement's, so its
# synthesis derates late paths by 20% where release 1.0 took 10%.
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_LATE_DERATE := 1.20
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/xcor.v

.PHONY: eco-synth
eco-synth: $(ECO1_NETLIST)

$(ECO1_SYNTH_DIR)/inputs.sha: eco-always $(ECO1_DIR)/sources.done $(SRAM_FLOW_LIB)
	@scripts/stamp.sh $@ $(ECO1_RTL_FILES) constraints/xcor_func.sdc /opt/signoff/sdc.tcl $(SRAM_FLOW_LIB) tools/synth.tcl \
	  eco/eco.mk

$(ECO1_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha
	SYNTH_LATE_DERATE=$(ECO1_LATE_DERATE) $(SYNTH) tools/synth.tcl $(ECO1_SYNTH_DIR) $(SRAM_FLOW_LIB) $(ECO1_RTL_FILES) 2>&1 | tee $(ECO1_SYNTH_DIR)/synth.log
	test -s $@

# Spliced netlist
# The released layout's netlist with the estimator's register cones taken from the new synthesis.
ECO1_UNIT := u_estimator.
ECO1_SPLICE_DIR := $(ECO1_DIR)/splice

$(ECO1_SPLICE_DIR)/xcor.v: $(ECO1_NETLIST) $(FINAL_DIR)/$(FLOW_DESIGN).def scripts/eco_splice.py $(SRAM_ANTENNA_LEF)
	mkdir -p $(@D)
	python3 scripts/eco_splice.py --layout $(FINAL_DIR)/$(FLOW_DESIGN).v --new $(ECO1_NETLIST) --unit $(ECO1_UNIT) \
	  --lef $(FLOW_CELL_LEF) --lef $(SRAM_ANTENNA_LEF) --chains $(PLACE_DIR)/scan_chains.txt \
	  --output $@.new --report $(@D)/splice.txt
	mv $@.new $@

# Functional ECO on the released layout
ECO1_FINAL_DIR := $(ECO1_DIR)/final
ECO1_PICTURE := doc/images/layout_eco1.png

.PHONY: eco eco1-layout
eco1-layout: $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).gds $(ECO1_PICTURE)

$(ECO1_FINAL_DIR)/inputs.sha: eco-always $(ECO1_SPLICE_DIR)/xcor.v $(FINAL_DIR)/$(FLOW_DESIGN).def
	@scripts/stamp.sh $@ $(ECO1_SPLICE_DIR)/xcor.v $(FINAL_DIR)/$(FLOW_DESIGN).odb $(PLACE_DIR)/scan_chains.txt \
	  $(FUNC_SDC) $(SHIFT_SDC) $(SRAM_ANTENNA_LEF) flow/settings.tcl flow/timing.tcl flow/functional_eco.tcl $(ECO_UPDATE_HOOK)

$(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def: $(ECO1_FINAL_DIR)/inputs.sha
	set -o pipefail; env $(BACKEND_ENV) START_ODB=$(FINAL_DIR)/$(FLOW_DESIGN).odb TARGET_NETLIST=$(ECO1_SPLICE_DIR)/xcor.v \
	  START_CHAINS=$(PLACE_DIR)/scan_chains.txt ECO_UNIT=$(ECO1_UNIT) ECO_UPDATE_HOOK=$(ECO_UPDATE_HOOK) \
	  RESULTS_DIR=$(ECO1_FINAL_DIR) $(PNR) flow/functional_eco.tcl 2>&1 | tee $(ECO1_FINAL_DIR)/eco.log

$(ECO1_FINAL_DIR)/$(FLOW_DESIGN).v $(ECO1_FINAL_DIR)/scan_chains.txt: $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def

# GDS and layout picture of the ECO
$(ECO1_FINAL_DIR)/$(FLOW_DESIGN).gds $(ECO1_PICTURE) &: $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def $(SRAM_ANTENNA_LEF) \
  scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def \
	  --lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) --lef $(SRAM_ANTENNA_LEF) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --tech $(LAYOUT_TECH) \
	  --picture $(ECO1_PICTURE) --output $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).gds

# Frozen table of the ECO
# scripts/frozen_except.py writes it from the released and the ECO layout, and it is committed. The
# check writes it again and fails where the committed table no longer matches the ECO layout.
ECO1_FROZEN := signoff/xcor_eco1_frozen.toml
ECO1_CHECKS_DIR := $(ECO1_DIR)/checks
ECO1_FROZEN_ARGS := --unit 'u_estimator.*' --clock 'clock_eco1_*'

.PHONY: eco-frozen eco-frozen-check eco-frozen-check-bad
eco-frozen: scripts/frozen_except.py
	python3 scripts/frozen_except.py $(FINAL_DIR)/$(FLOW_DESIGN).def $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def $(ECO1_FROZEN) $(ECO1_FROZEN_ARGS)

eco-frozen-check: scripts/frozen_except.py $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def
	mkdir -p $(ECO1_CHECKS_DIR)
	python3 scripts/frozen_except.py $(FINAL_DIR)/$(FLOW_DESIGN).def $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def $(ECO1_CHECKS_DIR)/frozen.toml $(ECO1_FROZEN_ARGS)
	diff $(ECO1_FROZEN) $(ECO1_CHECKS_DIR)/frozen.toml
	@echo "eco-frozen-check: $(ECO1_FROZEN) matches the ECO layout"

# An ECO layout that lost one more released cell must fail the frozen table check
eco-frozen-check-bad: scripts/frozen_except.py $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def
	mkdir -p $(ECO1_CHECKS_DIR)
	grep -q '^    - clock_trunk_0 ' $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def
	sed '/^    - clock_trunk_0 /d' $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def > $(ECO1_CHECKS_DIR)/trunk_removed.def
	python3 scripts/frozen_except.py $(FINAL_DIR)/$(FLOW_DESIGN).def $(ECO1_CHECKS_DIR)/trunk_removed.def \
	  $(ECO1_CHECKS_DIR)/frozen_bad.toml $(ECO1_FROZEN_ARGS)
	if diff -q $(ECO1_FROZEN) $(ECO1_CHECKS_DIR)/frozen_bad.toml; then \
	  echo "eco-frozen-check-bad: the check passed a layout without a trunk buffer"; exit 1; \
	fi
	grep -q '"clock_trunk_0"' $(ECO1_CHECKS_DIR)/frozen_bad.toml
	@echo "eco-frozen-check-bad: the check failed as it should"

# Project checks on the ECO layout
# The same scripts as for release 1.0: clock targets, floorplan and scan targets, scan shift
# through every chain and the four-state reset check of the patched RTL.
.PHONY: eco-checks eco-clock-check eco-check-floorplan eco-scan-shift eco-xstate
eco-checks: eco-clock-check eco-check-floorplan eco-scan-shift eco-xstate eco-frozen-check eco-frozen-check-bad

eco-clock-check: $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def $(CTS_DIR)/skew_schedule.csv
	set -o pipefail; env $(CLOCK_CHECK_ENV) SCHEDULE=$(CTS_DIR)/skew_schedule.csv \
	  CHECK_DEF=$(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def CHECK_SPEF=$(ECO1_FINAL_DIR)/clock_check.spef \
	  HOLD_CELLS="$(CTS_DIR)/hold_cells.txt $(ROUTE_DIR)/hold_cells.txt $(ECO1_FINAL_DIR)/hold_cells.txt" \
	  $(OPENROAD) -no_init -exit scripts/clock_check.tcl 2>&1 | tee $(ECO1_FINAL_DIR)/clock_check.log

eco-check-floorplan: $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def
	env $(CHECK_ENV) CHECK_STAGE=place CHECK_DEF=$(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

eco-scan-shift: tests/scan_shift_tb.sv scripts/scan_shift.sh $(CHECK_SIMULATE_INPUTS)
	$(CHECK_SIMULATE) scripts/scan_shift.sh $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).v $(ECO1_FINAL_DIR)/scan_chains.txt \
	  $(ECO1_CHECKS_DIR)/scan_shift

eco-xstate: $(ECO1_DIR)/sources.done tests/xstate_tb.sv scripts/xstate.sh $(CHECK_SIMULATE_INPUTS)
	$(CHECK_SIMULATE) scripts/xstate.sh $(ECO1_DIR) $(ECO1_CHECKS_DIR)/xstate

# Sign-off of the ECO layout
ECO1_SIGNOFF_CONFIG := signoff/xcor_eco1.toml

.PHONY: eco-signoff-function eco-signoff-full
eco-signoff-function: $(ECO1_DIR)/sources.done
	$(SIGNOFF) run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/eco1-function

eco-signoff-full: eco1-layout $(SRAM_ANTENNA_LEF)
	$(SIGNOFF) run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --record

# Logarithm table and its error bound
# A table of 8 segments must fail the bound that the 32 of the design meet.
.PHONY: eco-logarithm-check eco-logarithm-check-bad
eco-logarithm-check: eco/logarithm_table.py
	python3 eco/logarithm_table.py

eco-logarithm-check-bad: eco/logarithm_table.py
	mkdir -p $(ECO1_CHECKS_DIR)
	if python3 eco/logarithm_table.py --segment-bits 3 > $(ECO1_CHECKS_DIR)/logarithm_bad.log 2>&1; then \
	  cat $(ECO1_CHECKS_DIR)/logarithm_bad.log; echo "eco-logarithm-check-bad: the check passed 8 segments"; exit 1; \
	fi
	grep -q "FAIL: the swing is not below" $(ECO1_CHECKS_DIR)/logarithm_bad.log
	@echo "eco-logarithm-check-bad: the check failed as it should"

# Hand-off views of the ECO layout
.PHONY: eco-handoff
eco-handoff: $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).gds
	+$(call handoff_layout,$(ECO1_FINAL_DIR),$(ECO1_DIR)/handoff,$(ECO1_FINAL_DIR)/scan_chains.txt,$(ECO1_SIGNOFF_CONFIG))

# Proofs of the surviving estimator mutants
# The two survivors in the estimator are proved again on the patched RTL, in the same form as for
# release 1.0. The three in the input stage and filter sit in files that the patches leave as they
# are, so mutant-proofs covers them. eco1_bad_case inverts the offset's sign, so its proof must end in
# a counterexample on an output check.
ECO1_MUTANT_CASES := eco1_offset_load_every_cycle eco1_peak_load_every_cycle eco1_offset_bit4_cleared
ECO1_MUTANT_DIR ?= $(ECO1_CHECKS_DIR)/mutants
ECO1_MUTANT_INPUTS := tests/mutants/prove.sh $(foreach case,$(ECO1_MUTANT_CASES) eco1_bad_case,\
  $(addprefix tests/mutants/$(case)/,mutant.patch miter.sv proof.sby))

.PHONY: eco-mutant-proofs
eco-mutant-proofs: $(ECO1_DIR)/sources.done $(ECO1_MUTANT_INPUTS) $(PRODUCT_STEP_INPUTS)
	mkdir -p $(ECO1_MUTANT_DIR)
	failed=0; \
	for case in $(ECO1_MUTANT_CASES); do \
	  tests/mutants/prove.sh tests/mutants/$$case $(ECO1_MUTANT_DIR)/$$case $(ECO1_DIR) || failed=$$((failed + 1)); \
	done; \
	bad_log=$(ECO1_MUTANT_DIR)/eco1_bad_case.log; \
	if tests/mutants/prove.sh tests/mutants/eco1_bad_case $(ECO1_MUTANT_DIR)/eco1_bad_case $(ECO1_DIR) > $$bad_log 2>&1; then \
	  cat $$bad_log; echo "eco-mutant-proofs: the proof passed a mutant that changes an output"; exit 1; \
	fi; \
	cat $$bad_log; \
	grep -q 'failed assertion miter.output_' $$bad_log; \
	grep -q 'NOT PROVED: counterexample' $$bad_log; \
	echo "eco-mutant-proofs: eco1_bad_case ends in a counterexample, as it should"; \
	if [ $$failed -ne 0 ]; then echo "eco-mutant-proofs: $$failed of $(words $(ECO1_MUTANT_CASES)) mutants not proved"; exit 1; fi; \
	echo "eco-mutant-proofs: $(words $(ECO1_MUTANT_CASES)) of $(words $(ECO1_MUTANT_CASES)) mutants proved"
	$(call product_step_proof,$(ECO1_MUTANT_DIR),$(ECO1_DIR),eco-mutant-proofs)

# The release hand-off also writes the ECO layout's views
# Only the top call adds them, since eco-handoff calls make handoff again for the ECO's folders.
ifeq ($(HANDOFF_DIR),build/handoff)
handoff: eco-handoff
endif
