# Spare clusters by distance and the outline for a cell area

.PHONY: spare-plan spare-plan-detects outline-table reach-measure reach-measure-detects reach-fit reach-fit-detects \
	spare-shrink spare-shrink-detects check-spare-cover check-spare-cover-detects

# Spare plan on a placed layout
# The reach is the wire an a22oi_1, the weakest of the commonest drive-1 gates, drives at ss to 0.675 ns of
# slew, 10% under the limit, on revision 1's extracted ECO routes (design plan, Spare cells).
SPARE_PLAN_DB ?= $(BUILD)/final.odb
SPARE_PLAN_OUT ?= $(BUILD)/reports/spare_plan.txt
SPARE_REACH ?= 70
SPARE_PITCH ?= 5

spare-plan:
	mkdir -p $(dir $(SPARE_PLAN_OUT))
	$(OPENROAD) -python eco/spare_plan.py --db $(SPARE_PLAN_DB) --out $(SPARE_PLAN_OUT) \
	  --reach $(SPARE_REACH) --pitch $(SPARE_PITCH)

# A reach too short to cover the registers beside the macros' read ports, and a missing database, must fail
spare-plan-detects:
	mkdir -p $(dir $(SPARE_PLAN_OUT))
	@if $(OPENROAD) -python eco/spare_plan.py --db $(SPARE_PLAN_DB) --out $(SPARE_PLAN_OUT).short \
	  --reach 40 --pitch $(SPARE_PITCH) > $(SPARE_PLAN_OUT).short.log 2>&1; then \
	  echo "spare plan passed with a 40 um reach"; exit 1; fi
	tail -1 $(SPARE_PLAN_OUT).short.log
	@if $(OPENROAD) -python eco/spare_plan.py --db $(SPARE_PLAN_DB).missing --out $(SPARE_PLAN_OUT).missing \
	  --reach $(SPARE_REACH) > $(SPARE_PLAN_OUT).missing.log 2>&1; then \
	  echo "spare plan passed without a database"; exit 1; fi
	tail -1 $(SPARE_PLAN_OUT).missing.log

# Spare cover of the final layout: every register's D driver within SPARE_REACH of a cluster's centre
SPARE_COVER_DB ?= $(BUILD)/final.odb
SPARE_COVER_OUT ?= $(BUILD)/reports/spare_cover.txt

check-spare-cover:
	mkdir -p $(dir $(SPARE_COVER_OUT))
	$(OPENROAD) -python checks/spare_cover.py --db $(SPARE_COVER_DB) --reach $(SPARE_REACH) --out $(SPARE_COVER_OUT)

# A reach 20 um shorter, a copy without the clusters near a register block flop's D driver and a missing database
# must fail, each with its own message
check-spare-cover-detects:
	mkdir -p $(dir $(SPARE_COVER_OUT))
	@if $(OPENROAD) -python checks/spare_cover.py --db $(SPARE_COVER_DB) --reach $$(awk 'BEGIN {print $(SPARE_REACH) - 20}') \
	  --out $(SPARE_COVER_OUT).short > $(SPARE_COVER_OUT).short.log 2>&1; then \
	  echo "FAIL: the spare cover check passed a reach 20 um shorter"; exit 1; fi
	grep '^FAIL spare cover: .* beyond' $(SPARE_COVER_OUT).short.log
	SPARE_REACH=$(SPARE_REACH) CHECK_DB=$(SPARE_COVER_DB) MUTANT_DB=$(SPARE_COVER_OUT).removed.odb \
	  $(OPENROAD) checks/spare_cover_mutant.tcl > $(SPARE_COVER_OUT).removed_copy.log 2>&1 \
	  || { tail -3 $(SPARE_COVER_OUT).removed_copy.log; echo "FAIL: no copy without clusters"; exit 1; }
	grep '^removed' $(SPARE_COVER_OUT).removed_copy.log
	@if $(OPENROAD) -python checks/spare_cover.py --db $(SPARE_COVER_OUT).removed.odb --reach $(SPARE_REACH) \
	  --out $(SPARE_COVER_OUT).removed > $(SPARE_COVER_OUT).removed.log 2>&1; then \
	  rm -f $(SPARE_COVER_OUT).removed.odb; echo "FAIL: the spare cover check passed a copy without clusters"; exit 1; fi
	rm -f $(SPARE_COVER_OUT).removed.odb
	grep -m1 '^[0-9.]* register block ' $(SPARE_COVER_OUT).removed \
	  || { echo "FAIL: the spare cover check failed the copy, but not on the register block"; exit 1; }
	@if $(OPENROAD) -python checks/spare_cover.py --db $(SPARE_COVER_DB).missing --reach $(SPARE_REACH) \
	  --out $(SPARE_COVER_OUT).missing > $(SPARE_COVER_OUT).missing.log 2>&1; then \
	  echo "FAIL: the spare cover check passed without a database"; exit 1; fi
	grep '^FAIL spare cover: no database' $(SPARE_COVER_OUT).missing.log
	@echo "PASS: the spare cover check rejected a shorter reach, a copy without clusters and a missing database"

# Outline for the frozen cell area, checked against the build's floorplan log, and for smaller areas
OUTLINE_AREAS ?= 450000 400000 350000

outline-table:
	$(PYTHON) analysis/outline.py $(CELL_AREA) $(OUTLINE_AREAS) --build $(BUILD) --log $(LOG)/floorplan.log

# Slew and load at ss of the nets that the commonest drive-1 gates drive, on sign-off's extraction of one build
# The SPEF has no default, since sign-off writes it outside the build folder. REACH_CHECK_NETS are nets that failed
# sign-off, whose rows go to checks.txt, and a build with an ECO adds the length and wire of its routes.
REACH_MEASURE_DB ?= $(BUILD)/final.odb
REACH_MEASURE_DEF ?= $(BUILD)/final.def
REACH_MEASURE_SPEF ?=
REACH_MEASURE_ECO_NETS ?= $(wildcard $(dir $(REACH_MEASURE_DB))eco_changed_nets.txt)
REACH_CHECK_NETS ?=
REACH_MEASURE_OUT ?= $(BUILD)/reports/reach

reach_measure_run = REACH_MEASURE_DB=$(REACH_MEASURE_DB) REACH_MEASURE_SPEF=$(1) REACH_CHECK_NETS="$(2)" \
  REACH_MEASURE_OUT=$(REACH_MEASURE_OUT)/$(3).txt $(OPENROAD) eco/reach_measure.tcl > $(REACH_MEASURE_OUT)/$(3).log 2>&1

reach-measure:
	mkdir -p $(REACH_MEASURE_OUT)
	$(call reach_measure_run,$(REACH_MEASURE_SPEF),$(REACH_CHECK_NETS),slews) \
	  || { tail -3 $(REACH_MEASURE_OUT)/slews.log; exit 1; }
	tail -1 $(REACH_MEASURE_OUT)/slews.log
	$(PYTHON) eco/reach_fit.py join $(REACH_MEASURE_OUT)/slews.txt $(REACH_MEASURE_DEF) $(REACH_MEASURE_SPEF) \
	  --out $(REACH_MEASURE_OUT) --check $(REACH_CHECK_NETS) \
	  $(if $(REACH_MEASURE_ECO_NETS),--eco-nets $(REACH_MEASURE_ECO_NETS))

# A missing SPEF, a net to check that the database lacks and a slew table with a broken line must fail
# Each run must stop with its own message, so a missing input cannot stand in for the bad one. The broken table is
# made from reach-measure's, which must have run first.
reach-measure-detects:
	mkdir -p $(REACH_MEASURE_OUT)/broken
	@if $(call reach_measure_run,$(REACH_MEASURE_SPEF).missing,$(REACH_CHECK_NETS),missing_spef); then \
	  echo "reach measure passed without a SPEF"; exit 1; fi
	grep 'no file' $(REACH_MEASURE_OUT)/missing_spef.log
	@if $(call reach_measure_run,$(REACH_MEASURE_SPEF),$(REACH_CHECK_NETS) no_such_net,unknown_net); then \
	  echo "reach measure passed with a net that is not in the database"; exit 1; fi
	grep 'no net no_such_net' $(REACH_MEASURE_OUT)/unknown_net.log
	sed '3s/ [0-9.]*$$/ x/' $(REACH_MEASURE_OUT)/slews.txt > $(REACH_MEASURE_OUT)/broken/slews.txt
	@if $(PYTHON) eco/reach_fit.py join $(REACH_MEASURE_OUT)/broken/slews.txt $(REACH_MEASURE_DEF) $(REACH_MEASURE_SPEF) \
	  --out $(REACH_MEASURE_OUT)/broken > $(REACH_MEASURE_OUT)/broken.log 2>&1; then \
	  echo "the join passed a slew table with a broken line"; exit 1; fi
	grep 'line 3 cannot be read' $(REACH_MEASURE_OUT)/broken.log

# Reach per gate from a measured build, its failing nets and the ECO routes, checked against SPARE_REACH
REACH_FIT_NETS ?= $(REACH_MEASURE_OUT)/nets.txt
REACH_FIT_CHECKS ?= $(REACH_MEASURE_OUT)/checks.txt
REACH_FIT_ECO ?= $(REACH_MEASURE_OUT)/eco_nets.txt
REACH_FIT_OUT ?= $(REACH_MEASURE_OUT)/reach_fit.txt

reach-fit:
	mkdir -p $(dir $(REACH_FIT_OUT))
	$(PYTHON) eco/reach_fit.py fit $(REACH_FIT_NETS) --checks $(REACH_FIT_CHECKS) --eco $(REACH_FIT_ECO) \
	  --reach $(SPARE_REACH) | tee $(REACH_FIT_OUT)

# A reach beyond the planning figure and a net table with a broken line must fail, each with its own message
reach-fit-detects:
	mkdir -p $(dir $(REACH_FIT_OUT))
	@if $(PYTHON) eco/reach_fit.py fit $(REACH_FIT_NETS) --checks $(REACH_FIT_CHECKS) --eco $(REACH_FIT_ECO) \
	  --reach 80 > $(REACH_FIT_OUT).long.log 2>&1; then echo "the fit passed a reach of 80 um"; exit 1; fi
	grep 'is beyond' $(REACH_FIT_OUT).long.log
	sed '5s/ [0-9.]* / x /' $(REACH_FIT_NETS) > $(REACH_FIT_OUT).broken_nets.txt
	@if $(PYTHON) eco/reach_fit.py fit $(REACH_FIT_OUT).broken_nets.txt --checks $(REACH_FIT_CHECKS) \
	  --eco $(REACH_FIT_ECO) --reach $(SPARE_REACH) > $(REACH_FIT_OUT).broken.log 2>&1; then \
	  echo "the fit passed a net table with a broken line"; exit 1; fi
	grep 'line 5 cannot be read' $(REACH_FIT_OUT).broken.log

# Spare cover of a placed database's D drivers moved into the outline of each smaller cell area
# The database must be the one built for CELL_AREA, which comes first.
SPARE_SHRINK_DB ?= $(BUILD)/final.odb
SPARE_SHRINK_OUT ?= $(BUILD)/reports/spare_shrink.txt

spare-shrink:
	mkdir -p $(dir $(SPARE_SHRINK_OUT))
	$(OPENROAD) -python eco/spare_shrink.py drivers --db $(SPARE_SHRINK_DB) --out $(SPARE_SHRINK_OUT:.txt=_drivers.txt) \
	  > $(SPARE_SHRINK_OUT:.txt=_drivers.log) 2>&1 || { tail -3 $(SPARE_SHRINK_OUT:.txt=_drivers.log); exit 1; }
	$(PYTHON) eco/spare_shrink.py cover $(SPARE_SHRINK_OUT:.txt=_drivers.txt) $(CELL_AREA) $(OUTLINE_AREAS) \
	  --build $(BUILD) --reach $(SPARE_REACH) --pitch $(SPARE_PITCH) | tee $(SPARE_SHRINK_OUT)

# A reach too short for the smaller outlines and a cell area that is not the database's must fail, each with its own
# message, on the driver table of spare-shrink
spare-shrink-detects:
	@if $(PYTHON) eco/spare_shrink.py cover $(SPARE_SHRINK_OUT:.txt=_drivers.txt) $(CELL_AREA) $(OUTLINE_AREAS) \
	  --build $(BUILD) --reach 40 > $(SPARE_SHRINK_OUT).short.log 2>&1; then \
	  echo "spare shrink passed with a 40 um reach"; exit 1; fi
	grep 'beyond 40.0 um' $(SPARE_SHRINK_OUT).short.log
	@if $(PYTHON) eco/spare_shrink.py cover $(SPARE_SHRINK_OUT:.txt=_drivers.txt) $(OUTLINE_AREAS) \
	  --build $(BUILD) --reach $(SPARE_REACH) > $(SPARE_SHRINK_OUT).area.log 2>&1; then \
	  echo "spare shrink passed with another cell area than the database's"; exit 1; fi
	grep 'does not give the database' $(SPARE_SHRINK_OUT).area.log
