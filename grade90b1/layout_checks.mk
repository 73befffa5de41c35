# Checks of revision B1's layout
# The checks of B0 on B1's final layout, with B0's schedule, hold cells, chains and constraints, since B1
# keeps every cell of B0 where it stands.
GRADE90B1_CHECK_DIR := $(GRADE90B1_DIR)/checks
GRADE90B1_FINAL_DEF := $(GRADE90B1_FINAL_DIR)/$(FLOW_DESIGN).def
GRADE90B1_CHAINS := $(GRADE90B0_PLACE_DIR)/scan_chains.txt
GRADE90B1_CLOCK_CHECK_ENV = $(CLOCK_CHECK_ENV) SDC_FILE=$(GRADE90B0_FUNC_SDC) SHIFT_SDC_FILE=$(GRADE90B0_SHIFT_SDC) \
  CHECK_DEF=$(GRADE90B1_FINAL_DEF) HOLD_CELLS="$(GRADE90B0_CTS_DIR)/hold_cells.txt $(GRADE90B0_ROUTE_DIR)/hold_cells.txt"

.PHONY: grade90b1-layout-checks grade90b1-clock-check grade90b1-clock-check-bad grade90b1-check-floorplan
.PHONY: grade90b1-check-floorplan-bad grade90b1-scan-shift grade90b1-scan-shift-bad grade90b1-power-sources-check
.PHONY: grade90b1-spare-check grade90b1-spare-check-bad grade90b1-spare-list grade90b1-eco-clean-bad
.PHONY: grade90b1-enable-paths grade90b1-arrivals grade90b1-scan-enable-paths
grade90b1-layout-checks: grade90b1-clock-check grade90b1-clock-check-bad grade90b1-check-floorplan \
  grade90b1-check-floorplan-bad grade90b1-scan-shift grade90b1-scan-shift-bad grade90b1-power-sources-check \
  grade90b1-spare-check grade90b1-spare-check-bad grade90b1-eco-clean-bad grade90b1-enable-paths grade90b1-arrivals \
  grade90b1-scan-enable-paths

# Clock check
# The spare flops that B1 takes were clock sinks of B0 already, so the tree and its schedule stand.
grade90b1-clock-check: $(GRADE90B1_FINAL_DEF) $(GRADE90B0_SCHEDULE)
	set -o pipefail; env $(GRADE90B1_CLOCK_CHECK_ENV) SCHEDULE=$(GRADE90B0_SCHEDULE) \
	  CHECK_SPEF=$(GRADE90B1_FINAL_DIR)/clock_check.spef \
	  $(OPENROAD) -no_init -exit scripts/clock_check.tcl 2>&1 | tee $(GRADE90B1_FINAL_DIR)/clock_check.log

# A schedule with a wrong offset must fail the clock check
grade90b1-clock-check-bad: $(GRADE90B1_FINAL_DEF) $(GRADE90B0_SCHEDULE)
	mkdir -p $(GRADE90B1_CHECK_DIR)/schedule_wrong_offset
	cp $(GRADE90B0_CTS_DIR)/*_select_registers.txt $(GRADE90B1_CHECK_DIR)/schedule_wrong_offset/
	tclsh tests/cases/schedule_wrong_offset.tcl $(GRADE90B0_SCHEDULE) $(GRADE90B1_CHECK_DIR)/schedule_wrong_offset/schedule.csv
	if env $(GRADE90B1_CLOCK_CHECK_ENV) SCHEDULE=$(GRADE90B1_CHECK_DIR)/schedule_wrong_offset/schedule.csv \
	  CHECK_SPEF=$(GRADE90B1_CHECK_DIR)/schedule_wrong_offset/clock_check.spef \
	  $(OPENROAD) -no_init -exit scripts/clock_check.tcl > $(GRADE90B1_CHECK_DIR)/schedule_wrong_offset/run.log 2>&1; then \
	  cat $(GRADE90B1_CHECK_DIR)/schedule_wrong_offset/run.log; \
	  echo "$@: the check passed a schedule with a wrong offset"; exit 1; \
	fi
	group=$$(sed -n 2p $(GRADE90B1_CHECK_DIR)/schedule_wrong_offset/schedule.csv | cut -d , -f 1); \
	grep -E "^FAIL  offset/$$group/" $(GRADE90B1_CHECK_DIR)/schedule_wrong_offset/run.log; \
	grep -q "^FAIL  offset/$$group/ss_func" $(GRADE90B1_CHECK_DIR)/schedule_wrong_offset/run.log
	@echo "$@: the clock check failed as expected"

# Floorplan and scan of the final layout
grade90b1-check-floorplan: $(GRADE90B1_FINAL_DEF)
	env $(CHECK_ENV) FLOW_SETTINGS=$(GRADE90B0_SETTINGS) CHECK_STAGE=place CHECK_DEF=$(GRADE90B1_FINAL_DEF) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# A core that differs from the settings' one must fail the check
grade90b1-check-floorplan-bad: $(GRADE90B1_FINAL_DEF)
	mkdir -p $(GRADE90B1_CHECK_DIR)/core_moved
	{ cat $(GRADE90B0_SETTINGS); echo 'set core_size {2983.56 1859.12}'; } > $(GRADE90B1_CHECK_DIR)/core_moved/settings.tcl
	! cmp -s $(GRADE90B0_SETTINGS) $(GRADE90B1_CHECK_DIR)/core_moved/settings.tcl
	if env $(CHECK_ENV) FLOW_SETTINGS=$(GRADE90B1_CHECK_DIR)/core_moved/settings.tcl CHECK_STAGE=place \
	  CHECK_DEF=$(GRADE90B1_FINAL_DEF) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(GRADE90B1_CHECK_DIR)/core_moved/run.log 2>&1; then \
	  echo "$@: the check passed a core other than the settings' one"; exit 1; \
	fi
	grep "^MISS" $(GRADE90B1_CHECK_DIR)/core_moved/run.log
	grep -q "^MISS  core.size" $(GRADE90B1_CHECK_DIR)/core_moved/run.log
	@echo "$@: the check failed on the core, as it should"

# Scan shift through every chain
grade90b1-scan-shift: tests/scan_shift_tb.sv scripts/scan_shift.sh $(CHECK_SIMULATE_INPUTS) $(GRADE90B1_FINAL_DEF)
	$(CHECK_SIMULATE) scripts/scan_shift.sh $(GRADE90B1_FINAL_DIR)/$(FLOW_DESIGN).v $(GRADE90B1_CHAINS) \
	  $(GRADE90B1_CHECK_DIR)/scan_shift

grade90b1-scan-shift-bad: tests/cases/scan_swap_link.py tests/scan_shift_tb.sv scripts/scan_shift.sh $(CHECK_SIMULATE_INPUTS) \
  $(GRADE90B1_FINAL_DEF)
	mkdir -p $(GRADE90B1_CHECK_DIR)/scan_shift_bad
	python3 tests/cases/scan_swap_link.py $(GRADE90B1_FINAL_DIR)/$(FLOW_DESIGN).v $(GRADE90B1_CHAINS) \
	  $(GRADE90B1_CHECK_DIR)/scan_shift_bad/xcor.v
	if $(CHECK_SIMULATE) scripts/scan_shift.sh $(GRADE90B1_CHECK_DIR)/scan_shift_bad/xcor.v $(GRADE90B1_CHAINS) \
	  $(GRADE90B1_CHECK_DIR)/scan_shift_bad > $(GRADE90B1_CHECK_DIR)/scan_shift_bad/run.log 2>&1; then \
	  cat $(GRADE90B1_CHECK_DIR)/scan_shift_bad/run.log; echo "$@: the shift check passed a broken chain"; exit 1; \
	fi
	grep -E '^chain [0-9]+ (PASS|FAIL)' $(GRADE90B1_CHECK_DIR)/scan_shift_bad/run.log | sort -u
	grep -q '^chain 3 FAIL' $(GRADE90B1_CHECK_DIR)/scan_shift_bad/run.log
	test $$(grep -E '^chain [0-9]+ PASS' $(GRADE90B1_CHECK_DIR)/scan_shift_bad/run.log | sort -u | wc -l) -eq 7
	@echo "$@: the shift check failed chain 3 as it should"

# Supply feed points
grade90b1-power-sources-check: scripts/power_sources.py $(GRADE90B1_FINAL_DEF)
	mkdir -p $(GRADE90B1_CHECK_DIR)/power_sources
	python3 scripts/power_sources.py $(GRADE90B1_FINAL_DEF) $(GRADE90B1_CHECK_DIR)/power_sources/power_sources.toml
	sed -i 's|$(GRADE90B1_FINAL_DEF)|build/final/xcor.def|' $(GRADE90B1_CHECK_DIR)/power_sources/power_sources.toml
	diff $(POWER_SOURCES) $(GRADE90B1_CHECK_DIR)/power_sources/power_sources.toml
	@echo "$@: $(POWER_SOURCES) matches B1's final layout"

# Spare cells left and taken
# The spares that the release sites name must be connected and off their ties, and every other spare
# of B0's table must stand as B0 left it.
GRADE90B1_SPARE_DIR := $(GRADE90B1_CHECK_DIR)/spare_cells
GRADE90B1_SPARE_LIST := $(GRADE90B1_DIR)/handoff/spare_cells.csv

grade90b1-spare-check: $(GRADE90B1_FINAL_DEF) $(GRADE90B0_SPARE_TABLE) $(GRADE90B1_SITES) scripts/spare_cells.py
	mkdir -p $(GRADE90B1_SPARE_DIR)
	set -o pipefail; $(GRADE90B0_SPARE_CHECK) $(GRADE90B1_FINAL_DEF) --chains $(GRADE90B1_CHAINS) --used $(GRADE90B1_SITES) 2>&1 | \
	  tee $(GRADE90B1_SPARE_DIR)/check.log

# B0's layout, whose spares are all still tied, must fail the check with B1's list
grade90b1-spare-check-bad: $(GRADE90B0_SPARE_TABLE) $(GRADE90B1_SITES) scripts/spare_cells.py
	@test -s $(GRADE90B0_SPARE_DEF) || { echo "$@: no layout $(GRADE90B0_SPARE_DEF), run make grade90b0-layout first"; exit 1; }
	mkdir -p $(GRADE90B1_SPARE_DIR)
	if $(GRADE90B0_SPARE_CHECK) $(GRADE90B0_SPARE_DEF) --chains $(GRADE90B1_CHAINS) --used $(GRADE90B1_SITES) \
	  > $(GRADE90B1_SPARE_DIR)/untaken.log 2>&1; then \
	  cat $(GRADE90B1_SPARE_DIR)/untaken.log; echo "$@: the check passed B0's layout as B1"; exit 1; \
	fi
	grep '^FAIL' $(GRADE90B1_SPARE_DIR)/untaken.log
	grep -q '^FAIL  used.inputs ' $(GRADE90B1_SPARE_DIR)/untaken.log
	grep -q '^FAIL  used.outputs ' $(GRADE90B1_SPARE_DIR)/untaken.log
	@echo "$@: the check failed B0's layout, whose spares are still tied, as it should"

# Hand-off list of the spare cells, taken and left
grade90b1-spare-list: $(GRADE90B1_SPARE_LIST)

$(GRADE90B1_SPARE_LIST): $(GRADE90B1_FINAL_DEF) $(GRADE90B0_SPARE_TABLE) $(GRADE90B1_SITES) scripts/spare_cells.py
	mkdir -p $(@D)
	python3 scripts/spare_cells.py list $(GRADE90B1_FINAL_DEF) --expected $(GRADE90B0_SPARE_TABLE) \
	  --used $(GRADE90B1_SITES) $(GRADE90B0_SPARE_LEFS) --output $@.new
	mv $@.new $@

# A log with one antenna violation, one changed cell or one slew violation left must fail the ECO stage
grade90b1-eco-clean-bad:
	@test -s $(GRADE90B1_ECO_DIR)/eco.log || { echo "$@: no log $(GRADE90B1_ECO_DIR)/eco.log, run make grade90b1-eco first"; exit 1; }
	mkdir -p $(GRADE90B1_CHECK_DIR)/eco_clean_bad
	sed 's/^Metal ECO: 0 antenna violations, 0 routing markers$$/Metal ECO: 1 antenna violations, 0 routing markers/' \
	  $(GRADE90B1_ECO_DIR)/eco.log > $(GRADE90B1_CHECK_DIR)/eco_clean_bad/antenna.log
	! cmp -s $(GRADE90B1_ECO_DIR)/eco.log $(GRADE90B1_CHECK_DIR)/eco_clean_bad/antenna.log
	if ( $(call grade90b0_routed_clean,$(GRADE90B1_CHECK_DIR)/eco_clean_bad/antenna.log,Metal ECO) ) \
	  > $(GRADE90B1_CHECK_DIR)/eco_clean_bad/antenna_run.log 2>&1; then \
	  echo "$@: the stage passed a log with an antenna violation"; exit 1; \
	fi
	grep 'antenna violations or routing markers remain' $(GRADE90B1_CHECK_DIR)/eco_clean_bad/antenna_run.log
	sed 's/^Metal ECO: 0 cell changes,/Metal ECO: 1 cell changes,/' $(GRADE90B1_ECO_DIR)/eco.log \
	  > $(GRADE90B1_CHECK_DIR)/eco_clean_bad/cells.log
	! cmp -s $(GRADE90B1_ECO_DIR)/eco.log $(GRADE90B1_CHECK_DIR)/eco_clean_bad/cells.log
	if ( $(call grade90b1_cells_kept,$(GRADE90B1_CHECK_DIR)/eco_clean_bad/cells.log) ) \
	  > $(GRADE90B1_CHECK_DIR)/eco_clean_bad/cells_run.log 2>&1; then \
	  echo "$@: the stage passed a log with a changed cell"; exit 1; \
	fi
	grep 'the ECO changed cells' $(GRADE90B1_CHECK_DIR)/eco_clean_bad/cells_run.log
	sed 's/^Metal ECO: 0 slew and capacitance violations$$/Metal ECO: 1 slew and capacitance violations/' \
	  $(GRADE90B1_ECO_DIR)/eco.log > $(GRADE90B1_CHECK_DIR)/eco_clean_bad/slew.log
	! cmp -s $(GRADE90B1_ECO_DIR)/eco.log $(GRADE90B1_CHECK_DIR)/eco_clean_bad/slew.log
	if ( $(call grade90b1_electrical_clean,$(GRADE90B1_CHECK_DIR)/eco_clean_bad/slew.log) ) \
	  > $(GRADE90B1_CHECK_DIR)/eco_clean_bad/slew_run.log 2>&1; then \
	  echo "$@: the stage passed a log with a slew violation"; exit 1; \
	fi
	grep 'slew or capacitance violations remain' $(GRADE90B1_CHECK_DIR)/eco_clean_bad/slew_run.log
	@echo "$@: the stage failed on the antenna violation, the changed cell and the slew violation, as it should"

# Enable paths of the SRAM clock gates, the release terms included
grade90b1-enable-paths: $(GRADE90B1_FINAL_DIR)/enable_check.csv

$(GRADE90B1_FINAL_DIR)/enable_check.csv: $(GRADE90B1_FINAL_DEF) $(GRADE90_GATES) scripts/enable_paths.tcl | grade90b1-clock-check
	set -o pipefail; env $(GRADE90B1_CLOCK_CHECK_ENV) CAPTURE_SDC_FILE=$(GRADE90B0_CAPTURE_SDC) \
	  CLOCK_GATES=$(GRADE90_GATES) SCAN_CHAINS=$(GRADE90B1_CHAINS) \
	  SPEF_SS=$(GRADE90B1_FINAL_DIR)/clock_check_ss.spef SPEF_FF=$(GRADE90B1_FINAL_DIR)/clock_check_ff.spef \
	  OUTPUT=$@.new $(OPENROAD) -no_init -exit scripts/enable_paths.tcl 2>&1 | tee $(GRADE90B1_FINAL_DIR)/enable_check.log
	mv $@.new $@

# Arrivals at every SRAM clock pin
grade90b1-arrivals: $(GRADE90B1_DIR)/final_measure/arrivals.csv

$(GRADE90B1_DIR)/final_measure/arrivals.csv: $(GRADE90B1_FINAL_DEF) flow/eco_measure.tcl $(GRADE90B0_SCHEDULE)
	mkdir -p $(@D)
	set -o pipefail; env $(GRADE90B0_MEASURE_ENV) ROUTE_DEF=$(GRADE90B1_FINAL_DEF) SCHEDULE=$(GRADE90B0_SCHEDULE) \
	  RESULTS_DIR=$(@D) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/eco_measure.tcl 2>&1 | tee $(@D)/measure.log

# scan_en at every end, on the wires of B1's clock check
GRADE90B1_SCAN_ENABLE_DIR := $(GRADE90B1_CHECK_DIR)/scan_enable
GRADE90B1_SCAN_ENABLE_ENV = $(GRADE90B0_SCAN_ENABLE_ENV) CHECK_DEF=$(GRADE90B1_FINAL_DEF) \
  SPEF_SS=$(GRADE90B1_FINAL_DIR)/clock_check_ss.spef SPEF_FF=$(GRADE90B1_FINAL_DIR)/clock_check_ff.spef

grade90b1-scan-enable-paths: scripts/scan_enable_paths.tcl $(GRADE90B0_SHIFT_SDC) $(GRADE90B0_CAPTURE_SDC) \
  $(SRAM_ANTENNA_LEF) $(SRAM_FLOW_LIB) | grade90b1-clock-check
	mkdir -p $(GRADE90B1_SCAN_ENABLE_DIR)
	env $(GRADE90B1_SCAN_ENABLE_ENV) SHIFT_SDC_FILE=$(GRADE90B0_SHIFT_SDC) CAPTURE_SDC_FILE=$(GRADE90B0_CAPTURE_SDC) \
	  OUTPUT=$(GRADE90B1_SCAN_ENABLE_DIR)/scan_enable_paths.csv \
	  $(OPENROAD) -no_init -threads $(GRADE90B0_SCAN_ENABLE_THREADS) -exit scripts/scan_enable_paths.tcl 2>&1 | \
	  tee $(GRADE90B1_SCAN_ENABLE_DIR)/scan_enable_paths.log
	grep -q '^PASS  scan_en paths: ' $(GRADE90B1_SCAN_ENABLE_DIR)/scan_enable_paths.log

# Hand-off views of B1
# As B0's, in a folder of their own, with each mode's SDC by corner and the spare list of taken and left cells.
.PHONY: grade90b1-handoff
grade90b1-handoff: $(GRADE90B1_FINAL_DIR)/$(FLOW_DESIGN).gds
	+$(call handoff_layout,$(GRADE90B1_FINAL_DIR),$(GRADE90B1_DIR)/handoff,$(GRADE90B1_CHAINS),$(GRADE90B1_SIGNOFF_CONFIG),$(GRADE90B0_FUNC_SDC) $(GRADE90B0_SHIFT_SDC) $(GRADE90B0_CAPTURE_SDC)) \
	  HANDOFF_SDC_BY_CORNER=1
	+$(MAKE) grade90b1-spare-list
	test -s $(GRADE90B1_SPARE_LIST)

ifeq ($(HANDOFF_DIR),build/handoff)
handoff: grade90b1-handoff
endif
