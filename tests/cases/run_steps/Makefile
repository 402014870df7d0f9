# Steps for make run-steps-case, each giving the outcome that its name says

.PHONY: sound no-answer no-answer-unlisted differs answer-inside

sound:
	@echo "EQUIV PASS: the netlist equals the RTL"

no-answer no-answer-unlisted:
	@echo "EQUIV FAIL: no answer, which a real difference can also give"; exit 1

differs:
	@echo "EQUIV FAIL: the netlist differs from the RTL"; exit 1

answer-inside:
	@echo "note: EQUIV FAIL: no answer"; exit 1
