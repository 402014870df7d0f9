# Landing checks and the full sign-off run, included by the Makefile

SIGNOFF ?= signoff
CONFIG := signoff/mpu.toml

# Landing checks of the release that ships (release 2.2)
# The sources, the reference synthesis and the flow of rtl/ come first, since
# both lanes read them. CI_LISTED takes a step whose failure signoff/pending
# lists, as --listed 'TARGET=TEXT' with the start of its listed log line.
CI_INPUTS := run-steps-case platform config-keep-source config-keep-synth lp21-final
CI_RTL := ck-bench equiv-rtl-ck
CI_LAYOUT := config-keep-layout config-keep-case flow-gate-ck equiv-ck equiv-netlist-ck floorplan-check-ck \
	scan-check-ck reset-check-ck vt-check-ck cell-count-ck clock-root-ck early-lp21 flow-gate-lp21 flow-gate-case \
	equiv-lp21 lp-bench
CI_LISTED :=

.PHONY: ci model-test bench early flow-gate equiv scan-check reset-check vt-check signoff

ci:
	checks/run_steps.sh $(CI_LISTED) $(CI_INPUTS) --lane $(CI_RTL) --lane $(CI_LAYOUT)

# The tally must take the listed miss alone, and fail a listed step that fails in
# another way, a miss without its row in tests/cases/run_steps/pending, and a
# verdict that is not at the start of a line.
RUN_STEPS_CASE = $(abspath $(BUILD))/run_steps_case
RUN_STEPS_BAD = differs:differs no-answer-unlisted:no-answer-unlisted answer-inside:answer-inside

.PHONY: run-steps-case
run-steps-case: checks/run_steps.sh tests/cases/run_steps/Makefile tests/cases/run_steps/pending
	@mkdir -p $(RUN_STEPS_CASE)
	@cd tests/cases/run_steps && STEPS_DIR=$(RUN_STEPS_CASE)/sound PENDING=pending ../../../checks/run_steps.sh \
			--listed 'no-answer=EQUIV FAIL: no answer' sound --lane no-answer > $(RUN_STEPS_CASE)/sound.log 2>&1 \
		|| { echo "run-steps-case: the listed miss fails the run"; cat $(RUN_STEPS_CASE)/sound.log; exit 1; }
	@grep -q '^LISTED no-answer' $(RUN_STEPS_CASE)/sound.log \
		|| { echo "run-steps-case: the listed miss is not reported"; cat $(RUN_STEPS_CASE)/sound.log; exit 1; }
	@tail -1 $(RUN_STEPS_CASE)/sound.log
	@for entry in $(RUN_STEPS_BAD); do \
		name=$${entry%%:*}; target=$${entry#*:}; \
		if (cd tests/cases/run_steps && STEPS_DIR=$(RUN_STEPS_CASE)/$$name PENDING=pending ../../../checks/run_steps.sh \
				--listed "$$target=EQUIV FAIL: no answer" sound --lane $$target) > $(RUN_STEPS_CASE)/$$name.log 2>&1; then \
			echo "run-steps-case: $$name passes"; exit 1; \
		fi; \
		grep -q "^FAIL $$target" $(RUN_STEPS_CASE)/$$name.log \
			|| { echo "run-steps-case: $$name fails, but not on $$target"; cat $(RUN_STEPS_CASE)/$$name.log; exit 1; }; \
		echo "$$name: $$(tail -1 $(RUN_STEPS_CASE)/$$name.log)"; \
	done

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# Lock, design, bench and mutants need only the sources, and the platform for
# the extraction rules that the corners name
bench: $(PLATFORM)/files.tcl
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

early: $(BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/3_place.def

# The router's markers, antennas, limits and slack of the final layout
flow-gate: $(BUILD)/6_final.odb
	$(PYTHON) checks/flow_gate.py --build $(BUILD)

# Copies of release 2.1's final log and reports, each with one fault made by
# tests/cases/flow_gate/make_cases.py. The sound copy and a negative slack that
# the pending list names must pass, and each other copy must fail.
FLOW_GATE_CASE = $(BUILD)/flow_gate_case
FLOW_GATE_FAULTS = drc_marker:flow_router_violations negative_setup:flow_slow_setup_slack_ps \
	missing_figure:flow_fast_hold_slack_ps missing_report:6_final_antennas.rpt

.PHONY: flow-gate-case
flow-gate-case: lp21-final checks/flow_gate.py tests/cases/flow_gate/make_cases.py
	@$(PYTHON) tests/cases/flow_gate/make_cases.py --build $(LP21_BUILD) --out $(FLOW_GATE_CASE)
	@for case in sound:pending listed_setup:listed_pending; do \
		name=$${case%%:*}; pending=$${case#*:}; \
		$(PYTHON) checks/flow_gate.py --build $(FLOW_GATE_CASE)/$$name --pending $(FLOW_GATE_CASE)/$$pending \
			> $(FLOW_GATE_CASE)/$$name.log 2>&1 || { echo "flow-gate-case: $$name fails"; cat $(FLOW_GATE_CASE)/$$name.log; exit 1; }; \
		echo "$$name: $$(tail -1 $(FLOW_GATE_CASE)/$$name.log)"; \
	done
	@grep -q '^flow_slow_setup_slack_ps = -3 (listed in pending)' $(FLOW_GATE_CASE)/listed_setup.log \
		|| { echo "flow-gate-case: the listed slack is not reported as listed"; exit 1; }
	@for fault in $(FLOW_GATE_FAULTS); do \
		name=$${fault%%:*}; expected=$${fault#*:}; \
		if $(PYTHON) checks/flow_gate.py --build $(FLOW_GATE_CASE)/$$name --pending $(FLOW_GATE_CASE)/pending \
				> $(FLOW_GATE_CASE)/$$name.log 2>&1; then \
			echo "flow-gate-case: $$name passes"; exit 1; \
		fi; \
		grep -q "$$expected.*FAIL\|FAIL.*$$expected" $(FLOW_GATE_CASE)/$$name.log \
			|| { echo "flow-gate-case: $$name fails, but not on $$expected"; cat $(FLOW_GATE_CASE)/$$name.log; exit 1; }; \
		echo "$$name: $$(grep -m1 "$$expected" $(FLOW_GATE_CASE)/$$name.log)"; \
	done

equiv: $(BUILD)/6_final.odb
	tools/equiv.sh $(BUILD)/6_final.v

scan-check: $(BUILD)/6_final.odb
	tools/scan_shift.sh $(BUILD)/6_final.v

# Four states after reset, on the RTL and on the final netlist
reset-check: $(BUILD)/6_final.odb
	tools/xsim.sh
	tools/xsim.sh $(BUILD)/6_final.v

# Copies of the final netlist with one control register's data input left
# open by tests/cases/reset_x/damage.py. Each must fail. Outside CI.
RESET_CASES = $(BUILD)/reset_x_cases
RESET_FAULTS = sorter.prim_valid\$$_DFF_P_:prim_valid slave.state[0]\$$_SDFFE_PP0P_:ahb_hreadyout

.PHONY: reset-check-bad
reset-check-bad: $(BUILD)/6_final.odb tests/cases/reset_x/damage.py
	@mkdir -p $(RESET_CASES)
	@status=0; for fault in $(RESET_FAULTS); do \
		register=$${fault%%:*}; output=$${fault##*:}; \
		$(PYTHON) tests/cases/reset_x/damage.py --register "$$register" $(BUILD)/6_final.v $(RESET_CASES)/$$output.v || exit 1; \
		if tools/xsim.sh $(RESET_CASES)/$$output.v > $(RESET_CASES)/$$output.log 2>&1; then \
			echo "reset-check-bad: the netlist with $$register open passes"; status=1; \
		elif ! grep -q "^unknown after reset: $$output" $(RESET_CASES)/$$output.log; then \
			echo "reset-check-bad: the netlist with $$register open fails, but not on $$output"; status=1; \
		fi; \
		grep -E '^(unknown after reset|RESET X FAIL)' $(RESET_CASES)/$$output.log; \
	done; \
	[ $$status -eq 0 ] && echo "PASS reset-check rejects every damaged netlist" || echo "FAIL reset-check-bad"; \
	exit $$status

vt-check: $(BUILD)/6_final.odb
	$(PYTHON) checks/vt_mix.py $(BUILD)/6_final.def

# Everything from a clean checkout to the GDS, the whole sign-off run and the
# project's own checks, on the layout that ships now (release 2.2). Releases
# 1.0 to 2.1 are rebuilt byte for byte first, since release 2.2 is an ECO on
# release 2.1's database, whose frozen check and mask comparison start there,
# and their own sign-off runs stay as make signoff-1.0 to signoff-2.1.
SIGNOFF_STEPS := gds pin-eco link-mask-eco lp-final place-same-lp21 lp21 release-inputs config-keep-eco \
	mask-compare-ck mask-compare-case lef-check-ck full-signoff-ck views-timing-ck gate-timing-ck \
	floorplan-check-ck flow-gate-ck equiv-ck scan-check-ck reset-check-ck vt-check-ck cell-count-ck clock-root-ck
SIGNOFF_STEPS_2.1 := gds pin-eco link-mask-eco lp-final place-same-lp21 lp21 release-inputs lef-check-lp21 \
	full-signoff-lp21 views-timing-lp21 gate-timing-lp21 floorplan-check-lp21 flow-gate-lp21 equiv-lp21 \
	scan-check-lp21 reset-check-lp21 vt-check-lp21 cell-count-lp21
SIGNOFF_STEPS_1.0 := gds views lef-check full-signoff views-timing floorplan-check flow-gate equiv scan-check \
	reset-check vt-check
SIGNOFF_STEPS_1.1 := pin-eco lef-check-eco full-signoff-eco views-timing-eco equiv-eco scan-check-eco \
	reset-check-eco vt-check-eco
SIGNOFF_STEPS_1.2 := gds pin-eco link-mask-eco release-inputs lef-check-lm full-signoff-lm views-timing-lm \
	floorplan-check-lm flow-gate-lm equiv-lm scan-check-lm reset-check-lm vt-check-lm
SIGNOFF_STEPS_2.0 := gds pin-eco link-mask-eco release-inputs lp lef-check-lp full-signoff-lp views-timing-lp \
	gate-timing-lp floorplan-check-lp flow-gate-lp equiv-lp scan-check-lp reset-check-lp vt-check-lp cell-count-lp

.PHONY: full-signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-2.0 signoff-2.1 release-inputs
signoff:
	checks/run_steps.sh $(SIGNOFF_STEPS)

signoff-1.0:
	checks/run_steps.sh $(SIGNOFF_STEPS_1.0)

signoff-1.1:
	checks/run_steps.sh $(SIGNOFF_STEPS_1.0) $(SIGNOFF_STEPS_1.1)

signoff-1.2:
	checks/run_steps.sh $(SIGNOFF_STEPS_1.2)

signoff-2.0:
	checks/run_steps.sh $(SIGNOFF_STEPS_2.0)

signoff-2.1:
	checks/run_steps.sh $(SIGNOFF_STEPS_2.1)

full-signoff: $(BUILD)/6_final.gds
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS)

# The final DEF and netlist of releases 1.0 to 2.1 against their checksums
release-inputs: pin-eco link-mask-eco lp-final lp21-final
	sha256sum -c runs/release_inputs.sha256

# Release 1.1: sign-off of the pin ECO's layout, and the project's checks on its
# netlist, layout and views
ECO_CONFIG := signoff/mpu_pin_eco.toml
ECO_SIGNOFF_RESULTS := build/signoff/$(DESIGN)_pin_eco

.PHONY: full-signoff-eco views-timing-eco equiv-eco scan-check-eco reset-check-eco vt-check-eco
full-signoff-eco: pin-eco
	$(SIGNOFF) run $(ECO_CONFIG) $(ECO_SIGNOFF_FLAGS)

views-timing-eco: pin-eco
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SIGNOFF_RESULTS=$(ECO_SIGNOFF_RESULTS) \
		-o $(ECO_BUILD)/6_final.odb views-timing

equiv-eco: pin-eco
	tools/equiv.sh $(ECO_BUILD)/6_final.v

scan-check-eco: pin-eco
	tools/scan_shift.sh $(ECO_BUILD)/6_final.v

reset-check-eco: pin-eco
	tools/xsim.sh $(ECO_BUILD)/6_final.v

vt-check-eco: pin-eco
	$(PYTHON) checks/vt_mix.py $(ECO_BUILD)/6_final.def

# Release 1.2: the patched bench, the ECO's sign-off and the project's checks
# on its netlist, layout and views. The checks of the RTL take the patched copy.
LM_CONFIG := signoff/mpu_link_mask.toml
LM_SIGNOFF_RESULTS := build/signoff/$(DESIGN)_link_mask
LM_DESIGN = DESIGN_JSON=$(LM_SOURCE)/design.json

.PHONY: link-mask-bench link-mask-layout full-signoff-lm views-timing-lm floorplan-check-lm flow-gate-lm equiv-lm scan-check-lm \
	reset-check-lm vt-check-lm
link-mask-bench: $(LM_SOURCE)/design.json $(PLATFORM)/files.tcl
	cd $(LM_SOURCE) && $(PYTHON) -m pytest -q model/test_model.py
	$(SIGNOFF) run $(LM_CONFIG) --only lock,design,bench

link-mask-layout: $(LM_BUILD)/6_final.odb

full-signoff-lm: link-mask-eco
	$(SIGNOFF) run $(LM_CONFIG) $(LM_SIGNOFF_FLAGS)

views-timing-lm: link-mask-eco
	$(MAKE) --no-print-directory BUILD=$(LM_BUILD) SIGNOFF_RESULTS=$(LM_SIGNOFF_RESULTS) \
		-o $(LM_BUILD)/6_final.odb views-timing

floorplan-check-lm: $(LM_BUILD)/6_final.odb $(LM_SYNTH)/1_synth.v
	$(PYTHON) checks/floorplan_check.py --def $(LM_BUILD)/6_final.def --netlist $(LM_SYNTH)/1_synth.v \
		--platform $(PLATFORM) --notch-clearance M4=0.072 --notch-clearance M5=0.072

flow-gate-lm: $(LM_BUILD)/6_final.odb
	$(PYTHON) checks/flow_gate.py --build $(LM_BUILD) --log $(LM_BUILD)/logs/link_mask.log

equiv-lm: $(LM_BUILD)/6_final.odb $(LM_SYNTH)/1_synth.v
	$(LM_DESIGN) tools/equiv.sh $(LM_BUILD)/6_final.v $(LM_SYNTH)/1_synth_stages

scan-check-lm: $(LM_BUILD)/6_final.odb
	tools/scan_shift.sh $(LM_BUILD)/6_final.v

reset-check-lm: $(LM_BUILD)/6_final.odb
	$(LM_DESIGN) tools/xsim.sh
	$(LM_DESIGN) tools/xsim.sh $(LM_BUILD)/6_final.v

vt-check-lm: $(LM_BUILD)/6_final.odb
	$(PYTHON) checks/vt_mix.py $(LM_BUILD)/6_final.def

# Protocol models of the alignment buffer, outside CI
.PHONY: model
model:
	murphi/run.sh

# Bump feed points for the drop analysis, generated from the outline and the grid
signoff/bumps.toml: flow/floorplan.cfg flow/pdn.tcl flow/bumps.py
	$(PYTHON) flow/bumps.py --output $@

.PHONY: bumps
bumps: signoff/bumps.toml

# Static drop what-ifs for the grid and the bump map, on the final layout and
# the instance powers of a sign-off power run (doc/power.rst). The router's own
# drop solver disagrees with sign-off's, so OpenROAD runs it.
PLANNER ?= openroad
PLAN_NET ?= VSS
PLAN_POWER ?= build/signoff/mpu/power/instances.tsv
PLAN_OUT ?= $(BUILD)/plan/$(PLAN_NET)

.PHONY: grid-plan
grid-plan: $(BUILD)/6_final.odb signoff/bumps.toml
	mkdir -p $(dir $(PLAN_OUT))
	PLATFORM_DIR=$(PLATFORM) RESULTS_DIR=$(BUILD) PLAN_NET=$(PLAN_NET) PLAN_OUT=$(PLAN_OUT) \
		PLAN_DEF=$(BUILD)/6_final.def PLAN_POWER=$(PLAN_POWER) PLAN_BUMPS=signoff/bumps.toml \
		$(PLANNER) -no_splash -exit flow/grid_plan.tcl | grep -E '^plan:|IR drop|Percentage'

# The ECO stage on a routed copy with setup, hold and slew faults put in by
# tests/cases/eco_damage.tcl, outside CI
ECO_CASE := $(BUILD)/eco_case
ECO_CASE_RUN = PLATFORM_DIR=$(PLATFORM) RESULTS_DIR=$(ECO_CASE) SOURCE_DIR=$(BUILD) \
	taskset -c $(LAYOUT_CPUS) $(LAYOUT) -threads $(LAYOUT_THREADS) -exit

.PHONY: eco-case
eco-case: $(BUILD)/5_route.odb tests/cases/eco_damage.tcl flow/eco.tcl
	mkdir -p $(ECO_CASE)
	$(ECO_CASE_RUN) -log $(ECO_CASE)/damage.log tests/cases/eco_damage.tcl > /dev/null
	$(ECO_CASE_RUN) -log $(ECO_CASE)/eco.log flow/eco.tcl > /dev/null
	grep -E '^(damage|eco):' $(ECO_CASE)/damage.log $(ECO_CASE)/eco.log

# The hand-off abstract: its pins against the final DEF, then the two layout
# checks of tools/flow.mk
.PHONY: lef-check lef-pins
lef-pins: $(ABSTRACT) $(BUILD)/6_final.odb checks/abstract_pins.py
	$(PYTHON) checks/abstract_pins.py --lef $(ABSTRACT) --def $(BUILD)/6_final.def

lef-check: lef-pins lef-layout lef-notch

# Release 1.1: the stand-in fills the notch and faces every link pin of the
# final DEF on its layer and track, and both routers route the test top
$(BUILD)/link_receiver.lef: $(BUILD)/6_final.def tests/cases/link_receiver.py
	$(PYTHON) tests/cases/link_receiver.py --gap 0 --facing $(BUILD)/6_final.def --output $@

.PHONY: lef-check-eco lef-check-lm
lef-check-eco:
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb \
		RECEIVER=$(ECO_BUILD)/link_receiver.lef NOTCH_ROUTERS="layout openroad" lef-check

lef-check-lm: link-mask-eco
	$(MAKE) --no-print-directory BUILD=$(LM_BUILD) -o $(LM_BUILD)/6_final.odb \
		RECEIVER=$(LM_BUILD)/link_receiver.lef NOTCH_ROUTERS="layout openroad" lef-check

# Faulty inputs that lef-check must reject, outside CI: the whole-box abstract
# of the old flow, a moved pin, slots three spacings wide, which
# uncover wires of the block, and a stand-in that reaches into the L. Release
# 1.1's abstract with a link pin moved off its track, or pulled back from the
# notch edge, must fail the notch test beside the stand-in that abuts the block.
# Each case is name:build:abstract:stand-in:routers.
LEF_CASES = $(BUILD)/lef_cases
ECO_LEF_CASES = $(ECO_BUILD)/lef_cases
LEF_BAD_CASES = box:$(BUILD):$(LEF_CASES)/box.lef:$(RECEIVER):layout \
	moved_pin:$(BUILD):$(LEF_CASES)/moved_pin.lef:$(RECEIVER):layout \
	wide_slots:$(BUILD):$(LEF_CASES)/wide_slots.lef:$(RECEIVER):layout \
	oversize_receiver:$(BUILD):$(ABSTRACT):$(LEF_CASES)/oversize_receiver.lef:layout \
	moved_pin_eco:$(ECO_BUILD):$(ECO_LEF_CASES)/moved_pin.lef:$(ECO_BUILD)/link_receiver.lef:layout \
	pulled_back:$(ECO_BUILD):$(ECO_LEF_CASES)/pulled_back.lef:$(ECO_BUILD)/link_receiver.lef:layout,openroad

.PHONY: lef-cases lef-check-bad
lef-cases: $(VIEWS)/$(DESIGN).lef
	mkdir -p $(LEF_CASES) $(ECO_LEF_CASES)
	$(PYTHON) tests/cases/bad_abstracts.py --abstract $(VIEWS)/$(DESIGN).lef --out $(LEF_CASES) --cases box moved_pin
	$(PYTHON) flow/abstract_lef.py --box $(BUILD)/views_abstract_box.lef --tech $(PLATFORM)/asap7_tech_7m.lef \
		--slot-spacing 0.072 --output $(LEF_CASES)/wide_slots.lef
	$(PYTHON) tests/cases/link_receiver.py --gap -1.08 --output $(LEF_CASES)/oversize_receiver.lef
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb \
		$(ECO_BUILD)/views/$(DESIGN).lef $(ECO_BUILD)/link_receiver.lef
	$(PYTHON) tests/cases/bad_abstracts.py --abstract $(ECO_BUILD)/views/$(DESIGN).lef --out $(ECO_LEF_CASES) \
		--cases moved_pin pulled_back

# The inner make takes the final layout as up to date, which lef-cases has made
# it, so that it never walks the stages again.
lef-check-bad: lef-cases
	@status=0; for entry in $(LEF_BAD_CASES); do \
		set -- $$(echo $$entry | tr : ' '); \
		echo "=== $$1"; \
		if $(MAKE) -k --no-print-directory -o $$2/6_final.odb lef-check BUILD=$$2 ABSTRACT=$$3 RECEIVER=$$4 \
				NOTCH_ROUTERS="$$(echo $$5 | tr , ' ')" LEF_CHECK=$$2/lef_cases/$$1 > $$2/lef_cases/$$1.log 2>&1; then \
			echo "$$1: accepted by lef-check"; status=1; \
		elif ! grep -q '^FAIL' $$2/lef_cases/$$1.log; then \
			echo "$$1: lef-check stopped without a verdict"; tail -5 $$2/lef_cases/$$1.log; status=1; \
		fi; \
		grep -E '^(PASS|FAIL)' $$2/lef_cases/$$1.log; \
	done; \
	[ $$status -eq 0 ] && echo "PASS lef-check rejects every faulty case" || echo "FAIL lef-check-bad"; \
	exit $$status

# CHIP_EXTRA_SDC names chip constraints that a release adds, one file a mode
# (PREFIX_func.sdc, PREFIX_shift.sdc).
CHIP_EXTRA_SDC ?=

# Hand-off views timed alone in OpenSTA against the whole sign-off run, outside
# CI: the netlist with its SPEF and each mode's SDC, and each corner's timing
# model in a chip-level view of its ports
STA ?= sta
TIMING_CPUS ?= $(LAYOUT_CPUS)
TIMING_THREADS ?= 4
SIGNOFF_RESULTS ?= build/signoff/$(DESIGN)
VIEWS_TIMING = $(BUILD)/views_timing
VIEWS_SPEF ?= $(VIEWS)/$(DESIGN).spef
TIMING_RUNS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
STA_RUN = PLATFORM_DIR=$(PLATFORM) taskset -c $(TIMING_CPUS) $(STA) -no_init -no_splash -threads $(TIMING_THREADS) -exit

$(VIEWS_TIMING)/views_%.txt: $(VIEW_FILES) checks/views_timing.tcl
	mkdir -p $(VIEWS_TIMING)
	rm -f $@
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEWS_DIR=$(VIEWS) \
		VIEWS_SPEF=$(VIEWS_SPEF) WORK_DIR=$(VIEWS_TIMING) \
		$(STA_RUN) checks/views_timing.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	grep '^views: ' $@.log > $@

$(VIEWS_TIMING)/$(DESIGN)_chip.v: $(VIEWS)/$(DESIGN).lef checks/chip_wrapper.py
	$(PYTHON) checks/chip_wrapper.py --netlist $(VIEWS)/$(DESIGN).v --output $@

# The model's session takes the reference registers' arrivals from the flat one
$(VIEWS_TIMING)/model_%.txt: $(VIEWS_TIMING)/views_%.txt $(VIEW_FILES) $(VIEWS_TIMING)/$(DESIGN)_chip.v \
		checks/model_timing.tcl checks/chip_func.sdc checks/chip_shift.sdc \
		$(foreach extra,$(CHIP_EXTRA_SDC),$(extra)_func.sdc $(extra)_shift.sdc)
	rm -f $@
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		VIEW_MODEL=$(VIEWS)/$(DESIGN)_$(word 2,$(subst _, ,$*)).lib CHIP_WRAPPER=$(VIEWS_TIMING)/$(DESIGN)_chip.v \
		CHIP_SDC="checks/chip_$(word 1,$(subst _, ,$*)).sdc $(foreach extra,$(CHIP_EXTRA_SDC),$(extra)_$(word 1,$(subst _, ,$*)).sdc)" \
		REFERENCE_RESULTS=$(VIEWS_TIMING)/views_$*.txt \
		$(STA_RUN) checks/model_timing.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	grep '^model: ' $@.log > $@

.PHONY: views-timing
views-timing: $(foreach run,$(TIMING_RUNS),$(VIEWS_TIMING)/views_$(run).txt $(VIEWS_TIMING)/model_$(run).txt)
	$(PYTHON) checks/views_compare.py --report $(SIGNOFF_RESULTS)/report.json --timing $(SIGNOFF_RESULTS)/timing \
		--views $(VIEWS) --results $(VIEWS_TIMING)

# Clock gate enables in both modes and the scan enable in shift mode, at SS and
# FF on the hand-off netlist and SPEF (checks/gate_timing.tcl). Sign-off holds
# scan_en by case analysis in both of its modes, so this is where it is timed.
GATE_TIMING = $(BUILD)/gate_timing
GATE_RUNS = $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner)))

$(GATE_TIMING)/%.txt: $(VIEW_FILES) checks/gate_timing.tcl
	mkdir -p $(GATE_TIMING)
	rm -f $@
	GATE_MODE=$(word 1,$(subst _, ,$*)) GATE_CORNER=$(word 2,$(subst _, ,$*)) VIEWS_DIR=$(VIEWS) \
		VIEWS_SPEF=$(VIEWS_SPEF) WORK_DIR=$(GATE_TIMING) \
		$(STA_RUN) checks/gate_timing.tcl > $@.log 2>&1 || (grep -E '^(gates:|FAIL)' $@.log; tail -5 $@.log; exit 1)
	grep -E '^(gates:|PASS)' $@.log > $@

.PHONY: gate-timing gate-timing-case
gate-timing: $(foreach run,$(GATE_RUNS),$(GATE_TIMING)/$(run).txt)
	@grep -h '^PASS' $^

# A scan enable that settles 10 ps before the next shift edge must fail
gate-timing-case: $(VIEW_FILES) checks/gate_timing.tcl tests/cases/gate_timing/late_scan_en.sdc
	mkdir -p $(GATE_TIMING)/case
	@if GATE_MODE=shift GATE_CORNER=slow VIEWS_DIR=$(VIEWS) VIEWS_SPEF=$(VIEWS_SPEF) WORK_DIR=$(GATE_TIMING)/case \
			GATE_EXTRA_SDC=tests/cases/gate_timing/late_scan_en.sdc \
			$(STA_RUN) checks/gate_timing.tcl > $(GATE_TIMING)/case/late_scan_en.log 2>&1; then \
		echo "gate-timing-case: a late scan enable passes"; exit 1; \
	fi
	@grep -q '^FAIL gates: shift slow .* SE setup' $(GATE_TIMING)/case/late_scan_en.log \
		|| { echo "gate-timing-case: the late scan enable fails, but not on an SE pin"; tail -5 $(GATE_TIMING)/case/late_scan_en.log; exit 1; }
	@grep '^FAIL' $(GATE_TIMING)/case/late_scan_en.log

# Bad inputs that the comparison must refuse, made from the run above by
# tests/cases/views_timing/run_cases.py. Two cases time another model in the
# slow sessions: the fast model, and the slow model as written, before its
# clock-to-output arcs got the derates.
VIEWS_CASES = $(BUILD)/views_timing_cases
VIEWS_CASE_MODELS = wrong_corner:$(VIEWS)/$(DESIGN)_fast.lib no_output_derate:$(BUILD)/views_slow_model.lib

.PHONY: views-timing-cases
views-timing-cases: $(foreach run,$(TIMING_RUNS),$(VIEWS_TIMING)/views_$(run).txt $(VIEWS_TIMING)/model_$(run).txt)
	for entry in $(VIEWS_CASE_MODELS); do \
		name=$${entry%%:*}; model=$${entry#*:}; \
		mkdir -p $(VIEWS_CASES)/$$name || exit 1; \
		for mode in $(VIEW_MODES); do \
			VIEW_MODE=$$mode VIEW_CORNER=slow VIEW_MODEL=$$model \
				CHIP_WRAPPER=$(VIEWS_TIMING)/$(DESIGN)_chip.v CHIP_SDC=checks/chip_$$mode.sdc \
				REFERENCE_RESULTS=$(VIEWS_TIMING)/views_$${mode}_slow.txt \
				$(STA_RUN) checks/model_timing.tcl > $(VIEWS_CASES)/$$name/model_$${mode}_slow.log 2>&1 \
				|| exit 1; \
			grep '^model: ' $(VIEWS_CASES)/$$name/model_$${mode}_slow.log \
				> $(VIEWS_CASES)/$$name/model_$${mode}_slow.txt || exit 1; \
		done; \
	done
	$(PYTHON) tests/cases/views_timing/run_cases.py --report $(SIGNOFF_RESULTS)/report.json \
		--timing $(SIGNOFF_RESULTS)/timing --views $(VIEWS) --results $(VIEWS_TIMING) --cases $(VIEWS_CASES)

# Releases 2.0 and 2.1: each respin's sign-off and the project's checks on its
# netlist, layout and views, as STEP-lp and STEP-lp21. Their bench is release
# 1.2's, and their RTL is rtl/. Each has its own sign-off configuration,
# signoff/mpu_VARIANT.toml, with the same frozen table and goals.
respin_config = signoff/$(DESIGN)_$(1).toml
respin_results = build/signoff/$(DESIGN)_$(1)
LP_DESIGN = DESIGN_JSON=design.json

# The bench and mutants of the respin that ships
lp-bench: $(LM_SOURCE)/design.json $(PLATFORM)/files.tcl
	$(SIGNOFF) run $(call respin_config,lp21) --only lock,design,bench,mutants --out build/signoff/$(DESIGN)_lp_bench

# Release 1.0's abstract, whose link pins stop short of the notch, must fail
# the comparison with release 1.2's that lef-check-VARIANT makes
.PHONY: lp-bench abstract-same-case
abstract-same-case: gds views link-mask-eco
	@if $(PYTHON) checks/abstract_same.py --abstract $(BUILD)/views/$(DESIGN).lef \
			--reference $(LM_BUILD)/views/$(DESIGN).lef > $(BUILD)/abstract_same_case.log; then \
		echo "abstract-same-case: release 1.0's abstract passes"; exit 1; \
	fi
	@grep -q '^FAIL pin link_' $(BUILD)/abstract_same_case.log \
		|| { echo "abstract-same-case: it fails, but not on a link pin"; tail -3 $(BUILD)/abstract_same_case.log; exit 1; }
	@tail -1 $(BUILD)/abstract_same_case.log

define respin_checks
.PHONY: lef-check-$(1) full-signoff-$(1) early-$(1) views-timing-$(1) gate-timing-$(1) floorplan-check-$(1) \
	flow-gate-$(1) equiv-$(1) scan-check-$(1) reset-check-$(1) vt-check-$(1) cell-count-$(1)

# The respin's abstract must keep release 1.2's pins and notch obstructions
lef-check-$(1): $(1) link-mask-eco
	$$(MAKE) --no-print-directory BUILD=$(call respin_build,$(1)) -o $(call respin_build,$(1))/6_final.odb \
		RECEIVER=$(call respin_build,$(1))/link_receiver.lef NOTCH_ROUTERS="layout openroad" lef-check
	$$(PYTHON) checks/abstract_same.py --abstract $(call respin_build,$(1))/views/$$(DESIGN).lef \
		--reference $$(LM_BUILD)/views/$$(DESIGN).lef

full-signoff-$(1): $(1)
	$$(SIGNOFF) run $(call respin_config,$(1)) $$(LP_SIGNOFF_FLAGS)

early-$(1): $(1)-place
	$$(SIGNOFF) run $(call respin_config,$(1)) --early $(call respin_build,$(1))/3_place.def

views-timing-$(1): $(1)
	$$(MAKE) --no-print-directory BUILD=$(call respin_build,$(1)) SIGNOFF_RESULTS=$(call respin_results,$(1)) \
		-o $(call respin_build,$(1))/6_final.odb views-timing

gate-timing-$(1): $(1)
	$$(MAKE) --no-print-directory BUILD=$(call respin_build,$(1)) -o $(call respin_build,$(1))/6_final.odb gate-timing

floorplan-check-$(1): $(1)-place
	$$(PYTHON) checks/floorplan_check.py --def $(call respin_build,$(1))/3_place.def \
		--netlist $(call respin_build,$(1))/1_synth.v \
		--platform $$(PLATFORM) --notch-clearance M4=0.072 --notch-clearance M5=0.072

flow-gate-$(1): $(1)-final
	$$(PYTHON) checks/flow_gate.py --build $(call respin_build,$(1))

equiv-$(1): $(1)-final
	$$(LP_DESIGN) tools/equiv.sh $(call respin_build,$(1))/6_final.v $(call respin_build,$(1))/1_synth_stages

scan-check-$(1): $(1)-final
	tools/scan_shift.sh $(call respin_build,$(1))/6_final.v

reset-check-$(1): $(1)-final
	$$(LP_DESIGN) tools/xsim.sh
	$$(LP_DESIGN) tools/xsim.sh $(call respin_build,$(1))/6_final.v

vt-check-$(1): $(1)-final
	$$(PYTHON) checks/vt_mix.py $(call respin_build,$(1))/6_final.def

cell-count-$(1): $(1)-final
	$$(PYTHON) checks/cell_count.py --def $(call respin_build,$(1))/6_final.def \
		--netlist $(call respin_build,$(1))/6_final.v \
		--platform $$(PLATFORM) --max-cells 82000 --max-hold 1500
endef
$(foreach respin,$(RESPINS),$(eval $(call respin_checks,$(respin))))

# Release 2.1 keeps release 2.0's synthesis, floorplan and placement: the
# placed DEF before the clock tree must be the same file, byte for byte
.PHONY: place-same-lp21
place-same-lp21:
	$(MAKE) --no-print-directory lp-place lp21-place
	cmp $(LP_BUILD)/3_place.def $(LP21_BUILD)/3_place.def
	sha256sum $(LP_BUILD)/3_place.def $(LP21_BUILD)/3_place.def

# Release 2.0's final database, whose clk_core pin drives 83 um of wire to its
# root, must fail release 2.1's clock root check
.PHONY: clock-root-case
clock-root-case: lp-final
	@if PLATFORM_DIR=$(PLATFORM) RESULTS_DIR=$(LP_BUILD) FLOW_VARIANT=lp21 taskset -c $(LAYOUT_CPUS) \
			$(LAYOUT) -threads $(LAYOUT_THREADS) -exit -log $(LP_BUILD)/logs/clock_root_case.log \
			tests/cases/clock_root/release20.tcl > /dev/null 2>&1; then \
		echo "clock-root-case: release 2.0's clock roots pass"; exit 1; \
	fi
	@grep -q 'the clk_core root lies 83.4 um of wire from its pin' $(LP_BUILD)/logs/clock_root_case.log \
		|| { echo "clock-root-case: it fails, but not on the clk_core root"; tail -3 $(LP_BUILD)/logs/clock_root_case.log; exit 1; }
	@grep -E '^case:|root lies' $(LP_BUILD)/logs/clock_root_case.log

# Release 2.2: the patched bench, the ECO's sign-off and the project's checks on
# its netlist, layout and views. The checks of the RTL take the patched copy.
CK_CONFIG := signoff/$(DESIGN)_config_keep.toml
CK_SIGNOFF_RESULTS := build/signoff/$(DESIGN)_config_keep
CK_DESIGN = DESIGN_JSON=$(CK_SOURCE)/design.json
CK_INNER = $(MAKE) --no-print-directory BUILD=$(CK_BUILD) FLOW_VARIANT=lp21 EXTRA_SDC="$(CK_SDC)" \
	-o $(CK_BUILD)/6_final.odb

# Masks that the ECO may make again: the routing layers and their vias. New
# cuts land on the cells' M1 pins, but no M1 shape changes.
CK_MASKS := M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

.PHONY: ck-bench lef-check-ck full-signoff-ck views-timing-ck gate-timing-ck floorplan-check-ck flow-gate-ck \
	equiv-ck equiv-rtl-ck equiv-netlist-ck scan-check-ck reset-check-ck vt-check-ck cell-count-ck clock-root-ck mask-compare-ck \
	mask-compare-case config-keep-case
ck-bench: $(CK_SOURCE)/design.json $(PLATFORM)/files.tcl
	cd $(CK_SOURCE) && $(PYTHON) -m pytest -q model/test_model.py
	$(SIGNOFF) run $(CK_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff/$(DESIGN)_ck_bench

lef-check-ck: config-keep-eco link-mask-eco
	$(CK_INNER) RECEIVER=$(CK_BUILD)/link_receiver.lef NOTCH_ROUTERS="layout openroad" lef-check
	$(PYTHON) checks/abstract_same.py --abstract $(CK_BUILD)/views/$(DESIGN).lef \
		--reference $(LM_BUILD)/views/$(DESIGN).lef

full-signoff-ck: config-keep-eco
	$(SIGNOFF) run $(CK_CONFIG) $(CK_SIGNOFF_FLAGS)

views-timing-ck: config-keep-eco
	$(CK_INNER) SIGNOFF_RESULTS=$(CK_SIGNOFF_RESULTS) CHIP_EXTRA_SDC=checks/chip_config_keep views-timing

gate-timing-ck: config-keep-eco
	$(CK_INNER) gate-timing

floorplan-check-ck: config-keep-layout config-keep-synth
	$(PYTHON) checks/floorplan_check.py --def $(CK_BUILD)/6_final.def --netlist $(CK_SYNTH)/1_synth.v \
		--platform $(PLATFORM) --notch-clearance M4=0.072 --notch-clearance M5=0.072

flow-gate-ck: config-keep-layout
	$(PYTHON) checks/flow_gate.py --build $(CK_BUILD) --log $(CK_BUILD)/logs/config_keep.log

equiv-ck: config-keep-layout config-keep-synth
	$(CK_DESIGN) REGISTER_MAP=eco/config_keep/registers.tsv tools/equiv.sh $(CK_BUILD)/6_final.v $(CK_SYNTH)/1_synth_stages

# Sign-off's proofs of the patched RTL's synthesis against the RTL, and of the
# final netlist against that synthesis
equiv-rtl-ck: config-keep-synth
	$(SIGNOFF) run $(CK_CONFIG) --only rtl --out build/signoff/$(DESIGN)_ck_rtl

equiv-netlist-ck: config-keep-layout config-keep-synth
	$(SIGNOFF) run $(CK_CONFIG) --only equiv --out build/signoff/$(DESIGN)_ck_equiv

scan-check-ck: config-keep-layout
	tools/scan_shift.sh $(CK_BUILD)/6_final.v

reset-check-ck: config-keep-layout config-keep-source
	$(CK_DESIGN) tools/xsim.sh
	$(CK_DESIGN) tools/xsim.sh $(CK_BUILD)/6_final.v

vt-check-ck: config-keep-layout
	$(PYTHON) checks/vt_mix.py $(CK_BUILD)/6_final.def

cell-count-ck: config-keep-layout
	$(PYTHON) checks/cell_count.py --def $(CK_BUILD)/6_final.def --netlist $(CK_BUILD)/6_final.v \
		--platform $(PLATFORM) --max-cells 82000 --max-hold 1500

# The clock pins still drive their root buffers within release 2.1's reach
clock-root-ck: config-keep-layout
	PLATFORM_DIR=$(PLATFORM) RESULTS_DIR=$(CK_BUILD) FLOW_VARIANT=lp21 taskset -c $(LAYOUT_CPUS) \
		$(LAYOUT) -threads $(LAYOUT_THREADS) -exit -log $(CK_BUILD)/logs/clock_root.log \
		checks/clock_roots.tcl > /dev/null || (tail -5 $(CK_BUILD)/logs/clock_root.log; exit 1)
	grep -E '^final: .* pin drives' $(CK_BUILD)/logs/clock_root.log

# Release 2.1's database with the hold buffer at ahb_hresetn fed from another
# net: the ECO must stop before it wires anything.
CK_CASE = $(CK_BUILD)/port_buffer_case
CK_CASE_RUN = PLATFORM_DIR=$(PLATFORM) FLOW_VARIANT=lp21 taskset -c $(LAYOUT_CPUS) $(LAYOUT) -threads $(LAYOUT_THREADS) -exit

.PHONY: config-keep-case
config-keep-case: lp21-final tests/cases/config_keep_eco/port_buffer.tcl eco/config_keep.tcl
	@mkdir -p $(CK_CASE)/eco
	@RESULTS_DIR=$(CK_CASE) RELEASE_DIR=$(LP21_BUILD) $(CK_CASE_RUN) -log $(CK_CASE)/damage.log \
		tests/cases/config_keep_eco/port_buffer.tcl > /dev/null || (tail -5 $(CK_CASE)/damage.log; exit 1)
	@grep '^case:' $(CK_CASE)/damage.log
	@if RESULTS_DIR=$(CK_CASE)/eco RELEASE_DIR=$(CK_CASE) $(CK_CASE_RUN) -log $(CK_CASE)/eco.log \
			eco/config_keep.tcl > /dev/null 2>&1; then \
		echo "config-keep-case: the ECO runs on a port buffer fed from scan_mode"; exit 1; \
	fi
	@grep -q 'hold10511 does not buffer the ahb_hresetn port' $(CK_CASE)/eco.log \
		|| { echo "config-keep-case: the ECO stops, but not on the port buffer"; tail -5 $(CK_CASE)/eco.log; exit 1; }
	@[ ! -e $(CK_CASE)/eco/6_final.odb ] || { echo "config-keep-case: the ECO wrote a database"; exit 1; }
	@grep 'hold10511 does not buffer' $(CK_CASE)/eco.log | head -1

# Release 2.2's GDS against release 2.1's, layer by layer
mask-compare-ck: config-keep-eco lp21
	$(STREAM_PYTHON) checks/mask_compare.py --before $(LP21_BUILD)/6_final.gds --after $(CK_BUILD)/6_final.gds \
		--top $(DESIGN) --may-change $(CK_MASKS) | tee $(CK_BUILD)/mask_compare.txt

# Release 2.0's GDS against release 2.1's must fail, since the clock tree stage
# of release 2.1 placed new buffers
mask-compare-case: lp-final lp21
	$(call respin_make,lp) $(LP_BUILD)/6_final.gds
	@if $(STREAM_PYTHON) checks/mask_compare.py --before $(LP_BUILD)/6_final.gds --after $(LP21_BUILD)/6_final.gds \
			--top $(DESIGN) --may-change $(CK_MASKS) > $(LP21_BUILD)/mask_compare_case.log 2>&1; then \
		echo "mask-compare-case: release 2.0 against 2.1 passes"; exit 1; \
	fi
	@grep -q '^mask_compare: FAIL layers that must stay changed: .*M1' $(LP21_BUILD)/mask_compare_case.log \
		|| { echo "mask-compare-case: it fails, but not on the base layers"; tail -3 $(LP21_BUILD)/mask_compare_case.log; exit 1; }
	@grep '^mask_compare: FAIL' $(LP21_BUILD)/mask_compare_case.log

# Clock latency, pin load and edge of release 2.2, as clock-report-lp21 gives them
.PHONY: clock-report-ck
clock-report-ck: config-keep-eco
	$(CK_INNER) clock-report
