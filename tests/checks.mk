# Scan shift, four-state reset and block target checks

include tools/check_sim.mk

DFT_DIR = build/dft
CELL_MODELS = tests/scan/cell_models.py
CELL_LIBS = $(foreach group,AO OA INVBUF SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_*VT_SS_nldm_*.lib*))
MACRO_MODELS = $(foreach macro,$(MACROS),tb/models/$(macro).sv)

.PHONY: scan-sim xprop check-targets

# Scan shift through every chain of the layout netlist
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_DIR ?= $(DFT_DIR)/scan

scan-sim: $(SCAN_DIR)/passed

$(SCAN_DIR)/inputs.sha: FORCE
	$(call stamp,$(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS) $(MACRO_MODELS) tests/scan/scan_tb.sv \
		tests/scan/check_shift.py tools/check_sim.mk,$(CELL_LIBS))

$(SCAN_DIR)/passed: $(SCAN_DIR)/inputs.sha
	rm -f $@
	$(PYTHON) $(CELL_MODELS) --netlist $(SCAN_NETLIST) --lib $(CELL_LIBS) --out $(SCAN_DIR)/cells.v
	printf '%s\n' $(SCAN_DIR)/cells.v $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan/scan_tb.sv > $(SCAN_DIR)/files.f
	flush=$$(awk '/^chain/ { if ($$6 > longest) longest = $$6 } END { print longest + 16 }' $(SCAN_CHAINS)); \
	$(call CHECK_SIM,$(SCAN_DIR)/files.f,scan_tb) +flush=$$flush > $(SCAN_DIR)/shift.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/shift.log; exit 1; }
	$(PYTHON) tests/scan/check_shift.py --chains $(SCAN_CHAINS) --trace $(SCAN_DIR)/shift.log | tee $(SCAN_DIR)/result.txt
	touch $@

# Control outputs after reset, in four states, on the RTL and the synthesized netlist
XPROP_NETLIST ?= $(SYNTH_NETLIST)
XPROP_DIR = $(DFT_DIR)/xprop
XPROP_MODELS = $(wildcard tb/models/*.sv)

xprop: $(XPROP_DIR)/passed

$(XPROP_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(XPROP_NETLIST) $(XPROP_MODELS) $(CELL_MODELS) tests/xprop/xprop_tb.sv \
		tools/check_sim.mk,$(CELL_LIBS))

$(XPROP_DIR)/passed: $(XPROP_DIR)/inputs.sha
	rm -f $@
	printf '%s\n' $(XPROP_MODELS) $(RTL_FILES) tests/xprop/xprop_tb.sv > $(XPROP_DIR)/rtl.f
	$(PYTHON) $(CELL_MODELS) --netlist $(XPROP_NETLIST) --lib $(CELL_LIBS) --out $(XPROP_DIR)/cells.v
	printf '%s\n' $(XPROP_DIR)/cells.v $(MACRO_MODELS) $(XPROP_NETLIST) tests/xprop/xprop_tb.sv > $(XPROP_DIR)/netlist.f
	status=0; \
	for view in rtl netlist; do \
		$(call CHECK_SIM,$(XPROP_DIR)/$$view.f,xprop_tb) > $(XPROP_DIR)/$$view.log 2>&1 || status=1; \
		grep -E '^(rst_n|ring_rst_n|XPROP|[0-9]+ clk)' $(XPROP_DIR)/$$view.log | sed "s/^/$$view: /"; \
		grep -m 1 '^ERROR' $(XPROP_DIR)/$$view.log | sed "s/^/$$view: /" || true; \
	done; \
	exit $$status
	touch $@

# Block targets of the layout that sign-off does not measure
TARGETS_DEF ?= $(PLACED_DEF)
TARGETS_NETLIST ?= $(PLACED_NETLIST)

check-targets:
	$(PYTHON) flow/check_targets.py --def $(TARGETS_DEF) --netlist $(TARGETS_NETLIST) --lef $(TECH_LEF) \
		--summary $(LAYOUT_DIR)/floorplan.json --scan $(LAYOUT_DIR)/scan_chains.txt \
		--pdn flow/pdn.tcl --place flow/place.tcl

# Registers behind clock gates, and the ungated banks with the duty of their enables over the
# workload's throughput window, counted in a simulation of the flattened RTL
GATING_DIR = build/gating
GATING_WINDOW_FIRST = 102073
GATING_WINDOW_END = 306416

.PHONY: register-gating

register-gating: $(SYNTH_NETLIST)
	mkdir -p $(GATING_DIR)
	$(PYTHON) tests/gating/register_banks.py share --netlist $(SYNTH_NETLIST) | tee $(GATING_DIR)/share.txt
	yosys -q -l $(GATING_DIR)/analysis.log -p "read_verilog -lib tests/gating/cell_stubs.v; \
		read_slang $(RTL_FILES) --top $(TOP); hierarchy -top $(TOP); proc; flatten; opt_expr; opt_clean; \
		memory; opt_dff -nosdff; write_json $(GATING_DIR)/flat.json; write_rtlil $(GATING_DIR)/flat.il" > /dev/null
	$(PYTHON) tests/gating/register_banks.py expose --json $(GATING_DIR)/flat.json --rtlil $(GATING_DIR)/flat.il \
		--rtlil-out $(GATING_DIR)/observed.il --monitor $(GATING_DIR)/monitor.sv --registers $(GATING_DIR)/registers.json
	yosys -q -p "read_rtlil $(GATING_DIR)/observed.il; bwmuxmap; bmuxmap; demuxmap; \
		write_verilog -noattr $(GATING_DIR)/$(TOP)_flat.v" > /dev/null
	$(SIM_BUILD) --timescale $(BENCH_TIMESCALE) --top-module $(BENCH_TOP) --Mdir $(GATING_DIR)/obj -o $(BENCH_TOP) \
		$(wildcard tb/models/*.sv) $(GATING_DIR)/$(TOP)_flat.v $(BENCH_FILES) $(GATING_DIR)/monitor.sv \
		> $(GATING_DIR)/build.log 2>&1
	$(GATING_DIR)/obj/$(BENCH_TOP) +test=workload +period_ns=0.952 +window_first=$(GATING_WINDOW_FIRST) \
		+window_end=$(GATING_WINDOW_END) > $(GATING_DIR)/workload.log 2>&1
	$(PYTHON) tests/gating/register_banks.py report --registers $(GATING_DIR)/registers.json \
		--log $(GATING_DIR)/workload.log --first $(GATING_WINDOW_FIRST) --end $(GATING_WINDOW_END) \
		| tee $(GATING_DIR)/report.txt

# Top-level cases of our own bench, on the working tree's RTL or on the RTL of TOP_CASES_REV
# (make top-cases TOP_CASES_REV=a4f98cf)
TOP_CASES_REV =
TOP_CASES_DIR = build/top$(if $(TOP_CASES_REV),-$(TOP_CASES_REV))
TOP_CASES_RTL = $(if $(TOP_CASES_REV),$(addprefix $(TOP_CASES_DIR)/,$(RTL_FILES)),$(RTL_FILES))

.PHONY: top-cases

top-cases:
	rm -rf $(TOP_CASES_DIR)
	mkdir -p $(TOP_CASES_DIR)
	$(if $(TOP_CASES_REV),git archive $(TOP_CASES_REV) rtl | tar -x -C $(TOP_CASES_DIR))
	$(SIM_BUILD) --timescale 1ns/1ps --top-module tb_top --Mdir $(TOP_CASES_DIR)/obj -o tb_top \
		$(wildcard tb/models/*.sv) $(TOP_CASES_RTL) tests/unit/top/tb_top.sv > $(TOP_CASES_DIR)/build.log 2>&1 \
		|| { tail -20 $(TOP_CASES_DIR)/build.log; exit 1; }
	sh tests/unit/top/run.sh $(TOP_CASES_DIR)

# Unit benches of the transform and the ring node, and the top-level cases
.PHONY: unit-benches

unit-benches: top-cases
	BUILD=build/unit/transform sh tests/unit/transform/run.sh
	BUILD=build/unit/ring sh tests/unit/ring/run.sh
