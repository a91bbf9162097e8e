# Gate-level simulation checks in Icarus, included by the Makefile

SIM_CHECKS ?= $(LEVEL_CHECKS)
PYTHON ?= python3

.PHONY: four-state four-state-detects scan-shift scan-shift-detects

four-state four-state-detects: NETLIST ?= $(BUILD)/1_synth.v
scan-shift scan-shift-detects: NETLIST ?= $(BUILD)/7_scan_chains.v
scan-shift scan-shift-detects: CHAINS ?= $(BUILD)/scan_chains.txt

# No control output unknown after reset
four-state:
	$(PYTHON) checks/four_state.py --top $(DESIGN) --netlist $(NETLIST) --out $(SIM_CHECKS)/four_state

# The same check on a copy in which evt_valid_reg holds its own output, so it never leaves X
four-state-detects:
	mkdir -p $(SIM_CHECKS)/four_state_detect
	$(PYTHON) checks/four_state.py --top $(DESIGN) --netlist $(NETLIST) --cut-reset evt_valid \
	  --write $(SIM_CHECKS)/four_state_detect/cut_reset.v
	@if $(PYTHON) checks/four_state.py --top $(DESIGN) --netlist $(SIM_CHECKS)/four_state_detect/cut_reset.v \
	  --out $(SIM_CHECKS)/four_state_detect > /dev/null; then \
	  echo "FAIL: the four-state check passed a netlist with the reset of evt_valid cut"; exit 1; \
	elif grep -q "^FAIL evt_valid is X" $(SIM_CHECKS)/four_state_detect/four_state.log; then \
	  grep "^FAIL" $(SIM_CHECKS)/four_state_detect/four_state.log; \
	  echo "PASS: the four-state check rejected the netlist with the reset of evt_valid cut"; \
	else cat $(SIM_CHECKS)/four_state_detect/four_state.log; \
	  echo "FAIL: the four-state check failed the cut netlist for another reason"; exit 1; fi

# Every chain shifted in and out with a pattern and its complement
scan-shift:
	$(PYTHON) checks/scan_shift.py --top $(DESIGN) --netlist $(NETLIST) --chains $(CHAINS) --out $(SIM_CHECKS)/scan_shift

# Two faults in one run: chain 7 listed with two neighbours swapped, and a netlist in which one flop of
# chain 8 takes its predecessor's scan input. Each must be reported against its own chain.
scan-shift-detects:
	mkdir -p $(SIM_CHECKS)/scan_shift_detect
	$(PYTHON) checks/scan_shift.py --top $(DESIGN) --netlist $(NETLIST) --chains $(CHAINS) --swap 7 \
	  --write $(SIM_CHECKS)/scan_shift_detect/swapped_chains.txt
	$(PYTHON) checks/scan_shift.py --top $(DESIGN) --netlist $(NETLIST) --chains $(CHAINS) --bypass 8:100 \
	  --write $(SIM_CHECKS)/scan_shift_detect/bypassed.v
	@if $(PYTHON) checks/scan_shift.py --top $(DESIGN) --netlist $(SIM_CHECKS)/scan_shift_detect/bypassed.v \
	  --chains $(SIM_CHECKS)/scan_shift_detect/swapped_chains.txt --out $(SIM_CHECKS)/scan_shift_detect > /dev/null; then \
	  echo "FAIL: the scan shift check passed a swapped chain list and a bypassed flop"; exit 1; \
	elif grep -q "^FAIL chain 7: [1-9][0-9]* mismatches" $(SIM_CHECKS)/scan_shift_detect/scan_shift.log && \
	  grep -q "^FAIL chain 8: [1-9][0-9]* mismatches" $(SIM_CHECKS)/scan_shift_detect/scan_shift.log; then \
	  grep "^FAIL" $(SIM_CHECKS)/scan_shift_detect/scan_shift.log; \
	  echo "PASS: the scan shift check rejected the swapped chain list and the bypassed flop"; \
	else cat $(SIM_CHECKS)/scan_shift_detect/scan_shift.log; \
	  echo "FAIL: the scan shift check did not report both faults by simulation"; exit 1; fi
