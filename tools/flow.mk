# Tools of the mpu flow and the commands that run each stage.
# Included by the top-level Makefile, which sets DESIGN, BUILD and PLATFORM.

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
VIEWER ?= openroad
PYTHON ?= python3

# Layout runs stay on eight cores, pinned, one at a time
LAYOUT_CPUS ?= 0-7
LAYOUT_THREADS ?= 8
LAYOUT_RUN = PLATFORM_DIR=$(PLATFORM) RESULTS_DIR=$(BUILD) \
	taskset -c $(LAYOUT_CPUS) $(LAYOUT) -threads $(LAYOUT_THREADS) -exit

LOGS = $(BUILD)/logs
RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SETTINGS = flow/settings.tcl flow/floorplan.cfg

$(PLATFORM)/files.tcl: flow/platform.tcl
	tclsh flow/platform.tcl $(PLATFORM)

$(BUILD)/1_synth.v: design.json $(RTL) constraints/mpu_func.sdc tools/synth.tcl $(PLATFORM)/files.tcl
	mkdir -p $(LOGS)
	$(SYNTHESIS) --run-record $(LOGS)/1_synth.json tools/synth.tcl $(PLATFORM) $(BUILD) \
		> $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	cp constraints/mpu_func.sdc $(BUILD)/1_synth.sdc

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(FLOW_SETTINGS) flow/floorplan.tcl flow/macros.tcl \
		flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl > /dev/null \
		|| (tail -20 $(LOGS)/2_floorplan.log; exit 1)

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb $(FLOW_SETTINGS) flow/place.tcl flow/scan_stitch.tcl
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) -log $(LOGS)/3_place.log flow/place.tcl > /dev/null \
		|| (tail -20 $(LOGS)/3_place.log; exit 1)

# Pictures come from the open viewer, since the layout tool draws none
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM) LAYOUT_DEF=$(BUILD)/$*.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(VIEWER) -no_splash -exit flow/picture.tcl > $(LOGS)/picture_$*.log 2>&1
