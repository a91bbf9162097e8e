# Scan chain stitching and its check, included by the Makefile

.PHONY: check-scan check-scan-detects

$(BUILD)/scan_chains.sum: $(BUILD)/6_global_place.odb flow/scan_chains.tcl $(FLOW_COMMON)
$(BUILD)/7_scan_chains.odb $(BUILD)/7_scan_chains.v $(BUILD)/scan_chains.txt &: $(BUILD)/scan_chains.sum
	$(OPENROAD) flow/scan_chains.tcl 2>&1 | tee $(LOG)/scan_chains.log

CHECK_DB ?= $(BUILD)/7_scan_chains.odb
check-scan: $(CHECK_DB)
	@mkdir -p $(LOG)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) checks/scan_chain_check.tcl 2>&1 | tee $(LOG)/scan_chain_check.log

# Each damaged copy must fail, and on the verdict that its damage calls for.
check-scan-detects: $(CHECK_DB)
	@mkdir -p $(LOG)
	@for case in "swap:^FAIL chain 7 clock" "cut:^FAIL chain [0-6]: "; do \
	  damage=$${case%%:*}; expected=$${case#*:}; log=$(LOG)/scan_chain_check_$$damage.log; \
	  if CHECK_DB=$(CHECK_DB) SCAN_DAMAGE=$$damage $(OPENROAD) checks/scan_chain_check.tcl > $$log 2>&1; then \
	    echo "FAIL: the scan chain check passed a database with a $$damage fault"; exit 1; \
	  fi; \
	  if ! grep -q "^DAMAGE $$damage" $$log || ! grep -q "$$expected" $$log; then \
	    echo "FAIL: the scan chain check did not report the $$damage fault, see $$log"; exit 1; \
	  fi; \
	  grep -m1 "^DAMAGE" $$log; grep -m3 "^FAIL" $$log; \
	  echo "PASS: the scan chain check rejected the $$damage fault"; \
	done
