# SIGN-OFF
# Both levels from the committed sources to GDS, the sign-off command on each,
# one at a time, and the project's own checks on the final layouts. A step
# that fails counts as open only where the pending list lists it, or, for
# the targets, where it lists every item that fails. Each step's targets all
# run even when one fails, so that a listed miss hides no other. It runs
# outside CI.
SIGNOFF_ARGS ?=
PENDING := tb/pending
SIGNOFF_LOGS := build/signoff/logs
FINAL_CHECKS := TILE_NETLIST=build/tile/8_final.v COLUMN_NETLIST=build/column/8_final.v \
  TILE_DEF=build/tile/8_final.def COLUMN_DEF=build/column/8_final.def SCAN_COLUMN_DEF=build/column/8_final.def \
  FLAT_COLUMN_NETLIST=build/column/8_final.v FLAT_TILE_NETLIST=build/tile/8_final.v \
  FLAT_COLUMN_SPEF=build/column/8_final.spef FLAT_TILE_SPEF=build/tile/8_final.spef

SIGNOFF_STEPS := \
  base:base \
  layout-tile:final-tile,views-tile,synth-tile \
  tile_release:tile-release \
  eco_compare:eco-compare \
  eco_pair_compare:eco-pair-compare \
  eco_slack:eco-slack \
  layout-column:final-column,synth-column \
  signoff-tile:signoff-run-tile \
  signoff-column:signoff-run-column \
  xcheck:xcheck,xcheck-tile,xcheck-tile-netlist,xcheck-column-netlist \
  scan:scan-tile,scan-column \
  bank_shift:bank-shift-tile,bank-shift-base \
  bench_bound:bench-bound,scan-hold-base \
  scan_en_timing:scan-en-timing \
  scan_en_tree:scan-en-tree \
  clocks:clocks-tile,clocks-column \
  check_targets.tile:targets-tile \
  check_targets.column:targets-column \
  check_floorplan.tile:floorplan-final-tile \
  check_floorplan.column:floorplan-final-column \
  flat_timing:flat-timing \
  scan_en_budget_row:scan-en-budget-row \
  liberty:liberty-check-tile,liberty-check-column,liberty-check-tile-cases,liberty-check-column-cases \
  liberty_scan_en:liberty-check-tile-scan-en,liberty-check-column-scan-en \
  lef_compare:lef-compare \
  power_windows:power-windows \
  power_report:power-tile,power-column

.PHONY: signoff signoff-run-tile signoff-run-column
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  name=$${step%%:*}; targets=$$(echo $${step#*:} | tr , ' '); log=$(SIGNOFF_LOGS)/$$name.log; \
	  echo "=== $$name: make $$targets"; \
	  if $(MAKE) -k --no-print-directory $(FINAL_CHECKS) $$targets > $$log 2>&1; then \
	    echo "=== $$name: PASS"; continue; \
	  fi; \
	  items=$$(sed -nE 's/^FAIL +([a-z_]+) .*/\1/p' $$log); \
	  if grep -q "^$$name " $(PENDING); then \
	    echo "=== $$name: OPEN, listed in $(PENDING)"; \
	  elif [ -n "$$items" ] && (for item in $$items; do grep -q "^$$name.$$item " $(PENDING) || exit 1; done); then \
	    echo "=== $$name: OPEN, every failing item listed in $(PENDING)"; \
	  else \
	    echo "=== $$name: FAIL, see $$log"; tail -5 $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "sign-off: $$failed steps failed outside the pending list"; \
	test $$failed -eq 0

# The sign-off command exits 0 on OPEN, where all that failed is pending.
signoff-run-tile signoff-run-column: signoff-run-%:
	signoff run signoff/$*.toml $(SIGNOFF_ARGS)
