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

# SUPPLY FEED POINTS
# Writes the [power] sources of signoff/iwc.toml from the top's power grid.
bumps: $(BUILD)/iwc/pdn.odb
	@python3 scripts/bumps.py $(BUILD)/iwc/pdn.def --update signoff/iwc.toml
.PHONY: bumps
