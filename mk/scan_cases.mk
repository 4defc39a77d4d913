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
