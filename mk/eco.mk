# TILE ECO
# Release 1.5's routed tile gets the banks' hold in scan shift as an ECO on
# its final database. The Makefile's final stage takes 7_eco.odb in place of
# 7_route.odb when TILE_IMPLEMENTATION is eco.
ECO_BASE_DB := $(BASE_BUILD)/tile/8_final.odb
ECO_BASE_DEF := $(BASE_BUILD)/tile/8_final.def

build/tile/eco.hash: $(ECO_BASE_DB) $(wildcard constraints/tile*.sdc) flow/common.tcl flow/settings.tcl \
  flow/tile/eco.tcl $(wildcard tools/hooks/*.tcl) FORCE
	$(call hash_inputs)

build/tile/7_eco.odb build/tile/eco_list.txt &: build/tile/eco.hash
	$(call layout,flow/tile/eco.tcl,build/tile,$(abspath $(ECO_BASE_DB)),7_eco,$(abspath $(TILE_SDC)),,,,,$(FAST_LIBS) $(MACRO_LIBS))

build/tile/7_eco.odb build/tile/eco_list.txt: LAYOUT_THREADS = 4

# RELEASE 1.6'S TILE
# The first ECO's database is finished as release 1.6 was, in a folder of its
# own, where its DEF is checked against release 1.6's checksum
# (mk/tile_release.mk).
TILE16 := build/tile16

$(TILE16)/final.hash: build/tile/7_eco.odb $(wildcard constraints/tile*.sdc) flow/common.tcl flow/settings.tcl flow/final.tcl FORCE
	$(call hash_inputs)

$(addprefix $(TILE16)/8_final.,odb def v sdc spef) &: $(TILE16)/final.hash
	$(call layout,flow/final.tcl,$(TILE16),$(abspath build/tile/7_eco.odb),8_final,$(abspath $(TILE_SDC)),,)

$(addprefix $(TILE16)/8_final.,odb def v sdc spef): LAYOUT_THREADS = 4

# FILL PAIR
# Release 1.6's final tile gets the fill port's hold of a beat's odd word
# through the first cycle of reset as a second ECO, once its DEF has passed
# the release check.
build/tile/eco_pair.hash: $(TILE16)/8_final.odb $(wildcard constraints/tile*.sdc) flow/common.tcl flow/settings.tcl \
  flow/tile/eco_pair.tcl $(wildcard tools/hooks/*.tcl) FORCE | tile-release-views
	$(call hash_inputs)

build/tile/7_eco_pair.odb build/tile/eco_pair_list.txt &: build/tile/eco_pair.hash
	$(call layout,flow/tile/eco_pair.tcl,build/tile,$(abspath $(TILE16)/8_final.odb),7_eco_pair,$(abspath $(TILE_SDC)),,,,,$(FAST_LIBS) $(MACRO_LIBS))

build/tile/7_eco_pair.odb build/tile/eco_pair_list.txt: LAYOUT_THREADS = 4

.PHONY: eco-tile
eco-tile: build/tile/7_eco.odb

# COMPARE
# Release 1.6's tile against the base's, with the first ECO's list.
# Fillers are matched by place and master whatever their names, so a filler
# that was taken out and put back on the same sites counts as unchanged.
ECO_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
eco_compare = python3 scripts/eco_compare.py $(addprefix --lef ,$(ECO_LEFS))

.PHONY: eco-compare eco-compare-cases
eco-compare: $(TILE16)/8_final.def build/tile/eco_list.txt
	$(eco_compare) $(ECO_BASE_DEF) $(TILE16)/8_final.def build/tile/eco_list.txt | tee build/tile/eco_compare.txt; \
	  exit $${PIPESTATUS[0]}

# The fill pair's ECO against release 1.6's tile.
.PHONY: eco-pair-compare
eco-pair-compare: build/tile/8_final.def build/tile/eco_pair_list.txt
	$(eco_compare) $(TILE16)/8_final.def build/tile/8_final.def build/tile/eco_pair_list.txt | tee build/tile/eco_pair_compare.txt; \
	  exit $${PIPESTATUS[0]}

# Cut from release 1.5's tile and its ECO around bank 0. The good pair must
# pass, and each bad input must fail on its own fault. eco_missing_bad.def is
# left out of the folder on purpose, for an input that cannot be read.
ECO_CASES := tests/cases
define eco_bad_case
	@if $(eco_compare) $(ECO_CASES)/eco_base.def $(1) $(2) > build/eco-cases/$(notdir $(1))$(notdir $(2)).log 2>&1; then \
	  cat build/eco-cases/$(notdir $(1))$(notdir $(2)).log; echo "eco-compare-cases: $(1) with $(2) passed"; exit 1; fi
	@grep -q '$(3)' build/eco-cases/$(notdir $(1))$(notdir $(2)).log \
	  || { cat build/eco-cases/$(notdir $(1))$(notdir $(2)).log; echo "eco-compare-cases: $(1) did not fail on: $(3)"; exit 1; }
	@echo "eco-compare-cases: $(notdir $(1)) with $(notdir $(2)) fails as it should: $(3)"
endef

eco-compare-cases:
	@rm -rf build/eco-cases && mkdir -p build/eco-cases
	@$(eco_compare) $(ECO_CASES)/eco_base.def $(ECO_CASES)/eco_changed.def $(ECO_CASES)/eco_list.txt > build/eco-cases/good.log 2>&1 \
	  || { cat build/eco-cases/good.log; echo "eco-compare-cases: the good pair failed"; exit 1; }
	@tail -1 build/eco-cases/good.log
	$(call eco_bad_case,$(ECO_CASES)/eco_moved_bad.def,$(ECO_CASES)/eco_list.txt,instance _13140_ moved)
	$(call eco_bad_case,$(ECO_CASES)/eco_rewired_bad.def,$(ECO_CASES)/eco_list.txt,net clknet_bank_0 rewired)
	$(call eco_bad_case,$(ECO_CASES)/eco_changed.def,$(ECO_CASES)/eco_list_filler_bad.txt,filler FILLER_152_353 removed)
	$(call eco_bad_case,$(ECO_CASES)/eco_truncated_bad.def,$(ECO_CASES)/eco_list.txt,unreadable input)
	$(call eco_bad_case,$(ECO_CASES)/eco_missing_bad.def,$(ECO_CASES)/eco_list.txt,unreadable input)

# ENABLE AND WRITE SLACK
# Setup and hold slack into every bank's ce_in and we_in, before the ECO on
# the base's final netlist and after it on the changed one, at SS and FF.
# Both default to each layout's own extraction. The sign-off's parasitics
# (its parasitics folder, SS.spef and FF.spef) may be given instead.
ECO_SLACK_OUT := build/checks/eco_slack
ECO_SLACK_BASE_SPEF_slow ?= $(BASE_BUILD)/tile/8_final.spef
ECO_SLACK_BASE_SPEF_fast ?= $(BASE_BUILD)/tile/8_final.spef
ECO_SLACK_SPEF_slow ?= build/tile/8_final.spef
ECO_SLACK_SPEF_fast ?= build/tile/8_final.spef
ECO_SLACK_LIBS_slow = $(SLOW_LIBS) $(MACRO_LIBS)
ECO_SLACK_LIBS_fast = $(FAST_LIBS) $(MACRO_LIBS)

# $(call eco_slack_run,label,corner,netlist,spef)
eco_slack_run = SLACK_LABEL=$(1) SLACK_CORNER=$(2) SLACK_LIBS='$(ECO_SLACK_LIBS_$(2))' SLACK_NETLIST='$(3)' \
  SLACK_SPEF='$(4)' SLACK_SDC='$(abspath constraints/tile_func.sdc)' SLACK_OUT='$(abspath $(ECO_SLACK_OUT))' \
  $(call check_timing,scripts/bank_enable_slack.tcl,$(ECO_SLACK_OUT)/bank_enable_$(1)_$(2).log)

.PHONY: eco-slack
eco-slack: build/tile/8_final.v $(BASE_BUILD)/tile/8_final.v
	@rm -rf $(ECO_SLACK_OUT) && mkdir -p $(ECO_SLACK_OUT)
	@failed=0; \
	$(foreach corner,slow fast,\
	  $(call eco_slack_run,base,$(corner),$(BASE_BUILD)/tile/8_final.v,$(ECO_SLACK_BASE_SPEF_$(corner))) || failed=1; \
	  $(call eco_slack_run,eco,$(corner),build/tile/8_final.v,$(ECO_SLACK_SPEF_$(corner))) || failed=1;) \
	grep -h '^bank enable slack: ' $(ECO_SLACK_OUT)/*.log | tee $(ECO_SLACK_OUT)/slack.txt; \
	test $$failed -eq 0 || { tail -n 3 $(ECO_SLACK_OUT)/*.log; echo "eco-slack: a run failed"; exit 1; }

# PICTURE
# The changed tile as placed, with the ECO's cells highlighted and labelled.
runs/tile_eco.png: export PICTURE_MARK = eco_*
runs/tile_eco.png: build/tile/8_final.def flow/picture.tcl
	$(call picture,build/tile/8_final.def,build/tile/8_final_eco.png,$(PICTURE_LEFS))
	cp build/tile/8_final_eco.png $@
