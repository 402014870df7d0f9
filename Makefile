# mpu block: synthesis and layout
# The tools behind each stage are named in tools/flow.mk.

DESIGN := mpu
BUILD := build/$(DESIGN)
PLATFORM := build/platform/asap7_7m

include tools/flow.mk

.PHONY: platform synth floorplan place pictures

platform: $(PLATFORM)/files.tcl
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
pictures: $(BUILD)/2_floorplan.png $(BUILD)/3_place.png

.PHONY: floorplan-check
floorplan-check: $(BUILD)/3_place.odb
	$(PYTHON) checks/floorplan_check.py --def $(BUILD)/3_place.def --netlist $(BUILD)/1_synth.v --platform $(PLATFORM)
