# Hand-off views of the final layout

HANDOFF_DIR = build/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_SDC_func = $(SDC_FUNC)
HANDOFF_SDC_shift = $(SDC_SHIFT)
HANDOFF_TECH = setRC.tcl make_tracks.tcl asap7_7m.lyt asap7_7m.lyp asap7_7m.map
HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) FINAL_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF_DIR) TOP=$(TOP)

HANDOFF_VIEWS = $(foreach suffix,.odb .def .gds .lef .v,$(HANDOFF_DIR)/$(TOP)$(suffix)) \
	$(HANDOFF_DIR)/scan_chains.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc)) \
	$(foreach file,seven_layer.py $(notdir $(TECH_LEF)) $(HANDOFF_TECH),$(HANDOFF_DIR)/tech/$(file))
HANDOFF_CHECKS = $(HANDOFF_DIR)/views_check.txt $(HANDOFF_DIR)/model_check.txt \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/readback/$(mode)_$(corner).log))

.PHONY: handoff

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)

# The database is written together with the DEF, which stands for both below

# Final layout
$(HANDOFF_DIR)/$(TOP).odb: $(FINAL_DEF)
	mkdir -p $(@D)
	cp $(FINAL_ODB) $@

$(HANDOFF_DIR)/$(TOP).def: $(FINAL_DEF)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).gds: $(LAYOUT_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_chains.txt: $(FINAL_DEF)
	mkdir -p $(@D)
	cp $(LAYOUT_DIR)/scan_chains.txt $@

# Constraints for the timing models
# A driving cell at the clock port would be counted into every arc of a model,
# and the top adds its own drivers, so the models are written without them.
$(HANDOFF_DIR)/$(TOP)_views.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Timing model, SPEF and port timing, one session a corner
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/$(TOP)_%_ports.txt: $(FINAL_DEF) $(TECH_LEF) \
		$(HANDOFF_DIR)/$(TOP)_views.sdc flow/handoff.tcl flow/read_handoff_corner.tcl flow/view_header.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_VIEWS_SDC=$(HANDOFF_DIR)/$(TOP)_views.sdc \
		$(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/handoff_$*.log 2>&1

# The typical session also writes the abstract and the netlist
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_DIR)/$(TOP)_TT.lib
	test -f $@

# Stand-alone constraints of each mode and corner
# Each written file is read on the netlist, where any warning fails it, and
# timed on the block, where it must give the same report as the source SDC.
define handoff_sdc
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).sdc: $(HANDOFF_SDC_$(1)) $(HANDOFF_DIR)/$(TOP)_$(2).spef flow/write_views_sdc.tcl \
		flow/view_header.tcl
	mkdir -p $(HANDOFF_DIR)/readback
	$(HANDOFF_ENV) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(2).spef HANDOFF_SDC=$(HANDOFF_SDC_$(1)) \
		HANDOFF_SDC_OUT=$$@ HANDOFF_TIMING=$(HANDOFF_DIR)/readback/$(1)_$(2)_source.txt \
		$(PNR) flow/write_views_sdc.tcl > $(HANDOFF_DIR)/sdc_$(1)_$(2).log 2>&1

$(HANDOFF_DIR)/readback/$(1)_$(2).log: $(HANDOFF_DIR)/$(TOP)_$(1)_$(2).sdc $(HANDOFF_DIR)/$(TOP).v \
		flow/read_views_sdc.tcl flow/write_views_sdc.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_SDC=$$< \
		$(PNR) flow/read_views_sdc.tcl > $$@.tmp 2>&1
	$(HANDOFF_ENV) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(2).spef HANDOFF_SDC=$$< \
		HANDOFF_TIMING=$(HANDOFF_DIR)/readback/$(1)_$(2)_written.txt $(PNR) flow/write_views_sdc.tcl >> $$@.tmp 2>&1
	if grep -E 'WARNING|ERROR' $$@.tmp; then echo "$$< reads with warnings"; exit 1; fi
	if ! diff -q $(HANDOFF_DIR)/readback/$(1)_$(2)_source.txt $(HANDOFF_DIR)/readback/$(1)_$(2)_written.txt; then \
		diff $(HANDOFF_DIR)/readback/$(1)_$(2)_source.txt $(HANDOFF_DIR)/readback/$(1)_$(2)_written.txt | head -20 || true; \
		echo "$$< times differently from $(HANDOFF_SDC_$(1))"; exit 1; fi
	mv $$@.tmp $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# Seven-layer technology
$(addprefix $(TECH_DIR)/,$(HANDOFF_TECH)): $(TECH_LEF)
	test -f $@

$(HANDOFF_DIR)/tech/%: $(TECH_DIR)/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tech/seven_layer.py: flow/tech/seven_layer.py
	mkdir -p $(@D)
	cp $< $@

# Abstract and GDS against the outline and the layer stack
$(HANDOFF_DIR)/views_check.txt: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).def $(HANDOFF_DIR)/$(TOP).gds \
		flow/check_views.py
	$(GDS_PYTHON) flow/check_views.py --top $(TOP) --lef $(HANDOFF_DIR)/$(TOP).lef --def $(HANDOFF_DIR)/$(TOP).def \
		--gds $(HANDOFF_DIR)/$(TOP).gds --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp | tee $@.tmp
	mv $@.tmp $@

# Timing models against the block's own port timing at every corner
$(HANDOFF_DIR)/model_check.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner)_ports.txt) \
		$(HANDOFF_DIR)/$(TOP)_views.sdc flow/compare_model.py
	$(PYTHON) flow/compare_model.py --sdc $(HANDOFF_DIR)/$(TOP)_views.sdc \
		$(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner)_ports.txt) \
		| tee $@.tmp
	mv $@.tmp $@

# Committed copies of the views that the top level reads
# Sign-off compares them with the ones just built, so copy them again after
# any change that moves the views.
VIEWS_DIR = views
VIEWS_FILES = $(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(mode)_$(corner).sdc))

.PHONY: views

views: handoff
	mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEWS_FILES)) $(VIEWS_DIR)/

# Worst setup path of m_axis_tready, from the hand-off session's reading to sign-off's, one
# difference at a time. It builds no layout, so the database, SPEF and sign-off run folder
# may be named on the command line.
TREADY_DIR = build/tready-gap
TREADY_CORNER = SS
TREADY_PORT = m_axis_tready
TREADY_ODB = $(FINAL_ODB)
TREADY_SPEF = $(HANDOFF_DIR)/$(TOP)_$(TREADY_CORNER).spef
TREADY_SIGNOFF = $(SIGNOFF_DIR)
TREADY_LOG = $(TREADY_DIR)/$(TREADY_PORT)_$(TREADY_CORNER).log

.PHONY: tready-gap

tready-gap: $(TECH_LEF)
	mkdir -p $(TREADY_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) HANDOFF_CORNER=$(TREADY_CORNER) GAP_PORT=$(TREADY_PORT) \
		GAP_ODB=$(TREADY_ODB) GAP_SPEF=$(TREADY_SPEF) GAP_SDC=$(SDC_FUNC) \
		GAP_SIGNOFF_SPEF=$(TREADY_SIGNOFF)/parasitics/$(TREADY_CORNER).spef \
		GAP_SIGNOFF_SDC=$(TREADY_SIGNOFF)/timing/func/$(TREADY_CORNER)/effective.sdc \
		GAP_SIGNOFF_SLACKS=$(TREADY_SIGNOFF)/timing/func/$(TREADY_CORNER)/sta.tsv \
		GAP_TIMER_HOOK=$(PNR_SIGNOFF_TIMER) $(PNR) flow/tready_gap.tcl > $(TREADY_LOG) 2>&1 \
		|| { grep -E '^(FAIL|Error)' $(TREADY_LOG); exit 1; }
	sed -n '/^Setup path from/,$$p' $(TREADY_LOG)
