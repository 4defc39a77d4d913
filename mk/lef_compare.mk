# COLUMN ABSTRACT OF RELEASE 1.6
# Release 1.6's column is release 1.5's layout from the base build. Its
# abstract is written as the hand-off writes the column's, around the tile's
# abstract, which release 1.6 kept byte for byte.
BASE_ABSTRACT := build/base/abstract
BASE_COLUMN_LEF := $(BASE_ABSTRACT)/column.lef

$(BASE_COLUMN_LEF): $(BASE_BUILD)/column/8_final.odb build/tile/tile.lef flow/common.tcl flow/settings.tcl \
  flow/column/abstract_base.tcl
	$(call layout,flow/column/abstract_base.tcl,$(BASE_ABSTRACT),$(abspath $<),column_abstract,,$(abspath build/tile/tile.lef),)
	@test -s $@ || { echo "lef-compare: $@ was not written"; exit 1; }

.PHONY: base-column-lef
base-column-lef: $(BASE_COLUMN_LEF)

# COMPARE
# The new column's hand-off abstract against release 1.6's. Only the
# scan_out pins may move, because the second stitch places them by their
# chains' ends. Any other change to the macro, a pin or the obstructions
# fails.
LEF_COMPARE_OUT := build/checks/lef_compare
LEF_COMPARE_OLD ?= $(BASE_COLUMN_LEF)
LEF_COMPARE_NEW ?= $(HANDOFF_COLUMN)/column.lef
LEF_COMPARE_ALLOWED := scan_out*
lef_compare = python3 scripts/lef_compare.py $(foreach pattern,$(LEF_COMPARE_ALLOWED),--allow '$(pattern)')

.PHONY: lef-compare lef-compare-cases
lef-compare: $(LEF_COMPARE_OLD) $(LEF_COMPARE_NEW)
	@rm -rf $(LEF_COMPARE_OUT) && mkdir -p $(LEF_COMPARE_OUT)
	$(lef_compare) --report $(LEF_COMPARE_OUT)/report.txt $(LEF_COMPARE_OLD) $(LEF_COMPARE_NEW)

# CASES
# Cut from release 1.6's column abstract. The good LEF must pass against
# itself, and with scan_out[0] moved it must pass and list the move. Each bad
# input must fail on its own fault. lef_column_absent.lef is left out of the
# folder on purpose, for a missing file.
LEF_CASES := tests/cases
LEF_CASES_OUT := build/checks/lef_compare_cases

# $(call lef_case,name,old,new,message)
define lef_case
	@if $(lef_compare) $(2) $(3) > $(LEF_CASES_OUT)/$(1).log 2>&1; then \
	  cat $(LEF_CASES_OUT)/$(1).log; echo "lef-compare-cases: $(1) passed where it should fail"; exit 1; fi
	@grep -q '$(4)' $(LEF_CASES_OUT)/$(1).log \
	  || { cat $(LEF_CASES_OUT)/$(1).log; echo "lef-compare-cases: $(1) did not fail on: $(4)"; exit 1; }
	@echo "lef-compare-cases: $(1) fails as it should: $$(grep -m1 '$(4)' $(LEF_CASES_OUT)/$(1).log)"
endef

lef-compare-cases:
	@rm -rf $(LEF_CASES_OUT) && mkdir -p $(LEF_CASES_OUT)
	@$(lef_compare) $(LEF_CASES)/lef_column_good.lef $(LEF_CASES)/lef_column_good.lef > $(LEF_CASES_OUT)/good.log 2>&1 \
	  || { cat $(LEF_CASES_OUT)/good.log; echo "lef-compare-cases: the good LEF failed against itself"; exit 1; }
	@grep -q '^lef compare: PASS, 9 of 9 pins unchanged, 0 allowed' $(LEF_CASES_OUT)/good.log \
	  || { cat $(LEF_CASES_OUT)/good.log; echo "lef-compare-cases: the good LEF did not read 9 pins"; exit 1; }
	@$(lef_compare) $(LEF_CASES)/lef_column_good.lef $(LEF_CASES)/lef_column_scan_out_good.lef > $(LEF_CASES_OUT)/scan_out.log 2>&1 \
	  || { cat $(LEF_CASES_OUT)/scan_out.log; echo "lef-compare-cases: the moved scan_out pin failed"; exit 1; }
	@grep -qx 'moved, allowed: scan_out\[0\]: M4 RECT 0 710.76 0.384 710.784 -> M4 RECT 0 702.12 0.384 702.144' $(LEF_CASES_OUT)/scan_out.log \
	  || { cat $(LEF_CASES_OUT)/scan_out.log; echo "lef-compare-cases: the move of scan_out[0] is not listed"; exit 1; }
	@echo "lef-compare-cases: good passes as it should, and lists $$(grep -c '^moved, allowed' $(LEF_CASES_OUT)/scan_out.log) moved scan_out pin"
	$(call lef_case,moved,$(LEF_CASES)/lef_column_good.lef,$(LEF_CASES)/lef_column_moved_bad.lef,^difference: pin scan_in\[0\]: M4 RECT)
	$(call lef_case,missing_new,$(LEF_CASES)/lef_column_good.lef,$(LEF_CASES)/lef_column_missing_bad.lef,^difference: pin arr_ld0_valid\[0\] missing in new)
	$(call lef_case,missing_old,$(LEF_CASES)/lef_column_missing_bad.lef,$(LEF_CASES)/lef_column_good.lef,^difference: pin arr_ld0_valid\[0\] missing in old)
	$(call lef_case,direction,$(LEF_CASES)/lef_column_good.lef,$(LEF_CASES)/lef_column_direction_bad.lef,^difference: pin scan_out\[1\] DIRECTION)
	$(call lef_case,unparsed,$(LEF_CASES)/lef_column_good.lef,$(LEF_CASES)/lef_column_unparsed_bad.lef,unreadable input: .*lef_column_unparsed_bad.lef:[0-9]*: RECT needs four numbers)
	$(call lef_case,absent,$(LEF_CASES)/lef_column_good.lef,$(LEF_CASES)/lef_column_absent.lef,unreadable input: .*lef_column_absent.lef: No such file)
