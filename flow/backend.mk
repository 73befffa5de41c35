# Clock tree, routing and finishing

FAST_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_ANTENNA_LEF := build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef
CELL_GDS := $(KIT_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(KIT_REF)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
LAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
RC_RULES_SLOW := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_FAST := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
BACKEND_ENV = $(FLOW_ENV) FAST_LIB_FILES=$(FAST_LIB) SRAM_ANTENNA_LEF=$(SRAM_ANTENNA_LEF) \
  RC_RULES_SLOW=$(RC_RULES_SLOW)

# Stage folders
CTS_DIR := build/cts
ROUTE_DIR := build/route
ECO_DIR := build/eco
FINAL_DIR := build/final
LAYOUT_PICTURE := doc/images/layout.png

.PHONY: cts route eco finish clock-check clock-check-bad backend backend-always
cts: $(CTS_DIR)/$(FLOW_DESIGN).odb
route: $(ROUTE_DIR)/$(FLOW_DESIGN).odb
eco: $(ECO_DIR)/$(FLOW_DESIGN).odb
finish: $(FINAL_DIR)/$(FLOW_DESIGN).gds $(LAYOUT_PICTURE)
backend: finish clock-check clock-check-bad

$(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR):
	mkdir -p $@

# SRAM LEF with antenna gate areas
# The kit's LEF states no gate area on the SRAM inputs. Every input pin gets 0.06 um2 in a
# run-time copy, which routing and sign-off read.
$(SRAM_ANTENNA_LEF): $(SRAM_LEF)
	mkdir -p $(@D)
	sed '/^ *DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.new
	test $$(grep -c ANTENNAGATEAREA $@.new) -eq $$(grep -c 'DIRECTION INPUT' $<)
	mv $@.new $@

# Clock tree, skew schedule and repair
$(CTS_DIR)/inputs.sha: backend-always $(PLACE_DIR)/$(FLOW_DESIGN).odb | $(CTS_DIR)
	@scripts/stamp.sh $@ $(PLACE_DIR)/$(FLOW_DESIGN).odb $(FUNC_SDC) $(SHIFT_SDC) $(SRAM_FLOW_LIB) \
	  flow/settings.tcl flow/timing.tcl flow/cts.tcl

$(CTS_DIR)/$(FLOW_DESIGN).odb: $(CTS_DIR)/inputs.sha
	set -o pipefail; env $(BACKEND_ENV) PLACE_ODB=$(PLACE_DIR)/$(FLOW_DESIGN).odb RESULTS_DIR=$(CTS_DIR) \
	  $(PNR) flow/cts.tcl 2>&1 | tee $(CTS_DIR)/cts.log

$(CTS_DIR)/skew_schedule.csv $(CTS_DIR)/$(FLOW_DESIGN).def: $(CTS_DIR)/$(FLOW_DESIGN).odb

# Global and detailed routing, antennas and routed repair
$(ROUTE_DIR)/inputs.sha: backend-always $(CTS_DIR)/$(FLOW_DESIGN).odb $(SRAM_ANTENNA_LEF) | $(ROUTE_DIR)
	@scripts/stamp.sh $@ $(CTS_DIR)/$(FLOW_DESIGN).odb $(SRAM_ANTENNA_LEF) $(FUNC_SDC) $(SHIFT_SDC) \
	  flow/settings.tcl flow/timing.tcl flow/route.tcl

$(ROUTE_DIR)/$(FLOW_DESIGN).odb: $(ROUTE_DIR)/inputs.sha
	set -o pipefail; env $(BACKEND_ENV) CTS_ODB=$(CTS_DIR)/$(FLOW_DESIGN).odb RESULTS_DIR=$(ROUTE_DIR) \
	  $(PNR) flow/route.tcl 2>&1 | tee $(ROUTE_DIR)/route.log

$(ROUTE_DIR)/$(FLOW_DESIGN).def: $(ROUTE_DIR)/$(FLOW_DESIGN).odb

# Clock arrivals and parasitics of the routed layout
# The open extractor and timer measure the routed layout as the clock check and sign-off do.
MEASURE_ENV = TECH_LEF=$(FLOW_TECH_LEF) SC_LEF=$(FLOW_CELL_LEF) ADDITIONAL_LEFS=$(SRAM_ANTENNA_LEF) \
  LIB_FILES=$(FLOW_SLOW_LIB) FAST_LIB_FILES=$(FAST_LIB) ADDITIONAL_LIBS=$(SRAM_FLOW_LIB) \
  SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) RC_RULES_SLOW=$(RC_RULES_SLOW) RC_RULES_FAST=$(RC_RULES_FAST)

$(ECO_DIR)/measure.sha: backend-always $(ROUTE_DIR)/$(FLOW_DESIGN).odb | $(ECO_DIR)
	@scripts/stamp.sh $@ $(ROUTE_DIR)/$(FLOW_DESIGN).odb $(CTS_DIR)/skew_schedule.csv $(FUNC_SDC) $(SHIFT_SDC) \
	  flow/timing.tcl flow/eco_measure.tcl

$(ECO_DIR)/arrivals.csv: $(ECO_DIR)/measure.sha
	set -o pipefail; env $(MEASURE_ENV) ROUTE_DEF=$(ROUTE_DIR)/$(FLOW_DESIGN).def SCHEDULE=$(CTS_DIR)/skew_schedule.csv \
	  RESULTS_DIR=$(ECO_DIR) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/eco_measure.tcl 2>&1 | tee $(ECO_DIR)/measure.log

# Slew repair, schedule trim and antenna margin on the routed layout
$(ECO_DIR)/inputs.sha: backend-always $(ECO_DIR)/arrivals.csv | $(ECO_DIR)
	@scripts/stamp.sh $@ $(ECO_DIR)/arrivals.csv $(ROUTE_DIR)/$(FLOW_DESIGN).odb $(FUNC_SDC) $(SHIFT_SDC) \
	  flow/settings.tcl flow/timing.tcl flow/eco.tcl

$(ECO_DIR)/$(FLOW_DESIGN).odb: $(ECO_DIR)/inputs.sha
	set -o pipefail; env $(BACKEND_ENV) ROUTE_ODB=$(ROUTE_DIR)/$(FLOW_DESIGN).odb ECO_SPEF=$(ECO_DIR)/routed_ss.spef \
	  ARRIVALS=$(ECO_DIR)/arrivals.csv SCHEDULE=$(CTS_DIR)/skew_schedule.csv RESULTS_DIR=$(ECO_DIR) \
	  $(PNR) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log

$(ECO_DIR)/$(FLOW_DESIGN).def: $(ECO_DIR)/$(FLOW_DESIGN).odb

# Fill, final DEF and netlists
$(FINAL_DIR)/$(FLOW_DESIGN).def: $(ECO_DIR)/$(FLOW_DESIGN).odb flow/finish.tcl | $(FINAL_DIR)
	set -o pipefail; env $(BACKEND_ENV) ROUTE_ODB=$(ECO_DIR)/$(FLOW_DESIGN).odb RESULTS_DIR=$(FINAL_DIR) \
	  $(PNR) flow/finish.tcl 2>&1 | tee $(FINAL_DIR)/finish.log

# GDS and layout picture
$(FINAL_DIR)/$(FLOW_DESIGN).gds $(LAYOUT_PICTURE) &: $(FINAL_DIR)/$(FLOW_DESIGN).def $(SRAM_ANTENNA_LEF) \
  scripts/gds_merge.py
	mkdir -p $(dir $(LAYOUT_PICTURE))
	$(PYTHON) scripts/gds_merge.py --def $(FINAL_DIR)/$(FLOW_DESIGN).def \
	  --lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) --lef $(SRAM_ANTENNA_LEF) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --tech $(LAYOUT_TECH) \
	  --picture $(LAYOUT_PICTURE) --output $(FINAL_DIR)/$(FLOW_DESIGN).gds

# Clock tree check on the routed layout
CLOCK_CHECK_ENV = TECH_LEF=$(FLOW_TECH_LEF) SC_LEF=$(FLOW_CELL_LEF) ADDITIONAL_LEFS=$(SRAM_ANTENNA_LEF) \
  LIB_FILES=$(FLOW_SLOW_LIB) FAST_LIB_FILES=$(FAST_LIB) ADDITIONAL_LIBS=$(SRAM_FLOW_LIB) \
  SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) RC_RULES_SLOW=$(RC_RULES_SLOW) RC_RULES_FAST=$(RC_RULES_FAST) \
  HOLD_CELLS="$(CTS_DIR)/hold_cells.txt $(ROUTE_DIR)/hold_cells.txt" CHECK_DEF=$(FINAL_DIR)/$(FLOW_DESIGN).def

clock-check: $(FINAL_DIR)/$(FLOW_DESIGN).def $(CTS_DIR)/skew_schedule.csv
	set -o pipefail; env $(CLOCK_CHECK_ENV) SCHEDULE=$(CTS_DIR)/skew_schedule.csv \
	  CHECK_SPEF=$(FINAL_DIR)/clock_check.spef \
	  $(OPENROAD) -no_init -exit scripts/clock_check.tcl 2>&1 | tee $(FINAL_DIR)/clock_check.log

# A schedule with a wrong offset must fail the clock tree check
clock-check-bad: $(FINAL_DIR)/$(FLOW_DESIGN).def $(CTS_DIR)/skew_schedule.csv
	tclsh tests/cases/schedule_wrong_offset.tcl $(CTS_DIR)/skew_schedule.csv $(FINAL_DIR)/schedule_wrong_offset.csv
	if env $(CLOCK_CHECK_ENV) SCHEDULE=$(FINAL_DIR)/schedule_wrong_offset.csv \
	  CHECK_SPEF=$(FINAL_DIR)/schedule_wrong_offset.spef \
	  $(OPENROAD) -no_init -exit scripts/clock_check.tcl > $(FINAL_DIR)/schedule_wrong_offset.log 2>&1; then \
	  cat $(FINAL_DIR)/schedule_wrong_offset.log; \
	  echo "clock-check-bad: the check passed a schedule with a wrong offset"; exit 1; \
	else \
	  group=$$(sed -n 2p $(FINAL_DIR)/schedule_wrong_offset.csv | cut -d , -f 1); \
	  grep -E "^FAIL  offset/$$group/" $(FINAL_DIR)/schedule_wrong_offset.log; \
	  grep -q "^FAIL  offset/$$group/ss_func" $(FINAL_DIR)/schedule_wrong_offset.log; \
	  echo "clock-check-bad: the check failed as expected"; \
	fi
