# SCAN ENABLE TIMING
# Both modes hold scan_en by case analysis, so its own paths are timed here,
# in a mode that holds scan_mode alone. Each level runs at SS and FF, one
# session a corner, and reports setup and hold on every path from scan_en.
# The column run reads each tile as its timing view, whose scan_en pin has
# no check, and the flat run times scan_en into the tiles' netlists.
SCAN_EN_OUT := $(CHECKS_OUT)/scan_en
SCAN_EN_CORNERS := slow fast
SCAN_EN_LIBS_slow = $(SLOW_LIBS) $(MACRO_LIBS)
SCAN_EN_LIBS_fast = $(FAST_LIBS) $(MACRO_LIBS)
SCAN_EN_TILE_NETLIST ?= $(FLAT_TILE_NETLIST)
SCAN_EN_COLUMN_NETLIST ?= $(FLAT_COLUMN_NETLIST)
# The parasitics are the sign-off's own extraction of each level at each
# corner, which counts the vias' resistance.
SCAN_EN_TILE_SPEF_slow ?= build/signoff/tile/parasitics/SS.spef
SCAN_EN_TILE_SPEF_fast ?= build/signoff/tile/parasitics/FF.spef
SCAN_EN_COLUMN_SPEF_slow ?= build/signoff/column/parasitics/SS.spef
SCAN_EN_COLUMN_SPEF_fast ?= build/signoff/column/parasitics/FF.spef
SCAN_EN_TILE_VIEW ?= build/tile/tile
# The tile's constraints use their own budget revision unless this names one.
SCAN_EN_REVISION ?=

# $(call scan_en_run,level,corner,netlist,spef,sdc,folder,other inputs)
scan_en_run = SCAN_EN_LEVEL=$(1) SCAN_EN_CORNER=$(2) SCAN_EN_LIBS='$(SCAN_EN_LIBS_$(2))' SCAN_EN_NETLIST='$(strip $(3))' \
  SCAN_EN_SPEF='$(strip $(4))' SCAN_EN_SDC='$(strip $(5))' SCAN_EN_OUT='$(abspath $(6))' SCAN_EN_REVISION='$(SCAN_EN_REVISION)' $(7) \
  $(call check_timing,scripts/scan_en_timing.tcl,$(6)/scan_en_$(1)_$(2).log)

# Both corners run whatever the first found.
# $(call scan_en_level,level,netlist,spef variable,sdc,other inputs for each corner)
define scan_en_level
	@mkdir -p $(SCAN_EN_OUT)/$(1) && rm -f $(SCAN_EN_OUT)/$(1)/scan_en_$(1)_*
	@failed=0; \
	$(foreach corner,$(SCAN_EN_CORNERS),\
	  if $(call scan_en_run,$(1),$(corner),$(2),$($(3)_$(corner)),$(4),$(SCAN_EN_OUT)/$(1),$(call $(5),$(corner))); then \
	    grep -h '^scan_en timing: ' $(SCAN_EN_OUT)/$(1)/scan_en_$(1)_$(corner).log; \
	  else \
	    failed=$$((failed + 1)); grep -h '^scan_en timing: ' $(SCAN_EN_OUT)/$(1)/scan_en_$(1)_$(corner).log \
	      || tail -n 3 $(SCAN_EN_OUT)/$(1)/scan_en_$(1)_$(corner).log; \
	  fi; ) \
	test $$failed -eq 0 || { echo "scan_en timing of the $(1): $$failed of $(words $(SCAN_EN_CORNERS)) corners failed"; exit 1; }
endef

scan_en_tile_inputs =
scan_en_column_inputs = SCAN_EN_TILE_LIB='$(SCAN_EN_TILE_VIEW)_$(1).lib'
scan_en_flat_inputs = SCAN_EN_TILE_NETLIST='$(SCAN_EN_TILE_NETLIST)' SCAN_EN_TILE_SPEF='$(SCAN_EN_TILE_SPEF_$(1))'

.PHONY: scan-en-timing scan-en-tile scan-en-column scan-en-flat scan-en-budget scan-en-cases
scan-en-timing: scan-en-tile scan-en-column scan-en-flat scan-en-budget

scan-en-tile:
	$(call need,$(SCAN_EN_TILE_NETLIST),final-tile)
	$(call need,$(SCAN_EN_TILE_SPEF_slow),signoff-run-tile)
	$(call need,$(SCAN_EN_TILE_SPEF_fast),signoff-run-tile)
	$(call scan_en_level,tile,$(SCAN_EN_TILE_NETLIST),SCAN_EN_TILE_SPEF,constraints/tile_scan_en.sdc,scan_en_tile_inputs)

scan-en-column:
	$(call need,$(SCAN_EN_COLUMN_NETLIST),final-column)
	$(call need,$(SCAN_EN_COLUMN_SPEF_slow),signoff-run-column)
	$(call need,$(SCAN_EN_COLUMN_SPEF_fast),signoff-run-column)
	$(call need,$(SCAN_EN_TILE_VIEW)_slow.lib,views-tile)
	$(call need,$(SCAN_EN_TILE_VIEW)_fast.lib,views-tile)
	$(call scan_en_level,column,$(SCAN_EN_COLUMN_NETLIST),SCAN_EN_COLUMN_SPEF,constraints/column_scan_en.sdc,scan_en_column_inputs)

scan-en-flat:
	$(call need,$(SCAN_EN_COLUMN_NETLIST),final-column)
	$(call need,$(SCAN_EN_TILE_NETLIST),final-tile)
	$(call need,$(SCAN_EN_COLUMN_SPEF_slow),signoff-run-column)
	$(call need,$(SCAN_EN_COLUMN_SPEF_fast),signoff-run-column)
	$(call need,$(SCAN_EN_TILE_SPEF_slow),signoff-run-tile)
	$(call need,$(SCAN_EN_TILE_SPEF_fast),signoff-run-tile)
	$(call scan_en_level,flat,$(SCAN_EN_COLUMN_NETLIST),SCAN_EN_COLUMN_SPEF,constraints/column_scan_en.sdc,scan_en_flat_inputs)

# The tile's budget of scan_en is judged by flat timing in this mode, with
# both revisions and the parasitics that revision 2 was derived from.
scan-en-budget:
	$(call need,$(FLAT_COLUMN_NETLIST),final-column)
	$(call need,$(FLAT_TILE_NETLIST),final-tile)
	$(call need,$(FLAT_COLUMN_SPEF),final-column)
	$(call need,$(FLAT_TILE_SPEF),final-tile)
	@$(call flat_timing,$(FLAT_COLUMN_NETLIST),$(FLAT_TILE_NETLIST),$(FLAT_COLUMN_SPEF),$(FLAT_TILE_SPEF),\
	  constraints/column_scan_en.sdc,constraints/tile_scan_en.sdc,$(SCAN_EN_OUT)/budget,1 2) \
	  || { grep -h 'flat timing' $(SCAN_EN_OUT)/budget/flat_*.log || tail -n 3 $(SCAN_EN_OUT)/budget/flat_*.log; exit 1; }
	@grep 'flat timing:' $(SCAN_EN_OUT)/budget/flat_fast.log
	@grep -E '^(tile port|scan_en) ' $(SCAN_EN_OUT)/budget/flat_budget.rpt

# The cases time a tile of three scan flops and a clock gate on one enable
# buffer. The good constraints must pass at both corners. Each bad case must
# fail on its own message: scan_en arriving too late for setup or too early
# for hold, scan_en held by case analysis, a flop on a clock that the
# constraints leave out, a constraint that matches nothing, a net without
# parasitics and a missing file.
SCAN_EN_CASES_OUT = $(SCAN_EN_OUT)/cases
SCAN_EN_CASE_NETLIST := tests/cases/scan_en_tile.v
SCAN_EN_CASE_SPEF := tests/cases/scan_en_tile.spef

# $(call scan_en_case_fails,name,sdc,spef,message)
define scan_en_case_fails
	@! { $(call scan_en_run,tile,slow,$(SCAN_EN_CASE_NETLIST),$(3),$(2),$(SCAN_EN_CASES_OUT)/$(1)); } \
	  || { tail -n 3 $(SCAN_EN_CASES_OUT)/$(1)/scan_en_tile_slow.log; echo "scan_en case $(1) passed where it should fail"; exit 1; }
	@grep -qF -e '$(strip $(4))' $(SCAN_EN_CASES_OUT)/$(1)/scan_en_tile_slow.log \
	  || { tail -n 3 $(SCAN_EN_CASES_OUT)/$(1)/scan_en_tile_slow.log; echo "scan_en case $(1) failed, but not on the line"; \
	       echo '$(strip $(4))'; exit 1; }
	@echo "scan_en case $(1) fails as it should: $$(grep -m1 -F -e '$(strip $(4))' $(SCAN_EN_CASES_OUT)/$(1)/scan_en_tile_slow.log)"
endef

scan-en-cases:
	@rm -rf $(SCAN_EN_CASES_OUT) && mkdir -p $(addprefix $(SCAN_EN_CASES_OUT)/,good late early held unclocked nomatch open missing)
	@$(foreach corner,$(SCAN_EN_CORNERS),\
	  $(call scan_en_run,tile,$(corner),$(SCAN_EN_CASE_NETLIST),$(SCAN_EN_CASE_SPEF),tests/cases/scan_en_good.sdc,$(SCAN_EN_CASES_OUT)/good) \
	    || { tail -n 5 $(SCAN_EN_CASES_OUT)/good/scan_en_tile_$(corner).log; echo "scan_en good case failed at $(corner)"; exit 1; }; \
	  grep -h '^scan_en timing: ' $(SCAN_EN_CASES_OUT)/good/scan_en_tile_$(corner).log;)
	$(call scan_en_case_fails,late,tests/cases/scan_en_late.sdc,$(SCAN_EN_CASE_SPEF),FAIL$(comma) 4 setup violations$(comma) worst)
	$(call scan_en_case_fails,early,tests/cases/scan_en_early.sdc,$(SCAN_EN_CASE_SPEF),FAIL$(comma) 4 hold violations$(comma) worst)
	$(call scan_en_case_fails,held,tests/cases/scan_en_held.sdc,$(SCAN_EN_CASE_SPEF),holds scan_en constant)
	$(call scan_en_case_fails,unclocked,tests/cases/scan_en_unclocked.sdc,$(SCAN_EN_CASE_SPEF),\
	  FAIL$(comma) 1 endpoint without a setup path from scan_en$(comma) first ring/SE)
	$(call scan_en_case_fails,nomatch,tests/cases/scan_en_nomatch.sdc,$(SCAN_EN_CASE_SPEF),scan_en_nomatch.sdc match nothing: get_pins third/SE)
	$(call scan_en_case_fails,open,tests/cases/scan_en_good.sdc,tests/cases/scan_en_open.spef,1 loaded net without parasitics$(comma) first enable_root/Y)
	$(call scan_en_case_fails,missing,tests/cases/scan_en_good.sdc,tests/cases/scan_en_none.spef,tests/cases/scan_en_none.spef is missing)
	@echo "scan_en timing: the good case passes and every bad case fails on its own message"
