# Sphalerite-UQA: build, test and implementation targets
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF := signoff run signoff/uqa.toml
THREADS ?= 8

-include flow.mk

.PHONY: help test function proofs early ci signoff own-checks eq-cells

help:
	@echo "make test      bench, mutants and lock through signoff (CI's function part)"
	@echo "make proofs    proofs that surviving mutants change no output, each with its bad input"
	@echo "make ci        everything CI runs: test, the flow through placement, early sign-off, floorplan check"
	@echo "make synth | floorplan | place | cts | grt | drt | finish   flow stages (see doc/flow.rst)"
	@echo "make signoff   the flow to GDS, the whole sign-off run and the project's own checks"
	@echo "make views     hand-off views of the final block; make check-views checks them"
	@echo "make eq-cells  cells of the equalizer alone, by module and by function"

# Function checks on the RTL
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

test: function

# Mutants that the check leaves undecided, proved here against the original
# (verification document, Mutants that survive)
proofs:
	tests/proofs/run.sh

# Constraints and taps on the placed database
early: place
	$(SIGNOFF) --early build/flow/3_place.odb -j $(THREADS) --out build/signoff/early

# CI: the function checks, then the flow through global placement with its checks
ci: function proofs
	$(MAKE) PLACE_MODE=global ci-flow check-floorplan check-floorplan-fault

# The whole sign-off run on the final block, then the project's own checks.
# Both always run; the target fails if either does.
signoff: closure-settings
	$(MAKE) finish
	status=0; $(SIGNOFF) -j $(THREADS) || status=1; \
	$(MAKE) own-checks || status=1; exit $$status

# The equalizer alone with the block's synthesis recipe, counted by module and
# by function and timed without wires (doc/equalizer.rst, Size and timing)
EQ_LANES ?= 4
EQ_CELLS := build/eq_cells/l$(EQ_LANES)
eq-cells: tech
	rm -rf $(EQ_CELLS) && mkdir -p $(EQ_CELLS)
	UQA_EQ_OUT=$(EQ_CELLS) UQA_LANES=$(EQ_LANES) UQA_DONT_USE=build/flow/tech/synth_dont_use.txt \
		yosys -q -l $(EQ_CELLS)/yosys.log -c scripts/eq_cells.tcl > /dev/null
	$(PYTHON_EXE) scripts/eq_cells.py $(EQ_CELLS)/uqa_eq.json $(EQ_CELLS)/cells.txt
	UQA_EQ_OUT=$(EQ_CELLS) sta -no_init -exit scripts/eq_timing.tcl > $(EQ_CELLS)/timing.txt
	grep "^loop register\|MET)\|VIOLATED)" $(EQ_CELLS)/timing.txt
