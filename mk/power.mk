# POWER BY CLASS AND UNIT
# The sign-off's power figures, its power table and its workload's activity
# of each level, split by class and by unit of the RTL. Three sessions of the
# timer on the final database give each register's clock pin power at TT and
# the leakage at SS, TT and FF. POWER_BUILD points every input at another
# build folder, such as a release's, and POWER_RUN names that run in the
# report's title.
POWER_CLASS_OUT := $(CHECKS_OUT)/power
POWER_BUILD ?= build
POWER_RUN ?=
POWER_SIGNOFF_DIR_tile ?= $(POWER_BUILD)/signoff/tile
POWER_SIGNOFF_DIR_column ?= $(POWER_BUILD)/signoff/column
POWER_NETLIST_tile ?= $(POWER_BUILD)/tile/8_final.v
POWER_NETLIST_column ?= $(POWER_BUILD)/column/8_final.v
POWER_DB_tile ?= $(POWER_BUILD)/tile/8_final.odb
POWER_DB_column ?= $(POWER_BUILD)/column/8_final.odb
POWER_SPEF_tile ?= $(POWER_SIGNOFF_DIR_tile)/parasitics/TT.spef
POWER_SPEF_column ?= $(POWER_SIGNOFF_DIR_column)/parasitics/TT.spef
POWER_SDC_tile ?= $(POWER_SIGNOFF_DIR_tile)/power/mode.sdc
POWER_SDC_column ?= $(POWER_SIGNOFF_DIR_column)/power/mode.sdc
POWER_VIEWS_DIR ?= $(POWER_BUILD)/tile

POWER_LIBS_slow = $(SLOW_LIBS) $(MACRO_LIBS)
POWER_LIBS_typical = $(TYPICAL_LIBS) $(MACRO_LIBS)
POWER_LIBS_fast = $(FAST_LIBS) $(MACRO_LIBS)
POWER_LEFS_tile = $(LAYOUT_LEFS)
POWER_LEFS_column = $(POWER_LEFS_tile) $(POWER_VIEWS_DIR)/tile.lef
POWER_EXTRA_LEFS_column = $(POWER_VIEWS_DIR)/tile.lef
power_extra_libs_column = $(POWER_VIEWS_DIR)/tile_$(1).lib
power_source = $(if $(POWER_RUN),run $(POWER_RUN)'s sign-off outputs,the sign-off outputs in $(POWER_SIGNOFF_DIR_$(1)))

# $(call power_class_session,level,corner)
power_class_session = PLATFORM_DIR='$(PLATFORM_DIR)' SLOW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' CORNER_LIBS='$(POWER_LIBS_$(2))' \
  HOLD_LIBS= EXTRA_LEFS='$(POWER_EXTRA_LEFS_$(1))' EXTRA_LIBS='$(if $(filter column,$(1)),$(call power_extra_libs_column,$(2)))' \
  POWER_LEVEL=$(1) POWER_CORNER=$(2) POWER_DB='$(POWER_DB_$(1))' POWER_SDC='$(POWER_SDC_$(1))' \
  POWER_SPEF='$(POWER_SPEF_$(1))' POWER_ACTIVITY='$(POWER_SIGNOFF_DIR_$(1))/activity/activity.tcl' \
  POWER_OUT='$(abspath $(POWER_CLASS_OUT))' \
  $(call check_timing,scripts/power_corners.tcl,$(POWER_CLASS_OUT)/$(1)_$(2).log)

# $(call power_class_report,level,report inputs,tile inputs,output)
power_class_report = python3 scripts/power_report.py --level $(1) $(2) \
  $(addprefix --lef ,$(POWER_LEFS_$(1))) $(3) --generator 'make power-$(1)' --out $(4)

# $(call power_class_inputs,level)
power_class_inputs = --report $(POWER_SIGNOFF_DIR_$(1))/report.json \
  --instances $(POWER_SIGNOFF_DIR_$(1))/power/instances.tsv \
  --activity $(POWER_SIGNOFF_DIR_$(1))/activity/activity.tcl --netlist $(POWER_NETLIST_$(1)) \
  --registers $(POWER_CLASS_OUT)/$(1)_registers.tsv \
  --leakage $(foreach corner,slow typical fast,$(POWER_CLASS_OUT)/$(1)_leakage_$(corner).txt)

# Every corner runs, whatever an earlier one found, and a failed session
# leaves the report unwritten.
# $(call power_class_level,level,tile inputs)
define power_class_level
	@mkdir -p $(POWER_CLASS_OUT)
	@rm -f $(POWER_CLASS_OUT)/$(1)_power.rpt $(POWER_CLASS_OUT)/$(1)_registers.tsv \
	  $(foreach corner,slow typical fast,$(POWER_CLASS_OUT)/$(1)_leakage_$(corner).txt)
	@failed=0; \
	for corner in slow typical fast; do \
	  echo "power of the $(1), $$corner session"; \
	  case $$corner in \
	    slow) $(call power_class_session,$(1),slow) || failed=1 ;; \
	    typical) $(call power_class_session,$(1),typical) || failed=1 ;; \
	    fast) $(call power_class_session,$(1),fast) || failed=1 ;; \
	  esac; \
	  grep -h '^power: ' $(POWER_CLASS_OUT)/$(1)_$$corner.log 2>/dev/null | tail -n 1; \
	  grep -h 'Error' $(POWER_CLASS_OUT)/$(1)_$$corner.log 2>/dev/null | head -n 3; \
	done; \
	test $$failed -eq 0 || { echo "power of the $(1): a session failed, see $(POWER_CLASS_OUT)"; exit 1; }
	@$(call power_class_report,$(1),$(call power_class_inputs,$(1)) --source "$(call power_source,$(1))",$(2),$(POWER_CLASS_OUT)/$(1)_power.rpt)
endef

.PHONY: power-tile power-column power-cases
checks-cases: power-cases

$(addprefix power-,tile column): LAYOUT_THREADS = 4

power-tile:
	$(call power_class_level,tile,)

# The column counts each tile with the tile's own run, so the tile's
# sessions must have run on the same build.
power-column:
	@for corner in slow typical fast; do \
	  test -f $(POWER_CLASS_OUT)/tile_leakage_$$corner.txt \
	    || { echo "power of the column: $(POWER_CLASS_OUT)/tile_leakage_$$corner.txt is missing, run make power-tile first"; exit 1; }; \
	done
	$(call power_class_level,column,--tile-report $(POWER_SIGNOFF_DIR_tile)/report.json \
	  --tile-leakage $(foreach corner,slow typical fast,$(POWER_CLASS_OUT)/tile_leakage_$(corner).txt))

# CASES
# A small tile with a clock buffer, a gate, three registers and an unnamed
# cell between them must pass with its figures. A missing table, a table
# without its leakage column, a netlist instance missing from the table, a
# table row that the netlist lacks, an activity line that cannot be read and
# a report whose total the classes miss must each fail on their own message.
POWER_CLASS_CASES_OUT = $(POWER_CLASS_OUT)/cases
POWER_CASE = tests/cases/power_report
POWER_CASE_INPUTS = --report $(POWER_CASE)_report.json --instances $(POWER_CASE)_instances.tsv \
  --activity $(POWER_CASE)_activity.tcl --netlist $(POWER_CASE)_case.v --registers $(POWER_CASE)_registers.tsv \
  --leakage $(foreach corner,slow typical fast,$(POWER_CASE)_leakage_$(corner).txt)

# $(call power_class_case_fails,name,replaced input,bad input,message)
define power_class_case_fails
	@! $(call power_class_report,tile,$(subst $(2),$(3),$(POWER_CASE_INPUTS)),,$(POWER_CLASS_CASES_OUT)/$(1).rpt) \
	  > $(POWER_CLASS_CASES_OUT)/$(1).log 2>&1 \
	  || { cat $(POWER_CLASS_CASES_OUT)/$(1).log; echo "power case $(1) passed where it should fail"; exit 1; }
	@grep -q '$(4)' $(POWER_CLASS_CASES_OUT)/$(1).log \
	  || { cat $(POWER_CLASS_CASES_OUT)/$(1).log; echo "power case $(1) failed, but not on '$(4)'"; exit 1; }
	@test ! -e $(POWER_CLASS_CASES_OUT)/$(1).rpt || { echo "power case $(1) left a report"; exit 1; }
	@echo "power case $(1) fails as it should: $$(grep -m1 -o '$(4).*' $(POWER_CLASS_CASES_OUT)/$(1).log)"
endef

power-cases:
	@rm -rf $(POWER_CLASS_CASES_OUT) && mkdir -p $(POWER_CLASS_CASES_OUT)
	@$(call power_class_report,tile,$(POWER_CASE_INPUTS),,$(POWER_CLASS_CASES_OUT)/good.rpt) \
	  || { echo "power case good failed"; exit 1; }
	@grep -E '^register clock pins +0\.0023 ' $(POWER_CLASS_CASES_OUT)/good.rpt
	@grep -E '^gather port .* 0\.0027 ' $(POWER_CLASS_CASES_OUT)/good.rpt
	@grep -E '^u_gather\.queue\[\*\]\[\*\] +gather port +2 ' $(POWER_CLASS_CASES_OUT)/good.rpt
	$(call power_class_case_fails,missing,_instances.tsv,_none.tsv,power table tests/cases/power_report_none.tsv is missing)
	$(call power_class_case_fails,column,_instances.tsv,_nocolumn_bad.tsv,has no column leakage_w)
	$(call power_class_case_fails,short,_instances.tsv,_short_bad.tsv,instance _1_ of the netlist is missing from the power table)
	$(call power_class_case_fails,stray,_instances.tsv,_stray_bad.tsv,power table row u_gone is not in the netlist)
	$(call power_class_case_fails,unparsed,_activity.tcl,_unparsed_bad.tcl,unparsed line 5)
	$(call power_class_case_fails,total,_report.json,_total_bad.json,the classes add up to 0.0082 mW)
	@echo "power report: the good case passes and every bad case fails as it should"
