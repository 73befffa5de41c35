# Revision B1 of the 90 MHz grade: the metal-only ECO on B0
# B1 connects spare cells of B0's routed layout in metal alone: at each inverter of the core reset that
# feeds SRAM clock gate enables, a spare flop and a spare NOR2 (grade90b1/release_sites.csv).

GRADE90B1_SITES := grade90b1/release_sites.csv
GRADE90B1_ECO_DIR := $(GRADE90B1_DIR)/eco
GRADE90B1_FINAL_DIR := $(GRADE90B1_DIR)/final
GRADE90B1_PICTURE := doc/images/layout_90_b1.png
GRADE90B1_START := $(GRADE90B0_FINAL_DIR)/$(FLOW_DESIGN).odb

# Synthesis of B1's RTL
# The layout is not made from this netlist. Sign-off proves B1's routed netlist equal to it.
GRADE90B1_SYNTH_DIR := $(GRADE90B1_DIR)/synth
GRADE90B1_NETLIST := $(GRADE90B1_SYNTH_DIR)/xcor.v

.PHONY: grade90b1-synth
grade90b1-synth: $(GRADE90B1_NETLIST)

$(GRADE90B1_SYNTH_DIR)/inputs.sha: grade90b1-always $(GRADE90B1_DIR)/sources.done $(SRAM_FLOW_LIB)
	@scripts/stamp.sh $@ $(GRADE90B1_RTL_FILES) $(GRADE90_FUNC_SDC) /opt/signoff/sdc.tcl $(SRAM_FLOW_LIB) tools/synth.tcl

$(GRADE90B1_NETLIST): $(GRADE90B1_SYNTH_DIR)/inputs.sha
	SYNTH_SDC=$(GRADE90_FUNC_SDC) $(SYNTH) tools/synth.tcl $(GRADE90B1_SYNTH_DIR) $(SRAM_FLOW_LIB) $(GRADE90B1_RTL_FILES) 2>&1 | \
	  tee $(GRADE90B1_SYNTH_DIR)/synth.log
	test -s $@

.PHONY: grade90b1-eco grade90b1-layout
grade90b1-eco: $(GRADE90B1_ECO_DIR)/$(FLOW_DESIGN).odb
grade90b1-layout: $(GRADE90B1_FINAL_DIR)/$(FLOW_DESIGN).gds $(GRADE90B1_PICTURE)

# Fail an ECO stage that added, removed, resized or moved a cell. Argument: log.
define grade90b1_cells_kept
grep -q '^Metal ECO: 0 cell changes,' $(1) || \
  { grep '^Metal ECO: .*cell' $(1); echo "$(1): the ECO changed cells"; exit 1; }
endef

# Fail an ECO stage that left a slew or capacitance violation. Argument: log.
define grade90b1_electrical_clean
grep -q '^Metal ECO: 0 slew and capacitance violations$$' $(1) || \
  { grep '^Metal ECO: .*slew and capacitance' $(1); echo "$(1): slew or capacitance violations remain"; exit 1; }
endef

# Connect the spares and route the changed nets
$(GRADE90B1_ECO_DIR)/inputs.sha: grade90b1-always $(GRADE90B1_START)
	@scripts/stamp.sh $@ $(GRADE90B1_START) $(GRADE90B1_SITES) $(GRADE90B0_FLOW_INPUTS) flow/metal_eco.tcl

$(GRADE90B1_ECO_DIR)/$(FLOW_DESIGN).odb: $(GRADE90B1_ECO_DIR)/inputs.sha
	set -o pipefail; env $(GRADE90B0_BACKEND_ENV) RC_RULES_FAST=$(RC_RULES_FAST) START_ODB=$(GRADE90B1_START) \
	  ECO_SITES=$(GRADE90B1_SITES) RESULTS_DIR=$(GRADE90B1_ECO_DIR) $(PNR) flow/metal_eco.tcl 2>&1 | \
	  tee $(GRADE90B1_ECO_DIR)/eco.log
	$(call grade90b0_routed_clean,$(GRADE90B1_ECO_DIR)/eco.log,Metal ECO)
	$(call grade90b1_cells_kept,$(GRADE90B1_ECO_DIR)/eco.log)
	$(call grade90b1_electrical_clean,$(GRADE90B1_ECO_DIR)/eco.log)

# Final DEF and netlists
# The finishing step of the other layouts; B0's fill is already in place, so it adds none.
$(GRADE90B1_FINAL_DIR)/inputs.sha: grade90b1-always $(GRADE90B1_ECO_DIR)/$(FLOW_DESIGN).odb
	@scripts/stamp.sh $@ $(GRADE90B1_ECO_DIR)/$(FLOW_DESIGN).odb $(GRADE90B0_FLOW_INPUTS) flow/finish.tcl

$(GRADE90B1_FINAL_DIR)/$(FLOW_DESIGN).def: $(GRADE90B1_FINAL_DIR)/inputs.sha
	set -o pipefail; env $(GRADE90B0_BACKEND_ENV) ROUTE_ODB=$(GRADE90B1_ECO_DIR)/$(FLOW_DESIGN).odb \
	  RESULTS_DIR=$(GRADE90B1_FINAL_DIR) $(PNR) flow/finish.tcl 2>&1 | tee $(GRADE90B1_FINAL_DIR)/finish.log

$(GRADE90B1_FINAL_DIR)/$(FLOW_DESIGN).v $(GRADE90B1_FINAL_DIR)/$(FLOW_DESIGN).odb: $(GRADE90B1_FINAL_DIR)/$(FLOW_DESIGN).def

# GDS and layout picture
$(GRADE90B1_FINAL_DIR)/$(FLOW_DESIGN).gds $(GRADE90B1_PICTURE) &: $(GRADE90B1_FINAL_DIR)/$(FLOW_DESIGN).def \
  $(SRAM_ANTENNA_LEF) scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $(GRADE90B1_FINAL_DIR)/$(FLOW_DESIGN).def \
	  --lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) --lef $(SRAM_ANTENNA_LEF) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --tech $(LAYOUT_TECH) \
	  --picture $(GRADE90B1_PICTURE) --output $(GRADE90B1_FINAL_DIR)/$(FLOW_DESIGN).gds

# Sign-off of B1
GRADE90B1_SIGNOFF_CONFIG ?= signoff/xcor_90_b1.toml

.PHONY: grade90b1-signoff-full
grade90b1-signoff-full: grade90b1-layout $(GRADE90B1_NETLIST) $(SRAM_ANTENNA_LEF)
	$(SIGNOFF) run $(GRADE90B1_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --record
