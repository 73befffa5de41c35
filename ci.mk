# Continuous integration

# Lanes
# Each lane makes its targets in turn, in a make of its own, and writes its output to build/ci/LANE.log.
# A lane that follows another starts when that one has passed and takes over its threads, so the lanes
# never hold more than 14 threads together: 8, 4 and 2 at the start. Synthesis, the equivalence check
# and the router's stand-alone scripts take 8 threads and the simulator 4, fixed in tools/, and every
# other step takes the lane's count through SIGNOFF_THREADS and FLOW_THREADS.
#
# | lane        | threads | follows        | work                                                      |
# |-------------|---------|----------------|-----------------------------------------------------------|
# | layout      | 8       |                | placements and equivalence of releases 1.0, 1.4 and 1.5,  |
# |             |         |                | netlists with and without release 1.7's patch             |
# | function    | 4       |                | function checks of release 1.0, coverage and mutants      |
# | proofs      | 2       |                | mutant proofs of releases 1.0 to 1.2                      |
# | simulation  | 4       | layout         | reset and clock rule simulations, revision B1's checks,   |
# |             |         |                | release 1.7's capture test                                |
# | early-90    | 2       | layout         | early sign-off of the grade, mutant proofs of release 1.3 |
# | early-b0    | 2       | layout         | early sign-off and function checks of B0                  |
# | early       | 2       | proofs, layout | early sign-off of release 1.0, table and SDC checks       |
# | releases    | 2       | function       | function checks of releases 1.1 and 1.2                   |
# | releases-90 | 2       | function       | function checks of release 1.3 and the grade              |
CI_DIR := build/ci
CI_LANES := layout function proofs simulation early-90 early-b0 early releases releases-90

# Lanes at the start
CI_LAYOUT := synth place grade90-place grade90b0-place check-log-bad equivalence grade90-equivalence grade90b0-equivalence \
  fifo-checks-netlists fifo-checks-netlists-bad
CI_FUNCTION := signoff-function
CI_PROOFS := mutant-proofs eco-mutant-proofs eco2-mutant-proofs

# Lanes after the layout
# The early sign-off of a layout is paired with a check of sources alone, so that the lanes end together.
CI_SIMULATION := xstate xstate-bad eco2-clock-rule eco2-clock-rule-bad eco3-clock-rule eco3-clock-rule-bad \
  grade90b1-ci fifo-checks-capture-resets fifo-checks-capture-resets-bad
CI_EARLY_90 := grade90-signoff-early grade90-check-floorplan grade90-check-floorplan-bad eco3-mutant-proofs
CI_EARLY_B0 := grade90b0-signoff-early grade90b0-check-floorplan grade90b0-check-floorplan-bad grade90b0-signoff-ci

# Lanes after the proofs and the function checks
CI_EARLY := signoff-early eco-logarithm-check eco-logarithm-check-bad \
  grade90-constraints-check grade90-constraints-check-bad grade90b0-constraints-check grade90b0-constraints-check-bad
CI_RELEASES := eco-signoff-function eco2-signoff-function
CI_RELEASES_90 := eco3-signoff-function grade90-signoff-ci

# Files that several lanes read
# They are made before the lanes start, so that no two makes write one file at once.
CI_SHARED = $(SRAM_FLOW_LIB) $(SRAM_ANTENNA_LEF) $(GRADE90B0_CELL_LEF) $(SIM_MODELS) eco-sources eco2-sources eco3-sources \
  grade90-sources grade90b1-sources

# Release 1.0's floorplan checks
# flow/flow.mk adds them to ci as well. They run after the lanes, at the flow's own thread count.
CI_AFTER := check-floorplan check-floorplan-bad

# Run one lane
# Arguments: lane, threads, targets.
define ci_lane
	@echo "ci: $(1) started with $(2) threads: $(strip $(3))"
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -j 1 SIGNOFF_THREADS=$(2) FLOW_THREADS=$(2) $(3) > $(CI_DIR)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	result=passed; [ $$status -eq 0 ] || result=failed; \
	echo "$(1) $(2) $$result $$seconds" > $(CI_DIR)/$(1).result; \
	echo "ci: $(1) $$result in $$seconds s, log in $(CI_DIR)/$(1).log"; \
	exit $$status
endef

# Print the lanes' results
CI_SUMMARY = echo "ci: lane         threads  result   seconds"; \
  for lane in $(CI_LANES); do \
    if [ -f $(CI_DIR)/$$lane.result ]; then read -r name threads result seconds < $(CI_DIR)/$$lane.result; \
    else threads=-; result="not run"; seconds=-; fi; \
    printf 'ci: %-12s %-8s %-8s %s\n' $$lane $$threads "$$result" $$seconds; \
  done

.PHONY: ci ci-lanes $(addprefix ci-,$(CI_LANES))
.NOTPARALLEL: ci
ci: ci-lanes $(CI_AFTER)
	@$(CI_SUMMARY)
	@echo "ci: every lane passed"

# Start the lanes
# A lane that fails stops only the lanes that follow it, and the others run to their end. The logs of
# the lanes that passed are printed first and those of the failed ones last, each line behind its
# lane's name.
ci-lanes:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@echo "ci: making the files that several lanes read"
	$(MAKE) --no-print-directory -j 1 $(CI_SHARED)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_LANES)) $(addprefix ci-,$(CI_LANES)) || status=$$?; \
	echo "ci: the lanes took $$(($$(date +%s) - start)) s"; \
	for pass in passed failed; do \
	  for lane in $(CI_LANES); do \
	    [ -f $(CI_DIR)/$$lane.log ] || continue; \
	    result=failed; grep -q ' passed ' $(CI_DIR)/$$lane.result 2>/dev/null && result=passed; \
	    [ $$result = $$pass ] || continue; \
	    echo "ci: ---- log of lane $$lane ($$result) ----"; \
	    sed "s/^/$$lane| /" $(CI_DIR)/$$lane.log; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then \
	  $(CI_SUMMARY); \
	  echo "ci: FAIL, see the logs of the failed lanes above"; exit $$status; \
	fi

ci-layout:
	$(call ci_lane,layout,8,$(CI_LAYOUT))

ci-function:
	$(call ci_lane,function,4,$(CI_FUNCTION))

ci-proofs:
	$(call ci_lane,proofs,2,$(CI_PROOFS))

ci-simulation: ci-layout
	$(call ci_lane,simulation,4,$(CI_SIMULATION))

ci-early-90: ci-layout
	$(call ci_lane,early-90,2,$(CI_EARLY_90))

ci-early-b0: ci-layout
	$(call ci_lane,early-b0,2,$(CI_EARLY_B0))

# Release 1.0's early sign-off takes the threads of the proofs, and reads the layout lane's placement.
ci-early: ci-proofs ci-layout
	$(call ci_lane,early,2,$(CI_EARLY))

ci-releases: ci-function
	$(call ci_lane,releases,2,$(CI_RELEASES))

ci-releases-90: ci-function
	$(call ci_lane,releases-90,2,$(CI_RELEASES_90))
