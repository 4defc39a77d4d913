# BANKS IN SCAN SHIFT
# mk/checks.mk is read after this file, so its variables and the rule of the
# cell models are used in recipes only.
BANK_SHIFT_OUT = $(CHECKS_OUT)/bank_shift
BANK_SHIFT_SOURCES = $(CHECK_PACKAGE) $(CHECK_MACRO_MODELS) $(CELL_MODELS) tb/bank_shift_tb.sv

.PHONY: bank-shift-tile bank-shift-base bank-shift-cases

bank-shift-tile:
	@$(MAKE) -s --no-print-directory $(CELL_MODELS)
	$(call need,$(TILE_NETLIST),place-tile)
	@mkdir -p $(BANK_SHIFT_OUT)/tile
	cp $(TILE_NETLIST) $(BANK_SHIFT_OUT)/tile/tile.v
	$(call trace_chains,$(BANK_SHIFT_OUT)/tile/tile.v,tile,$(BANK_SHIFT_OUT)/tile/chains.txt,$(SCAN_PLAN_TILE))
	$(call expect_pass,bank_shift_tb,$(BANK_SHIFT_OUT)/tile/tile.v $(BANK_SHIFT_SOURCES),$(BANK_SHIFT_OUT)/tile/shift.log,,\
	  chains=$(BANK_SHIFT_OUT)/tile/chains.txt,BANKS)

# Release 1.5's final netlist, the ECO's base, has no hold on the banks and
# must fail the same run.
bank-shift-base:
	@$(MAKE) -s --no-print-directory $(CELL_MODELS)
	$(call need,$(BASE_BUILD)/tile/8_final.v,base)
	@mkdir -p $(BANK_SHIFT_OUT)/base
	cp $(BASE_BUILD)/tile/8_final.v $(BANK_SHIFT_OUT)/base/tile.v
	$(call trace_chains,$(BANK_SHIFT_OUT)/base/tile.v,tile,$(BANK_SHIFT_OUT)/base/chains.txt,$(SCAN_PLAN_TILE))
	$(call expect_fail,bank_shift_tb,$(BANK_SHIFT_OUT)/base/tile.v $(BANK_SHIFT_SOURCES),$(BANK_SHIFT_OUT)/base/shift.log,,\
	  chains=$(BANK_SHIFT_OUT)/base/chains.txt,BANKS)

# The cases have the scan check's three chains and a behavioural register
# for the fill's row and data, which the tracer does not read. Their chains
# hold a few flops, so they shift 64 cycles. The good case gates every
# macro's ce_in and we_in with scan_en. In the first bad case bank 2's we_in
# follows its register, which the pin watch must find although no word
# changes. In the second bank 1's ce_in and we_in both do, so a word changes
# too.
BANK_SHIFT_CASES_OUT = $(BANK_SHIFT_OUT)/cases
BANK_SHIFT_CASE_PLAN := --chains 3 --clock clk:0-1 --clock ring_clk:2 --balance-flops 1
BANK_SHIFT_CASE_SOURCES = tests/cases/bank_shift_register.sv $(BANK_SHIFT_SOURCES)

# $(call bank_shift_case,name,expectation)
define bank_shift_case
	$(call trace_chains,tests/cases/bank_shift_$(1).v,tile,$(BANK_SHIFT_CASES_OUT)/$(1).txt,$(BANK_SHIFT_CASE_PLAN))
	$(call $(2),bank_shift_tb,tests/cases/bank_shift_$(1).v $(BANK_SHIFT_CASE_SOURCES),$(BANK_SHIFT_CASES_OUT)/$(1).log,\
	  SCAN_CHAIN_COUNT=3,chains=$(BANK_SHIFT_CASES_OUT)/$(1).txt shift_cycles=64,BANKS)
endef

# $(call bank_shift_case_line,name,line)
define bank_shift_case_line
	@grep -qE '$(2)' $(BANK_SHIFT_CASES_OUT)/$(1).log \
	  || { grep '^BANKS' $(BANK_SHIFT_CASES_OUT)/$(1).log | tail -12; echo "bank shift case $(1) lacks the line '$(2)'"; exit 1; }
endef

bank-shift-cases:
	@$(MAKE) -s --no-print-directory $(CELL_MODELS)
	@rm -rf $(BANK_SHIFT_CASES_OUT) && mkdir -p $(BANK_SHIFT_CASES_OUT)
	$(call bank_shift_case,good,expect_pass)
	$(call bank_shift_case,pin_bad,expect_fail)
	$(call bank_shift_case_line,pin_bad,^BANKS bank 2: 64 shift edges$(comma) ce_in high or unknown at 0$(comma) we_in at [1-9][0-9]*$(comma) 0 of 256 words changed)
	$(call bank_shift_case_line,pin_bad,^BANKS FAIL: [1-9][0-9]* macro edges with ce_in or we_in not low$(comma) 0 of 1024 words changed)
	$(call bank_shift_case,write_bad,expect_fail)
	$(call bank_shift_case_line,write_bad,^BANKS bank 1: 64 shift edges$(comma) ce_in high or unknown at [1-9][0-9]*$(comma) we_in at [1-9][0-9]*$(comma) [1-9][0-9]* of 256 words changed)
	$(call bank_shift_case_line,write_bad,^BANKS FAIL: [1-9][0-9]* macro edges with ce_in or we_in not low$(comma) [1-9][0-9]* of 1024 words changed)
	@echo "bank-shift-cases: the gated case passes and both ungated cases fail on their own lines"
