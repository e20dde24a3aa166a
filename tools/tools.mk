# Tool command lines for the top Makefile

# Synthesis
SYNTH_THREADS = 4
SYNTH_RUN = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_SDC=$(SDC_FUNC) SYNTH_MACROS="$(MACROS)" SYNTH_FILES="$(RTL_FILES)" \
	gatesyn tools/synth.tcl
SYNTH_TOOL_FILES = tools/synth.tcl

# Place and route, which takes OpenROAD's command line and scripts
PNR = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_THREADS = 4
# Router options of the layout stages' hold repair
PNR_HOLD_HOOK = tools/hold_repair.tcl

# Equivalence of the placed netlist with the RTL
EQUIV_THREADS = 4
EQUIV_WALL_S = 2400
EQUIV_REF = gatesyn ref --top $(TOP) --threads $(EQUIV_THREADS) --remove-port scan_out \
	$(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --findings $(EQUIV_DIR)/in/findings.txt \
	-o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
EQUIV_JOB = python3 tools/eqcheck_job.py --top $(TOP) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) \
	--clock clk --clock ring_clk --drop-port scan_out \
	--findings $(EQUIV_DIR)/in/findings.txt --libs $(EQUIV_LIBS)
EQUIV_RUN = cd $(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml
EQUIV_TOOL_FILES = tools/eqcheck_job.py

# Simulation of our own bench, built with Verilator's options
SIM_BUILD = poppy verilate --binary --timing -j 4 -Wno-fatal

# Router timer settings that follow sign-off's timer, for sessions that compare with it
PNR_SIGNOFF_TIMER = tools/signoff_timer.tcl
