# TILE OF RELEASE 1.6
# The tile is built on release 1.6's, which is release 1.5's base with the
# first ECO, finished in build/tile16. Its final DEF must match
# flow/tile_release.sha256, which holds the checksum of build/tile/8_final.def
# from the release run of commit 3846524. TILE_RELEASE_DEF and TILE_RELEASE_SUM
# point the check at other files, as its cases do.
TILE_RELEASE_DEF ?= build/tile16/8_final.def
TILE_RELEASE_SUM ?= flow/tile_release.sha256

# $(call tile_release_check,def,checksum file)
define tile_release_check
	@test -f '$(1)' || { echo "tile release: FAIL, $(1) is missing"; exit 1; }
	@expected=$$(sed -nE 's/^([0-9a-f]{64})  tile\/8_final\.def$$/\1/p' '$(2)'); \
	  [ -n "$$expected" ] && [ "$$(wc -l < '$(2)')" -eq 1 ] \
	  || { echo "tile release: FAIL, $(2) does not hold exactly one checksum of tile/8_final.def"; exit 1; }; \
	  actual=$$(sha256sum < '$(1)' | cut -d ' ' -f 1); \
	  [ "$$actual" = "$$expected" ] \
	  || { echo "tile release: FAIL, $(1) differs from release 1.6's tile in $(2) (sha256 $$actual, $$expected expected)"; exit 1; }; \
	  echo "tile release: PASS, $(1) matches release 1.6's tile in $(2) (sha256 $$actual)"
endef

# Only the build's own DEF is built before the check.
.PHONY: tile-release tile-release-views tile-release-cases
tile-release: $(filter build/tile16/8_final.def,$(TILE_RELEASE_DEF))
	$(call tile_release_check,$(TILE_RELEASE_DEF),$(TILE_RELEASE_SUM))

# With the ECO build, the second ECO and every view of the tile wait for the
# check. TILE_IMPLEMENTATION is read when the recipe runs, because the
# Makefile sets its default after this file.
build/tile/abstract.hash: | tile-release-views

tile-release-views: $(if $(filter flow,$(TILE_IMPLEMENTATION)),,build/tile16/8_final.def)
	$(if $(filter eco,$(TILE_IMPLEMENTATION)),$(call tile_release_check,build/tile16/8_final.def,flow/tile_release.sha256))

# CASES
# A cut of release 1.6's tile around bank 0 with its own checksum must pass.
# The same DEF with one byte changed, a DEF that does not exist and a
# checksum file without a checksum must each fail on its own message.
TILE_RELEASE_CASES_OUT := build/checks/tile_release_cases
TILE_RELEASE_CASE_DEF := tests/cases/eco_changed.def
TILE_RELEASE_CASE_SUM := tests/cases/tile_release_case.sha256

# $(call tile_release_case,name,def,checksum file,message)
define tile_release_case
	@if $(MAKE) --no-print-directory tile-release TILE_RELEASE_DEF='$(2)' TILE_RELEASE_SUM='$(3)' \
	  > $(TILE_RELEASE_CASES_OUT)/$(1).log 2>&1; then \
	  cat $(TILE_RELEASE_CASES_OUT)/$(1).log; echo "tile-release-cases: $(1) passed where it should fail"; exit 1; fi
	@grep -q '^tile release: FAIL, .*$(4)' $(TILE_RELEASE_CASES_OUT)/$(1).log \
	  || { cat $(TILE_RELEASE_CASES_OUT)/$(1).log; echo "tile-release-cases: $(1) did not fail on: $(4)"; exit 1; }
	@echo "tile-release-cases: $(1) fails as it should: $$(grep -m1 '^tile release: FAIL' $(TILE_RELEASE_CASES_OUT)/$(1).log)"
endef

tile-release-cases:
	@rm -rf $(TILE_RELEASE_CASES_OUT) && mkdir -p $(TILE_RELEASE_CASES_OUT)
	@$(MAKE) --no-print-directory tile-release TILE_RELEASE_DEF=$(TILE_RELEASE_CASE_DEF) TILE_RELEASE_SUM=$(TILE_RELEASE_CASE_SUM) \
	  > $(TILE_RELEASE_CASES_OUT)/good.log 2>&1 \
	  || { cat $(TILE_RELEASE_CASES_OUT)/good.log; echo "tile-release-cases: the good case failed"; exit 1; }
	@echo "tile-release-cases: good passes as it should: $$(grep '^tile release: PASS' $(TILE_RELEASE_CASES_OUT)/good.log)"
	sed '0,/^UNITS DISTANCE MICRONS 1000 ;$$/s//UNITS DISTANCE MICRONS 2000 ;/' $(TILE_RELEASE_CASE_DEF) > $(TILE_RELEASE_CASES_OUT)/changed.def
	test "$$(cmp -l $(TILE_RELEASE_CASE_DEF) $(TILE_RELEASE_CASES_OUT)/changed.def | wc -l)" -eq 1
	$(call tile_release_case,changed,$(TILE_RELEASE_CASES_OUT)/changed.def,$(TILE_RELEASE_CASE_SUM),differs from release 1.6)
	$(call tile_release_case,missing,$(TILE_RELEASE_CASES_OUT)/none.def,$(TILE_RELEASE_CASE_SUM),is missing)
	$(call tile_release_case,no_checksum,$(TILE_RELEASE_CASE_DEF),tests/cases/eco_list.txt,does not hold exactly one checksum)
