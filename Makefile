# =============================================================================
# Makefile : margilan_rve build, verification and sign-off
# =============================================================================

SHELL := /bin/bash

include flow/flow.mk

CONFIG := signoff/$(DESIGN).toml

.PHONY: all ci cases bench bench-signoff four-state picture signoff clean

all: place

# -----------------------------------------------------------------------------
# Verification
# -----------------------------------------------------------------------------

cases:
	$(PYTHON) tests/cases/gen_cases.py

bench-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/bench -j $(THREADS)

four-state: $(BUILD_DIR)/synth.v
	scripts/four_state_reset.sh $(BUILD_DIR)/synth.v

picture: $(BUILD_DIR)/place.odb
	$(OPENROAD) -python -exit scripts/layout_picture.py $(BUILD_DIR)/place.odb doc/images/placement.png 800

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: bench-signoff place early check-floorplan check-floorplan-fault four-state

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

signoff:
	$(SIGNOFF) run $(CONFIG)

clean: flow-clean
