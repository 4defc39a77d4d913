# CLOCK TREES
# Latency, skew and slew at every pin of each clock tree on the final
# layouts with their extracted wires, one session for each corner and mode,
# so that no corner's delays mix into another's. The column reads the tile
# as its abstract and the same corner's timing view.
CLOCKS_OUT := build/checks/clocks
CLOCK_CORNERS ?= slow typical fast
CLOCK_MODES ?= func shift
CLOCK_LIBS_slow = $(SLOW_LIBS) $(MACRO_LIBS)
CLOCK_LIBS_typical = $(TYPICAL_LIBS) $(MACRO_LIBS)
CLOCK_LIBS_fast = $(FAST_LIBS) $(MACRO_LIBS)

# Parasitics given as "estimate" (COLUMN_CLOCK_SPEF=estimate) time the
# database with placement estimates instead, and every figure of such a run
# is marked as estimated.
TILE_CLOCK_DB ?= build/tile/8_final.odb
TILE_CLOCK_SPEF ?= build/tile/8_final.spef
COLUMN_CLOCK_DB ?= build/column/8_final.odb
COLUMN_CLOCK_SPEF ?= build/column/8_final.spef

# $(call clock_run,level,database,parasitics,sdc,corner,mode,extra lefs,extra libs,folder)
clock_run = PLATFORM_DIR='$(PLATFORM_DIR)' SLOW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' CORNER_LIBS='$(CLOCK_LIBS_$(5))' \
  HOLD_LIBS= EXTRA_LEFS='$(7)' EXTRA_LIBS='$(8)' CLOCK_LEVEL=$(1) CLOCK_DB='$(2)' CLOCK_SPEF='$(3)' \
  CLOCK_SDC='$(4)' CLOCK_CORNER=$(5) CLOCK_MODE=$(6) CLOCK_OUT='$(abspath $(9))' \
  $(call check_timing,scripts/clock_check.tcl,$(9)/clocks_$(1)_$(5)_$(6).log)

clock_logs = $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(CLOCKS_OUT)/$(1)/clocks_$(1)_$(corner)_$(mode).log))

# Every corner and mode runs, whatever an earlier run found, and the table
# gathers the rows of all of them. Where the view prefix is given, each
# corner reads that corner's view of the tile.
# $(call clock_level,level,database,parasitics,extra lefs,view prefix)
define clock_level
	@rm -rf $(CLOCKS_OUT)/$(1) && mkdir -p $(CLOCKS_OUT)/$(1)
	@failed=0; \
	$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),\
	  echo "clock trees of $(1), $(corner), $(mode)"; start=$$SECONDS; \
	  if $(call clock_run,$(1),$(2),$(3),constraints/$(1)_$(mode).sdc,$(corner),$(mode),$(4),$(if $(5),$(5)_$(corner).lib),$(CLOCKS_OUT)/$(1)); \
	  then result=PASS; \
	  else result=FAIL; failed=$$((failed + 1)); grep -h '^clock check' $(CLOCKS_OUT)/$(1)/clocks_$(1)_$(corner)_$(mode).log \
	    || tail -n 3 $(CLOCKS_OUT)/$(1)/clocks_$(1)_$(corner)_$(mode).log; fi; \
	  echo "run $(corner) $(mode): $$result in $$((SECONDS - start)) s" >> $(CLOCKS_OUT)/$(1)/runs.txt; )) \
	{ $(if $(filter estimate,$(3)),echo "ESTIMATED: placement estimates of $(2) stand in for extracted wires";) \
	  sed -n 's/^CLOCK HEADER //p' $(call clock_logs,$(1)) | head -n 1; \
	  sed -n 's/^CLOCK ROW //p' $(call clock_logs,$(1)); cat $(CLOCKS_OUT)/$(1)/runs.txt; } > $(CLOCKS_OUT)/$(1).txt; \
	cat $(CLOCKS_OUT)/$(1).txt; \
	echo "clock trees of $(1): $$failed of $(words $(call clock_logs,$(1))) runs failed, table in $(CLOCKS_OUT)/$(1).txt"; \
	test $$failed -eq 0
endef

.PHONY: clocks clocks-tile clocks-column clocks-cases
clocks: clocks-tile clocks-column

clocks-tile:
	$(call clock_level,tile,$(TILE_CLOCK_DB),$(TILE_CLOCK_SPEF),,)

clocks-column:
	$(call clock_level,column,$(COLUMN_CLOCK_DB),$(COLUMN_CLOCK_SPEF),build/tile/tile.lef,build/tile/tile)

# CASES
# A small design of two trees, with a clock gate and a hardened block whose
# view gives its own clock tree delay. It passes with light wires at the
# typical corner. It must fail with a heavy leaf net, with a tree net left
# out of the parasitics, with a tight clock-path limit in the constraints at
# the slow corner, with a clock whose tree reaches no register, with a
# typical library read at the slow corner, and with a parasitics file that
# is missing. A 26 ps clock-path limit holds at the typical corner, where a
# 5 ps data-path limit on the same clock must not bind the tree, and fails
# at the slow corner on the gated leaf alone.
CLOCK_CASES_OUT = $(CLOCKS_OUT)/cases
CLOCK_CASE_DEF = tests/cases/clock_case.def
CLOCK_CASE_SDC = tests/cases/clock_case.sdc

# $(call clock_case,name,parasitics,sdc,corner,extra libs)
clock_case = $(call clock_run,case,$(CLOCK_CASE_DEF),$(2),$(3),$(4),func,tests/cases/clock_block.lef,\
  tests/cases/clock_block.lib $(5),$(CLOCK_CASES_OUT)/$(1))

# $(call clock_case_fails,name,parasitics,sdc,corner,extra libs,message)
define clock_case_fails
	@mkdir -p $(CLOCK_CASES_OUT)/$(1)
	@! { $(call clock_case,$(1),$(2),$(3),$(4),$(5)); } \
	  || { echo "clock case $(1) passed where it should fail"; exit 1; }
	@grep -q '$(6)' $(CLOCK_CASES_OUT)/$(1)/clocks_case_$(4)_func.log \
	  || { tail -n 3 $(CLOCK_CASES_OUT)/$(1)/clocks_case_$(4)_func.log; echo "clock case $(1) failed, but not on '$(6)'"; exit 1; }
	@echo "clock case $(1) fails as it should: $$(grep -m1 '$(6)' $(CLOCK_CASES_OUT)/$(1)/clocks_case_$(4)_func.log)"
endef

clocks-cases:
	@rm -rf $(CLOCK_CASES_OUT) && mkdir -p $(CLOCK_CASES_OUT)/good
	@$(call clock_case,good,tests/cases/clock_good.spef,$(CLOCK_CASE_SDC),typical,) \
	  || { grep -h '^clock check' $(CLOCK_CASES_OUT)/good/*.log; echo "clock case good failed"; exit 1; }
	@grep -E '^clk +u_block/clk +[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9.]+$$' $(CLOCK_CASES_OUT)/good/clocks_case_typical_func.txt
	@grep '^clock check: PASS' $(CLOCK_CASES_OUT)/good/clocks_case_typical_func.log
	$(call clock_case_fails,heavy,tests/cases/clock_slow.spef,$(CLOCK_CASE_SDC),typical,,tree pin edges over the slew limit)
	$(call clock_case_fails,open,tests/cases/clock_open.spef,$(CLOCK_CASE_SDC),typical,,nets of the tree have no parasitics)
	@mkdir -p $(CLOCK_CASES_OUT)/corner_typical
	@$(call clock_case,corner_typical,tests/cases/clock_good.spef,tests/cases/clock_corner.sdc,typical,) \
	  || { grep -h '^clock check' $(CLOCK_CASES_OUT)/corner_typical/*.log; echo "clock case corner_typical failed"; exit 1; }
	$(call clock_case_fails,corner,tests/cases/clock_good.spef,tests/cases/clock_corner.sdc,slow,,clk: 2 tree pin edges over the slew limit)
	@grep -q '^clock check: over: u_gate/GCLK ICGx1_ASAP7_75t_R rise [0-9.]* > 26$$' $(CLOCK_CASES_OUT)/corner/clocks_case_slow_func.log \
	  || { echo "clock case corner does not list the clock gate's output"; exit 1; }
	$(call clock_case_fails,tight,tests/cases/clock_good.spef,tests/cases/clock_tight.sdc,slow,,tree pin edges over the slew limit)
	$(call clock_case_fails,stray,tests/cases/clock_good.spef,tests/cases/clock_stray.sdc,typical,,stray: the tree has no sinks)
	$(call clock_case_fails,mixed,tests/cases/clock_good.spef,$(CLOCK_CASE_SDC),slow,$(firstword $(TYPICAL_LIBS)),belongs to another corner)
	$(call clock_case_fails,missing,tests/cases/clock_none.spef,$(CLOCK_CASE_SDC),typical,,clock_none.spef is missing)
	@echo "clock trees: the good case passes and every bad case fails as it should"
