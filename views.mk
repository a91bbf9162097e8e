# Hand-off views of the routed block, included by the Makefile

# flow/views.tcl writes the views to VIEWS_OUT. The checks judge VIEWS, which can name another folder of views
# (such as the hand-off package) together with the database in VIEWS_DB.
VIEWS_OUT := $(BUILD)/views
VIEWS ?= $(VIEWS_OUT)
VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_SCRATCH := $(BUILD)/views_check
VIEW_CORNERS := slow typical fast
VIEW_LIBERTY := $(VIEW_CORNERS:%=$(VIEWS_OUT)/$(DESIGN)_%.lib)
VIEW_KIT := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(PDK_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
  $(foreach rc,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre)

.PHONY: views check-views views-detects

VIEWS_CHECK = $(PYTHON) checks/views_check.py --top $(DESIGN) --db $(VIEWS_DB) \
  --tech-lef $(PDK_LIB)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

views: $(VIEW_LIBERTY) $(VIEWS_OUT)/$(DESIGN).lef
	$(VIEWS_CHECK) --views $(VIEWS_OUT) --out $(VIEWS_SCRATCH) 2>&1 | tee $(LOG)/views_check.log

# write_timing_model counts the driving cell of a clock port into every arc of the model, and the chip top adds
# its own drivers, so the views are written from a copy of the functional SDC without set_driving_cell.
$(VIEWS_OUT)/$(DESIGN).model.sdc: constraints/cid_top.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# One session for each corner, and the slow one writes the abstract too
$(foreach corner,$(VIEW_CORNERS),$(eval $(BUILD)/views_$(corner).sum: $(VIEWS_DB) flow/views.tcl $(VIEWS_OUT)/$(DESIGN).model.sdc \
  $(VIEW_KIT) flow/config.tcl flow/common.tcl $(MACROS)))

view_session = CORNER=$(1) VIEWS_DB=$(VIEWS_DB) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG)/views_$(1).log

$(VIEWS_OUT)/$(DESIGN)_slow.lib $(VIEWS_OUT)/$(DESIGN)_slow.spef $(VIEWS_OUT)/$(DESIGN).lef &: $(BUILD)/views_slow.sum
	$(call view_session,slow)

$(VIEWS_OUT)/$(DESIGN)_%.lib $(VIEWS_OUT)/$(DESIGN)_%.spef: $(BUILD)/views_%.sum
	$(call view_session,$*)

# The views in VIEWS as they stand, without building them
check-views:
	@mkdir -p $(LOG)
	$(VIEWS_CHECK) --views $(VIEWS) --out $(VIEWS_SCRATCH) 2>&1 | tee $(LOG)/views_check.log

# Each damaged copy of the views in VIEWS must fail, on the verdict that its damage calls for. The copies stay in
# the build folder, out of the views folder, which may be a package.
views-detects:
	@mkdir -p $(LOG)
	@for case in "port:^FAIL liberty slow: port evt_valid" "busbit:^FAIL liberty slow: port evt_data.3. is missing" \
	  "outline:^FAIL lef: size" "corner:^FAIL order: "; do \
	  damage=$${case%%:*}; expected=$${case#*:}; copy=$(VIEWS_SCRATCH)/damaged/$$damage; log=$(LOG)/views_check_$$damage.log; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  for file in $(VIEWS)/$(DESIGN).lef $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef); do \
	    if [ -e $$file ]; then ln -s $$(realpath $$file) $$copy/; fi; \
	  done; \
	  case $$damage in \
	    port) rm $$copy/$(DESIGN)_slow.lib; \
	      sed '/^ *pin("evt_valid")/,/^    }$$/d' $(VIEWS)/$(DESIGN)_slow.lib > $$copy/$(DESIGN)_slow.lib;; \
	    busbit) rm $$copy/$(DESIGN)_slow.lib; \
	      sed '/^ *pin("evt_data\[3\]")/,/^    }$$/d' $(VIEWS)/$(DESIGN)_slow.lib > $$copy/$(DESIGN)_slow.lib;; \
	    outline) rm $$copy/$(DESIGN).lef; \
	      sed 's/^\( *SIZE \)[0-9.]*/\12000.000/' $(VIEWS)/$(DESIGN).lef > $$copy/$(DESIGN).lef;; \
	    corner) rm $$copy/$(DESIGN)_fast.lib; \
	      sed 's/$(DESIGN)_slow/$(DESIGN)_fast/' $(VIEWS)/$(DESIGN)_slow.lib > $$copy/$(DESIGN)_fast.lib;; \
	  esac; \
	  if cmp -s $$copy/$(DESIGN).lef $(VIEWS)/$(DESIGN).lef && cmp -s $$copy/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_slow.lib \
	    && cmp -s $$copy/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN)_fast.lib; then \
	    echo "FAIL: the $$damage damage changed nothing"; exit 1; \
	  fi; \
	  if $(VIEWS_CHECK) --views $$copy --out $$copy/check > $$log 2>&1; then \
	    echo "FAIL: the views check passed the $$damage damage"; exit 1; \
	  fi; \
	  if ! grep -q "$$expected" $$log; then \
	    echo "FAIL: the views check did not report the $$damage damage, see $$log"; exit 1; \
	  fi; \
	  grep -m3 "^FAIL" $$log; echo "PASS: the views check rejected the $$damage damage"; \
	done

# Tables of the integration notes. Each goes into the document between its ".. generated" comment lines. The
# pins come from the floorplan, where they are placed, and the supply pins from the power grid stage.
INTEGRATION_DOC := doc/integration.rst
PINS_DB ?= $(BUILD)/2_floorplan.odb
SUPPLY_DB ?= $(BUILD)/4_pdn.odb
SPARES_DB ?= $(BUILD)/final.odb
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
# The pin moves against release 1.3 read that release's final database, from a build of its commit 3abbcf7.
PIN_CHANGES_OLD_DB ?=

.PHONY: integration-tables
integration-tables:
	@test -n "$(PIN_CHANGES_OLD_DB)" || { echo "FAIL: PIN_CHANGES_OLD_DB names no database of release 1.3"; exit 1; }
	DB=$(PINS_DB) SECTION=pins DOC=$(INTEGRATION_DOC) $(OPENROAD) doc/tools/layout_tables.tcl
	DB=$(PINS_DB) OLD_DB=$(PIN_CHANGES_OLD_DB) SECTION=pin_changes DOC=$(INTEGRATION_DOC) $(OPENROAD) \
	  doc/tools/layout_tables.tcl
	DB=$(SUPPLY_DB) SECTION=supply DOC=$(INTEGRATION_DOC) $(OPENROAD) doc/tools/layout_tables.tcl
	DB=$(SPARES_DB) SECTION=spares DOC=$(INTEGRATION_DOC) $(OPENROAD) doc/tools/layout_tables.tcl
	$(PYTHON) doc/tools/signoff_tables.py --report $(SIGNOFF_REPORT) --chains $(SCAN_CHAINS) --doc $(INTEGRATION_DOC)
