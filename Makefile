# =============================================================================
# Makefile : margilan_rve build, verification and sign-off
# =============================================================================

SHELL := /bin/bash

include flow/flow.mk
include flow/backend.mk

CONFIG := signoff/$(DESIGN).toml

.PHONY: all ci cases bench bench-signoff four-state four-state-final scan-shift scan-shift-final scan-shift-fault \
        formal formal-fault pin-order picture signoff handoff antenna-strict antenna-strict-fault power-modes clean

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

pin-order: $(BUILD_DIR)/place.odb
	DATABASE=$(BUILD_DIR)/place.odb PIN_ORDER=doc/pin_order.txt $(OPENROAD_RUN) scripts/pin_order.tcl

picture: $(BUILD_DIR)/final.odb
	$(OPENROAD) -python -exit scripts/layout_picture.py < /dev/null $(BUILD_DIR)/final.odb doc/images/layout.png 800

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: bench-signoff formal formal-fault place early check-floorplan check-floorplan-fault four-state scan-shift

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Everything to GDS, the command on the final database, then the project's
# own checks on the same database. Every check runs, and any failure fails
# the target at the end.
SIGNOFF_OUT := build/signoff/$(DESIGN)

signoff: $(BUILD_DIR)/final.gds
	@failed=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory check-floorplan || failed=1; \
	$(MAKE) --no-print-directory scan-shift-final || failed=1; \
	$(MAKE) --no-print-directory four-state-final || failed=1; \
	$(MAKE) --no-print-directory clock-report || failed=1; \
	$(MAKE) --no-print-directory antenna-strict || failed=1; \
	exit $$failed

# Views for chip integration: GDS, abstract, netlist, parasitics, and SDC
# and a timing model for every mode at both corners, each from its own session
HANDOFF_DIR   := $(BUILD_DIR)/handoff
HANDOFF_MODES := fast slow shift

handoff: $(BUILD_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	cp $(BUILD_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp doc/pin_order.txt $(HANDOFF_DIR)/
	@for mode in $(HANDOFF_MODES); do \
	  for corner in slow fast; do \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	      $(OPENROAD_RUN) flow/handoff.tcl > $(LOG_DIR)/handoff_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(LOG_DIR)/handoff_$${mode}_$$corner.log; exit 1; }; \
	    grep "^handoff:" $(LOG_DIR)/handoff_$${mode}_$$corner.log; \
	  done; \
	done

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

clean: flow-clean
