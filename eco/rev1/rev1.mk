# Layout revision 1: the patch applied to a copy of the project, its synthesis, the ECO on release 1.1's layout,
# and its sign-off. Included by the Makefile.

REV1 := build/rev1
REV1_SOURCE := $(REV1)/source
REV1_BUILD := $(REV1)/cid_top
REV1_PATCH := eco/rev1/revision1.patch
REV1_COPIED := $(shell git ls-files rtl tb model tests checks design.json doc)
REV1_CHECKS := build/checks/rev1

.PHONY: rev1-source rev1-synth rev1-eco rev1-gds rev1-checks signoff-rev1 signoff-rev1-run rev1-report rev1-mutants rev1-mutants-detects test-rev1 rev1-held-route rev1-reach rev1-metal-only-look rev1-net-slew

# Patched copy
# The copy is made again whenever the patch or a copied file changes. A patch that does not apply exactly stops.
$(REV1)/design.json: $(REV1_PATCH) eco/rev1/relocate_design.py $(REV1_COPIED)
	rm -rf $(REV1_SOURCE) && mkdir -p $(REV1_SOURCE)
	tar cf - $(REV1_COPIED) | tar xf - -C $(REV1_SOURCE)
	patch -p1 -F0 -N --no-backup-if-mismatch -d $(REV1_SOURCE) < $(REV1_PATCH)
	$(PYTHON) eco/rev1/relocate_design.py --source $(REV1_SOURCE) --out $@
rev1-source: $(REV1)/design.json

# Synthesis of the patched RTL by the base's script, for the equivalence proof
REV1_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REV1)/design.json"))["files"]))')
rev1-synth: rev1-source
	$(MAKE) synth BUILD=$(REV1_BUILD) RTL="$(REV1_RTL)"

# ECO stage
# The edits and placement on the base's final database (14_eco_edit.odb), the incremental route of the changed
# nets (14_eco.odb) and the final views, in one session, since the router records the edits as they are made.
# The file rules stay out of the synthesis call above, which runs this Makefile with BUILD set to the revision's
# folder, where the base's rules for the same files would be overridden.
ifneq ($(BUILD),$(REV1_BUILD))
ECO_SCRIPTS := eco/rev1/eco.tcl eco/common.tcl
$(REV1_BUILD)/eco.sum: $(BUILD)/final.odb $(ECO_SCRIPTS) flow/config.tcl flow/common.tcl
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha1sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(REV1_BUILD)/final.odb: $(REV1_BUILD)/eco.sum
	BUILD_DIR=$(REV1_BUILD) ECO_BASE_DB=$(BUILD)/final.odb $(OPENROAD) eco/rev1/eco.tcl 2>&1 | tee $(REV1_BUILD)/logs/eco.log
	cp $(BUILD)/scan_chains.txt $(REV1_BUILD)/scan_chains.txt
	$(PYTHON) checks/approved_cells.py check --approved $(REV1_BUILD)/cells/approved.txt $@
$(REV1_BUILD)/gds.sum: $(REV1_BUILD)/final.odb flow/stream_gds.py
	@sha1sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(REV1_BUILD)/final.gds: $(REV1_BUILD)/gds.sum
	$(PYTHON_EXE) flow/stream_gds.py --def $(REV1_BUILD)/final.def --top $(DESIGN) --out $@ \
	  --layer-map $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
	  --lef $(PDK_LIB)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef --lef $(CELL_LEF) \
	  $(foreach master,$(SRAMS),--lef $(REV1_BUILD)/macros/$(master).lef) \
	  --gds $(PDK_LIB)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(addprefix --gds ,$(SRAM_GDS)) 2>&1 \
	  | tee $(REV1_BUILD)/logs/gds.log
endif

rev1-eco: rev1-synth
	$(MAKE) $(REV1_BUILD)/final.odb

rev1-gds: rev1-eco
	$(MAKE) $(REV1_BUILD)/final.gds

# Held-wire route
# The changed nets of the edited database routed on met1 to met3 with every other wire held as a special net,
# and spliced into its DEF (eco_held.def). It serves a later change whose masks must stop at met3, and is not
# part of revision 1's build, which routes incrementally.
REV1_HELD := $(REV1_BUILD)/held
rev1-held-route: rev1-eco
	mkdir -p $(REV1_HELD)
	EDIT_DB=$(REV1_BUILD)/14_eco_edit.odb EDITED_DEF=$(REV1_HELD)/eco_edited.def $(OPENROAD) eco/rev1/write_edit_def.tcl
	EDITED_DEF=$(REV1_HELD)/eco_edited.def CHANGED_NETS=$(REV1_BUILD)/eco_changed_nets.txt \
	  ROUTED_DEF=$(REV1_HELD)/eco_routed.def MACRO_LEFS="$(foreach master,$(SRAMS),$(REV1_BUILD)/macros/$(master).lef)" \
	  BUILD_DIR=$(REV1_HELD) $(OPENROAD) eco/rev1/hold_route.tcl 2>&1 | tee $(REV1_HELD)/hold_route.log
	$(PYTHON) eco/rev1/splice_def.py --edited $(REV1_HELD)/eco_edited.def --routed $(REV1_HELD)/eco_routed.def \
	  --nets $(REV1_BUILD)/eco_changed_nets.txt --out $(REV1_HELD)/eco_held.def

# The project's own checks on the ECO's layout and netlist. Scan chains are the base's, since no flop changed.
# The latency check simulates the patched RTL with the patched bench, from the copy.
rev1-checks:
	mkdir -p $(REV1_CHECKS)
	$(PYTHON) checks/approved_cells.py check --approved $(REV1_BUILD)/cells/approved.txt $(REV1_BUILD)/final.odb
	$(PYTHON) checks/approved_cells.py check --approved $(REV1_BUILD)/cells/approved.txt $(REV1_BUILD)/final.v
	$(MAKE) -k check-floorplan check-port-paths check-scan four-state scan-shift LOG=$(REV1_BUILD)/logs \
	  FLOORPLAN_DB=$(REV1_BUILD)/final.odb PORT_DB=$(REV1_BUILD)/final.odb CHECK_DB=$(REV1_BUILD)/final.odb \
	  NETLIST=$(REV1_BUILD)/final.v CHAINS=$(BUILD)/scan_chains.txt SIM_CHECKS=$(REV1_CHECKS)
	cd $(REV1_SOURCE) && mkdir -p build/checks/latency && $(PYTHON) checks/latency_check.py --out build/checks/latency

# Mutants of the revision's new lines, on the patched copy's bench. The failing case is a mutant that only edits
# a comment, which must survive and so fail the script.
rev1-mutants: rev1-source
	$(PYTHON) eco/rev1/new_line_mutants.py $(REV1_SOURCE)

rev1-mutants-detects: rev1-source
	@if $(PYTHON) eco/rev1/new_line_mutants.py $(REV1_SOURCE) --comment-mutant > $(REV1)/comment_mutant.log 2>&1; then \
	  cat $(REV1)/comment_mutant.log; echo "FAIL: the mutant script passed a comment-only mutant"; exit 1; fi
	@grep "^SURVIVED comment_only" $(REV1)/comment_mutant.log \
	  || { cat $(REV1)/comment_mutant.log; echo "FAIL: the mutant script failed, but not on the comment-only mutant"; exit 1; }
	@echo "PASS: the mutant script rejected the comment-only mutant"

# Sign-off of revision 1: the command, then the own checks; signoff-rev1 adds the change's report, which reads
# the base's sign-off parasitics too, and fails at the end if the command or a check failed
signoff-rev1-run:
	$(MAKE) rev1-gds
	mkdir -p build/signoff
	signoff run eco/rev1/cid_top_rev1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/cid_top_rev1.log || true
	$(MAKE) -k rev1-checks 2>&1 | tee build/signoff/rev1_own_checks.log
	@grep -q "^SIGNOFF \(PASS\|OPEN\)" build/signoff/cid_top_rev1.log

signoff-rev1: signoff-rev1-run
	$(MAKE) rev1-report

# The wire that the change added, net by net, and the slack of the paths that it touched at each corner, on
# sign-off's extraction, in revision 1 and in the base
rev1-report: rev1-reach rev1-metal-only-look
	$(PYTHON) eco/rev1/wire_lengths.py --base $(BUILD)/final.def --revised $(REV1_BUILD)/final.def \
	  --nets $(REV1_BUILD)/eco_changed_nets.txt --out $(REV1_BUILD)/reports/eco_wire_lengths.txt
	@for corner in $(HANDOFF_CORNERS); do \
	  for level in rev1 base; do \
	    if [ $$level = rev1 ]; then build=$(REV1_BUILD); run=build/signoff/cid_top_rev1; \
	    else build=$(BUILD); run=build/signoff/$(DESIGN); fi; \
	    BUILD_DIR=$$build CORNER=$$corner TIMING_DB=$$build/final.odb TIMING_SPEF=$$run/parasitics/$$corner.spef \
	      TIMING_OUT=$(REV1_BUILD)/reports/eco_slack_$${level}_$$corner.txt $(OPENROAD) eco/rev1/eco_timing.tcl \
	      > $(REV1_BUILD)/logs/eco_slack_$${level}_$$corner.log 2>&1 \
	      || { echo "FAIL: slack of the changed paths, $$level at $$corner: see $(REV1_BUILD)/logs/eco_slack_$${level}_$$corner.log"; exit 1; }; \
	  done; \
	done
	cat $(REV1_BUILD)/reports/eco_slack_*.txt

# Worst slew at ss on each net that the revision routed again, in revision 1 and in the base, on each one's
# sign-off extraction
rev1-net-slew:
	BUILD_DIR=$(REV1_BUILD) CORNER=ss_100C_1v60 TIMING_DB=$(REV1_BUILD)/final.odb \
	  TIMING_SPEF=build/signoff/cid_top_rev1/parasitics/ss_100C_1v60.spef CHANGED_NETS=$(REV1_BUILD)/eco_changed_nets.txt \
	  SLEW_OUT=$(REV1_BUILD)/reports/eco_slew_rev1.txt $(OPENROAD) eco/rev1/changed_net_slew.tcl \
	  > $(REV1_BUILD)/logs/eco_slew_rev1.log 2>&1 || { tail -5 $(REV1_BUILD)/logs/eco_slew_rev1.log; exit 1; }
	BUILD_DIR=$(BUILD) CORNER=ss_100C_1v60 TIMING_DB=$(BUILD)/final.odb NEW_NETS_ABSENT=1 \
	  TIMING_SPEF=build/signoff/$(DESIGN)/parasitics/ss_100C_1v60.spef CHANGED_NETS=$(REV1_BUILD)/eco_changed_nets.txt \
	  SLEW_OUT=$(REV1_BUILD)/reports/eco_slew_base.txt $(OPENROAD) eco/rev1/changed_net_slew.tcl \
	  > $(REV1_BUILD)/logs/eco_slew_base.log 2>&1 || { tail -5 $(REV1_BUILD)/logs/eco_slew_base.log; exit 1; }
	cat $(REV1_BUILD)/reports/eco_slew_rev1.txt $(REV1_BUILD)/reports/eco_slew_base.txt

# Spare reach on revision 1's layout: each unit's largest distance from a register's D driver to the nearest
# cluster, and the wire that the base's commonest drive-1 gates drive within the slew limit at ss
REACH_GATES := nand2_1/Y a21oi_1/Y nor2_1/Y o21ai_1/Y a22oi_1/Y
rev1-reach:
	BUILD_DIR=$(REV1_BUILD) REACH_DB=$(REV1_BUILD)/final.odb REACH_OUT=$(REV1_BUILD)/reports/spare_reach.txt \
	  $(OPENROAD) eco/spare_reach.tcl > $(REV1_BUILD)/logs/spare_reach.log 2>&1 \
	  || { tail -5 $(REV1_BUILD)/logs/spare_reach.log; exit 1; }
	$(PYTHON) eco/drive_reach.py $(REACH_GATES) > $(REV1_BUILD)/reports/drive_reach.txt
	cat $(REV1_BUILD)/reports/spare_reach.txt $(REV1_BUILD)/reports/drive_reach.txt

# Cells within 80 um of the two read-value flops of the base that a metal-only change could reuse, on the base's
# sign-off parasitics
rev1-metal-only-look:
	BUILD_DIR=$(BUILD) LOOK_DB=$(BUILD)/final.odb LOOK_SPEF_DIR=build/signoff/$(DESIGN)/parasitics \
	  LOOK_OUT=$(REV1_BUILD)/reports/metal_only_look.txt $(OPENROAD) eco/rev1/metal_only_look.tcl \
	  > $(REV1_BUILD)/logs/metal_only_look.log 2>&1 || { tail -5 $(REV1_BUILD)/logs/metal_only_look.log; exit 1; }
	tail -1 $(REV1_BUILD)/reports/metal_only_look.txt

# Revision 1's model tests, description, bench and new-line mutants on the patched copy, for CI
test-rev1: rev1-source
	cd $(REV1_SOURCE) && $(PYTHON) -m unittest discover -s tests/model
	mkdir -p build/signoff
	signoff run eco/rev1/cid_top_rev1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out build/signoff/rev1_function 2>&1 | tee build/signoff/rev1_function.log
	@tail -1 build/signoff/rev1_function.log | grep -q "^SIGNOFF PARTIAL"
	$(MAKE) rev1-mutants rev1-mutants-detects
