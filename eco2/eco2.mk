# Release 1.2 sources
# The patches of release 1.2 apply after those of release 1.1, to a copy of their own.

ECO2_DIR := build/eco2
ECO2_RTL_PATCH := eco2/rtl.patch
ECO2_TB_PATCH := eco2/tb.patch
ECO2_DESIGN := eco2/design.json
ECO2_FIELD := python3 -c 'import json, sys; value = json.load(open("$(ECO2_DESIGN)")); [value := value[key] for key in sys.argv[1:]]; print("\n".join(value) if isinstance(value, list) else value)'
ECO2_RTL_FILES := $(shell $(ECO2_FIELD) files)
ECO2_BENCH_FILES := $(shell $(ECO2_FIELD) bench files)
ECO2_SOURCE_INPUTS = $(ECO1_SOURCE_INPUTS) $(ECO2_RTL_PATCH) $(ECO2_TB_PATCH)

.PHONY: eco2-sources eco2-always
eco2-sources: $(ECO2_DIR)/sources.done

$(ECO2_DIR)/sources.sha: eco2-always
	@scripts/stamp.sh $@ $(ECO2_SOURCE_INPUTS)

# Patch copies of release 1.1's sources
$(ECO2_DIR)/sources.done: $(ECO2_DIR)/sources.sha $(ECO1_DIR)/sources.done
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $@
	mkdir -p $(ECO2_DIR)/rtl $(ECO2_DIR)/tb
	cp $(ECO1_RTL_FILES) $(ECO2_DIR)/rtl/
	cp $(ECO1_BENCH_FILES) $(ECO2_DIR)/tb/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO2_DIR) < $(ECO2_RTL_PATCH)
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO2_DIR) < $(ECO2_TB_PATCH)
	for file in $(ECO2_RTL_FILES) $(ECO2_BENCH_FILES); do test -s $$file; done
	touch $@

# Synthesis of the patched RTL
# The same settings as release 1.1's synthesis. The patch adds only the SRAM clock gates, which the
# layout stage takes from this netlist.
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/xcor.v

.PHONY: eco2-synth
eco2-synth: $(ECO2_NETLIST)

$(ECO2_SYNTH_DIR)/inputs.sha: eco2-always $(ECO2_DIR)/sources.done $(SRAM_FLOW_LIB)
	@scripts/stamp.sh $@ $(ECO2_RTL_FILES) constraints/xcor_func.sdc /opt/signoff/sdc.tcl $(SRAM_FLOW_LIB) tools/synth.tcl \
	  eco2/eco2.mk

$(ECO2_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sha
	SYNTH_LATE_DERATE=$(ECO1_LATE_DERATE) $(SYNTH) tools/synth.tcl $(ECO2_SYNTH_DIR) $(SRAM_FLOW_LIB) $(ECO2_RTL_FILES) 2>&1 | tee $(ECO2_SYNTH_DIR)/synth.log
	test -s $@

# Gates of the synthesized patch
ECO2_GATES := $(ECO2_SYNTH_DIR)/clock_gates.csv

ECO2_SCHEDULE := $(ECO2_SYNTH_DIR)/skew_schedule.csv

# The schedule of release 1.2 adds the select registers of the read clocks to their pins' groups.
$(ECO2_GATES) $(ECO2_SCHEDULE) &: $(ECO2_NETLIST) scripts/clock_gates.py $(CTS_DIR)/skew_schedule.csv
	python3 scripts/clock_gates.py $(ECO2_NETLIST) --output $(ECO2_GATES).new \
	  --schedule $(CTS_DIR)/skew_schedule.csv --schedule-output $(ECO2_SCHEDULE)
	mv $(ECO2_GATES).new $(ECO2_GATES)

# Clock gates in the released layout
# Each gate takes the place of the last buffer of its macro pin's branch, and the changed nets are
# routed again.
ECO2_INSERT_DIR := $(ECO2_DIR)/insert

$(ECO2_INSERT_DIR)/inputs.sha: eco2-always $(ECO2_GATES) $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def
	@scripts/stamp.sh $@ $(ECO2_GATES) $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).odb $(FUNC_SDC) $(SHIFT_SDC) $(SRAM_ANTENNA_LEF) \
	  flow/settings.tcl flow/timing.tcl flow/clock_gate_insert.tcl

$(ECO2_INSERT_DIR)/$(FLOW_DESIGN).odb: $(ECO2_INSERT_DIR)/inputs.sha
	set -o pipefail; env $(BACKEND_ENV) START_ODB=$(ECO1_FINAL_DIR)/$(FLOW_DESIGN).odb CLOCK_GATES=$(ECO2_GATES) \
	  RESULTS_DIR=$(ECO2_INSERT_DIR) $(PNR) flow/clock_gate_insert.tcl 2>&1 | tee $(ECO2_INSERT_DIR)/insert.log

$(ECO2_INSERT_DIR)/$(FLOW_DESIGN).def: $(ECO2_INSERT_DIR)/$(FLOW_DESIGN).odb

# Clock arrivals of the gated layout
# The open extractor and timer measure the gated branches as the clock check and sign-off do.
ECO2_MEASURE_DIR := $(ECO2_DIR)/measure

$(ECO2_MEASURE_DIR)/inputs.sha: eco2-always $(ECO2_INSERT_DIR)/$(FLOW_DESIGN).odb
	@scripts/stamp.sh $@ $(ECO2_INSERT_DIR)/$(FLOW_DESIGN).def $(ECO2_SCHEDULE) $(FUNC_SDC) $(SHIFT_SDC) \
	  flow/timing.tcl flow/eco_measure.tcl

$(ECO2_MEASURE_DIR)/arrivals.csv: $(ECO2_MEASURE_DIR)/inputs.sha
	set -o pipefail; env $(MEASURE_ENV) ROUTE_DEF=$(ECO2_INSERT_DIR)/$(FLOW_DESIGN).def SCHEDULE=$(ECO2_SCHEDULE) \
	  RESULTS_DIR=$(ECO2_MEASURE_DIR) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/eco_measure.tcl 2>&1 | tee $(ECO2_MEASURE_DIR)/measure.log

# Trim, repair and finish the gated layout
# The gated branches are trimmed to their targets on the measured arrivals, the new logic is
# repaired where it fails, and the changed nets are routed, checked for antennas and filled.
ECO2_FINAL_DIR := $(ECO2_DIR)/final

$(ECO2_FINAL_DIR)/inputs.sha: eco2-always $(ECO2_MEASURE_DIR)/arrivals.csv
	@scripts/stamp.sh $@ $(ECO2_INSERT_DIR)/$(FLOW_DESIGN).odb $(ECO2_INSERT_DIR)/start_cells.txt $(ECO2_MEASURE_DIR)/arrivals.csv \
	  $(ECO2_GATES) $(ECO2_SCHEDULE) $(FUNC_SDC) $(SHIFT_SDC) $(SRAM_ANTENNA_LEF) \
	  flow/settings.tcl flow/timing.tcl flow/clock_gate_eco.tcl

$(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def: $(ECO2_FINAL_DIR)/inputs.sha
	set -o pipefail; env $(BACKEND_ENV) INSERT_ODB=$(ECO2_INSERT_DIR)/$(FLOW_DESIGN).odb \
	  START_CELLS=$(ECO2_INSERT_DIR)/start_cells.txt ECO_SPEF=$(ECO2_MEASURE_DIR)/routed_ss.spef \
	  ARRIVALS=$(ECO2_MEASURE_DIR)/arrivals.csv SCHEDULE=$(ECO2_SCHEDULE) CLOCK_GATES=$(ECO2_GATES) \
	  RESULTS_DIR=$(ECO2_FINAL_DIR) $(PNR) flow/clock_gate_eco.tcl 2>&1 | tee $(ECO2_FINAL_DIR)/eco.log
	cp $(ECO1_FINAL_DIR)/scan_chains.txt $(ECO2_FINAL_DIR)/scan_chains.txt

$(ECO2_FINAL_DIR)/$(FLOW_DESIGN).v $(ECO2_FINAL_DIR)/scan_chains.txt: $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def

# Project checks on the 1.2 layout
# The same scripts as for releases 1.0 and 1.1, with the hold cells of every stage.
.PHONY: eco2-checks eco2-clock-check eco2-check-floorplan eco2-scan-shift eco2-xstate
eco2-checks: eco2-clock-check eco2-check-floorplan eco2-scan-shift eco2-xstate

eco2-clock-check: $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def $(ECO2_SCHEDULE)
	set -o pipefail; env $(CLOCK_CHECK_ENV) SCHEDULE=$(ECO2_SCHEDULE) \
	  CHECK_DEF=$(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def CHECK_SPEF=$(ECO2_FINAL_DIR)/clock_check.spef \
	  HOLD_CELLS="$(CTS_DIR)/hold_cells.txt $(ROUTE_DIR)/hold_cells.txt $(ECO1_FINAL_DIR)/hold_cells.txt $(ECO2_FINAL_DIR)/hold_cells.txt" \
	  $(OPENROAD) -no_init -exit scripts/clock_check.tcl 2>&1 | tee $(ECO2_FINAL_DIR)/clock_check.log

eco2-check-floorplan: $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def
	env $(CHECK_ENV) CHECK_STAGE=place CHECK_DEF=$(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

eco2-scan-shift: tests/scan_shift_tb.sv scripts/scan_shift.sh $(CHECK_SIMULATE_INPUTS) $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def
	$(CHECK_SIMULATE) scripts/scan_shift.sh $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).v $(ECO2_FINAL_DIR)/scan_chains.txt \
	  $(ECO2_DIR)/checks/scan_shift

eco2-xstate: $(ECO2_DIR)/sources.done tests/xstate_tb.sv scripts/xstate.sh $(CHECK_SIMULATE_INPUTS)
	DESIGN_FILE=$(ECO2_DESIGN) $(CHECK_SIMULATE) scripts/xstate.sh . $(ECO2_DIR)/checks/xstate

# GDS and layout picture of the 1.2 layout
ECO2_PICTURE := doc/images/layout_eco2.png

.PHONY: eco2-layout
eco2-layout: $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).gds $(ECO2_PICTURE)

$(ECO2_FINAL_DIR)/$(FLOW_DESIGN).gds $(ECO2_PICTURE) &: $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def $(SRAM_ANTENNA_LEF) \
  scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def \
	  --lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) --lef $(SRAM_ANTENNA_LEF) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --tech $(LAYOUT_TECH) \
	  --picture $(ECO2_PICTURE) --output $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).gds

# Frozen table of the 1.2 layout
# scripts/frozen_gates.py writes it from the 1.1 and the 1.2 layout, and it is committed. The check
# writes it again and fails where the committed table no longer matches the 1.2 layout.
ECO2_FROZEN := signoff/xcor_eco2_frozen.toml
ECO2_FROZEN_ARGS := --gates 'u_*.u_clk0_gate.*' 'u_*.u_clk1_gate.*' 'u_*.select0_q*' 'u_*.select1_q*' --branch 'clock_u_*_u_bank*_clk[01]_*' --sinks 'u_*.u_macro'

.PHONY: eco2-frozen eco2-frozen-check eco2-frozen-check-bad
eco2-frozen: scripts/frozen_gates.py
	python3 scripts/frozen_gates.py $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def $(ECO2_FROZEN) $(ECO2_FROZEN_ARGS)

eco2-frozen-check: scripts/frozen_gates.py $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def
	mkdir -p $(ECO2_DIR)/checks
	python3 scripts/frozen_gates.py $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def \
	  $(ECO2_DIR)/checks/frozen.toml $(ECO2_FROZEN_ARGS)
	diff $(ECO2_FROZEN) $(ECO2_DIR)/checks/frozen.toml
	@echo "eco2-frozen-check: $(ECO2_FROZEN) matches the 1.2 layout"

# A 1.2 layout that lost a trunk buffer must fail the frozen table check
eco2-frozen-check-bad: scripts/frozen_gates.py $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def
	mkdir -p $(ECO2_DIR)/checks
	grep -q '^    - clock_trunk_0 ' $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def
	sed '/^    - clock_trunk_0 /d' $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def > $(ECO2_DIR)/checks/trunk_removed.def
	if python3 scripts/frozen_gates.py $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def $(ECO2_DIR)/checks/trunk_removed.def \
	  $(ECO2_DIR)/checks/frozen_bad.toml $(ECO2_FROZEN_ARGS) > $(ECO2_DIR)/checks/frozen_bad.log 2>&1; then \
	  cat $(ECO2_DIR)/checks/frozen_bad.log; echo "eco2-frozen-check-bad: the check passed a layout without a trunk buffer"; exit 1; \
	fi
	grep -q "FAIL: released cells changed outside the SRAM clock branches: clock_trunk_0" $(ECO2_DIR)/checks/frozen_bad.log
	@echo "eco2-frozen-check-bad: the check failed as it should"

eco2-checks: eco2-frozen-check eco2-frozen-check-bad

# Sign-off of the 1.2 layout
ECO2_SIGNOFF_CONFIG := signoff/xcor_eco2.toml

.PHONY: eco2-signoff-function eco2-signoff-full
eco2-signoff-function: $(ECO2_DIR)/sources.done
	$(SIGNOFF) run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/eco2-function

eco2-signoff-full: eco2-layout $(SRAM_ANTENNA_LEF)
	$(SIGNOFF) run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --record

# Hand-off views of the 1.2 layout
.PHONY: eco2-handoff
eco2-handoff: $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).gds
	+$(call handoff_layout,$(ECO2_FINAL_DIR),$(ECO2_DIR)/handoff,$(ECO2_FINAL_DIR)/scan_chains.txt,$(ECO2_SIGNOFF_CONFIG))

# The release hand-off also writes the 1.2 layout's views
ifeq ($(HANDOFF_DIR),build/handoff)
handoff: eco2-handoff
endif

# Enable paths of the gates
# Setup at ss and hold at ff in both modes, on the clock check's extracted wires.
.PHONY: eco2-enable-paths
eco2-enable-paths: $(ECO2_FINAL_DIR)/enable_check.csv

$(ECO2_FINAL_DIR)/enable_check.csv: $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def $(ECO2_GATES) scripts/enable_paths.tcl | eco2-clock-check
	set -o pipefail; env $(CLOCK_CHECK_ENV) CHECK_DEF=$(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def CLOCK_GATES=$(ECO2_GATES) \
	  SPEF_SS=$(ECO2_FINAL_DIR)/clock_check_ss.spef SPEF_FF=$(ECO2_FINAL_DIR)/clock_check_ff.spef OUTPUT=$@.new \
	  $(OPENROAD) -no_init -exit scripts/enable_paths.tcl 2>&1 | tee $(ECO2_FINAL_DIR)/enable_check.log
	mv $@.new $@

eco2-checks: eco2-enable-paths

# Arrivals at every SRAM clock pin of the 1.2 layout
# The clock check holds the scheduled read clocks to their offsets; this measurement also gives
# the write clocks, which are balanced to the mean flop arrival.
.PHONY: eco2-arrivals
eco2-arrivals: $(ECO2_DIR)/final_measure/arrivals.csv

$(ECO2_DIR)/final_measure/arrivals.csv: $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def flow/eco_measure.tcl $(ECO2_SCHEDULE)
	mkdir -p $(@D)
	set -o pipefail; env $(MEASURE_ENV) ROUTE_DEF=$(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def SCHEDULE=$(ECO2_SCHEDULE) \
	  RESULTS_DIR=$(@D) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/eco_measure.tcl 2>&1 | tee $(@D)/measure.log

eco2-checks: eco2-arrivals
