# timing ECO on the routed database
# Threshold voltage swaps only, which change no wire. A repair with buffers needed a detailed route that, on
# this database, reopened the whole design (runs/first-closure.rst).

export ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_MARGIN ?= 5
ECO_CORES ?= 6

ECO_SETTINGS = ECO_CORES ECO_SETUP_MARGIN ECO_HOLD_MARGIN PORT_HOLD_MARGIN MACRO_MASTERS FLOW_DONT_USE
ECO_INPUTS = $(STAMPS)/route.key $(addprefix $(FLOW_SCRIPTS)/,eco_extract.tcl eco_scenes.tcl eco_swap.tcl set_rc.tcl) \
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
	rm -f $(RESULTS)/5_4_eco.spef
	$(ORFS) NUM_CORES=$(ECO_CORES) RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	test -s $(RESULTS)/5_4_eco.spef
	$(ORFS) NUM_CORES=$(ECO_CORES) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TYPICAL_MACRO_VIEWS)' \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -s $@ && test -s $(RESULTS)/5_4_eco.sdc && test -s $(REPORTS)/eco_timing.txt
	cp $< $(RESULTS)/5_4_eco.inputs
	cat $(REPORTS)/eco_before_timing.txt $(REPORTS)/eco_timing.txt
