# FLAT TIMING
# The top is timed with every slice netlist in place, each slice by its own SPEF under its
# instance path, in one session a mode and corner.
PYTHON ?= python3
FLAT_DIR ?= $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_STAGE ?= eco
FLAT_TOP_STAGE ?= eco
FLAT_TOP_NETLIST ?= $(BUILD)/iwc/$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF ?= $(BUILD)/iwc/$(FLAT_TOP_STAGE).spef
FLAT_SLICE_NETLIST ?= $(BUILD)/iwc_slice/$(FLAT_STAGE).v
FLAT_SLICE_SPEF ?= $(BUILD)/iwc_slice/$(FLAT_STAGE).spef
FLAT_CASES := tests/cases

# FLAT_TRIAL=1 lets a top without parasitics through (place.v, say) and then checks the
# annotation inside the slices only. It is meant for trying the script, never for a verdict.
FLAT_TRIAL ?= 0

flat_env = FLAT_DIR=$(FLAT_DIR) FLAT_CORNER=$(2) SIGNOFF_MODE=$(1) $(if $(MESH_PERIOD_PS),MESH_PERIOD_PS=$(MESH_PERIOD_PS)) \
    SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" SRAM_LIBS="$(SRAM_LIBS)" SDC_FILE=$(iwc_SDC) \
    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
    SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_TRIAL=$(FLAT_TRIAL)

define flat_rules
flat-timing-$(1)-$(2):
	@mkdir -p $(FLAT_DIR)
	@$(call flat_env,$(1),$(2)) /usr/bin/time -f '%e s %M kB' -o $(FLAT_DIR)/flat_$(1)_$(2).time \
	    $(STA_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/flat_$(1)_$(2).log 2>&1; \
	status=$$$$?; \
	if grep -q "^flat timing" $(FLAT_DIR)/flat_$(1)_$(2).log; then \
	    grep -h "^PASS  \|^FAIL  \|^      \|^flat timing" $(FLAT_DIR)/flat_$(1)_$(2).log; \
	else \
	    echo "flat timing $(1) $(2): did not finish"; tail -3 $(FLAT_DIR)/flat_$(1)_$(2).log; \
	fi; \
	echo "      run: $$$$(cat $(FLAT_DIR)/flat_$(1)_$(2).time | tail -1)"; \
	exit $$$$status

.PHONY: flat-timing-$(1)-$(2)
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))

# Every mode and corner runs, even after a failure, and the summaries are then joined.
flat-timing:
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    $(MAKE) --no-print-directory flat-timing-$$mode-$$corner || failed=$$((failed + 1)); \
	done; done; \
	cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/flat_$(mode)_$(corner).summary)) \
	    > $(FLAT_DIR)/flat.summary 2>/dev/null; \
	echo "flat timing: $$failed of $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS))) runs failed"; \
	[ $$failed -eq 0 ]

# BAD INPUTS
# Each case must fail on the items planted in it and pass the items listed after.
define flat_expect
	@if $(2) > $(FLAT_DIR)/cases/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@for item in $(3); do grep -q "^FAIL  $$item:" $(FLAT_DIR)/cases/$(1).log \
	    || { echo "$(1): $$item did not fail"; cat $(FLAT_DIR)/cases/$(1).log; exit 1; }; done
	@for item in $(4); do grep -q "^PASS  $$item:" $(FLAT_DIR)/cases/$(1).log \
	    || { echo "$(1): $$item did not pass"; cat $(FLAT_DIR)/cases/$(1).log; exit 1; }; done
endef

# The slice SPEF loses one net, so every slice instance lacks it, and the check must name its driver.
flat-cases:
	@mkdir -p $(FLAT_DIR)/cases
	@$(PYTHON) $(FLAT_CASES)/flat_spef_net/drop_net.py $(FLAT_SLICE_SPEF) $(FLAT_DIR)/cases/flat_spef_net.spef \
	    > $(FLAT_DIR)/cases/flat_spef_net.driver
	$(call flat_expect,flat_spef_net,\
	    $(MAKE) --no-print-directory flat-timing-func-slow FLAT_DIR=$(FLAT_DIR)/cases/flat_spef_net \
	        FLAT_SLICE_SPEF=$(FLAT_DIR)/cases/flat_spef_net.spef,\
	    annotation,\
	    cells spef)
	@tr -d '\\' < $(FLAT_DIR)/cases/flat_spef_net.log \
	    | grep -qF "no parasitics at u_slice0/$$(cat $(FLAT_DIR)/cases/flat_spef_net.driver)" \
	    || { echo "flat_spef_net: the dropped net's driver is not named"; exit 1; }
	@echo "flat_spef_net: failed as planted (annotation)"

# REVISIONS
# A revision is timed from its own netlists and parasitics at its own period, into a folder of
# its own.
FLAT_REVISIONS := rev120
rev120_FLAT_PERIOD_PS = $(REV120_PERIOD_PS)

$(FLAT_REVISIONS:%=flat-timing-%): flat-timing-%:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(BUILD)/flat/$* FLAT_STAGE=$* FLAT_TOP_STAGE=$* \
	    MESH_PERIOD_PS=$($*_FLAT_PERIOD_PS)

.PHONY: flat-timing flat-cases $(FLAT_REVISIONS:%=flat-timing-%)
