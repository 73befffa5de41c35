# Hand-off views

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS := 4
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_LIB_DIR := $(KIT_REF)/sky130_fd_sc_hd/lib
HANDOFF_RC_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/$(FLOW_DESIGN)_func_views.sdc

# Extraction rules by corner
HANDOFF_RC_ss_100C_1v60 := max
HANDOFF_RC_tt_025C_1v80 := nom
HANDOFF_RC_ff_n40C_1v95 := min

HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(FLOW_DESIGN)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(FLOW_DESIGN)_$(corner).spef)
HANDOFF_FILES := $(HANDOFF_DIR)/$(FLOW_DESIGN).gds $(HANDOFF_DIR)/$(FLOW_DESIGN).lef $(HANDOFF_DIR)/$(FLOW_DESIGN).v \
  $(HANDOFF_DIR)/$(FLOW_DESIGN)_power.v $(HANDOFF_DIR)/scan_chains.txt \
  $(HANDOFF_VIEWS) $(HANDOFF_SPEFS) $(HANDOFF_DIR)/$(notdir $(FUNC_SDC)) $(HANDOFF_DIR)/$(notdir $(SHIFT_SDC))

HANDOFF_ENV = TECH_LEF=$(FLOW_TECH_LEF) SC_LEF=$(FLOW_CELL_LEF) ADDITIONAL_LEFS=$(SRAM_ANTENNA_LEF) \
  ADDITIONAL_LIBS=$(SRAM_FLOW_LIB) NUM_CORES=$(HANDOFF_THREADS) FINAL_DEF=$(FINAL_DIR)/$(FLOW_DESIGN).def \
  RESULTS_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_OPENROAD = $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff handoff-check handoff-check-bad
handoff: $(HANDOFF_FILES) $(HANDOFF_WORK)/checked

$(HANDOFF_DIR) $(HANDOFF_WORK):
	mkdir -p $@

$(FINAL_DIR)/$(FLOW_DESIGN).v: $(FINAL_DIR)/$(FLOW_DESIGN).def

# Copy the layout, netlist and constraints
$(HANDOFF_DIR)/$(FLOW_DESIGN).gds: $(FINAL_DIR)/$(FLOW_DESIGN).gds | $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/$(FLOW_DESIGN).v: $(FINAL_DIR)/$(FLOW_DESIGN).v | $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/$(FLOW_DESIGN)_power.v: $(FINAL_DIR)/$(FLOW_DESIGN).def | $(HANDOFF_DIR)
	cp $(FINAL_DIR)/$(FLOW_DESIGN)_power.v $@
$(HANDOFF_DIR)/scan_chains.txt: $(PLACE_DIR)/$(FLOW_DESIGN).odb | $(HANDOFF_DIR)
	cp $(PLACE_DIR)/scan_chains.txt $@
$(HANDOFF_DIR)/$(notdir $(FUNC_SDC)): $(FUNC_SDC) | $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/$(notdir $(SHIFT_SDC)): $(SHIFT_SDC) | $(HANDOFF_DIR)
	cp $< $@

# Abstract of the block
$(HANDOFF_DIR)/$(FLOW_DESIGN).lef: $(FINAL_DIR)/$(FLOW_DESIGN).def $(SRAM_ANTENNA_LEF) flow/handoff.tcl flow/settings.tcl \
  | $(HANDOFF_WORK)
	set -o pipefail; env $(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/abstract.log

# Constraints for the timing views
# The views are written without driving cells on the inputs. A driving cell names a cell of the
# slow library, and the model would count it into every arc from the clock port.
$(HANDOFF_VIEW_SDC): $(FUNC_SDC) | $(HANDOFF_WORK)
	test $$(grep -c '^ *set_driving_cell' $<) -ge 1
	sed '/^ *set_driving_cell/d' $< > $@.new
	! grep -q 'set_driving_cell' $@.new
	mv $@.new $@

# Timing view and parasitics of one corner
# Each corner runs in a session of its own, since with several corners loaded every view would
# take the slow corner's clock-to-output delays.
$(HANDOFF_DIR)/$(FLOW_DESIGN)_%.lib $(HANDOFF_DIR)/$(FLOW_DESIGN)_%.spef: $(FINAL_DIR)/$(FLOW_DESIGN).def $(HANDOFF_VIEW_SDC) \
  $(SRAM_FLOW_LIB) $(SRAM_ANTENNA_LEF) flow/handoff_corner.tcl flow/settings.tcl | $(HANDOFF_WORK)
	test -n "$(HANDOFF_RC_$*)"
	set -o pipefail; env $(HANDOFF_ENV) HANDOFF_CORNER=$* VIEW_SDC=$(HANDOFF_VIEW_SDC) \
	  LIB_FILES=$(HANDOFF_LIB_DIR)/sky130_fd_sc_hd__$*.lib \
	  RC_RULES=$(HANDOFF_RC_DIR)/rules.openrcx.sky130A.$(HANDOFF_RC_$*).calibre \
	  $(HANDOFF_OPENROAD) flow/handoff_corner.tcl 2>&1 | tee $(HANDOFF_WORK)/views_$*.log

# Read the views back
HANDOFF_CHECK_ENV = TECH_LEF=$(FLOW_TECH_LEF) ADDITIONAL_LIBS=$(SRAM_FLOW_LIB) FINAL_DEF=$(FINAL_DIR)/$(FLOW_DESIGN).def
STA ?= sta

handoff-check: $(HANDOFF_WORK)/checked

$(HANDOFF_WORK)/checked: $(HANDOFF_FILES) $(FINAL_DIR)/$(FLOW_DESIGN).def scripts/check_handoff.tcl
	rm -f $@
	for file in $(HANDOFF_FILES); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
	env $(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(HANDOFF_DIR) CHECK_VIEW=abstract \
	  $(HANDOFF_OPENROAD) scripts/check_handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/check_abstract.log
	slower=; for corner in $(HANDOFF_CORNERS); do \
	  env $(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(HANDOFF_DIR) CHECK_VIEW=$$corner SLOWER_CORNER=$$slower \
	    LIB_FILES=$(HANDOFF_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib \
	    $(STA) -no_init -threads $(HANDOFF_THREADS) -exit scripts/check_handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/check_$$corner.log; \
	  slower=$$corner; \
	done
	touch $@

# A view with a missing pin, arc or net must fail the check
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_BAD_CORNER := $(firstword $(HANDOFF_CORNERS))

handoff-check-bad: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	cp $(HANDOFF_DIR)/$(FLOW_DESIGN).v $(HANDOFF_BAD)/
	awk '/^  PIN VGND/ { skip = 1 } !skip { print } /^  END VGND/ { skip = 0 }' $(HANDOFF_DIR)/$(FLOW_DESIGN).lef \
	  | awk '/^ *OBS/ { obs = 1 } obs && /^ *LAYER/ { skip = ($$2 == "met2") } obs && /^ *END/ { obs = 0; skip = 0 } !skip { print }' \
	  > $(HANDOFF_BAD)/$(FLOW_DESIGN).lef
	sed '/related_pin *: *"clk_host"/d' $(HANDOFF_DIR)/$(FLOW_DESIGN)_$(HANDOFF_BAD_CORNER).lib \
	  > $(HANDOFF_BAD)/$(FLOW_DESIGN)_$(HANDOFF_BAD_CORNER).lib
	awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	  $(HANDOFF_DIR)/$(FLOW_DESIGN)_$(HANDOFF_BAD_CORNER).spef > $(HANDOFF_BAD)/$(FLOW_DESIGN)_$(HANDOFF_BAD_CORNER).spef
	if env $(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(HANDOFF_BAD) CHECK_VIEW=abstract \
	  $(HANDOFF_OPENROAD) scripts/check_handoff.tcl > $(HANDOFF_BAD)/check_abstract.log 2>&1; then \
	  echo "handoff-check-bad: the check passed an abstract without its ground pin and met2 obstruction"; exit 1; \
	fi
	grep "^FAIL" $(HANDOFF_BAD)/check_abstract.log
	grep -q "^FAIL  lef/supply/VGND" $(HANDOFF_BAD)/check_abstract.log
	grep -q "^FAIL  lef/obstruction/met2" $(HANDOFF_BAD)/check_abstract.log
	if env $(HANDOFF_CHECK_ENV) HANDOFF_DIR=$(HANDOFF_BAD) CHECK_VIEW=$(HANDOFF_BAD_CORNER) \
	  LIB_FILES=$(HANDOFF_LIB_DIR)/sky130_fd_sc_hd__$(HANDOFF_BAD_CORNER).lib \
	  $(STA) -no_init -threads $(HANDOFF_THREADS) -exit scripts/check_handoff.tcl > $(HANDOFF_BAD)/check_corner.log 2>&1; then \
	  echo "handoff-check-bad: the check passed a view without host arcs and parasitics without a net"; exit 1; \
	fi
	grep "^FAIL" $(HANDOFF_BAD)/check_corner.log
	grep -q "^FAIL  spef/$(HANDOFF_BAD_CORNER)" $(HANDOFF_BAD)/check_corner.log
	grep -q "^FAIL  lib/$(HANDOFF_BAD_CORNER)/host_inputs" $(HANDOFF_BAD)/check_corner.log
	@echo "handoff-check-bad: the check failed on each damaged view, as it must"
