# TAP REACH CASES
# The bad DEF is the good one less five taps. It must stop on exactly four
# far cells, because the check without any one part of its well rule counts
# a different number there or fails the good DEF.
TAP_CASES_OUT := build/checks/tap_reach

# $(call tap_case,name)
tap_case = PLATFORM_DIR='$(PLATFORM_DIR)' SLOW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
  TAP_DEF='$(abspath tests/cases/tap_reach_$(1).def)' \
  $(call check_timing,tests/cases/tap_reach_case.tcl,$(TAP_CASES_OUT)/$(1).log)

.PHONY: tap-reach-cases
tap-reach-cases:
	@rm -rf $(TAP_CASES_OUT) && mkdir -p $(TAP_CASES_OUT)
	@$(call tap_case,good) \
	  || { tail -n 5 $(TAP_CASES_OUT)/good.log; echo "tap reach case good failed"; exit 1; }
	@grep -h 'tap reach: 0 cells further than 30.0 um' $(TAP_CASES_OUT)/good.log
	@! $(call tap_case,bad) \
	  || { echo "tap reach case bad passed where it should fail"; exit 1; }
	@grep -qF 'tap reach: 4 cells without a tap within 30.0 um along one of their wells' $(TAP_CASES_OUT)/bad.log \
	  || { tail -n 5 $(TAP_CASES_OUT)/bad.log; echo "tap reach case bad failed, but not on its 4 far cells"; exit 1; }
	@echo "tap reach case bad fails as it should: $$(grep -m1 -o 'tap reach: 4 cells without.*wells' $(TAP_CASES_OUT)/bad.log)"
	@echo "tap reach: the good case passes and the bad case stops on its own far cells"
