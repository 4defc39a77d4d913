# AREA TABLES
# Each netlist or database is read in a session of its own, and each stage is
# compared with the list of cells that the session before it left. The
# global route's database is left out, since the route starts from 5_cts.
AREA_OUT = $(CHECKS_OUT)/area
AREA_NETLIST ?= build/tile/synth.v
AREA_STAGE_DIR ?= build/tile
AREA_STAGES := 3_scan 4_place 5_cts_tree 5_cts 7_route 8_final

# $(call area_session,stage,netlist or database,previous list,folder,more variables)
area_session = PLATFORM_DIR='$(PLATFORM_DIR)' SLOW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' AREA_TOP=tile \
  AREA_STAGE=$(1) AREA_DB="$(2)" AREA_PREVIOUS="$(3)" AREA_OUT='$(abspath $(4))' $(5) \
  $(call check_timing,scripts/area_tables.tcl,$(4)/$(1).log)

# $(call area_fails,folder,stage)
area_fails = { grep -h 'area:' $(1)/$(2).log || tail -n 3 $(1)/$(2).log; exit 1; }

.PHONY: area-tile area-cases
checks-cases: area-cases

area-tile:
	@rm -rf $(AREA_OUT) && mkdir -p $(AREA_OUT)
	@$(call area_session,synth,$(AREA_NETLIST),,$(AREA_OUT)) || $(call area_fails,$(AREA_OUT),synth)
	@grep -h '^area:' $(AREA_OUT)/synth.log
	@previous=synth; \
	for stage in $(AREA_STAGES); do \
	  report=; [ $$stage = $(lastword $(AREA_STAGES)) ] && report=$(abspath $(AREA_OUT))/tile_area.rpt; \
	  $(call area_session,$$stage,$(AREA_STAGE_DIR)/$$stage.odb,$(AREA_OUT)/$$previous.list,$(AREA_OUT),\
	    AREA_STAGES='$(AREA_STAGES)' AREA_REPORT=$$report) || $(call area_fails,$(AREA_OUT),$$stage); \
	  grep -h '^area:' $(AREA_OUT)/$$stage.log; \
	  previous=$$stage; \
	done

# CASES
# A stage with a buffer whose name no rule knows must stop, and so must a
# missing database and a netlist with a cell of no class. The same stage
# passes where the list before it already holds that buffer.
AREA_CASES_OUT = $(AREA_OUT)/cases

# $(call area_case_fails,name,stage,netlist or database,previous list,message)
define area_case_fails
	@mkdir -p $(AREA_CASES_OUT)/$(1)
	@! { $(call area_session,$(2),$(3),$(4),$(AREA_CASES_OUT)/$(1)); } \
	  || { echo "area case $(1) passed where it should fail"; exit 1; }
	@grep -q '$(5)' $(AREA_CASES_OUT)/$(1)/$(2).log \
	  || { tail -n 3 $(AREA_CASES_OUT)/$(1)/$(2).log; echo "area case $(1) failed, but not on '$(5)'"; exit 1; }
	@echo "area case $(1) fails as it should: $$(grep -m1 -o '$(5).*' $(AREA_CASES_OUT)/$(1)/$(2).log)"
endef

area-cases:
	@rm -rf $(AREA_CASES_OUT) && mkdir -p $(AREA_CASES_OUT)/good
	@$(call area_session,5_cts,tests/cases/area_stage.def,tests/cases/area_good.list,$(AREA_CASES_OUT)/good) \
	  || $(call area_fails,$(AREA_CASES_OUT)/good,5_cts)
	@grep -E '^hold buffers +1 ' $(AREA_CASES_OUT)/good/5_cts.rpt
	$(call area_case_fails,unknown,5_cts,tests/cases/area_stage.def,tests/cases/area_bad.list,cannot classify added spare_buffer7)
	$(call area_case_fails,missing,5_cts,tests/cases/area_none.odb,tests/cases/area_good.list,area_none.odb is missing)
	$(call area_case_fails,netlist,synth,tests/cases/area_bad.v,,cells of no class)
	@echo "area tables: the good case passes and every bad case fails as it should"
