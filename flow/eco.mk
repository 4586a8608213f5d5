# timing ECO on the routed database
# Threshold voltage swaps only, which change no wire. A repair with buffers needed a detailed route that, on
# this database, reopened the whole design (runs/first-closure.rst).

export ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_MARGIN ?= 5
ECO_CORES ?= 6

# leakage recovery after the timing fix, in the same session (flow/scripts/leakage_recovery.tcl)
# A cell moves to a higher threshold voltage only if every path through it keeps this setup slack in every
# scene, a guard over the ECO's margin for sign-off's own extraction at SS, and this hold slack or what it had.
# Candidates are timed in batches of this many cells.
export LEAKAGE_SETUP_MARGIN ?= 25
export LEAKAGE_HOLD_MARGIN ?= 10
export LEAKAGE_BATCH ?= 13000

ECO_SETTINGS = ECO_CORES ECO_SETUP_MARGIN ECO_HOLD_MARGIN PORT_HOLD_MARGIN MACRO_MASTERS FLOW_DONT_USE \
  LEAKAGE_SETUP_MARGIN LEAKAGE_HOLD_MARGIN LEAKAGE_BATCH
ECO_INPUTS = $(STAMPS)/route.key \
  $(addprefix $(FLOW_SCRIPTS)/,eco_extract.tcl eco_scenes.tcl eco_swap.tcl leakage_recovery.tcl set_rc.tcl) \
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
	rm -f $@ $(RESULTS)/5_4_eco.sdc $(REPORTS)/eco_timing.txt $(REPORTS)/leakage_recovery.txt
	rm -f $(RESULTS)/5_4_eco.spef
	$(ORFS) NUM_CORES=$(ECO_CORES) RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	test -s $(RESULTS)/5_4_eco.spef
	$(ORFS) NUM_CORES=$(ECO_CORES) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TYPICAL_MACRO_VIEWS)' \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -s $@ && test -s $(RESULTS)/5_4_eco.sdc && test -s $(REPORTS)/leakage_recovery.txt && test -s $(REPORTS)/eco_timing.txt
	cp $< $(RESULTS)/5_4_eco.inputs
	cat $(REPORTS)/eco_before_timing.txt $(REPORTS)/eco_timing.txt
	tail -n 1 $(REPORTS)/leakage_recovery.txt
