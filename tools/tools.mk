# VERSIONS
# Read once a make run, and only by a rule that hashes its inputs.
TOOL_VERSIONS = $(eval TOOL_VERSIONS := $(shell $(GATESYN) --version; $(LAYPNR) --version))$(TOOL_VERSIONS)

# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_EFFORT ?= 2
SYNTH_THREADS ?= 4

# $(call synthesize,top,sources,sdc,black boxes,output folder)
define synthesize
	@mkdir -p $(5)
	@echo "synthesis of $(1) in $(5)"
	@SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_BLACKBOXES='$(4)' \
	SYNTH_OUT='$(abspath $(5))' SYNTH_REPORTS='$(abspath $(5))' \
	SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS) $(6)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SDC_DIRS='$(SDC_HELPER_DIR)' SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE_$(1))' SYNTH_GATE_BITS='$(SYNTH_GATE_BITS_$(1))' SYNTH_GATE_EXCEPT='$(SYNTH_GATE_EXCEPT_$(1))' \
	  $(GATESYN) --run-record $(5)/synth.run.json tools/synth.tcl > $(5)/synth.log 2>&1 \
	  || { tail -20 $(5)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(5)/synth.log
	@! grep -h 'SDC-002' $(5)/synth.log || { echo "$(1): a constraint could not be applied"; exit 1; }
endef

# $(call synthesis_size,log,first column)
# Prints one line of cells, registers and area (um2) from gatesyn's FLOW-040.
synthesis_size = sed -nE "s/.*FLOW-040\] ([0-9]+) cells, ([0-9]+) of them registers, area ([0-9.]+).*/$(2) \1 \2 \3/p" $(1)

# LAYOUT
LAYPNR ?= laypnr
LAYOUT_THREADS ?= 4

# $(call layout,script,level folder,netlist or database,log name,sdc,extra lefs,extra libs,corner libs,corner,hold libs)
# Corner libraries and corner are given only where a stage times one corner
# other than the slow one, as the tile's views do, and hold libraries where a
# stage repairs hold at the fast corner beside the slow one.
define layout
	@mkdir -p $(2)
	@echo "layout $(4) in $(2)"
	@PLATFORM_DIR='$(PLATFORM_DIR)' SLOW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' CORNER_LIBS='$(8)' CORNER='$(or $(9),slow)' \
	HOLD_LIBS='$(10)' LAYOUT_HOOKS='$(abspath tools/hooks)' \
	EXTRA_LEFS='$(6)' EXTRA_LIBS='$(7)' \
	SDC='$(5)' NETLIST='$(3)' IN_DB='$(3)' OUT_DIR='$(abspath $(2))' \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(2)/$(4).log $(1) > /dev/null 2>&1 \
	  || { tail -30 $(2)/$(4).log; exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing|is dropped)' $(2)/$(4).log \
	  || { echo "$(4): a constraint matches nothing"; exit 1; }
endef

# PICTURES
OPENROAD ?= openroad

# $(call picture,def,png,lefs,routed)
define picture
	@echo "picture $(2)"
	@QT_QPA_PLATFORM=offscreen DEF='$(abspath $(1))' PNG='$(abspath $(2))' LEFS='$(3)' ROUTED='$(4)' \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
endef

# EQUIVALENCE
# eqcheck proves the placed tile, scan stitched, against the RTL. It refuses
# paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. The scan outputs come off both
# sides, since the RTL ties them low, and scan_en is held at 0. The load
# FIFO has 12 entries, so the reference reads past the end of its arrays
# as x where the netlist reads any value: golden_x is dont_care for that
# reason alone, and the findings file is kept beside the job. The run
# starts from both resets held for 8 cycles.
EQCHECK ?= eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET_S ?= 900
EQCHECK_TILE_DIR := build/eqcheck/tile
EQUIV_TILE_CMD = $(MAKE) --no-print-directory equiv-tile-proof

.PHONY: equiv-tile-proof
equiv-tile-proof: build/tile/4_place.odb
	@rm -rf $(EQCHECK_TILE_DIR) && mkdir -p $(EQCHECK_TILE_DIR)/in
	@echo "equivalence of build/tile/4_place.v with the RTL in $(EQCHECK_TILE_DIR)"
	$(GATESYN) ref --top tile $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_TILE_DIR)/findings.txt -o $(EQCHECK_TILE_DIR)/in/ref.v $(RTL) > $(EQCHECK_TILE_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQCHECK_TILE_DIR)/ref.log; exit 1; }
	sed -E -e '/^ *scan_out,$$/d' -e 's/^( *)output (\[[0-9]+:0\] )?scan_out;/\1wire \2scan_out;/' \
	  build/tile/4_place.v > $(EQCHECK_TILE_DIR)/in/net.v
	! grep -qE '^ *(output.*)?scan_out[,;)]' $(EQCHECK_TILE_DIR)/in/net.v
	cp -r build/tile/stages $(EQCHECK_TILE_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'tile'"; \
	  echo "verilog_design2_top: 'tile'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(SLOW_LIBS) $(MACRO_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQCHECK_TILE_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_TILE_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status

include tools/equiv_previous.mk
