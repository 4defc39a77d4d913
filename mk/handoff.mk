# HAND-OFF VIEWS
# Both levels from the final layouts of the last sign-off run, as they stand.
# Their absolute paths keep make from rebuilding them through the flow's own
# rules, so a hand-off never starts the layout flow.
HANDOFF := build/handoff
HANDOFF_TILE := $(HANDOFF)/tile
HANDOFF_COLUMN := $(HANDOFF)/column
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_TILE_DB := $(abspath build/tile/8_final.odb)
HANDOFF_TILE_GDS := $(abspath build/tile/8_final.gds)
HANDOFF_COLUMN_DB := $(abspath build/column/8_final.odb)
HANDOFF_COLUMN_GDS := $(abspath build/column/8_final.gds)
HANDOFF_SCRIPTS := flow/handoff_views.tcl flow/tile/band_cover.tcl flow/common.tcl flow/settings.tcl

$(HANDOFF_TILE_DB) $(HANDOFF_TILE_GDS) $(HANDOFF_COLUMN_DB) $(HANDOFF_COLUMN_GDS):
	@echo "handoff: $@ is missing, run make signoff first"; exit 1

# Every constraint file of a level goes out, so a new mode or budget revision
# (constraints/tile_budget_rev2.sdc) joins the hand-off when it is committed.
HANDOFF_TILE_SDC = $(sort $(wildcard constraints/tile*.sdc))
HANDOFF_COLUMN_SDC = $(sort $(wildcard constraints/column*.sdc))

HANDOFF_TILE_FILES := $(addprefix $(HANDOFF_TILE)/tile,.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib))
HANDOFF_COLUMN_FILES := $(addprefix $(HANDOFF_COLUMN)/column,.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib))

$(HANDOFF_TILE)/%: export HANDOFF_OUT = $(abspath $(HANDOFF_TILE))
$(HANDOFF_COLUMN)/%: export HANDOFF_OUT = $(abspath $(HANDOFF_COLUMN))

# TILE
# The slow session extracts the parasitics and writes the abstract and the
# netlist. The other corners time the same SPEF, each in a session of its
# own, because a session with several corners writes the slow clock-to-output
# into every view.
$(HANDOFF_TILE)/tile.lef $(HANDOFF_TILE)/tile.v $(HANDOFF_TILE)/tile.spef $(HANDOFF_TILE)/tile_slow.lib &: \
  $(HANDOFF_TILE_DB) $(HANDOFF_TILE_SDC) $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	$(call layout,flow/handoff_views.tcl,$(HANDOFF_LOGS),$(HANDOFF_TILE_DB),tile_slow,$(abspath $(TILE_SDC)),,,$(SLOW_LIBS) $(MACRO_LIBS),slow)

$(HANDOFF_TILE)/tile_typical.lib $(HANDOFF_TILE)/tile_fast.lib: $(HANDOFF_TILE)/tile_%.lib: \
  $(HANDOFF_TILE)/tile.spef $(HANDOFF_TILE_DB) $(HANDOFF_TILE_SDC) $(HANDOFF_SCRIPTS)
	$(call layout,flow/handoff_views.tcl,$(HANDOFF_LOGS),$(HANDOFF_TILE_DB),tile_$*,$(abspath $(TILE_SDC)),,,$(LIBS_$*) $(MACRO_LIBS),$*)

$(HANDOFF_TILE)/tile.gds: $(HANDOFF_TILE_GDS)
	@mkdir -p $(@D)
	cp $< $@

# SCAN_EN MODE
# Both levels' views in the scan_en mode time the SPEF of the functional slow
# session, one session a corner. The column's view of each corner reads the
# tile's scan_en view of that corner. The mode is private to these targets,
# so that the functional sessions they wait for never see it.
HANDOFF_TILE_SCAN_EN_FILES := $(HANDOFF_CORNERS:%=$(HANDOFF_TILE)/tile_scan_en_%.lib)
HANDOFF_COLUMN_SCAN_EN_FILES := $(HANDOFF_CORNERS:%=$(HANDOFF_COLUMN)/column_scan_en_%.lib)

$(HANDOFF_TILE_SCAN_EN_FILES) $(HANDOFF_COLUMN_SCAN_EN_FILES): private export VIEW_MODE = scan_en

$(HANDOFF_TILE_SCAN_EN_FILES): $(HANDOFF_TILE)/tile_scan_en_%.lib: \
  $(HANDOFF_TILE)/tile.spef $(HANDOFF_TILE_DB) $(HANDOFF_TILE_SDC) $(HANDOFF_SCRIPTS)
	$(call layout,flow/handoff_views.tcl,$(HANDOFF_LOGS),$(HANDOFF_TILE_DB),tile_scan_en_$*,$(abspath $(TILE_SCAN_EN_SDC)),,,$(LIBS_$*) $(MACRO_LIBS),$*)

$(HANDOFF_COLUMN_SCAN_EN_FILES): $(HANDOFF_COLUMN)/column_scan_en_%.lib: \
  $(HANDOFF_COLUMN)/column.spef $(HANDOFF_TILE)/tile.lef $(HANDOFF_TILE)/tile_scan_en_%.lib $(HANDOFF_COLUMN_DB) $(HANDOFF_COLUMN_SDC) $(HANDOFF_SCRIPTS)
	$(call layout,flow/handoff_views.tcl,$(HANDOFF_LOGS),$(HANDOFF_COLUMN_DB),column_scan_en_$*,$(abspath $(COLUMN_SCAN_EN_SDC)),\
	  $(abspath $(HANDOFF_TILE)/tile.lef),$(abspath $(HANDOFF_TILE)/tile_scan_en_$*.lib),$(LIBS_$*) $(MACRO_LIBS),$*)

# COLUMN
# Each corner's view of the column reads the tile's hand-off view of the same
# corner.
$(HANDOFF_COLUMN)/column.lef $(HANDOFF_COLUMN)/column.v $(HANDOFF_COLUMN)/column.spef $(HANDOFF_COLUMN)/column_slow.lib &: \
  $(HANDOFF_COLUMN_DB) $(HANDOFF_TILE)/tile.lef $(HANDOFF_TILE)/tile_slow.lib $(HANDOFF_COLUMN_SDC) $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D)
	$(call layout,flow/handoff_views.tcl,$(HANDOFF_LOGS),$(HANDOFF_COLUMN_DB),column_slow,$(abspath $(COLUMN_SDC)),\
	  $(abspath $(HANDOFF_TILE)/tile.lef),$(abspath $(HANDOFF_TILE)/tile_slow.lib),$(SLOW_LIBS) $(MACRO_LIBS),slow)

$(HANDOFF_COLUMN)/column_typical.lib $(HANDOFF_COLUMN)/column_fast.lib: $(HANDOFF_COLUMN)/column_%.lib: \
  $(HANDOFF_COLUMN)/column.spef $(HANDOFF_TILE)/tile_%.lib $(HANDOFF_COLUMN_DB) $(HANDOFF_COLUMN_SDC) $(HANDOFF_SCRIPTS)
	$(call layout,flow/handoff_views.tcl,$(HANDOFF_LOGS),$(HANDOFF_COLUMN_DB),column_$*,$(abspath $(COLUMN_SDC)),\
	  $(abspath $(HANDOFF_TILE)/tile.lef),$(abspath $(HANDOFF_TILE)/tile_$*.lib),$(LIBS_$*) $(MACRO_LIBS),$*)

# The column's GDS already holds the tiles' and the kit's cells.
$(HANDOFF_COLUMN)/column.gds: $(HANDOFF_COLUMN_GDS)
	@mkdir -p $(@D)
	cp $< $@

# MANIFEST
# The constraint files are copied afresh each time, so none that has left
# the repository stays behind, and the manifest lists every file that the
# two folders hold.
.PHONY: handoff handoff-tile handoff-column handoff-tile-scan-en handoff-column-scan-en
handoff: handoff-tile handoff-column handoff-tile-scan-en handoff-column-scan-en
	{ echo "commit $$(git describe --always --dirty)"; \
	  cd $(HANDOFF) && find tile column -type f | LC_ALL=C sort | while read -r file; do \
	    echo "$$file $$(stat -c %s $$file) $$(sha256sum < $$file | cut -d ' ' -f 1)"; done; } > $(HANDOFF)/manifest.txt
	@echo "hand-off: $$(($$(wc -l < $(HANDOFF)/manifest.txt) - 1)) files listed in $(HANDOFF)/manifest.txt"

# The tile's hand-off views must agree with the tile's own timing.
handoff-tile: $(HANDOFF_TILE_FILES)
	rm -rf $(HANDOFF_TILE)/constraints && mkdir -p $(HANDOFF_TILE)/constraints
	cp $(HANDOFF_TILE_SDC) $(HANDOFF_TILE)/constraints/
	$(call liberty_level,$(HANDOFF_TILE)/tile,$(HANDOFF_TILE_DB),$(HANDOFF_TILE)/tile.spef,$(abspath $(TILE_SDC)),$(LIBERTY_OUT)/handoff)

handoff-column: $(HANDOFF_COLUMN_FILES)
	rm -rf $(HANDOFF_COLUMN)/constraints && mkdir -p $(HANDOFF_COLUMN)/constraints
	cp $(HANDOFF_COLUMN_SDC) $(HANDOFF_COLUMN)/constraints/
	$(call liberty_level,$(HANDOFF_COLUMN)/column,$(HANDOFF_COLUMN_DB),$(HANDOFF_COLUMN)/column.spef,$(abspath $(COLUMN_SDC)),$(LIBERTY_OUT)/handoff_column,\
	  $(HANDOFF_TILE)/tile.lef,$(HANDOFF_TILE)/tile)

handoff-tile-scan-en: $(HANDOFF_TILE_SCAN_EN_FILES)
	$(call liberty_level,$(HANDOFF_TILE)/tile_scan_en,$(HANDOFF_TILE_DB),$(HANDOFF_TILE)/tile.spef,$(abspath $(TILE_SCAN_EN_SDC)),\
	  $(LIBERTY_OUT)/handoff_scan_en,,,$(LIBERTY_SCAN_EN_REQUIRED))

handoff-column-scan-en: $(HANDOFF_COLUMN_SCAN_EN_FILES)
	$(call liberty_level,$(HANDOFF_COLUMN)/column_scan_en,$(HANDOFF_COLUMN_DB),$(HANDOFF_COLUMN)/column.spef,$(abspath $(COLUMN_SCAN_EN_SDC)),\
	  $(LIBERTY_OUT)/handoff_column_scan_en,$(HANDOFF_TILE)/tile.lef,$(HANDOFF_TILE)/tile_scan_en,$(LIBERTY_SCAN_EN_REQUIRED))

# LIBERTY VIEWS AGAINST THEIR LEVEL
# Every port arc of a level's view at each corner, against the level's own
# timing on its extracted parasitics, one session a corner. The tile's views
# of the flow are checked unless TILE_LIBERTY_PREFIX names others. The column
# has views only in the hand-off, and is timed with the tiles as blocks, each
# through the tile's hand-off view of the same corner.
LIBERTY_OUT := build/checks/liberty
LIBERTY_CORNERS := slow typical fast
LIBERTY_TOLERANCE_PS := 5
TILE_LIBERTY_PREFIX ?= build/tile/tile
TILE_LIBERTY_DB ?= build/tile/8_final.odb
TILE_LIBERTY_SPEF ?= build/tile/8_final.spef
COLUMN_LIBERTY_PREFIX ?= $(HANDOFF_COLUMN)/column
COLUMN_LIBERTY_DB ?= build/column/8_final.odb
COLUMN_LIBERTY_SPEF ?= build/column/8_final.spef
COLUMN_LIBERTY_BLOCK_LEF ?= $(HANDOFF_TILE)/tile.lef
COLUMN_LIBERTY_BLOCK_PREFIX ?= $(HANDOFF_TILE)/tile

# $(call liberty_run,view,database,parasitics,sdc,corner,folder,block lef,block view prefix,required ports)
liberty_run = PLATFORM_DIR='$(PLATFORM_DIR)' SLOW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' CORNER_LIBS='$(LIBS_$(5)) $(MACRO_LIBS)' \
  HOLD_LIBS= EXTRA_LEFS='$(strip $(7))' EXTRA_LIBS='$(if $(strip $(8)),$(strip $(8))_$(5).lib)' \
  LIBERTY_VIEW='$(1)' LIBERTY_DB='$(2)' LIBERTY_SPEF='$(3)' LIBERTY_SDC='$(4)' LIBERTY_REQUIRED='$(strip $(9))' \
  LIBERTY_CORNER=$(5) LIBERTY_TOLERANCE=$(LIBERTY_TOLERANCE_PS) LIBERTY_OUT='$(abspath $(6))' \
  $(call check_timing,scripts/liberty_check.tcl,$(6)/liberty_$(5).log)

# Every corner runs, whatever an earlier one found.
# $(call liberty_level,view prefix,database,parasitics,sdc,folder,block lef,block view prefix,required ports)
define liberty_level
	@rm -rf $(5) && mkdir -p $(5)
	@failed=0; \
	$(foreach corner,$(LIBERTY_CORNERS),\
	  start=$$SECONDS; \
	  if $(call liberty_run,$(1)_$(corner).lib,$(2),$(3),$(4),$(corner),$(5),$(6),$(7),$(8)); \
	  then grep -h '^liberty check' $(5)/liberty_$(corner).log; \
	  else failed=$$((failed + 1)); grep -h '^liberty check' $(5)/liberty_$(corner).log || tail -n 3 $(5)/liberty_$(corner).log; fi; \
	  echo "  $(corner) in $$((SECONDS - start)) s"; ) \
	echo "liberty check of $(1): $$failed of $(words $(LIBERTY_CORNERS)) corners failed"; \
	test $$failed -eq 0
endef

.PHONY: liberty-check-tile liberty-check-column liberty-check-cases liberty-check-tile-cases liberty-check-column-cases
liberty-check-tile:
	$(call need,$(TILE_LIBERTY_DB),final-tile)
	$(call need,$(TILE_LIBERTY_SPEF),final-tile)
	$(call liberty_level,$(TILE_LIBERTY_PREFIX),$(TILE_LIBERTY_DB),$(TILE_LIBERTY_SPEF),$(abspath $(TILE_SDC)),$(LIBERTY_OUT)/tile)

# The hand-off's rules write the column's views and the tiles' where they are
# missing or older than the final layouts.
liberty-check-column: $(LIBERTY_CORNERS:%=$(COLUMN_LIBERTY_PREFIX)_%.lib) $(LIBERTY_CORNERS:%=$(COLUMN_LIBERTY_BLOCK_PREFIX)_%.lib)
	$(call need,$(COLUMN_LIBERTY_DB),final-column)
	$(call need,$(COLUMN_LIBERTY_SPEF),final-column)
	$(call need,$(COLUMN_LIBERTY_BLOCK_LEF),handoff-tile)
	$(call liberty_level,$(COLUMN_LIBERTY_PREFIX),$(COLUMN_LIBERTY_DB),$(COLUMN_LIBERTY_SPEF),$(abspath $(COLUMN_SDC)),$(LIBERTY_OUT)/column,\
	  $(COLUMN_LIBERTY_BLOCK_LEF),$(COLUMN_LIBERTY_BLOCK_PREFIX))

# The scan_en mode's views against each level's own timing in that mode. A
# view that gives scan_en no setup or no hold arc fails, as a functional view
# read in its place would. The column is timed with the tiles' scan_en views.
TILE_SCAN_EN_SDC := constraints/tile_scan_en.sdc
COLUMN_SCAN_EN_SDC := constraints/column_scan_en.sdc
LIBERTY_SCAN_EN_REQUIRED := scan_en
TILE_SCAN_EN_LIBERTY_PREFIX ?= build/tile/tile_scan_en
COLUMN_SCAN_EN_LIBERTY_PREFIX ?= $(HANDOFF_COLUMN)/column_scan_en
COLUMN_SCAN_EN_LIBERTY_BLOCK_PREFIX ?= $(HANDOFF_TILE)/tile_scan_en

.PHONY: liberty-check-tile-scan-en liberty-check-column-scan-en liberty-check-scan-en-cases
liberty-check-tile-scan-en:
	$(call need,$(TILE_LIBERTY_DB),final-tile)
	$(call need,$(TILE_LIBERTY_SPEF),final-tile)
	$(call liberty_level,$(TILE_SCAN_EN_LIBERTY_PREFIX),$(TILE_LIBERTY_DB),$(TILE_LIBERTY_SPEF),$(abspath $(TILE_SCAN_EN_SDC)),\
	  $(LIBERTY_OUT)/tile_scan_en,,,$(LIBERTY_SCAN_EN_REQUIRED))

liberty-check-column-scan-en: $(LIBERTY_CORNERS:%=$(COLUMN_SCAN_EN_LIBERTY_PREFIX)_%.lib) \
  $(LIBERTY_CORNERS:%=$(COLUMN_SCAN_EN_LIBERTY_BLOCK_PREFIX)_%.lib)
	$(call need,$(COLUMN_LIBERTY_DB),final-column)
	$(call need,$(COLUMN_LIBERTY_SPEF),final-column)
	$(call need,$(COLUMN_LIBERTY_BLOCK_LEF),handoff-tile)
	$(call liberty_level,$(COLUMN_SCAN_EN_LIBERTY_PREFIX),$(COLUMN_LIBERTY_DB),$(COLUMN_LIBERTY_SPEF),$(abspath $(COLUMN_SCAN_EN_SDC)),\
	  $(LIBERTY_OUT)/column_scan_en,$(COLUMN_LIBERTY_BLOCK_LEF),$(COLUMN_SCAN_EN_LIBERTY_BLOCK_PREFIX),$(LIBERTY_SCAN_EN_REQUIRED))

# CASES
LIBERTY_CASES_OUT = $(LIBERTY_OUT)/cases
shift_arc = tclsh tests/cases/liberty_shift_arc.tcl

# $(call liberty_case_fails,folder,view,database,parasitics,sdc,corner,pattern,over count,block lef,block view prefix,required ports)
define liberty_case_fails
	@mkdir -p $(1)
	@! { $(call liberty_run,$(2),$(3),$(4),$(5),$(6),$(1),$(9),$(10),$(11)); } \
	  || { echo "liberty case $(notdir $(1)) passed where it should fail"; exit 1; }
	@grep -qE '$(7)' $(1)/liberty_$(6).log \
	  || { tail -n 3 $(1)/liberty_$(6).log; echo "liberty case $(notdir $(1)) failed, but not on '$(7)'"; exit 1; }
	$(if $(8),@test $$(grep -c '^over:' $(1)/liberty_$(6).txt) -eq $(8) \
	  || { echo "liberty case $(notdir $(1)) flags other arcs than the moved one"; exit 1; })
	@echo "liberty case $(notdir $(1)) fails as it should: $$(grep -m1 -E '$(7)' $(1)/liberty_$(6).log)"
endef

# A small design of two flops between a registered input and output. Its
# view is written at the typical corner and must pass. Copies of it with the
# output's late clock-to-output 8 ps later or the input's setup 6 ps longer
# must fail on that arc alone, and a missing view must fail.
LIBERTY_CASE := tests/cases/liberty_case
liberty_small_case = $(call liberty_case_fails,$(LIBERTY_CASES_OUT)/$(1),$(2),$(LIBERTY_CASE).def,$(LIBERTY_CASE).spef,$(LIBERTY_CASE).sdc,typical,$(3),$(4))

# $(call liberty_case_view,view,case,sdc), where the case is the small
# design above unless one is named.
define liberty_case_view
	@PLATFORM_DIR='$(PLATFORM_DIR)' SLOW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' CORNER_LIBS='$(TYPICAL_LIBS) $(MACRO_LIBS)' CORNER=typical \
	  HOLD_LIBS= EXTRA_LEFS= EXTRA_LIBS= CASE_DEF='$(or $(2),$(LIBERTY_CASE)).def' CASE_SDC='$(or $(3),$(LIBERTY_CASE).sdc)' \
	  CASE_SPEF='$(or $(2),$(LIBERTY_CASE)).spef' \
	  CASE_VIEW='$(abspath $(1))' $(call check_timing,$(LIBERTY_CASE)_view.tcl,$(basename $(1)).log) \
	  || { tail -n 3 $(basename $(1)).log; echo "liberty case: $(1) was not written"; exit 1; }
endef

liberty-check-cases:
	@rm -rf $(LIBERTY_CASES_OUT) && mkdir -p $(addprefix $(LIBERTY_CASES_OUT)/,good late setup missing)
	$(call liberty_case_view,$(LIBERTY_CASES_OUT)/good/good_typical.lib)
	@$(call liberty_run,$(LIBERTY_CASES_OUT)/good/good_typical.lib,$(LIBERTY_CASE).def,$(LIBERTY_CASE).spef,$(LIBERTY_CASE).sdc,typical,$(LIBERTY_CASES_OUT)/good) \
	  || { grep -h '^liberty check' $(LIBERTY_CASES_OUT)/good/liberty_typical.log; echo "liberty case good failed"; exit 1; }
	@echo "liberty case good passes as it should: $$(grep '^liberty check: PASS' $(LIBERTY_CASES_OUT)/good/liberty_typical.log)"
	$(shift_arc) $(LIBERTY_CASES_OUT)/good/good_typical.lib $(LIBERTY_CASES_OUT)/late/late_typical.lib data_out rising_edge late cell_rise 8
	$(call liberty_small_case,late,$(LIBERTY_CASES_OUT)/late/late_typical.lib,over data_out +output +clk +late +rise,1)
	$(shift_arc) $(LIBERTY_CASES_OUT)/good/good_typical.lib $(LIBERTY_CASES_OUT)/setup/setup_typical.lib data_in setup_rising any rise_constraint 6
	$(call liberty_small_case,setup,$(LIBERTY_CASES_OUT)/setup/setup_typical.lib,over data_in +setup +clk +setup +rise,1)
	$(call liberty_small_case,missing,$(LIBERTY_CASES_OUT)/missing/none_typical.lib,none_typical.lib is missing)
	@echo "liberty check: the small view passes, its moved arcs and a missing view fail"

# Two scan flops whose enable comes from scan_en, as the scan_en mode times
# them. The view written in that mode must pass with a setup and a hold arc
# at scan_en. Copies with scan_en's setup 6 ps longer or its hold 6 ps
# shorter must fail on that arc alone. The view written in functional mode,
# which holds scan_en low, must fail for want of scan_en's arcs when it is
# read in place of the scan_en view.
LIBERTY_SCAN_EN_CASE := tests/cases/liberty_scan_en_case
LIBERTY_SCAN_EN_CASES_OUT = $(LIBERTY_OUT)/scan_en_cases
liberty_scan_en_case_run = $(call liberty_run,$(1),$(LIBERTY_SCAN_EN_CASE).def,$(LIBERTY_SCAN_EN_CASE).spef,$(LIBERTY_SCAN_EN_CASE).sdc,typical,$(2),,,$(LIBERTY_SCAN_EN_REQUIRED))
liberty_scan_en_case_fails = $(call liberty_case_fails,$(LIBERTY_SCAN_EN_CASES_OUT)/$(1),$(2),$(LIBERTY_SCAN_EN_CASE).def,$(LIBERTY_SCAN_EN_CASE).spef,$(LIBERTY_SCAN_EN_CASE).sdc,typical,$(3),$(4),,,$(LIBERTY_SCAN_EN_REQUIRED))

liberty-check-scan-en-cases:
	@rm -rf $(LIBERTY_SCAN_EN_CASES_OUT) && mkdir -p $(addprefix $(LIBERTY_SCAN_EN_CASES_OUT)/,good setup hold func)
	$(call liberty_case_view,$(LIBERTY_SCAN_EN_CASES_OUT)/good/good_typical.lib,$(LIBERTY_SCAN_EN_CASE))
	@$(call liberty_scan_en_case_run,$(LIBERTY_SCAN_EN_CASES_OUT)/good/good_typical.lib,$(LIBERTY_SCAN_EN_CASES_OUT)/good) \
	  || { grep -h '^liberty check' $(LIBERTY_SCAN_EN_CASES_OUT)/good/liberty_typical.log; echo "liberty case good failed"; exit 1; }
	@test $$(grep -cE '^scan_en +(setup|hold) ' $(LIBERTY_SCAN_EN_CASES_OUT)/good/liberty_typical.txt) -eq 4 \
	  || { echo "liberty case good compares other than scan_en's four arcs"; exit 1; }
	@echo "liberty case good passes as it should: $$(grep '^liberty check: PASS' $(LIBERTY_SCAN_EN_CASES_OUT)/good/liberty_typical.log)"
	$(shift_arc) $(LIBERTY_SCAN_EN_CASES_OUT)/good/good_typical.lib $(LIBERTY_SCAN_EN_CASES_OUT)/setup/setup_typical.lib scan_en setup_rising any rise_constraint 6
	$(call liberty_scan_en_case_fails,setup,$(LIBERTY_SCAN_EN_CASES_OUT)/setup/setup_typical.lib,over scan_en +setup +clk +setup +rise,1)
	$(shift_arc) $(LIBERTY_SCAN_EN_CASES_OUT)/good/good_typical.lib $(LIBERTY_SCAN_EN_CASES_OUT)/hold/hold_typical.lib scan_en hold_rising any fall_constraint -6
	$(call liberty_scan_en_case_fails,hold,$(LIBERTY_SCAN_EN_CASES_OUT)/hold/hold_typical.lib,over scan_en +hold +clk +hold +fall,1)
	$(call liberty_case_view,$(LIBERTY_SCAN_EN_CASES_OUT)/func/func_typical.lib,$(LIBERTY_SCAN_EN_CASE),$(LIBERTY_SCAN_EN_CASE)_func.sdc)
	$(call liberty_scan_en_case_fails,func,$(LIBERTY_SCAN_EN_CASES_OUT)/func/func_typical.lib,miss scan_en: the view has no setup arc)
	@echo "liberty check: the small scan_en view passes, its moved scan_en arcs and the functional view fail"

# Cases on the routed tile's slow view: its latest clk insertion 15 ps early
# must fail on that arc alone, an output arc 4 ps late must pass, and the
# typical view read as the slow one must fail.
LIBERTY_TILE_CASES_OUT = $(LIBERTY_OUT)/tile_cases
liberty_tile_fails = $(call liberty_case_fails,$(LIBERTY_TILE_CASES_OUT)/$(1),$(2),$(TILE_LIBERTY_DB),$(TILE_LIBERTY_SPEF),$(abspath $(TILE_SDC)),slow,$(3),$(4))

liberty-check-tile-cases:
	$(call need,$(TILE_LIBERTY_PREFIX)_slow.lib,views-tile)
	$(call need,$(TILE_LIBERTY_DB),final-tile)
	@rm -rf $(LIBERTY_TILE_CASES_OUT) && mkdir -p $(addprefix $(LIBERTY_TILE_CASES_OUT)/,early within corner)
	$(shift_arc) $(TILE_LIBERTY_PREFIX)_slow.lib $(LIBERTY_TILE_CASES_OUT)/early/early_slow.lib clk max_clock_tree_path any cell_rise -15
	$(call liberty_tile_fails,early,$(LIBERTY_TILE_CASES_OUT)/early/early_slow.lib,over clk +insertion +clk +late +rise,1)
	$(shift_arc) $(TILE_LIBERTY_PREFIX)_slow.lib $(LIBERTY_TILE_CASES_OUT)/within/within_slow.lib arr_ld0_valid rising_edge late cell_rise 4
	@$(call liberty_run,$(LIBERTY_TILE_CASES_OUT)/within/within_slow.lib,$(TILE_LIBERTY_DB),$(TILE_LIBERTY_SPEF),$(abspath $(TILE_SDC)),slow,$(LIBERTY_TILE_CASES_OUT)/within) \
	  || { grep -h '^liberty check' $(LIBERTY_TILE_CASES_OUT)/within/liberty_slow.log; echo "liberty case within failed"; exit 1; }
	@echo "liberty case within passes as it should: $$(grep '^liberty check: PASS' $(LIBERTY_TILE_CASES_OUT)/within/liberty_slow.log)"
	cp $(TILE_LIBERTY_PREFIX)_typical.lib $(LIBERTY_TILE_CASES_OUT)/corner/corner_slow.lib
	$(call liberty_tile_fails,corner,$(LIBERTY_TILE_CASES_OUT)/corner/corner_slow.lib,FAIL slow)
	@echo "liberty check: the tile's moved insertion and the other corner's view fail, the small move passes"

# Cases on the routed column's slow view, timed with the tiles' slow view:
# its earliest clk insertion 8 ps late, which passes through the tiles'
# clock tree tables, must fail on that arc alone, a clock-to-output through
# a tile 4 ps late must pass, and the typical view read as the slow one must
# fail.
LIBERTY_COLUMN_CASES_OUT = $(LIBERTY_OUT)/column_cases
liberty_column_run = $(call liberty_run,$(1),$(COLUMN_LIBERTY_DB),$(COLUMN_LIBERTY_SPEF),$(abspath $(COLUMN_SDC)),slow,$(2),\
  $(COLUMN_LIBERTY_BLOCK_LEF),$(COLUMN_LIBERTY_BLOCK_PREFIX))
liberty_column_fails = $(call liberty_case_fails,$(LIBERTY_COLUMN_CASES_OUT)/$(1),$(2),$(COLUMN_LIBERTY_DB),$(COLUMN_LIBERTY_SPEF),$(abspath $(COLUMN_SDC)),slow,$(3),$(4),\
  $(COLUMN_LIBERTY_BLOCK_LEF),$(COLUMN_LIBERTY_BLOCK_PREFIX))

liberty-check-column-cases: $(COLUMN_LIBERTY_PREFIX)_slow.lib $(COLUMN_LIBERTY_PREFIX)_typical.lib $(COLUMN_LIBERTY_BLOCK_PREFIX)_slow.lib
	$(call need,$(COLUMN_LIBERTY_DB),final-column)
	$(call need,$(COLUMN_LIBERTY_SPEF),final-column)
	@rm -rf $(LIBERTY_COLUMN_CASES_OUT) && mkdir -p $(addprefix $(LIBERTY_COLUMN_CASES_OUT)/,late within corner)
	$(shift_arc) $(COLUMN_LIBERTY_PREFIX)_slow.lib $(LIBERTY_COLUMN_CASES_OUT)/late/late_slow.lib clk min_clock_tree_path any cell_rise 8
	$(call liberty_column_fails,late,$(LIBERTY_COLUMN_CASES_OUT)/late/late_slow.lib,over clk +insertion +clk +early +rise,1)
	$(shift_arc) $(COLUMN_LIBERTY_PREFIX)_slow.lib $(LIBERTY_COLUMN_CASES_OUT)/within/within_slow.lib arr_ld0_valid[0] rising_edge late cell_rise 4
	@$(call liberty_column_run,$(LIBERTY_COLUMN_CASES_OUT)/within/within_slow.lib,$(LIBERTY_COLUMN_CASES_OUT)/within) \
	  || { grep -h '^liberty check' $(LIBERTY_COLUMN_CASES_OUT)/within/liberty_slow.log; echo "liberty case within failed"; exit 1; }
	@echo "liberty case within passes as it should: $$(grep '^liberty check: PASS' $(LIBERTY_COLUMN_CASES_OUT)/within/liberty_slow.log)"
	cp $(COLUMN_LIBERTY_PREFIX)_typical.lib $(LIBERTY_COLUMN_CASES_OUT)/corner/corner_slow.lib
	$(call liberty_column_fails,corner,$(LIBERTY_COLUMN_CASES_OUT)/corner/corner_slow.lib,FAIL slow)
	@echo "liberty check: the column's moved insertion and the other corner's view fail, the small move passes"
