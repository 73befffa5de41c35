# FIFO check patch: netlists
# The patch brings test_mode to two assertions and to nothing else, so synthesis must give each
# line's netlist byte for byte without it. Each copy takes the line's patched sources, drops the
# patch again and is synthesized with the line's own settings.

FIFO_CHECKS_NETLIST_DIR := build/fifo_checks/netlists
FIFO_CHECKS_UNPATCHED := $(FIFO_CHECKS_NETLIST_DIR)/unpatched
FIFO_CHECKS_SYNTH_ENV_eco3 := SYNTH_LATE_DERATE=$(ECO1_LATE_DERATE)
FIFO_CHECKS_SYNTH_ENV_grade90 := SYNTH_SDC=$(GRADE90_FUNC_SDC)
FIFO_CHECKS_SYNTH_ENV_grade90b1 := SYNTH_SDC=$(GRADE90_FUNC_SDC)
FIFO_CHECKS_FILES_eco3 := $(ECO3_RTL_FILES)
FIFO_CHECKS_FILES_grade90 := $(GRADE90_RTL_FILES)
FIFO_CHECKS_FILES_grade90b1 := $(GRADE90B1_RTL_FILES)

# Synthesize a copy of one line's sources
# $(1) line, $(2) copy folder, $(3) command that edits the copy
define fifo_checks_synth
	rm -rf $(2)
	mkdir -p $(2)/rtl $(2)/synth
	cp $(FIFO_CHECKS_FILES_$(1)) $(2)/rtl/
	cd $(2) && $(3)
	$(FIFO_CHECKS_SYNTH_ENV_$(1)) $(SYNTH) tools/synth.tcl $(2)/synth $(SRAM_FLOW_LIB) \
	  $(patsubst build/$(1)/rtl/%,$(2)/rtl/%,$(FIFO_CHECKS_FILES_$(1))) > $(2)/synth/synth.log 2>&1
	test -s $(2)/synth/xcor.v
endef

.PHONY: fifo-checks-netlists fifo-checks-netlists-bad
fifo-checks-netlists: $(ECO3_NETLIST) $(GRADE90_NETLIST) $(GRADE90B1_NETLIST)
	for line in eco3 grade90 grade90b1; do \
	  $(MAKE) --no-print-directory fifo-checks-unpatched-$$line; \
	done
	for line in eco3 grade90 grade90b1; do \
	  cmp build/$$line/synth/xcor.v $(FIFO_CHECKS_UNPATCHED)/$$line/synth/xcor.v || \
	    { echo "$@: the $$line netlist differs without the FIFO check patch"; exit 1; }; \
	  echo "$@: $$line netlist equal with and without the patch, $$(sha256sum < build/$$line/synth/xcor.v | cut -c1-16)"; \
	done

.PHONY: fifo-checks-unpatched-eco3 fifo-checks-unpatched-grade90 fifo-checks-unpatched-grade90b1
fifo-checks-unpatched-eco3 fifo-checks-unpatched-grade90 fifo-checks-unpatched-grade90b1: fifo-checks-unpatched-%:
	@echo "$@: synthesis of the $* sources without the FIFO check patch"
	$(call fifo_checks_synth,$*,$(FIFO_CHECKS_UNPATCHED)/$*,patch --batch --reverse --no-backup-if-mismatch -p1 < $(CURDIR)/fifo_checks/rtl.patch)

# A patch that also changes logic must fail the comparison
# The bad copy keeps the patch and drops the full flag from the strain FIFO's write ready.
fifo-checks-netlists-bad: $(ECO3_NETLIST)
	$(call fifo_checks_synth,eco3,$(FIFO_CHECKS_NETLIST_DIR)/logic_change,sed -i 's/assign write_ready       = ~write_clear & ~full;/assign write_ready       = ~write_clear;/' rtl/xcor_async_fifo.sv && ! grep -q '~write_clear & ~full' rtl/xcor_async_fifo.sv)
	if cmp -s build/eco3/synth/xcor.v $(FIFO_CHECKS_NETLIST_DIR)/logic_change/synth/xcor.v; then \
	  echo "$@: a logic change gave the same netlist"; exit 1; \
	fi
	@echo "$@: the netlist of a logic change differs, as it must"

# FIFO check patch: layouts
# Every final DEF built from the patched sources must be the one of release 1.6.
FIFO_CHECKS_LAYOUT_DIGESTS := fifo_checks/release_1_6_layouts.sha256
FIFO_CHECKS_DEFS := $(FINAL_DIR)/$(FLOW_DESIGN).def $(ECO1_FINAL_DIR)/$(FLOW_DESIGN).def $(ECO2_FINAL_DIR)/$(FLOW_DESIGN).def \
  $(ECO3_FINAL_DIR)/$(FLOW_DESIGN).def $(GRADE90_FINAL_DIR)/$(FLOW_DESIGN).def $(GRADE90B0_FINAL_DIR)/$(FLOW_DESIGN).def \
  $(GRADE90B1_FINAL_DIR)/$(FLOW_DESIGN).def

.PHONY: fifo-checks-layouts fifo-checks-layouts-bad
fifo-checks-layouts: $(FIFO_CHECKS_DEFS)
	test $$(grep -vc '^#' $(FIFO_CHECKS_LAYOUT_DIGESTS)) -eq $(words $(FIFO_CHECKS_DEFS))
	grep -v '^#' $(FIFO_CHECKS_LAYOUT_DIGESTS) | sha256sum --strict -c -
	@echo "$@: every final DEF equals release 1.6's"

# A changed DEF must fail the comparison
# The bad case points the B1 entry at a copy of B1's DEF with one more comment line.
fifo-checks-layouts-bad: $(GRADE90B1_FINAL_DIR)/$(FLOW_DESIGN).def
	rm -rf $(FIFO_CHECKS_NETLIST_DIR)/layouts_bad
	mkdir -p $(FIFO_CHECKS_NETLIST_DIR)/layouts_bad
	{ cat $<; echo '# changed'; } > $(FIFO_CHECKS_NETLIST_DIR)/layouts_bad/xcor.def
	sed 's|$<|$(FIFO_CHECKS_NETLIST_DIR)/layouts_bad/xcor.def|' $(FIFO_CHECKS_LAYOUT_DIGESTS) > $(FIFO_CHECKS_NETLIST_DIR)/layouts_bad/digests
	grep -q 'layouts_bad/xcor.def' $(FIFO_CHECKS_NETLIST_DIR)/layouts_bad/digests
	if grep -v '^#' $(FIFO_CHECKS_NETLIST_DIR)/layouts_bad/digests | sha256sum --strict -c - \
	  > $(FIFO_CHECKS_NETLIST_DIR)/layouts_bad/check.log 2>&1; then \
	  echo "$@: a changed DEF passed"; exit 1; \
	fi
	grep 'layouts_bad/xcor.def: FAILED' $(FIFO_CHECKS_NETLIST_DIR)/layouts_bad/check.log
	@echo "$@: the changed DEF failed the comparison, as it must"
