# 1.20 GHZ REVISION
# The revision starts from each level's routed base (the eco stage) and runs up to three rounds
# of eco/LEVEL_roundN.tcl, the slice's first. Round N writes the stage rev120_roundN, and the
# last round of each level is copied to the stage rev120.
REV120_PERIOD_PS := 833.3
REV120_BUDGET_PCT := 4
REV120_SLICE_VIEWS := $(BUILD)/iwc_slice/views_rev120
REV120_TOP_VIEWS := $(BUILD)/iwc/views_rev120
rev120_env = $(call level_env,$(1)) PNR_HOOK=$(ECO_HOOK) MESH_PERIOD_PS=$(REV120_PERIOD_PS) ECO_LEVEL=$(1) ECO_BUDGET_PCT=$(REV120_BUDGET_PCT)

# The top's rounds and views time the slices by their 1.20 GHz views.
rev120_top_libs = MACRO_SLOW_LIBS=$(REV120_SLICE_VIEWS)/iwc_slice_slow.lib MACRO_FAST_LIBS=$(REV120_SLICE_VIEWS)/iwc_slice_fast.lib \
    MACRO_TYPICAL_LIBS=$(REV120_SLICE_VIEWS)/iwc_slice_typical.lib
iwc_REV120_BLOCKS := $(REV120_SLICE_VIEWS)/iwc_slice_slow.lib
iwc_REV120_LIBS := $(rev120_top_libs)
iwc_slice_REV120_LAYERS := M2-M6
iwc_REV120_LAYERS := M2-M7

# MARGIN OF THE BASE
# Each base database timed at the revision's period, with the slice by its base views, and
# the level's first round run dry on it. Scratch figures, not a limit.
$(LEVELS:%=rev120-margin-%): rev120-margin-%: $(BUILD)/%/eco.odb
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/rev120
	@$(call rev120_env,$*) MARGIN_REPORT=$(BUILD)/rev120/margin_$*.txt \
	    /usr/bin/time -f '%e s %M kB' -o $(BUILD)/$*/logs/rev120_margin.time \
	    $(PNR) eco/margin.tcl > $(BUILD)/$*/logs/rev120_margin.log 2>&1 \
	    || { tail -30 $(BUILD)/$*/logs/rev120_margin.log; exit 1; }
	@cat $(BUILD)/rev120/margin_$*.txt

rev120-margin: rev120-margin-iwc_slice rev120-margin-iwc
.PHONY: rev120-margin rev120-margin-iwc_slice rev120-margin-iwc

# ROUNDS
rev120_rounds = $(sort $(patsubst eco/$(1)_round%.tcl,%,$(wildcard eco/$(1)_round[1-3].tcl)))
rev120_start = $(if $(filter 1,$(2)),eco,rev120_round$(word $(2),0 1 2))
rev120_last = rev120_round$(lastword $(call rev120_rounds,$(1)))

# A round runs again when the content of its inputs changes, not their dates.
define rev120_round_rules
$(BUILD)/$(1)/rev120_round$(2).sig: $(BUILD)/$(1)/$(call rev120_start,$(1),$(2)).odb eco/$(1)_round$(2).tcl \
    eco/session.tcl eco/common.tcl flow/closing/hold.tcl $(FLOW_LIBRARY) $(ECO_HOOK) $($(1)_SDC) $($(1)_REV120_BLOCKS) FORCE
	$$(call signature,$$(filter-out FORCE,$$^),$(THREADS) $(REV120_PERIOD_PS) $(REV120_BUDGET_PCT) $($(1)_REV120_LAYERS))

$(BUILD)/$(1)/rev120_round$(2).odb: $(BUILD)/$(1)/rev120_round$(2).sig
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "layout $(1) rev120 round $(2)"
	@$(call rev120_env,$(1)) $($(1)_REV120_LIBS) ECO_ROUND=$(2) ECO_START=$(call rev120_start,$(1),$(2)) \
	    ECO_SCRIPT=eco/$(1)_round$(2).tcl ECO_LAYERS=$($(1)_REV120_LAYERS) \
	    /usr/bin/time -f '%e s %M kB' -o $(BUILD)/$(1)/logs/rev120_round$(2).time \
	    $(PNR) eco/session.tcl > $(BUILD)/$(1)/logs/rev120_round$(2).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/rev120_round$(2).log; exit 1; }
	@grep -h "^ROUND\|^FLOW" $(BUILD)/$(1)/logs/rev120_round$(2).log || true
endef
$(foreach level,$(LEVELS),$(foreach round,$(call rev120_rounds,$(level)),$(eval $(call rev120_round_rules,$(level),$(round)))))

# REVISION DATABASE
define rev120_stage_rules
$(BUILD)/$(1)/rev120.odb: $(BUILD)/$(1)/$(call rev120_last,$(1)).odb
	@for kind in def v spef odb; do cp $(BUILD)/$(1)/$(call rev120_last,$(1)).$$$$kind $(BUILD)/$(1)/rev120.$$$$kind; done
	@echo "rev120 $(1): $(call rev120_last,$(1))"

$(BUILD)/$(1)/rev120.def $(BUILD)/$(1)/rev120.v $(BUILD)/$(1)/rev120.spef: $(BUILD)/$(1)/rev120.odb

$(BUILD)/$(1)/rev120.gds: $(BUILD)/$(1)/rev120.odb flow/gds.py $(2) $(filter $(BUILD)/%,$(3))
	@echo "gds $(1) rev120"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def=$(BUILD)/$(1)/rev120.def -rd out=$$@ -rd tech=$(KLAYOUT_TECH) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(2)" -rd gds="$(3)" \
	    > $(BUILD)/$(1)/logs/gds_rev120.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds_rev120.log; exit 1; }
	@grep -h "^GDS" $(BUILD)/$(1)/logs/gds_rev120.log
endef
$(eval $(call rev120_stage_rules,iwc_slice,$(iwc_slice_MACRO_LEFS),$(CELL_GDS)))
$(eval $(call rev120_stage_rules,iwc,$(iwc_MACRO_LEFS),$(CELL_GDS) $(BUILD)/iwc_slice/rev120.gds))

# VIEWS
# Abstract and one timing view a corner, each corner in a session of its own, at the revision's
# period and from the constraints without driving cells.
rev120_views = $(2)/$(1).lef $(foreach corner,slow fast typical,$(2)/$(1)_$(corner).lib)

define rev120_view_rules
$(2)/$(1).lef: $(BUILD)/$(1)/rev120.odb eco/views.tcl $(VIEW_HOOK) $($(1)_SDC) $($(1)_REV120_BLOCKS)
	@mkdir -p $(2) $(BUILD)/$(1)/logs
	@echo "views $(1) rev120"
	@for corner in slow fast typical; do \
	    $(call rev120_env,$(1)) $($(1)_REV120_LIBS) VIEW_HOOK=$(VIEW_HOOK) VIEW_STAGE=rev120 VIEW_CORNER=$$$$corner VIEW_DIR=$(2) \
	        $(PNR) eco/views.tcl > $(BUILD)/$(1)/logs/views_rev120_$$$$corner.log 2>&1 \
	        || { tail -30 $(BUILD)/$(1)/logs/views_rev120_$$$$corner.log; exit 1; }; \
	done

$(filter %.lib,$(call rev120_views,$(1),$(2))): $(2)/$(1).lef
endef
$(eval $(call rev120_view_rules,iwc_slice,$(REV120_SLICE_VIEWS)))
$(eval $(call rev120_view_rules,iwc,$(REV120_TOP_VIEWS)))

rev120-iwc_slice: $(call rev120_views,iwc_slice,$(REV120_SLICE_VIEWS)) $(BUILD)/iwc_slice/rev120.gds
rev120-iwc: $(call rev120_views,iwc,$(REV120_TOP_VIEWS)) $(BUILD)/iwc/rev120.gds
rev120: rev120-iwc_slice rev120-iwc
.PHONY: rev120 rev120-iwc_slice rev120-iwc

# CHECKS
# Cell budget over all rounds, macros and power grid against the base, the revision's limits
# and feed points against the base's, the SLVT share, and the slice's abstract.
rev120_lists = $(foreach round,$(call rev120_rounds,$(1)),$(BUILD)/$(1)/rev120_round$(round).touched)

rev120-checks: $(BUILD)/iwc_slice/rev120.odb $(BUILD)/iwc/rev120.odb $(REV120_SLICE_VIEWS)/iwc_slice.lef
	@failed=0; \
	for level in $(LEVELS); do \
	    case $$level in iwc_slice) lists="$(call rev120_lists,iwc_slice)";; iwc) lists="$(call rev120_lists,iwc)";; esac; \
	    $(PYTHON) eco/budget.py --share $(REV120_BUDGET_PCT) $$lists || failed=1; \
	    $(PYTHON) eco/frozen.py --level $$level $(BUILD)/$$level/eco.def $(BUILD)/$$level/rev120.def || failed=1; \
	    sed -e 's/^period_ns = 0.8695$$/period_ns = 0.8333/' -e 's/^uncertainty_ns = \[0.008, 0.0261\]$$/uncertainty_ns = [0.008, 0.0250]/' \
	        signoff/$$level.limits.toml | cmp -s - signoff/$${level}_eco.limits.toml \
	        && echo "PASS  limits/$$level: signoff/$${level}_eco.limits.toml is the locked file at 0.8333 ns" \
	        || { echo "FAIL  limits/$$level: signoff/$${level}_eco.limits.toml differs from the locked file beyond the period"; failed=1; }; \
	done; \
	cmp -s <(grep '^sources\.' signoff/iwc.toml) <(grep '^sources\.' signoff/iwc_eco.toml) \
	    && echo "PASS  feed_points/iwc: the revision's supply feed points are the base's" \
	    || { echo "FAIL  feed_points/iwc: signoff/iwc_eco.toml and signoff/iwc.toml differ in their feed points"; failed=1; }; \
	$(PYTHON) scripts/slvt_share.py $(BUILD)/iwc_slice/rev120.def $(BUILD)/iwc/rev120.def || failed=1; \
	cmp -s $(SLICE_VIEWS)/iwc_slice.lef $(REV120_SLICE_VIEWS)/iwc_slice.lef \
	    && echo "PASS  abstract/iwc_slice: the revision's abstract equals the base's" \
	    || { echo "FAIL  abstract/iwc_slice: the revision's abstract differs from the base's"; failed=1; }; \
	exit $$failed

# BAD INPUTS
# A list padded past the budget and one with a line that is not understood must fail the
# budget, and a slice layout with one SRAM moved and one grid strap gone the frozen check.
rev120-cases: $(BUILD)/iwc_slice/rev120.odb
	@mkdir -p $(BUILD)/rev120/cases
	@list=$(BUILD)/iwc_slice/rev120_round1.touched; cells=$$(sed -n 's/.*, \([0-9]*\) standard cells before$$/\1/p' $$list); \
	{ cat $$list; seq 1 $$((cells / 20)) | sed 's/^/planted_/; s/$$/  added  BUFx2_ASAP7_75t_R/'; } > $(BUILD)/rev120/cases/over_budget.touched; \
	{ cat $$list; echo "planted_cell resized"; } > $(BUILD)/rev120/cases/unreadable.touched
	@sed -e '0,/fakeram_[^ ]* + FIXED ( /s/\(fakeram_[^ ]* + FIXED ( \)\([0-9]*\)/\1\21/' -e '0,/^      NEW M5 /{/^      NEW M5 /d}' \
	    $(BUILD)/iwc_slice/rev120.def > $(BUILD)/rev120/cases/moved.def
	@for case in over_budget unreadable moved; do \
	    case $$case in \
	        moved) command="$(PYTHON) eco/frozen.py --level iwc_slice $(BUILD)/iwc_slice/eco.def $(BUILD)/rev120/cases/moved.def"; \
	            items="frozen/iwc_slice/macros frozen/iwc_slice/grid";; \
	        *) command="$(PYTHON) eco/budget.py $(BUILD)/rev120/cases/$$case.touched"; items="eco_budget/";; \
	    esac; \
	    if $$command > $(BUILD)/rev120/cases/$$case.log 2>&1; then \
	        echo "$$case: the check passed a bad input"; cat $(BUILD)/rev120/cases/$$case.log; exit 1; fi; \
	    for item in $$items; do grep -q "^FAIL  $$item" $(BUILD)/rev120/cases/$$case.log \
	        || { echo "$$case: $$item did not fail"; cat $(BUILD)/rev120/cases/$$case.log; exit 1; }; done; \
	    echo "$$case: failed as planted"; grep -h "^FAIL" $(BUILD)/rev120/cases/$$case.log; \
	done

# TOUCHED LISTS
# Copies of the build's lists under eco/touched, for the record of a final revision.
rev120-lists: $(BUILD)/iwc_slice/rev120.odb $(BUILD)/iwc/rev120.odb
	@mkdir -p eco/touched
	@for list in $(call rev120_lists,iwc_slice) $(call rev120_lists,iwc); do \
	    level=$$(basename $$(dirname $$list)); cp $$list eco/touched/$${level}_$$(basename $$list); done
	@wc -l eco/touched/*.touched

.PHONY: rev120-checks rev120-cases rev120-lists

# HAND-OFF
HANDOFF_REVISIONS += rev120
rev120_STAGE := rev120
rev120_iwc_slice_HANDOFF = $(call handoff_inputs,iwc_slice,rev120,$(REV120_SLICE_VIEWS))
rev120_iwc_HANDOFF = $(call handoff_inputs,iwc,rev120,$(REV120_TOP_VIEWS))
$(eval $(call handoff_sdc_rules,iwc_slice,rev120,MESH_PERIOD_PS=$(REV120_PERIOD_PS)))
$(eval $(call handoff_sdc_rules,iwc,rev120,MESH_PERIOD_PS=$(REV120_PERIOD_PS) $(rev120_top_libs)))
handoff: $(rev120_iwc_slice_HANDOFF) $(rev120_iwc_HANDOFF)
