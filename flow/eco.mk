# hold ECO on the routed database
ECO := $(RESULTS)/5_4_eco.odb

export ECO_HOLD_MARGIN ?= 10
export ECO_HOLD_BUFFER_PERCENT ?= 10
export ECO_ROUTE_END_ITERATION ?= 8
# repair and reports time six scenes on few threads; detailed routing runs alone on the machine
ECO_CORES ?= 6
ECO_ROUTE_CORES ?= $(ROUTE_CORES)

ECO_SETTINGS = ECO_CORES ECO_ROUTE_CORES ECO_HOLD_MARGIN ECO_HOLD_BUFFER_PERCENT ECO_ROUTE_END_ITERATION MACRO_MASTERS FLOW_DONT_USE
ECO_INPUTS = $(STAMPS)/route.key $(addprefix $(FLOW_SCRIPTS)/,eco_scenes.tcl eco_hold.tcl eco_route.tcl eco_report.tcl set_rc.tcl) \
  $(addprefix $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).,func.sdc shift.sdc crossings.tcl)

.PHONY: eco
eco: $(ECO)

# The typical corner needs a third copy of the SRAMs' view under its own library name.
TYPICAL_MACRO_VIEWS = $(foreach m,$(MACRO_MASTERS),$(WORK_HOME)/lib/$(m)_typical.lib)
$(WORK_HOME)/lib/%_typical.lib: $(FLOW_HOME)/platforms/$(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	sed 's/^library *( *$* *)/library($*_typical)/' $< > $@

$(STAMPS)/eco.key: $(ROUTED) FORCE
	$(call update_key,$(ECO_INPUTS),$(ECO_SETTINGS))

# The stage's report is written last, so a run that stops anywhere leaves none.
$(ECO): $(STAMPS)/eco.key | $(FAST_MACRO_VIEWS) $(TYPICAL_MACRO_VIEWS)
	rm -f $@ $(RESULTS)/5_4_eco.sdc $(REPORTS)/eco_timing.txt
	$(ORFS) NUM_CORES=$(ECO_CORES) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TYPICAL_MACRO_VIEWS)' \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(ORFS) NUM_CORES=$(ECO_ROUTE_CORES) RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route run
	$(ORFS) NUM_CORES=$(ECO_CORES) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TYPICAL_MACRO_VIEWS)' \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_report.tcl RUN_LOG_NAME_STEM=5_4_eco_report run
	test -s $@ && test -s $(RESULTS)/5_4_eco.sdc && test -s $(REPORTS)/eco_timing.txt
	cp $< $(RESULTS)/5_4_eco.inputs
	cat $(REPORTS)/eco_before_timing.txt $(REPORTS)/eco_timing.txt
