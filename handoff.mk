# Hand-off package of the signed-off block, included by the Makefile

# A derivative packs into a folder of its own, because handoff-package clears the folder first.
HANDOFF ?= build/handoff$(LEVEL_SUFFIX)
SIGNOFF_RUN ?= build/signoff/$(DESIGN)
SIGNOFF_LOG ?= build/signoff/$(DESIGN).log
HANDOFF_MODES := func shift
# Both levels are timed with cid_top's constraint files, while the package names its files after the level.
HANDOFF_CONSTRAINTS := constraints/cid_top
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RAILS := vccd1 vssd1
# A package of a run that failed is for trials only, and its manifest says so.
HANDOFF_VERDICTS ?= PASS OPEN
HANDOFF_SESSION = HANDOFF_DIR=$(HANDOFF) $(OPENROAD)

.PHONY: handoff handoff-package handoff-sdc-detects

# The package of this tree's layout, from its own sign-off run
handoff:
	$(MAKE) handoff-package

handoff-package:
	@case "$(abspath $(BUILD))/" in "$(abspath $(HANDOFF))/"*) echo "FAIL: HANDOFF=$(HANDOFF) holds the build folder"; exit 1;; esac
	@mkdir -p $(LOG)
	rm -rf $(HANDOFF)
	$(MAKE) $(HANDOFF)/manifest.txt

# Signed-off files
# They are copied by name and are no prerequisites here, since the flow's rules would otherwise rebuild a stage
# behind the sign-off's back. cp stops on a missing one. The database's copy, made first, is held to the files
# that the sign-off run judged.
$(HANDOFF)/$(DESIGN).odb:
	@mkdir -p $(@D)
	cp $(BUILD)/final.odb $@
	$(PYTHON) flow/handoff_package.py run --run $(SIGNOFF_RUN) --log $(SIGNOFF_LOG) $(HANDOFF_VERDICTS:%=--accept %) \
	  --signed $(BUILD)/final.odb=$@ --signed $(BUILD)/final.gds $(HANDOFF_MODES:%=--signed $(HANDOFF_CONSTRAINTS).%.sdc)

$(HANDOFF)/$(DESIGN).gds: $(HANDOFF)/$(DESIGN).odb
	cp $(BUILD)/final.gds $@

$(HANDOFF)/scan_chains.txt:
	@mkdir -p $(@D)
	cp $(BUILD)/scan_chains.txt $@

$(HANDOFF)/reports/signoff/%:
	@mkdir -p $(@D)
	cp $(SIGNOFF_RUN)/$* $@

# Views
# make views writes them from the package's database, one session for each corner. The views check and its
# damage cases then run on the package's copies.
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).lef $(VIEW_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.lib) \
  $(VIEW_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.spef)

$(HANDOFF_VIEWS) &: $(HANDOFF)/$(DESIGN).odb
	$(MAKE) views VIEWS_DB=$(HANDOFF)/$(DESIGN).odb
	cp $(patsubst $(HANDOFF)/%,$(VIEWS_OUT)/%,$(HANDOFF_VIEWS)) $(HANDOFF)/

$(HANDOFF)/reports/views_check.txt: $(HANDOFF_VIEWS) checks/views_check.py
	@mkdir -p $(@D) $(LOG)
	$(MAKE) -s check-views views-detects VIEWS=$(HANDOFF) VIEWS_DB=$(HANDOFF)/$(DESIGN).odb 2>&1 | tee $@

# Netlists and constraints
# The netlists must equal the finish stage's, on which make signoff ran the project's own checks.
$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pg.v &: $(HANDOFF)/$(DESIGN).odb flow/handoff_netlist.tcl
	@mkdir -p $(LOG)
	$(HANDOFF_SESSION) flow/handoff_netlist.tcl 2>&1 | tee $(LOG)/handoff_netlist.log
	cmp $(HANDOFF)/$(DESIGN).v $(BUILD)/final.v
	cmp $(HANDOFF)/$(DESIGN).pg.v $(BUILD)/final_power.v

# One SDC for each mode and corner, each written in a session with that corner alone, as sign-off reads them
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(DESIGN).$(mode).%.sdc))

define handoff_sdc_rule
$(HANDOFF)/$(DESIGN).$(1).$(2).sdc: $(HANDOFF_CONSTRAINTS).$(1).sdc $(HANDOFF)/$(DESIGN).odb $(HANDOFF_VIEWS) \
  flow/handoff_sdc.tcl flow/handoff_corners.tcl
	@mkdir -p $(LOG)
	MODE=$(1) CORNER=$(2) $(HANDOFF_SESSION) flow/handoff_sdc.tcl 2>&1 | tee $(LOG)/handoff_sdc_$(1)_$(2).log
	@test -s $$@ || { echo "FAIL: $$@ was not written"; exit 1; }
	@if grep -n 'source\|mean_arrival\|clock_tree_built' $$@; then \
	  echo "FAIL: $$@ still needs something from outside the package"; exit 1; fi
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# Each written SDC must give the same worst slack as the committed one, clock by clock, both read at its corner in
# fresh sessions on the package's netlist. The report of a mode holds its three corners.
$(HANDOFF)/reports/sdc_%.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN).%.$(corner).sdc) $(HANDOFF)/$(DESIGN).v \
  flow/handoff_readback.tcl
	@mkdir -p $(@D) $(LOG)
	rm -f $(LOG)/handoff_slack_$*_committed.txt $(LOG)/handoff_slack_$*.txt
	@for corner in $(HANDOFF_CORNERS); do \
	  for source in committed package; do \
	    if [ $$source = committed ]; then sdc=$(HANDOFF_CONSTRAINTS).$*.sdc; log=$(LOG)/handoff_readback_$*_$${corner}_committed.log; \
	    else sdc=$(HANDOFF)/$(DESIGN).$*.$$corner.sdc; log=$(LOG)/handoff_readback_$*_$$corner.log; fi; \
	    echo "read-back of $$sdc at $$corner"; \
	    SDC=$$sdc CORNER=$$corner $(HANDOFF_SESSION) flow/handoff_readback.tcl > $$log 2>&1 \
	      || { echo "FAIL: the read-back of $$sdc at $$corner failed, see $$log"; exit 1; }; \
	    suffix=$$([ $$source = committed ] && echo _committed); \
	    grep '^SLACK' $$log >> $(LOG)/handoff_slack_$*$$suffix.txt || { echo "FAIL: $$log has no slack"; exit 1; }; \
	  done; \
	done
	@if [ $$(wc -l < $(LOG)/handoff_slack_$*.txt) -ne 18 ] || grep -q ' none$$' $(LOG)/handoff_slack_$*.txt; then \
	  echo "FAIL: the $* read-back does not time setup and hold of three clocks at three corners"; exit 1; fi
	@diff $(LOG)/handoff_slack_$*_committed.txt $(LOG)/handoff_slack_$*.txt \
	  || { echo "FAIL: the package's $* SDC gives other slack than $(HANDOFF_CONSTRAINTS).$*.sdc"; exit 1; }
	{ echo "Worst slack (ns) of each $(DESIGN).$*.<corner>.sdc on $(DESIGN).v at its corner, equal to the committed SDC's at every line"; echo; \
	  sed 's/^SLACK //' $(LOG)/handoff_slack_$*.txt; } > $@

# The read-back must see a damaged SDC: a copy of the package's functional SDC at ss with one more input delay of
# 9 ns on smp_valid, against the clock's edge at the port and not a reference register, must give other slack than
# the committed SDC. On the release build's package it took the hold slack of clk at ss from +0.120 to -3.613 ns.
HANDOFF_DAMAGED_SDC := $(BUILD)/handoff_damage/$(DESIGN).func.ss_100C_1v60.sdc
handoff-sdc-detects:
	@mkdir -p $(dir $(HANDOFF_DAMAGED_SDC)) $(LOG)
	{ cat $(HANDOFF)/$(DESIGN).func.ss_100C_1v60.sdc; \
	  echo 'set_input_delay 9.0 -clock [get_clocks clk] -max -add_delay [get_ports smp_valid]'; } > $(HANDOFF_DAMAGED_SDC)
	SDC=$(HANDOFF_DAMAGED_SDC) CORNER=ss_100C_1v60 $(HANDOFF_SESSION) flow/handoff_readback.tcl \
	  > $(LOG)/handoff_readback_damaged.log 2>&1 || { echo "FAIL: the damaged read-back did not run"; exit 1; }
	grep '^SLACK' $(LOG)/handoff_readback_damaged.log > $(LOG)/handoff_slack_damaged.txt
	grep '^SLACK ss_100C_1v60' $(LOG)/handoff_slack_func_committed.txt > $(LOG)/handoff_slack_damaged_committed.txt
	@if [ $$(wc -l < $(LOG)/handoff_slack_damaged.txt) -ne 6 ]; then echo "FAIL: the damaged read-back gives no 6 rows"; exit 1; fi
	@if diff $(LOG)/handoff_slack_damaged_committed.txt $(LOG)/handoff_slack_damaged.txt; then \
	  echo "FAIL: the read-back did not see the damaged SDC"; exit 1; fi
	@echo "PASS: the read-back rejected the damaged SDC"

# Timing
# One session for each mode and corner, with the committed SDC and the package's SPEF
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/reports/timing/$(mode)/%/summary.txt))

$(HANDOFF)/reports/timing/%/summary.txt: $(HANDOFF)/$(DESIGN).odb $(HANDOFF_VIEWS) flow/handoff_timing.tcl \
  flow/handoff_corners.tcl
	@mkdir -p $(LOG)
	MODE=$(word 1,$(subst /, ,$*)) CORNER=$(word 2,$(subst /, ,$*)) $(HANDOFF_SESSION) flow/handoff_timing.tcl 2>&1 \
	  | tee $(LOG)/handoff_timing_$(subst /,_,$*).log

# Sign-off reports
SIGNOFF_REPORTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  timing/$(mode)/$(corner)/setup.rpt timing/$(mode)/$(corner)/hold.rpt)) $(HANDOFF_RAILS:%=ir/%.log)

$(HANDOFF)/reports/power.txt $(HANDOFF)/reports/ir_drop.txt $(HANDOFF)/reports/timing/summary.txt &: \
  $(HANDOFF_TIMING) $(HANDOFF_MODES:%=$(HANDOFF)/reports/sdc_%.txt) \
  flow/handoff_package.py
	$(PYTHON) flow/handoff_package.py signoff --top $(DESIGN) --run $(SIGNOFF_RUN) --log $(SIGNOFF_LOG) \
	  --config signoff/$(DESIGN).toml $(HANDOFF_RAILS:%=--rail %) $(HANDOFF_TIMING:%=--timing %) \
	  $(foreach mode,$(HANDOFF_MODES),--readback $(mode)=$(HANDOFF)/reports/sdc_$(mode).txt) --out $(HANDOFF)/reports

$(HANDOFF)/reports/approved_cells.txt: $(HANDOFF)/$(DESIGN).odb $(HANDOFF)/$(DESIGN).v
	@mkdir -p $(@D)
	{ $(PYTHON) checks/approved_cells.py check --approved $(BUILD)/cells/approved.txt $(HANDOFF)/$(DESIGN).odb \
	  && $(PYTHON) checks/approved_cells.py check --approved $(BUILD)/cells/approved.txt $(HANDOFF)/$(DESIGN).v; } \
	  2>&1 | tee $@

# Manifest
HANDOFF_FILES := $(HANDOFF)/$(DESIGN).odb $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/scan_chains.txt $(HANDOFF_VIEWS) \
  $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pg.v $(HANDOFF_SDCS) \
  $(HANDOFF_MODES:%=$(HANDOFF)/reports/sdc_%.txt) $(HANDOFF_TIMING) $(SIGNOFF_REPORTS:%=$(HANDOFF)/reports/signoff/%) \
  $(HANDOFF)/reports/power.txt $(HANDOFF)/reports/approved_cells.txt $(HANDOFF)/reports/views_check.txt

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES)
	$(PYTHON) flow/handoff_package.py manifest --top $(DESIGN) --run $(SIGNOFF_RUN) --log $(SIGNOFF_LOG) \
	  --package $(HANDOFF) --out $@
