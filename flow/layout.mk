# Layout stages of idc_top on the seven-layer stack

LAYOUT_DIR = build/layout
TECH_DIR = build/tech
TECH_LEF = $(TECH_DIR)/asap7_tech_7m.lef

# The synthesized netlist; a trial run may point this at another one
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(SDC_FUNC)

# The core outline in um, frozen with the RTL at 62% starting utilization
FLOORPLAN_CORE ?= 226.8 790.56

# Commands. The place and route command comes from the tool make include, and
# these stand in where it is not included.
PNR ?= openroad -no_init -no_splash -threads 4 -exit
LAYOUT_VIEWER ?= openroad -no_init -no_splash -exit
PYTHON ?= python3

PLACED_DEF = $(LAYOUT_DIR)/placed.def
PLACED_NETLIST = $(LAYOUT_DIR)/placed.v

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) LAYOUT_DIR=$(LAYOUT_DIR) TOP=$(TOP) \
	LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) FLOORPLAN_CORE="$(FLOORPLAN_CORE)" \
	PYTHON=$(PYTHON)

FLOORPLAN_FILES = flow/read_views.tcl flow/floorplan.tcl flow/floorplan.py flow/pdn.tcl
SCAN_FILES = flow/scan_swap.tcl flow/scan_order.tcl flow/scan_stitch.tcl flow/scan.tcl
PLACE_FILES = flow/place.tcl
CTS_FILES = flow/cts.tcl flow/hold_fast.tcl flow/hold_repair.tcl $(PNR_HOLD_HOOK) flow/read_corners.tcl flow/stage_report.tcl

# Clock tree and repair (ps)
CTS_MAX_SKEW = 25
CTS_REPAIR_TNS = 100
# Hold margins by endpoint class. On release 1.2's final netlist the placement
# estimate read the SRAM address and data pins 11 and 8.5 ps above their
# extracted hold slack on the mean, and registers and scan inputs 0.5 ps below.
CTS_HOLD_MARGIN = 0
CTS_SRAM_HOLD_MARGIN = 10
HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_L
CTS_SETTINGS = CTS_MAX_SKEW=$(CTS_MAX_SKEW) CTS_REPAIR_TNS=$(CTS_REPAIR_TNS) CTS_HOLD_MARGIN=$(CTS_HOLD_MARGIN) \
	CTS_SRAM_HOLD_MARGIN=$(CTS_SRAM_HOLD_MARGIN) HOLD_DELAY_CELLS="$(HOLD_DELAY_CELLS)" HOLD_REPAIR_HOOK=$(PNR_HOLD_HOOK)

# Routing
# Beside every M7 strap the via stacks down to the rails leave a gcell only a
# few M2 and M3 tracks, and any share held back there took one of them, so
# M2 and M3 keep all their tracks. M4, M5 and M7 keep 10% for the mouths of
# the outer lane stores' pin channels. Over the inner lane stores M6 is the
# only horizontal layer for the outer stores' nets, and an M6 gcell edge holds
# four or five tracks, so a 10% share took the fifth from most of them. M6
# keeps all its tracks.
ROUTE_FILES = flow/route.tcl flow/hold_repair.tcl $(PNR_HOLD_HOOK) flow/v1_keepouts.tcl flow/read_corners.tcl flow/stage_report.tcl
ROUTE_LAYER_ADJUSTMENT = M2-M3 0 M4-M5 0.1 M6 0 M7 0.1
# The global route's estimate read the SRAM pins 2 to 6 ps above their
# extracted hold slack on the mean, and registers and scan inputs 0.4 to 2 ps below
ROUTE_HOLD_MARGIN = 0
ROUTE_SRAM_HOLD_MARGIN = 5
# The detailed route repeats exactly only at a fixed thread count
ROUTE_THREADS = 8
ROUTE_SETTINGS = ROUTE_LAYER_ADJUSTMENT="$(ROUTE_LAYER_ADJUSTMENT)" ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) \
	ROUTE_SRAM_HOLD_MARGIN=$(ROUTE_SRAM_HOLD_MARGIN) \
	ROUTE_THREADS=$(ROUTE_THREADS) $(CTS_SETTINGS)

# Stream
LAYOUT_GDS = $(LAYOUT_DIR)/$(TOP).gds
KIT_LEFS = $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_PYTHON ?= $(PYTHON_EXE)

.PHONY: tech floorplan scan place cts route eco gds check-floorplan picture

# Seven-layer technology
tech: $(TECH_LEF)

$(TECH_LEF): flow/tech/seven_layer.py
	$(PYTHON) flow/tech/seven_layer.py --platform $(PLATFORM_DIR) --out $(TECH_DIR)

# Floorplan, taps, power grid and pins
floorplan: $(LAYOUT_DIR)/1_floorplan.odb

$(LAYOUT_DIR)/floorplan.sha: FORCE $(TECH_LEF)
	$(call stamp,$(LAYOUT_NETLIST) $(LAYOUT_SDC) $(FLOORPLAN_FILES) $(TECH_LEF),$(FLOORPLAN_CORE) $(PNR))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.sha $(TECH_LEF)
	$(LAYOUT_ENV) $(PNR) flow/floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/1_floorplan.log

# Scan swap, first placement and stitching
scan: $(LAYOUT_DIR)/2_scan.odb

$(LAYOUT_DIR)/scan.sha: FORCE
	$(call stamp,$(SCAN_FILES) flow/read_views.tcl,$(PNR))

$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/scan.sha $(LAYOUT_DIR)/1_floorplan.odb
	$(LAYOUT_ENV) $(PNR) flow/scan.tcl 2>&1 | tee $(LAYOUT_DIR)/2_scan.log

# Timing-driven placement, repair and legal placement
place: $(PLACED_DEF)

$(LAYOUT_DIR)/place.sha: FORCE
	$(call stamp,$(PLACE_FILES) flow/read_views.tcl,$(PNR))

$(PLACED_DEF): $(LAYOUT_DIR)/place.sha $(LAYOUT_DIR)/2_scan.odb
	$(LAYOUT_ENV) $(PNR) flow/place.tcl 2>&1 | tee $(LAYOUT_DIR)/3_place.log

# Clock tree, repair at both corners, hold repair at the fast corner alone and legal placement
CTS_DEF = $(LAYOUT_DIR)/4_cts.def

cts: $(CTS_DEF)

$(LAYOUT_DIR)/cts.sha: FORCE
	$(call stamp,$(CTS_FILES),$(PNR) $(CTS_SETTINGS))

$(CTS_DEF): $(LAYOUT_DIR)/cts.sha $(PLACED_DEF)
	$(LAYOUT_ENV) $(CTS_SETTINGS) $(PNR) flow/cts.tcl 2>&1 | tee $(LAYOUT_DIR)/4_cts.log
	$(LAYOUT_ENV) $(CTS_SETTINGS) $(PNR) flow/hold_fast.tcl 2>&1 | tee $(LAYOUT_DIR)/4_cts_fast.log

# Global and detailed route, fill
ROUTED_DEF = $(LAYOUT_DIR)/routed.def

route: $(ROUTED_DEF)

$(LAYOUT_DIR)/route.sha: FORCE
	$(call stamp,$(ROUTE_FILES),$(PNR) $(ROUTE_SETTINGS))

$(ROUTED_DEF): $(LAYOUT_DIR)/route.sha $(CTS_DEF)
	$(LAYOUT_ENV) $(ROUTE_SETTINGS) $(PNR) flow/route.tcl 2>&1 | tee $(LAYOUT_DIR)/5_route.log

# Hold ECO on the routed database, the final layout and its timing at each corner in each mode
# The final layout is what the GDS, the hand-off views and sign-off read.
ECO_FILES = flow/eco.tcl flow/hold_repair.tcl $(PNR_HOLD_HOOK) flow/v1_keepouts.tcl flow/final_report.tcl flow/read_corners.tcl flow/stage_report.tcl
# Sign-off's extraction and timer read the near-critical hold endpoints of
# release 1.3's first layout at FF up to 6.5 ps (scan inputs), 7.2 ps
# (register data) and 10.5 ps (SRAM pins) below the router's, so the ECO's
# 5 ps margin grows to cover that.
ECO_HOLD_MARGIN = 8
ECO_SRAM_HOLD_MARGIN = 12
# The ECO loads FF alone, where the hold buffers' weak drive shows no slew
# trouble, and no later stage repairs slew. In release 1.3's first layout its
# HB1xp67 cells, new or sized down from a BUFx3, drove 0.34 ns at SS against
# the 0.32 ns limit, so the ECO keeps to the platform's buffers.
ECO_HOLD_DELAY_CELLS =
ECO_SETTINGS = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SRAM_HOLD_MARGIN=$(ECO_SRAM_HOLD_MARGIN) ROUTE_THREADS=$(ROUTE_THREADS) HOLD_DELAY_CELLS="$(ECO_HOLD_DELAY_CELLS)" \
	HOLD_REPAIR_HOOK=$(PNR_HOLD_HOOK)
FINAL_ODB = $(LAYOUT_DIR)/6_eco.odb
FINAL_DEF = $(LAYOUT_DIR)/final.def
FINAL_NETLIST = $(LAYOUT_DIR)/final.v

eco: $(FINAL_DEF)

$(LAYOUT_DIR)/eco.sha: FORCE
	$(call stamp,$(ECO_FILES),$(PNR) $(ECO_SETTINGS))

$(FINAL_DEF): $(LAYOUT_DIR)/eco.sha $(ROUTED_DEF)
	$(LAYOUT_ENV) $(ECO_SETTINGS) $(PNR) flow/eco.tcl 2>&1 | tee $(LAYOUT_DIR)/6_eco.log
	for mode in func shift; do \
		for corner in slow fast; do \
			$(LAYOUT_ENV) FINAL_ODB=$(FINAL_ODB) REPORT_MODE=$$mode REPORT_CORNER=$$corner \
				REPORT_SDC=flow/constraints/idc_$$mode.sdc $(PNR) flow/final_report.tcl \
				> $(LAYOUT_DIR)/6_final_$${mode}_$$corner.log 2>&1 || exit 1; \
		done; \
	done
	cat $(LAYOUT_DIR)/6_final_*_report.txt

# GDS of the final block, with the kit's cell layouts
gds: $(LAYOUT_GDS)

$(LAYOUT_GDS): $(FINAL_DEF) flow/gds.py $(TECH_LEF)
	$(GDS_PYTHON) flow/gds.py --def $(FINAL_DEF) --lyt $(TECH_DIR)/asap7_7m.lyt \
		--lef $(TECH_LEF) $(foreach lef,$(KIT_LEFS),--lef $(lef)) $(foreach gds,$(KIT_GDS),--gds $(gds)) --out $@

# Placed design and settings against the floorplan targets
check-floorplan: $(PLACED_DEF)
	$(PYTHON) flow/check_floorplan.py --def $(PLACED_DEF) --lef $(TECH_LEF) \
		--summary $(LAYOUT_DIR)/floorplan.json --scan $(LAYOUT_DIR)/scan_chains.txt \
		--pdn flow/pdn.tcl --place flow/place.tcl $(if $(FLOORPLAN_CORE),--core $(FLOORPLAN_CORE))

# Pictures of the floorplan, the placement and the routed block
picture: $(LAYOUT_DIR)/floorplan.png $(LAYOUT_DIR)/placed.png $(LAYOUT_DIR)/routed.png

$(LAYOUT_DIR)/floorplan.png: $(LAYOUT_DIR)/1_floorplan.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) PICTURE_DEF=$(LAYOUT_DIR)/1_floorplan.def PICTURE_PNG=$@ \
		QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/picture.tcl

$(LAYOUT_DIR)/placed.png: $(PLACED_DEF) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ \
		QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/picture.tcl

$(LAYOUT_DIR)/routed.png: $(FINAL_DEF) flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ \
		PICTURE_WIRES=1 PICTURE_RESOLUTION=0.9 QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/picture.tcl

# Power at TT by group, kind and threshold voltage flavour, on the final layout with the workload
# activity and TT parasitics of a sign-off run. It reads finished results and builds nothing, so a
# layout and a sign-off run elsewhere can be named on the command line.
POWER_DIR = build/power
POWER_RUN ?= build/signoff/idc
POWER_DB ?= $(FINAL_ODB)

.PHONY: power-groups

power-groups:
	mkdir -p $(POWER_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) POWER_DIR=$(POWER_DIR) POWER_DB=$(POWER_DB) POWER_SDC=$(SDC_FUNC) \
		POWER_SPEF=$(POWER_RUN)/parasitics/TT.spef POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl \
		$(PNR) flow/power_groups.tcl 2>&1 | tee $(POWER_DIR)/power_groups.log

# The clock network's power by tree level, clock gate and cell type, from a final DEF and the instance
# power of make power-groups, checked against report_power's own clock group. Like power-groups it
# builds nothing, so the inputs may be named on the command line.
CLOCK_POWER_DEF ?= $(FINAL_DEF)
CLOCK_POWER_INSTANCES ?= $(POWER_DIR)/power_instances.json
CLOCK_POWER_GROUPS ?= $(POWER_DIR)/power_groups.txt
CLOCK_POWER_OUT ?= $(POWER_DIR)/clock_power.txt

.PHONY: clock-power

clock-power:
	mkdir -p $(dir $(CLOCK_POWER_OUT))
	$(PYTHON) flow/clock_power.py --def $(CLOCK_POWER_DEF) --power $(CLOCK_POWER_INSTANCES) \
		--groups $(CLOCK_POWER_GROUPS) > $(CLOCK_POWER_OUT).part
	mv $(CLOCK_POWER_OUT).part $(CLOCK_POWER_OUT)
	cat $(CLOCK_POWER_OUT)

# Each SRAM group's access duty and Liberty clock power in the same sign-off run's activity
.PHONY: sram-duty

sram-duty:
	mkdir -p $(POWER_DIR)
	$(PYTHON) flow/sram_duty.py --activity $(POWER_RUN)/activity/activity.tcl \
		--instances $(POWER_RUN)/power/instances.tsv $(foreach macro,$(MACROS),--liberty $(LIB_DIR)/$(macro).lib) \
		> $(POWER_DIR)/sram_duty.txt
	cat $(POWER_DIR)/sram_duty.txt

# The hold ECO's cells by the hold slack that their endpoints had before the ECO. Each mode and corner
# is timed in a session of its own on the flow's extraction, before the ECO and after it. Like the power
# target it builds nothing, and the layout may be named on the command line.
HOLD_ECO_DIR = build/hold_eco
HOLD_ECO_DEFS = --before-def $(ROUTED_DEF) --after-def $(FINAL_DEF)

.PHONY: hold-eco-split

hold-eco-split: power-groups
	mkdir -p $(HOLD_ECO_DIR)
	$(PYTHON) flow/eco_split.py cells $(HOLD_ECO_DEFS) > $(HOLD_ECO_DIR)/cells.txt
	for mode in func shift; do \
		for corner in slow fast; do \
			PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) HOLD_CORNER=$$corner \
				HOLD_SDC=flow/constraints/idc_$$mode.sdc HOLD_DB=$(LAYOUT_DIR)/5_route.odb \
				HOLD_SPEF=$(LAYOUT_DIR)/6_eco_before.spef HOLD_OUT=$(HOLD_ECO_DIR)/before_$${mode}_$$corner \
				$(PNR) flow/hold_endpoints.tcl > $(HOLD_ECO_DIR)/before_$${mode}_$$corner.log 2>&1 || exit 1; \
			PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) HOLD_CORNER=$$corner \
				HOLD_SDC=flow/constraints/idc_$$mode.sdc HOLD_DB=$(FINAL_ODB) HOLD_SPEF=$(LAYOUT_DIR)/6_eco.spef \
				HOLD_CELLS=$(HOLD_ECO_DIR)/cells.txt HOLD_OUT=$(HOLD_ECO_DIR)/after_$${mode}_$$corner \
				$(PNR) flow/hold_endpoints.tcl > $(HOLD_ECO_DIR)/after_$${mode}_$$corner.log 2>&1 || exit 1; \
		done; \
	done
	grep -H 'worst slack' $(HOLD_ECO_DIR)/*.log
	$(PYTHON) flow/eco_split.py split $(HOLD_ECO_DEFS) --out $(HOLD_ECO_DIR)/cells.tsv \
		$(foreach vt,L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach mode,func shift,--fast $(HOLD_ECO_DIR)/before_$(mode)_fast_endpoints.txt \
			--slow $(HOLD_ECO_DIR)/before_$(mode)_slow_endpoints.txt) \
		$(foreach corner,fast slow,--cells $(HOLD_ECO_DIR)/after_func_$(corner)_cells.txt) \
		--power $(POWER_DIR)/power_instances.json | tee $(HOLD_ECO_DIR)/split.txt

# Windows that the deck read in each draw of sign-off's drc runs on one layout, the distinct ones over
# all draws and those holding M2, each finished run's markers by stock and other rules, and its time
# and memory from the console log. Draws and logs are given as NAME=PATH.
DRC_DRAWS ?=
DRC_DRAW_LOGS ?=

.PHONY: drc-draws

drc-draws:
	$(GDS_PYTHON) flow/drc_draws.py $(foreach draw,$(DRC_DRAWS),--draw $(draw)) \
		$(foreach log,$(DRC_DRAW_LOGS),--log $(log)) | tee build/drc_draws.txt
