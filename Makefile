# Oswestry-XCOR

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth
MAKEFLAGS += --no-builtin-rules

export PDK_ROOT ?= /opt/pdk

# Design
DESIGN_FIELD := python3 -c 'import json, sys; value = json.load(open("design.json")); [value := value[key] for key in sys.argv[1:]]; print("\n".join(value) if isinstance(value, list) else value)'
RTL_FILES := $(shell $(DESIGN_FIELD) files)
ifeq ($(strip $(RTL_FILES)),)
$(error design.json names no RTL files)
endif

# SRAM view for the flow
# The kit's view limits the address and mask pins to 0.04 ns, which no cell meets at ss and which stops repair.
# The flow reads a copy without that limit, and the SDC holds those pins to its own limit.
SRAM_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_FLOW_LIB := build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_flow.lib

$(SRAM_FLOW_LIB): $(SRAM_KIT_LIB)
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.new
	test $$(grep -c 'max_transition *: *0\.04' $<) -eq 3
	! grep -q 'max_transition *: *0\.04' $@.new
	mv $@.new $@

# CI lanes
# Included ahead of the stages, so that the lanes come before the prerequisites that flow/flow.mk gives ci.
include ci.mk

# Stages
include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include scripts/checks.mk
include eco/eco.mk
include eco2/eco2.mk
include eco2/checks.mk
include eco3/eco3.mk
include eco3/checks.mk
include eco3/reset_seeds.mk
include grade90/grade90.mk
include grade90/checks.mk
include grade90b0/constraints.mk
include grade90b0/grade90b0.mk
include grade90b0/checks.mk
include grade90b0/spares.mk
include grade90b0/antenna.mk
include grade90b1/sources.mk
include grade90b1/checks.mk
include grade90b1/power.mk
include grade90b1/grade90b1.mk
include grade90b1/layout_checks.mk
include fifo_checks/fifo_checks.mk
include fifo_checks/netlists.mk

# Sign-off runs
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/xcor.toml
SIGNOFF_THREADS := 8
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: signoff-function signoff-early signoff-full
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function

signoff-early: build/place/xcor.def $(SRAM_ANTENNA_LEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early build/place/xcor.def --out build/signoff/early

signoff-full: finish $(SRAM_ANTENNA_LEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --record

# Groups
.PHONY: ci signoff

# Release pipeline
# Each release is built and checked in turn, and its whole sign-off runs beside the build of the
# next release; the 90 MHz grade comes after release 1.3, revision B0 after the grade and B1 on B0's
# database. The sign-offs run one at a time, since each writes the run record, with one thread fewer
# than the layout steps' eight, so that the two lanes together fit the machine's cores. B1's metal
# ECO starts as soon as B0's layout stands, and B1's checks run in a third lane beside B0's checks and
# the hand-off. Release 1.7 changes assertions alone: its capture test runs in the sign-off lane, and
# the comparison of its netlists and final DEFs with 1.6's follows B1's checks. Inside each step the
# targets run in turn.
RELEASE_1_0 := synth equivalence mutant-proofs backend power-sources-check power-sources-check-bad \
  scan-shift scan-shift-bad xstate xstate-bad
RELEASE_1_1 := eco-mutant-proofs eco1-layout eco-checks
RELEASE_1_2 := eco2-mutant-proofs eco2-clock-rule eco2-clock-rule-bad eco2-layout eco2-checks
RELEASE_1_3 := eco3-mutant-proofs eco3-assertion-equivalence eco3-assertion-equivalence-bad eco3-reset-seeds \
  eco3-reset-seeds-bad eco3-clock-rule eco3-clock-rule-bad \
  eco3-layout eco3-checks
RELEASE_1_4 := grade90-constraints-check grade90-constraints-check-bad grade90-layout grade90-equivalence \
  grade90-checks grade90-first-table
RELEASE_1_4_FUNCTION := grade90-mutant-proofs grade90-reset-seeds grade90-reset-seeds-bad grade90-speckle-seeds \
  grade90-speckle-seeds-bad grade90-clock-rule grade90-clock-rule-bad grade90-latency grade90-latency-bad \
  grade90-drain grade90-drain-bad grade90-xstate grade90-xstate-bad
RELEASE_1_5 := grade90b0-constraints-check grade90b0-constraints-check-bad grade90b0-layout grade90b0-equivalence \
  grade90b0-checks grade90b0-antenna-cause grade90b0-antenna-cause-bad
RELEASE_1_6_LAYOUT := grade90b1-synth grade90b1-layout
RELEASE_1_6 := grade90b1-layout-checks grade90b1-netlist-checks grade90b1-held-reset-netlist grade90b1-held-reset-power \
  grade90b1-held-reset-power-bad
RELEASE_1_6_FUNCTION := grade90b1-function grade90b1-held-reset
RELEASE_1_7 := fifo-checks-netlists fifo-checks-netlists-bad fifo-checks-layouts fifo-checks-layouts-bad
RELEASE_1_7_FUNCTION := fifo-checks-capture-resets fifo-checks-capture-resets-bad
RELEASE_HANDOFF := handoff handoff-check-bad handoff-sdc-bad
PIPELINE_SIGNOFF_THREADS := 7

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.5 release-function-1.4 release-handoff
.PHONY: release-1.5-layout release-1.6-layout release-1.6 release-function-1.6 release-signoff-1.6
.PHONY: release-1.7 release-function-1.7
.PHONY: release-signoff-1.0 release-signoff-1.1 release-signoff-1.2 release-signoff-1.3 release-signoff-1.4
.PHONY: release-signoff-1.5
signoff:
	$(MAKE) -j 3 release-signoff-1.6 release-handoff release-1.7

release-1.0:
	$(MAKE) -j 1 $(RELEASE_1_0)
release-1.1: release-1.0
	$(MAKE) -j 1 $(RELEASE_1_1)
release-1.2: release-1.1
	$(MAKE) -j 1 $(RELEASE_1_2)
release-1.3: release-1.2
	$(MAKE) -j 1 $(RELEASE_1_3)
release-1.4: release-1.3
	$(MAKE) -j 1 $(RELEASE_1_4)
release-1.5-layout: release-1.4
	$(MAKE) -j 1 grade90b0-layout
release-1.5: release-1.5-layout
	$(MAKE) -j 1 $(RELEASE_1_5)
release-1.6-layout: release-1.5-layout
	$(MAKE) -j 1 $(RELEASE_1_6_LAYOUT)
release-1.6: release-1.6-layout
	$(MAKE) -j 1 $(RELEASE_1_6)
release-1.7: release-1.6
	$(MAKE) -j 1 $(RELEASE_1_7)
release-handoff: release-1.5 release-1.6-layout
	$(MAKE) -j 1 $(RELEASE_HANDOFF)

# The grade's simulations need only its sources, so they run in the sign-off lane while release 1.0 is
# built, ahead of the first sign-off.
release-function-1.4:
	$(MAKE) -j 1 $(RELEASE_1_4_FUNCTION)
release-function-1.6: release-function-1.4
	$(MAKE) -j 1 $(RELEASE_1_6_FUNCTION)
release-function-1.7: release-function-1.6
	$(MAKE) -j 1 $(RELEASE_1_7_FUNCTION)

release-signoff-1.0: release-1.0 release-function-1.4 release-function-1.6 release-function-1.7
	$(MAKE) -j 1 SIGNOFF_THREADS=$(PIPELINE_SIGNOFF_THREADS) signoff-full
release-signoff-1.1: release-1.1 release-signoff-1.0
	$(MAKE) -j 1 SIGNOFF_THREADS=$(PIPELINE_SIGNOFF_THREADS) eco-signoff-full
release-signoff-1.2: release-1.2 release-signoff-1.1
	$(MAKE) -j 1 SIGNOFF_THREADS=$(PIPELINE_SIGNOFF_THREADS) eco2-signoff-full
release-signoff-1.3: release-1.3 release-signoff-1.2
	$(MAKE) -j 1 SIGNOFF_THREADS=$(PIPELINE_SIGNOFF_THREADS) eco3-signoff-full
release-signoff-1.4: release-1.4 release-signoff-1.3
	$(MAKE) -j 1 SIGNOFF_THREADS=$(PIPELINE_SIGNOFF_THREADS) grade90-signoff-full
release-signoff-1.5: release-1.5 release-signoff-1.4
	$(MAKE) -j 1 SIGNOFF_THREADS=$(PIPELINE_SIGNOFF_THREADS) grade90b0-signoff-full
release-signoff-1.6: release-1.6-layout release-signoff-1.5
	$(MAKE) -j 1 SIGNOFF_THREADS=$(PIPELINE_SIGNOFF_THREADS) grade90b1-signoff-full
