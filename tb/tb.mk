# TESTBENCH

TB_DIR      := $(BUILD)/tb
TB_TOP      := iwc_tb
TB_SOURCES  := tb/iwc_model.sv tb/iwc_tb.sv
TB_MODELS   := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram_32x46.v \
               tb/models/ICGx1_ASAP7_75t_R.v
TB_RTL      ?= $(sort $(wildcard rtl/*.v))
TB_PERIOD   ?= 0.8695
VERILATOR   ?= verilator
SIM         ?= $(error SIM names the four-state simulator command and is set in tools/tools.mk)
SIM_FLAGS   ?=

# RUNS

# Sign-off's bench takes at most 12 runs: it runs parked and rewrite one after the other as replay,
# in place of mixed.
TB_RUNS := workload slice random starve recall oneway config errors reset crossing mixed slices rewrite parked replay

TB_RUN_workload := +test=workload
TB_RUN_slice    := +test=slice
TB_RUN_random   := +test=random +seed=1
TB_RUN_starve   := +test=starve +seed=2
TB_RUN_recall   := +test=recall +seed=3
TB_RUN_oneway   := +test=oneway +seed=4
TB_RUN_config   := +test=config +seed=5
TB_RUN_errors   := +test=errors +seed=6
TB_RUN_reset    := +test=reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7
TB_RUN_crossing := +test=crossing +seed=8
TB_RUN_mixed    := +test=random +seed=9
TB_RUN_slices   := +test=slices +seed=10
TB_RUN_rewrite  := +test=rewrite +seed=11
TB_RUN_parked   := +test=parked +seed=12
TB_RUN_replay   := +test=replay +seed=12

# SLICE BENCH
# The slice's own directed bench runs beside the top's.
SLICE_TB_TOP     := iwc_slice_tb
SLICE_TB_SOURCES := tb/iwc_slice_tb.sv
SLICE_TB_RTL      = $(foreach file,$(TB_RTL),$(if $(filter iwc_slice% iwc_sram% iwc_clock_gate.v,$(notdir $(file))),$(file)))
SLICE_TB_RUNS    := hits miss sameline recall withdraw parity random narrow setorder rewrite slotorder setready

SLICE_TB_RUN_hits     := +test=hits +seed=1
SLICE_TB_RUN_miss     := +test=miss +seed=2
SLICE_TB_RUN_sameline := +test=sameline +seed=3
SLICE_TB_RUN_recall   := +test=recall +seed=4
SLICE_TB_RUN_withdraw := +test=withdraw +seed=5
SLICE_TB_RUN_parity   := +test=parity +seed=6
SLICE_TB_RUN_random   := +test=random +seed=7
SLICE_TB_RUN_narrow   := +test=narrow +seed=8
SLICE_TB_RUN_setorder := +test=setorder +seed=9
SLICE_TB_RUN_rewrite  := +test=rewrite +seed=10
SLICE_TB_RUN_slotorder := +test=slotorder +seed=11
SLICE_TB_RUN_setready  := +test=setready +seed=12

# CROSSING TIMING
# The ring node alone at the functional clocks in the four-state simulator, with resets swept
# across the transfers of both crossings. The run at the stated minimum reset lengths must
# pass. Two bad inputs must fail: mesh resets of 16 clk cycles, and a receiver that takes on
# the sender's toggle without its synchronizer.
CROSSING_TB_TOP     := iwc_crossing_tb
CROSSING_TB_SOURCES := tb/iwc_crossing_tb.sv
CROSSING_TB_RTL     ?= rtl/iwc_ring.v rtl/iwc_crossing.v rtl/iwc_sync.v rtl/iwc_reset_sync.v
CROSSING_CASE       := $(TB_DIR)/cases/crossing_unsynchronized/iwc_crossing.v
CROSSING_RUNS       := minimum short unsynchronized
CROSSING_LOGS        = $(foreach run,$(CROSSING_RUNS),$(TB_DIR)/crossing/$(run).log)

CROSSING_RUN_minimum        :=
CROSSING_RUN_short          := +mesh_reset_cycles=16
CROSSING_RUN_unsynchronized :=

crossing_rtl = $(if $(filter unsynchronized,$(1)),$(filter-out %/iwc_crossing.v,$(CROSSING_TB_RTL)) $(CROSSING_CASE),$(CROSSING_TB_RTL))

.PHONY: bench bench-sim bench-build bench-slice crossing-timing

# VERILATOR

TB_BINARY := $(TB_DIR)/verilator/V$(TB_TOP)

$(TB_BINARY): $(TB_SOURCES) $(TB_MODELS) $(TB_RTL)
	mkdir -p $(TB_DIR)/verilator
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(TB_TOP) -Mdir $(TB_DIR)/verilator $(TB_SOURCES) $(TB_MODELS) $(TB_RTL) \
	  > $(TB_DIR)/verilator.log 2>&1 || (tail -40 $(TB_DIR)/verilator.log; exit 1)

bench-build: $(TB_BINARY)

$(TB_DIR)/runs/%.log: $(TB_BINARY)
	mkdir -p $(TB_DIR)/runs
	$(TB_BINARY) $(TB_RUN_$*) +period_ns=$(TB_PERIOD) > $@.tmp 2>&1; true
	mv $@.tmp $@

SLICE_TB_BINARY := $(TB_DIR)/slice_verilator/V$(SLICE_TB_TOP)

$(SLICE_TB_BINARY): $(SLICE_TB_SOURCES) $(TB_MODELS) $(SLICE_TB_RTL)
	mkdir -p $(TB_DIR)/slice_verilator
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(SLICE_TB_TOP) -Mdir $(TB_DIR)/slice_verilator $(SLICE_TB_SOURCES) $(TB_MODELS) $(SLICE_TB_RTL) \
	  > $(TB_DIR)/slice_verilator.log 2>&1 || (tail -40 $(TB_DIR)/slice_verilator.log; exit 1)

$(TB_DIR)/slice_runs/%.log: $(SLICE_TB_BINARY)
	mkdir -p $(TB_DIR)/slice_runs
	$(SLICE_TB_BINARY) $(SLICE_TB_RUN_$*) +period_ns=$(TB_PERIOD) > $@.tmp 2>&1; true
	mv $@.tmp $@

TOP_LOGS   = $(foreach run,$(TB_RUNS),$(TB_DIR)/runs/$(run).log)
SLICE_LOGS = $(foreach run,$(SLICE_TB_RUNS),$(TB_DIR)/slice_runs/$(run).log)

bench: $(TOP_LOGS) $(SLICE_LOGS) $(CROSSING_LOGS)
	@status=0; \
	$(call tb_report,$(TB_DIR)/runs,$(TB_RUNS),) || status=1; \
	$(call tb_report,$(TB_DIR)/slice_runs,$(SLICE_TB_RUNS),slice/) || status=1; \
	$(crossing_report) || status=1; \
	exit $$status

bench-slice: $(SLICE_LOGS)
	@$(call tb_report,$(TB_DIR)/slice_runs,$(SLICE_TB_RUNS),slice/)

# A run passes when its last line is BENCH PASS. Lines that begin with "- " and warnings are the simulator's own trailer.
tb_report = (status=0; for run in $(2); do \
	  result=$$(grep -v -e '^- ' -e ': warning: ' $(1)/$$run.log | tail -1); \
	  printf '%-15s %s\n' $(3)$$run "$$result"; \
	  grep -h '^FIGURE' $(1)/$$run.log | sed 's/^/                /'; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status)

# FOUR-STATE SIMULATOR

$(TB_DIR)/sim/%.log: $(TB_SOURCES) $(TB_MODELS) $(TB_RTL)
	mkdir -p $(TB_DIR)/sim
	$(SIM) $(SIM_FLAGS) --top $(TB_TOP) $(TB_SOURCES) $(TB_MODELS) $(TB_RTL) $(TB_RUN_$*) \
	  +period_ns=$(TB_PERIOD) > $@.tmp 2>&1; true
	mv $@.tmp $@

bench-sim: $(foreach run,$(TB_RUNS),$(TB_DIR)/sim/$(run).log)
	@$(call tb_report,$(TB_DIR)/sim,$(TB_RUNS),)

$(CROSSING_CASE): $(filter %/iwc_crossing.v,$(CROSSING_TB_RTL)) tests/cases/crossing_unsynchronized/make_case.sh
	bash tests/cases/crossing_unsynchronized/make_case.sh $< $@

$(TB_DIR)/crossing/unsynchronized.log: $(CROSSING_CASE)

$(TB_DIR)/crossing/%.log: $(CROSSING_TB_SOURCES) $(CROSSING_TB_RTL)
	mkdir -p $(TB_DIR)/crossing
	$(SIM) $(SIM_TOP) $(CROSSING_TB_TOP) $(CROSSING_TB_SOURCES) $(call crossing_rtl,$*) $(CROSSING_RUN_$*) \
	  > $@.tmp 2>&1; true
	mv $@.tmp $@

# Each bad input must fail on every crossing named, in its last line.
crossing_expect = result=$$(grep -v -e '^- ' -e ': warning: ' $(TB_DIR)/crossing/$(1).log | tail -1); \
	printf '%-15s %s (bad input)\n' crossing/$(1) "$$result"; \
	grep -h '^FIGURE .*crossing' $(TB_DIR)/crossing/$(1).log | sed 's/^/                /'; \
	for name in $(2); do echo "$$result" | grep -Eq "^BENCH FAIL .*$$name [1-9]" \
	    || { echo "crossing/$(1): the $$name crossing passed a bad input"; status=1; }; done;

crossing_report = (status=0; \
	$(call tb_report,$(TB_DIR)/crossing,minimum,crossing/) || status=1; \
	$(call crossing_expect,short,status) \
	$(call crossing_expect,unsynchronized,status image) \
	exit $$status)

crossing-timing: $(CROSSING_LOGS)
	@$(crossing_report)
