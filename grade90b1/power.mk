# Revision B1 of the 90 MHz grade: power in a held reset

# Held reset runs
# The bench holds rst_smp_n and rst_host_n low for GRADE90B1_HELD_CYCLES clk_smp edges with both clocks
# running, counts the pulses at the 16 macro clock pins, releases both resets and runs on for
# GRADE90B1_HELD_RELEASE edges. B1 may pulse each pin once in the held reset, at the first edge, where a
# select register that power-up left set closes its gate. B0's gates stay open throughout, so its runs
# must fail that limit at all 16 pins.
GRADE90B1_HELD_DIR := $(GRADE90B1_DIR)/held_reset
GRADE90B1_HELD_BENCH := tests/grade90b1/held_reset_tb.sv
GRADE90B1_HELD_CYCLES := 10000
GRADE90B1_HELD_RELEASE := 40
GRADE90B1_HELD_LIMIT := 1
GRADE90B1_HELD_ARGS = $(GRADE90_PERIOD) +held_cycles=$(GRADE90B1_HELD_CYCLES)
GRADE90B1_HELD_INPUTS = $(GRADE90_DIR)/sources.done $(GRADE90B1_DIR)/sources.done $(ECO2_SRAM_MODEL) $(GRADE90B1_HELD_BENCH)

# Routed netlists and layouts
# Neither layout is a prerequisite, so that these targets never start the flow. Each part checks its
# netlist first and fails where it is missing.
GRADE90B1_HELD_B0_NETLIST := $(GRADE90B0_FINAL_DIR)/$(FLOW_DESIGN).v
GRADE90B1_HELD_B0_DEF := $(GRADE90B0_FINAL_DIR)/$(FLOW_DESIGN).def
GRADE90B1_HELD_B1_NETLIST := $(GRADE90B1_DIR)/final/$(FLOW_DESIGN).v
GRADE90B1_HELD_B1_DEF := $(GRADE90B1_DIR)/final/$(FLOW_DESIGN).def

# Check that a netlist or layout exists. Arguments: file, target name.
define grade90b1_held_present
	@test -s $(1) || { echo "$(2): no $(1), build that layout first"; exit 1; }
endef

# Run the bench and judge it
# The table of pulses is printed from the log. A run that should pass must print HELD RESET PASS and no
# ERROR line. A run that should fail must fail the limit at all 16 pins and nothing else. Arguments:
# log, simulator command with the design files, plusargs, pass or fail, target name.
define grade90b1_held_run
	mkdir -p $(dir $(1))
	@echo "$(5): $(notdir $(basename $(1))), log in $(1)"
	start=$$(date +%s); \
	  $(2) $(GRADE90B1_HELD_BENCH) $(GRADE90B1_HELD_ARGS) $(3) > $(1) 2>&1 || true; \
	  echo "$(5): $(notdir $(basename $(1))) took $$(($$(date +%s) - start)) s"
	grep -q '^test held_reset, clk_smp $(GRADE90_PERIOD_TEXT) ns, ' $(1) || \
	  { tail -n 20 $(1); echo "$(5): $(1) did not run at clk_smp $(GRADE90_PERIOD_TEXT) ns"; exit 1; }
	sed -n '/^pulses: held = /,/^held reset: [0-9]* macro clock pins, /p' $(1)
	grep -q '^held reset: 16 macro clock pins, ' $(1) || { echo "$(5): $(1) did not count 16 macro clock pins"; exit 1; }
	$(if $(filter pass,$(4)), \
	  { grep -qx 'HELD RESET PASS' $(1) && ! grep -q '^ERROR' $(1); } || \
	    { grep '^ERROR' $(1) | head -n 20; echo "$(5): $(1) failed"; exit 1; }, \
	  { grep -qx 'HELD RESET FAIL' $(1) && \
	    test $$(grep -c '^ERROR held reset: .* pulsed [0-9]* times in $(GRADE90B1_HELD_CYCLES) held edges, more than ' $(1)) -eq 16 && \
	    test $$(grep -c '^ERROR held reset: ' $(1)) -eq 16; } || \
	    { grep '^ERROR' $(1) | head -n 20; echo "$(5): $(1) did not fail the limit at all 16 pins alone"; exit 1; })
endef

# Held reset on RTL
.PHONY: grade90b1-held-reset grade90b1-held-reset-netlist
grade90b1-held-reset: $(GRADE90B1_HELD_INPUTS)
	$(call grade90b1_held_run,$(GRADE90B1_HELD_DIR)/rtl/b0.log,$(GRADE90_SIMULATE) $(ECO2_SRAM_MODEL) $(GRADE90_RTL_FILES),\
	  +release_cycles=$(GRADE90B1_HELD_RELEASE) +max_pulses=$(GRADE90B1_HELD_LIMIT),fail,$@)
	$(call grade90b1_held_run,$(GRADE90B1_HELD_DIR)/rtl/b1.log,$(GRADE90_SIMULATE) $(ECO2_SRAM_MODEL) $(GRADE90B1_RTL_FILES),\
	  +release_cycles=$(GRADE90B1_HELD_RELEASE) +max_pulses=$(GRADE90B1_HELD_LIMIT),pass,$@)
	@echo "$@: B1's RTL held every macro clock pin to at most $(GRADE90B1_HELD_LIMIT) pulse in the held reset, and B0's failed that limit at all 16 pins"

# Held reset on the routed netlists
# Every cell flop and latch starts at 1, as in the other netlist runs.
grade90b1-held-reset-netlist: $(GRADE90B1_HELD_INPUTS)
	$(call grade90b1_held_present,$(GRADE90B1_HELD_B0_NETLIST),$@)
	$(call grade90b1_held_run,$(GRADE90B1_HELD_DIR)/netlist/b0.log,$(GRADE90_SIMULATE) $(SIM_NETLIST_START) $(ECO2_SRAM_MODEL) \
	  $(GRADE90B1_HELD_B0_NETLIST),+release_cycles=$(GRADE90B1_HELD_RELEASE) +max_pulses=$(GRADE90B1_HELD_LIMIT),fail,$@)
	$(call grade90b1_held_present,$(GRADE90B1_HELD_B1_NETLIST),$@)
	$(call grade90b1_held_run,$(GRADE90B1_HELD_DIR)/netlist/b1.log,$(GRADE90_SIMULATE) $(SIM_NETLIST_START) $(ECO2_SRAM_MODEL) \
	  $(GRADE90B1_HELD_B1_NETLIST),+release_cycles=$(GRADE90B1_HELD_RELEASE) +max_pulses=$(GRADE90B1_HELD_LIMIT),pass,$@)
	@echo "$@: B1's routed netlist held every macro clock pin to at most $(GRADE90B1_HELD_LIMIT) pulse in the held reset, and B0's failed that limit at all 16 pins"
