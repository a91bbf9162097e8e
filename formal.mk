# Formal checks of cid_combiner

BUILD ?= build/cid_top
SBY ?= sby
FORMAL := $(if $(DERIVATIVE_LEVEL),$(LEVEL_CHECKS)/formal,$(BUILD)/formal)
FIFO_SBY := checks/formal/combiner_fifo.sby
# A derivative's proof elaborates the combiner at the level's lag count, from a copy of the job file
LEVEL_LAGS := $(if $(DERIVATIVE_LEVEL),$(BENCH_LAGS))
FIFO_LEVEL_SBY := $(if $(LEVEL_LAGS),$(FORMAL)/combiner_fifo.sby,$(FIFO_SBY))
FIFO_LEVEL_JOB = $(if $(LEVEL_LAGS),sed 's/^read_slang /read_slang -G LAGS=$(LEVEL_LAGS) /' $(FIFO_SBY) > $(FIFO_LEVEL_SBY) \
	&& ! cmp -s $(FIFO_SBY) $(FIFO_LEVEL_SBY))
FIFO_SOURCES := $(FIFO_SBY) checks/formal/combiner_fifo_bounds.sv rtl/cid_combiner.sv rtl/cid_clock_gate.sv \
	checks/models/sky130_fd_sc_hd__sdlclkp_4.v
FIFO_MUTANT_RTL := $(FORMAL)/cid_combiner_wrap_late.sv

.PHONY: check-fifo-index check-fifo-index-detects

# Queue indexes stay below FIFO_DEPTH
check-fifo-index: $(FIFO_SOURCES)
	@mkdir -p $(FORMAL)
	@rm -rf $(FORMAL)/combiner_fifo_proof $(FORMAL)/combiner_fifo_proof.log
	$(FIFO_LEVEL_JOB)
	$(SBY) -f --prefix $(FORMAL)/combiner_fifo $(FIFO_LEVEL_SBY) proof > $(FORMAL)/combiner_fifo_proof.log 2>&1 \
	  || echo "sby returned $$?"
	@read verdict rest < $(FORMAL)/combiner_fifo_proof/status || verdict=; \
	if [ "$$verdict" != PASS ]; then \
	  tail -n 20 $(FORMAL)/combiner_fifo_proof.log; \
	  echo "FAIL: the queue index proof ended $${verdict:-without a verdict}, see $(FORMAL)/combiner_fifo_proof.log"; exit 1; \
	fi
	@grep -m1 "summary: successful proof" $(FORMAL)/combiner_fifo_proof.log \
	  || { echo "FAIL: sby passed, but without a complete proof"; exit 1; }
	@echo "PASS: the queue indexes of cid_combiner stay below FIFO_DEPTH"

# Failing case: both indexes wrap one entry late
# Only a FAIL verdict that names a bound assertion with a counterexample step counts, so that a tool error or an
# undecided induction cannot pass for a detection.
check-fifo-index-detects: $(FIFO_SOURCES)
	@mkdir -p $(FORMAL)
	@rm -rf $(FORMAL)/combiner_fifo_mutant $(FORMAL)/combiner_fifo_mutant.log
	sed "s/3'(FIFO_DEPTH - 1)/3'(FIFO_DEPTH)/" rtl/cid_combiner.sv > $(FIFO_MUTANT_RTL)
	@if cmp -s rtl/cid_combiner.sv $(FIFO_MUTANT_RTL); then \
	  echo "FAIL: no wrap value to change in rtl/cid_combiner.sv"; exit 1; fi
	$(FIFO_LEVEL_JOB)
	FIFO_MUTANT_RTL=$(FIFO_MUTANT_RTL) $(SBY) -f --prefix $(FORMAL)/combiner_fifo $(FIFO_LEVEL_SBY) mutant \
	  > $(FORMAL)/combiner_fifo_mutant.log 2>&1 || echo "sby returned $$?"
	@read verdict rest < $(FORMAL)/combiner_fifo_mutant/status || verdict=; \
	if [ "$$verdict" != FAIL ]; then \
	  tail -n 20 $(FORMAL)/combiner_fifo_mutant.log; \
	  echo "FAIL: the proof on the late-wrap copy ended $${verdict:-without a verdict}, not FAIL"; exit 1; \
	fi
	@grep -E "failed assertion cid_combiner\.\\\\u_fifo_bounds\.(read|write)_in_queue .* step [0-9]+" \
	  $(FORMAL)/combiner_fifo_mutant.log \
	  || { echo "FAIL: the late-wrap copy failed, but not on a queue index assertion"; exit 1; }
	@echo "PASS: the queue index proof rejected the late-wrap copy"

# Layout revision 2's RTL against revision 1's patched RTL, made from git

REVISION_EQUIV := build/revision_equiv
REVISION_SOURCES := checks/formal/revision_equivalence.sh checks/formal/revision_equivalence.tcl flow/elaborate.tcl design.json \
  $(RTL)
REVISION_MUTANT := $(REVISION_EQUIV)/mutant

.PHONY: check-revision-equivalence check-revision-equivalence-detects check-revision-gates-detects

check-revision-equivalence: $(REVISION_SOURCES)
	checks/formal/revision_equivalence.sh $(REVISION_EQUIV)/check

# Failing case: CONFIG bit 16 set as well
# Only a FAIL that names read value bit 16 in both parts of the proof counts, so that a tool error or an undecided
# proof cannot pass for a detection.
check-revision-equivalence-detects: $(REVISION_SOURCES)
	@rm -rf $(REVISION_MUTANT)
	@mkdir -p $(REVISION_MUTANT)
	cp --parents design.json $(RTL) $(REVISION_MUTANT)
	sed -i "s/{16'd0, LAYOUT_REVISION, 8'(LAGS)}/{15'd0, 1'b1, LAYOUT_REVISION, 8'(LAGS)}/" \
	  $(REVISION_MUTANT)/rtl/cid_registers.sv
	@if cmp -s rtl/cid_registers.sv $(REVISION_MUTANT)/rtl/cid_registers.sv; then \
	  echo "FAIL: no CONFIG term to change in rtl/cid_registers.sv"; exit 1; fi
	checks/formal/revision_equivalence.sh $(REVISION_EQUIV)/detects $(REVISION_MUTANT) \
	  > $(REVISION_EQUIV)/detects.txt; status=$$?; cat $(REVISION_EQUIV)/detects.txt; \
	if [ $$status -eq 0 ]; then echo "FAIL: the check passed the copy with CONFIG bit 16 set"; exit 1; fi
	@grep -q "^FAIL: revision 2 differs from revision 1 beyond CONFIG bits 15:8: .*read value bit 16 with CONFIG" \
	  $(REVISION_EQUIV)/detects.txt \
	  || { echo "FAIL: the check failed on the bit-16 copy, but not on read value bit 16"; exit 1; }
	@grep -q "unproven outside the read value's bits 15:8, where the difference starts: .*u_registers.read_value_16_" \
	  $(REVISION_EQUIV)/detects.txt || { echo "FAIL: the block proof did not fail at read value bit 16"; exit 1; }
	@echo "PASS: the revision check rejected the copy with CONFIG bit 16 set"

# Failing case: the port-0 clock gate of the 32x256 wrapper held open, as in the mutant that sign-off's draw left
# alive (u_partial0.u_port0_gate.enable stuck at 1)
REVISION_GATE_MUTANT := $(REVISION_EQUIV)/gate_mutant
check-revision-gates-detects: $(REVISION_SOURCES)
	@rm -rf $(REVISION_GATE_MUTANT)
	@mkdir -p $(REVISION_GATE_MUTANT)
	cp --parents design.json $(RTL) $(REVISION_GATE_MUTANT)
	sed -i "/u_port0_gate/,/);/s/\.enable    (enable)/.enable    (1'b1)/" $(REVISION_GATE_MUTANT)/rtl/cid_sram_256x32.sv
	@if cmp -s rtl/cid_sram_256x32.sv $(REVISION_GATE_MUTANT)/rtl/cid_sram_256x32.sv; then \
	  echo "FAIL: no port-0 gate enable to change in rtl/cid_sram_256x32.sv"; exit 1; fi
	checks/formal/revision_equivalence.sh $(REVISION_EQUIV)/gate_detects $(REVISION_GATE_MUTANT) \
	  > $(REVISION_EQUIV)/gate_detects.txt; status=$$?; cat $(REVISION_EQUIV)/gate_detects.txt; \
	if [ $$status -eq 0 ]; then echo "FAIL: the check passed the copy with the port-0 gate held open"; exit 1; fi
	@grep -q "the clock gate of u_partial0.u_sram port 0 in revision 2 can stay open while the port is deselected" \
	  $(REVISION_EQUIV)/gate_detects.txt \
	  || { echo "FAIL: the check failed on the held-open copy, but not on u_partial0's gate"; exit 1; }
	@echo "PASS: the revision check rejected the copy with the port-0 gate held open"
