# 90 MHz grade sources
# The grade's patches apply after those of release 1.3, to a copy of their own.

GRADE90_DIR := build/grade90
GRADE90_RTL_PATCH := $(wildcard grade90/rtl.patch)
GRADE90_TB_PATCH := $(wildcard grade90/tb.patch)
GRADE90_DESIGN := grade90/design.json
GRADE90_FIELD := python3 -c 'import json, sys; value = json.load(open("$(GRADE90_DESIGN)")); [value := value[key] for key in sys.argv[1:]]; print("\n".join(value) if isinstance(value, list) else value)'
GRADE90_RTL_FILES := $(shell $(GRADE90_FIELD) files)
GRADE90_BENCH_FILES := $(shell $(GRADE90_FIELD) bench files)
GRADE90_SOURCE_INPUTS = $(ECO3_SOURCE_INPUTS) $(GRADE90_RTL_PATCH) $(GRADE90_TB_PATCH)

.PHONY: grade90-sources grade90-always
grade90-sources: $(GRADE90_DIR)/sources.done

$(GRADE90_DIR)/sources.sha: grade90-always
	@scripts/stamp.sh $@ $(GRADE90_SOURCE_INPUTS)

# Patch copies of release 1.3's sources
$(GRADE90_DIR)/sources.done: $(GRADE90_DIR)/sources.sha $(ECO3_DIR)/sources.done
	rm -rf $(GRADE90_DIR)/rtl $(GRADE90_DIR)/tb $@
	mkdir -p $(GRADE90_DIR)/rtl $(GRADE90_DIR)/tb
	cp $(ECO3_RTL_FILES) $(GRADE90_DIR)/rtl/
	cp $(ECO3_BENCH_FILES) $(GRADE90_DIR)/tb/
	$(if $(GRADE90_RTL_PATCH),patch --batch --forward --no-backup-if-mismatch -p1 -d $(GRADE90_DIR) < $(GRADE90_RTL_PATCH))
	$(if $(GRADE90_TB_PATCH),patch --batch --forward --no-backup-if-mismatch -p1 -d $(GRADE90_DIR) < $(GRADE90_TB_PATCH))
	for file in $(GRADE90_RTL_FILES) $(GRADE90_BENCH_FILES); do test -s $$file; done
	touch $@

# Constraints of the grade
# Each mode's constraints are those of release 1.3 with the grade's clk_smp period, written by
# scripts/grade_constraints.sh into constraints/grade90/. The check writes them again and fails where a
# committed file differs, so that the period stays their only difference.
GRADE90_MODES := func shift capture
GRADE90_SDC_DIR := constraints/grade90

.PHONY: grade90-constraints-check grade90-constraints-check-bad
grade90-constraints-check:
	mkdir -p $(GRADE90_DIR)/constraints
	for mode in $(GRADE90_MODES); do \
	  scripts/grade_constraints.sh constraints/xcor_$$mode.sdc $(GRADE90_DIR)/constraints/xcor_$$mode.sdc; \
	  cmp $(GRADE90_SDC_DIR)/xcor_$$mode.sdc $(GRADE90_DIR)/constraints/xcor_$$mode.sdc || \
	    { echo "$@: $(GRADE90_SDC_DIR)/xcor_$$mode.sdc differs from what the script writes"; exit 1; }; \
	done
	@echo "$@: the grade's constraints are those of release 1.3 with the grade's period"

# A grade constraint with a changed budget must fail the check
grade90-constraints-check-bad:
	rm -rf $(GRADE90_DIR)/constraints_bad
	mkdir -p $(GRADE90_DIR)/constraints_bad
	cp $(GRADE90_SDC_DIR)/*.sdc $(GRADE90_DIR)/constraints_bad/
	sed -i 's/-max 5.0 /-max 4.0 /' $(GRADE90_DIR)/constraints_bad/xcor_func.sdc
	if $(MAKE) --no-print-directory grade90-constraints-check GRADE90_SDC_DIR=$(GRADE90_DIR)/constraints_bad \
	  > $(GRADE90_DIR)/constraints_bad/run.log 2>&1; then \
	  cat $(GRADE90_DIR)/constraints_bad/run.log; echo "$@: the check passed a changed sample bus budget"; exit 1; \
	fi
	grep 'xcor_func.sdc differs' $(GRADE90_DIR)/constraints_bad/run.log
	@echo "$@: the check failed on the changed budget, as it should"

# Synthesis of the grade
# Synthesis reads the grade's functional constraints, with the late derate of release 1.0's layout.
GRADE90_SYNTH_DIR := $(GRADE90_DIR)/synth
GRADE90_NETLIST := $(GRADE90_SYNTH_DIR)/xcor.v
GRADE90_FUNC_SDC := constraints/grade90/xcor_func.sdc
GRADE90_SHIFT_SDC := constraints/grade90/xcor_shift.sdc
GRADE90_CAPTURE_SDC := constraints/grade90/xcor_capture.sdc

.PHONY: grade90-synth
grade90-synth: $(GRADE90_NETLIST)

$(GRADE90_SYNTH_DIR)/inputs.sha: grade90-always $(GRADE90_DIR)/sources.done $(SRAM_FLOW_LIB)
	@scripts/stamp.sh $@ $(GRADE90_RTL_FILES) $(GRADE90_FUNC_SDC) /opt/signoff/sdc.tcl $(SRAM_FLOW_LIB) tools/synth.tcl

$(GRADE90_NETLIST): $(GRADE90_SYNTH_DIR)/inputs.sha
	SYNTH_SDC=$(GRADE90_FUNC_SDC) $(SYNTH) tools/synth.tcl $(GRADE90_SYNTH_DIR) $(SRAM_FLOW_LIB) $(GRADE90_RTL_FILES) 2>&1 | \
	  tee $(GRADE90_SYNTH_DIR)/synth.log
	test -s $@

# Layout flow of the grade
# The stages of release 1.0, with the grade's constraints in all three modes and its own settings.
GRADE90_SETTINGS := grade90/settings.tcl
GRADE90_FLOORPLAN_DIR := $(GRADE90_DIR)/floorplan
GRADE90_PLACE_DIR := $(GRADE90_DIR)/place
GRADE90_CTS_DIR := $(GRADE90_DIR)/cts
GRADE90_ROUTE_DIR := $(GRADE90_DIR)/route
GRADE90_ECO_DIR := $(GRADE90_DIR)/eco
GRADE90_FINAL_DIR := $(GRADE90_DIR)/final
GRADE90_PICTURE := doc/images/layout_90.png
GRADE90_FLOW_INPUTS := $(GRADE90_SETTINGS) $(GRADE90_FUNC_SDC) $(GRADE90_SHIFT_SDC) $(GRADE90_CAPTURE_SDC) \
  flow/settings.tcl flow/timing.tcl
GRADE90_FLOW_ENV = $(FLOW_ENV) SDC_FILE=$(GRADE90_FUNC_SDC) SHIFT_SDC_FILE=$(GRADE90_SHIFT_SDC) \
  CAPTURE_SDC_FILE=$(GRADE90_CAPTURE_SDC) FLOW_SETTINGS=$(GRADE90_SETTINGS)
GRADE90_BACKEND_ENV = $(BACKEND_ENV) SDC_FILE=$(GRADE90_FUNC_SDC) SHIFT_SDC_FILE=$(GRADE90_SHIFT_SDC) \
  CAPTURE_SDC_FILE=$(GRADE90_CAPTURE_SDC) FLOW_SETTINGS=$(GRADE90_SETTINGS)

.PHONY: grade90-floorplan grade90-place grade90-cts grade90-route grade90-eco grade90-layout
grade90-floorplan: $(GRADE90_FLOORPLAN_DIR)/$(FLOW_DESIGN).odb
grade90-place: $(GRADE90_PLACE_DIR)/$(FLOW_DESIGN).odb
grade90-cts: $(GRADE90_CTS_DIR)/$(FLOW_DESIGN).odb
grade90-route: $(GRADE90_ROUTE_DIR)/$(FLOW_DESIGN).odb
grade90-eco: $(GRADE90_ECO_DIR)/$(FLOW_DESIGN).odb
grade90-layout: $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).gds $(GRADE90_PICTURE)

# Floorplan, power grid and scan swap
$(GRADE90_FLOORPLAN_DIR)/inputs.sha: grade90-always $(GRADE90_NETLIST) $(SRAM_FLOW_LIB)
	@scripts/stamp.sh $@ $(GRADE90_NETLIST) $(SRAM_FLOW_LIB) $(GRADE90_FLOW_INPUTS) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl

$(GRADE90_FLOORPLAN_DIR)/$(FLOW_DESIGN).odb: $(GRADE90_FLOORPLAN_DIR)/inputs.sha
	env $(GRADE90_FLOW_ENV) SYNTH_NETLIST_FILES=$(GRADE90_NETLIST) RESULTS_DIR=$(GRADE90_FLOORPLAN_DIR) \
	  $(PNR) flow/floorplan.tcl 2>&1 | tee $(GRADE90_FLOORPLAN_DIR)/floorplan.log
	$(LOG_CHECK) $(GRADE90_FLOORPLAN_DIR)/floorplan.log

# Global placement, scan stitch, repair and legalization
$(GRADE90_PLACE_DIR)/inputs.sha: grade90-always $(GRADE90_FLOORPLAN_DIR)/$(FLOW_DESIGN).odb
	@scripts/stamp.sh $@ $(GRADE90_FLOORPLAN_DIR)/$(FLOW_DESIGN).odb $(GRADE90_FLOW_INPUTS) flow/place.tcl flow/scan_stitch.tcl

$(GRADE90_PLACE_DIR)/$(FLOW_DESIGN).odb: $(GRADE90_PLACE_DIR)/inputs.sha
	env $(GRADE90_FLOW_ENV) FLOORPLAN_ODB=$(GRADE90_FLOORPLAN_DIR)/$(FLOW_DESIGN).odb RESULTS_DIR=$(GRADE90_PLACE_DIR) \
	  $(PNR) flow/place.tcl 2>&1 | tee $(GRADE90_PLACE_DIR)/place.log
	$(LOG_CHECK) $(GRADE90_PLACE_DIR)/place.log

$(GRADE90_FLOORPLAN_DIR)/$(FLOW_DESIGN).def: $(GRADE90_FLOORPLAN_DIR)/$(FLOW_DESIGN).odb
$(GRADE90_PLACE_DIR)/$(FLOW_DESIGN).def: $(GRADE90_PLACE_DIR)/$(FLOW_DESIGN).odb

# Clock tree, skew schedule and repair
$(GRADE90_CTS_DIR)/inputs.sha: grade90-always $(GRADE90_PLACE_DIR)/$(FLOW_DESIGN).odb
	@scripts/stamp.sh $@ $(GRADE90_PLACE_DIR)/$(FLOW_DESIGN).odb $(SRAM_FLOW_LIB) $(GRADE90_FLOW_INPUTS) flow/cts.tcl

$(GRADE90_CTS_DIR)/$(FLOW_DESIGN).odb: $(GRADE90_CTS_DIR)/inputs.sha
	set -o pipefail; env $(GRADE90_BACKEND_ENV) PLACE_ODB=$(GRADE90_PLACE_DIR)/$(FLOW_DESIGN).odb \
	  RESULTS_DIR=$(GRADE90_CTS_DIR) $(PNR) flow/cts.tcl 2>&1 | tee $(GRADE90_CTS_DIR)/cts.log

$(GRADE90_CTS_DIR)/skew_schedule.csv $(GRADE90_CTS_DIR)/$(FLOW_DESIGN).def: $(GRADE90_CTS_DIR)/$(FLOW_DESIGN).odb

# Global and detailed routing, antennas and routed repair
$(GRADE90_ROUTE_DIR)/inputs.sha: grade90-always $(GRADE90_CTS_DIR)/$(FLOW_DESIGN).odb $(SRAM_ANTENNA_LEF)
	@scripts/stamp.sh $@ $(GRADE90_CTS_DIR)/$(FLOW_DESIGN).odb $(SRAM_ANTENNA_LEF) $(GRADE90_FLOW_INPUTS) flow/route.tcl

$(GRADE90_ROUTE_DIR)/$(FLOW_DESIGN).odb: $(GRADE90_ROUTE_DIR)/inputs.sha
	set -o pipefail; env $(GRADE90_BACKEND_ENV) CTS_ODB=$(GRADE90_CTS_DIR)/$(FLOW_DESIGN).odb \
	  RESULTS_DIR=$(GRADE90_ROUTE_DIR) $(PNR) flow/route.tcl 2>&1 | tee $(GRADE90_ROUTE_DIR)/route.log

$(GRADE90_ROUTE_DIR)/$(FLOW_DESIGN).def: $(GRADE90_ROUTE_DIR)/$(FLOW_DESIGN).odb

# Clock arrivals and parasitics of the routed layout
GRADE90_MEASURE_ENV = $(MEASURE_ENV) SDC_FILE=$(GRADE90_FUNC_SDC) SHIFT_SDC_FILE=$(GRADE90_SHIFT_SDC)

$(GRADE90_ECO_DIR)/measure.sha: grade90-always $(GRADE90_ROUTE_DIR)/$(FLOW_DESIGN).odb
	@scripts/stamp.sh $@ $(GRADE90_ROUTE_DIR)/$(FLOW_DESIGN).odb $(GRADE90_CTS_DIR)/skew_schedule.csv \
	  $(GRADE90_FLOW_INPUTS) flow/eco_measure.tcl

$(GRADE90_ECO_DIR)/arrivals.csv: $(GRADE90_ECO_DIR)/measure.sha
	mkdir -p $(GRADE90_ECO_DIR)
	set -o pipefail; env $(GRADE90_MEASURE_ENV) ROUTE_DEF=$(GRADE90_ROUTE_DIR)/$(FLOW_DESIGN).def \
	  SCHEDULE=$(GRADE90_CTS_DIR)/skew_schedule.csv RESULTS_DIR=$(GRADE90_ECO_DIR) \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/eco_measure.tcl 2>&1 | tee $(GRADE90_ECO_DIR)/measure.log

# Slew repair, schedule trim and antenna margin on the routed layout
$(GRADE90_ECO_DIR)/inputs.sha: grade90-always $(GRADE90_ECO_DIR)/arrivals.csv
	@scripts/stamp.sh $@ $(GRADE90_ECO_DIR)/arrivals.csv $(GRADE90_ROUTE_DIR)/$(FLOW_DESIGN).odb \
	  $(GRADE90_FLOW_INPUTS) flow/eco.tcl

$(GRADE90_ECO_DIR)/$(FLOW_DESIGN).odb: $(GRADE90_ECO_DIR)/inputs.sha
	set -o pipefail; env $(GRADE90_BACKEND_ENV) ROUTE_ODB=$(GRADE90_ROUTE_DIR)/$(FLOW_DESIGN).odb \
	  ECO_SPEF=$(GRADE90_ECO_DIR)/routed_ss.spef ARRIVALS=$(GRADE90_ECO_DIR)/arrivals.csv \
	  SCHEDULE=$(GRADE90_CTS_DIR)/skew_schedule.csv RESULTS_DIR=$(GRADE90_ECO_DIR) \
	  $(PNR) flow/eco.tcl 2>&1 | tee $(GRADE90_ECO_DIR)/eco.log

# Fill, final DEF and netlists
$(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def: $(GRADE90_ECO_DIR)/$(FLOW_DESIGN).odb flow/finish.tcl
	mkdir -p $(GRADE90_FINAL_DIR)
	set -o pipefail; env $(GRADE90_BACKEND_ENV) ROUTE_ODB=$(GRADE90_ECO_DIR)/$(FLOW_DESIGN).odb \
	  RESULTS_DIR=$(GRADE90_FINAL_DIR) $(PNR) flow/finish.tcl 2>&1 | tee $(GRADE90_FINAL_DIR)/finish.log

$(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).v: $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def
$(GRADE90_PLACE_DIR)/scan_chains.txt: $(GRADE90_PLACE_DIR)/$(FLOW_DESIGN).odb

# GDS and layout picture
$(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).gds $(GRADE90_PICTURE) &: $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def $(SRAM_ANTENNA_LEF) \
  scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def \
	  --lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) --lef $(SRAM_ANTENNA_LEF) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --tech $(LAYOUT_TECH) \
	  --picture $(GRADE90_PICTURE) --output $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).gds

# Equivalence of the placed netlist
# Only a proof passes. The layout is not a prerequisite, so that this target never starts the flow.
GRADE90_PLACED_LAYOUT := $(GRADE90_PLACE_DIR)/$(FLOW_DESIGN).odb

.PHONY: grade90-equivalence
grade90-equivalence: $(GRADE90_DIR)/sources.done $(SRAM_FLOW_LIB) $(EQUIV_CHECK_INPUTS)
	@test -s $(GRADE90_PLACED_LAYOUT) || { echo "$@: no placed layout $(GRADE90_PLACED_LAYOUT), run make grade90-place first"; exit 1; }
	$(EQUIV_CHECK) $(GRADE90_PLACED_LAYOUT) $(GRADE90_DIR)/equivalence $(GRADE90_SYNTH_DIR)/stages $(SRAM_FLOW_LIB) \
	  $(GRADE90_RTL_FILES)
	@echo "$@: the placed netlist of the grade equals its RTL"

# Project checks on the grade's layout
# The scripts of releases 1.0 to 1.3, with the grade's constraints, schedule and hold cells.
GRADE90_CHECK_DIR := $(GRADE90_DIR)/checks
GRADE90_SCHEDULE := $(GRADE90_CTS_DIR)/skew_schedule.csv
GRADE90_CLOCK_CHECK_ENV = $(CLOCK_CHECK_ENV) SDC_FILE=$(GRADE90_FUNC_SDC) SHIFT_SDC_FILE=$(GRADE90_SHIFT_SDC) \
  CHECK_DEF=$(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def HOLD_CELLS="$(GRADE90_CTS_DIR)/hold_cells.txt $(GRADE90_ROUTE_DIR)/hold_cells.txt"

.PHONY: grade90-checks grade90-clock-check grade90-clock-check-bad grade90-check-floorplan grade90-scan-shift
.PHONY: grade90-scan-shift-bad grade90-power-sources-check grade90-check-floorplan-bad
grade90-checks: grade90-clock-check grade90-clock-check-bad grade90-check-floorplan grade90-check-floorplan-bad \
  grade90-scan-shift grade90-scan-shift-bad grade90-power-sources-check

grade90-clock-check: $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def $(GRADE90_SCHEDULE)
	set -o pipefail; env $(GRADE90_CLOCK_CHECK_ENV) SCHEDULE=$(GRADE90_SCHEDULE) \
	  CHECK_SPEF=$(GRADE90_FINAL_DIR)/clock_check.spef \
	  $(OPENROAD) -no_init -exit scripts/clock_check.tcl 2>&1 | tee $(GRADE90_FINAL_DIR)/clock_check.log

# A schedule with a wrong offset must fail the clock check
grade90-clock-check-bad: $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def $(GRADE90_SCHEDULE)
	mkdir -p $(GRADE90_CHECK_DIR)/schedule_wrong_offset
	cp $(GRADE90_CTS_DIR)/*_select_registers.txt $(GRADE90_CHECK_DIR)/schedule_wrong_offset/
	tclsh tests/cases/schedule_wrong_offset.tcl $(GRADE90_SCHEDULE) $(GRADE90_CHECK_DIR)/schedule_wrong_offset/schedule.csv
	if env $(GRADE90_CLOCK_CHECK_ENV) SCHEDULE=$(GRADE90_CHECK_DIR)/schedule_wrong_offset/schedule.csv \
	  CHECK_SPEF=$(GRADE90_CHECK_DIR)/schedule_wrong_offset/clock_check.spef \
	  $(OPENROAD) -no_init -exit scripts/clock_check.tcl > $(GRADE90_CHECK_DIR)/schedule_wrong_offset/run.log 2>&1; then \
	  cat $(GRADE90_CHECK_DIR)/schedule_wrong_offset/run.log; \
	  echo "$@: the check passed a schedule with a wrong offset"; exit 1; \
	fi
	group=$$(sed -n 2p $(GRADE90_CHECK_DIR)/schedule_wrong_offset/schedule.csv | cut -d , -f 1); \
	grep -E "^FAIL  offset/$$group/" $(GRADE90_CHECK_DIR)/schedule_wrong_offset/run.log; \
	grep -q "^FAIL  offset/$$group/ss_func" $(GRADE90_CHECK_DIR)/schedule_wrong_offset/run.log
	@echo "$@: the clock check failed as expected"

grade90-check-floorplan: $(GRADE90_FLOORPLAN_DIR)/$(FLOW_DESIGN).def $(GRADE90_PLACE_DIR)/$(FLOW_DESIGN).def
	env $(CHECK_ENV) FLOW_SETTINGS=$(GRADE90_SETTINGS) CHECK_STAGE=floorplan CHECK_DEF=$(GRADE90_FLOORPLAN_DIR)/$(FLOW_DESIGN).def \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	env $(CHECK_ENV) FLOW_SETTINGS=$(GRADE90_SETTINGS) CHECK_STAGE=place CHECK_DEF=$(GRADE90_PLACE_DIR)/$(FLOW_DESIGN).def \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	test ! -s $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def || env $(CHECK_ENV) FLOW_SETTINGS=$(GRADE90_SETTINGS) CHECK_STAGE=place \
	  CHECK_DEF=$(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# A core that differs from the grade's settings must fail the check
grade90-check-floorplan-bad: $(GRADE90_FLOORPLAN_DIR)/$(FLOW_DESIGN).def
	mkdir -p $(GRADE90_CHECK_DIR)/core_moved
	sed 's/^set core_size {2983.56 1852.32}$$/set core_size {2983.56 1859.12}/' $(GRADE90_SETTINGS) \
	  > $(GRADE90_CHECK_DIR)/core_moved/settings.tcl
	! cmp -s $(GRADE90_SETTINGS) $(GRADE90_CHECK_DIR)/core_moved/settings.tcl
	if env $(CHECK_ENV) FLOW_SETTINGS=$(GRADE90_CHECK_DIR)/core_moved/settings.tcl CHECK_STAGE=floorplan \
	  CHECK_DEF=$(GRADE90_FLOORPLAN_DIR)/$(FLOW_DESIGN).def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(GRADE90_CHECK_DIR)/core_moved/run.log 2>&1; then \
	  echo "$@: the check passed a core other than the settings' one"; exit 1; \
	fi
	grep "^MISS" $(GRADE90_CHECK_DIR)/core_moved/run.log
	grep -q "^MISS  core.size" $(GRADE90_CHECK_DIR)/core_moved/run.log
	@echo "$@: the check failed on the core, as it should"

grade90-scan-shift: tests/scan_shift_tb.sv scripts/scan_shift.sh $(CHECK_SIMULATE_INPUTS) $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def
	$(CHECK_SIMULATE) scripts/scan_shift.sh $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).v $(GRADE90_PLACE_DIR)/scan_chains.txt \
	  $(GRADE90_CHECK_DIR)/scan_shift

grade90-scan-shift-bad: tests/cases/scan_swap_link.py tests/scan_shift_tb.sv scripts/scan_shift.sh $(CHECK_SIMULATE_INPUTS) \
  $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def
	mkdir -p $(GRADE90_CHECK_DIR)/scan_shift_bad
	python3 tests/cases/scan_swap_link.py $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).v $(GRADE90_PLACE_DIR)/scan_chains.txt \
	  $(GRADE90_CHECK_DIR)/scan_shift_bad/xcor.v
	if $(CHECK_SIMULATE) scripts/scan_shift.sh $(GRADE90_CHECK_DIR)/scan_shift_bad/xcor.v $(GRADE90_PLACE_DIR)/scan_chains.txt \
	  $(GRADE90_CHECK_DIR)/scan_shift_bad > $(GRADE90_CHECK_DIR)/scan_shift_bad/run.log 2>&1; then \
	  cat $(GRADE90_CHECK_DIR)/scan_shift_bad/run.log; echo "$@: the shift check passed a broken chain"; exit 1; \
	fi
	grep -E '^chain [0-9]+ (PASS|FAIL)' $(GRADE90_CHECK_DIR)/scan_shift_bad/run.log | sort -u
	grep -q '^chain 3 FAIL' $(GRADE90_CHECK_DIR)/scan_shift_bad/run.log
	test $$(grep -E '^chain [0-9]+ PASS' $(GRADE90_CHECK_DIR)/scan_shift_bad/run.log | sort -u | wc -l) -eq 7
	@echo "$@: the shift check failed chain 3 as it should"

# Supply feed points of the grade
# The grade keeps the grid of release 1.3, so the feed points that sign-off reads must be those of the
# committed list, written from the 1.0 layout.
grade90-power-sources-check: scripts/power_sources.py $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def
	mkdir -p $(GRADE90_CHECK_DIR)/power_sources
	python3 scripts/power_sources.py $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def $(GRADE90_CHECK_DIR)/power_sources/power_sources.toml
	sed -i 's|$(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def|build/final/xcor.def|' $(GRADE90_CHECK_DIR)/power_sources/power_sources.toml
	diff $(POWER_SOURCES) $(GRADE90_CHECK_DIR)/power_sources/power_sources.toml
	@echo "$@: $(POWER_SOURCES) matches the grade's final layout"

# Enable paths of the SRAM clock gates and the chain links of their select registers
GRADE90_GATES := $(GRADE90_SYNTH_DIR)/clock_gates.csv

$(GRADE90_GATES): $(GRADE90_NETLIST) scripts/clock_gates.py
	python3 scripts/clock_gates.py $(GRADE90_NETLIST) --output $@.new
	mv $@.new $@

.PHONY: grade90-enable-paths grade90-arrivals
grade90-enable-paths: $(GRADE90_FINAL_DIR)/enable_check.csv
grade90-checks: grade90-enable-paths grade90-arrivals

$(GRADE90_FINAL_DIR)/enable_check.csv: $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def $(GRADE90_GATES) scripts/enable_paths.tcl | grade90-clock-check
	set -o pipefail; env $(GRADE90_CLOCK_CHECK_ENV) CAPTURE_SDC_FILE=$(GRADE90_CAPTURE_SDC) \
	  CLOCK_GATES=$(GRADE90_GATES) SCAN_CHAINS=$(GRADE90_PLACE_DIR)/scan_chains.txt \
	  SPEF_SS=$(GRADE90_FINAL_DIR)/clock_check_ss.spef SPEF_FF=$(GRADE90_FINAL_DIR)/clock_check_ff.spef \
	  OUTPUT=$@.new $(OPENROAD) -no_init -exit scripts/enable_paths.tcl 2>&1 | tee $(GRADE90_FINAL_DIR)/enable_check.log
	mv $@.new $@

# Arrivals at every SRAM clock pin of the grade's layout
grade90-arrivals: $(GRADE90_DIR)/final_measure/arrivals.csv

$(GRADE90_DIR)/final_measure/arrivals.csv: $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def flow/eco_measure.tcl $(GRADE90_SCHEDULE)
	mkdir -p $(@D)
	set -o pipefail; env $(GRADE90_MEASURE_ENV) ROUTE_DEF=$(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def SCHEDULE=$(GRADE90_SCHEDULE) \
	  RESULTS_DIR=$(@D) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/eco_measure.tcl 2>&1 | tee $(@D)/measure.log

# Sign-off of the grade
GRADE90_SIGNOFF_CONFIG ?= signoff/xcor_90.toml

.PHONY: grade90-signoff-ci grade90-signoff-early grade90-signoff-full
grade90-signoff-ci: $(GRADE90_DIR)/sources.done
	$(SIGNOFF) run $(GRADE90_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/grade90-ci

grade90-signoff-early: $(GRADE90_PLACE_DIR)/$(FLOW_DESIGN).def $(SRAM_ANTENNA_LEF)
	$(SIGNOFF) run $(GRADE90_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(GRADE90_PLACE_DIR)/$(FLOW_DESIGN).def \
	  --out build/signoff/grade90-early

grade90-signoff-full: grade90-layout $(SRAM_ANTENNA_LEF)
	$(SIGNOFF) run $(GRADE90_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --record

# Hand-off views of the grade
# The grade hands off its three modes in a folder of its own.
.PHONY: grade90-handoff
grade90-handoff: $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).gds
	+$(call handoff_layout,$(GRADE90_FINAL_DIR),$(GRADE90_DIR)/handoff,$(GRADE90_PLACE_DIR)/scan_chains.txt,$(GRADE90_SIGNOFF_CONFIG),$(GRADE90_FUNC_SDC) $(GRADE90_SHIFT_SDC) $(GRADE90_CAPTURE_SDC))

ifeq ($(HANDOFF_DIR),build/handoff)
handoff: grade90-handoff
endif

# Path classes of a layout at the grade's period
# Every path end within a margin, timed with the grade's functional constraints at ss and ff, grouped by
# class. On the routed 1.3 layout with its extracted wires this is the first table of the grade's record.
GRADE90_CLASSES_ENV = TECH_LEF=$(FLOW_TECH_LEF) SC_LEF=$(FLOW_CELL_LEF) ADDITIONAL_LEFS=$(SRAM_ANTENNA_LEF) \
  ADDITIONAL_LIBS=$(SRAM_FLOW_LIB) SDC_FILE=$(GRADE90_FUNC_SDC) SLACK_MARGIN=4.0
GRADE90_CLASSES_DIR := $(GRADE90_DIR)/path_classes

.PHONY: grade90-first-table
grade90-first-table: $(SRAM_ANTENNA_LEF) $(SRAM_FLOW_LIB)
	@test -s $(ECO3_FINAL_DIR)/clock_check_ss.spef || { echo "$@: no extracted 1.3 layout, run make eco3-checks first"; exit 1; }
	mkdir -p $(GRADE90_CLASSES_DIR)/release_1_3
	set -o pipefail; for corner in ss ff; do \
	  library=$(FLOW_SLOW_LIB); [ $$corner = ff ] && library=$(FAST_LIB); \
	  env $(GRADE90_CLASSES_ENV) LIB_FILES=$$library CHECK_DEF=$(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def \
	    CHECK_SPEF=$(ECO3_FINAL_DIR)/clock_check_$$corner.spef CORNER=$$corner RESULTS_DIR=$(GRADE90_CLASSES_DIR)/release_1_3 \
	    $(OPENROAD) -no_init -threads 4 -exit scripts/grade_path_classes.tcl > $(GRADE90_CLASSES_DIR)/release_1_3/$$corner.log 2>&1 || \
	    { tail -n 20 $(GRADE90_CLASSES_DIR)/release_1_3/$$corner.log; exit 1; }; \
	  python3 scripts/path_classes.py $(GRADE90_CLASSES_DIR)/release_1_3/ends_$$corner.tsv --period 11.111 \
	    > $(GRADE90_CLASSES_DIR)/release_1_3/$${corner}_setup.txt; \
	done
	python3 scripts/path_classes.py $(GRADE90_CLASSES_DIR)/release_1_3/ends_ff.tsv --period 11.111 --check hold \
	  > $(GRADE90_CLASSES_DIR)/release_1_3/ff_hold.txt
	for table in ss_setup ff_setup ff_hold; do \
	  echo "$@: $$table"; cat $(GRADE90_CLASSES_DIR)/release_1_3/$$table.txt; \
	done

# Clock rule on the grade's routed netlist
# The bench list and the extra runs go on the final netlist with the checkers of release 1.3, every cell
# flop and latch started at 1. The layout is not a prerequisite, so that this target never starts the flow.
GRADE90_CLOCK_NETLIST := $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).v
GRADE90_CLOCK_NETLIST_DIR := $(GRADE90_CHECK_DIR)/clock_rule_netlist

.PHONY: grade90-clock-rule-netlist grade90-clock-rule-netlist-bad
grade90-checks: grade90-clock-rule-netlist grade90-clock-rule-netlist-bad

grade90-clock-rule-netlist: $(GRADE90_DIR)/sources.done $(ECO2_SRAM_MODEL) $(ECO3_CLOCK_RULE)
	@test -s $(GRADE90_CLOCK_NETLIST) || { echo "$@: no netlist $(GRADE90_CLOCK_NETLIST), run make grade90-layout first"; exit 1; }
	$(call grade90_checked_runs,$(GRADE90_CLOCK_NETLIST_DIR),$(GRADE90_SIMULATE) $(SIM_NETLIST_START) $(ECO2_SRAM_MODEL) $(GRADE90_CLOCK_NETLIST) $(GRADE90_BENCH_FILES) $(ECO3_CLOCK_RULE),+clock_rule,$@,GRADE90_CLOCK_PASS)
	grep -l '^clock rule: 16 macro clock pins, .* reset pulses, [1-9][0-9]* shift cycles' $(GRADE90_CLOCK_NETLIST_DIR)/*.log \
	  > $(GRADE90_CLOCK_NETLIST_DIR)/shift_runs.txt || { echo "$@: no run shifts, so the rule in scan shift went unchecked"; exit 1; }
	@echo "$@: every run passed the clock rule at 16 macro clock pins of the routed netlist"

# The read gate of REF3 held open in a copy of the netlist must pulse in idle cycles, and fail there alone.
GRADE90_NETLIST_BAD_DIR := $(GRADE90_CHECK_DIR)/clock_rule_netlist_gate_held_open

grade90-clock-rule-netlist-bad: $(GRADE90_DIR)/sources.done $(ECO2_SRAM_MODEL) $(ECO3_CLOCK_RULE)
	@test -s $(GRADE90_CLOCK_NETLIST) || { echo "$@: no netlist $(GRADE90_CLOCK_NETLIST), run make grade90-layout first"; exit 1; }
	rm -rf $(GRADE90_NETLIST_BAD_DIR)
	mkdir -p $(GRADE90_NETLIST_BAD_DIR)
	sed "/ \\\\u_refstore\.u_bank3\.u_clk1_gate\.u_cell /,/;/ s/\.GATE([^)]*)/.GATE(1'b1)/" $(GRADE90_CLOCK_NETLIST) \
	  > $(GRADE90_NETLIST_BAD_DIR)/xcor.v
	diff $(GRADE90_CLOCK_NETLIST) $(GRADE90_NETLIST_BAD_DIR)/xcor.v > $(GRADE90_NETLIST_BAD_DIR)/netlist.diff || true
	cat $(GRADE90_NETLIST_BAD_DIR)/netlist.diff
	test $$(grep -c '^[<>]' $(GRADE90_NETLIST_BAD_DIR)/netlist.diff) -eq 2
	$(GRADE90_SIMULATE) $(SIM_NETLIST_START) $(ECO2_SRAM_MODEL) $(GRADE90_NETLIST_BAD_DIR)/xcor.v $(GRADE90_BENCH_FILES) \
	  $(ECO3_CLOCK_RULE) +test=workload $(GRADE90_PERIOD) +clock_rule > $(GRADE90_NETLIST_BAD_DIR)/run.log 2>&1 || true
	if grep -qx 'BENCH PASS' $(GRADE90_NETLIST_BAD_DIR)/run.log || ! grep -qx 'BENCH FAIL' $(GRADE90_NETLIST_BAD_DIR)/run.log; then \
	  tail -n 40 $(GRADE90_NETLIST_BAD_DIR)/run.log; echo "$@: the bench did not fail the netlist with the gate held open"; exit 1; \
	fi
	grep -q '^ERROR at [0-9.]* ns: clock rule: u_refstore.u_bank3.u_macro/clk1 rose in a cycle that neither selects its port nor follows one that does' \
	  $(GRADE90_NETLIST_BAD_DIR)/run.log
	test "$$(grep '^clock rule: .* failed in' $(GRADE90_NETLIST_BAD_DIR)/run.log | cut -d ' ' -f 3 | sort -u)" = "u_refstore.u_bank3.u_macro/clk1"
	@echo "$@: the clock rule failed u_refstore.u_bank3.u_macro/clk1 alone, as it should"

# Written schedule and measured arrivals of the grade
# The clock tree stage writes the schedule and the clock check the arrivals; the copies in doc/ name
# their run and source in a first line. Give the run as GRADE90_RUN.
GRADE90_RUN ?= working tree

.PHONY: grade90-schedule-docs
grade90-schedule-docs:
	@test -s $(GRADE90_FINAL_DIR)/clock_check_arrivals.csv || { echo "$@: no clock check of the grade, run make grade90-clock-check"; exit 1; }
	{ echo "# Skew schedule of the 90 MHz grade ($(GRADE90_RUN)), written by flow/cts.tcl into $(GRADE90_SCHEDULE)"; \
	  cat $(GRADE90_SCHEDULE); } > doc/skew_schedule_90.csv
	{ echo "# Clock arrivals of the 90 MHz grade ($(GRADE90_RUN)), written by scripts/clock_check.tcl from $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def"; \
	  tail -n +2 $(GRADE90_FINAL_DIR)/clock_check_arrivals.csv; } > doc/clock_arrivals_90.csv
	@echo "$@: wrote doc/skew_schedule_90.csv and doc/clock_arrivals_90.csv"
