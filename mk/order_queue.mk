# BENCH WITH BOUND CHECKS
# The sign-off's bench may not reach inside the design, so the checks bound to
# every gather port's order queue, every SRAM macro, every load FIFO and every
# crossing source run here, in each run of the bench's list.
BOUND_OUT = $(CHECKS_OUT)/bound
BOUND_BENCH := tb/ref_model_pkg.sv tb/array_model_pkg.sv tb/column_tb.sv \
  tb/order_queue_check.sv tb/scan_hold_check.sv tb/interface_checks.sv
# Each run is named by its plusargs, with - for = and a dot between them.
BOUND_RUNS := $(shell python3 -c 'import json; \
  print(" ".join(run.lstrip("+").replace(" +", ".").replace("=", "-") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
bound_plusargs = $(subst -,=,$(subst ., ,$(1)))

.PHONY: bench-bound

define bound_run
.PHONY: bench-bound-$(1)
bench-bound: bench-bound-$(1)
bench-bound-$(1): $$(CELL_MODELS)
	$$(call expect_pass,column_tb,$$(CHECK_RTL) $$(CHECK_MACRO_MODELS) $$(CELL_MODELS) $$(BOUND_BENCH),$$(BOUND_OUT)/$(1).log,,$(call bound_plusargs,$(1)) period_ns=1.111,BENCH)
endef

$(foreach run,$(BOUND_RUNS),$(eval $(call bound_run,$(run))))

bench-bound:
	@test -n '$(BOUND_RUNS)' || { echo "bench-bound: no runs read from design.json"; exit 1; }
	@echo "bench-bound: $(words $(BOUND_RUNS)) runs passed with the bound checks"

# SCAN HOLD CASES
# Each bad bank leaves one of the macro's enables free in shift. Where only the
# write enable is free the bank writes nothing, so the bench alone passes, and
# the check bound to the macros must fail the run.
SCAN_HOLD_CASES := bank_ce_bad bank_we_bad

.PHONY: scan-hold-cases

scan-hold-cases: $(CELL_MODELS)
	@mkdir -p $(BOUND_OUT)
	@for case in $(SCAN_HOLD_CASES); do \
	  log=$(BOUND_OUT)/$$case.log; \
	  echo "column_tb with tests/cases/$$case.sv in $$log"; \
	  $(call check_simulate,column_tb,$(filter-out rtl/bank.sv,$(CHECK_RTL)) tests/cases/$$case.sv $(CHECK_MACRO_MODELS) $(CELL_MODELS) $(BOUND_BENCH),$$log,,test=scan_hold seed=1 period_ns=1.111); \
	  status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q 'while scan_en is high' $$log; then \
	    tail -5 $$log; echo "$$log: the case did not fail as it should"; exit 1; \
	  fi; \
	  echo "$$log fails as it should: $$(grep -m1 'while scan_en is high' $$log | sed 's/^.*scan hold: /scan hold: /')"; \
	done

# ORDER QUEUE CASE
# The gather port alone, with the order queue check bound to it. Filled to its
# depth and emptied, the check must stay quiet; given one request more, it
# must fire.
ORDER_QUEUE_OUT = $(CHECKS_OUT)/order_queue
ORDER_QUEUE_SOURCES = rtl/wwmc_pkg.sv rtl/clock_gate.sv rtl/gather_port.sv $(CELL_MODELS) \
  tb/order_queue_check.sv tests/cases/order_queue_tb.sv

.PHONY: order-queue-case

order-queue-case: $(CELL_MODELS)
	$(call expect_pass,order_queue_tb,$(ORDER_QUEUE_SOURCES),$(ORDER_QUEUE_OUT)/full.log,,,ORDER_QUEUE)
	$(call expect_fail,order_queue_tb,$(ORDER_QUEUE_SOURCES),$(ORDER_QUEUE_OUT)/overfill.log,,overfill,ORDER_QUEUE)

ci-cases: order-queue-case bench-bound scan-hold-cases

# RELEASE 1.5'S RTL
# The banks of release 1.5 follow their enables while scan_en is high, so
# the scan_hold run must fail on that RTL, both at the ports and at the
# bound check.
SCAN_HOLD_BASE_RTL = $(filter-out rtl/bank.sv rtl/tile.sv,$(CHECK_RTL)) $(BASE_SOURCE)/rtl/bank.sv $(BASE_SOURCE)/rtl/tile.sv

.PHONY: scan-hold-base
scan-hold-base: $(CELL_MODELS) $(BASE_SOURCE)/Makefile
	$(call expect_fail,column_tb,$(SCAN_HOLD_BASE_RTL) $(CHECK_MACRO_MODELS) $(CELL_MODELS) $(BOUND_BENCH),$(BOUND_OUT)/base/scan_hold.log,,\
	  test=scan_hold seed=1 period_ns=1.111,BENCH)
	@grep -q 'while scan_en is high' $(BOUND_OUT)/base/scan_hold.log \
	  || { echo "scan-hold-base: the bound check did not fire on release 1.5's RTL"; exit 1; }
	@echo "scan-hold-base: $$(grep -c 'while scan_en is high' $(BOUND_OUT)/base/scan_hold.log) bound check failures on release 1.5's RTL"
