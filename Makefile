SHELL := /bin/bash
CONFIG := signoff/csi_capture.toml
SIGNOFF_JOBS ?= 8

include flow/flow.mk

.PHONY: all lint bench function formal early check-floorplan ci signoff

all: lint bench formal place check-floorplan early

# rtl
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module csi_capture $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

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

check-floorplan: check check-bad

# what CI runs on every landing
ci: function place check-floorplan early

# the whole sign-off, outside CI
signoff:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS)
