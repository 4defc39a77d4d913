include tools/checks.mk

# PROJECT CHECKS
CHECKS_OUT := build/checks
CHECK_KIT = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
CHECK_PACKAGE := rtl/wwmc_pkg.sv
CHECK_RTL := $(CHECK_PACKAGE) $(filter-out $(CHECK_PACKAGE),$(sort $(wildcard rtl/*.sv)))
CHECK_MACRO_MODELS := tb/fakeram_256x64.sv
CHECK_CHAINS := $(shell sed -nE 's/.*SCAN_CHAINS = ([0-9]+);.*/\1/p' $(CHECK_PACKAGE))
CELL_MODELS := $(CHECKS_OUT)/models/cells.v

# The newest stage of each level whose DEF is not older than its placement.
latest_def = $(shell for stage in 7_route 5_cts 4_place; do \
  file=build/$(1)/$$stage.def; [ -f $$file ] && [ ! build/$(1)/4_place.def -nt $$file ] && { echo $$file; break; }; done)

TILE_NETLIST ?= build/tile/4_place.v
COLUMN_NETLIST ?= build/column/4_place.v
TILE_DEF ?= $(call latest_def,tile)
COLUMN_DEF ?= $(call latest_def,column)
TILE_SIGNOFF_REPORT ?= build/signoff/tile/report.json
COLUMN_SIGNOFF_REPORT ?= build/signoff/column/report.json

.PHONY: checks checks-cases xcheck xcheck-tile xcheck-tile-netlist xcheck-column-netlist xcheck-cases \
  scan-tile scan-column scan-cases targets-tile targets-column targets-cases

checks: xcheck xcheck-tile xcheck-tile-netlist xcheck-column-netlist scan-tile scan-column bank-shift-tile targets-tile targets-column
checks-cases: xcheck-cases scan-cases targets-cases flat-timing-cases clocks-cases liberty-check-cases

# $(call expect_pass,top,sources,log,defines,plusargs,marker)
define expect_pass
	@mkdir -p $(dir $(3))
	@echo "$(1) in $(3)"
	@$(call check_simulate,$(1),$(2),$(3),$(4),$(5)) && grep -q '$(6) PASS' $(3) \
	  || { grep -qE '^$(6) ' $(3) && grep -E '^$(6) ' $(3) | head -30 || tail -5 $(3); echo "$(1): FAIL, see $(3)"; exit 1; }
	@grep -E '^$(6) ' $(3)
endef

# $(call expect_fail,top,sources,log,defines,plusargs,marker)
define expect_fail
	@mkdir -p $(dir $(3))
	@$(call check_simulate,$(1),$(2),$(3),$(4),$(5)); status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q '$(6) FAIL' $(3); then \
	    tail -5 $(3); echo "$(3): the case did not fail as it should"; exit 1; fi
	@echo "$(3) fails as it should: $$(grep -m1 '$(6) FAIL' $(3) | sed 's/^.*$(6) FAIL/$(6) FAIL/')"
endef

# $(call need,file,target that builds it)
need = @test -n '$(strip $(1))' -a -f '$(strip $(1))' || { echo "checks: '$(strip $(1))' is missing, run make $(2) first"; exit 1; }

# CELL MODELS
# The kit has RVT models only. Copies renamed to the LVT and SLVT cells stand
# in for them, since the function is the same, and they stay in the build
# folder.
$(CELL_MODELS): mk/checks.mk
	@mkdir -p $(@D)
	@for group in AO INVBUF OA SEQ SIMPLE; do \
	  count=$$(ls $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_$${group}_RVT_TT_*.v 2>/dev/null | wc -l); \
	  [ $$count -eq 1 ] || { echo "checks: $$count $$group models in $(CHECK_KIT)/verilog/stdcell"; exit 1; }; \
	done
	for vt in R L SL; do \
	  for file in $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v $(CHECK_KIT)/verilog/stdcell/empty.v; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file || exit 1; \
	  done; \
	done > $@.new
	mv $@.new $@

# FOUR-STATE SIMULATION
XCHECK_OUT := $(CHECKS_OUT)/xcheck
XCHECK_CELLS := $(CHECK_MACRO_MODELS) $(CELL_MODELS)

xcheck: $(CELL_MODELS)
	$(call expect_pass,xcheck_tb,$(CHECK_RTL) $(XCHECK_CELLS) tb/xcheck_tb.sv,$(XCHECK_OUT)/column.log,,,XCHECK)

xcheck-tile: $(CELL_MODELS)
	$(call expect_pass,xcheck_tile_tb,$(CHECK_RTL) $(XCHECK_CELLS) tb/xcheck_tile_tb.sv,$(XCHECK_OUT)/tile.log,,,XCHECK)

xcheck-tile-netlist: $(CELL_MODELS)
	$(call need,$(TILE_NETLIST),place-tile)
	@mkdir -p $(XCHECK_OUT)
	cp $(TILE_NETLIST) $(XCHECK_OUT)/tile_netlist.v
	$(call expect_pass,xcheck_tile_tb,$(CHECK_PACKAGE) $(XCHECK_OUT)/tile_netlist.v $(XCHECK_CELLS) tb/xcheck_tile_tb.sv,$(XCHECK_OUT)/tile_netlist.log,,,XCHECK)

# The column's netlist runs with the tile's netlist in all eight places.
xcheck-column-netlist: $(CELL_MODELS)
	$(call need,$(COLUMN_NETLIST),place-column)
	$(call need,$(TILE_NETLIST),place-tile)
	@mkdir -p $(XCHECK_OUT)
	cp $(COLUMN_NETLIST) $(XCHECK_OUT)/column_netlist.v
	cp $(TILE_NETLIST) $(XCHECK_OUT)/column_tile_netlist.v
	$(call expect_pass,xcheck_tb,$(CHECK_PACKAGE) $(XCHECK_OUT)/column_netlist.v $(XCHECK_OUT)/column_tile_netlist.v $(XCHECK_CELLS) tb/xcheck_tb.sv,$(XCHECK_OUT)/column_netlist.log,,,XCHECK)

# A reset synchronizer that never asserts its output must leave outputs unknown.
xcheck-cases: $(CELL_MODELS)
	$(call expect_fail,xcheck_tb,$(subst rtl/reset_sync.sv,tests/cases/xcheck_reset_open.sv,$(CHECK_RTL)) $(XCHECK_CELLS) tb/xcheck_tb.sv,$(XCHECK_OUT)/case_reset_open.log,,,XCHECK)

# SCAN SHIFT
SCAN_OUT := $(CHECKS_OUT)/scan
SCAN_SOURCES := $(CHECK_PACKAGE) $(CHECK_MACRO_MODELS) $(CELL_MODELS) tb/scan_tb.sv

# Chains 0 to 15 shift on clk and chain 16 on ring_clk. A tile's clk chains
# may differ by one flop, and the column's by 1% of the shortest, with none
# over 2,240 flops.
SCAN_PLAN := --chains $(CHECK_CHAINS) --clock clk:0-15 --clock ring_clk:16
SCAN_PLAN_TILE := $(SCAN_PLAN) --balance-flops 1
SCAN_PLAN_COLUMN := $(SCAN_PLAN) --balance-percent 1 --max-flops 2240

# The column's scan_out pins are held to their chains' last registers on the
# final layout only, because the chains are stitched again along the
# finished tree and the placed netlist's ends are not the final ones.
SCAN_COLUMN_DEF ?=
SCAN_PIN_DISTANCE := 25

# $(call trace_chains,netlists,top,chain file,plan)
trace_chains = python3 scripts/scan_chains.py $(addprefix --netlist ,$(1)) --top $(2) $(4) --out $(3)

scan-tile: $(CELL_MODELS)
	$(call need,$(TILE_NETLIST),place-tile)
	@mkdir -p $(SCAN_OUT)/tile
	cp $(TILE_NETLIST) $(SCAN_OUT)/tile/tile.v
	$(call trace_chains,$(SCAN_OUT)/tile/tile.v,tile,$(SCAN_OUT)/tile/chains.txt,$(SCAN_PLAN_TILE))
	$(call expect_pass,scan_tb,$(SCAN_OUT)/tile/tile.v $(SCAN_SOURCES),$(SCAN_OUT)/tile/shift.log,SCAN_TOP=tile,chains=$(SCAN_OUT)/tile/chains.txt,SCAN)

# The column's chains run through the eight tiles, so both netlists are read.
scan-column: $(CELL_MODELS)
	$(call need,$(COLUMN_NETLIST),place-column)
	$(call need,$(TILE_NETLIST),place-tile)
	@mkdir -p $(SCAN_OUT)/column
	cp $(COLUMN_NETLIST) $(SCAN_OUT)/column/column.v
	cp $(TILE_NETLIST) $(SCAN_OUT)/column/tile.v
	$(if $(SCAN_COLUMN_DEF),$(call need,$(SCAN_COLUMN_DEF),final-column))
	$(call trace_chains,$(SCAN_OUT)/column/column.v $(SCAN_OUT)/column/tile.v,column,$(SCAN_OUT)/column/chains.txt,\
	  $(SCAN_PLAN_COLUMN) $(if $(SCAN_COLUMN_DEF),--def $(SCAN_COLUMN_DEF) --pin-distance $(SCAN_PIN_DISTANCE)))
	$(if $(SCAN_COLUMN_DEF),,@echo "scan pins: not checked on $(COLUMN_NETLIST), only with SCAN_COLUMN_DEF set to the final layout")
	$(call expect_pass,scan_tb,$(SCAN_OUT)/column/column.v $(SCAN_OUT)/column/tile.v $(SCAN_SOURCES),$(SCAN_OUT)/column/shift.log,SCAN_TOP=column,chains=$(SCAN_OUT)/column/chains.txt,SCAN)

# The cases have three chains, 0 and 1 on clk and 2 on ring_clk, and the
# bench is built for that width. The good tile and the column of two such
# tiles must trace and shift clean. The tile with its clock gate shut in
# shift must fail in simulation. The others must stop the tracer on their
# own message, and so must the good netlists against a plan that puts chain
# 1 on ring_clk and a ceiling one flop below the column's chains.
SCAN_CASES_OUT := $(SCAN_OUT)/cases
SCAN_CASE_PLAN := --chains 3 --clock clk:0-1 --clock ring_clk:2
SCAN_CASE_BENCH := SCAN_CHAIN_COUNT=3

# $(call scan_case_fails,name,netlists,top,plan,message)
define scan_case_fails
	@! $(call trace_chains,$(2),$(3),$(SCAN_CASES_OUT)/$(1).txt,$(4)) > $(SCAN_CASES_OUT)/$(1).log \
	  || { cat $(SCAN_CASES_OUT)/$(1).log; echo "scan case $(1) passed where it should fail"; exit 1; }
	@grep -qF -e '$(strip $(5))' $(SCAN_CASES_OUT)/$(1).log \
	  || { cat $(SCAN_CASES_OUT)/$(1).log; echo "scan case $(1) failed, but not on the line"; echo '$(strip $(5))'; exit 1; }
	@echo "scan case $(1) fails as it should: $$(grep -m1 -F -e '$(strip $(5))' $(SCAN_CASES_OUT)/$(1).log)"
endef

scan-cases: $(CELL_MODELS)
	@rm -rf $(SCAN_CASES_OUT) && mkdir -p $(SCAN_CASES_OUT)
	$(call trace_chains,tests/cases/scan_good.v,tile,$(SCAN_CASES_OUT)/good.txt,$(SCAN_CASE_PLAN) --balance-flops 1)
	$(call expect_pass,scan_tb,tests/cases/scan_good.v $(SCAN_SOURCES),$(SCAN_CASES_OUT)/good.log,SCAN_TOP=tile $(SCAN_CASE_BENCH),\
	  chains=$(SCAN_CASES_OUT)/good.txt,SCAN)
	$(call trace_chains,tests/cases/scan_column_good.v tests/cases/scan_good.v,column,$(SCAN_CASES_OUT)/column_good.txt,\
	  $(SCAN_CASE_PLAN) --balance-percent 1 --max-flops 7)
	$(call expect_pass,scan_tb,tests/cases/scan_column_good.v tests/cases/scan_good.v $(SCAN_SOURCES),$(SCAN_CASES_OUT)/column_good.log,\
	  SCAN_TOP=column $(SCAN_CASE_BENCH),chains=$(SCAN_CASES_OUT)/column_good.txt,SCAN)
	$(call trace_chains,tests/cases/scan_gated_bad.v,tile,$(SCAN_CASES_OUT)/gated_bad.txt,$(SCAN_CASE_PLAN) --balance-flops 1)
	$(call expect_fail,scan_tb,tests/cases/scan_gated_bad.v $(SCAN_SOURCES),$(SCAN_CASES_OUT)/gated_bad.log,SCAN_TOP=tile $(SCAN_CASE_BENCH),\
	  chains=$(SCAN_CASES_OUT)/gated_bad.txt,SCAN)
	$(call scan_case_fails,open_bad,tests/cases/scan_open_bad.v,tile,$(SCAN_CASE_PLAN),FAIL: chain breaks at net s4 of tile chain 2)
	$(call scan_case_fails,joined_bad,tests/cases/scan_joined_bad.v,tile,$(SCAN_CASE_PLAN),FAIL: chain 1 has flops on more than one clock: clk (2 flops$(comma) first core.d$$_DFF_P_)$(comma) ring_clk (1 flop$(comma) first ring.a$$_DFF_P_))
	$(call scan_case_fails,swapped_bad,tests/cases/scan_swapped_bad.v,tile,$(SCAN_CASE_PLAN),FAIL: tile chain 0 reaches scan_out[1] instead of scan_out[0])
	$(call scan_case_fails,unbalanced_bad,tests/cases/scan_unbalanced_bad.v,tile,$(SCAN_CASE_PLAN) --balance-flops 1,\
	  FAIL: the clk chains differ by 3 flops (chain 1 holds 1$(comma) chain 0 holds 4)$(comma) more than 1)
	$(call scan_case_fails,unbalanced_percent_bad,tests/cases/scan_unbalanced_bad.v,tile,$(SCAN_CASE_PLAN) --balance-percent 1,\
	  FAIL: the clk chains differ by 300.00% (chain 1 holds 1$(comma) chain 0 holds 4)$(comma) more than 1%)
	$(call scan_case_fails,plan_bad,tests/cases/scan_good.v,tile,--chains 3 --clock clk:0 --clock ring_clk:1-2,\
	  FAIL: chain 1 is on clk$(comma) the plan puts it on ring_clk)
	$(call scan_case_fails,ceiling_bad,tests/cases/scan_column_good.v tests/cases/scan_good.v,column,$(SCAN_CASE_PLAN) --max-flops 6,\
	  FAIL: chain 0 holds 7 flops$(comma) more than the ceiling of 6)
	@echo "scan-cases: the good netlists pass and every bad case fails on its own message"

# SCAN WIRE
# Pin-to-pin length of every scan connection of the routed tile and column,
# chain by chain, for the run records. The column's figure leaves out the
# chains' runs inside the tiles.
.PHONY: scan-wire
scan-wire:
	@mkdir -p $(SCAN_OUT)/wire
	@for level in tile column; do \
	  test -f build/$$level/8_final.odb || { echo "scan wire: build/$$level/8_final.odb is missing"; exit 1; }; \
	  SCAN_WIRE_DB=build/$$level/8_final.odb $(call check_timing,scripts/scan_wire.tcl,$(SCAN_OUT)/wire/$$level.log) \
	    || { tail -3 $(SCAN_OUT)/wire/$$level.log; exit 1; }; \
	  grep -h 'scan wire: [a-z]' $(SCAN_OUT)/wire/$$level.log; \
	done

# TARGETS
TARGET_LEFS = $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECK_KIT)/lef/fakeram_256x64.lef
check_targets = python3 scripts/check_targets.py $(addprefix --lef ,$(TARGET_LEFS)) --settings flow/settings.tcl

targets-tile:
	$(call need,$(TILE_DEF),place-tile)
	$(check_targets) --level tile --def $(TILE_DEF) --ir-tile $(TILE_SIGNOFF_REPORT)

targets-column:
	$(call need,$(COLUMN_DEF),place-column)
	$(call need,$(TILE_DEF),place-tile)
	$(call need,build/tile/tile.lef,views-tile)
	$(check_targets) --lef build/tile/tile.lef --level column --def $(COLUMN_DEF) --tile-def $(TILE_DEF) \
	  --ir-tile $(TILE_SIGNOFF_REPORT) --ir-column $(COLUMN_SIGNOFF_REPORT)

# FLOORPLAN ON THE FINAL LAYOUTS
FLOORPLAN_TILE_DEF ?= build/tile/8_final.def
FLOORPLAN_COLUMN_DEF ?= build/column/8_final.def
FLOORPLAN_TILE_LEF ?= build/tile/tile.lef
check_floorplan = PLATFORM_DIR='$(CHECK_KIT)' python3 scripts/check_floorplan.py

.PHONY: floorplan-final floorplan-final-tile floorplan-final-column
floorplan-final: floorplan-final-tile floorplan-final-column

floorplan-final-tile:
	$(call need,$(FLOORPLAN_TILE_DEF),final-tile)
	$(check_floorplan) --level tile --def $(FLOORPLAN_TILE_DEF)

floorplan-final-column:
	$(call need,$(FLOORPLAN_COLUMN_DEF),final-column)
	$(call need,$(FLOORPLAN_TILE_LEF),views-tile)
	$(check_floorplan) --level column --def $(FLOORPLAN_COLUMN_DEF) --lef $(FLOORPLAN_TILE_LEF)

# Each bad case must fail on the items that it breaks. A tile at 56.0% of its
# core must pass on utilization and one at 56.1% must fail on it.
targets-cases:
	@mkdir -p $(CHECKS_OUT)/targets
	! $(check_targets) --level tile --def tests/cases/targets_tile_bad.def \
	  --ir-tile tests/cases/targets_ir_bad.json > $(CHECKS_OUT)/targets/tile_bad.log
	grep -c -E '^FAIL (slvt_share|routing_layers|ir_split) ' $(CHECKS_OUT)/targets/tile_bad.log | grep -qx 3
	! $(check_targets) --level tile --def tests/cases/targets_tile_limit.def \
	  --ir-tile tests/cases/targets_ir_bad.json > $(CHECKS_OUT)/targets/tile_limit.log
	grep -q -E '^PASS utilization +56\.00% ' $(CHECKS_OUT)/targets/tile_limit.log
	! $(check_targets) --level tile --def tests/cases/targets_tile_full.def \
	  --ir-tile tests/cases/targets_ir_bad.json > $(CHECKS_OUT)/targets/tile_full.log
	grep -q -E '^FAIL utilization +56\.10% ' $(CHECKS_OUT)/targets/tile_full.log
	! $(check_targets) --lef tests/cases/targets_tile_abstract.lef --level column --def tests/cases/targets_column_bad.def \
	  --tile-def tests/cases/targets_tile_bad.def --ir-tile $(CHECKS_OUT)/targets/none.json \
	  --ir-column $(CHECKS_OUT)/targets/none.json > $(CHECKS_OUT)/targets/column_bad.log
	grep -c -E '^FAIL (slvt_column|channels|routing_layers) |^FAIL ir_split +no IR figure' $(CHECKS_OUT)/targets/column_bad.log | grep -qx 4
	@echo "targets: every bad case fails on the items it breaks, and the tile at 56.0% passes"

# FLAT TIMING
# The column and its eight tiles from their routed netlists and parasitics,
# SS for setup and hold and FF for hold, one mode a run and one session a
# corner.
FLAT_OUT := $(CHECKS_OUT)/flat
FLAT_MODES := func shift
FLAT_COLUMN_NETLIST ?= build/column/8_final.v
FLAT_TILE_NETLIST ?= build/tile/8_final.v
FLAT_COLUMN_SPEF ?= build/column/8_final.spef
FLAT_TILE_SPEF ?= build/tile/8_final.spef
FLAT_LIBS_slow = $(SLOW_LIBS) $(MACRO_LIBS)
FLAT_LIBS_fast = $(FAST_LIBS) $(MACRO_LIBS)

# The budgets of each mode come in two revisions, and the last one listed is
# judged.
FLAT_REVISIONS_func ?= 1 2
FLAT_REVISIONS_shift ?= 1 2

# $(call flat_corner,column netlist,tile netlist,column spef,tile spef,column sdc,tile sdc,output folder,corner,revisions)
flat_corner = FLAT_COLUMN_NETLIST='$(strip $(1))' FLAT_TILE_NETLIST='$(strip $(2))' FLAT_COLUMN_SPEF='$(strip $(3))' \
  FLAT_TILE_SPEF='$(strip $(4))' FLAT_SDC='$(strip $(5))' FLAT_TILE_SDC='$(strip $(6))' FLAT_OUT='$(abspath $(7))' \
  FLAT_CORNER=$(8) FLAT_LIBS='$(FLAT_LIBS_$(8))' FLAT_REVISIONS='$(strip $(9))' \
  $(call check_timing,scripts/flat_timing.tcl,$(7)/flat_$(8).log)

# The slow session leaves its figures for the fast one, which writes the
# budget report and the verdict.
# $(call flat_timing,column netlist,tile netlist,column spef,tile spef,column sdc,tile sdc,output folder,revisions)
flat_timing = { mkdir -p $(7) && rm -f $(7)/flat_slow.dat $(7)/flat_fast.dat \
  && $(call flat_corner,$(1),$(2),$(3),$(4),$(5),$(6),$(7),slow,$(8)) \
  && $(call flat_corner,$(1),$(2),$(3),$(4),$(5),$(6),$(7),fast,$(8)); }

.PHONY: flat-timing flat-timing-cases $(FLAT_MODES:%=flat-timing-%)
flat-timing: $(FLAT_MODES:%=flat-timing-%)

$(FLAT_MODES:%=flat-timing-%): flat-timing-%:
	$(call need,$(FLAT_COLUMN_NETLIST),final-column)
	$(call need,$(FLAT_TILE_NETLIST),final-tile)
	$(call need,$(FLAT_COLUMN_SPEF),final-column)
	$(call need,$(FLAT_TILE_SPEF),final-tile)
	@$(call flat_timing,$(FLAT_COLUMN_NETLIST),$(FLAT_TILE_NETLIST),$(FLAT_COLUMN_SPEF),$(FLAT_TILE_SPEF),\
	  constraints/column_$*.sdc,constraints/tile_$*.sdc,$(FLAT_OUT)/$*,$(FLAT_REVISIONS_$*)) \
	  || { grep -h 'flat timing' $(FLAT_OUT)/$*/flat_*.log || tail -n 3 $(FLAT_OUT)/$*/flat_*.log; exit 1; }
	@grep 'flat timing:' $(FLAT_OUT)/$*/flat_fast.log

# Revision 2 of the tile's budgets is written for each mode from its latest
# run, whatever its verdict, so that it can follow a changed layout.
# BUDGET_RUN names the run in the files' headers. With BUDGET_ADD_ONLY=1 in
# the environment every row already there stays as it stands, and only ports
# without a row gain one.
BUDGET_REV2_func := constraints/tile_budget_rev2.sdc
BUDGET_REV2_shift := constraints/tile_shift_budget_rev2.sdc
BUDGET_RUN ?=

# The shift budgets hold scan_en's row, which the flat run of the scan_en
# mode (make scan-en-budget) alone can derive.
BUDGET_SCAN_EN_shift = $(SCAN_EN_OUT)/budget

.PHONY: budget-rev2
budget-rev2:
	$(foreach mode,$(FLAT_MODES),BUDGET_RUN='$(BUDGET_RUN)' tclsh scripts/budget_rev2.tcl $(FLAT_OUT)/$(mode) \
	  $(BUDGET_REV2_$(mode)) $(mode) $(BUDGET_SCAN_EN_$(mode)) &&) true

# Every case times the same eight tiles, each a path of forty inverters
# between the column's registers. The bad case misses its 300 ps clock. The
# hold case must fail on hold at SS alone, because its column input delay
# covers the input registers' hold requirement at FF and not at SS. The
# budget case meets a 1500 ps clock, but its tile input budget is shorter
# than the column's launch, so the report must flag that port alone. The
# revision case must pass on its second revision, which covers the launch,
# and the next case must fail on a second revision that does not. The shift
# case reads its revisions from files of their own, as the tile's shift
# constraints do, and must fail on a second revision that is short of the
# launch. The corner case gives the output's hold budget a value for each
# corner, and must pass because each corner is judged against its own,
# while its copy that takes the FF value at every corner must fail on hold
# at SS. The other cases must stop on tile constraints without revisions
# where two are asked for, parasitics missing in the tile, a tile pin that
# the column leaves untimed, a tile constraint that flat timing does not
# read, a budget without a value at the session's corner, a column or tile
# constraint that matches nothing, and a missing file. The budget generator
# must refuse a run without revisions and ports of no group.
FLAT_CASE_NETLIST = tests/cases/flat_bad.v
FLAT_CASE_SPEF = tests/cases/flat_bad_column.spef
FLAT_CASES_OUT = $(FLAT_OUT)/cases

flat-timing-cases: budget-rev2-cases
	! $(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_bad_tile.spef,tests/cases/flat_bad.sdc,\
	  tests/cases/flat_bad_tile.sdc,$(FLAT_CASES_OUT)/bad)
	grep 'FAIL, negative slack' $(FLAT_CASES_OUT)/bad/flat_fast.log
	! $(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_bad_tile.spef,tests/cases/flat_hold_slow.sdc,\
	  tests/cases/flat_budget_tile.sdc,$(FLAT_CASES_OUT)/hold_slow)
	grep -E '^flat timing: slow corner, worst hold slack -[0-9.]+ ps' $(FLAT_CASES_OUT)/hold_slow/flat_slow.log
	grep -E '^flat timing: FAIL, negative slack across the hierarchy \(hold at SS -[0-9.]+ ps to [^,]+\)$$' \
	  $(FLAT_CASES_OUT)/hold_slow/flat_fast.log
	test $$(grep -c '^flat timing: FAIL' $(FLAT_CASES_OUT)/hold_slow/flat_fast.log) -eq 1
	$(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_bad_tile.spef,tests/cases/flat_budget.sdc,\
	  tests/cases/flat_budget_tile.sdc,$(FLAT_CASES_OUT)/budget)
	grep -E '^data_in +input +clk +20 .* no ' $(FLAT_CASES_OUT)/budget/flat_budget.rpt
	test $$(grep -cE '^data_(in|out) .* yes ' $(FLAT_CASES_OUT)/budget/flat_budget.rpt) -eq 5
	grep -q ', 1 of 6 port budgets exceeded' $(FLAT_CASES_OUT)/budget/flat_fast.log
	$(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_bad_tile.spef,tests/cases/flat_budget.sdc,\
	  tests/cases/flat_revision_tile.sdc,$(FLAT_CASES_OUT)/revision,1 2)
	grep -E '^data_in +input +clk +20 +120 .* pass ' $(FLAT_CASES_OUT)/revision/flat_budget.rpt
	grep -q ', 0 of 6 port budgets exceeded in revision 2, 1 in revision 1,' $(FLAT_CASES_OUT)/revision/flat_fast.log
	! $(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_bad_tile.spef,tests/cases/flat_budget.sdc,\
	  tests/cases/flat_revision_over_tile.sdc,$(FLAT_CASES_OUT)/revision_over,1 2)
	grep -E '^data_in +input +clk +20 +60 .* FAIL ' $(FLAT_CASES_OUT)/revision_over/flat_budget.rpt
	grep 'FAIL, 1 port budgets of revision 2 exceeded' $(FLAT_CASES_OUT)/revision_over/flat_fast.log
	! $(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_bad_tile.spef,tests/cases/flat_budget.sdc,\
	  tests/cases/flat_shift_tile.sdc,$(FLAT_CASES_OUT)/shift_over,1 2)
	grep -E '^data_in +input +clk +750 +90 .* FAIL ' $(FLAT_CASES_OUT)/shift_over/flat_budget.rpt
	grep -q ', 1 of 6 port budgets exceeded in revision 2, 0 in revision 1,' $(FLAT_CASES_OUT)/shift_over/flat_fast.log
	grep 'FAIL, 1 port budgets of revision 2 exceeded' $(FLAT_CASES_OUT)/shift_over/flat_fast.log
	! $(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_bad_tile.spef,tests/cases/flat_budget.sdc,\
	  tests/cases/flat_budget_tile.sdc,$(FLAT_CASES_OUT)/revision_unread,1 2)
	grep 'never reads budget_revision' $(FLAT_CASES_OUT)/revision_unread/flat_slow.log
	$(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_bad_tile.spef,tests/cases/flat_budget.sdc,\
	  tests/cases/flat_corner_tile.sdc,$(FLAT_CASES_OUT)/corner,1 2)
	sed -n '/^Hold at the slow corner$$/,/^$$/p' $(FLAT_CASES_OUT)/corner/flat_budget.rpt | grep -E '^data_out +output +clk +-50 +-35 .* pass '
	sed -n '/^Hold at the fast corner$$/,/^$$/p' $(FLAT_CASES_OUT)/corner/flat_budget.rpt | grep -E '^data_out +output +clk +-50 +-15 .* pass '
	grep -q ', 0 of 6 port budgets exceeded in revision 2, 1 in revision 1,' $(FLAT_CASES_OUT)/corner/flat_fast.log
	! $(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_bad_tile.spef,tests/cases/flat_budget.sdc,\
	  tests/cases/flat_corner_fixed_tile.sdc,$(FLAT_CASES_OUT)/corner_fixed,1 2)
	sed -n '/^Hold at the slow corner$$/,/^$$/p' $(FLAT_CASES_OUT)/corner_fixed/flat_budget.rpt | grep -E '^data_out +output +clk +-50 +-15 .* FAIL '
	grep 'FAIL, 1 port budgets of revision 2 exceeded' $(FLAT_CASES_OUT)/corner_fixed/flat_fast.log
	! $(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_bad_tile.spef,tests/cases/flat_budget.sdc,\
	  tests/cases/flat_corner_unread_tile.sdc,$(FLAT_CASES_OUT)/corner_unread,1 2)
	grep 'flat_corner_unread_tile.sdc at the slow corner: key "slow" not known' $(FLAT_CASES_OUT)/corner_unread/flat_slow.log
	! $(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_bad_tile.spef,tests/cases/flat_budget.sdc,\
	  tests/cases/flat_uncovered_tile.sdc,$(FLAT_CASES_OUT)/uncovered,1 2)
	grep 'no budget revision covers 2 tile port sides, first data_out (setup), data_out (hold)' $(FLAT_CASES_OUT)/uncovered/flat_slow.log
	! $(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_bad_tile.spef,tests/cases/flat_budget.sdc,\
	  tests/cases/flat_added_tile.sdc,$(FLAT_CASES_OUT)/added,1 2)
	grep -E '^data_out +output +clk +200 +- .* FAIL ' $(FLAT_CASES_OUT)/added/flat_budget.rpt
	grep 'FAIL, 3 rows without a budget in revision 2 (data_out (setup at SS)' $(FLAT_CASES_OUT)/added/flat_fast.log
	! tclsh scripts/budget_rev2.tcl $(FLAT_CASES_OUT)/budget $(FLAT_CASES_OUT)/budget/rev2.sdc 2> $(FLAT_CASES_OUT)/budget/rev2.log
	grep 'read no budget revisions' $(FLAT_CASES_OUT)/budget/rev2.log
	! tclsh scripts/budget_rev2.tcl $(FLAT_CASES_OUT)/revision $(FLAT_CASES_OUT)/revision/rev2.sdc 2> $(FLAT_CASES_OUT)/revision/rev2.log
	grep 'no port group takes data_in' $(FLAT_CASES_OUT)/revision/rev2.log
	! $(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_open_tile.spef,tests/cases/flat_budget.sdc,\
	  tests/cases/flat_budget_tile.sdc,$(FLAT_CASES_OUT)/open)
	grep 'loaded nets have no parasitics' $(FLAT_CASES_OUT)/open/flat_slow.log
	! $(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_bad_tile.spef,tests/cases/flat_untimed.sdc,\
	  tests/cases/flat_budget_tile.sdc,$(FLAT_CASES_OUT)/untimed)
	grep 'FAIL, 1 tile pins untimed' $(FLAT_CASES_OUT)/untimed/flat_fast.log
	! $(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_bad_tile.spef,tests/cases/flat_budget.sdc,\
	  tests/cases/flat_unread_tile.sdc,$(FLAT_CASES_OUT)/unread)
	grep 'which flat timing does not read' $(FLAT_CASES_OUT)/unread/flat_slow.log
	! $(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_bad_tile.spef,tests/cases/flat_nomatch.sdc,\
	  tests/cases/flat_budget_tile.sdc,$(FLAT_CASES_OUT)/nomatch)
	grep 'flat_nomatch.sdc match nothing' $(FLAT_CASES_OUT)/nomatch/flat_slow.log
	! $(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_bad_tile.spef,tests/cases/flat_budget.sdc,\
	  tests/cases/flat_nomatch_tile.sdc,$(FLAT_CASES_OUT)/nomatch_tile)
	grep 'of the tile constraints matches nothing in u_tile0' $(FLAT_CASES_OUT)/nomatch_tile/flat_slow.log
	! $(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_none.spef,tests/cases/flat_budget.sdc,\
	  tests/cases/flat_budget_tile.sdc,$(FLAT_CASES_OUT)/missing)
	grep 'flat_none.spef is missing' $(FLAT_CASES_OUT)/missing/flat_slow.log
	@echo "flat timing: every case fails or flags as it should"

# The generator's rule, on the figures of the revision case with the case
# tile's two ports renamed to array ports, since the generator knows the
# tile's port groups alone. Without a previous file, the output's hold figure
# is lower at SS than the FF budget allows, so that group alone gets a value
# for each corner. With one, a previous budget that covers its figure must
# stay, and one that its figure breaks must move at that corner alone. The
# generator run again on its own file must keep every value, a line that the
# generator did not write must stop it and leave the file as it was, and
# BUDGET_FRESH=1 must give the derivation without a previous file.
BUDGET_CASES_OUT = $(FLAT_CASES_OUT)/budget_rev2
budget_case = tclsh scripts/budget_rev2.tcl $(BUDGET_CASES_OUT)/figures $(BUDGET_CASES_OUT)/$(1).sdc func
budget_values = sed -e 's/ *;\#.*//' -e '/^\#/d' $(BUDGET_CASES_OUT)/$(1).sdc

.PHONY: budget-rev2-cases
budget-rev2-cases:
	$(call flat_timing,$(FLAT_CASE_NETLIST),$(FLAT_CASE_NETLIST),$(FLAT_CASE_SPEF),tests/cases/flat_bad_tile.spef,tests/cases/flat_budget.sdc,\
	  tests/cases/flat_revision_tile.sdc,$(BUDGET_CASES_OUT)/flat,1 2)
	rm -rf $(BUDGET_CASES_OUT)/figures $(BUDGET_CASES_OUT)/*.sdc && mkdir -p $(BUDGET_CASES_OUT)/figures
	for corner in slow fast; do \
	  sed -e 's/data_in/arr_st_valid/g' -e 's/data_out/arr_tile_ready/g' $(BUDGET_CASES_OUT)/flat/flat_$$corner.dat \
	    > $(BUDGET_CASES_OUT)/figures/flat_$$corner.dat || exit 1; \
	done

	$(call budget_case,fresh) > $(BUDGET_CASES_OUT)/fresh.log
	! grep -q 'moved from' $(BUDGET_CASES_OUT)/fresh.sdc
	grep -F 'set_output_delay {*}$$core_clock -min [dict get {slow -35 fast -15} $$budget_corner] [get_ports' $(BUDGET_CASES_OUT)/fresh.sdc
	grep -E '^set_output_delay .* -min .*;# -25\.4 at u_tile0/arr_tile_ready \(SS\), -7\.5 at u_tile0/arr_tile_ready \(FF\)$$' \
	  $(BUDGET_CASES_OUT)/fresh.sdc
	grep -E '^set_input_delay \{\*\}\$$core_clock -min 35 \[get_ports .*;# 92\.9 at u_tile0/arr_st_valid \(SS\), 44\.7 at' \
	  $(BUDGET_CASES_OUT)/fresh.sdc

	cp tests/cases/budget_previous.sdc $(BUDGET_CASES_OUT)/kept.sdc
	$(call budget_case,kept) > $(BUDGET_CASES_OUT)/kept.log
	grep -E '^set_input_delay .* -max 400 \[get_ports .*;# 96\.1 at u_tile0/arr_st_valid$$' $(BUDGET_CASES_OUT)/kept.sdc
	grep -E '^set_output_delay .* -max 50 \[get_ports .*;# -18\.6 at u_tile0/arr_tile_ready$$' $(BUDGET_CASES_OUT)/kept.sdc
	grep -F 'set_input_delay {*}$$core_clock -min [dict get {slow 60 fast 35} $$budget_corner]' $(BUDGET_CASES_OUT)/kept.sdc \
	  | grep -F '(FF, moved from 60)'
	grep -F 'set_output_delay {*}$$core_clock -min [dict get {slow -35 fast -20} $$budget_corner]' $(BUDGET_CASES_OUT)/kept.sdc \
	  | grep -F '(SS, moved from -20)'
	test $$(grep -c 'moved from' $(BUDGET_CASES_OUT)/kept.sdc) -eq 2

	cp $(BUDGET_CASES_OUT)/kept.sdc $(BUDGET_CASES_OUT)/again.sdc
	$(call budget_case,again) > $(BUDGET_CASES_OUT)/again.log
	cmp <($(call budget_values,kept)) <($(call budget_values,again))
	! grep -q 'moved from' $(BUDGET_CASES_OUT)/again.sdc

	cp tests/cases/budget_previous_bad.sdc $(BUDGET_CASES_OUT)/malformed.sdc
	! $(call budget_case,malformed) > $(BUDGET_CASES_OUT)/malformed.log 2>&1
	grep "malformed.sdc: cannot read the line 'set_input_delay -clock clk -min 60 " $(BUDGET_CASES_OUT)/malformed.log
	cmp tests/cases/budget_previous_bad.sdc $(BUDGET_CASES_OUT)/malformed.sdc

	cp tests/cases/budget_previous.sdc $(BUDGET_CASES_OUT)/restart.sdc
	cp tests/cases/budget_previous_bad.sdc $(BUDGET_CASES_OUT)/restart_malformed.sdc
	BUDGET_FRESH=1 $(call budget_case,restart) > $(BUDGET_CASES_OUT)/restart.log
	BUDGET_FRESH=1 $(call budget_case,restart_malformed) > $(BUDGET_CASES_OUT)/restart_malformed.log
	cmp $(BUDGET_CASES_OUT)/fresh.sdc $(BUDGET_CASES_OUT)/restart.sdc
	cmp $(BUDGET_CASES_OUT)/fresh.sdc $(BUDGET_CASES_OUT)/restart_malformed.sdc
	@echo "budget revision 2: every case keeps, moves or stops as it should"
