# FLOORPLAN AND SCAN
PYTHON ?= python3
CHECK_STAGE ?= place
CASES := tests/cases

floorplan_settings = $(wildcard flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/place.tcl) \
    $(if $(filter iwc,$(1)),flow/outline.tcl)

check-floorplan-iwc_slice: $(BUILD)/iwc_slice/$(CHECK_STAGE).odb
	$(PYTHON) scripts/check_floorplan.py --level iwc_slice --def $(BUILD)/iwc_slice/$(CHECK_STAGE).def \
	    --settings $(call floorplan_settings,iwc_slice)

check-floorplan-iwc: $(BUILD)/iwc/$(CHECK_STAGE).odb
	$(PYTHON) scripts/check_floorplan.py --level iwc --def $(BUILD)/iwc/$(CHECK_STAGE).def \
	    --settings $(call floorplan_settings,iwc) --lef $(firstword $(iwc_MACRO_LEFS))

check-floorplan: check-floorplan-iwc_slice check-floorplan-iwc

# SLVT SHARE
check-slvt: $(BUILD)/iwc_slice/$(CHECK_STAGE).odb $(BUILD)/iwc/$(CHECK_STAGE).odb
	$(PYTHON) scripts/slvt_share.py $(BUILD)/iwc_slice/$(CHECK_STAGE).def $(BUILD)/iwc/$(CHECK_STAGE).def

# BAD INPUTS
# Each check must fail on its bad input, and on the items planted there rather than on
# the input as a whole.
define expect_failure
	@mkdir -p $(BUILD)/checks/cases
	@if $(2) > $(BUILD)/checks/cases/$(1).log 2>&1; then \
	    echo "$(1): the check passed a bad input"; exit 1; fi
	@for item in $(3); do \
	    grep -q "^FAIL  $$item:" $(BUILD)/checks/cases/$(1).log \
	        || { echo "$(1): $$item did not fail"; cat $(BUILD)/checks/cases/$(1).log; exit 1; }; \
	done
	@echo "$(1): failed as planted ($(strip $(3)))"
endef

check-cases:
	$(call expect_failure,floorplan_slice,\
	    $(PYTHON) scripts/check_floorplan.py --level iwc_slice --def $(CASES)/floorplan_slice/placed.def \
	        --settings $(CASES)/floorplan_slice/settings.tcl,\
	    utilization/setting utilization keepout pins/sides macros/pin_edges macros/pairs/fakeram_256x128 \
	    layers/setting layers/pins scan/chains)
	$(call expect_failure,floorplan_top,\
	    $(PYTHON) scripts/check_floorplan.py --level iwc --def $(CASES)/floorplan_top/placed.def \
	        --settings $(CASES)/floorplan_top/settings.tcl --lef $(CASES)/floorplan_top/iwc_slice.lef,\
	    outline pins/sides slices/pin_edges slices/channels scan/chains)
	$(call expect_failure,scan_ends,\
	    $(PYTHON) scripts/check_floorplan.py --level iwc --def $(CASES)/scan_ends/placed.def \
	        --settings $(CASES)/scan_ends/settings.tcl,\
	    scan/ends)
	$(call expect_failure,flow_gate,\
	    $(PYTHON) scripts/flow_gate.py --build $(CASES)/flow_gate --pending $(CASES)/flow_gate/pending bad,\
	    flow/bad)
	$(call expect_failure,slvt,\
	    $(PYTHON) scripts/slvt_share.py $(CASES)/slvt/heavy.v,\
	    slvt_share/heavy)

.PHONY: check-floorplan check-floorplan-iwc_slice check-floorplan-iwc check-slvt check-cases

# CLOCK REPORT
# Clock arrivals by register group, the skew between groups that exchange data, the slices'
# clock pins, slack and hold buffers by capture group and the cells by kind, of one top
# database, in one session a corner. A database beside its SPEF is timed on it.
CLOCK_STAGE ?= eco
CLOCK_DB ?= $(BUILD)/iwc/$(CLOCK_STAGE).odb
CLOCK_DIR ?= $(BUILD)/checks/clock

clock-report:
	@test -f $(CLOCK_DB) || { echo "clock report: no database $(CLOCK_DB)"; exit 1; }
	@mkdir -p $(CLOCK_DIR)
	@for corner in slow fast; do \
	    report=$(CLOCK_DIR)/$(basename $(notdir $(CLOCK_DB)))_$$corner; \
	    $(call level_env,iwc) CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_DB) CLOCK_REPORT=$$report.txt \
	        $(STA_RUN) scripts/clock_report.tcl > $$report.log 2>&1 || { tail -20 $$report.log; exit 1; }; \
	    cat $$report.txt; echo; \
	done

.PHONY: clock-report

# SUPPLY FEED POINTS
# Writes the [power] sources of signoff/iwc.toml from the top's power grid.
bumps: $(BUILD)/iwc/pdn.odb
	@python3 scripts/bumps.py $(BUILD)/iwc/pdn.def --update signoff/iwc.toml
.PHONY: bumps

# UNKNOWN STATUS AFTER A MESH RESET
# The hub runs as a netlist here, because the register crossings settle their unknowns
# differently in cells than in RTL. It is synthesized in its own folder with the slices as
# boxes, and the slices run as RTL. Both resets last their minimum length, a mesh reset alone
# follows in traffic, and the ring reads the status on every free ring cycle.
XCHECK_RESET_BUILD = $(DFT_DIR)/xcheck_reset
XCHECK_RESET_NETLIST ?= $(XCHECK_RESET_BUILD)/iwc/synth.v
XCHECK_RESET_SLICE = $(filter rtl/iwc_slice% rtl/iwc_sram% rtl/iwc_clock_gate.v,$(XCHECK_RTL))
XCHECK_RESET_SIM = --simulator "$(SIM) $(SIM_CELL_OPTIONS) $(SIM_TOP) iwc_xcheck_tb"
XCHECK_RESET_SOURCES = $(XCHECK_BENCH) $(DFT_MODELS) $(XCHECK_RESET_SLICE)

$(XCHECK_RESET_BUILD)/iwc/synth.v: FORCE
	@$(MAKE) --no-print-directory iwc-synth BUILD=$(XCHECK_RESET_BUILD) iwc_MACRO_SLOW_LIBS= iwc_MACRO_LEFS=

xcheck-reset: dft-cells $(XCHECK_RESET_NETLIST)
	@mkdir -p $(DFT_DIR)/xcheck
	@set -o pipefail; $(XCHECK) --name reset $(XCHECK_RESET_SIM) --out $(DFT_DIR)/xcheck/reset \
	    $(XCHECK_RESET_SOURCES) $(XCHECK_RESET_NETLIST) +status_reads | tee $(DFT_DIR)/xcheck/reset.log

# The bad input takes the sender's reset off the crossings' toggle, and both the status and the
# run must fail. In this bench's clock phases a missing reset of the status echo is no longer
# such an input, since the echo settles through its synchronizer before a minimum mesh reset ends.
XCHECK_TOGGLE_CASE = $(DFT_DIR)/cases/xcheck_status_toggle

xcheck-reset-case: dft-cells
	@bash $(CASES)/xcheck_status_toggle/make_case.sh rtl/iwc_crossing.v $(XCHECK_TOGGLE_CASE)/rtl/iwc_crossing.v
	@$(MAKE) --no-print-directory iwc-synth BUILD=$(XCHECK_TOGGLE_CASE) iwc_MACRO_SLOW_LIBS= iwc_MACRO_LEFS= \
	    RTL_FILES="$(filter-out rtl/iwc_crossing.v,$(XCHECK_RTL)) $(XCHECK_TOGGLE_CASE)/rtl/iwc_crossing.v"
	$(call expect_failure,xcheck_status_toggle,\
	    $(XCHECK) --name reset $(XCHECK_RESET_SIM) --out $(XCHECK_TOGGLE_CASE)/run \
	        $(XCHECK_RESET_SOURCES) $(XCHECK_TOGGLE_CASE)/iwc/synth.v +status_reads,\
	    unknown/ring_out_data xcheck/reset)

.PHONY: xcheck-reset xcheck-reset-case
