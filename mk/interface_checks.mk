# INTERFACE CHECKS CASE
# The load FIFO and the crossing source alone, with the bench's interface
# checks bound to them. One word sent and popped and one transfer started
# while idle must pass. A second pop, or a second start while the crossing
# is busy, must fail.
INTERFACE_CHECKS_OUT = $(CHECKS_OUT)/interface_checks
INTERFACE_CHECKS_SOURCES = rtl/wwmc_pkg.sv rtl/clock_gate.sv rtl/sync_cell.sv rtl/load_fifo.sv \
  rtl/crossing_source.sv $(CELL_MODELS) tb/interface_checks.sv tests/cases/interface_checks_tb.sv

.PHONY: interface-checks-case

interface-checks-case: $(CELL_MODELS)
	$(call expect_pass,interface_checks_tb,$(INTERFACE_CHECKS_SOURCES),$(INTERFACE_CHECKS_OUT)/legal.log,,,INTERFACE_CHECKS)
	$(call expect_fail,interface_checks_tb,$(INTERFACE_CHECKS_SOURCES),$(INTERFACE_CHECKS_OUT)/pop_unsent.log,,pop_unsent,INTERFACE_CHECKS)
	$(call expect_fail,interface_checks_tb,$(INTERFACE_CHECKS_SOURCES),$(INTERFACE_CHECKS_OUT)/start_busy.log,,start_busy,INTERFACE_CHECKS)

ci-cases: interface-checks-case
