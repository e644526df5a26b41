# Tianguan-IWC build
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all bench model synth place route signoff clean ci

all: handoff

# SIGN-OFF
# Every level of both revisions, from RTL to GDS, then the sign-off command on each and the
# project's own checks: the base first, then the 1.20 GHz revision on its rounds. Each run
# empties its own folder. Every step runs after a failure, and the last line lists those that
# failed. The sign-off runs stand on lines without the sub-make, which make -n would run.
SIGNOFF_FAILED = $(BUILD)/signoff/failed
signoff: iwc_slice-gds iwc-gds rev120
	@mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_FAILED)
	@signoff run signoff/iwc_slice.toml --out $(BUILD)/signoff/iwc_slice || echo iwc_slice >> $(SIGNOFF_FAILED); \
	signoff run signoff/iwc.toml --out $(BUILD)/signoff/iwc || echo iwc >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -k flat-timing scan-flush-iwc_slice scan-flush-iwc xcheck-netlist equiv \
	    DFT_STAGE=eco SCAN_TOP_NETLIST=$(BUILD)/iwc/eco.v || echo "base checks" >> $(SIGNOFF_FAILED)
	@signoff run signoff/iwc_slice_eco.toml -D build=$(BUILD) --out $(BUILD)/signoff/iwc_slice_eco \
	    || echo iwc_slice_eco >> $(SIGNOFF_FAILED); \
	signoff run signoff/iwc_eco.toml -D build=$(BUILD) --out $(BUILD)/signoff/iwc_eco || echo iwc_eco >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -k flat-timing-rev120 equiv-rev120 rev120-checks rev120-cases \
	    scan-flush-iwc_slice scan-flush-iwc xcheck-netlist DFT_STAGE=rev120 DFT_DIR=$(BUILD)/dft/rev120 \
	    || echo "rev120 checks" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed: $$(paste -sd, $(SIGNOFF_FAILED))"; exit 1; fi

include tools/tools.mk
include tools/equiv.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/dft.mk
-include scripts/flat.mk
-include eco/rev120.mk

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
# Each step is run and counted; the last line gives the totals. Both levels run through
# detailed routing, the slice through its closing round.
CI_DIR := $(BUILD)/ci
CI_STEPS := lock function bench flow early_slice early_top floorplan slvt cases flow_gate scan xcheck xcheck_reset dft_cases equiv equiv_cases

ci_lock        = signoff lock
ci_function    = signoff run signoff/iwc.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function
ci_bench       = $(MAKE) --no-print-directory bench
ci_flow        = $(MAKE) --no-print-directory iwc_slice-eco iwc-route THREADS=8
ci_early_slice = signoff run signoff/iwc_slice.toml --early $(BUILD)/iwc_slice/place.def --out $(CI_DIR)/early_slice
ci_early_top   = signoff run signoff/iwc.toml --early $(BUILD)/iwc/place.def --out $(CI_DIR)/early_top
ci_floorplan   = $(MAKE) --no-print-directory check-floorplan
ci_slvt        = $(MAKE) --no-print-directory check-slvt
ci_cases       = $(MAKE) --no-print-directory check-cases
ci_flow_gate   = python3 scripts/flow_gate.py iwc_slice:place iwc:place iwc_slice:eco iwc:route
ci_scan        = $(MAKE) --no-print-directory scan-flush-iwc_slice scan-flush-iwc DFT_STAGE=eco SCAN_TOP_NETLIST=$(BUILD)/iwc/route.v
ci_xcheck      = $(MAKE) --no-print-directory xcheck-rtl xcheck-netlist DFT_STAGE=eco
ci_xcheck_reset = $(MAKE) --no-print-directory xcheck-reset xcheck-reset-case
ci_dft_cases   = $(MAKE) --no-print-directory dft-cases
ci_equiv       = $(MAKE) --no-print-directory equiv
ci_equiv_cases = $(MAKE) --no-print-directory equiv-cases

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    case $$step in \
	        lock) command='$(ci_lock)' ;; function) command='$(ci_function)' ;; bench) command='$(ci_bench)' ;; flow) command='$(ci_flow)' ;; \
	        early_slice) command='$(ci_early_slice)' ;; early_top) command='$(ci_early_top)' ;; \
	        floorplan) command='$(ci_floorplan)' ;; slvt) command='$(ci_slvt)' ;; cases) command='$(ci_cases)' ;; \
	        flow_gate) command='$(ci_flow_gate)' ;; scan) command='$(ci_scan)' ;; \
	        xcheck) command='$(ci_xcheck)' ;; xcheck_reset) command='$(ci_xcheck_reset)' ;; dft_cases) command='$(ci_dft_cases)' ;; \
	        equiv) command='$(ci_equiv)' ;; equiv_cases) command='$(ci_equiv_cases)' ;; \
	    esac; \
	    echo "=== $$step: $$command"; \
	    if $$command > $(CI_DIR)/$$step.log 2>&1; then passed=$$((passed + 1)); echo "PASS $$step"; \
	    else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	    tail -15 $(CI_DIR)/$$step.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
.PHONY: ci
