# Layout flow

FLOW_DESIGN := xcor
FLOW_THREADS := 8
KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3

# Inputs
SYNTH_NETLIST ?= build/synth/xcor.v
FUNC_SDC ?= constraints/xcor_func.sdc
SHIFT_SDC ?= constraints/xcor_shift.sdc
SRAM_LEF := $(KIT_REF)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_FLOW_LIB ?= build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_flow.lib
FLOW_TECH_LEF := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
FLOW_CELL_LEF := $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
FLOW_SLOW_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

FLOW_ENV = TECH_LEF=$(FLOW_TECH_LEF) SC_LEF=$(FLOW_CELL_LEF) ADDITIONAL_LEFS=$(SRAM_LEF) \
  LIB_FILES=$(FLOW_SLOW_LIB) ADDITIONAL_LIBS=$(SRAM_FLOW_LIB) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd NUM_CORES=$(FLOW_THREADS) \
  SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC)

# Stage folders
FLOORPLAN_DIR := build/floorplan
PLACE_DIR := build/place
CHECK_DIR := build/check

.PHONY: floorplan place picture check-floorplan check-floorplan-bad flow-always
floorplan: $(FLOORPLAN_DIR)/$(FLOW_DESIGN).odb
place: $(PLACE_DIR)/$(FLOW_DESIGN).odb
picture: doc/images/placement.png
ci: place check-floorplan check-floorplan-bad
signoff: place check-floorplan

$(FLOORPLAN_DIR) $(PLACE_DIR) $(CHECK_DIR) doc/images:
	mkdir -p $@

# Floorplan, power grid and scan swap
$(FLOORPLAN_DIR)/inputs.sha: flow-always | $(FLOORPLAN_DIR) $(SYNTH_NETLIST) $(SRAM_FLOW_LIB)
	@scripts/stamp.sh $@ $(SYNTH_NETLIST) $(SRAM_FLOW_LIB) flow/settings.tcl flow/floorplan.tcl \
	  flow/pdn.tcl flow/scan.tcl

$(FLOORPLAN_DIR)/$(FLOW_DESIGN).odb: $(FLOORPLAN_DIR)/inputs.sha
	env $(FLOW_ENV) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) RESULTS_DIR=$(FLOORPLAN_DIR) \
	  $(PNR) flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log
	$(LOG_CHECK) $(FLOORPLAN_DIR)/floorplan.log

# Global placement, scan stitch, repair and legalization
$(PLACE_DIR)/inputs.sha: flow-always $(FLOORPLAN_DIR)/$(FLOW_DESIGN).odb | $(PLACE_DIR)
	@scripts/stamp.sh $@ $(FLOORPLAN_DIR)/$(FLOW_DESIGN).odb $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl \
	  flow/place.tcl flow/scan_stitch.tcl

$(PLACE_DIR)/$(FLOW_DESIGN).odb: $(PLACE_DIR)/inputs.sha
	env $(FLOW_ENV) FLOORPLAN_ODB=$(FLOORPLAN_DIR)/$(FLOW_DESIGN).odb RESULTS_DIR=$(PLACE_DIR) \
	  $(PNR) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log
	$(LOG_CHECK) $(PLACE_DIR)/place.log

$(FLOORPLAN_DIR)/$(FLOW_DESIGN).def: $(FLOORPLAN_DIR)/$(FLOW_DESIGN).odb
$(PLACE_DIR)/$(FLOW_DESIGN).def: $(PLACE_DIR)/$(FLOW_DESIGN).odb

# Picture of the placed layout
CHECK_ENV = TECH_LEF=$(FLOW_TECH_LEF) SC_LEF=$(FLOW_CELL_LEF) ADDITIONAL_LEFS=$(SRAM_LEF) NUM_CORES=$(FLOW_THREADS)

doc/images/placement.png: $(PLACE_DIR)/$(FLOW_DESIGN).def scripts/picture.py | doc/images
	env $(CHECK_ENV) $(PYTHON) scripts/picture.py $(PLACE_DIR)/$(FLOW_DESIGN).def $@

# Floorplan and scan targets
check-floorplan: $(FLOORPLAN_DIR)/$(FLOW_DESIGN).def $(PLACE_DIR)/$(FLOW_DESIGN).def
	env $(CHECK_ENV) CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_DIR)/$(FLOW_DESIGN).def \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	env $(CHECK_ENV) CHECK_STAGE=place CHECK_DEF=$(PLACE_DIR)/$(FLOW_DESIGN).def \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# A pin moved to the wrong side must fail the check
check-floorplan-bad: $(PLACE_DIR)/$(FLOW_DESIGN).def | $(CHECK_DIR)
	env $(CHECK_ENV) CHECK_DEF=$(PLACE_DIR)/$(FLOW_DESIGN).def BAD_DEF=$(CHECK_DIR)/pin_wrong_side.def \
	  $(OPENROAD) -no_init -exit tests/cases/pin_wrong_side.tcl
	if env $(CHECK_ENV) CHECK_STAGE=place CHECK_DEF=$(CHECK_DIR)/pin_wrong_side.def \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/pin_wrong_side.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a pin on the wrong side"; exit 1; \
	fi
	grep "^MISS" $(CHECK_DIR)/pin_wrong_side.log
	grep -q "^MISS  pins.sides .*smp_valid" $(CHECK_DIR)/pin_wrong_side.log
	@echo "check-floorplan-bad: the check failed on the moved pin, as it must"
