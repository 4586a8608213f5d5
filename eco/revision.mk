# release 1.3: the revision field as a metal-only change on release 1.1's final database, confined to its nets
# The ECO has its own work folder and stamps, so that no rule of it writes into the base's results. rtl/ and tb/
# stay as release 1.1 has them, and the change is a pair of patches applied to copies.
REV_VARIANT := rev1
REV_HOME := $(PROJECT_ROOT)/build/rev1
REV_SOURCES := $(REV_HOME)/src
REV_WORK := $(REV_HOME)/flow
REV_RESULTS := $(REV_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(REV_VARIANT)
REV_REPORTS := $(REV_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(REV_VARIANT)
REV_LOGS := $(REV_WORK)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(REV_VARIANT)
REV_STAMPS := $(REV_WORK)/stamps
REV_PATCHES := eco/revision_rtl.patch eco/revision_tb.patch
REV_DESIGN := $(REV_SOURCES)/design.json
REV_SYNTH := $(REV_RESULTS)/1_2_yosys.v
REV_EDITED := $(REV_RESULTS)/6_1_fill.odb
REV_FINAL := $(REV_RESULTS)/6_final.odb
REV_CONFIG := signoff/csi_capture_rev1.toml
REV_SIGNOFF_OUT := build/signoff/csi_capture-rev1
REV_OWN_OUT := build/own_checks_rev1
# The scratch session's router walks every worker of the die for six nets; its result is repeated at a fixed
# thread count and round limit.
REV_ROUTE_CORES ?= 8
REV_END_ITERATION ?= 10
REV_STAGE_SCRIPTS = eco/revision.tcl eco/revision_stage.py eco/revision_edit.py eco/revision_scratch.py \
  eco/revision_splice.py eco/revision_wires.py eco/revision_nets.py flow/scripts/route_cut_spacing.tcl \
  flow/scripts/cut_spacing.tcl flow/scripts/route_cut_report.tcl

REV_ORFS = cd $(REV_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(REV_WORK) FLOW_VARIANT=$(REV_VARIANT) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=$(NUM_CORES)

define rev_key
	@mkdir -p $(REV_STAMPS)
	@{ $(foreach v,$(2),printf '%s\n' "$(v)=$($(v))";) sha256sum $(1) | sed 's|$(PROJECT_ROOT)/||'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: revision revision-sources revision-synth revision-bench revision-bench-bad
revision-sources: $(REV_DESIGN)
revision-synth: $(REV_SYNTH)
revision: $(REV_FINAL)

# patched copies
REV_SOURCE_INPUTS = $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.svh tb/*.py) design.json eco/patched_copy.py $(REV_PATCHES)
$(REV_STAMPS)/sources.key: FORCE
	$(call rev_key,$(REV_SOURCE_INPUTS),REV_PATCHES)

$(REV_DESIGN): $(REV_STAMPS)/sources.key
	python3 eco/patched_copy.py --out build/rev1/src $(REV_PATCHES)

# synthesis of the patched copy, the ECO's files.synth; it is never laid out
REV_VERILOG_FILES = $(patsubst $(PROJECT_ROOT)/rtl/%,$(REV_SOURCES)/rtl/%,$(VERILOG_FILES))
REV_FAST_VIEWS = $(foreach m,$(MACRO_MASTERS),$(REV_WORK)/lib/$(m)_fast.lib)
$(REV_WORK)/lib/%_fast.lib: $(FLOW_HOME)/platforms/$(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	sed 's/^library *( *$* *)/library($*_fast)/' $< > $@

$(REV_STAMPS)/synth.key: $(REV_DESIGN) FORCE
	$(call rev_key,$(REV_VERILOG_FILES) $(FLOW_SCRIPTS)/synth.tcl,$(filter-out VERILOG_FILES,$(SYNTH_SETTINGS)))

$(REV_SYNTH): $(REV_STAMPS)/synth.key | $(REV_FAST_VIEWS)
	$(REV_ORFS) VERILOG_FILES='$(REV_VERILOG_FILES)' do-yosys
	@awk '/ cells$$/ {print "cells after synthesis of the patched copy, macros included:", $$1; exit}' $(REV_REPORTS)/synth_stat.txt

# the edit and its routing, on a copy of the base's final database
$(REV_STAMPS)/edit.key: $(FINAL) FORCE
	$(call rev_key,$(FINAL) $(RESULTS)/6_final.sdc $(REV_STAGE_SCRIPTS),REV_ROUTE_CORES REV_END_ITERATION)

$(REV_EDITED): $(REV_STAMPS)/edit.key | $(REV_FAST_VIEWS)
	@mkdir -p $(REV_RESULTS)
	rm -rf $@ $(REV_RESULTS)/6_1_fill.sdc $(REV_RESULTS)/6_0_work
	cp $(FINAL) $(REV_RESULTS)/6_0_base.odb
	cp $(RESULTS)/6_final.sdc $(REV_RESULTS)/6_0_base.sdc
	$(REV_ORFS) NUM_CORES=$(REV_ROUTE_CORES) REV_END_ITERATION=$(REV_END_ITERATION) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/eco/revision.tcl RUN_LOG_NAME_STEM=6_0_revision run
	test -s $@ && test -s $(REV_RESULTS)/6_1_fill.sdc
	@grep -E 'FLW-(0956|0967|1005|1008|1017)' $(REV_LOGS)/6_0_revision.log
	openroad -python -exit eco/revision_nets.py $(REV_RESULTS)/6_0_work/6_0_plan.json $(FINAL) $@ \
	  | tee $(REV_REPORTS)/revision_nets.txt

# Only the final report and the GDS follow the edit: the flow's final stage would rebuild the timing ECO,
# whose threshold-voltage swaps are base-layer changes.
$(REV_STAMPS)/final.key: $(REV_EDITED) FORCE
	$(call rev_key,$(REV_EDITED) $(addprefix $(FLOW_SCRIPTS)/,final_prepare.tcl final_report.tcl clock_report.tcl),FINAL_SETTINGS)

# The ECO's sign-off passes FINAL as the ECO's database to make views, which then must not see two rules for it.
ifneq ($(FINAL),$(REV_FINAL))
$(REV_FINAL): $(REV_STAMPS)/final.key
	cp $(REV_RESULTS)/6_1_fill.sdc $(REV_RESULTS)/6_final.sdc
	$(REV_ORFS) do-6_report elapsed do-gds
	test -s $@ && test -s $(REV_RESULTS)/6_final.gds
endif

# the paths through the two spare cells at every corner of both modes; release 1.1's database, which has no
# such cells, is its spoilt input
own_revision_timing = $(OWN_TIMING) CHECK_OUT=$(OWN_OUT)/revision_timing openroad -no_init -exit eco/revision_timing.tcl
bad_revision_timing = CHECK_ODB=$(RESULTS)/6_final.odb CHECK_SIGNOFF_OUT=$(SIGNOFF_OUT) CHECK_OUT=$(OWN_BAD)/revision_timing \
  openroad -no_init -exit eco/revision_timing.tcl

# sign-off of the ECO: its configuration, the variant's final database and views, and the base's scan chains,
# since the ECO adds no flop to them
REV_SIGNOFF_VARS = CONFIG=$(REV_CONFIG) SIGNOFF_OUT=$(REV_SIGNOFF_OUT) OWN_OUT=$(REV_OWN_OUT) OWN_FINAL=$(REV_FINAL) \
  OWN_CHECKS='$(OWN_CHECKS) revision_timing' \
  OWN_CHAINS=$(RESULTS)/scan_chains.txt OWN_DESIGN=build/rev1/src/design.json FINAL=$(REV_FINAL) \
  VIEWS_DIR=views/csi_capture_rev1 VIEWS_BUILD=$(REV_WORK)/views/csi_capture VIEWS_WORK=$(REV_WORK)/views/work \
  VIEWS_GDS=$(REV_RESULTS)/6_final.gds

# the ECO's own checks alone, and each on its spoilt input
.PHONY: own-checks-revision own-checks-revision-bad
own-checks-revision: $(REV_FINAL)
	$(MAKE) --no-print-directory own-checks $(REV_SIGNOFF_VARS)

own-checks-revision-bad: $(REV_FINAL)
	$(MAKE) --no-print-directory own-checks-bad $(REV_SIGNOFF_VARS)

# the ECO configuration's bench on the patched copies, as CI runs it
revision-bench: $(REV_DESIGN)
	signoff run $(REV_CONFIG) --only lock,design,bench --out build/signoff/bench-rev1 -j $(SIGNOFF_JOBS)

# The revised bench must fail on release 1.1's RTL, which reads revision 0.
revision-bench-bad:
	python3 eco/patched_copy.py --out build/rev1/bad eco/revision_tb.patch
	@if signoff run $(REV_CONFIG) -D sources=build/rev1/bad --only lock,design,bench --out build/signoff/bench-rev1-bad \
	  -j $(SIGNOFF_JOBS) > build/rev1/bench_bad.log 2>&1; then echo "the revised bench passed release 1.1's RTL"; exit 1; fi
	@grep -E '^(FAIL|SIGNOFF) ' build/rev1/bench_bad.log
	@grep -q -E 'PARAMS' build/signoff/bench-rev1-bad/bench/*.log || { echo "the bench failed, but not on PARAMS"; exit 1; }
	@echo "the revised bench failed release 1.1's RTL on PARAMS"

# runs/layout.png from the ECO's final database
.PHONY: revision-picture
revision-picture: $(REV_FINAL)
	PICTURE_ODB=$(REV_FINAL) PICTURE_PNG=$(PROJECT_ROOT)/runs/layout.png openroad -no_init -exit $(FLOW_SCRIPTS)/picture.tcl

# The changed wiring: each changed net's shapes added and taken off against the base (revision_shapes.json),
# drawn over the die into runs/revision-wiring.png; the DRC windows of sign-off draws that hold them
# (REV_DRAWS, NAME=FOLDER of a run's drc/ each); and the nets whose extracted capacitance they moved, against the
# base's extraction of the same corner.
REV_SHAPES := $(REV_REPORTS)/revision_shapes.json
REV_DRAWS ?= whole=$(REV_SIGNOFF_OUT)/drc
.PHONY: revision-shapes revision-wiring revision-windows revision-neighbours
revision-shapes: $(REV_FINAL)
	openroad -python -exit scripts/revision_windows.py shapes $(REV_RESULTS)/6_0_work/6_0_plan.json $(FINAL) \
	  $(REV_FINAL) $(REV_SHAPES)
revision-wiring: revision-shapes
	$(PYTHON_EXE) scripts/revision_windows.py picture $(REV_SHAPES) $(PROJECT_ROOT)/runs/revision-wiring.png
revision-windows: revision-shapes
	$(PYTHON_EXE) scripts/revision_windows.py windows $(REV_SHAPES) $(REV_DRAWS)
revision-neighbours: revision-shapes
	openroad -python -exit scripts/revision_neighbours.py $(REV_FINAL) $(REV_SHAPES) $(SIGNOFF_OUT)/parasitics/SS.spef \
	  $(REV_SIGNOFF_OUT)/parasitics/SS.spef
