# =============================================================================
# flow.mk : make rules from synthesis through global placement
# =============================================================================

DESIGN        := margilan_rve
BUILD_DIR     ?= build/$(DESIGN)
THREADS       ?= 4
PYTHON        ?= python3
YOSYS         ?= yosys
OPENROAD      ?= openroad
SIGNOFF       ?= signoff
DIE_AREA      ?=
PLACE_DENSITY ?=

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*.sv)
endif

export FLOW_BUILD_DIR     := $(BUILD_DIR)
export FLOW_THREADS       := $(THREADS)
export FLOW_DIE_AREA      := $(DIE_AREA)
export FLOW_PLACE_DENSITY := $(PLACE_DENSITY)
export FLOW_RTL_FILES     := $(RTL_FILES)

# OpenROAD reads commands from its standard input once a script has run, so
# every session gets an empty one.
OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit < /dev/null
LOG_DIR      := $(BUILD_DIR)/logs

# -----------------------------------------------------------------------------
# Stage inputs by content
# -----------------------------------------------------------------------------

# A stage reruns only when the checksum of its inputs changes, so a rebuilt
# but identical netlist leaves the later stages alone.
define input_sum
	@mkdir -p $(BUILD_DIR) $(LOG_DIR)
	@{ sha1sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a tool into its log and shows the log's end when it fails
define logged
	@echo "$(1): $(3)"
	@$(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
endef

FLOW_SCRIPTS     := flow/settings.tcl flow/common.tcl
SYNTH_INPUTS     := $(RTL_FILES) flow/synth.tcl flow/settings.tcl
FLOORPLAN_INPUTS := $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl \
                    $(FLOW_SCRIPTS)
PLACE_INPUTS     := $(BUILD_DIR)/floorplan.odb flow/place.tcl flow/scan.tcl flow/reset_tree.tcl \
                    $(FLOW_SCRIPTS) $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place early check-floorplan check-floorplan-fault flow-clean FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(BUILD_DIR)/synth.sum: FORCE
	$(call input_sum,$(SYNTH_INPUTS),$(RTL_FILES))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sum
	$(call logged,synth,$(YOSYS) -c flow/synth.tcl,$@)
	@cat $(BUILD_DIR)/reports/synth_units.txt

$(BUILD_DIR)/floorplan.sum: $(BUILD_DIR)/synth.v FORCE
	$(call input_sum,$(FLOORPLAN_INPUTS),$(DIE_AREA))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.sum
	$(call logged,floorplan,$(OPENROAD_RUN) flow/floorplan.tcl,$@)
	@grep "^floorplan:" $(LOG_DIR)/floorplan.log

$(BUILD_DIR)/place.sum: $(BUILD_DIR)/floorplan.odb FORCE
	$(call input_sum,$(PLACE_INPUTS),$(PLACE_DENSITY))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.sum
	$(call logged,place,$(OPENROAD_RUN) flow/place.tcl,$@)
	@cat $(BUILD_DIR)/reports/place_slack.txt

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

early: $(BUILD_DIR)/place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD_DIR)/place.odb

# Utilization is defined on the first placement with its scan chains, ahead
# of electrical repair.
check-floorplan: $(BUILD_DIR)/place.odb
	CHECK_DATABASE=$(BUILD_DIR)/scan.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The check must fail on a copy of the placed database with one macro turned.
check-floorplan-fault: $(BUILD_DIR)/place.odb
	CHECK_DATABASE=$(BUILD_DIR)/scan.odb FAULT_DATABASE=$(BUILD_DIR)/fault_rotated_macro.odb \
	  $(OPENROAD_RUN) tests/cases/rotated_macro.tcl
	! CHECK_DATABASE=$(BUILD_DIR)/fault_rotated_macro.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	  > $(LOG_DIR)/check_floorplan_fault.log 2>&1
	grep "FAIL: u_delay64 is R180, planned R0" $(LOG_DIR)/check_floorplan_fault.log
	rm -f $(BUILD_DIR)/fault_rotated_macro.odb

flow-clean:
	rm -rf $(BUILD_DIR)
