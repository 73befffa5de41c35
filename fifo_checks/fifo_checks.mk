# FIFO checks in scan capture

FIFO_CAPTURE_DIR := build/fifo_checks
FIFO_CAPTURE_TIME_LIMIT := 600

# Sources and clock of each line
# Release 1.3 runs at the bench's own clk_smp period and revision B1 of the grade at the grade's.
FIFO_CAPTURE_NAME_eco3 := release 1.3
FIFO_CAPTURE_SOURCES_eco3 := $(ECO3_DIR)
FIFO_CAPTURE_RTL_eco3 = $(ECO3_RTL_FILES)
FIFO_CAPTURE_BENCH_eco3 = $(ECO3_BENCH_FILES)
FIFO_CAPTURE_TOP_eco3 := $(shell $(ECO3_FIELD) bench top)
FIFO_CAPTURE_CLOCK_eco3 :=
FIFO_CAPTURE_PERIOD_eco3 := $(shell python3 -c 'import json; print("%.3f" % json.load(open("$(ECO3_DESIGN)"))["clocks"][0]["period_ns"])')

FIFO_CAPTURE_NAME_grade90b1 := release 1.6
FIFO_CAPTURE_SOURCES_grade90b1 := $(GRADE90B1_DIR)
FIFO_CAPTURE_RTL_grade90b1 = $(GRADE90B1_RTL_FILES)
FIFO_CAPTURE_BENCH_grade90b1 = $(GRADE90B1_BENCH_FILES)
FIFO_CAPTURE_TOP_grade90b1 := $(shell $(GRADE90B1_FIELD) bench top)
FIFO_CAPTURE_CLOCK_grade90b1 = $(GRADE90_PERIOD)
FIFO_CAPTURE_PERIOD_grade90b1 = $(GRADE90_PERIOD_TEXT)

# FIFO whose pointer check the reset of each pin reaches
FIFO_CAPTURE_FIFO_smp := u_host.u_strain_fifo
FIFO_CAPTURE_FIFO_host := u_host.u_config_fifo

# Run the capture test on one line for one reset pin
# Each run has its own cache folder, so that runs may go side by side. Arguments: line, pin, RTL files,
# folder of the run.
define fifo_capture_simulate
timeout $(FIFO_CAPTURE_TIME_LIMIT) $(SIM) $(SIM_OPTIONS) --cache $(4)/cache --top $(FIFO_CAPTURE_TOP_$(1)) $(SIM_CELLS) $(SIM_MODELS) \
  $(3) $(FIFO_CAPTURE_BENCH_$(1)) +test=capture_resets +capture_pin=$(2) $(FIFO_CAPTURE_CLOCK_$(1)) > $(4)/run.log 2>&1
endef

# Capture test with the FIFO checks held off in test mode
# A run passes with a clean exit, BENCH PASS, no ERROR line and the line's clk_smp period. A run that
# fails is listed and the others still run. Arguments: line, pin, target name.
FIFO_CAPTURE_RUN_DIR := $(FIFO_CAPTURE_DIR)/capture_resets

define fifo_capture_pass
	rm -rf $(FIFO_CAPTURE_RUN_DIR)/$(1)_$(2)
	mkdir -p $(FIFO_CAPTURE_RUN_DIR)/$(1)_$(2)
	@log=$(FIFO_CAPTURE_RUN_DIR)/$(1)_$(2)/run.log; start=$$(date +%s); status=0; \
	$(call fifo_capture_simulate,$(1),$(2),$(FIFO_CAPTURE_RTL_$(1)),$(FIFO_CAPTURE_RUN_DIR)/$(1)_$(2)) || status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && ! grep -q '^ERROR' $$log && \
	  grep -q '^test capture_resets, seed 1, clk_smp $(FIFO_CAPTURE_PERIOD_$(1)) ns, ' $$log && \
	  grep -q '^capture_resets: resets released at ' $$log; then \
	  echo "$(3): $(FIFO_CAPTURE_NAME_$(1)), rst_$(2)_n in capture: pass in $$seconds s, log in $$log"; \
	else \
	  echo "$(3): $(FIFO_CAPTURE_NAME_$(1)), rst_$(2)_n in capture: FAIL in $$seconds s (simulator exit $$status), log in $$log"; \
	  grep -A 1 '^ERROR' $$log | head -n 6 || true; \
	  echo "$(1)_$(2)" >> $(FIFO_CAPTURE_RUN_DIR)/failed.txt; \
	fi
endef

.PHONY: fifo-checks-capture-resets
fifo-checks-capture-resets: $(ECO3_DIR)/sources.done $(GRADE90B1_DIR)/sources.done $(SIM_MODELS)
	mkdir -p $(FIFO_CAPTURE_RUN_DIR)
	rm -f $(FIFO_CAPTURE_RUN_DIR)/failed.txt
	$(call fifo_capture_pass,eco3,smp,$@)
	$(call fifo_capture_pass,eco3,host,$@)
	$(call fifo_capture_pass,grade90b1,smp,$@)
	$(call fifo_capture_pass,grade90b1,host,$@)
	if [ -s $(FIFO_CAPTURE_RUN_DIR)/failed.txt ]; then \
	  echo "$@: $$(wc -l < $(FIFO_CAPTURE_RUN_DIR)/failed.txt) of 4 runs failed: $$(tr '\n' ' ' < $(FIFO_CAPTURE_RUN_DIR)/failed.txt)"; exit 1; \
	fi
	@echo "$@: 4 of 4 runs pass on the 1.3 and 1.6 sources"

# Copy of one line's RTL without the test-mode term of the FIFO checks
# The patch must come off whole, with no fuzz, and leave each pointer check once, without test_mode.
# Arguments: line.
FIFO_CAPTURE_BAD_DIR := $(FIFO_CAPTURE_DIR)/capture_resets_bad

define fifo_capture_unmended_copy
	rm -rf $(FIFO_CAPTURE_BAD_DIR)/$(1)
	mkdir -p $(FIFO_CAPTURE_BAD_DIR)/$(1)
	cp -r $(FIFO_CAPTURE_SOURCES_$(1))/rtl $(FIFO_CAPTURE_BAD_DIR)/$(1)/
	patch -R --batch --no-backup-if-mismatch -p1 -d $(FIFO_CAPTURE_BAD_DIR)/$(1) < $(FIFO_CHECKS_RTL_PATCH) \
	  > $(FIFO_CAPTURE_BAD_DIR)/$(1)/patch.log 2>&1 || { cat $(FIFO_CAPTURE_BAD_DIR)/$(1)/patch.log; exit 1; }
	cat $(FIFO_CAPTURE_BAD_DIR)/$(1)/patch.log
	! grep -i 'fuzz\|reject' $(FIFO_CAPTURE_BAD_DIR)/$(1)/patch.log
	! grep -q 'test_mode' $(FIFO_CAPTURE_BAD_DIR)/$(1)/rtl/xcor_async_fifo.sv
	test $$(grep -c '^  assert property (@(posedge read_clk) disable iff (!read_rst_n) ' $(FIFO_CAPTURE_BAD_DIR)/$(1)/rtl/xcor_async_fifo.sv) -eq 1
	test $$(grep -c '^  assert property (@(posedge write_clk) disable iff (!write_rst_n) ' $(FIFO_CAPTURE_BAD_DIR)/$(1)/rtl/xcor_async_fifo.sv) -eq 1
endef

# Capture test on the copy without the mend
# A run must reach the bench's verdict at the line's clk_smp period, and every ERROR line, joined with
# the indented line after it, must be a pointer-distance check of the pin's FIFO, the read-side check
# among them. A pass, a time-out, a crash or any other error fails the target. Arguments: line, pin,
# target name.
define fifo_capture_fail
	rm -rf $(FIFO_CAPTURE_BAD_DIR)/$(1)_$(2)
	mkdir -p $(FIFO_CAPTURE_BAD_DIR)/$(1)_$(2)
	@log=$(FIFO_CAPTURE_BAD_DIR)/$(1)_$(2)/run.log; errors=$(FIFO_CAPTURE_BAD_DIR)/$(1)_$(2)/errors.txt; \
	fifo_file=$(FIFO_CAPTURE_BAD_DIR)/$(1)/rtl/xcor_async_fifo.sv; \
	read_line=$$(grep -n '^  assert property (@(posedge read_clk) ' $$fifo_file | cut -d : -f 1); \
	write_line=$$(grep -n '^  assert property (@(posedge write_clk) ' $$fifo_file | cut -d : -f 1); \
	scope='$(FIFO_CAPTURE_TOP_$(1))\.dut\.$(subst .,\.,$(FIFO_CAPTURE_FIFO_$(2)))'; \
	status=0; \
	$(call fifo_capture_simulate,$(1),$(2),$(patsubst $(FIFO_CAPTURE_SOURCES_$(1))/%,$(FIFO_CAPTURE_BAD_DIR)/$(1)/%,$(FIFO_CAPTURE_RTL_$(1))),$(FIFO_CAPTURE_BAD_DIR)/$(1)_$(2)) || status=$$?; \
	awk '/^ERROR/ { if (line != "") print line; line = $$0; next } \
	  line != "" && /^[ \t]/ { sub(/^[ \t]+/, ""); print line " " $$0; line = ""; next } \
	  { if (line != "") print line; line = "" } \
	  END { if (line != "") print line }' $$log | tr -s ' ' > $$errors; \
	pattern="^ERROR.* $$fifo_file:($$read_line|$$write_line): .* $$scope$$"; \
	others=$$(grep -Evc "$$pattern" $$errors || true); \
	if [ $$status -eq 124 ]; then \
	  echo "$(3): $(FIFO_CAPTURE_NAME_$(1)), rst_$(2)_n without the mend: time-out after $(FIFO_CAPTURE_TIME_LIMIT) s, log in $$log"; exit 1; \
	elif ! grep -Eq '^BENCH (PASS|FAIL)$$' $$log || ! grep -q '^test capture_resets, seed 1, clk_smp $(FIFO_CAPTURE_PERIOD_$(1)) ns, ' $$log; then \
	  tail -n 20 $$log; echo "$(3): $(FIFO_CAPTURE_NAME_$(1)), rst_$(2)_n without the mend: no verdict at clk_smp $(FIFO_CAPTURE_PERIOD_$(1)) ns (simulator exit $$status)"; exit 1; \
	elif [ ! -s $$errors ]; then \
	  echo "$(3): $(FIFO_CAPTURE_NAME_$(1)), rst_$(2)_n without the mend: the run passed, log in $$log"; exit 1; \
	elif [ $$others -ne 0 ]; then \
	  grep -Ev "$$pattern" $$errors | head -n 5 || true; \
	  echo "$(3): $(FIFO_CAPTURE_NAME_$(1)), rst_$(2)_n without the mend: an error other than a pointer check of $(FIFO_CAPTURE_FIFO_$(2)), log in $$log"; exit 1; \
	elif ! grep -Eq "^ERROR.* $$fifo_file:$$read_line: .* $$scope$$" $$errors; then \
	  head -n 5 $$errors; echo "$(3): $(FIFO_CAPTURE_NAME_$(1)), rst_$(2)_n without the mend: the read-side check of $(FIFO_CAPTURE_FIFO_$(2)) did not fail, log in $$log"; exit 1; \
	fi; \
	echo "$(3): $(FIFO_CAPTURE_NAME_$(1)), rst_$(2)_n without the mend: fails as it should, $$(wc -l < $$errors) pointer check failures at $(FIFO_CAPTURE_FIFO_$(2)), the first: $$(head -n 1 $$errors)"
endef

.PHONY: fifo-checks-capture-resets-bad
fifo-checks-capture-resets-bad: $(ECO3_DIR)/sources.done $(GRADE90B1_DIR)/sources.done $(SIM_MODELS) $(FIFO_CHECKS_RTL_PATCH)
	$(call fifo_capture_unmended_copy,eco3)
	$(call fifo_capture_unmended_copy,grade90b1)
	$(call fifo_capture_fail,eco3,smp,$@)
	$(call fifo_capture_fail,eco3,host,$@)
	$(call fifo_capture_fail,grade90b1,smp,$@)
	$(call fifo_capture_fail,grade90b1,host,$@)
	@echo "$@: 4 of 4 runs without the mend fail on the pointer check of the reset pin's FIFO"
