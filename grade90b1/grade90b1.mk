# Revision B1 of the 90 MHz grade: the metal-only ECO on B0
# B1 connects spare cells of B0's routed layout in metal alone: at each inverter of the core reset that
# feeds SRAM clock gate enables, a spare flop and a spare NOR2 (grade90b1/release_sites.csv).

GRADE90B1_SITES := grade90b1/release_sites.csv
GRADE90B1_ECO_DIR := $(GRADE90B1_DIR)/eco
GRADE90B1_FINAL_DIR := $(GRADE90B1_DIR)/final
GRADE90B1_PICTURE := doc/images/layout_90_b1.png
GRADE90B1_START := $(GRADE90B0_FINAL_DIR)/$(FLOW_DESIGN).odb

.PHONY: grade90b1-eco grade90b1-layout
grade90b1-eco: $(GRADE90B1_ECO_DIR)/$(FLOW_DESIGN).odb
grade90b1-layout: $(GRADE90B1_FINAL_DIR)/$(FLOW_DESIGN).gds $(GRADE90B1_PICTURE)

# Connect the spares and route the changed nets
$(GRADE90B1_ECO_DIR)/inputs.sha: grade90b1-always $(GRADE90B1_START)
	@scripts/stamp.sh $@ $(GRADE90B1_START) $(GRADE90B1_SITES) $(GRADE90B0_FLOW_INPUTS) flow/metal_eco.tcl

$(GRADE90B1_ECO_DIR)/$(FLOW_DESIGN).odb: $(GRADE90B1_ECO_DIR)/inputs.sha
	set -o pipefail; env $(GRADE90B0_BACKEND_ENV) START_ODB=$(GRADE90B1_START) ECO_SITES=$(GRADE90B1_SITES) \
	  RESULTS_DIR=$(GRADE90B1_ECO_DIR) $(PNR) flow/metal_eco.tcl 2>&1 | tee $(GRADE90B1_ECO_DIR)/eco.log
	$(call grade90b0_routed_clean,$(GRADE90B1_ECO_DIR)/eco.log,Metal ECO)
	grep -q '^Metal ECO: 0 cell changes,' $(GRADE90B1_ECO_DIR)/eco.log || \
	  { grep '^Metal ECO: .*cell' $(GRADE90B1_ECO_DIR)/eco.log; echo "$@: the ECO changed cells"; exit 1; }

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
