# Sphalerite-UQA implementation flow
#
# Each stage is stamped with a hash of its inputs' content, its settings and
# the previous stage's stamp, so that a fresh checkout with new file dates
# reruns only what changed. Stamps live in build/flow/stamps.

FLOW_DIR := build/flow
FLOW_THREADS ?= 4
FLOW_ENV := TMPDIR=/tmp TERM=xterm UQA_FLOW_DIR=$(FLOW_DIR)
OPENROAD := $(FLOW_ENV) openroad -no_init -threads $(FLOW_THREADS) -exit
# OpenROAD on the stage folder $(1)
openroad_in = TMPDIR=/tmp TERM=xterm UQA_FLOW_DIR=$(1) openroad -no_init -threads $(FLOW_THREADS) -exit
ORFS := $(FLOW_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_DIR)/orfs NUM_CORES=$(FLOW_THREADS)
ORFS_RESULTS := $(FLOW_DIR)/orfs/results/sky130hd/uqa/base
STAMPS := $(FLOW_DIR)/stamps

hash = $(shell (echo '$(2)'; cat $(sort $(1)) 2>/dev/null) | sha256sum | cut -c1-16)
TOOLS_HASH := $(shell (yosys -V; openroad -version; klayout -v) 2>&1 | sha256sum | cut -c1-16)

SDC_FILES := constraints/uqa_func.sdc constraints/uqa_scan.sdc constraints/uqa_common.sdc
TECH_HASH := $(call hash,flow/tech.py flow/layer_rc_fit.tcl,$(PDK_ROOT))
SYNTH_HASH := $(call hash,flow/config.mk flow/synth.tcl flow/cell_count.py $(wildcard rtl/*.sv),\
	$(TECH_HASH) $(FLOW_HOME) $(TOOLS_HASH))
FLOORPLAN_HASH := $(call hash,flow/setup.tcl flow/floorplan.tcl $(SDC_FILES),\
	$(SYNTH_HASH))
PLACE_MODE ?= full
PLACE_HASH := $(call hash,flow/setup.tcl flow/place.tcl flow/place_repair.tcl flow/pin_drivers.tcl flow/guides.tcl flow/scan_chains.tcl flow/picture.py $(SDC_FILES),\
	$(FLOORPLAN_HASH) $(PLACE_MODE))

# Stages after placement, timed at the slow and fast corners
GRT_ADJUST := 0.30 0.20 0.05
# Closure settings: every repair runs and the router runs to its own end.
# A pass that is only to reach the layout may set GRT_TIMING_REPAIR=0,
# GRT_ANTENNAS=0 or a smaller DRT_END_ITER; make signoff refuses such a build.
GRT_TIMING_REPAIR ?= 1
GRT_ANTENNAS ?= 1
DRT_END_ITER ?= 64
CTS_HASH := $(call hash,flow/corners.py flow/layer_rc_fit.tcl flow/setup_corners.tcl flow/endpoint_slacks.tcl flow/cts.tcl flow/clock_balance.tcl \
	flow/scan_hold.tcl $(SDC_FILES),$(PLACE_HASH))
GRT_HASH := $(call hash,flow/grt.tcl flow/channels.tcl,$(CTS_HASH) $(GRT_ADJUST) $(GRT_TIMING_REPAIR) $(GRT_ANTENNAS))
DRT_HASH := $(call hash,flow/drt.tcl,$(GRT_HASH) $(DRT_END_ITER))
ECO_REROUTE ?= changed
# ECO_ELECTRICAL names the electrical steps of the ECO ahead of repair_design:
# clock gives register clock pins over the clock slew limit buffers of their
# own (flow/eco_clock.tcl); buffer puts a buffer halfway along a signal net
# whose slow loads lie 250 um or more from the driver, and size sizes up the
# buffers and inverters that drive the other slow nets (flow/eco_slew.tcl);
# none runs none.
# The second pass (ECO2) repeats the ECO on the first one's routed database.
ECO_ELECTRICAL ?= size buffer
ECO2_ELECTRICAL ?= size buffer
# ECO_SKEW_TARGET and ECO2_SKEW_TARGET (ns) give each pass's capture registers
# under that setup slack a clock buffer of their own (flow/eco_skew.tcl), 0
# turns it off. The second pass's reroute takes back what its sizing gained on
# the u_eq lane 3 tap sums (r31: +0.058 ns after the repairs, -0.059 ns
# routed; with a 0.20 ns repair margin +0.075 and -0.058 ns).
ECO_SKEW_TARGET ?= 0
ECO2_SKEW_TARGET ?= 0.15
# ECO_PORT_TARGET and ECO2_PORT_TARGET (ns) move each pass's clk port
# registers further than that from the mean clock arrival toward it
# (flow/port_skew.tcl), 0 turns it off. The specification allows 0.25 ns, and
# the target leaves room for the pass's reroute.
ECO_PORT_TARGET ?= 0.15
ECO2_PORT_TARGET ?= 0.15
ECO_HASH := $(call hash,flow/extract.tcl flow/eco.tcl flow/eco_skew.tcl flow/port_skew.tcl flow/eco_detours.tcl flow/eco_clock.tcl flow/eco_slew.tcl flow/eco_route.tcl flow/eco_route.sh flow/eco_check.tcl,\
	$(DRT_HASH) $(ECO_REROUTE) $(ECO_ELECTRICAL) $(ECO_SKEW_TARGET) $(ECO_PORT_TARGET))
ECO2_HASH := $(call hash,flow/extract.tcl flow/eco.tcl flow/eco_skew.tcl flow/port_skew.tcl flow/eco_detours.tcl flow/eco_clock.tcl flow/eco_slew.tcl flow/eco_route.tcl flow/eco_route.sh flow/eco_check.tcl,\
	$(ECO_HASH) $(ECO_REROUTE) $(ECO2_ELECTRICAL) $(ECO2_SKEW_TARGET) $(ECO2_PORT_TARGET))
ECO2_DIR := $(FLOW_DIR)/eco2
FINISH_HASH := $(call hash,flow/finish.tcl flow/gds.sh,$(ECO2_HASH))

.PHONY: tech synth floorplan place cts grt drt eco eco2 finish views sram-pins closure-settings check-floorplan check-floorplan-fault ci-flow flow-checks

tech: $(STAMPS)/tech.$(TECH_HASH)
synth: $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
place: $(STAMPS)/place.$(PLACE_HASH)
cts: $(STAMPS)/cts.$(CTS_HASH)
grt: $(STAMPS)/grt.$(GRT_HASH)
drt: $(STAMPS)/drt.$(DRT_HASH)
eco: $(STAMPS)/eco.$(ECO_HASH)
eco2: $(STAMPS)/eco2.$(ECO2_HASH)
finish: $(STAMPS)/finish.$(FINISH_HASH)

# A build for sign-off runs every stage at its closure settings
closure-settings:
	@test "$(PLACE_MODE)" = full || { echo "closure-settings: PLACE_MODE=$(PLACE_MODE), sign-off needs full"; exit 1; }
	@test "$(GRT_TIMING_REPAIR)" = 1 || { echo "closure-settings: GRT_TIMING_REPAIR=$(GRT_TIMING_REPAIR), sign-off needs 1"; exit 1; }
	@test "$(GRT_ANTENNAS)" = 1 || { echo "closure-settings: GRT_ANTENNAS=$(GRT_ANTENNAS), sign-off needs 1"; exit 1; }
	@test "$(DRT_END_ITER)" = 64 || { echo "closure-settings: DRT_END_ITER=$(DRT_END_ITER), sign-off needs 64"; exit 1; }
	@echo "closure-settings: place $(PLACE_MODE), route repair $(GRT_TIMING_REPAIR), antennas $(GRT_ANTENNAS), router end iteration $(DRT_END_ITER)"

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
	UQA_PLACE_MODE=$(PLACE_MODE) $(OPENROAD) flow/place_repair.tcl > $(FLOW_DIR)/logs/place_repair.log 2>&1 || \
		(tail -20 $(FLOW_DIR)/logs/place_repair.log; exit 1)
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/reports/place_picture.txt $(FLOW_DIR)/reports/place.png
	touch $@

# Clock trees and repair in mode func, then hold repair of the shift paths in mode scan
$(STAMPS)/cts.$(CTS_HASH): | $(STAMPS)/place.$(PLACE_HASH)
	rm -f $(STAMPS)/cts.*
	$(PYTHON_EXE) flow/corners.py $(FLOW_DIR)/corners
	$(OPENROAD) flow/cts.tcl > $(FLOW_DIR)/logs/cts.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/cts.log; exit 1)
	$(OPENROAD) flow/scan_hold.tcl > $(FLOW_DIR)/logs/scan_hold.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/scan_hold.log; exit 1)
	touch $@

# Global route, repair and antennas
$(STAMPS)/grt.$(GRT_HASH): | $(STAMPS)/cts.$(CTS_HASH)
	rm -f $(STAMPS)/grt.*
	UQA_GRT_ADJUST_MET1=$(word 1,$(GRT_ADJUST)) UQA_GRT_ADJUST_MET2=$(word 2,$(GRT_ADJUST)) \
	UQA_GRT_ADJUST_MET34=$(word 3,$(GRT_ADJUST)) \
	UQA_GRT_TIMING_REPAIR=$(GRT_TIMING_REPAIR) UQA_GRT_ANTENNAS=$(GRT_ANTENNAS) \
	$(OPENROAD) flow/grt.tcl > $(FLOW_DIR)/logs/grt.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/grt.log; exit 1)
	touch $@

# Detailed route
$(STAMPS)/drt.$(DRT_HASH): | $(STAMPS)/grt.$(GRT_HASH)
	rm -f $(STAMPS)/drt.*
	UQA_DRT_END_ITER=$(DRT_END_ITER) $(OPENROAD) flow/drt.tcl > $(FLOW_DIR)/logs/drt.log 2>&1 || \
		(tail -20 $(FLOW_DIR)/logs/drt.log; exit 1)
	touch $@

# One ECO pass in folder $(1) on $(1)/5_2_route.odb and its parasitics at both
# corners, with the electrical steps $(2), skew target $(3) and port target $(4): repairs, incremental route in
# sessions of its own, extraction of the result at both corners and its timing
define eco_pass
	UQA_DRT_END_ITER=$(DRT_END_ITER) UQA_ECO_REROUTE=$(ECO_REROUTE) UQA_ECO_ELECTRICAL='$(2)' UQA_ECO_SKEW_TARGET=$(3) UQA_ECO_PORT_TARGET=$(4) \
		$(call openroad_in,$(1)) flow/eco.tcl > $(1)/logs/eco.log 2>&1 || (tail -20 $(1)/logs/eco.log; exit 1)
	UQA_DRT_END_ITER=$(DRT_END_ITER) $(FLOW_ENV) UQA_FLOW_DIR=$(1) flow/eco_route.sh $(FLOW_THREADS)
	for corner in slow fast; do \
		UQA_EXTRACT_DB=5_3_eco.odb UQA_EXTRACT_CORNER=$$corner $(call openroad_in,$(1)) flow/extract.tcl \
			> $(1)/logs/extract_eco_$$corner.log 2>&1 & \
	done; wait
	test -s $(1)/5_3_eco_slow.spef && test -s $(1)/5_3_eco_fast.spef
	$(call openroad_in,$(1)) flow/eco_check.tcl > $(1)/logs/eco_check.log 2>&1 || (tail -20 $(1)/logs/eco_check.log; exit 1)
	cat $(1)/reports/eco_final.txt
endef

# ECO on the routed database, on its fast-corner parasitics and the slow ones
# that the detailed route stage extracted
$(STAMPS)/eco.$(ECO_HASH): | $(STAMPS)/drt.$(DRT_HASH)
	rm -f $(STAMPS)/eco.* $(STAMPS)/eco2.*
	UQA_EXTRACT_DB=5_2_route.odb UQA_EXTRACT_CORNER=fast $(OPENROAD) flow/extract.tcl \
		> $(FLOW_DIR)/logs/extract_fast.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/extract_fast.log; exit 1)
	$(call eco_pass,$(FLOW_DIR),$(ECO_ELECTRICAL),$(ECO_SKEW_TARGET),$(ECO_PORT_TARGET))
	touch $@

# Second ECO pass on the first one's routed database and extraction, in a
# folder of its own: the first pass's reroute moves wires after its repairs
# (r17: setup +0.083 ns after the repairs, -0.058 ns routed)
$(STAMPS)/eco2.$(ECO2_HASH): | $(STAMPS)/eco.$(ECO_HASH)
	rm -f $(STAMPS)/eco2.*
	rm -rf $(ECO2_DIR) && mkdir -p $(ECO2_DIR)/logs
	ln -s ../5_3_eco.odb $(ECO2_DIR)/5_2_route.odb
	for corner in slow fast; do ln -s ../5_3_eco_$$corner.spef $(ECO2_DIR)/5_2_route_$$corner.spef; done
	$(call eco_pass,$(ECO2_DIR),$(ECO2_ELECTRICAL),$(ECO2_SKEW_TARGET),$(ECO2_PORT_TARGET))
	touch $@

# Fill cells, final database, netlist, DEF and GDS
$(STAMPS)/finish.$(FINISH_HASH): | $(STAMPS)/eco2.$(ECO2_HASH)
	rm -f $(STAMPS)/finish.*
	$(OPENROAD) flow/finish.tcl > $(FLOW_DIR)/logs/finish.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/finish.log; exit 1)
	flow/gds.sh $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds > $(FLOW_DIR)/logs/gds.log 2>&1 || \
		(tail -20 $(FLOW_DIR)/logs/gds.log; exit 1)
	touch $@

# Hand-off views: GDS, abstract, netlists, constraints of both modes, and
# Liberty and SPEF at each corner
VIEWS_DIR := build/views
views: finish
	@mkdir -p $(VIEWS_DIR)
	for corner in slow typical fast; do \
		UQA_VIEW_CORNER=$$corner UQA_VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl \
			> $(FLOW_DIR)/logs/views_$$corner.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/views_$$corner.log; exit 1; }; \
	done
	for mode in func scan; do \
		UQA_VIEW_CORNER=typical UQA_VIEW_MODE=$$mode UQA_VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl \
			> $(FLOW_DIR)/logs/views_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/views_$$mode.log; exit 1; }; \
	done
	cp $(FLOW_DIR)/6_final.gds $(VIEWS_DIR)/uqa.gds
	ls -l $(VIEWS_DIR)

# SRAM address and mask slews and the SRAMs' derated checks at each corner, on
# the views' parasitics (a report, not a check)
sram-pins: views
	@mkdir -p build/reports
	for corner in slow typical fast; do \
		UQA_VIEW_CORNER=$$corner UQA_VIEWS_DIR=$(VIEWS_DIR) UQA_SRAM_REPORT=build/reports/sram_pins_$$corner.txt \
			$(OPENROAD) scripts/sram_pins.tcl > $(FLOW_DIR)/logs/sram_pins_$$corner.log 2>&1 || \
			{ tail -20 $(FLOW_DIR)/logs/sram_pins_$$corner.log; exit 1; }; \
		head -3 build/reports/sram_pins_$$corner.txt; \
	done

# The project's own checks on the final block
include scripts/stage_margins.mk scripts/power_ratio.mk scripts/power_sources.mk scripts/check_views.mk

.PHONY: netlist-checks netlist-faults own-checks own-faults
FINAL_DB := $(FLOW_DIR)/6_final.odb

netlist-checks:
	status=0; tests/netlist/scan_shift.sh $(FINAL_DB) || status=1; \
	tests/netlist/four_state.sh $(FINAL_DB) || status=1; exit $$status

netlist-faults:
	tests/netlist/run_faults.sh $(FINAL_DB)

# Every own check runs, whatever the ones before it gave
own-checks:
	status=0; for target in netlist-checks power-ratio rc-correlation stage-margins check-floorplan-final check-power-sources; do \
		$(MAKE) --no-print-directory $$target || { echo "FAIL own check $$target"; status=1; }; \
	done; exit $$status

own-faults:
	status=0; for target in netlist-faults power-ratio-fault power-ratio-fault-gates rc-correlation-fault \
		stage-margins-fault; do \
		$(MAKE) --no-print-directory $$target || { echo "FAIL own fault run $$target"; status=1; }; \
	done; exit $$status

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

# The floorplan and scan-plan rules again on the final database
check-floorplan-final:
	UQA_PLACED=$(FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_final.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)|failures" $(FLOW_DIR)/logs/check_floorplan_final.log; exit $$status

# RC correlation of the flow's per-layer wire RC with OpenRCX on the final
# database, the fit that flow/tech.py and flow/corners.py read, and the
# stages' own estimates on the same nets (global route along the routed
# database's guides)
RC_DB ?= $(FINAL_DB)
RC_GRT_DB ?= $(FLOW_DIR)/5_2_route.odb
.PHONY: rc-correlation rc-fit rc-correlation-fault rc-correlation-grt rc-correlation-placement
rc-correlation:
	scripts/rc_correlation.sh $(RC_DB) $(FLOW_DIR)/tech/layer_rc.tcl

rc-fit:
	scripts/rc_correlation.sh --fit $(RC_DB)

rc-correlation-fault:
	scripts/rc_correlation.sh --fault $(RC_DB)

rc-correlation-grt:
	scripts/rc_correlation.sh --estimate global_routing $(RC_GRT_DB) $(RC_DB) $(FLOW_DIR)/tech/layer_rc.tcl

rc-correlation-placement:
	scripts/rc_correlation.sh --estimate placement $(RC_DB) $(RC_DB) $(FLOW_DIR)/tech/layer_rc.tcl

# Wire demand behind the global route's overflow
include scripts/congestion_bundles.mk
