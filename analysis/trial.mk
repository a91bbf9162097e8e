# Stage report: cells, slack and global-route overflow of one stage database
# The database is no prerequisite, so that a report on another build (a release build that must stay as it is)
# never remakes or touches that build's stages.
STAGE_DB ?= 10_global_route
STAGE_REPORT ?= $(BUILD)/reports/stage_$(STAGE_DB).txt
STAGE_LOG ?= $(BUILD)/logs/global_route.log

.PHONY: stage-report stage-report-detects

stage-report:
	@mkdir -p $(dir $(STAGE_REPORT))
	STAGE_DB=$(STAGE_DB) STAGE_REPORT=$(STAGE_REPORT) STAGE_LOG=$(STAGE_LOG) $(OPENROAD) analysis/stage_report.tcl 2>&1 \
	  | tee $(basename $(STAGE_REPORT)).log

# The failing case drops the Total line of the global route's congestion report from a copy of the log.
STAGE_BAD_LOG := $(dir $(STAGE_REPORT))global_route_without_total.log
STAGE_BAD_REPORT := $(dir $(STAGE_REPORT))stage_without_total.txt
stage-report-detects:
	@mkdir -p $(dir $(STAGE_REPORT))
	sed '/GRT-0096/,/^Total/{/^Total/d}' $(STAGE_LOG) > $(STAGE_BAD_LOG)
	@rm -f $(STAGE_BAD_REPORT)
	@if STAGE_DB=10_global_route STAGE_REPORT=$(STAGE_BAD_REPORT) STAGE_LOG=$(STAGE_BAD_LOG) $(OPENROAD) \
	    analysis/stage_report.tcl > $(basename $(STAGE_BAD_REPORT)).log 2>&1; then \
	  echo "FAIL: the stage report passed a global route log without its overflow total"; exit 1; fi
	@grep "congestion report without its Total line" $(basename $(STAGE_BAD_REPORT)).log \
	  || { echo "FAIL: the stage report failed, but not on the missing Total line"; exit 1; }
	@test ! -e $(STAGE_BAD_REPORT) || { echo "FAIL: the stage report wrote $(STAGE_BAD_REPORT)"; exit 1; }
	@echo "PASS: the stage report rejected a global route log without its overflow total"
