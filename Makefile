SHELL := /bin/bash
CONFIG := signoff/csi_capture.toml
SIGNOFF_JOBS ?= 8
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

include flow/flow.mk

.PHONY: all lint bench function clear-order formal early check-floorplan check-bad-utilization ci signoff views

all: lint bench formal place check-floorplan early

# rtl
# design.json leaves the kit's cells to signoff, which builds them from Liberty, so lint reads the project's
# models of the two SRAM macros and the proofs' model of the clock gate, which gives the cell's ports
LINT_CELLS = rtl/models/fakeram_256x128.sv rtl/models/fakeregfile_64x64.sv formal/ICGx1_ASAP7_75t_R.sv
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module csi_capture $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  $(LINT_CELLS)

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

# the ten runs with the clear order check bound into the buffers, which signoff's bench must not do
clear-order:
	python3 tb/clear_order_runs.py --jobs 3

# proofs
FORMAL := $(wildcard formal/*.sby)
formal: $(FORMAL:formal/%.sby=build/formal/%.status)

# SBY resolves [files] from its working folder, and a file with several tasks needs --prefix.
# Every task must end in PASS; an undecided or timed-out task fails.
build/formal/%.status: formal/%.sby $(wildcard formal/*.sv) $(wildcard rtl/*.sv)
	@mkdir -p build/formal
	cd formal && sby -f -j 8 --prefix ../build/formal/$* $*.sby > ../build/formal/$*.log 2>&1; status=$$?; \
	  grep "DONE (" ../build/formal/$*.log | tail -3; test $$status -eq 0 && \
	  grep -q "DONE (" ../build/formal/$*.log && ! grep "DONE (" ../build/formal/$*.log | grep -qv "DONE (PASS"
	@echo PASS > $@

# constraints and taps on the placed database
early: $(PLACED)
	signoff run $(CONFIG) --early $(PLACED) --out build/signoff/early -j $(SIGNOFF_JOBS)

check-floorplan: check check-bad check-bad-utilization

# The floorplan check's starting utilization on the two spoilt floorplan databases of the utilization own check,
# below and above the band, each with the placed database as it is.
FLOORPLAN_BAD = $(WORK_HOME)/bad
floorplan_spoil = GOOD_ODB=$(RESULTS)/2_floorplan.odb BAD_ODB=$(FLOORPLAN_BAD)/2_floorplan_$(1).odb \
  openroad -no_init -exit tests/cases/utilization/$(2) > $(FLOORPLAN_BAD)/spoil_$(1).log 2>&1
check-bad-utilization: $(PLACED)
	@mkdir -p $(FLOORPLAN_BAD)
	$(call floorplan_spoil,below,flops_before_scan_swap.tcl)
	$(call floorplan_spoil,above,largest_scan_flops.tcl)
	@for side in below above; do \
	  if $(CHECK) --floorplan $(FLOORPLAN_BAD)/2_floorplan_$$side.odb --placed $(PLACED) > $(FLOORPLAN_BAD)/check_$$side.txt 2>&1; then \
	    echo "check_floorplan.py passed the floorplan database $$side the band"; exit 1; fi; \
	  grep -F "FAIL starting utilization 53.5 to 54.5%" $(FLOORPLAN_BAD)/check_$$side.txt || \
	    { echo "check_floorplan.py missed the starting utilization $$side the band"; exit 1; }; \
	done
	@echo "check_floorplan.py failed the starting utilization below and above the band"

# what CI runs on every landing
ci: function place check-floorplan early

# the whole sign-off, outside CI
# The own checks run one after another, each to its log, and a failed one does not stop the rest. Their
# timing sessions read the parasitics that signoff extracted into its output folder.
SIGNOFF_OUT ?= build/signoff/csi_capture
OWN_OUT ?= build/own_checks
OWN_START ?= $(RESULTS)/2_floorplan.odb
OWN_FINAL ?= $(FINAL)
OWN_CHAINS ?= $(dir $(OWN_FINAL))scan_chains.txt
OWN_DESIGN ?= design.json
OWN_CHECKS = x_after_reset scan_shift clock_tree lane_skew lane_skew_report port_hold netlist_workload revision slvt_share \
  utilization

OWN_PARASITICS ?= extracted
OWN_TIMING = CHECK_ODB=$(OWN_FINAL) CHECK_SIGNOFF_OUT=$(SIGNOFF_OUT) CHECK_PARASITICS=$(OWN_PARASITICS)
own_x_after_reset = python3 scripts/check_x_after_reset.py --design $(OWN_DESIGN) --out $(OWN_OUT)/x_after_reset
own_scan_shift = python3 scripts/scan_shift_sim.py --odb $(OWN_FINAL) --chains $(OWN_CHAINS) --out $(OWN_OUT)/scan_shift
own_clock_tree = $(OWN_TIMING) CHECK_OUT=$(OWN_OUT)/clock_tree openroad -no_init -exit scripts/check_clocks.tcl
own_lane_skew = $(OWN_TIMING) CHECK_OUT=$(OWN_OUT)/lane_skew openroad -no_init -exit scripts/check_lane_skew.tcl
own_lane_skew_report = $(OWN_TIMING) CHECK_OUT=$(OWN_OUT)/lane_skew_report openroad -no_init -exit scripts/lane_skew_report.tcl
own_port_hold = $(OWN_TIMING) CHECK_OUT=$(OWN_OUT)/port_hold openroad -no_init -exit scripts/check_port_hold.tcl
own_netlist_workload = python3 scripts/netlist_workload.py $(OWN_FINAL:.odb=.v) --design $(OWN_DESIGN) --out $(OWN_OUT)/netlist_workload
own_revision = python3 scripts/check_revision.py $(OWN_FINAL:.odb=.v) --out $(OWN_OUT)/revision
own_slvt_share = openroad -python -exit scripts/check_slvt.py --odb $(OWN_FINAL)
own_utilization = openroad -python -exit scripts/check_utilization.py --odb $(OWN_START) --final $(OWN_FINAL)

# shell commands that add each failed check to the variable failed
run_own_checks = mkdir -p $(OWN_OUT); \
  $(foreach check,$(OWN_CHECKS),$(own_$(check)) > $(OWN_OUT)/$(check).log 2>&1 || failed="$$failed $(check)"; \
    grep -E '^(PASS|FAIL) ' $(OWN_OUT)/$(check).log || echo "FAIL $(check): no result, see $(OWN_OUT)/$(check).log";)

.PHONY: own-checks own-checks-bad

# signoff's rebuilt check, which runs first, compares the committed views with those built from this final
# database, and a clean build has none yet: a partial run extracts the final database and reads its GDS and
# constraints (which scripts/view_sources.py requires), make views builds the views from it, and the whole run,
# which empties its folder first, then judges everything.
signoff: $(FINAL) $(RESULTS)/2_floorplan.odb
	@signoff run $(CONFIG) --only lock,parasitics,lvs,sdc --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) || \
	  { echo "make signoff failed: extraction"; exit 1; }
	@$(MAKE) --no-print-directory views || { echo "make signoff failed: views"; exit 1; }
	@failed=""; signoff run $(CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=" signoff"; \
	$(run_own_checks) \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; echo "make signoff passed"

own-checks: $(OWN_FINAL) $(OWN_START)
	@failed=""; $(run_own_checks) \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# Each spoilt input must make its check fail with every line of its case's expected_failures.txt, a grep -E
# pattern each. The clock and lane cases are judged with the estimate, since signoff's extraction is of the
# unspoilt layout.
OWN_BAD = $(OWN_OUT)/bad
spoil = GOOD_ODB=$(2) GOOD_CHAINS=$(OWN_CHAINS) BAD_ODB=$(OWN_BAD)/$(1).odb \
  openroad -no_init -exit tests/cases/$(1)/$(3) > $(OWN_BAD)/$(1).spoil.log 2>&1
bad_x_after_reset = python3 scripts/check_x_after_reset.py --case tests/cases/x_after_reset/core_reset_missing.args \
  --out $(OWN_BAD)/x_after_reset
bad_scan_shift = $(call spoil,scan_shift,$(OWN_FINAL),se_tied_low.tcl) && python3 scripts/scan_shift_sim.py \
  --odb $(OWN_BAD)/scan_shift.odb --chains $(OWN_CHAINS) --out $(OWN_BAD)/scan_shift
bad_clock_tree = $(call spoil,clock_tree,$(OWN_FINAL),delayed_sinks.tcl) && CHECK_ODB=$(OWN_BAD)/clock_tree.odb \
  CHECK_PARASITICS=estimate CHECK_OUT=$(OWN_BAD)/clock_tree openroad -no_init -exit scripts/check_clocks.tcl
bad_lane_skew = $(call spoil,lane_skew,$(OWN_FINAL),delayed_flop.tcl) && CHECK_ODB=$(OWN_BAD)/lane_skew.odb \
  CHECK_PARASITICS=estimate CHECK_OUT=$(OWN_BAD)/lane_skew openroad -no_init -exit scripts/check_lane_skew.tcl
bad_port_hold = $(call spoil,port_hold,$(OWN_FINAL),buffers_bypassed.tcl) && CHECK_ODB=$(OWN_BAD)/port_hold.odb \
  CHECK_PARASITICS=estimate CHECK_OUT=$(OWN_BAD)/port_hold openroad -no_init -exit scripts/check_port_hold.tcl
# the report must refuse a database that signoff did not extract, and the workload a netlist with two lane bits swapped
bad_lane_skew_report = CHECK_ODB=$(OWN_START) CHECK_SIGNOFF_OUT=$(SIGNOFF_OUT) CHECK_OUT=$(OWN_BAD)/lane_skew_report \
  openroad -no_init -exit scripts/lane_skew_report.tcl
bad_netlist_workload = $(call spoil,netlist_workload,$(OWN_FINAL),lane_bits_swapped.tcl) && \
  python3 scripts/netlist_workload.py --odb $(OWN_BAD)/netlist_workload.odb --out $(OWN_BAD)/netlist_workload
bad_slvt_share = $(call spoil,slvt_share,$(OWN_FINAL),all_slvt.tcl) && \
  openroad -python -exit scripts/check_slvt.py --odb $(OWN_BAD)/slvt_share.odb
# The starting utilization is spoilt below the band, with the flops as before the scan swap, and above it, with
# every scan flop at drive 4. The final database is left missing, which the final measurement must fail.
spoil_utilization = GOOD_ODB=$(OWN_START) BAD_ODB=$(OWN_BAD)/utilization_$(1).odb \
  openroad -no_init -exit tests/cases/utilization/$(2) > $(OWN_BAD)/utilization_$(1).spoil.log 2>&1
bad_utilization = $(call spoil_utilization,below,flops_before_scan_swap.tcl) && \
  $(call spoil_utilization,above,largest_scan_flops.tcl) && \
  { openroad -python -exit scripts/check_utilization.py --odb $(OWN_BAD)/utilization_below.odb --final $(OWN_BAD)/missing.odb; \
  openroad -python -exit scripts/check_utilization.py --odb $(OWN_BAD)/utilization_above.odb --final $(OWN_BAD)/missing.odb; }
# release 1.3's RTL, which reads revision 1, under the same revised bench
bad_revision = bash tests/cases/revision/release_1_3_rtl.sh $(OWN_BAD)/release_1_3 && \
  python3 scripts/check_revision.py --rtl $(OWN_BAD)/release_1_3 --out $(OWN_BAD)/revision

own-checks-bad: $(OWN_FINAL) $(OWN_START)
	@mkdir -p $(OWN_BAD); missed=""; \
	$(foreach check,$(OWN_CHECKS),rm -f $(OWN_BAD)/$(check).log; \
	if { $(bad_$(check)); } > $(OWN_BAD)/$(check).log 2>&1; then \
	  echo "$(check) passed its spoilt input"; missed="$$missed $(check)"; \
	elif ! grep -q -E '^FAIL ' $(OWN_BAD)/$(check).log; then \
	  echo "$(check) stopped without a result on its spoilt input, see $(OWN_BAD)/$(check).log"; missed="$$missed $(check)"; \
	else \
	  grep -E '^FAIL ' $(OWN_BAD)/$(check).log; \
	  while IFS= read -r pattern; do grep -q -E -- "$$pattern" $(OWN_BAD)/$(check).log || \
	    { echo "$(check) missed: $$pattern"; missed="$$missed $(check)"; }; done < tests/cases/$(check)/expected_failures.txt; \
	fi;) \
	if [ -n "$$missed" ]; then echo "spoilt inputs not caught:$$missed"; exit 1; fi; \
	echo "every own check failed its spoilt input as expected"

include flow/views.mk
