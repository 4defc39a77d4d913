# SCAN STAGE CASES
# Small netlists go through the scan stage as the tile's flow runs it, each
# from a database of its own. The good cases must join their tied gate to
# scan_en: one whose tie also drives a scan output buffer, as in the tile's
# netlist, one whose tie drives the gate alone, and one with
# a gate whose functional enable is scan_en. Each bad case must stop on its
# own message: a gate without a test enable, a gate whose test enable is on
# scan_mode, and a synchronizer flop behind a gate.
SCAN_SWAP_CASES_OUT := build/checks/scan_swap

.PRECIOUS: $(SCAN_SWAP_CASES_OUT)/%/2_pdn.odb

$(SCAN_SWAP_CASES_OUT)/%/2_pdn.odb: tests/cases/scan_swap_%.v tests/cases/scan_swap_db.tcl flow/common.tcl flow/settings.tcl
	$(call layout,tests/cases/scan_swap_db.tcl,$(@D),$(abspath $<),2_pdn,,,)

$(SCAN_SWAP_CASES_OUT)/%/3_scan.odb: $(SCAN_SWAP_CASES_OUT)/%/2_pdn.odb flow/scan_swap.tcl
	$(call layout,flow/scan_swap.tcl,$(@D),$(abspath $<),3_scan,$(abspath $(TILE_SDC)),,)

# $(call scan_swap_case_passes,name)
define scan_swap_case_passes
	@$(MAKE) --no-print-directory $(SCAN_SWAP_CASES_OUT)/$(1)/3_scan.odb > $(SCAN_SWAP_CASES_OUT)/$(1).log 2>&1 \
	  || { tail -n 5 $(SCAN_SWAP_CASES_OUT)/$(1).log; echo "scan stage case $(1) failed"; exit 1; }
	@grep -h 'scan swap: 2 flops swapped, 2 synchronizer flops' $(SCAN_SWAP_CASES_OUT)/$(1)/3_scan.log
	@grep -h 'scan swap: 1 of 2 clock gate test enables joined to scan_en' $(SCAN_SWAP_CASES_OUT)/$(1)/3_scan.log
endef

# $(call scan_swap_case_fails,name,message)
define scan_swap_case_fails
	@! $(MAKE) --no-print-directory $(SCAN_SWAP_CASES_OUT)/$(1)/3_scan.odb > $(SCAN_SWAP_CASES_OUT)/$(1).log 2>&1 \
	  || { echo "scan stage case $(1) passed where it should fail"; exit 1; }
	@grep -qF -e '$(2)' $(SCAN_SWAP_CASES_OUT)/$(1)/3_scan.log \
	  || { tail -n 5 $(SCAN_SWAP_CASES_OUT)/$(1).log; echo "scan stage case $(1) failed, but not on '$(2)'"; exit 1; }
	@echo "scan stage case $(1) fails as it should: $$(grep -m1 -F -e '$(2)' $(SCAN_SWAP_CASES_OUT)/$(1)/3_scan.log)"
endef

.PHONY: scan-swap-cases
scan-swap-cases:
	@rm -rf $(SCAN_SWAP_CASES_OUT) && mkdir -p $(SCAN_SWAP_CASES_OUT)
	$(call scan_swap_case_passes,good)
	$(call scan_swap_case_passes,tie_good)
	$(call scan_swap_case_passes,enable_good)
	$(call scan_swap_case_fails,open_bad,gate_a has no test enable)
	$(call scan_swap_case_fails,off_bad,gate_a has a test enable on scan_mode$(comma) which no tie cell drives)
	$(call scan_swap_case_fails,sync_bad,synchronizer flop u_sync.stage\[0\] is clocked through gate_b)
	@echo "scan stage: the good case passes and every bad case stops on its own message"

# SCAN PIN CASES
# A column of one case tile with three chains, each ending on a register of
# its own, read with its DEF. The good layout puts every scan_out pin on the
# west edge beside its chain's last register. Each bad one must stop on its
# own message: a pin moved 61 um north, two pins traded in place, a port
# buffer left on an older last register, a pin missing, a routing line that
# cannot be read, and a DEF that does not exist.
#
# In the near layout the ends of chains 0 and 1 lie 8.1 um apart, so trading
# their pins' places stays within 25 um of both ends and only the order of
# the pins fails it. Trading the pins' nets in the netlist, with or without
# their places, must fail the trace, and trading them in the layout alone
# must fail the pins' drivers.
SCAN_PIN_CASES_OUT := build/checks/scan_pins
SCAN_PIN_CASE_PLAN := --chains 3 --clock clk:0-1 --clock ring_clk:2 --pin-distance 25

# $(call scan_pin_case,name,def,column netlist)
scan_pin_case = python3 scripts/scan_chains.py --netlist $(or $(3),tests/cases/scan_pins_column.v) --netlist tests/cases/scan_good.v \
  --top column $(SCAN_PIN_CASE_PLAN) --def $(2) --out $(SCAN_PIN_CASES_OUT)/$(1).txt > $(SCAN_PIN_CASES_OUT)/$(1).log

# $(call scan_pin_case_fails,name,def,message,column netlist)
define scan_pin_case_fails
	@! $(call scan_pin_case,$(1),$(2),$(4)) || { cat $(SCAN_PIN_CASES_OUT)/$(1).log; echo "scan pin case $(1) passed where it should fail"; exit 1; }
	@grep -qF -e '$(strip $(3))' $(SCAN_PIN_CASES_OUT)/$(1).log \
	  || { cat $(SCAN_PIN_CASES_OUT)/$(1).log; echo "scan pin case $(1) failed, but not on '$(strip $(3))'"; exit 1; }
	@echo "scan pin case $(1) fails as it should: $$(grep -m1 -F -e '$(strip $(3))' $(SCAN_PIN_CASES_OUT)/$(1).log)"
endef

.PHONY: scan-pin-cases
scan-pin-cases:
	@rm -rf $(SCAN_PIN_CASES_OUT) && mkdir -p $(SCAN_PIN_CASES_OUT)
	@$(call scan_pin_case,good,tests/cases/scan_pins_good.def) || { cat $(SCAN_PIN_CASES_OUT)/good.log; echo "scan pin case good failed"; exit 1; }
	@grep -h '^scan pins: 3 scan_out pins' $(SCAN_PIN_CASES_OUT)/good.log
	@$(call scan_pin_case,near_good,tests/cases/scan_pins_near_good.def) \
	  || { cat $(SCAN_PIN_CASES_OUT)/near_good.log; echo "scan pin case near_good failed"; exit 1; }
	@grep -h '^scan pins: 3 scan_out pins' $(SCAN_PIN_CASES_OUT)/near_good.log
	$(call scan_pin_case_fails,far_bad,tests/cases/scan_pins_far_bad.def,\
	  FAIL: scan_out[1] lies 61.425 um from the height of spine.c$$_DFF_P_$(comma) the last register of chain 1$(comma) more than 25 um)
	$(call scan_pin_case_fails,swapped_bad,tests/cases/scan_pins_swapped_bad.def,\
	  FAIL: scan_out[0] lies 28.275 um from the height of spine.b$$_DFF_P_$(comma) the last register of chain 0$(comma) more than 25 um)
	$(call scan_pin_case_fails,stale_bad,tests/cases/scan_pins_stale_bad.def,\
	  FAIL: scan_out[0] is driven by spine.a$$_DFF_P_ in the layout$(comma) but chain 0 ends on spine.b$$_DFF_P_)
	$(call scan_pin_case_fails,missing_bad,tests/cases/scan_pins_missing_bad.def,\
	  FAIL: tests/cases/scan_pins_missing_bad.def has no pin scan_out[2])
	$(call scan_pin_case_fails,garbled_bad,tests/cases/scan_pins_garbled_bad.def,\
	  FAIL: tests/cases/scan_pins_garbled_bad.def line 54: unknown routing line in NETS)
	$(call scan_pin_case_fails,absent_bad,$(SCAN_PIN_CASES_OUT)/absent.def,\
	  FAIL: [Errno 2] No such file or directory)
	$(call scan_pin_case_fails,near_places_bad,tests/cases/scan_pins_near_places_bad.def,\
	  FAIL: scan_out[0] lies south of scan_out[1] (y = 141.612 against 149.760 um)$(comma) but chain 0 ends north of chain 1)
	$(call scan_pin_case_fails,near_nets_bad,tests/cases/scan_pins_near_nets_bad.def,\
	  FAIL: column chain 0 reaches scan_out[1] instead of scan_out[0],tests/cases/scan_pins_column_traded_bad.v)
	$(call scan_pin_case_fails,near_both_bad,tests/cases/scan_pins_near_both_bad.def,\
	  FAIL: column chain 0 reaches scan_out[1] instead of scan_out[0],tests/cases/scan_pins_column_traded_bad.v)
	$(call scan_pin_case_fails,near_layout_nets_bad,tests/cases/scan_pins_near_nets_bad.def,\
	  FAIL: scan_out[0] is driven by spine.c$$_DFF_P_ in the layout$(comma) but chain 0 ends on spine.b$$_DFF_P_)
	@echo "scan pins: the good layouts pass and every bad one fails on its own message"

# CI runs the pin cases with the scan stage's cases.
scan-swap-cases: scan-pin-cases
