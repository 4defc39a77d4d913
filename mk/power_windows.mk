include tools/power.mk

# POWER WINDOWS
# Idle and scan shift power of each level at the typical corner, from the
# final netlist run in a bench of its own, with the final database, the
# sign-off's typical extraction and the mode's constraints. Each tile of the
# column counts with its own run's figure in the same window.
POWER_OUT := $(CHECKS_OUT)/power_windows
POWER_TILE_NETLIST ?= build/tile/8_final.v
POWER_TILE_DB ?= build/tile/8_final.odb
POWER_TILE_SPEF ?= build/signoff/tile/parasitics/TT.spef
POWER_COLUMN_NETLIST ?= build/column/8_final.v
POWER_COLUMN_DB ?= build/column/8_final.odb
POWER_COLUMN_SPEF ?= build/signoff/column/parasitics/TT.spef
POWER_LIBS = $(TYPICAL_LIBS) $(MACRO_LIBS)
POWER_TILE_VIEWS := build/tile/tile.lef build/tile/tile_typical.lib
POWER_SDC_idle := func
POWER_SDC_shift := shift

# The banks count at 3 mW each at full activity, as in the IR drop target,
# on top of their timing views.
POWER_BANKS := fakeram_256x64 3.0

# The idle window starts 380 ns after the core reset ends, when the
# synchronizers and the store credits handed out after reset are long done.
POWER_IDLE_FROM_NS := 500
POWER_IDLE_CYCLES := 4000

# The shift window starts once the longest chain and the scan check's margin
# of 16 cycles hold the pattern, and lasts as long again.
POWER_SHIFT_MARGIN := 16
POWER_SHIFT_PERIOD_NS := 10
power_shift_cycles = $(shell awk 'BEGIN { longest = 0 } $$2 > longest { longest = $$2 } END { print longest + $(POWER_SHIFT_MARGIN) }' $(1))

# $(call power_inputs,files,target that builds them)
power_inputs = @for file in $(1); do test -f $$file || { echo "power window: $$file is missing, run make $(2) first"; exit 1; }; done

# $(call power_simulate,level,window,folder,sources,defines,plusargs,from ns,netlist of the level)
define power_simulate
	@rm -rf $(3) && mkdir -p $(3)
	@echo "$(2) window of the $(1) in $(3)"
	@$(call activity_simulate,$(2)_tb,$(4) power/$(2)_tb.sv,$(3)/simulation.log,$(5),$(6),$(3)/nets.saif,$(2)_tb.dut,$(7)) \
	  && grep -q '^POWER PASS' $(3)/simulation.log \
	  || { grep -E '^POWER ' $(3)/simulation.log | head -20 || tail -5 $(3)/simulation.log; \
	       echo "power window: the $(2) bench of the $(1) failed, see $(3)/simulation.log"; exit 1; }
	@grep -h '^POWER PASS' $(3)/simulation.log
	@python3 scripts/pin_activity.py --netlist $(8) --top $(1) --scope $(2)_tb.dut --saif $(3)/nets.saif --out $(3)/pins.saif
endef

# $(call power_session,level,window,folder,database,parasitics,activity,scope,extra lefs,extra libs,blocks,report,sdc)
power_session = PLATFORM_DIR='$(PLATFORM_DIR)' SLOW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' CORNER_LIBS='$(POWER_LIBS)' HOLD_LIBS= \
  EXTRA_LEFS='$(8)' EXTRA_LIBS='$(9)' POWER_LEVEL=$(1) POWER_WINDOW=$(2) POWER_DB='$(strip $(4))' POWER_SPEF='$(strip $(5))' \
  POWER_SDC='$(strip $(12))' POWER_ACTIVITY='$(strip $(6))' POWER_SCOPE='$(strip $(7))' \
  POWER_MACRO_MW='$(POWER_BANKS)' POWER_BLOCKS='$(10)' POWER_REPORT='$(abspath $(11))' \
  $(call check_timing,scripts/power_window.tcl,$(3)/power.log)

# $(call power_report,level,window,folder,database,parasitics,extra lefs,extra libs,blocks)
define power_report
	@$(call power_session,$(1),$(2),$(3),$(4),$(5),$(3)/pins.saif,$(2)_tb/dut,$(6),$(7),$(8),$(POWER_OUT)/$(1)_$(2).rpt,\
	  constraints/$(1)_$(POWER_SDC_$(2)).sdc) \
	  || { grep -h '^power window\|^POWER' $(3)/power.log || tail -n 5 $(3)/power.log; exit 1; }
	@sed -n '/^group/,/^total /p' $(POWER_OUT)/$(1)_$(2).rpt
	@grep -h '^pins\|^POWER' $(POWER_OUT)/$(1)_$(2).rpt
endef

POWER_TILE_INPUTS = $(POWER_TILE_NETLIST) $(POWER_TILE_DB) $(POWER_TILE_SPEF)
POWER_COLUMN_INPUTS = $(POWER_COLUMN_NETLIST) $(POWER_COLUMN_DB) $(POWER_COLUMN_SPEF) $(POWER_TILE_VIEWS)
POWER_TILE_SOURCES = $(CHECK_PACKAGE) $(POWER_TILE_NETLIST) $(CHECK_MACRO_MODELS) $(CELL_MODELS)
POWER_COLUMN_SOURCES = $(CHECK_PACKAGE) $(POWER_COLUMN_NETLIST) $(POWER_TILE_NETLIST) $(CHECK_MACRO_MODELS) $(CELL_MODELS)

.PHONY: power-windows power-idle-tile power-shift-tile power-idle-column power-shift-column power-windows-cases
power-windows: power-idle-tile power-shift-tile power-idle-column power-shift-column
checks-cases: power-windows-cases

power-idle-tile: $(CELL_MODELS)
	$(call power_inputs,$(POWER_TILE_INPUTS),final-tile and signoff-run-tile)
	$(call power_simulate,tile,idle,$(POWER_OUT)/tile_idle,$(POWER_TILE_SOURCES),,\
	  window_from_ns=$(POWER_IDLE_FROM_NS) window_cycles=$(POWER_IDLE_CYCLES),$(POWER_IDLE_FROM_NS),$(POWER_TILE_NETLIST))
	$(call power_report,tile,idle,$(POWER_OUT)/tile_idle,$(POWER_TILE_DB),$(POWER_TILE_SPEF),,,)

power-idle-column: power-idle-tile
	$(call power_inputs,$(POWER_COLUMN_INPUTS),final-column and signoff-run-column)
	$(call power_simulate,column,idle,$(POWER_OUT)/column_idle,$(POWER_COLUMN_SOURCES),POWER_COLUMN,\
	  window_from_ns=$(POWER_IDLE_FROM_NS) window_cycles=$(POWER_IDLE_CYCLES),$(POWER_IDLE_FROM_NS),$(POWER_COLUMN_NETLIST))
	$(call power_report,column,idle,$(POWER_OUT)/column_idle,$(POWER_COLUMN_DB),$(POWER_COLUMN_SPEF),\
	  $(abspath build/tile/tile.lef),$(abspath build/tile/tile_typical.lib),tile $(abspath $(POWER_OUT)/tile_idle.rpt))

# The chains are traced on the final netlists, with the scan check's plan.
# The netlists are no prerequisites, so that a check never starts a layout.
$(POWER_OUT)/tile_chains.txt: FORCE
	$(call power_inputs,$(POWER_TILE_NETLIST),final-tile)
	@mkdir -p $(@D)
	$(call trace_chains,$(POWER_TILE_NETLIST),tile,$@,$(SCAN_PLAN_TILE))

$(POWER_OUT)/column_chains.txt: FORCE
	$(call power_inputs,$(POWER_COLUMN_NETLIST) $(POWER_TILE_NETLIST),final-column)
	@mkdir -p $(@D)
	$(call trace_chains,$(POWER_COLUMN_NETLIST) $(POWER_TILE_NETLIST),column,$@,$(SCAN_PLAN_COLUMN))

power-shift-tile: $(CELL_MODELS) $(POWER_OUT)/tile_chains.txt
	$(call power_inputs,$(POWER_TILE_INPUTS),final-tile and signoff-run-tile)
	$(call power_simulate,tile,shift,$(POWER_OUT)/tile_shift,$(POWER_TILE_SOURCES),,\
	  fill_cycles=$(call power_shift_cycles,$(POWER_OUT)/tile_chains.txt) window_cycles=$(call power_shift_cycles,$(POWER_OUT)/tile_chains.txt),\
	  $$(($(call power_shift_cycles,$(POWER_OUT)/tile_chains.txt) * $(POWER_SHIFT_PERIOD_NS))),$(POWER_TILE_NETLIST))
	$(call power_report,tile,shift,$(POWER_OUT)/tile_shift,$(POWER_TILE_DB),$(POWER_TILE_SPEF),,,)

power-shift-column: power-shift-tile $(POWER_OUT)/column_chains.txt
	$(call power_inputs,$(POWER_COLUMN_INPUTS),final-column and signoff-run-column)
	$(call power_simulate,column,shift,$(POWER_OUT)/column_shift,$(POWER_COLUMN_SOURCES),POWER_COLUMN,\
	  fill_cycles=$(call power_shift_cycles,$(POWER_OUT)/column_chains.txt) window_cycles=$(call power_shift_cycles,$(POWER_OUT)/column_chains.txt),\
	  $$(($(call power_shift_cycles,$(POWER_OUT)/column_chains.txt) * $(POWER_SHIFT_PERIOD_NS))),$(POWER_COLUMN_NETLIST))
	$(call power_report,column,shift,$(POWER_OUT)/column_shift,$(POWER_COLUMN_DB),$(POWER_COLUMN_SPEF),\
	  $(abspath build/tile/tile.lef),$(abspath build/tile/tile_typical.lib),tile $(abspath $(POWER_OUT)/tile_shift.rpt))

# CASES
# The small clock design of the clock-tree cases, with a hand-written record
# of each of its nets. Given to every pin, the record passes. A record under
# another scope must stop the pin step and the session. The nets' record
# read as it is reaches the pins of the ungated tree alone, which must leave
# the session under 95% annotated. A missing parasitics file must stop the
# session.
POWER_CASES_OUT = $(POWER_OUT)/cases
POWER_CASE_LEFS = $(abspath tests/cases/clock_block.lef)
POWER_CASE_LIBS = $(abspath tests/cases/clock_block.lib)

# $(call power_case,name,activity,parasitics)
power_case = $(call power_session,case,$(1),$(POWER_CASES_OUT)/$(1),tests/cases/clock_case.def,$(3),$(2),tb/dut,\
  $(POWER_CASE_LEFS),$(POWER_CASE_LIBS),,$(POWER_CASES_OUT)/$(1)/case.rpt,tests/cases/clock_case.sdc)

# $(call power_case_fails,name,log,message)
define power_case_fails
	@grep -q '$(3)' $(2) || { tail -n 3 $(2); echo "power case $(1) failed, but not on '$(3)'"; exit 1; }
	@echo "power case $(1) fails as it should: $$(grep -m1 -o '$(3).*' $(2))"
endef

power-windows-cases:
	@rm -rf $(POWER_CASES_OUT)
	@mkdir -p $(addprefix $(POWER_CASES_OUT)/,good pin_scope scope unannotated missing)
	@python3 scripts/pin_activity.py --netlist tests/cases/power_case.v --top clock_case --scope tb.dut \
	  --saif tests/cases/power_case.saif --out $(POWER_CASES_OUT)/good/pins.saif
	@$(call power_case,good,$(POWER_CASES_OUT)/good/pins.saif,tests/cases/clock_good.spef) \
	  || { grep -h '^power window\|^POWER' $(POWER_CASES_OUT)/good/power.log || tail -n 5 $(POWER_CASES_OUT)/good/power.log; exit 1; }
	@grep -h '^pins\|^POWER PASS' $(POWER_CASES_OUT)/good/case.rpt

	@! python3 scripts/pin_activity.py --netlist tests/cases/power_case.v --top clock_case --scope tb.dut \
	  --saif tests/cases/power_scope_bad.saif --out $(POWER_CASES_OUT)/pin_scope/pins.saif > $(POWER_CASES_OUT)/pin_scope/pins.log \
	  || { cat $(POWER_CASES_OUT)/pin_scope/pins.log; echo "power case pin_scope passed where it should fail"; exit 1; }
	$(call power_case_fails,pin_scope,$(POWER_CASES_OUT)/pin_scope/pins.log,has no nets under the scope tb.dut)

	@! $(call power_case,scope,tests/cases/power_scope_bad.saif,tests/cases/clock_good.spef) \
	  || { echo "power case scope passed where it should fail"; exit 1; }
	$(call power_case_fails,scope,$(POWER_CASES_OUT)/scope/power.log,power_scope_bad.saif the file has no instance tb/dut)

	@! $(call power_case,unannotated,tests/cases/power_case.saif,tests/cases/clock_good.spef) \
	  || { echo "power case unannotated passed where it should fail"; exit 1; }
	$(call power_case_fails,unannotated,$(POWER_CASES_OUT)/unannotated/power.log,POWER FAIL: .* pins are annotated from power_case.saif under tb/dut)

	@! $(call power_case,missing,$(POWER_CASES_OUT)/good/pins.saif,tests/cases/power_none.spef) \
	  || { echo "power case missing passed where it should fail"; exit 1; }
	$(call power_case_fails,missing,$(POWER_CASES_OUT)/missing/power.log,power_none.spef is missing)
	@echo "power windows: the good case passes and every bad case fails as it should"
