# LONG STREAM
# The run takes over a million cycles, so it stays out of the sign-off's list
# of bench runs, which must stay short, and is made here.
LONG_STREAM_OUT = $(CHECKS_OUT)/long_stream
LONG_STREAM_MUTANT = $(LONG_STREAM_OUT)/mutant
LONG_STREAM_BENCH := tb/ref_model_pkg.sv tb/array_model_pkg.sv tb/column_tb.sv
LONG_STREAM_PLUSARGS := test=long_stream seed=1 period_ns=1.111

.PHONY: long-stream long-stream-mutant

long-stream: $(CELL_MODELS)
	$(call expect_pass,column_tb,$(CHECK_RTL) $(CHECK_MACRO_MODELS) $(CELL_MODELS) $(LONG_STREAM_BENCH),$(LONG_STREAM_OUT)/rtl.log,,$(LONG_STREAM_PLUSARGS),BENCH)

# The counter of every engine's address generator gets bit 20 cleared on each
# step. The run must fail on the first ISSUED read, which expects 2^20 + 256.
long-stream-mutant: $(CELL_MODELS)
	@rm -rf $(LONG_STREAM_MUTANT) && mkdir -p $(LONG_STREAM_MUTANT)/rtl
	@cp $(CHECK_RTL) $(LONG_STREAM_MUTANT)/rtl/
	sed -i "s/issued <= issued + 1'b1;/issued <= (issued + 1'b1) \& ~32'h0010_0000;/" $(LONG_STREAM_MUTANT)/rtl/address_generator.sv
	@grep -q "issued <= (issued + 1'b1) & ~32'h0010_0000;" $(LONG_STREAM_MUTANT)/rtl/address_generator.sv \
	  || { echo "long-stream-mutant: the mutation did not apply"; exit 1; }
	@echo "column_tb in $(LONG_STREAM_MUTANT)/bench.log"
	@$(call check_simulate,column_tb,$(addprefix $(LONG_STREAM_MUTANT)/,$(CHECK_RTL)) $(CHECK_MACRO_MODELS) $(CELL_MODELS) $(LONG_STREAM_BENCH),$(LONG_STREAM_MUTANT)/bench.log,,$(LONG_STREAM_PLUSARGS)); \
	  if grep -q '^BENCH PASS' $(LONG_STREAM_MUTANT)/bench.log || ! grep -q '^BENCH FAIL' $(LONG_STREAM_MUTANT)/bench.log \
	    || ! grep -m1 '^ERROR' $(LONG_STREAM_MUTANT)/bench.log | grep -q 'ISSUED reads'; then \
	    tail -5 $(LONG_STREAM_MUTANT)/bench.log; echo "long-stream-mutant: the run did not fail on ISSUED as it should"; exit 1; \
	  fi
	@echo "long-stream-mutant fails as it should: $$(grep -m1 '^ERROR' $(LONG_STREAM_MUTANT)/bench.log | sed 's/^.*: long stream/long stream/')"

# The pair takes under a minute, so CI runs it with the other failing cases.
ci-cases: long-stream long-stream-mutant
