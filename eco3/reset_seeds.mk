# Release 1.3 reset checks

RESET_SEEDS := $(shell seq 1 50)
RESET_SIMULATE = $(SIM) $(SIM_OPTIONS) $(SIM_CELLS)
ECO3_RESET_DIR := $(ECO3_DIR)/checks/reset_seeds
ECO2_RESET_DIR := $(ECO2_DIR)/checks/reset_seeds

# Reset runs from random start states
# Every seed must pass on release 1.3. Release 1.2 keeps its misses as a list, because its latency
# assertion reads back into a reset that a random start leaves without a falling edge.
.PHONY: eco3-reset-seeds eco2-reset-seeds
eco3-reset-seeds: $(ECO3_DIR)/sources.done tests/reset_seeds.sh
	DESIGN=$(ECO3_DESIGN) WATCHED="$(ECO3_SOURCE_INPUTS)" MISSES=fail SIMULATE="$(RESET_SIMULATE)" \
	  RANDOM_START="$(SIM_RANDOM_START)" tests/reset_seeds.sh $(ECO3_RESET_DIR) $(RESET_SEEDS)

eco2-reset-seeds: $(ECO2_DIR)/sources.done tests/reset_seeds.sh
	DESIGN=$(ECO2_DESIGN) WATCHED="$(ECO2_SOURCE_INPUTS)" MISSES=list SIMULATE="$(RESET_SIMULATE)" \
	  RANDOM_START="$(SIM_RANDOM_START)" tests/reset_seeds.sh $(ECO2_RESET_DIR) $(RESET_SEEDS)

# Seed script on a failing seed
# Seed 1 fails on release 1.2, so the script must end with its FAIL line when misses fail it.
ECO3_RESET_BAD_DIR := $(ECO3_DIR)/checks/reset_seeds_bad

.PHONY: eco3-reset-seeds-bad
eco3-reset-seeds-bad: $(ECO2_DIR)/sources.done tests/reset_seeds.sh
	rm -rf $(ECO3_RESET_BAD_DIR)
	mkdir -p $(ECO3_RESET_BAD_DIR)
	if DESIGN=$(ECO2_DESIGN) WATCHED="$(ECO2_SOURCE_INPUTS)" MISSES=fail SIMULATE="$(RESET_SIMULATE)" \
	  RANDOM_START="$(SIM_RANDOM_START)" tests/reset_seeds.sh $(ECO3_RESET_BAD_DIR) 1 > $(ECO3_RESET_BAD_DIR)/script.log 2>&1; then \
	  cat $(ECO3_RESET_BAD_DIR)/script.log; echo "$@: the seed script passed seed 1 of release 1.2"; exit 1; \
	fi
	cat $(ECO3_RESET_BAD_DIR)/script.log
	grep -qx 'reset_seeds: FAIL: 1 of 1 seeds fail' $(ECO3_RESET_BAD_DIR)/script.log
	grep -q '^1  *fail  *[0-9]*  *ERROR.*xcor_estimator\.sv:385' $(ECO3_RESET_BAD_DIR)/seeds.txt
	@echo "$@: the seed script failed seed 1 of release 1.2 on the latency assertion, as it should"

# Copy of release 1.2 with the assertion patch alone
ECO3_ASSERTION_DIR := $(ECO3_DIR)/assertion_check
ECO3_ASSERTION_RTL_FILES := $(patsubst $(ECO2_DIR)/%,$(ECO3_ASSERTION_DIR)/%,$(ECO2_RTL_FILES))

$(ECO3_ASSERTION_DIR)/sources.done: $(ECO2_DIR)/sources.done $(ECO3_ASSERTION_PATCH)
	rm -rf $(ECO3_ASSERTION_DIR)/rtl $(ECO3_ASSERTION_DIR)/tb $@
	mkdir -p $(ECO3_ASSERTION_DIR)/rtl $(ECO3_ASSERTION_DIR)/tb
	cp $(ECO2_RTL_FILES) $(ECO3_ASSERTION_DIR)/rtl/
	cp $(ECO2_BENCH_FILES) $(ECO3_ASSERTION_DIR)/tb/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO3_ASSERTION_DIR) < $(ECO3_ASSERTION_PATCH)
	for file in $(ECO3_ASSERTION_RTL_FILES); do test -s $$file; done
	touch $@

# Routed 1.2 layout against that copy
# Only a proof passes. The layout is not a prerequisite, so that this target never starts the backend.
ECO2_FINAL_LAYOUT := $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).odb

.PHONY: eco3-assertion-equivalence
eco3-assertion-equivalence: $(ECO3_ASSERTION_DIR)/sources.done $(SRAM_FLOW_LIB) $(EQUIV_CHECK_INPUTS)
	@test -s $(ECO2_FINAL_LAYOUT) || { echo "$@: no routed layout $(ECO2_FINAL_LAYOUT), run make eco2-layout first"; exit 1; }
	@test -d $(ECO2_SYNTH_DIR)/stages || { echo "$@: no synthesis stages in $(ECO2_SYNTH_DIR), run make eco2-synth first"; exit 1; }
	$(EQUIV_CHECK) $(ECO2_FINAL_LAYOUT) $(ECO3_ASSERTION_DIR)/equivalence $(ECO2_SYNTH_DIR)/stages $(SRAM_FLOW_LIB) \
	  $(ECO3_ASSERTION_RTL_FILES)
	@echo "$@: the routed 1.2 layout equals the 1.2 RTL with $(ECO3_ASSERTION_PATCH)"

# Equivalence on a copy with one logic change
# The estimator's copy takes the peak's lower neighbour for its sign, and the proof must find the
# difference rather than end without an answer.
ECO3_ASSERTION_BAD_DIR := $(ECO3_ASSERTION_DIR)/bad
ECO3_ASSERTION_BAD_RTL_FILES := $(patsubst $(ECO2_DIR)/%,$(ECO3_ASSERTION_BAD_DIR)/%,$(ECO2_RTL_FILES))

.PHONY: eco3-assertion-equivalence-bad
eco3-assertion-equivalence-bad: $(ECO3_ASSERTION_DIR)/sources.done $(SRAM_FLOW_LIB) $(EQUIV_CHECK_INPUTS)
	@test -s $(ECO2_FINAL_LAYOUT) || { echo "$@: no routed layout $(ECO2_FINAL_LAYOUT), run make eco2-layout first"; exit 1; }
	@test -d $(ECO2_SYNTH_DIR)/stages || { echo "$@: no synthesis stages in $(ECO2_SYNTH_DIR), run make eco2-synth first"; exit 1; }
	rm -rf $(ECO3_ASSERTION_BAD_DIR)
	mkdir -p $(ECO3_ASSERTION_BAD_DIR)
	cp -r $(ECO3_ASSERTION_DIR)/rtl $(ECO3_ASSERTION_BAD_DIR)/
	sed -i 's/term_positive     <= peak_positive\[1\];/term_positive     <= peak_positive[0];/' \
	  $(ECO3_ASSERTION_BAD_DIR)/rtl/xcor_estimator.sv
	diff $(ECO3_ASSERTION_DIR)/rtl $(ECO3_ASSERTION_BAD_DIR)/rtl > $(ECO3_ASSERTION_BAD_DIR)/rtl.diff || true
	cat $(ECO3_ASSERTION_BAD_DIR)/rtl.diff
	test $$(grep -c '^[<>]' $(ECO3_ASSERTION_BAD_DIR)/rtl.diff) -eq 2
	status=0; \
	$(EQUIV_CHECK) $(ECO2_FINAL_LAYOUT) $(ECO3_ASSERTION_BAD_DIR)/equivalence $(ECO2_SYNTH_DIR)/stages $(SRAM_FLOW_LIB) \
	  $(ECO3_ASSERTION_BAD_RTL_FILES) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "$@: the check ended with exit $$status on a changed estimator, not 1 (a difference)"; exit 1; fi
	@echo "$@: the check found the changed estimator, as it should"
