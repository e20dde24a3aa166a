# Hold buffer census of a layout folder
# It reads the stage databases of a finished layout and builds nothing, so a layout folder elsewhere
# can be named on the command line. Its tech and synth folders are taken from beside it.

CENSUS_LAYOUT ?= build/layout
CENSUS_OUT ?= build/census
CENSUS_SPEF_DIR ?=
CENSUS_BUILD = $(dir $(patsubst %/,%,$(CENSUS_LAYOUT)))
CENSUS_TECH ?= $(CENSUS_BUILD)tech
CENSUS_SYNTH ?= $(CENSUS_BUILD)synth/$(TOP).v
CENSUS_STAGES = 3_place 4_cts_tree 4_cts 5_route 6_eco
CENSUS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(CENSUS_TECH) CENSUS_LAYOUT=$(CENSUS_LAYOUT) \
	CENSUS_OUT=$(CENSUS_OUT) CENSUS_SPEF_DIR=$(CENSUS_SPEF_DIR) CENSUS_LAYER_ADJUSTMENT="$(ROUTE_LAYER_ADJUSTMENT)"

.PHONY: hold-census

# The four timing sessions run side by side with one thread each, so the census keeps to the flow's four
hold-census: PNR_THREADS = 1

# Cells of each stage, then each mode and corner timed in a session of its own, the four side by side
hold-census:
	rm -rf $(CENSUS_OUT)
	mkdir -p $(CENSUS_OUT)
	for stage in $(CENSUS_STAGES); do \
		$(CENSUS_ENV) CENSUS_TASK=cells CENSUS_STAGE=$$stage $(PNR) flow/hold_census.tcl \
			> $(CENSUS_OUT)/cells_$$stage.log 2>&1 || { tail -n 3 $(CENSUS_OUT)/cells_$$stage.log; exit 1; }; \
	done
	$(PYTHON) flow/hold_census.py lists --out $(CENSUS_OUT) --synth $(CENSUS_SYNTH)
	pids=; \
	for mode in func shift; do \
		for corner in fast slow; do \
			$(CENSUS_ENV) CENSUS_TASK=timing CENSUS_MODE=$$mode CENSUS_CORNER=$$corner \
				CENSUS_SDC=flow/constraints/idc_$$mode.sdc $(PNR) flow/hold_census.tcl \
				> $(CENSUS_OUT)/timing_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
		done; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -H '^census:' $(CENSUS_OUT)/timing_*.log; \
	grep -H -B 2 'Error' $(CENSUS_OUT)/timing_*.log || true; \
	exit $$status
	$(PYTHON) flow/hold_census.py report --out $(CENSUS_OUT) --synth $(CENSUS_SYNTH) --layout $(CENSUS_LAYOUT) \
		--commit $$(git rev-parse --short HEAD) --spef-dir "$(CENSUS_SPEF_DIR)"
	cat $(CENSUS_OUT)/hold_census.txt

# SRAM clock arrival against each macro's writing registers, and the clock tree's levels
# The two corners run side by side in sessions of their own. Without a SPEF the
# wires are the placement estimate, and ALIGN_SPEF serves both corners unless
# ALIGN_SPEF_SLOW or ALIGN_SPEF_FAST names a corner's own.
ALIGN_DB ?= build/layout/4_cts.odb
ALIGN_SPEF ?=
ALIGN_SPEF_SLOW ?= $(ALIGN_SPEF)
ALIGN_SPEF_FAST ?= $(ALIGN_SPEF)
ALIGN_OUT ?= build/alignment
# The window bounds the worst offset of the first layout with the gated macros
# on the tree, 28.6 ps, rounded up (record "SRAM clock arrival against the
# writing registers").
ALIGN_WINDOW_PS ?= 30
ALIGN_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) ALIGN_DB=$(ALIGN_DB) ALIGN_SDC=$(SDC_FUNC) ALIGN_OUT=$(ALIGN_OUT)

.PHONY: sram-clock-alignment

sram-clock-alignment: PNR_THREADS = 2

sram-clock-alignment: $(TECH_LEF)
	rm -rf $(ALIGN_OUT)
	mkdir -p $(ALIGN_OUT)
	$(ALIGN_ENV) ALIGN_CORNER=slow ALIGN_SPEF="$(ALIGN_SPEF_SLOW)" $(PNR) flow/sram_clock_alignment.tcl \
		> $(ALIGN_OUT)/slow.log 2>&1 & slow=$$!; \
	$(ALIGN_ENV) ALIGN_CORNER=fast ALIGN_SPEF="$(ALIGN_SPEF_FAST)" $(PNR) flow/sram_clock_alignment.tcl \
		> $(ALIGN_OUT)/fast.log 2>&1 & fast=$$!; \
	wait $$slow || grep -H -B 2 'Error' $(ALIGN_OUT)/slow.log || true; \
	wait $$fast || grep -H -B 2 'Error' $(ALIGN_OUT)/fast.log || true
	$(PYTHON) flow/sram_clock_alignment.py --out $(ALIGN_OUT) --window $(ALIGN_WINDOW_PS) --db $(ALIGN_DB) \
		--spef-slow "$(ALIGN_SPEF_SLOW)" --spef-fast "$(ALIGN_SPEF_FAST)" --commit $$(git rev-parse --short HEAD)
