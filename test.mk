# Test targets, included by the Makefile. `make test` is what CI runs.

CI_BUILD ?= build/ci
SIGNOFF_JOBS ?= 6
CHECKS_BUILD := build/checks

.PHONY: test test-model test-function test-latency test-latency-detects test-flow cases picture signoff check-final-cells

cases:
	$(PYTHON) model/gen_cases.py

test: test-model test-latency-detects
	$(MAKE) -j2 test-function test-flow
	$(MAKE) test-latency
	@echo "make test: every check passed"

# Model unit tests, and the committed cases equal to a fresh generation
test-model:
	$(PYTHON) -m unittest discover -s tests/model

# Bench, coverage and mutants on the RTL
test-function:
	mkdir -p build/signoff
	signoff run signoff/cid_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/function 2>&1 | tee build/signoff/function.log
	@tail -1 build/signoff/function.log | grep -q "^SIGNOFF PARTIAL"

test-latency:
	$(PYTHON) checks/latency_check.py --out $(CHECKS_BUILD)/latency

test-latency-detects:
	@if $(PYTHON) checks/latency_check.py --log tests/cases/latency_bad.log; then \
	  echo "FAIL: the latency check passed tests/cases/latency_bad.log"; exit 1; \
	else echo "PASS: the latency check rejected tests/cases/latency_bad.log"; fi

# The flow through global placement and scan stitching (placement not timing driven, to keep CI short), its
# checks and the early sign-off of the placed database. The synthesis stage itself holds the netlist to the
# approved cells.
CI_FLOW := BUILD=$(CI_BUILD) PLACE_TIMING_DRIVEN=0
test-flow:
	$(MAKE) scan_chains $(CI_FLOW)
	$(MAKE) check-cells-detects $(CI_FLOW)
	$(MAKE) check-floorplan $(CI_FLOW) FLOORPLAN_DB=$(CI_BUILD)/7_scan_chains.odb
	@! grep -q "^FAIL" $(CI_BUILD)/logs/floorplan_check.log
	$(MAKE) check-scan check-scan-detects $(CI_FLOW) CHECK_DB=$(CI_BUILD)/7_scan_chains.odb
	signoff run signoff/cid_top.toml --early $(CI_BUILD)/7_scan_chains.odb -j $(SIGNOFF_JOBS) \
	  --out build/signoff/early 2>&1 | tee build/signoff/early.log
	@tail -1 build/signoff/early.log | grep -q "^SIGNOFF PARTIAL"

# Layout picture of a placed or routed database, for the README. The boxes go under build/, so that a
# database in a read-only build can be drawn too.
PICTURE_DB ?= $(BUILD)/final.odb
PICTURE_BOXES := build/picture_boxes.txt
picture:
	mkdir -p build
	DB=$(PICTURE_DB) BOXES=$(PICTURE_BOXES) $(OPENROAD) flow/instance_boxes.tcl
	$(PYTHON_EXE) flow/picture.py $(PICTURE_BOXES) runs/layout.png $(RTL)

# Whole sign-off: the command on the routed and streamed layout, then the project's own checks on the final
# netlist and database. Every check runs, and make fails at the end if the command failed or any check did.
SIGNOFF_FLAGS ?=
FINAL_CHECKS := check-final-cells check-floorplan check-floorplan-detects check-port-paths check-port-paths-detects check-scan four-state scan-shift test-latency
signoff:
	$(MAKE) gds synth
	mkdir -p build/signoff
	signoff run signoff/cid_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/cid_top.log || true
	$(MAKE) -k $(FINAL_CHECKS) FLOORPLAN_DB=$(BUILD)/final.odb CHECK_DB=$(BUILD)/final.odb \
	  NETLIST=$(BUILD)/final.v CHAINS=$(BUILD)/scan_chains.txt 2>&1 | tee build/signoff/own_checks.log
	@grep -q "^SIGNOFF \(PASS\|OPEN\)" build/signoff/cid_top.log

check-final-cells: $(BUILD)/final.odb
	$(PYTHON) checks/approved_cells.py check --approved $(BUILD)/cells/approved.txt $(BUILD)/final.odb
	$(PYTHON) checks/approved_cells.py check --approved $(BUILD)/cells/approved.txt $(BUILD)/final.v
