SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := ci-flow

include tools/tools.mk
-include $(wildcard mk/*.mk)

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_VTS := LVT SLVT
corner_libs = $(foreach vt,$(SLOW_VTS),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib
# LVT is the default threshold and SLVT is taken where timing needs it. The
# RVT sequential view is read for the clock gate that the RTL instantiates.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* \
  DFF*_ASAP7_75t_R ASYNC*_ASAP7_75t_R
# The tile's registers that share an enable over 16 bits or more are clock
# gated by synthesis, which saves their hold multiplexers.
SYNTH_CLOCK_GATE_tile := ICGx1_ASAP7_75t_R
SYNTH_GATE_BITS_tile := 16
# The store port's data, the banks' write data and the fill response are
# gated too, which saves 20 um2 of hold multiplexers. The later clock behind
# those gates cost 28 hold buffers at the store port's registers in run 023
# (2.5 um2).
SYNTH_GATE_EXCEPT_tile :=
# The tile is synthesized at the highest effort, 14 um2 smaller than at
# medium effort by synthesis's own figures, with the clock still met.
build/tile/synth.hash build/tile/synth.v: SYNTH_EFFORT = 4

# SOURCES
PACKAGE := rtl/wwmc_pkg.sv
RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
TILE_SDC ?= constraints/tile_func.sdc
COLUMN_SDC ?= constraints/column_func.sdc
TILE_CONSTRAINTS = $(TILE_SDC) $(wildcard constraints/tile*.sdc)
COLUMN_CONSTRAINTS = $(COLUMN_SDC) $(wildcard constraints/column*.sdc)
SDC_HELPER_DIR := /opt/signoff
FLOW_COMMON := flow/common.tcl flow/settings.tcl

# Each stage depends on a hash of its inputs' contents and of the tools'
# versions, which is rewritten only when that changes, so a fresh checkout
# with new file dates redoes nothing that is already built.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1) $(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# TILE
build/tile/synth.hash: $(RTL) $(TILE_CONSTRAINTS) tools/synth.tcl FORCE
	$(call hash_inputs,$(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATE_tile) $(SYNTH_GATE_BITS_tile) $(SYNTH_GATE_EXCEPT_tile))

build/tile/synth.v: build/tile/synth.hash
	$(call synthesize,tile,$(abspath $(RTL)),$(abspath $(TILE_SDC)),,build/tile)

build/tile/floorplan.hash: build/tile/synth.v $(TILE_CONSTRAINTS) $(FLOW_COMMON) flow/tile/floorplan.tcl FORCE
	$(call hash_inputs)

build/tile/1_floorplan.odb: build/tile/floorplan.hash
	$(call layout,flow/tile/floorplan.tcl,build/tile,$(abspath build/tile/synth.v),1_floorplan,$(abspath $(TILE_SDC)),,)

build/tile/pdn.hash: build/tile/1_floorplan.odb $(FLOW_COMMON) flow/tile/pdn.tcl FORCE
	$(call hash_inputs)

build/tile/2_pdn.odb: build/tile/pdn.hash
	$(call layout,flow/tile/pdn.tcl,build/tile,$(abspath build/tile/1_floorplan.odb),2_pdn,$(abspath $(TILE_SDC)),,)

build/tile/scan.hash: build/tile/2_pdn.odb $(FLOW_COMMON) flow/scan_swap.tcl FORCE
	$(call hash_inputs)

build/tile/3_scan.odb: build/tile/scan.hash
	$(call layout,flow/scan_swap.tcl,build/tile,$(abspath build/tile/2_pdn.odb),3_scan,$(abspath $(TILE_SDC)),,)

build/tile/place.hash: build/tile/3_scan.odb $(TILE_CONSTRAINTS) $(FLOW_COMMON) flow/place.tcl flow/tap_reach.tcl flow/scan_stitch.tcl FORCE
	$(call hash_inputs)

build/tile/4_place.odb: build/tile/place.hash
	$(call layout,flow/place.tcl,build/tile,$(abspath build/tile/3_scan.odb),4_place,$(abspath $(TILE_SDC)),,)

build/tile/abstract.hash: build/tile/8_final.odb $(TILE_CONSTRAINTS) $(FLOW_COMMON) flow/tile/abstract.tcl flow/tile/band_cover.tcl $(wildcard tools/hooks/*.tcl) FORCE
	$(call hash_inputs)

# Each corner's view is written from the routed tile in a session of its own,
# because a session with several corners loaded writes the slow
# clock-to-output into every view.
build/tile/tile.lef build/tile/tile_slow.lib build/tile/tile_slow_reference.txt &: build/tile/abstract.hash
	$(call layout,flow/tile/abstract.tcl,build/tile,$(abspath build/tile/8_final.odb),9_abstract_slow,$(abspath $(TILE_SDC)),,,$(SLOW_LIBS) $(MACRO_LIBS),slow)

build/tile/tile_typical.lib build/tile/tile_typical_reference.txt &: build/tile/abstract.hash
	$(call layout,flow/tile/abstract.tcl,build/tile,$(abspath build/tile/8_final.odb),9_abstract_typical,$(abspath $(TILE_SDC)),,,$(TYPICAL_LIBS) $(MACRO_LIBS),typical)

build/tile/tile_fast.lib build/tile/tile_fast_reference.txt &: build/tile/abstract.hash
	$(call layout,flow/tile/abstract.tcl,build/tile,$(abspath build/tile/8_final.odb),9_abstract_fast,$(abspath $(TILE_SDC)),,,$(FAST_LIBS) $(MACRO_LIBS),fast)

TILE_VIEWS := build/tile/tile.lef build/tile/tile_slow.lib build/tile/tile_typical.lib build/tile/tile_fast.lib

# The scan_en mode's views give scan_en its setup and hold arcs, which the
# functional views leave out because func holds it at 0. The column's flow
# never reads them, so they stay out of its hashes. The mode is private to
# these targets, so that a layout stage that they wait for never sees it.
TILE_SCAN_EN_VIEWS := build/tile/tile_scan_en_slow.lib build/tile/tile_scan_en_typical.lib build/tile/tile_scan_en_fast.lib

$(TILE_SCAN_EN_VIEWS): private export VIEW_MODE = scan_en
$(TILE_SCAN_EN_VIEWS): build/tile/tile_scan_en_%.lib: build/tile/abstract.hash
	$(call layout,flow/tile/abstract.tcl,build/tile,$(abspath build/tile/8_final.odb),9_abstract_scan_en_$*,$(abspath constraints/tile_scan_en.sdc),,,$(LIBS_$*) $(MACRO_LIBS),$*)

build/tile/cts.hash: build/tile/4_place.odb $(TILE_CONSTRAINTS) $(FLOW_COMMON) flow/cts.tcl flow/hold_cells.tcl flow/scan_stitch.tcl $(wildcard tools/hooks/*.tcl) FORCE
	$(call hash_inputs)

# The tree's stage repairs hold at the fast corner as well.
build/tile/5_cts.odb: build/tile/cts.hash
	$(call layout,flow/cts.tcl,build/tile,$(abspath build/tile/4_place.odb),5_cts,$(abspath $(TILE_SDC)),,,,,$(FAST_LIBS) $(MACRO_LIBS))

build/tile/groute.hash: build/tile/5_cts.odb $(TILE_CONSTRAINTS) $(FLOW_COMMON) flow/groute.tcl FORCE
	$(call hash_inputs)

build/tile/6_groute.odb: build/tile/groute.hash
	$(call layout,flow/groute.tcl,build/tile,$(abspath build/tile/5_cts.odb),6_groute,$(abspath $(TILE_SDC)),,)

build/tile/route.hash: build/tile/5_cts.odb $(TILE_CONSTRAINTS) $(FLOW_COMMON) flow/route.tcl $(wildcard tools/hooks/*.tcl) FORCE
	$(call hash_inputs)

build/tile/7_route.odb: build/tile/route.hash
	$(call layout,flow/route.tcl,build/tile,$(abspath build/tile/5_cts.odb),7_route,$(abspath $(TILE_SDC)),,,,,$(FAST_LIBS) $(MACRO_LIBS))

# The tile is release 1.5's routed tile with two ECOs (mk/base.mk, mk/eco.mk):
# the banks' hold in scan shift of flow/tile/eco.tcl, which made release 1.6,
# and the fill pair of flow/tile/eco_pair.tcl on release 1.6's final tile.
# TILE_IMPLEMENTATION=flow finishes the tile from this tree's own route
# instead, as CI does and as the tile's next implementation will.
TILE_IMPLEMENTATION ?= eco
TILE_ROUTED := build/tile/$(if $(filter flow,$(TILE_IMPLEMENTATION)),7_route,7_eco_pair).odb

build/tile/final.hash: $(TILE_ROUTED) $(TILE_CONSTRAINTS) $(FLOW_COMMON) flow/final.tcl FORCE
	$(call hash_inputs)

TILE_FINAL := $(addprefix build/tile/8_final.,odb def v sdc spef)

$(TILE_FINAL) &: build/tile/final.hash
	$(call layout,flow/final.tcl,build/tile,$(abspath $(TILE_ROUTED)),8_final,$(abspath $(TILE_SDC)),,)

# The tile's stages run on four threads. They repeat exactly at that count,
# and run 023's tile came out the same on eight.
TILE_STAGES := $(addprefix build/tile/,1_floorplan.odb 2_pdn.odb 3_scan.odb 4_place.odb 5_cts.odb 6_groute.odb 7_route.odb) \
  $(TILE_FINAL) $(TILE_VIEWS)
$(TILE_STAGES): LAYOUT_THREADS = 4

build/tile/8_final.gds: build/tile/8_final.def flow/stream.py
	$(call stream,tile,$<,$@)

# Slew, insertion delay and skew of the tile's clock trees at each corner,
# each in a session of its own. The slew limit holds at the typical corner.
CORNERS := slow typical fast
LIBS_slow = $(SLOW_LIBS)
LIBS_typical = $(TYPICAL_LIBS)
LIBS_fast = $(FAST_LIBS)

build/tile/5_cts_clock_%.rpt: build/tile/5_cts.odb $(FLOW_COMMON) flow/clock_report.tcl
	$(call layout,flow/clock_report.tcl,build/tile,$(abspath build/tile/5_cts.odb),5_cts_clock_$*,$(abspath $(TILE_SDC)),,,$(LIBS_$*) $(MACRO_LIBS),$*)


.PHONY: synth-tile place-tile views-tile cts-tile groute-tile route-tile final-tile
synth-tile: build/tile/synth.v
place-tile: build/tile/4_place.odb
views-tile: $(TILE_VIEWS) $(TILE_SCAN_EN_VIEWS)
cts-tile: build/tile/5_cts.odb $(foreach corner,$(CORNERS),build/tile/5_cts_clock_$(corner).rpt)
groute-tile: build/tile/6_groute.odb
route-tile: build/tile/7_route.odb
final-tile: $(TILE_FINAL) build/tile/8_final.gds $(TILE_VIEWS)

# LOAD FIFO DEPTH
# Trial syntheses of the tile at each depth that the requirements accept,
# on copies of the package, so rtl/ stays as it is.
FIFO_DEPTHS := 6 8 10 12

build/flow/depth%/wwmc_pkg.sv: $(PACKAGE)
	@mkdir -p $(@D)
	sed -E 's/(LOAD_FIFO_DEPTH = )[0-9]+;/\1$*;/' $< > $@
	grep -q 'LOAD_FIFO_DEPTH = $*;' $@

build/flow/depth%/synth.v: build/flow/depth%/wwmc_pkg.sv $(RTL) $(TILE_CONSTRAINTS) tools/synth.tcl
	$(call synthesize,tile,$(abspath $< $(filter-out $(PACKAGE),$(RTL))),$(abspath $(TILE_SDC)),,$(@D))

build/flow/fifo_depth.txt: $(foreach depth,$(FIFO_DEPTHS),build/flow/depth$(depth)/synth.v)
	for depth in $(FIFO_DEPTHS); do \
	  $(call synthesis_size,build/flow/depth$$depth/synth.log,$$depth); \
	done > $@
	@echo "depth cells registers area_um2"; cat $@

.PHONY: sweep-fifo-depth
sweep-fifo-depth: build/flow/fifo_depth.txt

.SECONDARY: $(foreach depth,$(FIFO_DEPTHS),build/flow/depth$(depth)/wwmc_pkg.sv)

# COLUMN
# The column is built around the routed tile's abstract and timing view.
COLUMN_BOXES := tile
# The column's own flow times the tile with its slow view; the sign-off reads
# all three.
COLUMN_VIEWS := build/tile/tile.lef build/tile/tile_slow.lib
COLUMN_COMMON := $(FLOW_COMMON) flow/column/settings.tcl

build/column/synth.hash: $(RTL) $(COLUMN_CONSTRAINTS) tools/synth.tcl build/tile/tile_slow.lib FORCE
	$(call hash_inputs,$(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))

build/column/synth.v: build/column/synth.hash
	$(call synthesize,column,$(abspath $(RTL)),$(abspath $(COLUMN_SDC)),$(COLUMN_BOXES),build/column,$(abspath build/tile/tile_slow.lib))

build/column/floorplan.hash: build/column/synth.v $(COLUMN_VIEWS) $(COLUMN_CONSTRAINTS) $(COLUMN_COMMON) flow/column/floorplan.tcl FORCE
	$(call hash_inputs)

build/column/1_floorplan.odb: build/column/floorplan.hash
	$(call layout,flow/column/floorplan.tcl,build/column,$(abspath build/column/synth.v),1_floorplan,$(abspath $(COLUMN_SDC)),$(abspath build/tile/tile.lef),$(abspath build/tile/tile_slow.lib))

build/column/pdn.hash: build/column/1_floorplan.odb $(COLUMN_COMMON) flow/column/pdn.tcl FORCE
	$(call hash_inputs)

build/column/2_pdn.odb: build/column/pdn.hash
	$(call layout,flow/column/pdn.tcl,build/column,$(abspath build/column/1_floorplan.odb),2_pdn,$(abspath $(COLUMN_SDC)),$(abspath build/tile/tile.lef),$(abspath build/tile/tile_slow.lib))

build/column/scan.hash: build/column/2_pdn.odb $(COLUMN_COMMON) flow/scan_swap.tcl FORCE
	$(call hash_inputs)

build/column/3_scan.odb: build/column/scan.hash
	$(call layout,flow/scan_swap.tcl,build/column,$(abspath build/column/2_pdn.odb),3_scan,$(abspath $(COLUMN_SDC)),$(abspath build/tile/tile.lef),$(abspath build/tile/tile_slow.lib))

build/column/place.hash: build/column/3_scan.odb $(COLUMN_CONSTRAINTS) $(COLUMN_COMMON) flow/place.tcl flow/tap_reach.tcl flow/scan_stitch.tcl flow/column/scan_en_tree.tcl FORCE
	$(call hash_inputs)

build/column/4_place.odb: build/column/place.hash
	$(call layout,flow/place.tcl,build/column,$(abspath build/column/3_scan.odb),4_place,$(abspath $(COLUMN_SDC)),$(abspath build/tile/tile.lef),$(abspath build/tile/tile_slow.lib))


COLUMN_FINAL := $(addprefix build/column/8_final.,odb def v sdc spef)

# The column's stages run on eight threads, and repeat exactly at that count.
COLUMN_STAGES := $(addprefix build/column/,1_floorplan.odb 2_pdn.odb 3_scan.odb 4_place.odb 5_cts.odb 6_groute.odb 7_route.odb 7_eco.odb) $(COLUMN_FINAL)
$(COLUMN_STAGES): LAYOUT_THREADS = 8

# The tree balances the trunk against each tile's insertion delay from its
# views, each tile is then clocked against the column's registers by the
# latency of its reference register, and hold is repaired at FF with the
# tile's fast view.
build/column/cts.hash: build/column/4_place.odb $(TILE_VIEWS) build/tile/tile_slow_reference.txt $(COLUMN_CONSTRAINTS) $(COLUMN_COMMON) flow/column/cts.tcl flow/hold_cells.tcl flow/scan_stitch.tcl $(wildcard tools/hooks/*.tcl) FORCE
	$(call hash_inputs)

build/column/5_cts.odb: build/column/cts.hash
	$(call layout,flow/column/cts.tcl,build/column,$(abspath build/column/4_place.odb),5_cts,$(abspath $(COLUMN_SDC)),$(abspath build/tile/tile.lef),$(abspath build/tile/tile_slow.lib),,,$(FAST_LIBS) $(MACRO_LIBS) $(abspath build/tile/tile_fast.lib))

build/column/groute.hash: build/column/5_cts.odb $(COLUMN_CONSTRAINTS) $(COLUMN_COMMON) flow/groute.tcl FORCE
	$(call hash_inputs)

build/column/6_groute.odb: build/column/groute.hash
	$(call layout,flow/groute.tcl,build/column,$(abspath build/column/5_cts.odb),6_groute,$(abspath $(COLUMN_SDC)),$(abspath build/tile/tile.lef),$(abspath build/tile/tile_slow.lib))

build/column/route.hash: build/column/5_cts.odb $(TILE_VIEWS) $(COLUMN_CONSTRAINTS) $(COLUMN_COMMON) flow/column/route.tcl flow/hold_cells.tcl $(wildcard tools/hooks/*.tcl) FORCE
	$(call hash_inputs)

build/column/7_route.odb: build/column/route.hash
	$(call layout,flow/column/route.tcl,build/column,$(abspath build/column/5_cts.odb),7_route,$(abspath $(COLUMN_SDC)),$(abspath build/tile/tile.lef),$(abspath build/tile/tile_slow.lib),,,$(FAST_LIBS) $(MACRO_LIBS) $(abspath build/tile/tile_fast.lib))

# Pins over a slew or capacitance limit on the extracted wires are repaired
# on the routed database.
build/column/eco.hash: build/column/7_route.odb $(TILE_VIEWS) $(COLUMN_CONSTRAINTS) $(COLUMN_COMMON) flow/column/eco.tcl $(wildcard tools/hooks/*.tcl) FORCE
	$(call hash_inputs)

build/column/7_eco.odb: build/column/eco.hash
	$(call layout,flow/column/eco.tcl,build/column,$(abspath build/column/7_route.odb),7_eco,$(abspath $(COLUMN_SDC)),$(abspath build/tile/tile.lef),$(abspath build/tile/tile_slow.lib))

build/column/final.hash: build/column/7_eco.odb $(COLUMN_CONSTRAINTS) $(COLUMN_COMMON) flow/final.tcl FORCE
	$(call hash_inputs)

# The column is built from this tree's flow on release 1.6's tile.
# COLUMN_IMPLEMENTATION=base takes release 1.5's column layout instead, as
# release 1.6 did.
COLUMN_IMPLEMENTATION ?= flow

ifeq ($(COLUMN_IMPLEMENTATION),flow)
$(COLUMN_FINAL) &: build/column/final.hash
	$(call layout,flow/final.tcl,build/column,$(abspath build/column/7_eco.odb),8_final,$(abspath $(COLUMN_SDC)),$(abspath build/tile/tile.lef),$(abspath build/tile/tile_slow.lib))
else
$(COLUMN_FINAL) &: $(filter $(BASE_BUILD)/column/8_final.%,$(BASE_COLUMN))
	@mkdir -p build/column
	cp $^ build/column/
endif

# The tile's own GDS is merged in place of its abstract.
build/column/8_final.gds: build/column/8_final.def build/tile/8_final.gds build/tile/tile.lef flow/stream.py
	$(call stream,column,$<,$@,$(abspath build/tile/tile.lef),$(abspath build/tile/8_final.gds))

.PHONY: synth-column place-column cts-column groute-column route-column eco-column final-column
synth-column: build/column/synth.v
place-column: build/column/4_place.odb $(TILE_VIEWS)
cts-column: build/column/5_cts.odb
groute-column: build/column/6_groute.odb
route-column: build/column/7_route.odb
eco-column: build/column/7_eco.odb
final-column: $(COLUMN_FINAL) build/column/8_final.gds

# GDS
# The kit's cells are merged from its GDS as instances. The SRAM has no
# drawing in the kit, so its cell stays empty and sign-off takes it as a
# black box.
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT ?= klayout

# $(call stream,top,def,gds,extra lefs,block gds)
define stream
	@echo "stream $(3)"
	@PLATFORM_DIR='$(PLATFORM_DIR)' TOP='$(1)' DEF='$(abspath $(2))' GDS='$(abspath $(3))' \
	LEFS='$(LAYOUT_LEFS) $(4)' CELL_GDS='$(CELL_GDS)' BLOCK_GDS='$(5)' EMPTY_CELLS='fakeram_.*' \
	  $(KLAYOUT) -zz -r flow/stream.py > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
	@test -s $(3) || { echo "stream: $(3) was not written"; exit 1; }
	@tail -1 $(3).log
endef

# PICTURES
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

runs/tile_place.png: build/tile/4_place.odb flow/picture.tcl
	$(call picture,build/tile/4_place.def,build/tile/4_place.png,$(PICTURE_LEFS))
	cp build/tile/4_place.png $@

runs/tile_route.png: build/tile/8_final.def flow/picture.tcl
	$(call picture,build/tile/8_final.def,build/tile/8_final.png,$(PICTURE_LEFS),1)
	cp build/tile/8_final.png $@

# The placed column still holds the soft, partial blockage over the response
# channel, which the picture's DEF reader refuses, so its copy goes without
# blockages.
runs/column_place.png: build/column/4_place.odb build/tile/tile.lef flow/picture.tcl
	sed '/^BLOCKAGES/,/^END BLOCKAGES/d' build/column/4_place.def > build/column/4_place_picture.def
	$(call picture,build/column/4_place_picture.def,build/column/4_place.png,$(PICTURE_LEFS) build/tile/tile.lef)
	cp build/column/4_place.png $@

# The column's registers at placement, coloured by unit.
runs/column_units.png: export PICTURE_UNITS = u_control.* u_crossbar.* u_net_port.*
runs/column_units.png: build/column/4_place.odb build/tile/tile.lef flow/picture.tcl
	sed '/^BLOCKAGES/,/^END BLOCKAGES/d' build/column/4_place.def > build/column/4_place_picture.def
	$(call picture,build/column/4_place_picture.def,build/column/4_place_units.png,$(PICTURE_LEFS) build/tile/tile.lef)
	cp build/column/4_place_units.png $@

runs/column_route.png: build/column/8_final.def build/tile/tile.lef flow/picture.tcl
	$(call picture,build/column/8_final.def,build/column/8_final.png,$(PICTURE_LEFS) build/tile/tile.lef,1)
	cp build/column/8_final.png $@

.PHONY: pictures
pictures: runs/tile_place.png runs/tile_route.png runs/column_place.png runs/column_route.png runs/column_units.png

# CI
# The tile is the main partition: CI takes it through global placement.
.PHONY: ci-flow
ci-flow: place-tile
