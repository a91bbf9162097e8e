# Procedures for changes after sign-off, included by the Makefile

.PHONY: spare-reach

# Each unit's largest distance from a register's D driver to the nearest spare cluster, and the wire that the
# commonest drive-1 gates drive within the slew limit at ss
REACH_DB ?= $(BUILD)/final.odb
REACH_GATES := nand2_1/Y a21oi_1/Y nor2_1/Y o21ai_1/Y a22oi_1/Y
spare-reach:
	@mkdir -p $(BUILD)/reports $(LOG)
	BUILD_DIR=$(BUILD) REACH_DB=$(REACH_DB) REACH_OUT=$(BUILD)/reports/spare_reach.txt \
	  $(OPENROAD) eco/spare_reach.tcl > $(LOG)/spare_reach.log 2>&1 \
	  || { tail -5 $(LOG)/spare_reach.log; exit 1; }
	$(PYTHON) eco/drive_reach.py $(REACH_GATES) > $(BUILD)/reports/drive_reach.txt
	cat $(BUILD)/reports/spare_reach.txt $(BUILD)/reports/drive_reach.txt
