# =============================================================================
# backend.mk : make rules from clock tree synthesis to GDS
# =============================================================================

# The detailed router's result depends on its thread count, so the back-end
# stages run on a fixed count, which is part of each stage's checksum.
BACKEND_THREADS := 8
KLAYOUT         ?= klayout
PYTHON_EXE      ?= python3

BACKEND_RUN := $(OPENROAD) -no_init -no_splash -threads $(BACKEND_THREADS) -exit < /dev/null
BACKEND_ENV := FLOW_THREADS=$(BACKEND_THREADS)

# Modes whose hold is repaired after the fast-mode repair, in this order
HOLD_MODES  := shift capture slow
TIMED_MODES := fast slow shift capture
CLOCK_STAGE ?= final

CTS_INPUTS    := $(BUILD_DIR)/place.odb flow/cts.tcl flow/clock_tree.tcl flow/clock_duty.tcl flow/mode_repair.tcl flow/slack.tcl flow/scan.tcl \
                 $(FLOW_SCRIPTS) $(wildcard constraints/*.sdc)
ROUTE_INPUTS  := $(BUILD_DIR)/cts.odb flow/route.tcl flow/slack.tcl flow/scan.tcl flow/clock_tree.tcl $(FLOW_SCRIPTS) $(wildcard constraints/*.sdc)
ECO_INPUTS    := $(BUILD_DIR)/route.odb flow/extract.tcl flow/eco.tcl flow/slack.tcl flow/scan.tcl flow/clock_tree.tcl scripts/spef_corner.py \
                 $(FLOW_SCRIPTS) $(wildcard constraints/*.sdc)
ECO2_INPUTS   := $(BUILD_DIR)/eco.odb flow/extract.tcl flow/eco.tcl flow/slack.tcl flow/scan.tcl flow/clock_tree.tcl scripts/spef_corner.py \
                 $(FLOW_SCRIPTS) $(wildcard constraints/*.sdc)
ECO3_INPUTS   := $(BUILD_DIR)/eco2.odb flow/extract.tcl flow/eco.tcl flow/slack.tcl flow/scan.tcl flow/clock_tree.tcl scripts/spef_corner.py \
                 $(FLOW_SCRIPTS) $(wildcard constraints/*.sdc)
SLEW_INPUTS   := $(BUILD_DIR)/eco3.odb flow/extract.tcl flow/eco_slew.tcl scripts/spef_corner.py \
                 $(FLOW_SCRIPTS) $(wildcard constraints/*.sdc)
TRIM_INPUTS   := $(BUILD_DIR)/slew.odb flow/extract.tcl flow/eco_trim.tcl flow/slack.tcl scripts/spef_corner.py \
                 $(FLOW_SCRIPTS) $(wildcard constraints/*.sdc)
# The stage that the final database is written from. The first round moves
# clock cells, so the second repairs fast mode on fresh extraction and the
# third repairs shift mode, whose scan-in paths fast mode does not time. The
# slew stage buffers the data edges that are still over the slew limit, and
# the last one evens the sample clock's phases and sizes up the logic of
# the fast mode's slowest paths.
FINISH_STAGE  ?= trim
FINISH_INPUTS := $(BUILD_DIR)/$(FINISH_STAGE).odb flow/finish.tcl $(FLOW_SCRIPTS)

.PHONY: cts route eco eco2 eco3 slew trim finish gds gds-fault route-report clock-report clock-report-fault tree-skew-fault

cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
eco2: $(BUILD_DIR)/eco2.odb
eco3: $(BUILD_DIR)/eco3.odb
slew: $(BUILD_DIR)/slew.odb
trim: $(BUILD_DIR)/trim.odb
finish: $(BUILD_DIR)/final.gds
gds: $(BUILD_DIR)/final.gds

# -----------------------------------------------------------------------------
# Clock tree and repair in every mode
# -----------------------------------------------------------------------------

$(BUILD_DIR)/cts.sum: $(BUILD_DIR)/place.odb FORCE
	$(call input_sum,$(CTS_INPUTS),$(BACKEND_THREADS))

# The tree and the fast-mode repair come first, then each other mode's hold
# repair in a session of its own, each saving its database.
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.sum
	$(call logged,cts,$(BACKEND_ENV) $(BACKEND_RUN) flow/cts.tcl,$(BUILD_DIR)/cts_fast.odb)
	@grep -E "^cts: [0-9]|^(before|after) " $(LOG_DIR)/cts.log
	@previous=cts_fast; \
	for mode in $(HOLD_MODES); do \
	  next=cts_$$mode; [ $$mode = $(lastword $(HOLD_MODES)) ] && next=cts; \
	  echo "cts_$$mode: $(BUILD_DIR)/$$next.odb"; \
	  $(BACKEND_ENV) FLOW_MODE=$$mode FLOW_STAGE_IN=$$previous FLOW_STAGE_OUT=$$next \
	    $(BACKEND_RUN) flow/mode_repair.tcl > $(LOG_DIR)/cts_$$mode.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/cts_$$mode.log; exit 1; }; \
	  grep -E "^(before|after) " $(LOG_DIR)/cts_$$mode.log; \
	  previous=$$next; \
	done

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

$(BUILD_DIR)/route.sum: $(BUILD_DIR)/cts.odb FORCE
	$(call input_sum,$(ROUTE_INPUTS),$(BACKEND_THREADS))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.sum
	$(call logged,route,$(BACKEND_ENV) $(BACKEND_RUN) flow/route.tcl,$@)
	@cat $(BUILD_DIR)/reports/route_global.txt
	@grep -E "GRT-0096|DRT-0199|antenna violations|Design area" $(LOG_DIR)/route.log | tail -6

# -----------------------------------------------------------------------------
# Repair on the routed database
# -----------------------------------------------------------------------------

$(BUILD_DIR)/eco.sum: $(BUILD_DIR)/route.odb FORCE
	$(call input_sum,$(ECO_INPUTS),$(BACKEND_THREADS))

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.sum
	$(call logged,extract,$(BACKEND_ENV) FLOW_STAGE_IN=route $(BACKEND_RUN) flow/extract.tcl,$(BUILD_DIR)/route.spef)
	$(call logged,eco,$(BACKEND_ENV) $(BACKEND_RUN) flow/eco.tcl,$@)
	@grep -E "^eco:|antenna violations" $(LOG_DIR)/eco.log | tail -12
	@cat $(BUILD_DIR)/reports/eco_fast.txt

# A second round on fresh extraction, because the nets that the first round
# changed were repaired without extracted parasitics. The clock nets that
# the first round changed are timed here for the first time, so their slow
# edges get larger drivers or driver copies (ECO2_CLOCK_MOVES = slew), and
# the round fails if the first round's clock edits let the skew grow.
ECO2_CLOCK_MOVES ?= slew
$(BUILD_DIR)/eco2.sum: $(BUILD_DIR)/eco.odb FORCE
	$(call input_sum,$(ECO2_INPUTS),$(BACKEND_THREADS) $(ECO2_CLOCK_MOVES))

$(BUILD_DIR)/eco2.odb: $(BUILD_DIR)/eco2.sum
	$(call logged,extract2,$(BACKEND_ENV) FLOW_STAGE_IN=eco $(BACKEND_RUN) flow/extract.tcl,$(BUILD_DIR)/eco.spef)
	$(call logged,eco2,$(BACKEND_ENV) FLOW_STAGE_IN=eco FLOW_STAGE_OUT=eco2 FLOW_ECO_CLOCK_MOVES=$(ECO2_CLOCK_MOVES) $(BACKEND_RUN) flow/eco.tcl,$@)
	@grep -E "^eco:|antenna violations" $(LOG_DIR)/eco2.log | tail -12
	@cat $(BUILD_DIR)/reports/eco2_fast.txt

# A third round on fresh extraction in ECO3_MODE, with the clock nets as
# routed, or with slow clock edges mended where ECO3_CLOCK_MOVES = slew.
ECO3_MODE        ?= shift
ECO3_CLOCK_MOVES ?= 0
$(BUILD_DIR)/eco3.sum: $(BUILD_DIR)/eco2.odb FORCE
	$(call input_sum,$(ECO3_INPUTS),$(BACKEND_THREADS) $(ECO3_MODE) $(ECO3_CLOCK_MOVES))

$(BUILD_DIR)/eco3.odb: $(BUILD_DIR)/eco3.sum
	$(call logged,extract3,$(BACKEND_ENV) FLOW_STAGE_IN=eco2 $(BACKEND_RUN) flow/extract.tcl,$(BUILD_DIR)/eco2.spef)
	$(call logged,eco3,$(BACKEND_ENV) FLOW_STAGE_IN=eco2 FLOW_STAGE_OUT=eco3 FLOW_MODE=$(ECO3_MODE) FLOW_ECO_CLOCK_MOVES=$(ECO3_CLOCK_MOVES) $(BACKEND_RUN) flow/eco.tcl,$@)
	@grep -E "^eco:|antenna violations" $(LOG_DIR)/eco3.log | tail -12
	@cat $(BUILD_DIR)/reports/eco3_$(ECO3_MODE).txt

# Buffers on data nets still over the slew limit, on fresh extraction
$(BUILD_DIR)/slew.sum: $(BUILD_DIR)/eco3.odb FORCE
	$(call input_sum,$(SLEW_INPUTS),$(BACKEND_THREADS))

$(BUILD_DIR)/slew.odb: $(BUILD_DIR)/slew.sum
	$(call logged,extract4,$(BACKEND_ENV) FLOW_STAGE_IN=eco3 $(BACKEND_RUN) flow/extract.tcl,$(BUILD_DIR)/eco3.spef)
	$(call logged,slew,$(BACKEND_ENV) FLOW_STAGE_IN=eco3 FLOW_STAGE_OUT=slew $(BACKEND_RUN) flow/eco_slew.tcl,$@)
	@grep -E "^eco_slew:|antenna violations" $(LOG_DIR)/slew.log | tail -8

# Sample clock cells and fast-mode setup sizing, on fresh extraction
$(BUILD_DIR)/trim.sum: $(BUILD_DIR)/slew.odb FORCE
	$(call input_sum,$(TRIM_INPUTS),$(BACKEND_THREADS))

$(BUILD_DIR)/trim.odb: $(BUILD_DIR)/trim.sum
	$(call logged,extract5,$(BACKEND_ENV) FLOW_STAGE_IN=slew $(BACKEND_RUN) flow/extract.tcl,$(BUILD_DIR)/slew.spef)
	$(call logged,trim,$(BACKEND_ENV) FLOW_STAGE_IN=slew FLOW_STAGE_OUT=trim $(BACKEND_RUN) flow/eco_trim.tcl,$@)
	@grep -E "^eco_trim:|antenna violations" $(LOG_DIR)/trim.log | tail -12
	@cat $(BUILD_DIR)/reports/trim_fast.txt

# Slack of every mode on the final database, with extracted parasitics
route-report: $(BUILD_DIR)/final.odb
	@mkdir -p $(LOG_DIR)
	@for mode in $(TIMED_MODES); do \
	  $(BACKEND_ENV) FLOW_MODE=$$mode FLOW_STAGE_IN=final FLOW_PARASITICS=extracted \
	    $(BACKEND_RUN) flow/mode_repair.tcl > $(LOG_DIR)/final_$$mode.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/final_$$mode.log; exit 1; }; \
	  grep -E "^final " $(LOG_DIR)/final_$$mode.log; \
	done

# -----------------------------------------------------------------------------
# Final database and GDS
# -----------------------------------------------------------------------------

$(BUILD_DIR)/finish.sum: $(BUILD_DIR)/$(FINISH_STAGE).odb FORCE
	$(call input_sum,$(FINISH_INPUTS),$(FINISH_STAGE))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/finish.sum
	$(call logged,finish,FLOW_STAGE_IN=$(FINISH_STAGE) $(OPENROAD_RUN) flow/finish.tcl,$@)

# The layer properties name the LEF files relative to the DEF's folder, or
# the GDS loses its vias with only a warning, so the copy is made there.
STREAM_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
STREAM_LEFS   := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                 $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                 $(foreach macro,$(STREAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
STREAM_GDS    := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
                 $(foreach macro,$(STREAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
STREAM_MAP    := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# The macros' bit cells that have no layer of their own
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Streams final.def with the layer properties $(1) into $(2), logging to $(3)
define stream
	$(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD_DIR)/final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= \
	  -rd out_file=$(2) -rd tech_file=$(1) -rd layer_map=$(STREAM_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --output $(BUILD_DIR)/final.lyt \
	  --lef-files $(STREAM_LEFS) \
	  --reference-dir $(BUILD_DIR) \
	  --map-files $(STREAM_MAP)
	@echo "gds: $@"
	@$(call stream,$(BUILD_DIR)/final.lyt,$(@:.gds=_new.gds),$(LOG_DIR)/gds.log)
	$(PYTHON_EXE) scripts/gds_vias.py $(@:.gds=_new.gds) $(DESIGN) $(LOG_DIR)/gds.log
	@mv $(@:.gds=_new.gds) $@

# The via check must fail on a GDS streamed with the technology LEF named
# from another folder.
gds-fault: $(BUILD_DIR)/final.gds
	sed 's#<lef-files>[^<]*sg13g2_tech.lef</lef-files>#<lef-files>../sg13g2_tech.lef</lef-files>#' \
	  $(BUILD_DIR)/final.lyt > $(BUILD_DIR)/fault_tech.lyt
	@$(call stream,$(BUILD_DIR)/fault_tech.lyt,$(BUILD_DIR)/fault_vias.gds,$(LOG_DIR)/gds_fault.log)
	! $(PYTHON_EXE) scripts/gds_vias.py $(BUILD_DIR)/fault_vias.gds $(DESIGN) $(LOG_DIR)/gds_fault.log \
	  > $(LOG_DIR)/gds_vias_fault.log 2>&1
	grep "gds_vias: Invalid via name" $(LOG_DIR)/gds_vias_fault.log
	rm -f $(BUILD_DIR)/fault_tech.lyt $(BUILD_DIR)/fault_vias.gds

# -----------------------------------------------------------------------------
# Clock tree measurement
# -----------------------------------------------------------------------------

clock-report: $(BUILD_DIR)/$(CLOCK_STAGE).odb
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	@failed=0; \
	for mode in $(TIMED_MODES); do \
	  rm -f $(BUILD_DIR)/reports/clock_$$mode.txt; \
	  CLOCK_DATABASE=$< CLOCK_MODE=$$mode $(OPENROAD_RUN) scripts/clock_report.tcl \
	    > $(LOG_DIR)/clock_$$mode.log 2>&1 || failed=1; \
	  cat $(BUILD_DIR)/reports/clock_$$mode.txt 2>/dev/null || { tail -5 $(LOG_DIR)/clock_$$mode.log; failed=1; }; \
	  echo; \
	done; \
	exit $$failed

# The measurement must fail on the placed database, which has no tree.
clock-report-fault: $(BUILD_DIR)/place.odb
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	! CLOCK_DATABASE=$< CLOCK_MODE=fast CLOCK_REPORT=$(BUILD_DIR)/reports/clock_fault.txt \
	  $(OPENROAD_RUN) scripts/clock_report.tcl > $(LOG_DIR)/clock_fault.log 2>&1
	grep "FAIL: core: .* sinks hang on u_clocks.u_core_mux.u_join.u_cell with no clock tree" \
	  $(BUILD_DIR)/reports/clock_fault.txt

# The repair rounds' skew comparison must fail where the core skew grew from
# 0.420 to 0.500 ns, and pass on equal figures.
tree-skew-fault:
	@mkdir -p $(LOG_DIR)
	printf 'source flow/clock_tree.tcl\ntree_skew_compare eco tests/cases/tree_skew/earlier.txt tests/cases/tree_skew/earlier.txt\n' \
	  | tclsh /dev/stdin
	! printf 'source flow/clock_tree.tcl\ntree_skew_compare eco tests/cases/tree_skew/later.txt tests/cases/tree_skew/earlier.txt\n' \
	  | tclsh /dev/stdin > $(LOG_DIR)/tree_skew_fault.log 2>&1
	grep "skew grew past the stage before it: core 0.500 ns after 0.420 ns" $(LOG_DIR)/tree_skew_fault.log
