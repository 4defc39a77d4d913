# CONTINUOUS INTEGRATION
CI_OUT := build/ci
comma := ,

# Coverage and mutants run with the function checks; make ci CI_MUTANTS=0
# leaves the mutants out.
CI_MUTANTS ?= 1
CI_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

CI_TILE_DEF := build/tile/4_place.def
CI_COLUMN_NETLIST := build/column/synth.v
CI_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)

.PHONY: ci ci-lock ci-function-tile ci-function-column ci-placed-tile equiv-tile \
  ci-early-tile ci-early-column ci-floorplan-tile ci-cases floorplan-cases

ci: ci-lock ci-function-tile ci-function-column ci-flow ci-placed-tile equiv-tile \
  ci-early-tile ci-early-column ci-floorplan-tile ci-cases

ci-lock:
	signoff lock

ci-function-tile ci-function-column: ci-function-%:
	signoff run signoff/$*.toml --only $(CI_CHECKS) --out $(CI_OUT)/$*-function

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# open supplies of the placed tile, in both modes.
ci-placed-tile:
	PLATFORM_DIR='$(PLATFORM_DIR)' SLOW_LIBS='$(CI_LIBS)' python3 scripts/check_placed.py \
	  --def $(CI_TILE_DEF) --sdc constraints/tile_func.sdc --sdc constraints/tile_shift.sdc \
	  --out $(CI_OUT)/tile-placed

equiv-tile:
	$(if $(EQUIV_TILE_CMD),,$(error EQUIV_TILE_CMD is not set by tools/tools.mk))
	$(EQUIV_TILE_CMD)

ci-early-tile:
	signoff run signoff/tile.toml --early $(CI_TILE_DEF) --out $(CI_OUT)/tile-early

# The column is timed by the tile's views at each corner, written from the placed tile.
ci-early-column: $(CI_COLUMN_NETLIST) build/tile/tile.lef build/tile/tile_slow.lib build/tile/tile_typical.lib build/tile/tile_fast.lib
	signoff run signoff/column.toml --early $(CI_COLUMN_NETLIST) \
	  --out $(CI_OUT)/column-early

ci-floorplan-tile:
	PLATFORM_DIR='$(PLATFORM_DIR)' python3 scripts/check_floorplan.py --level tile --def $(CI_TILE_DEF)

# The floorplan and placement checks must fail on the bad cases and pass on
# the good ones. The routed column lands on its cells' M1 pins through vias
# and passes, while an M1 wire, an M1 patch or a via up to M8 fails the layer
# item alone.
floorplan-cases:
	PLATFORM_DIR='$(PLATFORM_DIR)' python3 scripts/check_floorplan.py --level tile \
	  --def tests/cases/floorplan_tile_good.def --settings tests/cases/floorplan_settings.tcl
	! PLATFORM_DIR='$(PLATFORM_DIR)' python3 scripts/check_floorplan.py --level tile \
	  --def tests/cases/floorplan_tile_bad.def --settings tests/cases/floorplan_settings.tcl
	PLATFORM_DIR='$(PLATFORM_DIR)' python3 scripts/check_floorplan.py --level column \
	  --def tests/cases/floorplan_column_good.def --settings tests/cases/floorplan_settings.tcl \
	  --lef tests/cases/floorplan_tile_abstract.lef
	! PLATFORM_DIR='$(PLATFORM_DIR)' python3 scripts/check_floorplan.py --level column \
	  --def tests/cases/floorplan_column_bad.def --settings tests/cases/floorplan_settings.tcl \
	  --lef tests/cases/floorplan_tile_abstract.lef
	PLATFORM_DIR='$(PLATFORM_DIR)' python3 scripts/check_floorplan.py --level column \
	  --def tests/cases/floorplan_column_routed_good.def --settings tests/cases/floorplan_settings.tcl \
	  --lef tests/cases/floorplan_tile_abstract.lef
	@mkdir -p $(CI_OUT)/floorplan
	! PLATFORM_DIR='$(PLATFORM_DIR)' python3 scripts/check_floorplan.py --level column \
	  --def tests/cases/floorplan_column_m1_wire_bad.def --settings tests/cases/floorplan_settings.tcl \
	  --lef tests/cases/floorplan_tile_abstract.lef > $(CI_OUT)/floorplan/m1_wire_bad.log
	grep -E '^FAIL routing_layers .*; M1 by wire of scan_buffered$$' $(CI_OUT)/floorplan/m1_wire_bad.log
	grep -qx '10 passed, 1 failed' $(CI_OUT)/floorplan/m1_wire_bad.log
	! PLATFORM_DIR='$(PLATFORM_DIR)' python3 scripts/check_floorplan.py --level column \
	  --def tests/cases/floorplan_column_m8_via_bad.def --settings tests/cases/floorplan_settings.tcl \
	  --lef tests/cases/floorplan_tile_abstract.lef > $(CI_OUT)/floorplan/m8_via_bad.log
	grep -E '^FAIL routing_layers .*; M1 by patch of scan_in\[0\]; M8 by via of scan_out\[0\]$$' $(CI_OUT)/floorplan/m8_via_bad.log
	grep -qx '10 passed, 1 failed' $(CI_OUT)/floorplan/m8_via_bad.log
	! PLATFORM_DIR='$(PLATFORM_DIR)' SLOW_LIBS='$(CI_LIBS)' python3 scripts/check_placed.py \
	  --def tests/cases/placed_bad.def --sdc tests/cases/placed_bad.sdc --out $(CI_OUT)/placed-bad

# CHECKS' CASES
# Every check's failing cases that need no full layout, each group with its
# good cases. New groups join this list. The Liberty check's cases on the
# routed tile and column (liberty-check-tile-cases, liberty-check-column-cases)
# read those layouts and are not run here.
CI_CASES := floorplan-cases tools-names-case budget-rev2-cases scan-swap-cases \
  tap-reach-cases power-windows-cases power-tree-cases power-cases \
  xcheck-cases scan-cases targets-cases flat-timing-cases clocks-cases liberty-check-cases area-cases \
  eco-compare-cases tile-release-cases lef-compare-cases bank-shift-cases scan-en-cases scan-en-tree-cases liberty-check-scan-en-cases scan-en-budget-row-cases \
  fill-pair-cases

ci-cases: tools-names $(CI_CASES)
