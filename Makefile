# mpu block: synthesis and layout
# The tools behind each stage are named in tools/flow.mk.

DESIGN := mpu
BUILD := build/$(DESIGN)
PLATFORM := build/platform/asap7_7m

# The GDS held to the outline and the seven-metal stack. Both checks run, and
# either can fail the call.
GDS_CHECKS = checks/gds_layers.py checks/gds_outline.py
check_gds = ( $(STREAM_PYTHON) checks/gds_layers.py --top $(DESIGN) $(1); layers=$$?; \
	$(STREAM_PYTHON) checks/gds_outline.py --top $(DESIGN) $(addprefix --sram ,$(SRAMS)) $(1) && exit $$layers )

include tools/flow.mk

.PHONY: platform synth floorplan place cts route eco final gds views pictures pin-eco

platform: $(PLATFORM)/files.tcl
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
views: $(BUILD)/6_final.gds $(VIEW_FILES)
pictures: $(BUILD)/2_floorplan.png $(BUILD)/3_place.png $(BUILD)/6_final.png doc/layout.png

# Release 1.1: the link pins carried out to the notch edges by a metal-only ECO
# on release 1.0's final database. The ECO's folder gets the same GDS, views
# and picture as the flow's, by the same rules. The inner make takes the ECO's
# database as up to date, so that it never walks the flow's stages there.
ECO_BUILD := build/$(DESIGN)_pin_eco
ECO_RUN = PLATFORM_DIR=$(PLATFORM) RESULTS_DIR=$(ECO_BUILD) RELEASE_DIR=$(BUILD) \
	taskset -c $(LAYOUT_CPUS) $(LAYOUT) -threads $(LAYOUT_THREADS) -exit

ifneq ($(BUILD),$(ECO_BUILD))
$(INPUTS)/pin_eco.sum: $(BUILD)/6_final.odb $(FLOW_SETTINGS) eco/pin_eco.tcl
$(ECO_BUILD)/6_final.odb: $(INPUTS)/pin_eco.sum
	mkdir -p $(ECO_BUILD)/logs
	$(ECO_RUN) -log $(ECO_BUILD)/logs/pin_eco.log eco/pin_eco.tcl > /dev/null \
		|| (tail -20 $(ECO_BUILD)/logs/pin_eco.log; exit 1)
	grep '^pin_eco:' $(ECO_BUILD)/logs/pin_eco.log
endif

# OpenROAD's router needs 0.048 um open behind the inner end of an M4 pin on
# the edge, the reach of the layer's end-of-line keep-out. Release 1.0's
# abstract keeps the layer's spacing there, as it was handed off.
$(ECO_BUILD)/views/$(DESIGN).lef: ABSTRACT_OPTIONS = --end-spacing M4=0.048

# The inner make takes the ECO's database as old, so the views and picture made
# before the database was last written are taken out first.
stale_outputs = find $(1)/views $(1)/6_final.png -type f ! -newer $(1)/6_final.odb -delete 2> /dev/null; true

pin-eco: $(ECO_BUILD)/6_final.odb
	@$(call stale_outputs,$(ECO_BUILD))
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb \
		$(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.png $(VIEW_FILES:$(BUILD)/%=$(ECO_BUILD)/%)

# Release 1.2: the per-link mask register, added by an all-layer ECO on
# release 1.1's final database. Its RTL, bench and model are release 1.0's with
# the patches of eco/link_mask applied to a copy, and that copy, synthesized
# with release 1.0's settings, is the reference netlist of the ECO.
LM_BUILD := build/$(DESIGN)_link_mask
LM_SOURCE := $(LM_BUILD)/source
LM_SYNTH := $(LM_BUILD)/synth
LM_PATCHES := eco/link_mask/design.patch eco/link_mask/rtl.patch eco/link_mask/bench.patch eco/link_mask/model.patch

$(LM_SOURCE)/design.json: releases/1.0/design.json $(RTL) $(wildcard tb/*.sv model/*.py) $(LM_PATCHES)
	rm -rf $(LM_SOURCE) $(LM_SOURCE).part
	mkdir -p $(LM_SOURCE).part
	sed 's|"releases/1.0/rtl/|"rtl/|' releases/1.0/design.json > $(LM_SOURCE).part/design.json
	cp -r releases/1.0/rtl tb model $(LM_SOURCE).part/
	for patch in $(LM_PATCHES); do patch -p1 -s -d $(LM_SOURCE).part < $$patch || exit 1; done
	mv $(LM_SOURCE).part $(LM_SOURCE)

.PHONY: link-mask-source link-mask-synth
link-mask-source: $(LM_SOURCE)/design.json

ifneq ($(BUILD),$(LM_BUILD))
# The copy follows from the sources and the patches, which the checksums take.
$(INPUTS)/link_mask_synth.sum: releases/1.0/design.json $(RTL) $(LM_PATCHES) constraints/mpu_func.sdc tools/synth.tcl \
		tools/synth_patched.tcl $(PLATFORM)/files.tcl
$(LM_SYNTH)/1_synth.v: $(INPUTS)/link_mask_synth.sum | $(LM_SOURCE)/design.json
	mkdir -p $(LM_SYNTH)/logs
	$(SYNTHESIS) --run-record $(LM_SYNTH)/logs/1_synth.json tools/synth_patched.tcl $(PLATFORM) $(LM_SYNTH) \
		$(LM_SOURCE)/design.json > $(LM_SYNTH)/logs/1_synth.log 2>&1 || (tail -20 $(LM_SYNTH)/logs/1_synth.log; exit 1)
endif

link-mask-synth: $(LM_SYNTH)/1_synth.v

# The ECO reads release 1.1's final database and writes its own, with the
# GDS, views and picture by the flow's rules
LM_RUN = PLATFORM_DIR=$(PLATFORM) RESULTS_DIR=$(LM_BUILD) RELEASE_DIR=$(ECO_BUILD) \
	taskset -c $(LAYOUT_CPUS) $(LAYOUT) -threads $(LAYOUT_THREADS) -exit

ifneq ($(BUILD),$(LM_BUILD))
$(INPUTS)/link_mask.sum: $(ECO_BUILD)/6_final.odb $(FLOW_SETTINGS) eco/link_mask.tcl
$(LM_BUILD)/6_final.odb: $(INPUTS)/link_mask.sum
	mkdir -p $(LM_BUILD)/logs
	$(LM_RUN) -log $(LM_BUILD)/logs/link_mask.log eco/link_mask.tcl > /dev/null \
		|| (tail -20 $(LM_BUILD)/logs/link_mask.log; exit 1)
	grep '^link_mask:' $(LM_BUILD)/logs/link_mask.log | grep -v 'scan flop in front'
endif

$(LM_BUILD)/views/$(DESIGN).lef: ABSTRACT_OPTIONS = --end-spacing M4=0.048

.PHONY: link-mask-eco
link-mask-eco: $(LM_BUILD)/6_final.odb $(LM_SYNTH)/1_synth.v
	@$(call stale_outputs,$(LM_BUILD))
	$(MAKE) --no-print-directory BUILD=$(LM_BUILD) -o $(LM_BUILD)/6_final.odb \
		$(LM_BUILD)/6_final.gds $(LM_BUILD)/6_final.png $(VIEW_FILES:$(BUILD)/%=$(LM_BUILD)/%)

# Releases 2.0 and 2.1: the low-power respin of release 1.2, from its own RTL
# (rtl/, design.json) through every stage of the flow into a folder of its own,
# with the synthesis script of the respin and the layout settings of its
# variant: lp for release 2.0 (flow/settings_lp.tcl), lp21 for release 2.1
# (flow/settings_lp21.tcl on top). Their bench is release 1.2's, which make
# link-mask-source writes. Each variant has the targets VARIANT-synth,
# -place, -cts, -route, -final and VARIANT itself (layout, GDS, picture and
# views).
RESPINS := lp lp21
respin_build = build/$(DESIGN)_$(1)
respin_make = $(MAKE) --no-print-directory BUILD=$(call respin_build,$(1)) DESIGN_JSON=design.json \
	SYNTH_SCRIPT=tools/synth_lp.tcl SYNTH_SCRIPTS=tools/synth_lp.tcl FLOW_VARIANT=$(1)
LP_BUILD := $(call respin_build,lp)
LP21_BUILD := $(call respin_build,lp21)

define respin_targets
$(call respin_build,$(1))/views/$(DESIGN).lef: ABSTRACT_OPTIONS = --end-spacing M4=0.048

.PHONY: $(1)-synth $(1)-place $(1)-cts $(1)-route $(1)-final $(1)
$(1)-synth:
	$$(call respin_make,$(1)) $(call respin_build,$(1))/1_synth.v

$(1)-place:
	$$(call respin_make,$(1)) $(call respin_build,$(1))/3_place.odb

$(1)-cts:
	$$(call respin_make,$(1)) $(call respin_build,$(1))/4_cts.odb

$(1)-route:
	$$(call respin_make,$(1)) $(call respin_build,$(1))/5_route.odb

$(1)-final:
	$$(call respin_make,$(1)) $(call respin_build,$(1))/6_final.odb

$(1): link-mask-source
	$$(call respin_make,$(1)) $(call respin_build,$(1))/6_final.gds $(call respin_build,$(1))/6_final.png \
		$$(VIEW_FILES:$$(BUILD)/%=$(call respin_build,$(1))/%)

.PHONY: clock-report-$(1)
clock-report-$(1): $(1)
	$$(MAKE) --no-print-directory BUILD=$(call respin_build,$(1)) -o $(call respin_build,$(1))/6_final.odb clock-report
endef
$(foreach respin,$(RESPINS),$(eval $(call respin_targets,$(respin))))

# Release 2.2: configuration kept through a core reset and the revision code,
# mapped onto release 2.1's spare cells by a metal-only ECO on its final
# database (eco/config_keep.tcl). Its RTL is rtl/ and its bench and model are
# release 1.2's, each with the patches of eco/config_keep applied to a copy.
# That copy, synthesized with release 2.0's script, is the ECO's reference netlist.
CK_BUILD := build/$(DESIGN)_config_keep
CK_SOURCE := $(CK_BUILD)/source
CK_SYNTH := $(CK_BUILD)/synth
CK_SDC := constraints/$(DESIGN)_config_keep_func.sdc constraints/$(DESIGN)_config_keep_shift.sdc
CK_PATCHES := eco/config_keep/design.patch eco/config_keep/rtl.patch eco/config_keep/bench.patch eco/config_keep/model.patch

$(CK_SOURCE)/design.json: design.json $(wildcard rtl/*.sv) $(CK_PATCHES) | $(LM_SOURCE)/design.json
	rm -rf $(CK_SOURCE) $(CK_SOURCE).part
	mkdir -p $(CK_SOURCE).part
	sed -e 's|"build/$(DESIGN)_link_mask/source/|"$(CK_SOURCE)/|' -e 's|"rtl/|"$(CK_SOURCE)/rtl/|' design.json \
		> $(CK_SOURCE).part/design.json
	cp -r rtl $(LM_SOURCE)/tb $(LM_SOURCE)/model $(CK_SOURCE).part/
	for patch in $(CK_PATCHES); do patch -p1 -s -d $(CK_SOURCE).part < $$patch || exit 1; done
	mv $(CK_SOURCE).part $(CK_SOURCE)

.PHONY: config-keep-source config-keep-synth
config-keep-source: $(CK_SOURCE)/design.json

ifneq ($(BUILD),$(CK_BUILD))
$(INPUTS)/config_keep_synth.sum: design.json $(wildcard rtl/*.sv) eco/config_keep/rtl.patch constraints/mpu_func.sdc tools/synth_lp.tcl \
		$(PLATFORM)/files.tcl
$(CK_SYNTH)/1_synth.v: $(INPUTS)/config_keep_synth.sum | $(CK_SOURCE)/design.json
	mkdir -p $(CK_SYNTH)/logs
	$(SYNTHESIS) --run-record $(CK_SYNTH)/logs/1_synth.json tools/synth_lp.tcl $(PLATFORM) $(CK_SYNTH) \
		$(CK_SOURCE)/design.json > $(CK_SYNTH)/logs/1_synth.log 2>&1 || (tail -20 $(CK_SYNTH)/logs/1_synth.log; exit 1)
endif

config-keep-synth: $(CK_SYNTH)/1_synth.v

# The ECO reads release 2.1's final database with release 2.1's settings, and
# writes its own; GDS, views and picture follow by the flow's rules.
CK_RUN = PLATFORM_DIR=$(PLATFORM) RESULTS_DIR=$(CK_BUILD) RELEASE_DIR=$(LP21_BUILD) FLOW_VARIANT=lp21 \
	taskset -c $(LAYOUT_CPUS) $(LAYOUT) -threads $(LAYOUT_THREADS) -exit

ifneq ($(BUILD),$(CK_BUILD))
$(INPUTS)/config_keep.sum: $(LP21_BUILD)/6_final.odb $(FLOW_SETTINGS) eco/config_keep.tcl $(CK_SDC)
$(CK_BUILD)/6_final.odb: $(INPUTS)/config_keep.sum
	mkdir -p $(CK_BUILD)/logs
	$(CK_RUN) -log $(CK_BUILD)/logs/config_keep.log eco/config_keep.tcl > /dev/null \
		|| (tail -20 $(CK_BUILD)/logs/config_keep.log; exit 1)
	grep '^config_keep:' $(CK_BUILD)/logs/config_keep.log
endif

$(CK_BUILD)/views/$(DESIGN).lef: ABSTRACT_OPTIONS = --end-spacing M4=0.048

.PHONY: config-keep-eco config-keep-layout
config-keep-layout: lp21-final $(CK_BUILD)/6_final.odb

config-keep-eco: $(CK_BUILD)/6_final.odb $(CK_SYNTH)/1_synth.v
	@$(call stale_outputs,$(CK_BUILD))
	$(MAKE) --no-print-directory BUILD=$(CK_BUILD) FLOW_VARIANT=lp21 EXTRA_SDC="$(CK_SDC)" -o $(CK_BUILD)/6_final.odb \
		$(CK_BUILD)/6_final.gds $(CK_BUILD)/6_final.png $(VIEW_FILES:$(BUILD)/%=$(CK_BUILD)/%)

# Clock latency by kind of pin, and the load and edge at each clock pin, at
# each corner in func, from the hand-off netlist and SPEF (flow/clock_latency.tcl).
# For a respin: make clock-report-lp21, which builds the respin first and takes
# its database as up to date.
CLOCK_REPORT = $(BUILD)/clock_report

$(CLOCK_REPORT)/%.txt: $(VIEW_FILES) flow/clock_latency.tcl constraints/$(DESIGN)_func.sdc
	mkdir -p $(CLOCK_REPORT)
	CORNER=$* MODE=func PLATFORM_DIR=$(PLATFORM) RESULTS_DIR=$(BUILD) taskset -c $(LAYOUT_CPUS) $(STA) -no_init \
		-no_splash -threads 4 -exit flow/clock_latency.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)
	grep -E '^(latency|port_slew|port_load)' $@.log > $@

.PHONY: clock-report
clock-report: $(foreach corner,$(VIEW_CORNERS),$(CLOCK_REPORT)/$(corner).txt)
	@cat $^

.PHONY: floorplan-check
floorplan-check: $(BUILD)/3_place.odb
	$(PYTHON) checks/floorplan_check.py --def $(BUILD)/3_place.def --netlist $(BUILD)/1_synth.v --platform $(PLATFORM)

CHECKED_GDS ?= $(BUILD)/6_final.gds

.PHONY: gds-check
gds-check: $(CHECKED_GDS)
	@$(call check_gds,$(CHECKED_GDS))

# Copies of the final GDS with one fault each, made by
# tests/cases/gds_damage.py. Each must fail the GDS checks with its own
# message, and the final GDS must pass them first. Outside CI.
GDS_CASE := $(BUILD)/gds_case
GDS_FAULTS := notch m8 outside empty_cell no_top unreadable

.PHONY: gds-case
gds-case: $(BUILD)/6_final.gds tests/cases/gds_damage.py $(GDS_CHECKS) flow/floorplan.cfg
	@$(call check_gds,$(BUILD)/6_final.gds)
	@$(STREAM_PYTHON) tests/cases/gds_damage.py --top $(DESIGN) $(addprefix --sram ,$(SRAMS)) $(BUILD)/6_final.gds $(GDS_CASE)
	@for fault in $(GDS_FAULTS); do \
		case $$fault in \
			notch) expected="in the notch" ;; \
			m8) expected="above M7" ;; \
			outside) expected="outside the die" ;; \
			empty_cell) expected="is not an SRAM" ;; \
			no_top) expected="has no cell" ;; \
			unreadable) expected="cannot be read" ;; \
		esac; \
		if $(call check_gds,$(GDS_CASE)/$$fault.gds) > $(GDS_CASE)/$$fault.log 2>&1; then \
			echo "gds-case: $$fault.gds passes the checks"; exit 1; \
		fi; \
		grep -q "FAIL.*$$expected" $(GDS_CASE)/$$fault.log \
			|| { echo "gds-case: $$fault.gds fails, but not with \"$$expected\""; cat $(GDS_CASE)/$$fault.log; exit 1; }; \
		grep FAIL $(GDS_CASE)/$$fault.log; \
	done
	@echo "gds-case: all $(words $(GDS_FAULTS)) damaged copies fail"

# Cell counts of the final layout, held to the goals in CELL_GOALS
# (for example --max-cells 82000 --max-hold 1500) when these are given
CELL_GOALS ?=

.PHONY: cell-count
cell-count: $(BUILD)/6_final.odb checks/cell_count.py
	$(PYTHON) checks/cell_count.py --def $(BUILD)/6_final.def --netlist $(BUILD)/6_final.v \
		--platform $(PLATFORM) $(CELL_GOALS)

# Small DEFs made by tests/cases/cell_count/make_cases.py. The sound one must
# pass, then fail on goals below its counts, and each other one must fail.
CELL_CASE := $(BUILD)/cell_count_case
CELL_FAULTS := truncated miscount unparsed unplaced unknown_master outline missing

.PHONY: cell-count-case
cell-count-case: checks/cell_count.py tests/cases/cell_count/make_cases.py $(PLATFORM)/files.tcl
	@$(PYTHON) tests/cases/cell_count/make_cases.py $(CELL_CASE)
	@$(PYTHON) checks/cell_count.py --def $(CELL_CASE)/sound.def --platform $(PLATFORM) \
		> $(CELL_CASE)/sound.log 2>&1 || { cat $(CELL_CASE)/sound.log; exit 1; }
	@grep -E '^(placed cells|hold repair cells|spare cells|cell count)' $(CELL_CASE)/sound.log
	@for fault in goals $(CELL_FAULTS); do \
		options="--def $(CELL_CASE)/$$fault.def"; \
		case $$fault in \
			goals) expected="above the goal"; options="--def $(CELL_CASE)/sound.def --max-cells 4 --max-hold 1" ;; \
			truncated) expected="ends inside COMPONENTS" ;; \
			miscount) expected="declares 11 entries and holds 10" ;; \
			unparsed) expected="unparsed DEF statement .SLOTS" ;; \
			unplaced) expected="is not placed" ;; \
			unknown_master) expected="without a LEF size" ;; \
			outline) expected="is not the outline" ;; \
			missing) expected="No such file" ;; \
		esac; \
		if $(PYTHON) checks/cell_count.py $$options --platform $(PLATFORM) > $(CELL_CASE)/$$fault.log 2>&1; then \
			echo "cell-count-case: $$fault passes"; exit 1; \
		fi; \
		grep -q "^FAIL.*$$expected" $(CELL_CASE)/$$fault.log \
			|| { echo "cell-count-case: $$fault fails, but not with \"$$expected\""; cat $(CELL_CASE)/$$fault.log; exit 1; }; \
		grep '^FAIL' $(CELL_CASE)/$$fault.log; \
	done
	@echo "cell-count-case: the sound DEF passes and all $(words goals $(CELL_FAULTS)) faults fail"

# Power plan of release 2.0, measured on release 1.2: its layout, a sign-off
# power run of it (signoff run signoff/mpu_link_mask.toml --only power,ir) and
# the load-enable duty of its RTL on the bench's workload. Outside CI.
POWER_RUN ?= build/signoff/$(DESIGN)_link_mask
POWER_PLAN ?= build/power_plan
POWER_CPUS ?= 0-1
VERILATOR ?= verilator
STA ?= sta
KIT_LIBRARIES ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(POWER_PLAN)/obj/enable_duty: flow/enable_duty.sv tb/icg_cell.sv $(LM_SOURCE)/design.json
	mkdir -p $(POWER_PLAN)
	taskset -c $(POWER_CPUS) $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module enable_duty --Mdir $(POWER_PLAN)/obj -j 2 -O1 -Itb -o enable_duty \
		models/fakeram7_128x64.sv models/fakeram7_256x32.sv tb/icg_cell.sv \
		$$($(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design["files"] + design["bench"]["files"]))' $(LM_SOURCE)/design.json) \
		flow/enable_duty.sv > $(POWER_PLAN)/enable_duty_build.log 2>&1 || (tail -20 $(POWER_PLAN)/enable_duty_build.log; exit 1)

# The second count covers only the bench's traffic, whose bounds the first run prints
$(POWER_PLAN)/duty_workload.txt $(POWER_PLAN)/duty_traffic.txt: $(POWER_PLAN)/obj/enable_duty
	taskset -c $(POWER_CPUS) $< +test=workload > $(POWER_PLAN)/duty_workload.txt
	begin=$$(awk '$$1 == "FIGURE" && $$2 == "traffic_begin_ns" { print $$3 }' $(POWER_PLAN)/duty_workload.txt); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "traffic_end_ns" { print $$3 }' $(POWER_PLAN)/duty_workload.txt); \
	[ -n "$$begin" ] && [ -n "$$end" ] || { echo "power-plan: the workload run gave no traffic window"; exit 1; }; \
	taskset -c $(POWER_CPUS) $< +test=workload +window_begin_ns=$$begin +window_end_ns=$$end > $(POWER_PLAN)/duty_traffic.txt

$(POWER_PLAN)/hold_%.tsv: flow/hold_paths.tcl $(LM_BUILD)/6_final.v $(LM_BUILD)/6_final.spef constraints/$(DESIGN)_func.sdc
	mkdir -p $(POWER_PLAN)
	PLATFORM_DIR=$(PLATFORM) LAYOUT_DIR=$(LM_BUILD) CORNER=$* MODE=func OUTPUT=$@ \
		taskset -c $(word 1,$(subst -, ,$(POWER_CPUS))) $(STA) -threads 1 -exit flow/hold_paths.tcl > $(POWER_PLAN)/hold_$*.log 2>&1 \
		|| (tail -20 $(POWER_PLAN)/hold_$*.log; exit 1)

POWER_PLAN_INPUTS = --limits signoff/$(DESIGN).limits.toml --libraries $(KIT_LIBRARIES) \
	--registers $(LM_SYNTH)/1_synth_registers.tsv --netlist $(LM_BUILD)/6_final.v \
	--duty $(POWER_PLAN)/duty_workload.txt --duty-traffic $(POWER_PLAN)/duty_traffic.txt \
	--hold-fast $(POWER_PLAN)/hold_fast.tsv --hold-slow $(POWER_PLAN)/hold_slow.tsv

.PHONY: power-plan power-plan-case
power-plan: flow/power_plan.py $(POWER_PLAN)/duty_workload.txt $(POWER_PLAN)/hold_fast.tsv $(POWER_PLAN)/hold_slow.tsv
	$(PYTHON) flow/power_plan.py --signoff $(POWER_RUN) $(POWER_PLAN_INPUTS) > $(POWER_PLAN)/plan.rst
	@echo "power-plan: tables in $(POWER_PLAN)/plan.rst"

# The plan must stop on a power run whose instance table was cut short
power-plan-case: flow/power_plan.py tests/cases/power_plan/cut_run.py $(POWER_PLAN)/duty_workload.txt \
		$(POWER_PLAN)/hold_fast.tsv $(POWER_PLAN)/hold_slow.tsv
	$(PYTHON) tests/cases/power_plan/cut_run.py $(POWER_RUN) $(POWER_PLAN)/cut_run
	@if $(PYTHON) flow/power_plan.py --signoff $(POWER_PLAN)/cut_run $(POWER_PLAN_INPUTS) \
			> /dev/null 2> $(POWER_PLAN)/cut_run.log; then \
		echo "power-plan-case: the cut run gives a plan"; exit 1; \
	fi
	@grep -q "instances.tsv:[0-9]*: [0-9] fields, 6 expected" $(POWER_PLAN)/cut_run.log \
		|| { echo "power-plan-case: the cut run fails, but not on its instance table"; cat $(POWER_PLAN)/cut_run.log; exit 1; }
	@cat $(POWER_PLAN)/cut_run.log

# Landing checks and sign-off steps, which name the folders above
include ci.mk
