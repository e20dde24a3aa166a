# idc block: synthesis, layout, equivalence and checks

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:

TOP = idc_top
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
MACROS = fakeram7_256x256 fakeram7_2048x39

SDC_FUNC = flow/constraints/idc_func.sdc
SDC_SHIFT = flow/constraints/idc_shift.sdc

design_field = $(shell python3 -c 'import functools, json, sys; \
	value = functools.reduce(lambda d, k: d[k], sys.argv[1:], json.load(open("design.json"))); \
	print(value if isinstance(value, str) else " ".join(value))' $(1))
RTL_FILES := $(call design_field,files)
BENCH_TOP := $(call design_field,bench top)
BENCH_FILES := $(call design_field,bench files)
BENCH_TIMESCALE := $(call design_field,bench timescale)

SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR = build/equiv
EQUIV_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) \
	$(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
BENCH_DIR = build/bench

include tools/tools.mk
include flow/layout.mk
include flow/handoff.mk
include tests/checks.mk
include flow/census.mk

# The floorplan hashes the netlist, so synthesis must run first
$(LAYOUT_DIR)/floorplan.sha: $(LAYOUT_NETLIST)

.PHONY: synth equiv bench early check-placed signoff ci FORCE

# A stamp holds the hashes of a stage's inputs and settings, and is rewritten only when they change,
# so a stage reruns on new content and never on a new date alone. Each call writes its own temporary
# file, so that checks running side by side can share a stamp.
define stamp
	@mkdir -p $(@D); new=$@.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi
endef

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_TOOL_FILES) tools/tools.mk,$(SYNTH_RUN))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Equivalence of the placed netlist with the RTL
equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha: FORCE $(PLACED_DEF)
	$(call stamp,$(RTL_FILES) $(PLACED_NETLIST) $(EQUIV_TOOL_FILES) tools/tools.mk,$(EQUIV_REF) $(EQUIV_JOB))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha $(SYNTH_NETLIST) $(PLACED_DEF)
	rm -rf $(EQUIV_DIR)/in $@
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF) 2>&1 | tee $(EQUIV_DIR)/ref.log
	$(EQUIV_JOB) --netlist $(PLACED_NETLIST) --stages $(SYNTH_DIR)/stages --out $(EQUIV_DIR)
	$(EQUIV_RUN)
	touch $@

# Our own bench run, with the simulation models of the kit's macros and clock gate, and the watches
# on internal signals that the sign-off bench cannot have
BENCH_WATCHES = tb/idc_tb_state_watch.sv tb/idc_tb_mutant_watch.sv tb/idc_tb_handshake_watch.sv \
	tb/idc_tb_sram_gate_watch.sv

bench: $(BENCH_DIR)/passed

$(BENCH_DIR)/inputs.sha: FORCE
	$(call stamp,design.json $(RTL_FILES) $(BENCH_FILES) $(BENCH_WATCHES) $(wildcard tb/models/*.sv) tools/tools.mk,$(SIM_BUILD))

$(BENCH_DIR)/passed: $(BENCH_DIR)/inputs.sha
	rm -f $@
	$(SIM_BUILD) --timescale $(BENCH_TIMESCALE) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
		$(RTL_FILES) $(wildcard tb/models/*.sv) $(BENCH_FILES) $(BENCH_WATCHES) > $(BENCH_DIR)/build.log 2>&1
	failed=0; \
	while read -r plusargs; do \
		log=$(BENCH_DIR)/$$(echo "$$plusargs" | tr -c 'a-zA-Z0-9=\n' '_').log; \
		$(BENCH_DIR)/obj/$(BENCH_TOP) $$plusargs +period_ns=0.952 > $$log 2>&1 || true; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log \
			&& grep -q '^FIGURE state_word_cycles ' $$log; then \
			echo "pass $$plusargs"; else echo "FAIL $$plusargs ($$log)"; failed=$$((failed + 1)); fi; \
	done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	[ $$failed -eq 0 ]
	touch $@

# Constraints and taps of the placed layout
early: $(PLACED_DEF)
	signoff run signoff/idc.toml --early $(PLACED_DEF) --out build/signoff-early

# Macros, supplies, legality and slack of the placed layout in both modes
CHECK_DIR = build/check-placed

check-placed: $(PLACED_DEF)
	mkdir -p $(CHECK_DIR)
	status=0; \
	for mode in func shift; do \
		PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) CHECK_DEF=$(PLACED_DEF) CHECK_MODE=$$mode \
		CHECK_SDC=flow/constraints/idc_$$mode.sdc \
		$(PNR) .ci/placed_checks.tcl > $(CHECK_DIR)/$$mode.log 2>&1 || status=1; \
		grep -E '^(FAIL|macros|unconnected|failures)' $(CHECK_DIR)/$$mode.log | sed "s/^/$$mode: /"; \
	done; \
	python3 .ci/pending_slack.py $(CHECK_DIR)/func.log $(CHECK_DIR)/shift.log || status=1; \
	exit $$status

# Whole sign-off of the final layout, then our own checks of its scan chains, reset state,
# floorplan and targets. The layout's thread counts are pinned in its settings, so runs repeat.
SIGNOFF_CORES = 8
SIGNOFF_DIR = build/signoff/idc
SIGNOFF_FLAGS =

signoff: synth handoff
	status=0; \
	signoff run signoff/idc.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) xprop || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-targets TARGETS_DEF=$(FINAL_DEF) TARGETS_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) bench || status=1; \
	awk '/^FIGURE state_word_cycles / { found = 1; print; if ($$3 > 4) over = 1 } \
		END { if (!found || over) { print "state word read to write-back above 4 cycles or not measured"; exit 1 } }' \
		$(BENCH_DIR)/*workload*.log || status=1; \
	exit $$status

ci:
	bash .ci/run
