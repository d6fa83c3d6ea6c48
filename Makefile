# =============================================================================
# Makefile : margilan_rve build, verification and sign-off
# =============================================================================

SHELL := /bin/bash

include flow/flow.mk
include flow/backend.mk

CONFIG := signoff/$(DESIGN).toml

.PHONY: all ci cases bench bench-signoff four-state four-state-final scan-shift scan-shift-final scan-shift-fault \
        formal formal-fault pin-order picture signoff handoff clean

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

clean: flow-clean
