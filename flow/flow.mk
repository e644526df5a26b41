# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THRESHOLDS := LVT RVT SLVT
cell_libs = $(foreach vt,$(THRESHOLDS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call cell_libs,SS)
FAST_LIBS := $(call cell_libs,FF)
TYPICAL_LIBS := $(call cell_libs,TT)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAMS := fakeram_256x128 fakeram_256x64 fakeram_32x46
SRAM_LEFS := $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef)
SRAM_LIBS := $(SRAMS:%=$(LIB_DIR)/%.lib)

# Flops without QN have no scan twin, and the xp sizes crowd the pins.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN*
SYNTH_DONT_USE := $(DONT_USE) SDF*

# DESIGN
RTL_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
# The slice is synthesized from its own files alone, so that a change in the hub leaves it be.
iwc_slice_RTL_FILES = $(filter rtl/iwc_slice% rtl/iwc_sram_% rtl/iwc_clock_gate%,$(RTL_FILES))
iwc_RTL_FILES = $(RTL_FILES)
SIGNOFF_MODE ?= func
PENDING_ENTRIES ?=
iwc_slice_SDC ?= constraints/iwc_slice.sdc
iwc_SDC ?= constraints/iwc.sdc
iwc_slice_PARAMETERS := $(if $(PENDING_ENTRIES),PENDING_ENTRIES=$(PENDING_ENTRIES))
iwc_PARAMETERS :=
iwc_slice_BLACKBOXES :=
iwc_BLACKBOXES := iwc_slice

# The top reads the slice as a block, by the abstract and timing views of its last stage.
SLICE_VIEW_STAGE ?= eco
SLICE_VIEWS := $(BUILD)/iwc_slice/views
iwc_slice_MACRO_LEFS := $(SRAM_LEFS)
iwc_slice_MACRO_SLOW_LIBS := $(SRAM_LIBS)
iwc_slice_MACRO_FAST_LIBS := $(SRAM_LIBS)
iwc_slice_MACRO_TYPICAL_LIBS := $(SRAM_LIBS)
iwc_MACRO_LEFS := $(SLICE_VIEWS)/iwc_slice.lef
iwc_MACRO_SLOW_LIBS := $(SLICE_VIEWS)/iwc_slice_slow.lib
iwc_MACRO_FAST_LIBS := $(SLICE_VIEWS)/iwc_slice_fast.lib
iwc_MACRO_TYPICAL_LIBS := $(SLICE_VIEWS)/iwc_slice_typical.lib

STAGES := floorplan pdn place clock route final
LEVELS := iwc_slice iwc

# CONTENT SIGNATURES
# A stage runs again only when the content of one of its inputs has changed: its signature
# file is rewritten only then, and make compares dates against it alone.
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

FORCE:
.PHONY: FORCE

FLOW_LIBRARY := flow/common.tcl flow/scan.tcl flow/outline.tcl flow/extract.tcl $(PNR_HOOK)

# Environment of every synthesis and layout run of one level.
level_env = LEVEL_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SIGNOFF_MODE=$(SIGNOFF_MODE) \
    TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" \
    MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_SLOW_LIBS="$($(1)_MACRO_SLOW_LIBS)" MACRO_FAST_LIBS="$($(1)_MACRO_FAST_LIBS)" MACRO_TYPICAL_LIBS="$($(1)_MACRO_TYPICAL_LIBS)" \
    SDC_FILE=$($(1)_SDC) DONT_USE="$(DONT_USE)" PNR_HOOK=$(PNR_HOOK) NETLIST=$(BUILD)/$(1)/synth.v \
    ECO_ROUND=$(call eco_round,$(1)) ECO_PATCH=$($(1)_ECO_PATCH) PATCH_HOLD_MARGIN=$($(1)_PATCH_HOLD_MARGIN) \
    EXTRACT="$(EXTRACT)"

define level_rules
# SYNTHESIS OF $(1)
$(BUILD)/$(1)/synth.sig: $($(1)_RTL_FILES) $($(1)_SDC) $(SYNTH_SCRIPT) $(filter-out %.lef,$($(1)_MACRO_SLOW_LIBS)) FORCE
	$$(call signature,$$(filter-out FORCE,$$^),$(1) $($(1)_PARAMETERS) $(SIGNOFF_MODE) $(SYNTH_DONT_USE))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sig
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "synthesis $(1)"
	@DESIGN=$(1) SYNTH_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SIGNOFF_MODE=$(SIGNOFF_MODE) \
	LIB_FILES="$(SLOW_LIBS)" MACRO_LIB_FILES="$($(1)_MACRO_SLOW_LIBS)" \
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS)" DONT_USE="$(SYNTH_DONT_USE)" \
	RTL_FILES="$($(1)_RTL_FILES)" RTL_PARAMETERS="$($(1)_PARAMETERS)" BLACKBOXES="$($(1)_BLACKBOXES)" \
	SDC_FILE=$($(1)_SDC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	/usr/bin/time -f '%e s %M kB' -o $(BUILD)/$(1)/logs/synth.time $(SYNTH) > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$(1)/logs/synth.log || true

$(1)-synth: $(BUILD)/$(1)/synth.v
.PHONY: $(1)-synth

# FLOORPLAN OF $(1)
$(BUILD)/$(1)/floorplan.sig: $(BUILD)/$(1)/synth.v flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(FLOW_LIBRARY) \
    $($(1)_SDC) $($(1)_MACRO_LEFS) $($(1)_MACRO_SLOW_LIBS) FORCE
	$$(call signature,$$(filter-out FORCE,$$^),$(THREADS) $(SIGNOFF_MODE) $(DONT_USE))
endef

# Each later stage starts from the database of the stage before it. An ECO round runs on the
# final database with the edits that ECO_ROUND names; the base revision's round repairs the
# last misses of the routed design.
ECO_ROUND ?= flow/closing/round.tcl
# The top's round differs from the slice's in its repair of the scan enable trees only.
iwc_ECO_ROUND ?= flow/closing/top_round.tcl
eco_round = $(or $($(1)_ECO_ROUND),$(ECO_ROUND))
# The last pass of each level mends the round's last misses in place.
iwc_ECO_PATCH := flow/closing/top_patch.tcl
iwc_slice_ECO_PATCH := flow/closing/patch.tcl
# Scripts that the top's round and patches source.
iwc_ECO_LIBRARY := flow/closing/slew.tcl flow/closing/hold.tcl
define stage_rules
$(BUILD)/$(1)/$(2).sig: $(BUILD)/$(1)/$(3).odb flow/$(1)/setup.tcl flow/$(1)/$(2).tcl $(FLOW_LIBRARY) \
    $($(1)_SDC) $($(1)_MACRO_LEFS) $($(1)_MACRO_SLOW_LIBS) $(if $(filter eco,$(2)),$(call eco_round,$(1)) $($(1)_ECO_PATCH) $($(1)_ECO_LIBRARY)) FORCE
	$$(call signature,$$(filter-out FORCE,$$^),$(THREADS) $(SIGNOFF_MODE) $(DONT_USE) $(if $(filter eco,$(2)),$($(1)_ECO_PASSES)))
endef

define run_rules
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sig
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "layout $(1) $(2)"
	@$(call level_env,$(1)) /usr/bin/time -f '%e s %M kB' -o $(BUILD)/$(1)/logs/$(2).time \
	    $(PNR) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -h "^FLOW" $(BUILD)/$(1)/logs/$(2).log || true

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
.PHONY: $(1)-$(2)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
# The closing round runs in passes, each in a session of its own: pass N writes ecoN, and the
# last writes eco. The top runs one round and two patches, the slice two rounds and its patch
# (flow/LEVEL/eco.tcl gives the reasons).
iwc_ECO_PASSES := 3
iwc_slice_ECO_PASSES := 3
define eco_rules
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sig
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "layout $(1) eco"
	@for pass in $$$$(seq 1 $($(1)_ECO_PASSES)); do \
	    log=$(BUILD)/$(1)/logs/$$$$( [ $$$$pass = $($(1)_ECO_PASSES) ] && echo eco || echo eco$$$$pass ); \
	    $(call level_env,$(1)) ECO_PASS=$$$$pass ECO_PASSES=$($(1)_ECO_PASSES) /usr/bin/time -f '%e s %M kB' -o $$$$log.time \
	        $(PNR) flow/$(1)/eco.tcl > $$$$log.log 2>&1 || { tail -30 $$$$log.log; exit 1; }; \
	    grep -h "^FLOW" $$$$log.log || true; \
	done

$(1)-eco: $(BUILD)/$(1)/eco.odb
.PHONY: $(1)-eco
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call run_rules,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))
$(foreach level,$(LEVELS),\
    $(eval $(call stage_rules,$(level),pdn,floorplan))\
    $(eval $(call stage_rules,$(level),place,pdn))\
    $(eval $(call stage_rules,$(level),clock,place))\
    $(eval $(call stage_rules,$(level),route,clock))\
    $(eval $(call stage_rules,$(level),final,route))\
    $(eval $(call stage_rules,$(level),eco,final)))

# SLICE VIEWS
# Abstract and one timing view a corner, each corner in a session of its own, from the
# constraints without driving cells.
$(SLICE_VIEWS)/views.sig: $(BUILD)/iwc_slice/$(SLICE_VIEW_STAGE).odb flow/iwc_slice/views.tcl $(FLOW_LIBRARY) $(iwc_slice_SDC) FORCE
	$(call signature,$(filter-out FORCE,$^),$(SLICE_VIEW_STAGE) slow fast typical)

$(SLICE_VIEWS)/iwc_slice.lef: $(SLICE_VIEWS)/views.sig
	@mkdir -p $(SLICE_VIEWS) $(BUILD)/iwc_slice/logs
	@echo "views iwc_slice $(SLICE_VIEW_STAGE)"
	@for corner in slow fast typical; do \
	    $(call level_env,iwc_slice) VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_VIEWS) \
	        $(PNR) flow/iwc_slice/views.tcl > $(BUILD)/iwc_slice/logs/views_$$corner.log 2>&1 \
	        || { tail -30 $(BUILD)/iwc_slice/logs/views_$$corner.log; exit 1; }; \
	done

$(SLICE_VIEWS)/iwc_slice_slow.lib $(SLICE_VIEWS)/iwc_slice_fast.lib $(SLICE_VIEWS)/iwc_slice_typical.lib: $(SLICE_VIEWS)/iwc_slice.lef

iwc_slice-views: $(SLICE_VIEWS)/iwc_slice.lef
.PHONY: iwc_slice-views

# TRIAL ROUTE OF THE TOP
$(BUILD)/iwc/trial.sig: $(BUILD)/iwc/pdn.odb flow/iwc/setup.tcl flow/iwc/trial.tcl $(FLOW_LIBRARY) FORCE
	$(call signature,$(filter-out FORCE,$^),$(THREADS))

$(BUILD)/iwc/trial.odb: $(BUILD)/iwc/trial.sig
	@mkdir -p $(BUILD)/iwc/logs
	@echo "layout iwc trial"
	@$(call level_env,iwc) $(PNR) flow/iwc/trial.tcl > $(BUILD)/iwc/logs/trial.log 2>&1 \
	    || { tail -30 $(BUILD)/iwc/logs/trial.log; exit 1; }
	@grep -h "^FLOW" $(BUILD)/iwc/logs/trial.log || true
	@mkdir -p $(BUILD)/iwc/pictures
	@$(KLAYOUT) -zz -r flow/congestion_map.py -rd layout=$(BUILD)/iwc/trial.def \
	    -rd report=$(BUILD)/iwc/reports/trial.congestion.rpt -rd block=$(SLICE_VIEWS)/iwc_slice.lef \
	    -rd out=$(BUILD)/iwc/pictures/trial_overflow.png

iwc-trial: $(BUILD)/iwc/trial.odb
.PHONY: iwc-trial

# PICTURES
# LEVEL and STAGE pick a saved layout, which is drawn as it stands.
LEVEL ?= iwc
STAGE ?= place
picture:
	@test -f $(BUILD)/$(LEVEL)/$(STAGE).def || { echo "no layout $(BUILD)/$(LEVEL)/$(STAGE).def"; exit 1; }
	@$(call level_env,$(LEVEL)) STAGE=$(STAGE) $(VIEWER) flow/picture.tcl > $(BUILD)/$(LEVEL)/logs/picture_$(STAGE).log 2>&1 \
	    || { tail -20 $(BUILD)/$(LEVEL)/logs/picture_$(STAGE).log; exit 1; }
.PHONY: picture

synth: $(LEVELS:%=%-synth)
place: iwc_slice-place iwc-place
route: iwc_slice-route iwc-route
final: iwc_slice-final iwc-final
eco: iwc_slice-eco iwc-eco
.PHONY: final eco

# GDS
# The final DEF is streamed with the platform's layer map, and every cell takes its layout from
# the cell libraries; at the top each slice takes its own final GDS.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
iwc_slice_GDS := $(CELL_GDS)
iwc_GDS := $(CELL_GDS) $(BUILD)/iwc_slice/eco.gds

define gds_rules
$(BUILD)/$(1)/$(2).gds: $(BUILD)/$(1)/$(2).odb flow/gds.py $($(1)_MACRO_LEFS) $(filter $(BUILD)/%,$($(1)_GDS))
	@echo "gds $(1) $(2)"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def=$(BUILD)/$(1)/$(2).def -rd out=$$@ -rd tech=$(KLAYOUT_TECH) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS)" -rd gds="$($(1)_GDS)" \
	    > $(BUILD)/$(1)/logs/gds_$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds_$(2).log; exit 1; }
	@grep -h "^GDS" $(BUILD)/$(1)/logs/gds_$(2).log

$(1)-gds: $(BUILD)/$(1)/eco.gds
.PHONY: $(1)-gds
endef
$(foreach level,$(LEVELS),$(foreach stage,final eco,$(eval $(call gds_rules,$(level),$(stage)))))
gds: $(LEVELS:%=%-gds)
.PHONY: gds

# TOP VIEWS
TOP_VIEWS := $(BUILD)/iwc/views
$(TOP_VIEWS)/views.sig: $(BUILD)/iwc/eco.odb flow/iwc/views.tcl $(FLOW_LIBRARY) $(iwc_SDC) FORCE
	$(call signature,$(filter-out FORCE,$^),eco slow fast typical)

$(TOP_VIEWS)/iwc.lef: $(TOP_VIEWS)/views.sig
	@mkdir -p $(TOP_VIEWS) $(BUILD)/iwc/logs
	@echo "views iwc eco"
	@for corner in slow fast typical; do \
	    $(call level_env,iwc) VIEW_STAGE=eco VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) \
	        $(PNR) flow/iwc/views.tcl > $(BUILD)/iwc/logs/views_$$corner.log 2>&1 \
	        || { tail -30 $(BUILD)/iwc/logs/views_$$corner.log; exit 1; }; \
	done

iwc-views: $(TOP_VIEWS)/iwc.lef
.PHONY: iwc-views

# HAND-OFF
# For each revision and level, in HANDOFF/REVISION/LEVEL: GDS, abstract, timing views at three
# corners, netlist, SPEF and the constraints of each mode, from the database that sign-off
# reads. Files take the level's name in place of the stage's.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_REVISIONS := base
base_STAGE := eco

# The constraints of each mode are written as sign-off reads them, with the tree built and the
# port budgets counted from its mean arrival on the extracted wires.
# $(1) level, $(2) stage, $(3) environment of the session
define handoff_sdc_rules
$(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/sdc/$(2)_$(mode).sdc): $(BUILD)/$(1)/sdc/$(2)_%.sdc: \
    $(BUILD)/$(1)/$(2).odb flow/handoff_sdc.tcl $($(1)_SDC)
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@$(call level_env,$(1)) $(3) SIGNOFF_MODE=$$* HANDOFF_STAGE=$(2) HANDOFF_SDC=$$@ \
	    $(PNR) flow/handoff_sdc.tcl > $(BUILD)/$(1)/logs/sdc_$(2)_$$*.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/sdc_$(2)_$$*.log; exit 1; }
	@grep -h "^HANDOFF" $(BUILD)/$(1)/logs/sdc_$(2)_$$*.log
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_sdc_rules,$(level),eco)))

# $(1) level, $(2) stage, $(3) folder of the views
handoff_inputs = $(BUILD)/$(1)/$(2).gds $(BUILD)/$(1)/$(2).v $(BUILD)/$(1)/$(2).spef \
    $(3)/$(1).lef $(foreach corner,slow typical fast,$(3)/$(1)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/sdc/$(2)_$(mode).sdc)
base_iwc_slice_HANDOFF = $(call handoff_inputs,iwc_slice,eco,$(SLICE_VIEWS))
base_iwc_HANDOFF = $(call handoff_inputs,iwc,eco,$(TOP_VIEWS))

# A revision adds itself to HANDOFF_REVISIONS and its files to the prerequisites.
handoff: $(base_iwc_slice_HANDOFF) $(base_iwc_HANDOFF)
	@rm -rf $(HANDOFF)
	@$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),\
	    mkdir -p $(HANDOFF)/$(revision)/$(level) && \
	    for file in $($(revision)_$(level)_HANDOFF); do \
	        cp $$file $(HANDOFF)/$(revision)/$(level)/$$(basename $$file | sed 's/^$($(revision)_STAGE)/$(level)/'); \
	    done &&)) true
	@ls -l $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),$(HANDOFF)/$(revision)/$(level)))
.PHONY: handoff
