# EQUIVALENCE WITH AN EARLIER RELEASE
# The address generator gained a clock gate in release 1.5. eqcheck proves
# the current RTL, synthesized with scan_en low, equal to the generator of
# EQUIV_PREVIOUS from a reset of two cycles, with the gate read as the
# enable of its flops, so the issue count clears in reset as before. The
# earlier sources come from git, so the target needs the repository's
# history, and it runs outside CI. With EQUIV_GENERATOR set to
# tests/equiv/address_generator_no_reset_bad.sv, whose gate leaves the reset
# out, it must fail.
EQUIV_PREVIOUS ?= e5a0eab
EQUIV_PREVIOUS_DIR := build/eqcheck/generator
EQUIV_GENERATOR ?= rtl/address_generator.sv

.PHONY: equiv-generator-previous
equiv-generator-previous:
	@rm -rf $(EQUIV_PREVIOUS_DIR) && mkdir -p $(EQUIV_PREVIOUS_DIR)/previous $(EQUIV_PREVIOUS_DIR)/in
	@for file in wwmc_pkg.sv address_generator.sv; do \
	  git show $(EQUIV_PREVIOUS):rtl/$$file > $(EQUIV_PREVIOUS_DIR)/previous/$$file \
	    || { echo "equivalence: rtl/$$file of $(EQUIV_PREVIOUS) is not in this repository's history"; exit 1; }; \
	done
	$(GATESYN) ref --top address_generator $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  -o $(EQUIV_PREVIOUS_DIR)/in/previous.v $(EQUIV_PREVIOUS_DIR)/previous/wwmc_pkg.sv \
	  $(EQUIV_PREVIOUS_DIR)/previous/address_generator.sv > $(EQUIV_PREVIOUS_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_PREVIOUS_DIR)/ref.log; exit 1; }
	EQUIV_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' EQUIV_DONT_USE='$(SYNTH_DONT_USE)' \
	  EQUIV_SOURCES='$(abspath $(PACKAGE) rtl/clock_gate.sv $(EQUIV_GENERATOR) tests/equiv/generator_functional.sv)' \
	  EQUIV_NETLIST='$(abspath $(EQUIV_PREVIOUS_DIR)/in/current.v)' \
	  $(GATESYN) tools/equiv_generator.tcl > $(EQUIV_PREVIOUS_DIR)/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_PREVIOUS_DIR)/synth.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/previous.v', 'in/previous.v.boxes']"; \
	  echo "  - ['in/current.v', 'in/previous.v.boxes']"; \
	  echo "verilog_design1_top: 'address_generator'"; \
	  echo "verilog_design2_top: 'address_generator_functional'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(SLOW_LIBS) $(MACRO_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "clock_gates: as_enables"; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_PREVIOUS_DIR)/job.yaml
	cd $$(realpath $(EQUIV_PREVIOUS_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -2 run.log; exit $$status
