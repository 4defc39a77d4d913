# SCAN ENABLE INSERTION
# The insertion delay of scan_en at each tile's pin of the final column, at SS
# and FF, one session a corner, in the scan_en mode with each tile as its
# timing view. The timer writes every path as it prints it, and the parser
# fails on a tile that scan_en does not reach and on any line that it cannot
# read. The parasitics are those of the scan_en timing run.
SCAN_EN_TREE_OUT := $(CHECKS_OUT)/scan_en_tree
SCAN_EN_TREE_SDC := constraints/column_scan_en.sdc

# $(call scan_en_tree_paths,corner,netlist,spef,tile view,sdc,paths file)
scan_en_tree_paths = SCAN_EN_TREE_CORNER=$(1) SCAN_EN_TREE_LIBS='$(SCAN_EN_LIBS_$(1))' SCAN_EN_TREE_NETLIST='$(strip $(2))' \
  SCAN_EN_TREE_SPEF='$(strip $(3))' SCAN_EN_TREE_TILE_LIB='$(strip $(4))' SCAN_EN_TREE_SDC='$(strip $(5))' \
  SCAN_EN_TREE_PATHS='$(abspath $(6))' \
  $(call check_timing,scripts/scan_en_insertion.tcl,$(basename $(6)).log) \
  || { tail -n 3 $(basename $(6)).log; echo "scan_en insertion: the $(1) corner's paths failed"; exit 1; }

# $(call scan_en_tree_table,slow paths,fast paths,report)
scan_en_tree_table = python3 scripts/scan_en_insertion.py --slow $(1) --fast $(2) --out $(3)

.PHONY: scan-en-tree scan-en-tree-cases
scan-en-tree:
	$(call need,$(SCAN_EN_COLUMN_NETLIST),final-column)
	$(call need,$(SCAN_EN_COLUMN_SPEF_slow),signoff-run-column)
	$(call need,$(SCAN_EN_COLUMN_SPEF_fast),signoff-run-column)
	$(call need,$(SCAN_EN_TILE_VIEW)_slow.lib,views-tile)
	$(call need,$(SCAN_EN_TILE_VIEW)_fast.lib,views-tile)
	@mkdir -p $(SCAN_EN_TREE_OUT) && rm -f $(SCAN_EN_TREE_OUT)/paths_* $(SCAN_EN_TREE_OUT)/insertion.rpt
	@$(foreach corner,$(SCAN_EN_CORNERS),$(call scan_en_tree_paths,$(corner),$(SCAN_EN_COLUMN_NETLIST),\
	  $(SCAN_EN_COLUMN_SPEF_$(corner)),$(SCAN_EN_TILE_VIEW)_$(corner).lib,$(SCAN_EN_TREE_SDC),$(SCAN_EN_TREE_OUT)/paths_$(corner).rpt);)
	@$(call scan_en_tree_table,$(SCAN_EN_TREE_OUT)/paths_slow.rpt,$(SCAN_EN_TREE_OUT)/paths_fast.rpt,$(SCAN_EN_TREE_OUT)/insertion.rpt)
	@cat $(SCAN_EN_TREE_OUT)/insertion.rpt

# The good case holds the paths of every tile at both corners. The bad cases
# must fail on their own message: u_tile5 left with no path at FF, and a
# line of the SS paths that is not the timer's.
SCAN_EN_TREE_CASES_OUT = $(SCAN_EN_TREE_OUT)/cases

# $(call scan_en_tree_case_fails,name,slow paths,fast paths,message)
define scan_en_tree_case_fails
	@! $(call scan_en_tree_table,$(2),$(3),$(SCAN_EN_TREE_CASES_OUT)/$(1).rpt) > $(SCAN_EN_TREE_CASES_OUT)/$(1).log \
	  || { cat $(SCAN_EN_TREE_CASES_OUT)/$(1).log; echo "scan_en insertion case $(1) passed where it should fail"; exit 1; }
	@grep -qF -e '$(strip $(4))' $(SCAN_EN_TREE_CASES_OUT)/$(1).log \
	  || { cat $(SCAN_EN_TREE_CASES_OUT)/$(1).log; echo "scan_en insertion case $(1) failed, but not on the line"; exit 1; }
	@echo "scan_en insertion case $(1) fails as it should: $$(cat $(SCAN_EN_TREE_CASES_OUT)/$(1).log)"
endef

scan-en-tree-cases:
	@rm -rf $(SCAN_EN_TREE_CASES_OUT) && mkdir -p $(SCAN_EN_TREE_CASES_OUT)
	@$(call scan_en_tree_table,tests/cases/scan_en_tree_slow.rpt,tests/cases/scan_en_tree_fast.rpt,$(SCAN_EN_TREE_CASES_OUT)/good.rpt) \
	  > $(SCAN_EN_TREE_CASES_OUT)/good.log || { cat $(SCAN_EN_TREE_CASES_OUT)/good.log; echo "scan_en insertion good case failed"; exit 1; }
	$(call scan_en_tree_case_fails,unreached,tests/cases/scan_en_tree_slow.rpt,tests/cases/scan_en_tree_unreached_bad.rpt,\
	  u_tile5/scan_en is not reached)
	$(call scan_en_tree_case_fails,garbled,tests/cases/scan_en_tree_garbled_bad.rpt,tests/cases/scan_en_tree_fast.rpt,\
	  unparsed line)
	@echo "scan_en insertion: the good case passes and both bad cases fail on their own message"

# PICTURE
# The final column with the cells and wires of the scan_en tree highlighted,
# and no other wires drawn.
runs/column_scan_en.png: export PICTURE_MARK = scan_en_*
runs/column_scan_en.png: export PICTURE_MARK_NETS = scan_en*
runs/column_scan_en.png: export PICTURE_MARK_LABEL =
runs/column_scan_en.png: build/column/8_final.def build/tile/tile.lef flow/picture.tcl
	$(call picture,build/column/8_final.def,build/column/8_final_scan_en.png,$(PICTURE_LEFS) build/tile/tile.lef,1)
	cp build/column/8_final_scan_en.png $@
