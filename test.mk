# Test targets, included by the Makefile. `make test` is what CI runs.

CI_BUILD ?= build/ci
SIGNOFF_JOBS ?= 6
CHECKS_BUILD := build/checks

.PHONY: test test-model test-function test-latency test-latency-detects test-flow cases picture signoff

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

# The flow through global placement (placement not timing driven, to keep CI short), its checks and the
# early sign-off of the placed database. The synthesis stage itself holds the netlist to the approved cells.
CI_FLOW := BUILD=$(CI_BUILD) PLACE_TIMING_DRIVEN=0
test-flow:
	$(MAKE) global_place $(CI_FLOW)
	$(MAKE) check-cells-detects $(CI_FLOW)
	$(MAKE) check-floorplan $(CI_FLOW) FLOORPLAN_DB=$(CI_BUILD)/6_global_place.odb
	@! grep -q "^FAIL" $(CI_BUILD)/logs/floorplan_check.log
	signoff run signoff/cid_top.toml --early $(CI_BUILD)/6_global_place.odb -j $(SIGNOFF_JOBS) \
	  --out build/signoff/early 2>&1 | tee build/signoff/early.log
	@tail -1 build/signoff/early.log | grep -q "^SIGNOFF PARTIAL"

# Layout picture of a placed or routed database, for the README
PICTURE_DB ?= $(BUILD)/7_detail_place.odb
picture:
	DB=$(PICTURE_DB) BOXES=$(BUILD)/picture_boxes.txt $(OPENROAD) flow/instance_boxes.tcl
	$(PYTHON_EXE) flow/picture.py $(BUILD)/picture_boxes.txt runs/layout.png

# Whole sign-off. The flow ends at detailed placement for now, so the layout checks fail and stand in
# signoff/pending until the routing stages exist.
signoff:
	$(MAKE) place synth
	mkdir -p build/signoff
	signoff run signoff/cid_top.toml -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/cid_top.log
	$(MAKE) test-latency
