# Power and cell breakdowns of a finished build and its sign-off run

SIGNOFF_RUN ?= build/signoff/$(DESIGN)
BREAKDOWN ?= $(BUILD)/reports/breakdown
UNIT_SIZES ?= $(BUILD)/reports/unit_sizes.txt
# The checkout whose RTL and design description the build was made from
BREAKDOWN_SOURCE ?= .
BREAKDOWN_STAGES := 1_synth 2_floorplan 3_tapcell 4_pdn 5_scan 6_global_place 7_scan_chains 8_detail_place \
  9_clock_tree 10_global_route 11_detail_route 12_route_repair 13_route_mopup 14_route_check final
DUMP := $(OPENROAD) -threads 2 analysis/cell_dump.tcl

.PHONY: power-breakdown power-breakdown-detects cell-breakdown breakdown-top

# The build and sign-off folders are only read. Their files are no prerequisites here, so that make never
# rebuilds a flow stage or rewrites a stage checksum in them; a missing one stops the target instead.
breakdown-top:
	@mkdir -p $(BREAKDOWN)
	@for file in $(foreach master,$(SRAMS),$(BUILD)/macros/$(master).lib) \
	  $(BREAKDOWN_SOURCE)/$(DESIGN_JSON); do test -f $$file || { echo "FAIL: no $$file"; exit 1; }; done
	cd $(BREAKDOWN_SOURCE) && yosys -q -l $(abspath $(BREAKDOWN))/top.log -p "read_liberty -lib $(SLOW_LIBERTY); \
	  $(foreach master,$(SRAMS),read_liberty -lib $(abspath $(BUILD))/macros/$(master).lib;) \
	  read_slang --keep-hierarchy$(if $(RTL_DEFINES), $(RTL_DEFINES)) --top $(DESIGN) $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'); \
	  hierarchy -top $(DESIGN); select -module $(DESIGN); write_json -selected $(abspath $(BREAKDOWN))/top.json"

power-breakdown: breakdown-top
	@for file in report.json power/instances.tsv power/clocks.log activity/activity.tcl layout/final.odb; do \
	  test -f $(SIGNOFF_RUN)/$$file || { echo "FAIL: no $(SIGNOFF_RUN)/$$file"; exit 1; }; done
	DUMP_DB=$(SIGNOFF_RUN)/layout/final.odb DUMP_OUT=$(BREAKDOWN)/signoff_layout.tsv $(DUMP) > $(BREAKDOWN)/dump_signoff.log 2>&1
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) analysis/power_breakdown.py --signoff-run $(SIGNOFF_RUN) --layout-dump $(BREAKDOWN)/signoff_layout.tsv \
	  --top-json $(BREAKDOWN)/top.json --design-json $(BREAKDOWN_SOURCE)/$(DESIGN_JSON) --run $(abspath $(SIGNOFF_RUN)) \
	  --out $(BREAKDOWN)

cell-breakdown: breakdown-top
	@for file in $(UNIT_SIZES) $(BUILD)/cells/approved.txt $(BUILD)/1_synth.v \
	  $(addprefix $(BUILD)/,$(addsuffix .odb,$(filter-out 1_synth,$(BREAKDOWN_STAGES)))); do \
	  test -f $$file || { echo "FAIL: no $$file (the hierarchical counts come from make unit-sizes)"; exit 1; }; done
	DUMP_NETLIST=$(BUILD)/1_synth.v DUMP_MACROS=$(BUILD)/macros DUMP_OUT=$(BREAKDOWN)/1_synth.tsv $(DUMP) \
	  > $(BREAKDOWN)/dump_1_synth.log 2>&1
	for stage in $(filter-out 1_synth,$(BREAKDOWN_STAGES)); do \
	  DUMP_DB=$(BUILD)/$$stage.odb DUMP_OUT=$(BREAKDOWN)/$$stage.tsv $(DUMP) > $(BREAKDOWN)/dump_$$stage.log 2>&1 \
	    || { echo "FAIL: dump of $$stage, see $(BREAKDOWN)/dump_$$stage.log"; exit 1; }; \
	done
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) analysis/cell_breakdown.py $(foreach stage,$(BREAKDOWN_STAGES),--stage $(stage)=$(BREAKDOWN)/$(stage).tsv) \
	  --top-json $(BREAKDOWN)/top.json --unit-sizes $(UNIT_SIZES) --approved $(BUILD)/cells/approved.txt \
	  --design-json $(BREAKDOWN_SOURCE)/$(DESIGN_JSON) --run $(abspath $(BUILD)) --out $(BREAKDOWN)

# The failing case drops one flop's row from a copy of sign-off's per-instance power.
BREAKDOWN_BAD_RUN = $(BREAKDOWN)/bad_signoff_run
power-breakdown-detects: power-breakdown
	rm -rf $(BREAKDOWN_BAD_RUN)
	mkdir -p $(BREAKDOWN_BAD_RUN)/power
	ln -s $(abspath $(SIGNOFF_RUN))/report.json $(abspath $(SIGNOFF_RUN))/activity $(BREAKDOWN_BAD_RUN)/
	ln -s $(abspath $(SIGNOFF_RUN))/power/clocks.log $(wildcard $(abspath $(SIGNOFF_RUN))/power/*.lib) \
	  $(BREAKDOWN_BAD_RUN)/power/
	awk '/__sdfxtp_/ && !dropped { dropped = 1; next } 1' $(SIGNOFF_RUN)/power/instances.tsv \
	  > $(BREAKDOWN_BAD_RUN)/power/instances.tsv
	@if PYTHONDONTWRITEBYTECODE=1 $(PYTHON) analysis/power_breakdown.py --signoff-run $(BREAKDOWN_BAD_RUN) \
	    --layout-dump $(BREAKDOWN)/signoff_layout.tsv --top-json $(BREAKDOWN)/top.json \
	    --design-json $(BREAKDOWN_SOURCE)/$(DESIGN_JSON) --run bad --out $(BREAKDOWN_BAD_RUN)/out \
	    > $(BREAKDOWN_BAD_RUN).log 2>&1; then \
	  echo "FAIL: the power breakdown passed a per-instance table without one flop"; exit 1; fi
	@grep "FAIL: instance sums do not match report.json" $(BREAKDOWN_BAD_RUN).log \
	  || { echo "FAIL: the power breakdown failed, but not on the group sums"; exit 1; }
	@echo "PASS: the power breakdown rejected a per-instance table without one flop"

# Registers behind a clock gate and free-running ones, with their workload power, on the dump that power-breakdown
# writes. The failing case leaves pt_clk out, so that the pass-through registers are reached from no clock.
GATING_CLOCKS := clk ring_clk pt_clk
.PHONY: gating-share gating-share-detects
gating-share:
	@test -f $(BREAKDOWN)/signoff_layout.tsv || { echo "FAIL: no $(BREAKDOWN)/signoff_layout.tsv (make power-breakdown)"; exit 1; }
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) analysis/gating_share.py --layout-dump $(BREAKDOWN)/signoff_layout.tsv \
	  --instances $(SIGNOFF_RUN)/power/instances.tsv $(GATING_CLOCKS:%=--clock %) --out $(BREAKDOWN)/gating_share.txt

gating-share-detects:
	@if PYTHONDONTWRITEBYTECODE=1 $(PYTHON) analysis/gating_share.py --layout-dump $(BREAKDOWN)/signoff_layout.tsv \
	    --instances $(SIGNOFF_RUN)/power/instances.tsv --clock clk --clock ring_clk \
	    --out $(BREAKDOWN)/gating_share_bad.txt > $(BREAKDOWN)/gating_share_bad.log 2>&1; then \
	  echo "FAIL: the gating share passed without pt_clk"; exit 1; fi
	@grep "FAIL: .* registers reached from no clock port" $(BREAKDOWN)/gating_share_bad.log \
	  || { cat $(BREAKDOWN)/gating_share_bad.log; echo "FAIL: the gating share failed, but not on unclocked registers"; exit 1; }
	@echo "PASS: the gating share rejected a clock list without pt_clk"
