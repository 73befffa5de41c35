# Revision B1 of the 90 MHz grade: sources
# B1's patches apply after the grade's, to a copy of their own. B1 changes only the enable of the SRAM
# clock gates, and B0's layout takes the change in metal (grade90b1/grade90b1.mk).

GRADE90B1_DIR := build/grade90b1
GRADE90B1_RTL_PATCH := grade90b1/rtl.patch
GRADE90B1_TB_PATCH := $(wildcard grade90b1/tb.patch)
GRADE90B1_DESIGN := grade90b1/design.json
GRADE90B1_FIELD := python3 -c 'import json, sys; value = json.load(open("$(GRADE90B1_DESIGN)")); [value := value[key] for key in sys.argv[1:]]; print("\n".join(value) if isinstance(value, list) else value)'
GRADE90B1_RTL_FILES := $(shell $(GRADE90B1_FIELD) files)
GRADE90B1_BENCH_FILES := $(shell $(GRADE90B1_FIELD) bench files)
GRADE90B1_SOURCE_INPUTS = $(GRADE90_SOURCE_INPUTS) $(GRADE90B1_RTL_PATCH) $(GRADE90B1_TB_PATCH)

.PHONY: grade90b1-sources grade90b1-always
grade90b1-sources: $(GRADE90B1_DIR)/sources.done

$(GRADE90B1_DIR)/sources.sha: grade90b1-always
	@scripts/stamp.sh $@ $(GRADE90B1_SOURCE_INPUTS)

# Patch copies of the grade's sources
$(GRADE90B1_DIR)/sources.done: $(GRADE90B1_DIR)/sources.sha $(GRADE90_DIR)/sources.done
	rm -rf $(GRADE90B1_DIR)/rtl $(GRADE90B1_DIR)/tb $@
	mkdir -p $(GRADE90B1_DIR)/rtl $(GRADE90B1_DIR)/tb
	cp $(GRADE90_RTL_FILES) $(GRADE90B1_DIR)/rtl/
	cp $(GRADE90_BENCH_FILES) $(GRADE90B1_DIR)/tb/
	patch --batch --forward --no-backup-if-mismatch -p1 -d $(GRADE90B1_DIR) < $(GRADE90B1_RTL_PATCH)
	$(if $(GRADE90B1_TB_PATCH),patch --batch --forward --no-backup-if-mismatch -p1 -d $(GRADE90B1_DIR) < $(GRADE90B1_TB_PATCH))
	for file in $(GRADE90B1_RTL_FILES) $(GRADE90B1_BENCH_FILES); do test -s $$file; done
	touch $@
