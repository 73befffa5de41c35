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

# Activity of the held reset
# A power run ends at the last held edge without a release, and its activity starts after
# GRADE90B1_HELD_SKIP edges, so that it covers the steady held reset alone. Its pulse limit is the
# number of held edges, since the targets above judge the pulses. The start is given in picoseconds.
GRADE90B1_HELD_SKIP := 100
GRADE90B1_HELD_WINDOW := $(shell echo $$(($(GRADE90B1_HELD_CYCLES) - $(GRADE90B1_HELD_SKIP))))
GRADE90B1_HELD_START := $(shell python3 -c 'print(round($(GRADE90B1_HELD_SKIP) * $(GRADE90_PERIOD_NS) * 1000))')
GRADE90B1_HELD_ACTIVITY = $(subst FILE,$(1),$(subst SCOPE,held_reset_tb.dut,$(subst START,$(GRADE90B1_HELD_START),$(SIM_ACTIVITY))))

# Power at the typical corner
# The script extracts the layout with the typical rules, as the hand-off does for tt_025C_1v80, and reads
# the SRAM's typical view that the flow reads.
GRADE90B1_HELD_POWER_DIR := $(GRADE90B1_HELD_DIR)/power
GRADE90B1_HELD_B0_POWER_DIR := $(GRADE90B1_HELD_POWER_DIR)/b0
GRADE90B1_HELD_B1_POWER_DIR := $(GRADE90B1_HELD_POWER_DIR)/b1
GRADE90B1_HELD_THREADS := 4
GRADE90B1_HELD_POWER_ENV = TECH_LEF=$(FLOW_TECH_LEF) SC_LEF=$(FLOW_CELL_LEF) ADDITIONAL_LEFS=$(SRAM_LEF) \
  LIB_FILES=$(HANDOFF_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib ADDITIONAL_LIBS=$(SRAM_FLOW_LIB) \
  RC_RULES=$(HANDOFF_RC_DIR)/rules.openrcx.sky130A.$(HANDOFF_RC_tt_025C_1v80).calibre SDC_FILE=$(GRADE90_FUNC_SDC) \
  SAIF_SCOPE=held_reset_tb/dut

# Run and measure one layout. Arguments: folder, netlist, layout.
define grade90b1_held_power_rules
$(1)/inputs.sha: grade90b1-always $(GRADE90B1_HELD_INPUTS) $(SRAM_FLOW_LIB)
	@test -s $(2) || { echo "$$@: no netlist $(2), build that layout first"; exit 1; }
	@test -s $(3) || { echo "$$@: no layout $(3), build that layout first"; exit 1; }
	@scripts/stamp.sh $$@ $(2) $(3) $(GRADE90B1_HELD_BENCH) $(ECO2_SRAM_MODEL) $(SRAM_FLOW_LIB) $(GRADE90_FUNC_SDC) \
	  scripts/held_reset_power.tcl grade90b1/power.mk

$(1)/activity.saif: $(1)/inputs.sha
	rm -f $$@
	$$(call grade90b1_held_run,$(1)/run.log,$(GRADE90_SIMULATE) $(SIM_NETLIST_START) $(ECO2_SRAM_MODEL) $(2) \
	  $$(call GRADE90B1_HELD_ACTIVITY,$$@),+release_cycles=0 +max_pulses=$(GRADE90B1_HELD_CYCLES),pass,$$@)
	test -s $$@

$(1)/figures.txt: $(1)/activity.saif
	rm -f $$@
	set -o pipefail; env $(GRADE90B1_HELD_POWER_ENV) FINAL_DEF=$(3) SAIF_FILE=$$< RESULTS_DIR=$(1) \
	  $(OPENROAD) -no_init -threads $(GRADE90B1_HELD_THREADS) -exit scripts/held_reset_power.tcl 2>&1 | tee $(1)/power.log
	test -s $$@
	grep -qx 'window_cycles $(GRADE90B1_HELD_WINDOW)' $$@ || \
	  { echo "$$@: the activity does not cover $(GRADE90B1_HELD_WINDOW) held edges"; exit 1; }
endef
$(eval $(call grade90b1_held_power_rules,$(GRADE90B1_HELD_B0_POWER_DIR),$(GRADE90B1_HELD_B0_NETLIST),$(GRADE90B1_HELD_B0_DEF)))
$(eval $(call grade90b1_held_power_rules,$(GRADE90B1_HELD_B1_POWER_DIR),$(GRADE90B1_HELD_B1_NETLIST),$(GRADE90B1_HELD_B1_DEF)))

# Macro clock power of B1 against B0
# The macro clock power is the internal power of the eight macros, which the SRAM view puts on their
# clock pins alone. B1's must be at most one tenth of B0's.
GRADE90B1_HELD_FIGURE = $$(awk '$$1 == "$(2)" { print $$2 }' $(1))

.PHONY: grade90b1-held-reset-power grade90b1-held-reset-power-bad
grade90b1-held-reset-power: $(GRADE90B1_HELD_B0_POWER_DIR)/figures.txt $(GRADE90B1_HELD_B1_POWER_DIR)/figures.txt
	@echo "$@: power in a held reset of $(GRADE90B1_HELD_WINDOW) clk_smp cycles at tt_025C_1v80, in mW"
	@echo "$@: estimates, because the SRAM has a typical view only"
	@printf '%-8s %-34s %10s %12s %12s %12s\n' revision layout total macro_clock macros_total clock_gates
	@printf '%-8s %-34s %10s %12s %12s %12s\n' B0 $(GRADE90B1_HELD_B0_DEF) \
	  $(call GRADE90B1_HELD_FIGURE,$<,total_mw) $(call GRADE90B1_HELD_FIGURE,$<,macro_clock_mw) \
	  $(call GRADE90B1_HELD_FIGURE,$<,macro_total_mw) $(call GRADE90B1_HELD_FIGURE,$<,sram_clock_gates_mw)
	@printf '%-8s %-34s %10s %12s %12s %12s\n' B1 $(GRADE90B1_HELD_B1_DEF) \
	  $(call GRADE90B1_HELD_FIGURE,$(word 2,$^),total_mw) $(call GRADE90B1_HELD_FIGURE,$(word 2,$^),macro_clock_mw) \
	  $(call GRADE90B1_HELD_FIGURE,$(word 2,$^),macro_total_mw) $(call GRADE90B1_HELD_FIGURE,$(word 2,$^),sram_clock_gates_mw)
	before=$(call GRADE90B1_HELD_FIGURE,$<,macro_clock_mw); after=$(call GRADE90B1_HELD_FIGURE,$(word 2,$^),macro_clock_mw); \
	  awk -v before="$$before" -v after="$$after" 'BEGIN { exit !(before ~ /^[0-9.]+$$/ && after ~ /^[0-9.]+$$/) }' || \
	    { echo "$@: a macro clock figure is missing"; exit 1; }; \
	  awk -v before="$$before" -v after="$$after" 'BEGIN { exit !(before > 0 && after <= before / 10) }' || \
	    { echo "$@: FAIL B1's macro clock power, $$after mW, is more than one tenth of B0's, $$before mW"; exit 1; }; \
	  echo "$@: B1's macro clock power, $$after mW, is at most one tenth of B0's, $$before mW (estimates)"

# B0 in B1's place must fail the check
grade90b1-held-reset-power-bad: $(GRADE90B1_HELD_B0_POWER_DIR)/figures.txt
	rm -rf $(GRADE90B1_HELD_DIR)/power_bad
	mkdir -p $(GRADE90B1_HELD_DIR)/power_bad
	if $(MAKE) --no-print-directory grade90b1-held-reset-power GRADE90B1_HELD_B1_NETLIST=$(GRADE90B1_HELD_B0_NETLIST) \
	  GRADE90B1_HELD_B1_DEF=$(GRADE90B1_HELD_B0_DEF) GRADE90B1_HELD_B1_POWER_DIR=$(GRADE90B1_HELD_DIR)/power_bad/b1 \
	  > $(GRADE90B1_HELD_DIR)/power_bad/run.log 2>&1; then \
	  tail -n 20 $(GRADE90B1_HELD_DIR)/power_bad/run.log; echo "$@: the check passed B0 in B1's place"; exit 1; \
	fi
	grep '^grade90b1-held-reset-power: ' $(GRADE90B1_HELD_DIR)/power_bad/run.log
	grep -q "^grade90b1-held-reset-power: FAIL B1's macro clock power, .* is more than one tenth of B0's" \
	  $(GRADE90B1_HELD_DIR)/power_bad/run.log
	@echo "$@: the check failed B0 in B1's place, as it should"
