# SIMULATOR
POPPY ?= poppy
CHECK_SIM_THREADS ?= 4
CHECK_SIM_SEED ?= 1

# $(call check_simulate,top,sources,log,defines,plusargs)
# Netlists start from X on the kit's cell models with their specify blocks
# off, so every run is zero-delay and judges function only.
check_simulate = $(POPPY) sim --threads $(CHECK_SIM_THREADS) --seed $(CHECK_SIM_SEED) --timescale 1ns/1ps -nospecify \
  --top $(1) $(addprefix -D,$(4)) $(2) $(addprefix +,$(5)) > $(3) 2>&1

# TIMER
# $(call check_timing,script,log)
# A net without parasitics (STA-3366) fails the run, because estimated wires
# would hide what flat timing is for.
check_timing = $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
  && ! grep -q 'STA-3366' $(2)

# TOOL NAMES
# No tracked file outside tools/ may name the four tools or hold their own
# commands, options, settings or message ids. TOOL_NAMES_EXTRA adds files to
# the search, for the bad case below.
TOOL_NAMES_OUT := build/tools-names
TOOL_NAMES_EXTRA ?=
LAYPNR_COMMANDS := align_tracks align_virtual_clocks begin_trial check_routability check_wiring \
  deadline_passed end_trial finish_route follow_edits promote_pins read_drc_rules read_rule_lef \
  repair_clock_tree repair_routed_timing report_failing_paths restore_snapshot save_snapshot \
  set_deadline set_edge_spacing set_effort set_estimate_model set_extraction_version \
  set_joint_inputs set_net_routing set_power_test set_signoff_aim set_signoff_parts \
  size_placement update_layout update_netlist write_checkpoint write_extraction_rules write_gds \
  write_register_changes write_seal_ring
GATESYN_COMMANDS := read_rtl set_register_policy set_keep_registers set_design_rules
TOOL_OPTIONS := -for_timing -hold_missed_only -noise_cures -droute_time_limit -skip_hold -extract_args \
  -same_polarity -nospecify --same-polarity --run-record --remove-port --sdc-dir --findings --two-state
EQCHECK_KEYS := golden_x control_rule coarse_cells ignored_cells budget_wall_s verilog_design1_top
MESSAGE_PREFIXES := FLOW BASE OUT SV TCL PROOF LPN GRT RSZ STA SDC CTS DRT GPL DPL ODB ORD RCX EST \
  PSM CLP PDN PPL IFP MPL TAP ANT GUI
tool_space := $(subst ,, )
tool_alternatives = $(subst $(tool_space),|,$(strip $(1)))

# Continued lines are joined before the search, so that an option is found
# beside its command. OpenROAD and OpenSTA share option names such as
# -max_slew, which count only on the tree builder.
tool_words = \b($(call tool_alternatives,$(1)))\b
TOOL_NAMES_PATTERN := (?i:gatesyn|laypnr|poppy|eqcheck)
TOOL_NAMES_PATTERN += $(call tool_words,$(LAYPNR_COMMANDS) $(GATESYN_COMMANDS) $(EQCHECK_KEYS))
TOOL_NAMES_PATTERN += (?<![\w-])($(call tool_alternatives,$(TOOL_OPTIONS)))\b
TOOL_NAMES_PATTERN += \bclock_tree_synthesis\b.*\s-max_(slew|skew)\b
TOOL_NAMES_PATTERN += \breport_clock_latency\b.*\s-clock\b(?!s)
TOOL_NAMES_PATTERN += \[(INFO|WARNING|ERROR)\s[A-Z]+-\d+\]
TOOL_NAMES_PATTERN += \b($(call tool_alternatives,$(MESSAGE_PREFIXES)))-\d{2,5}\b

.PHONY: tools-names tools-names-case
tools-names:
	@mkdir -p $(TOOL_NAMES_OUT)
	@set -o pipefail; \
	git ls-files > $(TOOL_NAMES_OUT)/tracked.txt || { echo "tools-names: git ls-files failed"; exit 1; }; \
	mapfile -t listed < <(grep -v '^tools/' $(TOOL_NAMES_OUT)/tracked.txt; $(if $(strip $(TOOL_NAMES_EXTRA)),printf '%s\n' $(TOOL_NAMES_EXTRA))); \
	[ $${#listed[@]} -gt 0 ] || { echo "tools-names: no file to search"; exit 1; }; \
	grep -Il '' -- "$${listed[@]}" > $(TOOL_NAMES_OUT)/files.txt; \
	[ $$? -le 1 ] || { echo "tools-names: a listed file could not be read"; exit 1; }; \
	mapfile -t files < $(TOOL_NAMES_OUT)/files.txt; \
	awk 'FNR == 1 && held != "" { print place held; held = "" } \
	  { if (held == "") place = FILENAME ":" FNR ": "; line = held $$0 } \
	  line ~ /\\$$/ { held = substr(line, 1, length(line) - 1) " "; next } \
	  { print place line; held = "" } \
	  END { if (held != "") print place held }' "$${files[@]}" > $(TOOL_NAMES_OUT)/lines.txt \
	  || { echo "tools-names: the files could not be joined"; exit 1; }; \
	grep -P '$(call tool_alternatives,$(TOOL_NAMES_PATTERN))' $(TOOL_NAMES_OUT)/lines.txt > $(TOOL_NAMES_OUT)/hits.txt; \
	status=$$?; \
	[ $$status -le 1 ] || { echo "tools-names: the search failed with status $$status"; exit 1; }; \
	if [ -s $(TOOL_NAMES_OUT)/hits.txt ]; then \
	  cut -c1-200 $(TOOL_NAMES_OUT)/hits.txt; \
	  echo "tools-names: FAIL, $$(wc -l < $(TOOL_NAMES_OUT)/hits.txt) lines outside tools/ name a tool or hold its own words"; \
	  exit 1; \
	fi; \
	echo "tools-names: PASS, $${#files[@]} files outside tools/ name no tool"

# The bad file has one hit of each kind on lines 1, 2, 4, 5, 6 and 7, and
# nothing on line 3, which continues line 2, or on line 8.
tools-names-case:
	@rm -rf $(TOOL_NAMES_OUT)/case && mkdir -p $(TOOL_NAMES_OUT)/case
	@printf '%s\n' \
	  'extract_parasitics -for_timing -ext_model_file rules' \
	  'clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_L \' \
	  '  -max_skew 30' \
	  'repair_clock_tree' \
	  '[INFO GRT-9011] Tightest area' \
	  'netlist written by GateSyn' \
	  'report_clock_latency -clock clk' \
	  'report_check_types -max_slew -max_capacitance -violators' \
	  > $(TOOL_NAMES_OUT)/case/bad.tcl
	@if $(MAKE) --no-print-directory tools-names TOOL_NAMES_OUT=$(TOOL_NAMES_OUT)/case \
	    TOOL_NAMES_EXTRA=$(TOOL_NAMES_OUT)/case/bad.tcl > $(TOOL_NAMES_OUT)/case/search.log 2>&1; then \
	  cat $(TOOL_NAMES_OUT)/case/search.log; echo "tools-names-case: the search passed a bad file"; exit 1; \
	fi
	@cat $(TOOL_NAMES_OUT)/case/search.log
	@found=$$(sed -n 's|^$(TOOL_NAMES_OUT)/case/bad.tcl:\([0-9]*\):.*|\1|p' $(TOOL_NAMES_OUT)/case/search.log | paste -sd ' '); \
	[ "$$found" = "1 2 4 5 6 7" ] || { echo "tools-names-case: hits on lines $$found, not on 1 2 4 5 6 7"; exit 1; }; \
	echo "tools-names-case: the search fails as it should, on lines $$found"
