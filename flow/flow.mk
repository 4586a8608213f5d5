PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(PROJECT_ROOT)/build/flow
export PYTHON_EXE ?= python3
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include $(PROJECT_ROOT)/flow/config.mk

RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
REPORTS := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LOGS := $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
STAMPS := $(WORK_HOME)/stamps
PLACED := $(RESULTS)/3_place.odb
CLOCKED := $(RESULTS)/4_cts.odb
GLOBAL_ROUTED := $(RESULTS)/5_1_grt.odb
ROUTED := $(RESULTS)/5_route.odb
ECO := $(RESULTS)/5_4_eco.odb
FINAL := $(RESULTS)/6_final.odb

ORFS = cd $(WORK_HOME) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts global-route route final check check-bad report-place congestion picture layout-picture clock-picture clean-flow FORCE
synth: $(RESULTS)/1_2_yosys.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(PLACED)
cts: $(CLOCKED)
global-route: $(GLOBAL_ROUTED)
route: $(ROUTED)
final: $(FINAL)

# Each stage restarts only when the content of its inputs changes: a key file of the stage's settings and
# input hashes is rewritten only when it differs, and the stage's result depends on that file's date.
relative = $(patsubst $(PROJECT_ROOT)/%,%,$(1))
define update_key
	@mkdir -p $(STAMPS)
	@{ $(foreach v,$(2),printf '%s\n' "$(v)=$(call relative,$($(v)))";) sha256sum $(1) | sed 's|$(PROJECT_ROOT)/||; s|$(WORK_HOME)/||'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

SYNTH_SETTINGS = DESIGN_NAME VERILOG_FILES VERILOG_TOP_PARAMS ASAP7_USE_VT FLOW_DONT_USE CORNER SYNTH_ARGS SYNTH_SLANG_ARGS \
  SYNTH_PERIOD_PS CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS CLOCK_GATE_SMALL_MIN_FLOPS CLOCK_GATE_SMALL_GROUPS MACRO_MASTERS
SYNTH_INPUTS = $(VERILOG_FILES) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/scan_swap.tcl $(PROJECT_ROOT)/scripts/clock_gate_list.py

FLOORPLAN_SETTINGS = CORNERS OUTLINE_WIDTH OUTLINE_HEIGHT NOTCH_WIDTH NOTCH_HEIGHT CORE_MARGIN LANE_BAND PAIR_CHANNEL \
  PAIR_BACK_GAP BANK_CORNER_GAP BUFFER_GAP MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y LANE_SLOT_SITES LANE_SLOT_ROWS \
  PIN_LENGTH TOP_PIN_LAYER RIGHT_PIN_LAYER NOTCH_TOP_PIN_LAYER NOTCH_RIGHT_PIN_LAYER BYTE_CLOCK_ROOT_CELL LANE_BUFFER_CELL \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER FLOW_DONT_USE SDC_FILE
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/synchronizers.txt $(SDC_SOURCES) \
  $(addprefix $(FLOW_SCRIPTS)/,plan.tcl pins.tcl macro_place.tcl capture_place.tcl pdn.tcl protect.tcl set_rc.tcl)

PLACE_SETTINGS = PLACE_DENSITY SCAN_CHAINS_CORE SCAN_BIN SCAN_ENABLE_BUFFER SCAN_ENABLE_FANOUT SCAN_OUT_BUFFER SCAN_IN_BUFFER SPARE_CELLS SPARE_TIE_CELL
PLACE_INPUTS = $(STAMPS)/floorplan.key $(addprefix $(FLOW_SCRIPTS)/,post_global_place.tcl scan_stitch.tcl fanout_tree.tcl spare_cells.tcl)

CTS_SETTINGS = CTS_ARGS SRAM_CLOCK_BUFFER CLOCK_FAR_SINK CLOCK_FAR_SINK_BUFFER CORE_CLOCK_ROOT_CELL CLOCK_TRUNK_BUFFER CLOCK_SQUARE_FANOUT CLOCK_QUADRANT_FANOUT \
  CLOCK_QUADRANT_LOAD CLOCK_QUADRANT_BUFFERS CLOCK_TAP_FANOUT CLOCK_TAP_LOAD CLOCK_TAP_BUFFERS \
  CLOCK_LEAF_FANOUT CLOCK_LEAF_SPAN CLOCK_LEAF_BUFFERS CLOCK_LEAF_GATES CLOCK_LEAF_GATE_LOAD CLOCK_SRAM_GATE CLOCK_MACRO_KEEPOUT CLOCK_BUFFER_LADDER CLOCK_GATE_LADDER \
  CLOCK_BALANCE_TOLERANCE CLOCK_BALANCE_ROUNDS CLOCK_TRUNK_WIDTH CLOCK_TRUNK_SPACING SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN \
  SETUP_SLACK_MARGIN SCAN_REORDER_BAND PORT_HOLD_MARGIN PORT_HOLD_ROUTE_GUARD SCAN_IN_HOLD_MARGIN SCAN_BIN TEST_MODE_BUFFER TEST_MODE_FANOUT
CTS_INPUTS = $(STAMPS)/place.key $(SDC_SOURCES) $(addprefix $(FLOW_SCRIPTS)/,clock_prepare.tcl clock_finish.tcl fanout_tree.tcl port_hold_margin.tcl clock_connect.tcl core_clock_tree.tcl clock_balance.tcl clock_report.tcl scan_reorder.tcl)

GLOBAL_ROUTE_SETTINGS = ROUTE_CORES ROUTE_HOLD_SLACK_MARGIN BRANCH_HOLD_MARGIN ROUTE_SLEW_MARGIN GLOBAL_ROUTE_ARGS MIN_CLK_ROUTING_LAYER SKIP_INCREMENTAL_REPAIR SKIP_ANTENNA_REPAIR
GLOBAL_ROUTE_INPUTS = $(STAMPS)/cts.key $(FLOW_SCRIPTS)/route_prepare.tcl $(FLOW_SCRIPTS)/branch_hold_margin.tcl $(FLOW_SCRIPTS)/route_report.tcl $(FLOW_SCRIPTS)/clock_report.tcl

ROUTE_SETTINGS = ROUTE_CORES DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION SKIP_ANTENNA_REPAIR_POST_DRT ROUTE_CUT_CORNER_SPACING
ROUTE_INPUTS = $(STAMPS)/global_route.key $(addprefix $(FLOW_SCRIPTS)/,cut_spacing.tcl route_cut_spacing.tcl route_cut_report.tcl)

FINAL_SETTINGS = GDS_ALLOW_EMPTY
FINAL_INPUTS = $(STAMPS)/eco.key $(addprefix $(FLOW_SCRIPTS)/,final_prepare.tcl final_report.tcl clock_report.tcl)

$(STAMPS)/synth.key: FORCE
	$(call update_key,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(STAMPS)/floorplan.key: $(RESULTS)/1_2_yosys.v $(SDC_SOURCES) FORCE
	$(call update_key,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(STAMPS)/place.key: $(RESULTS)/2_floorplan.odb FORCE
	$(call update_key,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(STAMPS)/cts.key: $(PLACED) FORCE
	$(call update_key,$(CTS_INPUTS),$(CTS_SETTINGS))

$(STAMPS)/global_route.key: $(CLOCKED) FORCE
	$(call update_key,$(GLOBAL_ROUTE_INPUTS),$(GLOBAL_ROUTE_SETTINGS))

$(STAMPS)/route.key: $(GLOBAL_ROUTED) FORCE
	$(call update_key,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(STAMPS)/final.key: $(ECO) FORCE
	$(call update_key,$(FINAL_INPUTS),$(FINAL_SETTINGS))

# The SRAMs have one typical view. OpenSTA takes a library name once only, so the fast corner reads a
# run-time copy under another name.
FAST_MACRO_VIEWS = $(foreach m,$(MACRO_MASTERS),$(WORK_HOME)/lib/$(m)_fast.lib)
$(WORK_HOME)/lib/%_fast.lib: $(FLOW_HOME)/platforms/$(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	sed 's/^library *( *$* *)/library($*_fast)/' $< > $@

include $(PROJECT_ROOT)/flow/eco.mk

# stages
# A database session after synthesis swaps the flops for scan flops and rewrites the netlist. The floorplan
# stage reads the scan netlist and the constraints afresh into 1_synth.odb.
$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.key | $(FAST_MACRO_VIEWS)
	$(ORFS) do-yosys
	@awk '/ cells$$/ {print "cells after synthesis, macros included:", $$1; exit}' $(REPORTS)/synth_stat.txt
	python3 $(PROJECT_ROOT)/scripts/clock_gate_list.py $(RESULTS)/1_2_yosys.v $(CLOCK_GATE_CELL) > $(REPORTS)/synth_clock_gates.txt
	@head -1 $(REPORTS)/synth_clock_gates.txt
	$(ORFS) do-1_synth POST_SYNTH_TCL=$(FLOW_SCRIPTS)/scan_swap.tcl
	cp $< $(RESULTS)/1_2_yosys.inputs

# Synthesis copies the constraints when it runs, so the floorplan stage takes them afresh, since they can
# change without a new synthesis.
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.key | $(FAST_MACRO_VIEWS)
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $< $(RESULTS)/2_floorplan.inputs

$(PLACED): $(STAMPS)/place.key
	$(ORFS) do-place
	cp $< $(RESULTS)/3_place.inputs

$(CLOCKED): $(STAMPS)/cts.key
	$(ORFS) do-cts
	cp $< $(RESULTS)/4_cts.inputs
	cat $(REPORTS)/cts_timing.txt

$(GLOBAL_ROUTED): $(STAMPS)/global_route.key
	$(ORFS) NUM_CORES=$(ROUTE_CORES) HOLD_SLACK_MARGIN=$(ROUTE_HOLD_SLACK_MARGIN) SLEW_MARGIN=$(ROUTE_SLEW_MARGIN) do-grt
	cp $< $(RESULTS)/5_1_grt.inputs
	cat $(REPORTS)/global_route_timing.txt

$(ROUTED): $(STAMPS)/route.key
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $(RESULTS)/5_route.inputs

# The final stage starts from the hold ECO's database in place of the flow's fill step, which with USE_FILL
# off only copies the routed database.
$(FINAL): $(STAMPS)/final.key
	cp $(ECO) $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report elapsed do-gds
	cp $< $(RESULTS)/6_final.inputs

# checks
CHECK = openroad -python -exit $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(PROJECT_ROOT)/flow/config.mk \
  --synchronizers $(RESULTS)/synchronizers.txt
check: $(PLACED)
	$(CHECK) --floorplan $(RESULTS)/2_floorplan.odb --placed $(PLACED) | tee $(REPORTS)/check_floorplan.txt

# The check must fail on a spoilt copy of the placed database, and for each of the spoilt rules.
BAD_CASE := $(PROJECT_ROOT)/tests/cases/floorplan
check-bad: $(PLACED)
	@mkdir -p $(WORK_HOME)/bad
	GOOD_ODB=$(PLACED) GOOD_CHAINS=$(RESULTS)/scan_chains.txt BAD_ODB=$(WORK_HOME)/bad/3_place.odb \
	  openroad -no_init -exit $(BAD_CASE)/bad_floorplan.tcl > $(WORK_HOME)/bad/spoil.log 2>&1
	openroad -python -exit $(BAD_CASE)/release_outline.py $(RESULTS)/2_floorplan.odb $(WORK_HOME)/bad/2_floorplan.odb \
	  >> $(WORK_HOME)/bad/spoil.log 2>&1
	@if $(CHECK) --floorplan $(WORK_HOME)/bad/2_floorplan.odb --placed $(WORK_HOME)/bad/3_place.odb \
	  > $(WORK_HOME)/bad/check.txt 2>&1; then \
	  echo "check_floorplan.py passed the spoilt database"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(WORK_HOME)/bad/check.txt || \
	  { echo "check_floorplan.py missed: $$line"; exit 1; }; done < $(BAD_CASE)/expected_failures.txt
	@echo "check_floorplan.py failed the spoilt database on every spoilt rule"

# placed timing per clock at the slow corner and area, and a global-route congestion estimate, in the
# environment of the flow's own sessions
report-place: $(PLACED)
	$(ORFS) command < $(FLOW_SCRIPTS)/report_place.tcl > $(LOGS)/3_report.log 2>&1
	cat $(REPORTS)/place_timing.txt

congestion: $(PLACED)
	$(ORFS) command < $(FLOW_SCRIPTS)/congestion.tcl > $(LOGS)/3_congestion.log 2>&1
	grep -E "^Total|GRT-0115" $(LOGS)/3_congestion.log

picture: $(PLACED)
	PICTURE_ODB=$(PLACED) PICTURE_PNG=$(PROJECT_ROOT)/doc/floorplan.png openroad -no_init -exit $(FLOW_SCRIPTS)/picture.tcl

# the final database with the trees' buffers in purple
layout-picture: $(FINAL)
	PICTURE_ODB=$(FINAL) PICTURE_PNG=$(PROJECT_ROOT)/runs/layout.png openroad -no_init -exit $(FLOW_SCRIPTS)/picture.tcl

# the clk_core tree of the clock-tree database
clock-picture: $(CLOCKED)
	PICTURE_ODB=$(CLOCKED) PICTURE_PNG=$(PROJECT_ROOT)/runs/clock-tree.png openroad -no_init -exit $(FLOW_SCRIPTS)/clock_picture.tcl

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects $(STAMPS)

FORCE:
