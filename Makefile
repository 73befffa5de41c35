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

# Stages
include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include scripts/checks.mk
include eco/eco.mk
include eco2/eco2.mk
include eco2/checks.mk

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
ci: signoff-function synth equivalence check-log-bad signoff-early xstate xstate-bad mutant-proofs \
  eco-logarithm-check eco-logarithm-check-bad eco-signoff-function eco-mutant-proofs \
  eco2-signoff-function eco2-clock-rule eco2-clock-rule-bad eco2-mutant-proofs
signoff: synth equivalence mutant-proofs backend power-sources-check power-sources-check-bad scan-shift scan-shift-bad xstate xstate-bad handoff handoff-check-bad handoff-sdc-bad signoff-full \
  eco-mutant-proofs eco1-layout eco-checks eco-handoff eco-signoff-full \
  eco2-mutant-proofs eco2-clock-rule eco2-clock-rule-bad eco2-layout eco2-checks eco2-handoff eco2-signoff-full
