# Landing checks and the full sign-off run, included by the Makefile

SIGNOFF ?= signoff
CONFIG := signoff/mpu.toml
CI_STEPS := model-test bench place early floorplan-check equiv scan-check reset-check vt-check

.PHONY: ci model-test bench early equiv scan-check reset-check vt-check signoff

ci:
	checks/run_steps.sh $(CI_STEPS)

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# Lock, design, bench and mutants need only the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

early: $(BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/3_place.def

equiv: $(BUILD)/3_place.odb
	tools/equiv.sh $(BUILD)/3_place.def

scan-check: $(BUILD)/3_place.odb
	tools/scan_shift.sh $(BUILD)/3_place.def

reset-check:
	tools/xsim.sh

vt-check: $(BUILD)/3_place.odb
	$(PYTHON) checks/vt_mix.py $(BUILD)/3_place.def

# Protocol models of the alignment buffer, outside CI
.PHONY: model
model:
	murphi/run.sh
