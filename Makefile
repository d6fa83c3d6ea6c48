# =============================================================================
# Makefile : margilan_rve build, verification and sign-off
# =============================================================================

SHELL := /bin/bash

include flow/flow.mk
include flow/backend.mk

CONFIG := signoff/$(DESIGN).toml

.PHONY: all ci cases bench bench-signoff four-state four-state-final scan-shift scan-shift-final scan-shift-fault \
        clock-block clock-mutants clock-mutants-fault \
        formal formal-fault formal-109 formal-109-reach rate-switch-final rate-switch-final-fault scan-capture-final \
        scan-capture-final-fault scan-unknown-fault frame-spacing frame-spacing-fault reset-crossings \
        waiting-start release-faults release-faults-fault \
        pin-order picture signoff handoff antenna-strict antenna-strict-fault power-modes \
        duty-cycle duty-cycle-fault gating-checks gating-checks-fault scan-enable-timing scan-enable-placed scan-enable-timing-fault clean

all: place

# -----------------------------------------------------------------------------
# Verification
# -----------------------------------------------------------------------------

cases:
	$(PYTHON) tests/cases/gen_cases.py

bench-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench -j $(THREADS)

four-state: $(BUILD_DIR)/synth.v
	scripts/four_state_reset.sh $(BUILD_DIR)/synth.v

scan-shift: $(BUILD_DIR)/place.odb
	scripts/scan_shift.sh $(BUILD_DIR)/place.odb $(BUILD_DIR)/reports/scan_chains.txt

# The shift simulation must fail on a copy with two scan inputs swapped.
scan-shift-fault: $(BUILD_DIR)/place.odb
	CHECK_DATABASE=$(BUILD_DIR)/place.odb FAULT_DATABASE=$(BUILD_DIR)/fault_swapped_scan.odb \
	  $(OPENROAD_RUN) tests/cases/swapped_scan_inputs.tcl
	! SCAN_SHIFT_DIR=build/scan_shift_fault scripts/scan_shift.sh $(BUILD_DIR)/fault_swapped_scan.odb \
	  $(BUILD_DIR)/reports/scan_chains.txt > $(LOG_DIR)/scan_shift_fault.log 2>&1
	grep "FAIL chain 0: .*measured length" $(LOG_DIR)/scan_shift_fault.log
	rm -f $(BUILD_DIR)/fault_swapped_scan.odb

# Unit testbench of the clock block
clock-block:
	scripts/clock_block.sh

# Every patch in the mutant folder must fail the unit testbench, which the
# unmodified RTL must pass. Each runs on a copy of rtl/.
clock-mutants:
	scripts/clock_mutants.sh tests/cases/clock_mux_mutants

# The mutant run must fail on a patch that leaves the mux's function as it is.
clock-mutants-fault:
	@mkdir -p $(LOG_DIR)
	! CLOCK_MUTANTS_DIR=build/clock_mutants_fault scripts/clock_mutants.sh tests/cases/clock_mux_mutants_fault \
	  > $(LOG_DIR)/clock_mutants_fault.log 2>&1
	grep "CLOCK-MUTANTS FAIL: 1 of 1 mutants survived: join_inputs_swapped" $(LOG_DIR)/clock_mutants_fault.log

# Mutant 90 (product_end never reset) against the resampler, from reset
formal:
	@mkdir -p build/formal
	$(PYTHON) formal/output_stage.py lost_reset build/formal/lost_reset.il
	cd formal && sby -f -d ../build/formal/lost_reset output_stage.sby lost_reset

# The same proof must fail when held_valid in the output stage loses its reset.
formal-fault:
	@mkdir -p build/formal
	$(PYTHON) formal/output_stage.py held_reset build/formal/held_reset.il
	cd formal && sby -f -d ../build/formal/held_reset output_stage.sby held_reset
	grep "DONE (FAIL" build/formal/held_reset/logfile.txt

# Frames back to back at the power unit against the CFAR's bank release, at
# both rates, on the testbench with a monitor bound into the power unit
frame-spacing:
	scripts/frame_spacing.sh

# The monitor must fail the fast run when it sees every release one cycle late.
frame-spacing-fault:
	@mkdir -p $(LOG_DIR)
	! FRAME_SPACING_DIR=build/frame_spacing_fault FRAME_SPACING_RUNS=fast scripts/frame_spacing.sh \
	  +release_delay=1 > $(LOG_DIR)/frame_spacing_fault.log 2>&1
	grep "run fast: FRAME-SPACING FAIL: bank . first written 1 cycles before its release" \
	  $(LOG_DIR)/frame_spacing_fault.log

# Core counters through a core reset, the sample FIFO read pointer through a
# core reset, OVERFLOW through a sample reset and the point FIFO read pointer
# through a fabric reset, the last three with one-cycle synchronizer skew
reset-crossings:
	RELEASE_FAULTS_DIR=build/reset_crossings \
	  RELEASE_FAULTS_RUNS="status_core_reset ingress_core_reset overflow_sample_reset point_fifo_fabric_reset" \
	  scripts/release_faults.sh

# Every run of the directed testbench, sharing its two builds
release-faults:
	RELEASE_FAULTS_DIR=build/release_faults scripts/release_faults.sh

# Each patch restores one release 1.2 fault on a copy of rtl/, or of the
# folder in RELEASE_FAULTS_RTL, and every run named with it must report that
# fault. A patch that does not apply or changes nothing stops the target.
release-faults-fault:
	@mkdir -p $(LOG_DIR)
	rm -rf build/release_faults_fault
	@source=$${RELEASE_FAULTS_RTL:-rtl}; \
	check() { \
	  local name=$$1 message=$$2 copy=build/release_faults_fault/$$1 log=$(LOG_DIR)/release_faults_fault_$$1.log; \
	  shift 2; \
	  mkdir -p $$copy; \
	  cp -r $$source $$copy/rtl; \
	  patch -s -N -F0 -p1 -d $$copy < tests/cases/release_1_2_faults/$$name.patch || { echo "$$name: patch does not apply"; return 1; }; \
	  ! diff -rq $$source $$copy/rtl > /dev/null || { echo "$$name: patch changes no file"; return 1; }; \
	  if RELEASE_FAULTS_DIR=$$copy/run RELEASE_FAULTS_RUNS="$$*" scripts/release_faults.sh $$copy/rtl > $$log 2>&1; then \
	    echo "$$name: every run passed, see $$log"; return 1; \
	  fi; \
	  for run in "$$@"; do \
	    grep -m1 -E "^run $$run: FAIL: $$message" $$log || { echo "$$name: run $$run did not report the fault, see $$log"; return 1; }; \
	  done; \
	}; \
	check status_snapshot 'reset [0-9]+ at .*(CHIRPS|PAIRS)=0 \(was [0-9]+\)' \
	  status_core_reset_fast status_core_reset_slow && \
	check ingress_fullness 'reset [0-9]+ .*OVERFLOW=[0-9]+ \(was [0-9]+\), no sample was lost at a full FIFO' \
	  ingress_core_reset_seed1 ingress_core_reset_seed2 && \
	check overflow_crossing 'reset [0-9]+ \(held [0-9]+, .*\): [0-9]+ reads neither [0-9]+ nor 0' \
	  overflow_sample_reset_fast_seed1 overflow_sample_reset_fast_seed2 \
	  overflow_sample_reset_slow_seed1 overflow_sample_reset_slow_seed2 && \
	check point_fifo_fullness 'reset [0-9]+ .*ABORTED=[0-9]+ \(was [0-9]+\), pair [0-9]+ had not begun at the fabric reset' \
	  point_fifo_fabric_reset_seed1 point_fifo_fabric_reset_seed2 && \
	check waiting_start '.*OVERFLOW=[0-9]+, expected [0-9]+ to [0-9]+' \
	  waiting_start_fast_15_15 waiting_start_fast_20_20 waiting_start_slow_15_20 waiting_start_slow_25_15 \
	  waiting_start_down_fast_40_20 waiting_start_down_fast_25_25 waiting_start_down_slow_40_15

# A start waiting for its spacing at a sample reset, at both rates
waiting-start:
	RELEASE_FAULTS_DIR=build/waiting_start RELEASE_FAULTS_RUNS=waiting_start scripts/release_faults.sh

# Mutant 109 against pairing on one CFAR, when successive CFAR starts never
# see two up spectra with one number. Anything short of a proof fails.
formal-109:
	@mkdir -p build/formal
	$(PYTHON) formal/pairing_miter.py prove build/formal/pairing_prove.il
	cd formal && sby -f -d ../build/formal/pairing_prove pairing_miter.sby prove
	grep "DONE (PASS" build/formal/pairing_prove/logfile.txt

# Without that assumption the case that the mutant changes must be reached.
formal-109-reach:
	@mkdir -p build/formal
	$(PYTHON) formal/pairing_miter.py reach build/formal/pairing_reach.il
	cd formal && sby -f -d ../build/formal/pairing_reach pairing_miter.sby reach
	grep "DONE (FAIL" build/formal/pairing_reach/logfile.txt

pin-order: $(BUILD_DIR)/place.odb
	DATABASE=$(BUILD_DIR)/place.odb PIN_ORDER=doc/pin_order.txt $(OPENROAD_RUN) scripts/pin_order.tcl

picture: $(BUILD_DIR)/final.odb
	$(OPENROAD) -python -exit scripts/layout_picture.py < /dev/null $(BUILD_DIR)/final.odb doc/images/layout.png 800
	$(OPENROAD) -python -exit scripts/clock_tree_picture.py < /dev/null $(BUILD_DIR)/final.odb \
	  u_clocks.u_core_mux.u_join.u_cell doc/images/core_clock_tree.png $(BUILD_DIR)/reports/core_clock_levels.txt 1000

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: bench-signoff formal formal-fault tree-skew-fault place early check-floorplan check-floorplan-fault four-state scan-shift \
    clock-block clock-mutants release-faults scan-enable-placed

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Everything to GDS, then the command on the final database with the
# project's own checks beside it on the same database. Every check runs,
# and any failure fails the target at the end.
SIGNOFF_OUT := build/signoff/$(DESIGN)

signoff: $(BUILD_DIR)/final.gds
	@mkdir -p $(LOG_DIR)
	@failed=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(LOG_DIR)/signoff.log 2>&1 & \
	command=$$!; \
	$(MAKE) --no-print-directory check-floorplan || failed=1; \
	$(MAKE) --no-print-directory scan-shift-final || failed=1; \
	$(MAKE) --no-print-directory four-state-final || failed=1; \
	$(MAKE) --no-print-directory clock-report || failed=1; \
	$(MAKE) --no-print-directory antenna-strict || failed=1; \
	wait $$command || failed=1; \
	cat $(LOG_DIR)/signoff.log; \
	exit $$failed

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Views for chip integration from the signed-off database. HANDOFF_DATABASE
# and HANDOFF_GDS name another pair, and HANDOFF_PARASITICS=placement takes
# the placement estimate for a database that is not routed yet.
HANDOFF_DIR        := $(BUILD_DIR)/handoff
HANDOFF_DATABASE   ?= $(BUILD_DIR)/final.odb
HANDOFF_GDS        ?= $(BUILD_DIR)/final.gds
HANDOFF_PARASITICS ?= extracted
HANDOFF_MODES      := fast slow shift capture
HANDOFF_CORNERS    := slow fast
HANDOFF_ENV        := HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DATABASE=$(HANDOFF_DATABASE) \
                      HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) PYTHON_EXE=$(PYTHON_EXE)
STA                ?= sta
STA_RUN            := $(STA) -no_init -no_splash -threads $(THREADS) -exit < /dev/null
MODEL_CHECK_DIR    := $(HANDOFF_DIR)/check

handoff: $(HANDOFF_DATABASE) $(HANDOFF_GDS)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/model_sdc $(LOG_DIR)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(DESIGN).gds
	cp doc/pin_order.txt $(HANDOFF_DIR)/
	@$(HANDOFF_ENV) HANDOFF_STEP=views $(OPENROAD_RUN) flow/handoff.tcl > $(LOG_DIR)/handoff_views.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/handoff_views.log; exit 1; }
	@grep -h "^handoff:" $(LOG_DIR)/handoff_views.log
	@for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_ENV) HANDOFF_STEP=sdc HANDOFF_MODE=$$mode $(OPENROAD_RUN) flow/handoff.tcl \
	    > $(LOG_DIR)/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(LOG_DIR)/handoff_sdc_$$mode.log; exit 1; }; \
	  grep -h "^handoff:" $(LOG_DIR)/handoff_sdc_$$mode.log; \
	  tclsh scripts/model_sdc.tcl $$mode $(HANDOFF_DIR)/model_sdc/$(DESIGN)_$$mode.sdc || exit 1; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_ENV) HANDOFF_STEP=model HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(OPENROAD_RUN) flow/handoff.tcl \
	      > $(LOG_DIR)/handoff_$${mode}_$$corner.log 2>&1 || { tail -20 $(LOG_DIR)/handoff_$${mode}_$$corner.log; exit 1; }; \
	    grep -h "^handoff:" $(LOG_DIR)/handoff_$${mode}_$$corner.log; \
	  done; \
	done
	@$(MAKE) --no-print-directory scan-description

# The test engineer's description of every chain, traced in the database
scan-description: $(HANDOFF_DATABASE)
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	SCAN_DATABASE=$(HANDOFF_DATABASE) SCAN_REPORT=$(BUILD_DIR)/reports/scan_chains.txt \
	  SCAN_DESCRIPTION=$(HANDOFF_DIR)/$(DESIGN)_scan.json $(OPENROAD_RUN) scripts/scan_description.tcl \
	  > $(LOG_DIR)/scan_description.log 2>&1 || { tail -20 $(LOG_DIR)/scan_description.log; exit 1; }
	@grep -h "^scan_description:" $(LOG_DIR)/scan_description.log
	@$(PYTHON) -c 'import json, sys; chains = json.load(open(sys.argv[1]))["chains"]; print(f"scan description loads: {len(chains)} chains")' \
	  $(HANDOFF_DIR)/$(DESIGN)_scan.json

# -----------------------------------------------------------------------------
# Hand-off read-back
# -----------------------------------------------------------------------------

HANDOFF_CHECKS := handoff-check-layout handoff-check-netlist handoff-check-spef handoff-check-sdc \
                  handoff-check-models
HANDOFF_FAULTS := $(HANDOFF_CHECKS:%=%-fault) scan-description-fault

.PHONY: scan-description handoff-check handoff-fault model-check $(HANDOFF_CHECKS) $(HANDOFF_FAULTS)

# Every check runs, and any failure fails the target at the end.
handoff-check:
	@failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	exit $$failed

handoff-fault: $(HANDOFF_FAULTS)

# Each check takes its views from CHECK_DIR, which a fault target points at
# a copy with one bad view.
CHECK_DIR ?= $(HANDOFF_DIR)

handoff-check-layout:
	$(PYTHON_EXE) scripts/check_layout_views.py $(CHECK_DIR)/$(DESIGN).gds $(CHECK_DIR)/$(DESIGN).lef \
	  $(CHECK_DIR)/$(DESIGN)_supply.v doc/pin_order.txt $(DESIGN)

handoff-check-netlist:
	@mkdir -p $(LOG_DIR)
	CENSUS=$(MODEL_CHECK_DIR)/census.txt CHECK_DATABASE=$(HANDOFF_DATABASE) \
	  $(OPENROAD_RUN) scripts/census.tcl > $(LOG_DIR)/census.log 2>&1 || { tail -20 $(LOG_DIR)/census.log; exit 1; }
	@grep -h "^census:" $(LOG_DIR)/census.log
	@failed=0; \
	for view in netlist supply_netlist; do \
	  CHECK_VIEW=$$view CHECK_DIR=$(CHECK_DIR) CENSUS=$(MODEL_CHECK_DIR)/census.txt \
	    $(OPENROAD_RUN) scripts/check_views.tcl > $(LOG_DIR)/check_$$view.log 2>&1 || failed=1; \
	  grep -hE "^(FAIL|VIEW-CHECK|check_views)" $(LOG_DIR)/check_$$view.log || { tail -20 $(LOG_DIR)/check_$$view.log; failed=1; }; \
	done; \
	exit $$failed

handoff-check-spef:
	@mkdir -p $(LOG_DIR)
	@CHECK_VIEW=spef CHECK_DIR=$(CHECK_DIR) $(OPENROAD_RUN) scripts/check_views.tcl > $(LOG_DIR)/check_spef.log 2>&1; \
	  status=$$?; grep -hE "^(FAIL|VIEW-CHECK|check_views)" $(LOG_DIR)/check_spef.log || tail -20 $(LOG_DIR)/check_spef.log; exit $$status

handoff-check-sdc:
	@mkdir -p $(LOG_DIR)
	@failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  CHECK_VIEW=sdc CHECK_MODE=$$mode CHECK_DIR=$(CHECK_DIR) \
	    $(OPENROAD_RUN) scripts/check_views.tcl > $(LOG_DIR)/check_sdc_$$mode.log 2>&1 || failed=1; \
	  grep -hE "^(FAIL|VIEW-CHECK|check_views)" $(LOG_DIR)/check_sdc_$$mode.log || { tail -20 $(LOG_DIR)/check_sdc_$$mode.log; failed=1; }; \
	done; \
	exit $$failed

# Each model in a top of its own against the flat block, mode by mode and
# corner by corner
handoff-check-models:
	@mkdir -p $(MODEL_CHECK_DIR) $(LOG_DIR)
	@rm -f $(MODEL_CHECK_DIR)/*.flat $(MODEL_CHECK_DIR)/*.top.sdc
	@failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(MAKE) --no-print-directory model-check MODEL_MODE=$$mode MODEL_CORNER=$$corner || failed=1; \
	  done; \
	done; \
	exit $$failed

MODEL_MODE   ?= fast
MODEL_CORNER ?= slow
MODEL_FILE   ?=
MODEL_ENV    := CHECK_MODE=$(MODEL_MODE) CHECK_CORNER=$(MODEL_CORNER) HANDOFF_DIR=$(HANDOFF_DIR) \
                CHECK_DIR=$(MODEL_CHECK_DIR) CHECK_DATABASE=$(HANDOFF_DATABASE) CHECK_MODEL=$(MODEL_FILE)
MODEL_LOG    := $(LOG_DIR)/model_check_$(MODEL_MODE)_$(MODEL_CORNER)

model-check:
	@mkdir -p $(MODEL_CHECK_DIR) $(LOG_DIR)
	@[ -s $(MODEL_CHECK_DIR)/$(MODEL_MODE)_$(MODEL_CORNER).flat ] && [ -s $(MODEL_CHECK_DIR)/$(MODEL_MODE)_$(MODEL_CORNER).top.sdc ] || \
	  { $(MODEL_ENV) CHECK_SIDE=flat $(OPENROAD_RUN) scripts/check_model.tcl > $(MODEL_LOG)_flat.log 2>&1 || \
	    { tail -20 $(MODEL_LOG)_flat.log; exit 1; }; }
	@$(MODEL_ENV) CHECK_SIDE=top_ocv $(STA_RUN) scripts/check_model.tcl > $(MODEL_LOG)_top_ocv.log 2>&1 || \
	  { tail -20 $(MODEL_LOG)_top_ocv.log; exit 1; }
	@grep -h "^check_model" $(MODEL_LOG)_top_ocv.log
	@$(MODEL_ENV) CHECK_SIDE=top $(STA_RUN) scripts/check_model.tcl > $(MODEL_LOG)_top.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|MODEL-CHECK|check_model)" $(MODEL_LOG)_top.log || tail -20 $(MODEL_LOG)_top.log; exit $$status

# -----------------------------------------------------------------------------
# Hand-off read-back on bad views
# -----------------------------------------------------------------------------

# Each fault target links the views into a folder of its own, replaces one
# with a bad copy and expects its check to fail with the line named.
FAULT_DIR := $(HANDOFF_DIR)/fault

define fault_views
	@rm -rf $(FAULT_DIR)/$(1) && mkdir -p $(FAULT_DIR)/$(1)
	@for view in $(abspath $(HANDOFF_DIR))/*.*; do ln -s $$view $(FAULT_DIR)/$(1)/; done
	@rm -f $(FAULT_DIR)/$(1)/$(2)
endef

# The GDS without one SRAM master, and the LEF with pt_valid moved 10 um
handoff-check-layout-fault:
	@mkdir -p $(LOG_DIR)
	$(call fault_views,gds,$(DESIGN).gds)
	$(PYTHON_EXE) tests/cases/handoff_faults.py gds_without_macro $(HANDOFF_DIR)/$(DESIGN).gds $(FAULT_DIR)/gds/$(DESIGN).gds
	! $(MAKE) --no-print-directory handoff-check-layout CHECK_DIR=$(FAULT_DIR)/gds > $(LOG_DIR)/fault_gds.log 2>&1
	grep "FAIL: GDS has no cell RM_IHPSG13_1P_256x32_c2_bm_bist" $(LOG_DIR)/fault_gds.log
	$(call fault_views,lef,$(DESIGN).lef)
	$(PYTHON) tests/cases/handoff_faults.py lef_moved_pin $(HANDOFF_DIR)/$(DESIGN).lef $(FAULT_DIR)/lef/$(DESIGN).lef
	! $(MAKE) --no-print-directory handoff-check-layout CHECK_DIR=$(FAULT_DIR)/lef > $(LOG_DIR)/fault_lef.log 2>&1
	grep "FAIL: pt_valid: LEF centre .* along the east edge" $(LOG_DIR)/fault_lef.log
	rm -rf $(FAULT_DIR)/gds $(FAULT_DIR)/lef

# The netlist without one inverter
handoff-check-netlist-fault:
	@mkdir -p $(LOG_DIR)
	$(call fault_views,netlist,$(DESIGN).v)
	$(PYTHON) tests/cases/handoff_faults.py netlist_without_instance $(HANDOFF_DIR)/$(DESIGN).v $(FAULT_DIR)/netlist/$(DESIGN).v
	! $(MAKE) --no-print-directory handoff-check-netlist CHECK_DIR=$(FAULT_DIR)/netlist > $(LOG_DIR)/fault_netlist.log 2>&1
	grep "FAIL: .*/$(DESIGN).v has [0-9]* instances, the database" $(LOG_DIR)/fault_netlist.log
	rm -rf $(FAULT_DIR)/netlist

# The fast corner's SPEF left unscaled
handoff-check-spef-fault:
	@mkdir -p $(LOG_DIR)
	$(call fault_views,spef,$(DESIGN)_fast.spef)
	ln -s $(abspath $(HANDOFF_DIR))/$(DESIGN)_typical.spef $(FAULT_DIR)/spef/$(DESIGN)_fast.spef
	! $(MAKE) --no-print-directory handoff-check-spef CHECK_DIR=$(FAULT_DIR)/spef > $(LOG_DIR)/fault_spef.log 2>&1
	grep "FAIL: fast SPEF holds 1.00000 of the typical capacitance, expected 0.88" $(LOG_DIR)/fault_spef.log
	rm -rf $(FAULT_DIR)/spef

# The fast mode's SDC naming a pin that the netlist lacks
handoff-check-sdc-fault:
	@mkdir -p $(LOG_DIR)
	$(call fault_views,sdc,$(DESIGN)_fast.sdc)
	$(PYTHON) tests/cases/handoff_faults.py sdc_unknown_pin $(HANDOFF_DIR)/$(DESIGN)_fast.sdc $(FAULT_DIR)/sdc/$(DESIGN)_fast.sdc
	! $(MAKE) --no-print-directory handoff-check-sdc CHECK_DIR=$(FAULT_DIR)/sdc HANDOFF_MODES=fast > $(LOG_DIR)/fault_sdc.log 2>&1
	grep "FAIL: reading .*$(DESIGN)_fast.sdc: .*u_missing.value_reg/D' not found" $(LOG_DIR)/fault_sdc.log
	rm -rf $(FAULT_DIR)/sdc

# A fast-mode model at the slow corner written from the constraints with
# their driving cell and load. The flat side of an earlier model check is
# reused where it exists.
handoff-check-models-fault:
	@mkdir -p $(LOG_DIR)
	$(call fault_views,model,$(DESIGN)_fast_slow.lib)
	$(HANDOFF_ENV) HANDOFF_DIR=$(FAULT_DIR)/model HANDOFF_STEP=model HANDOFF_MODE=fast HANDOFF_CORNER=slow \
	  HANDOFF_MODEL_SDC=constraints/$(DESIGN)_fast.sdc $(OPENROAD_RUN) flow/handoff.tcl > $(LOG_DIR)/fault_model_write.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/fault_model_write.log; exit 1; }
	@mkdir -p $(FAULT_DIR)/model_check
	-@cp $(MODEL_CHECK_DIR)/fast_slow.* $(MODEL_CHECK_DIR)/margilan_rve_top.v $(FAULT_DIR)/model_check/ 2> /dev/null
	! $(MAKE) --no-print-directory model-check MODEL_MODE=fast MODEL_CORNER=slow MODEL_CHECK_DIR=$(FAULT_DIR)/model_check \
	  LOG_DIR=$(FAULT_DIR)/model_check \
	  MODEL_FILE=$(FAULT_DIR)/model/$(DESIGN)_fast_slow.lib > $(LOG_DIR)/fault_model.log 2>&1
	grep "MODEL-CHECK FAIL: fast_slow" $(LOG_DIR)/fault_model.log
	rm -rf $(FAULT_DIR)/model $(FAULT_DIR)/model_check

# The database with two scan inputs of chain 0 exchanged
scan-description-fault: $(HANDOFF_DATABASE)
	@mkdir -p $(FAULT_DIR)/scan $(LOG_DIR)
	CHECK_DATABASE=$(HANDOFF_DATABASE) FAULT_DATABASE=$(FAULT_DIR)/scan/swapped_scan.odb \
	  $(OPENROAD_RUN) tests/cases/swapped_scan_inputs.tcl > $(LOG_DIR)/fault_scan_database.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/fault_scan_database.log; exit 1; }
	! $(MAKE) --no-print-directory scan-description HANDOFF_DATABASE=$(FAULT_DIR)/scan/swapped_scan.odb \
	  HANDOFF_DIR=$(FAULT_DIR)/scan > $(LOG_DIR)/fault_scan.log 2>&1
	grep "FAIL: chain 0 holds [0-9]* flops, the chain report 5" $(LOG_DIR)/fault_scan.log
	rm -rf $(FAULT_DIR)/scan

scan-shift-final: $(BUILD_DIR)/final.odb
	SCAN_SHIFT_DIR=build/scan_shift_final scripts/scan_shift.sh $(BUILD_DIR)/final.odb \
	  $(BUILD_DIR)/reports/scan_chains.txt

four-state-final: $(BUILD_DIR)/final.odb
	scripts/four_state_reset.sh $(BUILD_DIR)/final.v

# -----------------------------------------------------------------------------
# Strict antennas
# -----------------------------------------------------------------------------

# The kit's antenna deck takes a gate as protected once any metal joins it
# to a driver. A run-time copy counts each layer's wire as unprotected until
# the driver or a diode joins on that layer or below.
ANTENNA_DIR     := $(BUILD_DIR)/antenna_strict
ANTENNA_TIMEOUT ?= 7200

antenna-strict: $(BUILD_DIR)/final.gds
	KLAYOUT=$(KLAYOUT) $(PYTHON_EXE) scripts/strict_antenna.py $< $(DESIGN) $(ANTENNA_DIR) $(THREADS) $(ANTENNA_TIMEOUT)

# The check must pass a small layout whose worst wire is inside the
# allowance, and fail it once a gate hangs on a long Metal1 wire that
# reaches its driver over Metal2 only.
ANTENNA_CASE_DIR := $(BUILD_DIR)/antenna_strict_case

antenna-strict-fault:
	@mkdir -p $(ANTENNA_CASE_DIR) $(LOG_DIR)
	$(PYTHON_EXE) tests/cases/antenna_wires.py pass $(ANTENNA_CASE_DIR)/pass.gds
	$(PYTHON_EXE) tests/cases/antenna_wires.py fault $(ANTENNA_CASE_DIR)/fault.gds
	KLAYOUT=$(KLAYOUT) $(PYTHON_EXE) scripts/strict_antenna.py $(ANTENNA_CASE_DIR)/pass.gds antenna_wires \
	  $(ANTENNA_CASE_DIR)/pass 1 600
	! KLAYOUT=$(KLAYOUT) $(PYTHON_EXE) scripts/strict_antenna.py $(ANTENNA_CASE_DIR)/fault.gds antenna_wires \
	  $(ANTENNA_CASE_DIR)/fault 1 600 > $(LOG_DIR)/antenna_strict_fault.log 2>&1
	@cat $(LOG_DIR)/antenna_strict_fault.log
	grep -q "FAIL, 2 places beyond 220" $(LOG_DIR)/antenna_strict_fault.log

# -----------------------------------------------------------------------------
# Power in the functional modes
# -----------------------------------------------------------------------------

# The sign-off command runs each mode's workload on the final netlist and
# extracts the typical corner, from a run-time configuration that adds the
# mode and its run to the project's. The script then reads that activity and
# those parasitics. POWER_PARASITICS=placement takes a placed database as
# final.odb, which the command can't extract, for a trial.
POWER_DIR        := $(BUILD_DIR)/power_modes
POWER_PARASITICS ?= $(POWER_DIR)/fast/parasitics/typ_1p20V_25C.spef
POWER_ENV        := POWER_DATABASE=$(BUILD_DIR)/final.odb POWER_DIR=$(POWER_DIR)

power-modes: $(BUILD_DIR)/final.odb
	@mkdir -p $(POWER_DIR) $(LOG_DIR)
	@for mode in fast slow; do \
	  run=workload; [ $$mode = fast ] || run=workload_$$mode; \
	  printf 'include = ["%s"]\nname = "%s"\n\n[power]\nmode = "%s"\nworkload = "test=%s"\n' \
	    $(CONFIG) $(DESIGN) $$mode $$run > $(POWER_DIR)/$$mode.toml; \
	  echo "power-modes: $$mode mode on the run $$run"; \
	  $(SIGNOFF) run $(POWER_DIR)/$$mode.toml --only power --out $(POWER_DIR)/$$mode -D build=$(BUILD_DIR) \
	    -j $(THREADS) > $(LOG_DIR)/power_$$mode.log 2>&1; \
	  grep -E "^ *(PASS|FAIL|ERROR) +power|error run" $(LOG_DIR)/power_$$mode.log; \
	  POWER_STEP=classify POWER_MODE=$$mode $(POWER_ENV) $(OPENROAD_RUN) scripts/power_modes.tcl \
	    > $(LOG_DIR)/power_classify_$$mode.log 2>&1 || { tail -20 $(LOG_DIR)/power_classify_$$mode.log; exit 1; }; \
	done
	@POWER_STEP=measure POWER_PARASITICS=$(POWER_PARASITICS) $(POWER_ENV) $(OPENROAD_RUN) scripts/power_modes.tcl \
	  > $(LOG_DIR)/power_modes.log 2>&1 || { tail -20 $(LOG_DIR)/power_modes.log; exit 1; }
	@grep "^power_modes:" $(LOG_DIR)/power_modes.log
	@cat $(POWER_DIR)/power_modes.rst

# -----------------------------------------------------------------------------
# Clock duty cycle
# -----------------------------------------------------------------------------

# Rise and fall delays cell by cell from the clock ports through the muxes
# to the tree roots and adc_clk, on the database as it stands, one corner per
# session. The fast corner reuses the slow corner's extraction.
DUTY_DATABASE ?= $(BUILD_DIR)/final.odb
DUTY_ENV      := DUTY_DATABASE=$(DUTY_DATABASE) DUTY_EXTRACTED=$(BUILD_DIR)/reports/duty_cycle.spef

duty-cycle:
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	@failed=0; \
	for corner in slow fast; do \
	  reuse=1; [ $$corner = slow ] && reuse=0; \
	  rm -f $(BUILD_DIR)/reports/duty_cycle_$$corner.txt; \
	  $(DUTY_ENV) DUTY_CORNER=$$corner DUTY_REUSE_EXTRACTION=$$reuse $(OPENROAD_RUN) scripts/duty_cycle.tcl \
	    > $(LOG_DIR)/duty_cycle_$$corner.log 2>&1 || failed=1; \
	  cat $(BUILD_DIR)/reports/duty_cycle_$$corner.txt 2>/dev/null || { tail -5 $(LOG_DIR)/duty_cycle_$$corner.log; failed=1; }; \
	  echo; \
	done; \
	exit $$failed

# The measurement must fail once the core mux's output NAND has lost its fast input.
duty-cycle-fault:
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	! $(DUTY_ENV) DUTY_CORNER=slow DUTY_REUSE_EXTRACTION=1 DUTY_CHANGE=tests/cases/cut_clock_path.tcl \
	  DUTY_REPORT=$(BUILD_DIR)/reports/duty_cycle_fault.txt $(OPENROAD_RUN) scripts/duty_cycle.tcl \
	  > $(LOG_DIR)/duty_cycle_fault.log 2>&1
	grep "FAIL: core_fast: no path of buffers and inverters from .*u_gate_a.u_cell/Y to u_clocks.u_core_mux.u_join.u_cell/Y" \
	  $(BUILD_DIR)/reports/duty_cycle_fault.txt

# Clock-gating checks of the selected gates of both glitch-free muxes, per
# mode and corner, on the extracted database
GATING_DATABASE ?= $(BUILD_DIR)/final.odb
gating-checks:
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	@failed=0; reuse=0; \
	for corner in slow fast; do \
	  for mode in $(TIMED_MODES); do \
	    GATING_DATABASE=$(GATING_DATABASE) GATING_CORNER=$$corner GATING_MODE=$$mode GATING_REUSE_EXTRACTION=$$reuse \
	      $(OPENROAD_RUN) scripts/gating_checks.tcl > $(LOG_DIR)/gating_$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep "^gating_checks:" $(LOG_DIR)/gating_$${mode}_$$corner.log || { tail -5 $(LOG_DIR)/gating_$${mode}_$$corner.log; failed=1; }; \
	    reuse=1; \
	  done; \
	done; \
	exit $$failed

# The report must fail where case analysis holds the core mux's fast enable,
# which leaves that gate without a check.
gating-checks-fault:
	@mkdir -p $(LOG_DIR)
	! GATING_DATABASE=$(GATING_DATABASE) GATING_CORNER=slow GATING_MODE=fast GATING_REUSE_EXTRACTION=1 \
	  GATING_CHANGE=tests/cases/held_mux_enable.sdc GATING_REPORT=$(BUILD_DIR)/reports/gating_fault.txt \
	  $(OPENROAD_RUN) scripts/gating_checks.tcl > $(LOG_DIR)/gating_fault.log 2>&1
	grep "gating_checks: fast: slow: 1 selected gates without a setup and a hold check" $(LOG_DIR)/gating_fault.log

# scan_en against scan_clk at every scan flop and clock gate in shift mode,
# on the placed database in CI and on the final one after layout
SCAN_ENABLE_DATABASE ?= $(BUILD_DIR)/final.odb
SCAN_ENABLE_CORNERS  ?= slow fast
scan-enable-timing:
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	@failed=0; reuse=0; \
	for corner in $(SCAN_ENABLE_CORNERS); do \
	  SCAN_ENABLE_DATABASE=$(SCAN_ENABLE_DATABASE) SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_REUSE_EXTRACTION=$$reuse \
	    $(OPENROAD_RUN) scripts/scan_enable_timing.tcl > $(LOG_DIR)/scan_enable_$$corner.log 2>&1 || failed=1; \
	  grep "^scan_enable_timing:" $(LOG_DIR)/scan_enable_$$corner.log || { tail -5 $(LOG_DIR)/scan_enable_$$corner.log; failed=1; }; \
	  reuse=1; \
	done; \
	exit $$failed

scan-enable-placed: $(BUILD_DIR)/place.odb
	$(MAKE) scan-enable-timing SCAN_ENABLE_DATABASE=$(BUILD_DIR)/place.odb SCAN_ENABLE_CORNERS=slow

# The check must fail where case analysis holds scan_en in shift mode.
scan-enable-timing-fault:
	@mkdir -p $(LOG_DIR)
	! SCAN_ENABLE_DATABASE=$(SCAN_ENABLE_DATABASE) SCAN_ENABLE_CORNER=slow SCAN_ENABLE_REUSE_EXTRACTION=1 \
	  SCAN_ENABLE_CHANGE=tests/cases/held_scan_enable.sdc SCAN_ENABLE_REPORT=$(BUILD_DIR)/reports/scan_enable_fault.txt \
	  $(OPENROAD_RUN) scripts/scan_enable_timing.tcl > $(LOG_DIR)/scan_enable_fault.log 2>&1
	grep "scan_enable_timing: shift: slow: FAIL: [0-9]* of [0-9]* test-enable pins without a setup and a hold check" \
	  $(LOG_DIR)/scan_enable_fault.log

# -----------------------------------------------------------------------------
# Timed gate-level simulation
# -----------------------------------------------------------------------------

# The database is taken as it stands and is not rebuilt, so that an earlier
# stage can be named (TIMED_DATABASE=build/margilan_rve/cts.odb). The
# netlist and SDF of both corners are shared by the four targets.
TIMED_DATABASE ?= $(BUILD_DIR)/final.odb
SCAN_CHAINS    ?= $(BUILD_DIR)/reports/scan_chains.txt
TIMED_VIEWS    ?= build/timed_views
TIMED_DIR      ?= build/rate_switch_timed

rate-switch-final:
	TIMED_DIR=$(TIMED_DIR) TIMED_VIEWS=$(TIMED_VIEWS) \
	  scripts/rate_switch_timed.sh $(TIMED_DATABASE)

# The switch check must fail on a netlist whose sample mux takes its fast
# enable on the rising edge of clk_smp_f, and on one where the capture flop
# of adc_chirp_start takes its clock 4 ns late. The enable fault must show as
# a high pulse cut by over a nanosecond during a switch, which no rise and
# fall difference of the clock path gives.
rate-switch-final-fault:
	@mkdir -p $(LOG_DIR)
	! TIMED_DIR=$(TIMED_DIR)_fault TIMED_VIEWS=$(TIMED_VIEWS) TIMED_RUNS=aligned:slow \
	  TIMED_FAULT=tests/cases/rising_edge_enable.py scripts/rate_switch_timed.sh $(TIMED_DATABASE) \
	  > $(LOG_DIR)/rate_switch_timed_fault.log 2>&1
	grep "run aligned_slow: FAIL" $(LOG_DIR)/rate_switch_timed_fault.log
	grep -E "PULSE smp_mux high pulse of [0-3]\.[0-9]+ ns during a switch" $(LOG_DIR)/rate_switch_timed_fault.log
	! TIMED_DIR=$(TIMED_DIR)_capture TIMED_VIEWS=$(TIMED_VIEWS) TIMED_RUNS=aligned:fast \
	  TIMED_FAULT=tests/cases/late_capture_clock.py scripts/rate_switch_timed.sh $(TIMED_DATABASE) \
	  > $(LOG_DIR)/rate_switch_timed_capture.log 2>&1
	grep "run aligned_fast: FAIL (capture registers changed" $(LOG_DIR)/rate_switch_timed_capture.log

scan-capture-final:
	SCAN_CAPTURE_DIR=build/scan_capture TIMED_VIEWS=$(TIMED_VIEWS) \
	  scripts/scan_capture.sh $(TIMED_DATABASE) $(SCAN_CHAINS)

# The capture check must fail where one scan flop's clock comes 8 ns late.
scan-capture-final-fault:
	@mkdir -p $(LOG_DIR)
	! SCAN_CAPTURE_DIR=build/scan_capture_fault TIMED_VIEWS=$(TIMED_VIEWS) \
	  TIMED_FAULT=tests/cases/late_scan_clock.py scripts/scan_capture.sh $(TIMED_DATABASE) $(SCAN_CHAINS) \
	  > $(LOG_DIR)/scan_capture_fault.log 2>&1
	grep "run fast: FAIL (.* flops differ from the netlist without delays)" $(LOG_DIR)/scan_capture_fault.log

# The unknown flops of a capture must all take SRAM read data. The small
# netlist passes with both flops on read data unknown and fails when the
# flop on a port is unknown.
SCAN_UNKNOWN_CASE := tests/cases/scan_unknown
scan-unknown-fault:
	@mkdir -p $(LOG_DIR)
	$(PYTHON) scripts/scan_unknown.py $(SCAN_UNKNOWN_CASE)/chains.json $(SCAN_UNKNOWN_CASE)/unload_macro.txt \
	  $(SCAN_UNKNOWN_CASE)/netlist.v
	! $(PYTHON) scripts/scan_unknown.py $(SCAN_UNKNOWN_CASE)/chains.json $(SCAN_UNKNOWN_CASE)/unload_other.txt \
	  $(SCAN_UNKNOWN_CASE)/netlist.v > $(LOG_DIR)/scan_unknown_fault.log 2>&1
	grep "SCAN-UNKNOWN FAIL: 1 of 2 unknown flops take no macro read data" $(LOG_DIR)/scan_unknown_fault.log

clean: flow-clean
