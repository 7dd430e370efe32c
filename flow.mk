# Sphalerite-UQA implementation flow through placement
#
# Each stage is stamped with a hash of its inputs' content, its settings and
# the previous stage's stamp, so that a fresh checkout with new file dates
# reruns only what changed. Stamps live in build/flow/stamps.

FLOW_DIR := build/flow
FLOW_THREADS ?= 4
FLOW_ENV := TMPDIR=/tmp TERM=xterm
OPENROAD := $(FLOW_ENV) openroad -no_init -threads $(FLOW_THREADS) -exit
ORFS := $(FLOW_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_DIR)/orfs NUM_CORES=$(FLOW_THREADS)
ORFS_RESULTS := $(FLOW_DIR)/orfs/results/sky130hd/uqa/base
STAMPS := $(FLOW_DIR)/stamps

hash = $(shell (echo '$(2)'; cat $(sort $(1)) 2>/dev/null) | sha256sum | cut -c1-16)
TOOLS_HASH := $(shell (yosys -V; openroad -version; klayout -v) 2>&1 | sha256sum | cut -c1-16)

SDC_FILES := constraints/uqa_func.sdc constraints/uqa_scan.sdc constraints/uqa_common.sdc
TECH_HASH := $(call hash,flow/tech.py,$(PDK_ROOT))
SYNTH_HASH := $(call hash,flow/config.mk flow/synth.tcl flow/cell_count.py $(wildcard rtl/*.sv),\
	$(TECH_HASH) $(FLOW_HOME) $(TOOLS_HASH))
FLOORPLAN_HASH := $(call hash,flow/setup.tcl flow/floorplan.tcl $(SDC_FILES),\
	$(SYNTH_HASH))
PLACE_MODE ?= full
PLACE_HASH := $(call hash,flow/setup.tcl flow/place.tcl flow/scan_chains.tcl flow/picture.py $(SDC_FILES),\
	$(FLOORPLAN_HASH) $(PLACE_MODE))

.PHONY: tech synth floorplan place check-floorplan check-floorplan-fault ci-flow flow-checks

tech: $(STAMPS)/tech.$(TECH_HASH)
synth: $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
place: $(STAMPS)/place.$(PLACE_HASH)

# Technology set-up
$(STAMPS)/tech.$(TECH_HASH):
	@mkdir -p $(STAMPS) $(FLOW_DIR)/logs
	rm -f $(STAMPS)/tech.*
	$(PYTHON_EXE) flow/tech.py $(FLOW_DIR)/tech
	touch $@

# Synthesis and cell count
$(STAMPS)/synth.$(SYNTH_HASH): | $(STAMPS)/tech.$(TECH_HASH)
	rm -f $(STAMPS)/synth.* && rm -rf $(FLOW_DIR)/orfs
	$(ORFS) synth > $(FLOW_DIR)/logs/synth.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/synth.log; exit 1)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	$(PYTHON_EXE) flow/cell_count.py $(FLOW_DIR)/1_synth.v uqa $(FLOW_DIR)/reports/cell_count.txt
	touch $@

# Floorplan
$(STAMPS)/floorplan.$(FLOORPLAN_HASH): | $(STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(STAMPS)/floorplan.*
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/logs/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/floorplan.log; exit 1)
	touch $@

# Placement and its picture
$(STAMPS)/place.$(PLACE_HASH): | $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(STAMPS)/place.*
	UQA_PLACE_MODE=$(PLACE_MODE) $(OPENROAD) flow/place.tcl > $(FLOW_DIR)/logs/place.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/place.log; exit 1)
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/reports/place_picture.txt $(FLOW_DIR)/reports/place.png
	touch $@

# Floorplan and scan-plan rules, and the same check on a copy with one SRAM turned
check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)|failures" $(FLOW_DIR)/logs/check_floorplan.log; exit $$status

check-floorplan-fault: place
	@mkdir -p $(FLOW_DIR)/faults
	$(OPENROAD) tests/faults/rotate_macro.tcl > $(FLOW_DIR)/logs/fault_rotate.log 2>&1
	UQA_PLACED=$(FLOW_DIR)/faults/rotated.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> $(FLOW_DIR)/logs/check_floorplan_fault.log 2>&1; status=$$?; \
	grep "^FAIL" $(FLOW_DIR)/logs/check_floorplan_fault.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan passed a rotated SRAM"; exit 1; fi; \
	grep -q "^FAIL macros: .*orientation" $(FLOW_DIR)/logs/check_floorplan_fault.log || \
		{ echo "check-floorplan failed for another reason than the rotated SRAM"; exit 1; }

# CI: the flow, its own checks and the early sign-off run
flow-checks: place
	status=0; for mode in func scan; do \
		UQA_MODE=$$mode $(OPENROAD) flow/ci_checks.tcl > $(FLOW_DIR)/logs/ci_checks_$$mode.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL)|failures" $(FLOW_DIR)/logs/ci_checks_$$mode.log || status=1; \
	done; exit $$status

ci-flow: flow-checks early
