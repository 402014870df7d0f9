# Tools of the mpu flow and the commands that run each stage.
# Included by the top-level Makefile, which sets DESIGN, BUILD and PLATFORM,
# and the checks of the GDS.

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
VIEWER ?= openroad
PYTHON ?= python3

# Layout runs stay on eight cores, pinned, one at a time
LAYOUT_CPUS ?= 0-7
LAYOUT_THREADS ?= 8
# EXTRA_SDC names constraints that a release adds to the shared ones.
EXTRA_SDC ?=
LAYOUT_RUN = PLATFORM_DIR=$(PLATFORM) RESULTS_DIR=$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) EXTRA_SDC="$(EXTRA_SDC)" \
	taskset -c $(LAYOUT_CPUS) $(LAYOUT) -threads $(LAYOUT_THREADS) -exit

# Release 1.0's sources and synthesis by default. Releases 2.0 and 2.1 name their own
# design, synthesis script and flow variant (Makefile).
DESIGN_JSON ?= releases/1.0/design.json
SYNTH_SCRIPT ?= tools/synth_patched.tcl
SYNTH_SCRIPTS ?= tools/synth.tcl tools/synth_patched.tcl
FLOW_VARIANT ?=
export DESIGN_JSON

LOGS = $(BUILD)/logs
RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_SETTINGS = flow/settings.tcl flow/settings_lp.tcl flow/settings_lp21.tcl flow/floorplan.cfg
LAYOUT_HOOKS = tools/layout_hooks.tcl

# Stages redo when the content of an input changes, not its date. Each stage
# depends on a list of its inputs' checksums, which is rewritten only when they
# differ, so a touched file or a fresh checkout costs nothing.
INPUTS = $(BUILD)/inputs

# Each call writes its own temporary list, since two makes can check one stage
# at once (the lanes of make ci).
$(INPUTS)/%.sum: FORCE
	@mkdir -p $(INPUTS)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new && { cmp -s $@.$$$$.new $@ && rm $@.$$$$.new || mv $@.$$$$.new $@; }

.PHONY: FORCE
FORCE:

$(PLATFORM)/files.tcl: flow/platform.tcl
	tclsh flow/platform.tcl $(PLATFORM)

$(INPUTS)/1_synth.sum: $(DESIGN_JSON) $(RTL) constraints/mpu_func.sdc $(SYNTH_SCRIPTS) $(PLATFORM)/files.tcl
$(BUILD)/1_synth.v: $(INPUTS)/1_synth.sum
	mkdir -p $(LOGS)
	$(SYNTHESIS) --run-record $(LOGS)/1_synth.json $(SYNTH_SCRIPT) $(PLATFORM) $(BUILD) $(DESIGN_JSON) \
		> $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	cp constraints/mpu_func.sdc $(BUILD)/1_synth.sdc

$(INPUTS)/2_floorplan.sum: $(BUILD)/1_synth.v $(FLOW_SETTINGS) flow/floorplan.tcl flow/macros.tcl \
		flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl \
		$(wildcard flow/notch_pins.tcl)
$(BUILD)/2_floorplan.odb: $(INPUTS)/2_floorplan.sum
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl > /dev/null \
		|| (tail -20 $(LOGS)/2_floorplan.log; exit 1)

$(INPUTS)/3_place.sum: $(BUILD)/2_floorplan.odb $(FLOW_SETTINGS) $(LAYOUT_HOOKS) flow/place.tcl \
		flow/scan_stitch.tcl $(wildcard flow/spares.tcl)
$(BUILD)/3_place.odb: $(INPUTS)/3_place.sum
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) -log $(LOGS)/3_place.log flow/place.tcl > /dev/null \
		|| (tail -20 $(LOGS)/3_place.log; exit 1)

$(INPUTS)/4_cts.sum: $(BUILD)/3_place.odb $(FLOW_SETTINGS) $(LAYOUT_HOOKS) flow/cts.tcl constraints/mpu_func.sdc \
		$(wildcard flow/scan_order.tcl)
$(BUILD)/4_cts.odb: $(INPUTS)/4_cts.sum
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) -log $(LOGS)/4_cts.log flow/cts.tcl > /dev/null \
		|| (tail -20 $(LOGS)/4_cts.log; exit 1)

$(INPUTS)/5_route.sum: $(BUILD)/4_cts.odb $(FLOW_SETTINGS) $(LAYOUT_HOOKS) flow/route.tcl
$(BUILD)/5_route.odb: $(INPUTS)/5_route.sum
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) -log $(LOGS)/5_route.log flow/route.tcl > /dev/null \
		|| (tail -20 $(LOGS)/5_route.log; exit 1)

$(INPUTS)/5_eco.sum: $(BUILD)/5_route.odb $(FLOW_SETTINGS) flow/eco.tcl
$(BUILD)/5_eco.odb: $(INPUTS)/5_eco.sum
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) -log $(LOGS)/5_eco.log flow/eco.tcl > /dev/null \
		|| (tail -20 $(LOGS)/5_eco.log; exit 1)

$(INPUTS)/6_final.sum: $(BUILD)/5_eco.odb $(FLOW_SETTINGS) flow/final.tcl
$(BUILD)/6_final.odb: $(INPUTS)/6_final.sum
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) -log $(LOGS)/6_final.log flow/final.tcl > /dev/null \
		|| (tail -20 $(LOGS)/6_final.log; exit 1)

# The GDS is merged by KLayout's Python module, since the layout tool writes
# none of its own here. The kit has only LEF abstracts for the SRAMs, and
# flow/gds.py says why they stay empty cells.
STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)
SRAMS = fakeram7_128x64 fakeram7_256x32
SRAM_VIEW = empty

$(INPUTS)/6_final_gds.sum: $(BUILD)/6_final.odb flow/gds.py flow/floorplan.cfg $(GDS_CHECKS)
$(BUILD)/6_final.gds: $(INPUTS)/6_final_gds.sum
	$(STREAM_PYTHON) flow/gds.py --platform $(PLATFORM) --def $(BUILD)/6_final.def --top $(DESIGN) \
		$(addprefix --sram ,$(SRAMS)) --sram-view $(SRAM_VIEW) --out $@.part > $(LOGS)/6_gds.log 2>&1 \
		|| (tail -20 $(LOGS)/6_gds.log; rm -f $@.part; exit 1)
	$(call check_gds,$@.part) >> $(LOGS)/6_gds.log 2>&1 || (tail -5 $(LOGS)/6_gds.log; exit 1)
	mv $@.part $@

# Hand-off views, one session each: the abstract, the constraints of each mode
# and the timing model of each corner
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEWS = $(BUILD)/views
VIEW_FILES = $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).spef \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)

# The hand-off SPEF comes from OpenROAD's extraction, the one that sign-off runs.
# The layout tool's own extraction reads about 9% more capacitance with the same
# rules, so the netlist timed with it did not give sign-off's slack.
EXTRACTOR ?= openroad
$(VIEWS)/$(DESIGN).spef: $(BUILD)/6_final.odb flow/spef.tcl
	mkdir -p $(LOGS) $(VIEWS)
	PLATFORM_DIR=$(PLATFORM) RESULTS_DIR=$(BUILD) taskset -c $(LAYOUT_CPUS) $(EXTRACTOR) -no_splash \
		-threads $(LAYOUT_THREADS) -exit -log $(LOGS)/views_spef.log flow/spef.tcl > /dev/null \
		|| (tail -20 $(LOGS)/views_spef.log; exit 1)

# The abstract's obstructions are redrawn over the L, with a slot at each pin
$(VIEWS)/$(DESIGN).lef: $(BUILD)/6_final.odb flow/views.tcl flow/settings.tcl flow/abstract_lef.py flow/floorplan.cfg
	mkdir -p $(LOGS) $(VIEWS)
	VIEW=abstract $(LAYOUT_RUN) -log $(LOGS)/views_abstract.log flow/views.tcl > /dev/null \
		|| (tail -20 $(LOGS)/views_abstract.log; exit 1)
	$(PYTHON) flow/abstract_lef.py --box $(BUILD)/views_abstract_box.lef \
		--tech $(PLATFORM)/asap7_tech_7m.lef $(ABSTRACT_OPTIONS) --output $@

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/6_final.odb $(VIEWS)/$(DESIGN).spef flow/views.tcl flow/settings.tcl constraints/$(DESIGN)_%.sdc \
		$(EXTRA_SDC)
	mkdir -p $(LOGS) $(VIEWS)
	VIEW=$* $(LAYOUT_RUN) -log $(LOGS)/views_$*.log flow/views.tcl > /dev/null \
		|| (tail -20 $(LOGS)/views_$*.log; exit 1)

# Each model is written as $(BUILD)/views_CORNER_model.lib, whose clock-to-output
# and clock tree arcs lack the derates, and flow/model_derate.py adds them.
$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/6_final.odb $(VIEWS)/$(DESIGN).spef flow/views.tcl flow/settings.tcl \
		constraints/$(DESIGN)_func.sdc $(EXTRA_SDC) flow/model_derate.py
	mkdir -p $(LOGS) $(VIEWS)
	VIEW=$* $(LAYOUT_RUN) -log $(LOGS)/views_$*.log flow/views.tcl > /dev/null \
		|| (tail -20 $(LOGS)/views_$*.log; exit 1)
	$(PYTHON) flow/model_derate.py --model $(BUILD)/views_$*_model.lib --sdc constraints/$(DESIGN)_func.sdc --output $@

# The abstract against the routed layout, and read back beside a stand-in
# receiver in the notch. make lef-check runs both after the pin check.
ABSTRACT ?= $(VIEWS)/$(DESIGN).lef
RECEIVER ?= tests/cases/link_receiver.lef
LEF_CHECK ?= $(BUILD)/lef_check

.PHONY: lef-layout lef-notch
lef-layout: $(ABSTRACT) $(BUILD)/6_final.odb checks/abstract_layout.tcl
	mkdir -p $(LEF_CHECK)
	rm -f $(LEF_CHECK)/layout.log
	ABSTRACT=$(ABSTRACT) $(LAYOUT_RUN) -log $(LEF_CHECK)/layout.log checks/abstract_layout.tcl > /dev/null; \
		status=$$?; grep -E '^(layout:|PASS|FAIL|Error)' $(LEF_CHECK)/layout.log; \
		[ $$status -eq 0 ] && grep -q '^PASS' $(LEF_CHECK)/layout.log

# The notch test: laypnr builds the test top and writes it as DEF, then each
# router of NOTCH_ROUTERS routes it in a session of its own, and laypnr reads
# each result back for its markers, unrouted nets and opens. OpenROAD cannot
# read laypnr's database, so it gets the test top as LEF and DEF. Every router
# runs even when the test top has failed, so that the log shows them all.
NOTCH_ROUTERS ?= layout
OPENROAD ?= openroad
NOTCH_ENV = ABSTRACT=$(ABSTRACT) RECEIVER=$(RECEIVER) CHECK_DIR=$(LEF_CHECK)
notch_router = $(if $(filter openroad,$(1)),PLATFORM_DIR=$(PLATFORM) RESULTS_DIR=$(BUILD) \
	taskset -c $(LAYOUT_CPUS) $(OPENROAD) -no_splash -threads $(LAYOUT_THREADS) -exit,$(LAYOUT_RUN))

lef-notch: $(ABSTRACT) $(RECEIVER) checks/abstract_notch.tcl checks/notch_route.tcl checks/notch_wiring.tcl \
		tools/check_hooks.tcl
	mkdir -p $(LEF_CHECK)
	rm -rf $(LEF_CHECK)/notch.log $(LEF_CHECK)/notch_top.def $(LEF_CHECK)/check_placement.rpt \
		$(addprefix $(LEF_CHECK)/,$(NOTCH_ROUTERS))
	@status=0; \
	$(NOTCH_ENV) $(LAYOUT_RUN) -log $(LEF_CHECK)/notch.log checks/abstract_notch.tcl > /dev/null; \
	grep -E '^(notch:|PASS|FAIL|Error)' $(LEF_CHECK)/notch.log; \
	grep -q '^PASS' $(LEF_CHECK)/notch.log || status=1; \
	$(foreach router,$(NOTCH_ROUTERS),\
	mkdir -p $(LEF_CHECK)/$(router); \
	$(NOTCH_ENV) NOTCH_ROUTER=$(router) $(call notch_router,$(router)) -log $(LEF_CHECK)/$(router)/route.log \
		checks/notch_route.tcl > /dev/null; \
	grep -E '^(route:|FAIL|Error|\[ERROR)' $(LEF_CHECK)/$(router)/route.log; \
	if [ -f $(LEF_CHECK)/$(router)/routed.def ]; then \
		$(NOTCH_ENV) NOTCH_ROUTER=$(router) $(LAYOUT_RUN) -log $(LEF_CHECK)/$(router)/wiring.log \
			checks/notch_wiring.tcl > /dev/null; \
		grep -E '^(wiring:|PASS|FAIL)' $(LEF_CHECK)/$(router)/wiring.log \
			|| echo "FAIL notch routing by $(router): no verdict in $(LEF_CHECK)/$(router)/wiring.log"; \
	else \
		grep -q '^FAIL' $(LEF_CHECK)/$(router)/route.log \
			|| echo "FAIL notch routing by $(router): no routed DEF in $(LEF_CHECK)/$(router)"; \
	fi; \
	grep -qs '^PASS' $(LEF_CHECK)/$(router)/wiring.log || status=1; ) \
	exit $$status

# The README's picture is a small copy of the final one of release 2.2
IMAGE ?= magick
doc/layout.png: config-keep-eco
	$(IMAGE) $(CK_BUILD)/6_final.png -resize 900x -colors 96 -strip $@

# Pictures come from the open viewer, since the layout tool draws none
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM) LAYOUT_DEF=$(BUILD)/$*.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(VIEWER) -no_splash -exit flow/picture.tcl > $(LOGS)/picture_$*.log 2>&1
