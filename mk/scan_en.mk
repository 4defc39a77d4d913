# SCAN ENABLE TIMING
# Both modes hold scan_en by case analysis, so its own paths are timed here,
# in a mode that holds scan_mode alone. Each level runs at SS and FF, one
# session a corner, and reports setup and hold on every path from scan_en.
# The column run reads each tile as its timing view of this mode, whose
# scan_en pin has its setup and hold checks, and the flat run times scan_en
# into the tiles' netlists beside it.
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
SCAN_EN_TILE_VIEW ?= build/tile/tile_scan_en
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

.PHONY: scan-en-timing scan-en-tile scan-en-column scan-en-flat scan-en-budget scan-en-cases \
  scan-en-column-case scan-en-budget-row scan-en-budget-row-cases
scan-en-timing: scan-en-tile scan-en-column scan-en-column-case scan-en-flat scan-en-budget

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

# The column run must fail where it reads the tile's functional views in
# place of this mode's, since those give the tiles' scan_en pins no check.
scan-en-column-case:
	$(call need,$(SCAN_EN_COLUMN_NETLIST),final-column)
	$(call need,$(SCAN_EN_COLUMN_SPEF_slow),signoff-run-column)
	$(call need,build/tile/tile_slow.lib,views-tile)
	@rm -rf $(SCAN_EN_CASES_OUT)/column_func && mkdir -p $(SCAN_EN_CASES_OUT)/column_func
	@! $(call scan_en_run,column,slow,$(SCAN_EN_COLUMN_NETLIST),$(SCAN_EN_COLUMN_SPEF_slow),constraints/column_scan_en.sdc,\
	  $(SCAN_EN_CASES_OUT)/column_func,SCAN_EN_TILE_LIB=build/tile/tile_slow.lib) \
	  || { echo "scan_en case column_func passed where it should fail"; exit 1; }
	@grep -qE 'FAIL, 8 tile pins without a check in the .* view tile_slow.lib' $(SCAN_EN_CASES_OUT)/column_func/scan_en_column_slow.log \
	  || { tail -n 3 $(SCAN_EN_CASES_OUT)/column_func/scan_en_column_slow.log; echo "scan_en case column_func failed, but not on the tile pins"; exit 1; }
	@echo "scan_en case column_func fails as it should: $$(grep -m1 -E 'FAIL, 8 tile pins' $(SCAN_EN_CASES_OUT)/column_func/scan_en_column_slow.log)"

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

# SCAN_EN ROW OF THE SHIFT BUDGETS
# The budget generator derives scan_en's row from this mode's flat run and
# every other row from the worse of the shift and scan_en runs. Run on a copy
# of the committed shift budgets, it must keep scan_en's row as committed. It
# prints the row against the committed one, and why a budget moved where one
# does.
# $(call scan_en_row,shift run,scan_en run,budget file,folder)
scan_en_row = { rm -rf $(4) && mkdir -p $(4) && cp $(3) $(4)/ \
  && { tclsh scripts/budget_rev2.tcl $(1) $(4)/$(notdir $(3)) shift $(2) > $(4)/generator.log 2>&1 \
       || { tail -n 3 $(4)/generator.log; false; }; } \
  && grep '^budget revision 2: scan_en ' $(4)/generator.log \
  && test $$(grep -c '^budget revision 2: scan_en input, .* as in $(notdir $(3)) (flat ' $(4)/generator.log) -eq 3; }

SCAN_EN_ROW_OUT = $(SCAN_EN_OUT)/row

scan-en-budget-row:
	$(call need,$(FLAT_OUT)/shift/flat_fast.dat,flat-timing-shift)
	$(call need,$(SCAN_EN_OUT)/budget/flat_fast.dat,scan-en-budget)
	@$(call scan_en_row,$(FLAT_OUT)/shift,$(SCAN_EN_OUT)/budget,$(BUDGET_REV2_shift),$(SCAN_EN_ROW_OUT)) \
	  || { echo "scan_en row: FAIL, the row derived from the latest flat runs is not the one in $(BUDGET_REV2_shift)"; exit 1; }
	@echo "scan_en row: PASS, the row derived from the latest flat runs is the one in $(BUDGET_REV2_shift)"

# The cases take the figures of the generator's own cases, with the case
# tile's input renamed arr_st_valid in the shift run and scan_en in the
# scan_en run. Derived afresh, scan_en's row must follow the rule, and the
# row check must pass on the file so derived. It must fail on a committed
# row that the flat figure breaks, saying so. The generator must stop on a
# scan_en run without scan_en's figures, on a shift derivation without a
# scan_en run, and on runs of different layouts.
SCAN_EN_ROW_CASES_OUT = $(SCAN_EN_ROW_OUT)/cases

# $(call scan_en_row_figures,folder,name of the case's input,other edits)
scan_en_row_figures = mkdir -p $(1) && for corner in slow fast; do \
  sed -e 's/data_in/$(2)/g' -e 's/data_out/arr_tile_ready/g' $(3) $(BUDGET_CASES_OUT)/flat/flat_$$corner.dat > $(1)/flat_$$corner.dat \
  || exit 1; done

scan-en-budget-row-cases: budget-rev2-cases
	@rm -rf $(SCAN_EN_ROW_CASES_OUT) && mkdir -p $(SCAN_EN_ROW_CASES_OUT)
	@$(call scan_en_row_figures,$(SCAN_EN_ROW_CASES_OUT)/shift,arr_st_valid,-e 's/flat_revision_tile.sdc/tile_shift.sdc/')
	@$(call scan_en_row_figures,$(SCAN_EN_ROW_CASES_OUT)/scan_en,scan_en,-e 's/flat_revision_tile.sdc/tile_scan_en.sdc/')
	@$(call scan_en_row_figures,$(SCAN_EN_ROW_CASES_OUT)/without,arr_st_valid,-e 's/flat_revision_tile.sdc/tile_scan_en.sdc/')
	@$(call scan_en_row_figures,$(SCAN_EN_ROW_CASES_OUT)/other,scan_en,-e 's/flat_revision_tile.sdc/tile_scan_en.sdc/' -e 's/flat_bad_column.spef/flat_other_column.spef/')

	tclsh scripts/budget_rev2.tcl $(SCAN_EN_ROW_CASES_OUT)/shift $(SCAN_EN_ROW_CASES_OUT)/derived.sdc shift $(SCAN_EN_ROW_CASES_OUT)/scan_en \
	  > $(SCAN_EN_ROW_CASES_OUT)/derived.log
	grep -F 'set_input_delay {*}$$core_clock -max 210 [get_ports {scan_en}] ;# 96.1 at u_tile0/scan_en' $(SCAN_EN_ROW_CASES_OUT)/derived.sdc
	grep -F 'set_input_delay {*}$$core_clock -min 35 [get_ports {scan_en}] ;# 92.9 at u_tile0/scan_en (SS), 44.7 at' $(SCAN_EN_ROW_CASES_OUT)/derived.sdc
	test $$(grep -c 'scan_en input, .* where derived.sdc had no row' $(SCAN_EN_ROW_CASES_OUT)/derived.log) -eq 3

	$(call scan_en_row,$(SCAN_EN_ROW_CASES_OUT)/shift,$(SCAN_EN_ROW_CASES_OUT)/scan_en,$(SCAN_EN_ROW_CASES_OUT)/derived.sdc,$(SCAN_EN_ROW_CASES_OUT)/same)

	sed 's/-max 210 \[get_ports {scan_en}\]/-max 90 [get_ports {scan_en}]/' $(SCAN_EN_ROW_CASES_OUT)/derived.sdc > $(SCAN_EN_ROW_CASES_OUT)/short.sdc
	grep -qF -- '-max 90 [get_ports {scan_en}]' $(SCAN_EN_ROW_CASES_OUT)/short.sdc
	! $(call scan_en_row,$(SCAN_EN_ROW_CASES_OUT)/shift,$(SCAN_EN_ROW_CASES_OUT)/scan_en,$(SCAN_EN_ROW_CASES_OUT)/short.sdc,$(SCAN_EN_ROW_CASES_OUT)/short)
	grep -F 'budget revision 2: scan_en input, setup at SS: 210 where short.sdc had 90, which the flat figure breaks (flat 96.1 at u_tile0/scan_en)' \
	  $(SCAN_EN_ROW_CASES_OUT)/short/generator.log

	! tclsh scripts/budget_rev2.tcl $(SCAN_EN_ROW_CASES_OUT)/shift $(SCAN_EN_ROW_CASES_OUT)/without.sdc shift $(SCAN_EN_ROW_CASES_OUT)/without \
	  2> $(SCAN_EN_ROW_CASES_OUT)/without.log
	grep 'has no figure for scan_en, so its group has no budget' $(SCAN_EN_ROW_CASES_OUT)/without.log
	! tclsh scripts/budget_rev2.tcl $(SCAN_EN_ROW_CASES_OUT)/shift $(SCAN_EN_ROW_CASES_OUT)/unnamed.sdc shift \
	  2> $(SCAN_EN_ROW_CASES_OUT)/unnamed.log
	grep 'which only the scan_en mode times: name its flat run' $(SCAN_EN_ROW_CASES_OUT)/unnamed.log
	! tclsh scripts/budget_rev2.tcl $(SCAN_EN_ROW_CASES_OUT)/shift $(SCAN_EN_ROW_CASES_OUT)/other.sdc shift $(SCAN_EN_ROW_CASES_OUT)/other \
	  2> $(SCAN_EN_ROW_CASES_OUT)/other.log
	grep 'the shift and scan_en runs time different layouts (column_spef' $(SCAN_EN_ROW_CASES_OUT)/other.log
	@echo "scan_en row: the derived row passes, a committed row that the figure breaks fails, and every bad run stops the generator"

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
