# POWER AT THE TREE
# An estimate of the tile's power outside its banks from its tree-stage
# database, with placement parasitics, on the sign-off's workload. The
# sign-off's power check simulates the workload on that database's netlist
# and then stops, because the database is not routed, so only its activity
# is read.
POWER_TREE_OUT := $(CHECKS_OUT)/power_tree
POWER_TREE_DEF ?= build/tile/5_cts.def

.PHONY: power-tree-tile
power-tree-tile:
	@test -f $(POWER_TREE_DEF) || { echo "power tree: $(POWER_TREE_DEF) is missing, run make cts-tile first"; exit 1; }
	@rm -rf $(POWER_TREE_OUT) && mkdir -p $(POWER_TREE_OUT)
	sed -e 's#^def = .*#def = "$(POWER_TREE_DEF)"#' signoff/tile.toml > $(POWER_TREE_OUT)/tile_tree.toml
	-signoff run $(POWER_TREE_OUT)/tile_tree.toml --only power --out $(POWER_TREE_OUT)/workload > $(POWER_TREE_OUT)/workload.log 2>&1
	@test -s $(POWER_TREE_OUT)/workload/activity/activity.tcl \
	  || { tail -5 $(POWER_TREE_OUT)/workload.log; echo "power tree: the workload gave no activity"; exit 1; }
	PLATFORM_DIR='$(PLATFORM_DIR)' POWER_DEF='$(abspath $(POWER_TREE_DEF))' POWER_SDC='$(abspath $(TILE_SDC))' \
	  POWER_ACTIVITY='$(abspath $(POWER_TREE_OUT)/workload/activity/activity.tcl)' POWER_LIBS='$(TYPICAL_LIBS) $(MACRO_LIBS)' \
	  POWER_REPORT='$(abspath $(POWER_TREE_OUT)/tile_tree_power.rpt)' \
	  $(OPENROAD) -no_init -no_splash -exit scripts/power_tree.tcl > $(POWER_TREE_OUT)/power.log 2>&1 \
	  || { grep -h 'power tree\|Error' $(POWER_TREE_OUT)/power.log | tail -5; exit 1; }
	@cat $(POWER_TREE_OUT)/tile_tree_power.rpt

# CASES
# The small clock design of the clock-tree cases, with an activity file whose
# names all match its pins, passes. A name that matches no pin must stop the
# estimate, since the sign-off's activity and the stage would then disagree.
POWER_TREE_CASES_OUT = $(POWER_TREE_OUT)/cases

# $(call power_tree_case,name,activity)
power_tree_case = PLATFORM_DIR='$(PLATFORM_DIR)' POWER_DEF='$(abspath tests/cases/clock_case.def)' \
  POWER_SDC='$(abspath tests/cases/clock_case.sdc)' POWER_ACTIVITY='$(abspath $(2))' \
  POWER_LIBS='$(TYPICAL_LIBS) $(abspath tests/cases/clock_block.lib)' POWER_LEFS='$(abspath tests/cases/clock_block.lef)' \
  POWER_REPORT='$(abspath $(POWER_TREE_CASES_OUT)/$(1).rpt)' \
  $(OPENROAD) -no_init -no_splash -exit scripts/power_tree.tcl > $(POWER_TREE_CASES_OUT)/$(1).log 2>&1

.PHONY: power-tree-cases
power-tree-cases:
	@rm -rf $(POWER_TREE_CASES_OUT) && mkdir -p $(POWER_TREE_CASES_OUT)
	@$(call power_tree_case,good,tests/cases/power_tree_good.tcl) \
	  || { tail -5 $(POWER_TREE_CASES_OUT)/good.log; echo "power tree case good failed"; exit 1; }
	@grep -h 'pins annotated: 5' $(POWER_TREE_CASES_OUT)/good.rpt
	@! $(call power_tree_case,unmatched,tests/cases/power_tree_unmatched_bad.tcl) \
	  || { echo "power tree case unmatched passed where it should fail"; exit 1; }
	@grep -h 'names match no pin' $(POWER_TREE_CASES_OUT)/unmatched.log
	@echo "power tree: the good case passes and the unmatched case fails as it should"
