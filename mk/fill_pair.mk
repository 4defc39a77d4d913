# FILL BEATS ACROSS SKEWED RESETS
# The network port, the gather crossbar and the eight fill ports alone, each
# tile's core reset timed apart from the column's, as their own synchronizers
# allow in silicon. The column bench cannot show this, since every
# synchronizer of the RTL sees the same edges. The unpaired case runs the
# same bench on the crossbar and fill port of commit 39dd1c8, which send a
# beat's two words apart and clear both at the first reset edge, and it must
# leave half beats and nothing else.
FILL_PAIR_OUT = $(CHECKS_OUT)/fill_pair
FILL_PAIR_COMMON := rtl/wwmc_pkg.sv rtl/crossbar_input_buffer.sv rtl/target_arbiter.sv rtl/response_select.sv \
  rtl/net_port.sv
FILL_PAIR_SOURCES := $(FILL_PAIR_COMMON) rtl/gather_crossbar.sv rtl/fill_port.sv tb/fill_pair_tb.sv
FILL_PAIR_UNPAIRED := $(FILL_PAIR_COMMON) tests/cases/gather_crossbar_unpaired.sv tests/cases/fill_port_unpaired.sv \
  tb/fill_pair_tb.sv

.PHONY: fill-pair-bench fill-pair-cases

fill-pair-bench:
	$(call expect_pass,fill_pair_tb,$(FILL_PAIR_SOURCES),$(FILL_PAIR_OUT)/rtl.log,,,FILL_PAIR)

fill-pair-cases: fill-pair-bench
	$(call expect_fail,fill_pair_tb,$(FILL_PAIR_UNPAIRED),$(FILL_PAIR_OUT)/unpaired.log,,,FILL_PAIR)
	@grep -qE '^FILL_PAIR FAIL: [1-9][0-9]* half beats, [0-9]+ split pairs at the fill pins, 0 other errors' $(FILL_PAIR_OUT)/unpaired.log \
	  || { grep '^FILL_PAIR' $(FILL_PAIR_OUT)/unpaired.log; echo "fill-pair-cases: the unpaired case did not fail on half beats alone"; exit 1; }
	@echo "fill-pair-cases: the RTL passes, and the unpaired case fails on half beats alone"
