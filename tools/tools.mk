# Tool settings

# Tools
SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -threads 8 -exit
SIM := poppy
SIM_OPTIONS := sim --threads 4
EQUIV := eqcheck
LOG_CHECK := tools/check_log.sh
# The functional ECO takes its netlist in through the router's own command.
ECO_UPDATE_HOOK := tools/update_netlist.tcl

# Synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/xcor.v
SYNTH_INPUTS = $(RTL_FILES) constraints/xcor_func.sdc /opt/signoff/sdc.tcl $(SRAM_FLOW_LIB) tools/synth.tcl

.PHONY: synth sim equivalence tools-always
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: tools-always $(SRAM_FLOW_LIB)
	@scripts/stamp.sh $@ $(SYNTH_INPUTS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SRAM_FLOW_LIB) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Simulation
SIM_DIR := build/sim
BENCH_TOP := $(shell $(DESIGN_FIELD) bench top)
BENCH_FILES := $(shell $(DESIGN_FIELD) bench files)
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_MODELS := $(SIM_DIR)/sram_model.v

# Quiet the kit's SRAM model
$(SIM_DIR)/sram_model.v: $(SRAM_MODEL)
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@.new
	grep -q 'parameter VERBOSE = 0 ;' $@.new
	mv $@.new $@

SIM_CELLS := -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/,primitives.v sky130_fd_sc_hd.v)

# Start every cell flop and latch at 1
# A netlist run from X never clears a register without reset that its own gated clock loads, such as
# a select register of the release 1.2 SRAM clock gates, so its gated clock stays unknown.
SIM_NETLIST_START := -initreg 1

# Start the block's registers at random two-state values
# The caller puts the seed in place of SEED. The testbench keeps its own start values.
SIM_RANDOM_START := --two-state=random:SEED --two-state-module xcor

# Write the activity of one scope as SAIF
# The caller puts the file, the scope and the start time in place of FILE, SCOPE and START. The start
# is in the run's time precision (1 ps for the benches of this project), and the activity ends with
# the run.
SIM_ACTIVITY := --activity FILE --activity-scope SCOPE --activity-from START

sim: $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS)
	mkdir -p $(SIM_DIR)
	$(DESIGN_FIELD) bench plusargs > $(SIM_DIR)/runs.txt
	test -s $(SIM_DIR)/runs.txt
	failed=0; while read -r run; do \
	  log=$(SIM_DIR)/$$(echo $$run | tr -c 'a-z0-9=\n' _).log; \
	  echo "sim: $$run, log in $$log"; \
	  $(SIM) $(SIM_OPTIONS) --cache $(SIM_DIR)/cache --top $(BENCH_TOP) $(SIM_CELLS) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $$run \
	    > $$log 2>&1; \
	  { grep -qx "BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log && ! grep -q "^ERROR" $$log; } || \
	    { echo "sim: $$run failed"; failed=$$((failed + 1)); }; \
	done < $(SIM_DIR)/runs.txt; \
	test $$failed -eq 0

# Equivalence of the placed netlist
EQUIV_DIR := build/equivalence
EQUIV_LAYOUT ?= build/place/xcor.odb
EQUIV_INPUTS = $(EQUIV_LAYOUT) $(SYNTH_NETLIST) $(RTL_FILES) $(SRAM_FLOW_LIB) tools/eqcheck.sh

equivalence: $(EQUIV_DIR)/passed

.SECONDEXPANSION:
$(EQUIV_DIR)/inputs.sha: tools-always $$(EQUIV_LAYOUT) $(SYNTH_NETLIST)
	@scripts/stamp.sh $@ $(EQUIV_INPUTS)

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha
	rm -f $@
	SYNTH="$(SYNTH)" PNR="$(PNR)" EQUIV="$(EQUIV)" \
	  tools/eqcheck.sh $(EQUIV_LAYOUT) $(EQUIV_DIR) $(SYNTH_DIR)/stages $(SRAM_FLOW_LIB) $(RTL_FILES)
	cp $(EQUIV_DIR)/report.json $@

# Equivalence of another layout or netlist
# Arguments: layout, work folder, synthesis stages, SRAM Liberty, RTL files. Exit 1 is a difference and
# exit 2 no answer.
EQUIV_CHECK = SYNTH="$(SYNTH)" PNR="$(PNR)" EQUIV="$(EQUIV)" tools/eqcheck.sh
EQUIV_CHECK_INPUTS := tools/eqcheck.sh

# Stage log check on a bad input
# A constraint that matches nothing must fail the log check.
.PHONY: check-log-bad
check-log-bad:
	mkdir -p build/check
	$(PNR) tests/cases/unmatched_constraint.tcl > build/check/unmatched_constraint.log 2>&1
	if $(LOG_CHECK) build/check/unmatched_constraint.log; then \
	  echo "check-log-bad: the log check passed a constraint that matches nothing"; exit 1; \
	else echo "check-log-bad: the log check failed as it should"; fi
