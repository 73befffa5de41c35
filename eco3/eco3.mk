# Release 1.3 sources
# The patches of release 1.3 apply after those of release 1.2, to a copy of their own: first the
# assertion fix, which leaves the logic of 1.2 as it is, then the changes of the design. Release 1.7's
# FIFO check patches come last, so that the grade's copies take them too.

ECO3_DIR := build/eco3
ECO3_ASSERTION_PATCH := eco3/assertions.patch
ECO3_RTL_PATCH := eco3/rtl.patch
ECO3_TB_PATCH := $(wildcard eco3/tb.patch)
FIFO_CHECKS_RTL_PATCH := fifo_checks/rtl.patch
FIFO_CHECKS_TB_PATCH := $(wildcard fifo_checks/tb.patch)
ECO3_DESIGN := eco3/design.json
ECO3_FIELD := python3 -c 'import json, sys; value = json.load(open("$(ECO3_DESIGN)")); [value := value[key] for key in sys.argv[1:]]; print("\n".join(value) if isinstance(value, list) else value)'
ECO3_RTL_FILES := $(shell $(ECO3_FIELD) files)
ECO3_BENCH_FILES := $(shell $(ECO3_FIELD) bench files)
ECO3_SOURCE_INPUTS = $(ECO2_SOURCE_INPUTS) $(ECO3_ASSERTION_PATCH) $(ECO3_RTL_PATCH) $(ECO3_TB_PATCH) $(FIFO_CHECKS_RTL_PATCH) \
  $(FIFO_CHECKS_TB_PATCH)

.PHONY: eco3-sources eco3-always
eco3-sources: $(ECO3_DIR)/sources.done

$(ECO3_DIR)/sources.sha: eco3-always
	@scripts/stamp.sh $@ $(ECO3_SOURCE_INPUTS)

# Patch copies of release 1.2's sources
$(ECO3_DIR)/sources.done: $(ECO3_DIR)/sources.sha $(ECO2_DIR)/sources.done
	rm -rf $(ECO3_DIR)/rtl $(ECO3_DIR)/tb $@
	mkdir -p $(ECO3_DIR)/rtl $(ECO3_DIR)/tb
	cp $(ECO2_RTL_FILES) $(ECO3_DIR)/rtl/
	cp $(ECO2_BENCH_FILES) $(ECO3_DIR)/tb/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO3_DIR) < $(ECO3_ASSERTION_PATCH)
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO3_DIR) < $(ECO3_RTL_PATCH)
	$(if $(ECO3_TB_PATCH),patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO3_DIR) < $(ECO3_TB_PATCH))
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO3_DIR) < $(FIFO_CHECKS_RTL_PATCH)
	$(if $(FIFO_CHECKS_TB_PATCH),patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO3_DIR) < $(FIFO_CHECKS_TB_PATCH))
	for file in $(ECO3_RTL_FILES) $(ECO3_BENCH_FILES); do test -s $$file; done
	touch $@

# Synthesis of the patched RTL
# The same settings as release 1.2's synthesis.
ECO3_SYNTH_DIR := $(ECO3_DIR)/synth
ECO3_NETLIST := $(ECO3_SYNTH_DIR)/xcor.v

.PHONY: eco3-synth
eco3-synth: $(ECO3_NETLIST)

$(ECO3_SYNTH_DIR)/inputs.sha: eco3-always $(ECO3_DIR)/sources.done $(SRAM_FLOW_LIB)
	@scripts/stamp.sh $@ $(ECO3_RTL_FILES) constraints/xcor_func.sdc /opt/signoff/sdc.tcl $(SRAM_FLOW_LIB) tools/synth.tcl \
	  eco3/eco3.mk

$(ECO3_NETLIST): $(ECO3_SYNTH_DIR)/inputs.sha
	SYNTH_LATE_DERATE=$(ECO1_LATE_DERATE) $(SYNTH) tools/synth.tcl $(ECO3_SYNTH_DIR) $(SRAM_FLOW_LIB) $(ECO3_RTL_FILES) 2>&1 | tee $(ECO3_SYNTH_DIR)/synth.log
	test -s $@

# Gates of the synthesized patch
ECO3_GATES := $(ECO3_SYNTH_DIR)/clock_gates.csv

$(ECO3_GATES): $(ECO3_NETLIST) scripts/clock_gates.py
	python3 scripts/clock_gates.py $(ECO3_NETLIST) --output $@.new
	mv $@.new $@

# Test enables, reset terms and scan flops in the released layout
# Each gate, its enable OR and its select register take the cells of the patch in place, the select
# registers join the nearest chain links, and the changed nets are routed again.
CAPTURE_SDC ?= constraints/xcor_capture.sdc
ECO3_FINAL_DIR := $(ECO3_DIR)/final

$(ECO3_FINAL_DIR)/inputs.sha: eco3-always $(ECO3_GATES) $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def
	@scripts/stamp.sh $@ $(ECO3_GATES) $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).odb $(ECO2_FINAL_DIR)/eco.spef \
	  $(ECO2_FINAL_DIR)/scan_chains.txt $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(SRAM_ANTENNA_LEF) \
	  flow/settings.tcl flow/timing.tcl flow/scan_gate_eco.tcl

$(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def: $(ECO3_FINAL_DIR)/inputs.sha
	set -o pipefail; env $(BACKEND_ENV) START_ODB=$(ECO2_FINAL_DIR)/$(FLOW_DESIGN).odb \
	  START_SPEF=$(ECO2_FINAL_DIR)/eco.spef START_CHAINS=$(ECO2_FINAL_DIR)/scan_chains.txt \
	  CAPTURE_SDC_FILE=$(CAPTURE_SDC) CLOCK_GATES=$(ECO3_GATES) \
	  RESULTS_DIR=$(ECO3_FINAL_DIR) $(PNR) flow/scan_gate_eco.tcl 2>&1 | tee $(ECO3_FINAL_DIR)/eco.log

$(ECO3_FINAL_DIR)/$(FLOW_DESIGN).v $(ECO3_FINAL_DIR)/scan_chains.txt: $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def

# GDS and layout picture of the 1.3 layout
ECO3_PICTURE := doc/images/layout_eco3.png

.PHONY: eco3-layout
eco3-layout: $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).gds $(ECO3_PICTURE)

$(ECO3_FINAL_DIR)/$(FLOW_DESIGN).gds $(ECO3_PICTURE) &: $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def $(SRAM_ANTENNA_LEF) \
  scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def \
	  --lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) --lef $(SRAM_ANTENNA_LEF) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --tech $(LAYOUT_TECH) \
	  --picture $(ECO3_PICTURE) --output $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).gds

# Project checks on the 1.3 layout
# The same scripts as for release 1.2, with the hold cells of every stage and the capture mode.
.PHONY: eco3-checks eco3-clock-check eco3-check-floorplan eco3-scan-shift eco3-xstate
eco3-checks: eco3-clock-check eco3-check-floorplan eco3-scan-shift eco3-xstate

eco3-clock-check: $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def $(ECO2_SCHEDULE)
	set -o pipefail; env $(CLOCK_CHECK_ENV) SCHEDULE=$(ECO2_SCHEDULE) \
	  CHECK_DEF=$(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def CHECK_SPEF=$(ECO3_FINAL_DIR)/clock_check.spef \
	  HOLD_CELLS="$(CTS_DIR)/hold_cells.txt $(ROUTE_DIR)/hold_cells.txt $(ECO1_FINAL_DIR)/hold_cells.txt $(ECO2_FINAL_DIR)/hold_cells.txt $(ECO3_FINAL_DIR)/hold_cells.txt" \
	  $(OPENROAD) -no_init -exit scripts/clock_check.tcl 2>&1 | tee $(ECO3_FINAL_DIR)/clock_check.log

eco3-check-floorplan: $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def
	env $(CHECK_ENV) CHECK_STAGE=place CHECK_DEF=$(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

eco3-scan-shift: tests/scan_shift_tb.sv scripts/scan_shift.sh $(CHECK_SIMULATE_INPUTS) $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def
	$(CHECK_SIMULATE) scripts/scan_shift.sh $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).v $(ECO3_FINAL_DIR)/scan_chains.txt \
	  $(ECO3_DIR)/checks/scan_shift

eco3-xstate: $(ECO3_DIR)/sources.done tests/xstate_tb.sv scripts/xstate.sh $(CHECK_SIMULATE_INPUTS)
	DESIGN_FILE=$(ECO3_DESIGN) $(CHECK_SIMULATE) scripts/xstate.sh . $(ECO3_DIR)/checks/xstate

# Frozen table of the 1.3 layout
# scripts/frozen_gates.py writes it from the 1.2 and the 1.3 layout, and it is committed. The check
# writes it again and fails where the committed table no longer matches the 1.3 layout.
ECO3_FROZEN := signoff/xcor_eco3_frozen.toml
ECO3_FROZEN_ARGS := --gates 'u_*.u_clk0_gate.*' 'u_*.u_clk1_gate.*' 'u_*.select0_q*' 'u_*.select1_q*' \
  --branch 'clock_u_*_u_bank*_clk[01]_*' --sinks 'u_*.u_macro' --repair 'hold*' 'load_slew*' 'rebuffer*' 'removal_pad*' \
  --release 1.3

.PHONY: eco3-frozen eco3-frozen-check eco3-frozen-check-bad
eco3-frozen: scripts/frozen_gates.py
	python3 scripts/frozen_gates.py $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def $(ECO3_FROZEN) $(ECO3_FROZEN_ARGS)

eco3-frozen-check: scripts/frozen_gates.py $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def
	mkdir -p $(ECO3_DIR)/checks
	python3 scripts/frozen_gates.py $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def \
	  $(ECO3_DIR)/checks/frozen.toml $(ECO3_FROZEN_ARGS)
	diff $(ECO3_FROZEN) $(ECO3_DIR)/checks/frozen.toml
	@echo "eco3-frozen-check: $(ECO3_FROZEN) matches the 1.3 layout"

# A 1.3 layout that lost a trunk buffer must fail the frozen table check
eco3-frozen-check-bad: scripts/frozen_gates.py $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def
	mkdir -p $(ECO3_DIR)/checks
	grep -q '^    - clock_trunk_0 ' $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def
	sed '/^    - clock_trunk_0 /d' $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def > $(ECO3_DIR)/checks/trunk_removed.def
	if python3 scripts/frozen_gates.py $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def $(ECO3_DIR)/checks/trunk_removed.def \
	  $(ECO3_DIR)/checks/frozen_bad.toml $(ECO3_FROZEN_ARGS) > $(ECO3_DIR)/checks/frozen_bad.log 2>&1; then \
	  cat $(ECO3_DIR)/checks/frozen_bad.log; echo "eco3-frozen-check-bad: the check passed a layout without a trunk buffer"; exit 1; \
	fi
	grep -q "FAIL: released cells changed outside the SRAM clock branches: clock_trunk_0" $(ECO3_DIR)/checks/frozen_bad.log
	@echo "eco3-frozen-check-bad: the check failed as it should"

eco3-checks: eco3-frozen-check eco3-frozen-check-bad

# Enable paths of the gates
# Setup at ss and hold at ff in all three modes, on the clock check's extracted wires.
.PHONY: eco3-enable-paths
eco3-enable-paths: $(ECO3_FINAL_DIR)/enable_check.csv

$(ECO3_FINAL_DIR)/enable_check.csv: $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def $(ECO3_GATES) scripts/enable_paths.tcl | eco3-clock-check
	set -o pipefail; env $(CLOCK_CHECK_ENV) CAPTURE_SDC_FILE=$(CAPTURE_SDC) CHECK_DEF=$(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def \
	  CLOCK_GATES=$(ECO3_GATES) SCAN_CHAINS=$(ECO3_FINAL_DIR)/scan_chains.txt \
	  SPEF_SS=$(ECO3_FINAL_DIR)/clock_check_ss.spef SPEF_FF=$(ECO3_FINAL_DIR)/clock_check_ff.spef \
	  OUTPUT=$@.new $(OPENROAD) -no_init -exit scripts/enable_paths.tcl 2>&1 | tee $(ECO3_FINAL_DIR)/enable_check.log
	mv $@.new $@

eco3-checks: eco3-enable-paths

# Arrivals at every SRAM clock pin of the 1.3 layout
.PHONY: eco3-arrivals
eco3-arrivals: $(ECO3_DIR)/final_measure/arrivals.csv

$(ECO3_DIR)/final_measure/arrivals.csv: $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def flow/eco_measure.tcl $(ECO2_SCHEDULE)
	mkdir -p $(@D)
	set -o pipefail; env $(MEASURE_ENV) ROUTE_DEF=$(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def SCHEDULE=$(ECO2_SCHEDULE) \
	  RESULTS_DIR=$(@D) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/eco_measure.tcl 2>&1 | tee $(@D)/measure.log

eco3-checks: eco3-arrivals

# Sign-off of the 1.3 layout
ECO3_SIGNOFF_CONFIG := signoff/xcor_eco3.toml

.PHONY: eco3-signoff-function eco3-signoff-full
eco3-signoff-function: $(ECO3_DIR)/sources.done
	$(SIGNOFF) run $(ECO3_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/eco3-function

eco3-signoff-full: eco3-layout $(SRAM_ANTENNA_LEF)
	$(SIGNOFF) run $(ECO3_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --record

# Hand-off views of the 1.3 layout
# Release 1.3 hands off its three modes.
.PHONY: eco3-handoff
eco3-handoff: $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).gds
	+$(call handoff_layout,$(ECO3_FINAL_DIR),$(ECO3_DIR)/handoff,$(ECO3_FINAL_DIR)/scan_chains.txt,$(ECO3_SIGNOFF_CONFIG),$(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC))

# The release hand-off also writes the 1.3 layout's views
ifeq ($(HANDOFF_DIR),build/handoff)
handoff: eco3-handoff
endif

# Proofs of the surviving mutants
# Release 1.3 changes no module that a mutant of the earlier releases touches, so their proofs
# run again on its copy, with the same bad cases.
ECO3_MUTANT_DIR := $(ECO3_DIR)/checks/mutants

.PHONY: eco3-mutant-proofs
eco3-mutant-proofs: $(ECO3_DIR)/sources.done $(ECO2_MUTANT_INPUTS) $(PRODUCT_STEP_INPUTS)
	mkdir -p $(ECO3_MUTANT_DIR)
	failed=0; \
	for case in $(ECO2_MUTANT_CASES); do \
	  tests/mutants/prove.sh tests/mutants/$$case $(ECO3_MUTANT_DIR)/$$case $(ECO3_DIR) || failed=$$((failed + 1)); \
	done; \
	for case in $(ECO2_MUTANT_BAD_CASES); do \
	  bad_log=$(ECO3_MUTANT_DIR)/$$case.log; \
	  if tests/mutants/prove.sh tests/mutants/$$case $(ECO3_MUTANT_DIR)/$$case $(ECO3_DIR) > $$bad_log 2>&1; then \
	    cat $$bad_log; echo "eco3-mutant-proofs: the proof passed $$case, which changes an output"; exit 1; \
	  fi; \
	  cat $$bad_log; \
	  grep -q 'failed assertion miter.output_' $$bad_log; \
	  grep -q 'NOT PROVED: counterexample' $$bad_log; \
	  echo "eco3-mutant-proofs: $$case ends in a counterexample, as it should"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco3-mutant-proofs: $$failed of $(words $(ECO2_MUTANT_CASES)) mutants not proved"; exit 1; fi; \
	echo "eco3-mutant-proofs: $(words $(ECO2_MUTANT_CASES)) of $(words $(ECO2_MUTANT_CASES)) mutants proved"
	$(call product_step_proof,$(ECO3_MUTANT_DIR),$(ECO3_DIR),eco3-mutant-proofs)
