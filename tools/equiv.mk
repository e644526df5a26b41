# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its own folder, so each run
# goes in the real folder behind the build link, with its inputs in in/ below.
PYTHON ?= python3
EQUIV_JOB := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))equiv_job.py)
EQUIV_LEVELS := iwc_slice iwc
EQUIV_STAGE ?=
EQUIV_NETLIST ?=
EQUIV_OUT ?=
EQUIV_WALL ?= 3600
EQUIV_GOLDEN_X ?= free

# DESIGN
iwc_slice_EQUIV_CLOCKS := clk
iwc_EQUIV_CLOCKS := clk ring_clk
iwc_slice_EQUIV_LIBS = $(SLOW_LIBS) $(SRAM_LIBS)
iwc_EQUIV_LIBS = $(SLOW_LIBS)
EQUIV_HELD := scan_en test_mode
EQUIV_SCAN_OUTPUTS := scan_out

# LAST NETLIST
# The ECO netlist counts only while it is newer than the final one.
equiv_stage = $(if $(EQUIV_STAGE),echo $(EQUIV_STAGE),cd $(BUILD)/$(1) 2>/dev/null && \
    if [ eco.v -nt final.v ]; then echo eco; elif [ -f final.v ]; then echo final; \
    elif [ -f route.v ]; then echo route; elif [ clock.v -nt place.v ]; then echo clock; \
    elif [ -f place.v ]; then echo place; fi)

# RUN
# $(1) level, $(2) netlist, $(3) folder, $(4) the result expected where it is not a proof. Only
# exit 0 is a proof, and 2 (no answer) can hide a real fault.
define equiv_run
@set -e; mkdir -p $(3); folder=$$(realpath $(3)); \
	test -f "$(2)" || { echo "equiv $(1): no netlist $(2)"; exit 1; }; \
	netlist=$$(realpath $(2)); stages=$$(realpath -q $(BUILD)/$(1)/stages || true); \
	echo "equiv $(1): $$netlist"; \
	cd $$folder; rm -rf in; mkdir in; \
	$(EQUIV_REF) --top $(1) $(addprefix --lib ,$($(1)_EQUIV_LIBS)) $(addprefix --blackbox ,$($(1)_BLACKBOXES)) \
	    $(addprefix -G ,$($(1)_PARAMETERS)) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	    --threads $(THREADS) --findings in/ref.findings -o in/ref.v $(abspath $(RTL_FILES)) > ref.log 2>&1 \
	    || { tail -20 ref.log; exit 1; }; \
	$(PYTHON) $(EQUIV_JOB) --top $(1) --netlist $$netlist $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	    $(addprefix --lib ,$($(1)_EQUIV_LIBS)) $(addprefix --clock ,$($(1)_EQUIV_CLOCKS)) $(addprefix --hold ,$(EQUIV_HELD)) \
	    $${stages:+--stages $$stages} --golden-x $(EQUIV_GOLDEN_X) --wall $(EQUIV_WALL) --threads $(THREADS) > job.log; \
	status=0; /usr/bin/time -f '%e s %M kB' -o time.txt $(EQUIV) job.yaml > run.log 2>&1 || status=$$?; \
	case $$status in 0) result="equal";; 1) result="not equal";; 2) result="no answer";; \
	    3) result="netlist refused";; 4) result="job refused";; *) result="checker failed";; esac; \
	{ echo "netlist $$netlist"; cat job.log; \
	  grep -hE 'ladder left out|Found difference|Verdict:' run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-600; \
	  echo "$$(tail -1 time.txt), exit $$status"; echo "equiv $(1): $$result"; } > verdict.txt; \
	cat verdict.txt; $(if $(4),[ "$$result" = "$(4)" ],exit $$status)
endef

$(EQUIV_LEVELS:%=equiv-%): equiv-%:
	$(call equiv_run,$*,$(or $(EQUIV_NETLIST),$(BUILD)/$*/$$($(call equiv_stage,$*)).v),$(or $(EQUIV_OUT),$(BUILD)/equiv/$*))

equiv: $(EQUIV_LEVELS:%=equiv-%)

# BAD INPUT
# The placed slice must pass, and a copy of it with one AND made an OR must fail as unequal.
EQUIV_CASES := tests/cases
EQUIV_CASE_NETLIST ?= $(BUILD)/iwc_slice/place.v

equiv-cases:
	@mkdir -p $(BUILD)/equiv/cases
	$(call equiv_run,iwc_slice,$(EQUIV_CASE_NETLIST),$(BUILD)/equiv/cases/unchanged)
	@$(PYTHON) $(EQUIV_CASES)/equiv_swapped_gate/swap_gate.py $(EQUIV_CASE_NETLIST) $(BUILD)/equiv/cases/swapped_gate.v
	$(call equiv_run,iwc_slice,$(BUILD)/equiv/cases/swapped_gate.v,$(BUILD)/equiv/cases/swapped_gate,not equal)
	@echo "swapped_gate: failed as planted"

.PHONY: equiv equiv-cases $(EQUIV_LEVELS:%=equiv-%)

# 1.20 GHZ REVISION
# Each round's netlist is proved equal to the frozen base netlist (the eco stage), register by
# register and with the test controls free, so that the scan chains are compared too. The top
# reads the slices as boxes, by the pins of their timing views.
# Views built here are copied beside the netlists, since eqcheck refuses a path through the
# build folder's link and resolves a relative one from its own folder.
iwc_slice_REV120_EQUIV_LIBS = $(SLOW_LIBS) $(SRAM_LIBS)
iwc_REV120_EQUIV_LIBS = $(SLOW_LIBS) in/iwc_slice_slow.lib
iwc_REV120_EQUIV_COPIES = $(SLICE_VIEWS)/iwc_slice_slow.lib
quoted_list = [$(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))]
comma := ,

# $(1) level, $(2) round netlist, $(3) folder
define equiv_rev120_run
@set -e; mkdir -p $(3); folder=$$(realpath $(3)); \
	test -f "$(BUILD)/$(1)/eco.v" || { echo "equiv $(1): no base netlist $(BUILD)/$(1)/eco.v"; exit 1; }; \
	test -f "$(2)" || { echo "equiv $(1): no netlist $(2)"; exit 1; }; \
	base=$$(realpath $(BUILD)/$(1)/eco.v); netlist=$$(realpath $(2)); \
	copies="$(foreach file,$($(1)_REV120_EQUIV_COPIES),$$(realpath $(file)))"; \
	echo "equiv $(1): $$netlist against $$base"; \
	cd $$folder; rm -rf in; mkdir in; cp $$base in/base.v; cp $$netlist in/net.v; \
	for copy in $$copies; do cp $$copy in/; done; \
	printf '%s\n' "input_paths: ['in/base.v', 'in/net.v']" "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
	    "liberty_files: $(call quoted_list,$($(1)_REV120_EQUIV_LIBS))" "registers: paired" \
	    "clock: $(call quoted_list,$($(1)_EQUIV_CLOCKS))" $(if $(word 2,$($(1)_EQUIV_CLOCKS)),"control_rule: off") \
	    "budget_wall_s: $(EQUIV_WALL)" "threads: $(THREADS)" "report_json: report.json" "log_file: eqcheck.log" > job.yaml; \
	status=0; /usr/bin/time -f '%e s %M kB' -o time.txt $(EQUIV) job.yaml > run.log 2>&1 || status=$$?; \
	case $$status in 0) result="equal";; 1) result="not equal";; 2) result="no answer";; \
	    3) result="netlist refused";; 4) result="job refused";; *) result="checker failed";; esac; \
	{ echo "netlist $$netlist"; echo "frozen $$base"; \
	  grep -hE 'Found difference|Verdict:' run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-600; \
	  echo "$$(tail -1 time.txt), exit $$status"; echo "equiv $(1): $$result"; } > verdict.txt; \
	cat verdict.txt; exit $$status
endef

$(EQUIV_LEVELS:%=equiv-rev120-%-round1) $(EQUIV_LEVELS:%=equiv-rev120-%-round2) $(EQUIV_LEVELS:%=equiv-rev120-%-round3): \
equiv-rev120-%:
	$(call equiv_rev120_run,$(firstword $(subst -round, ,$*)),$(BUILD)/$(subst -round,/rev120_round,$*).v,$(BUILD)/equiv/rev120/$(subst -round,_round,$*))

# Every round of the level, from the first.
$(EQUIV_LEVELS:%=equiv-rev120-%): equiv-rev120-%:
	@rounds="$(call rev120_rounds,$*)"; test -n "$$rounds" || { echo "equiv rev120 $*: no rounds in eco/"; exit 1; }; \
	for round in $$rounds; do $(MAKE) --no-print-directory equiv-rev120-$*-round$$round || exit 1; done

equiv-rev120: $(EQUIV_LEVELS:%=equiv-rev120-%)
.PHONY: equiv-rev120 $(EQUIV_LEVELS:%=equiv-rev120-%) $(foreach round,1 2 3,$(EQUIV_LEVELS:%=equiv-rev120-%-round$(round)))
