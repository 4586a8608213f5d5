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

build/formal/%.status: formal/%.sby $(wildcard formal/*.sv) $(wildcard rtl/*.sv)
	@mkdir -p build/formal
	sby -f -d build/formal/$* $< > build/formal/$*.log 2>&1; status=$$?; \
	  tail -1 build/formal/$*.log; test $$status -eq 0 && grep -q "DONE (PASS" build/formal/$*.log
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
