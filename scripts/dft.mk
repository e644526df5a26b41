# SCAN FLUSH AND UNKNOWN OUTPUTS
PYTHON ?= python3
DFT_DIR := $(BUILD)/dft
DFT_STAGE ?= place
DFT_CASES := tests/cases

# CELL MODELS
# The kit models the regular threshold only, so the low and super-low sets are renamed
# copies. The clock gate is left out, because the RTL runs and the netlist runs share the
# one in tb/models.
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
DFT_CELLS := $(foreach vt,R L SL,$(DFT_DIR)/cells/asap7_$(vt).v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
DFT_MODELS := $(DFT_CELLS) tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram_32x46.v \
    tb/models/ICGx1_ASAP7_75t_R.v

DROP_CLOCK_GATE = $$1 == "module" && ($$2 == "ICGx1_ASAP7_75t_R" || index($$2, "ICGx1_ASAP7_75t_R(") == 1) { skip = 1 } \
    !skip { print } $$1 == "endmodule" { skip = 0 }

$(DFT_DIR)/cells/asap7_%.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@cat $(KIT_CELL_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' | awk '$(DROP_CLOCK_GATE)' > $@.tmp
	@mv $@.tmp $@

dft-cells: $(filter $(DFT_DIR)/%,$(DFT_CELLS))

# SCAN FLUSH
# Chains are traced in the netlist and then shifted with scan_en and test_mode high. The
# top links the slice netlist for its iwc_slice instances.
SCAN_FLUSH = $(PYTHON) scripts/scan_flush.py --models $(DFT_MODELS) \
    --set scan_en=1 --set test_mode=1 --set rst_n=1 --set ring_rst_n=1 \
    --simulator "$(SIM) $(SIM_CELL_OPTIONS) $(SIM_TOP) scan_flush_tb"
SCAN_SLICE_NETLIST ?= $(BUILD)/iwc_slice/$(DFT_STAGE).v
SCAN_TOP_NETLIST ?= $(BUILD)/iwc/$(DFT_STAGE).v

scan-flush-iwc_slice: dft-cells
	@mkdir -p $(DFT_DIR)/scan_flush
	@set -o pipefail; $(SCAN_FLUSH) --top iwc_slice --netlist $(SCAN_SLICE_NETLIST) --clock clk \
	    --out $(DFT_DIR)/scan_flush/iwc_slice | tee $(DFT_DIR)/scan_flush/iwc_slice.log

scan-flush-iwc: dft-cells
	@mkdir -p $(DFT_DIR)/scan_flush
	@set -o pipefail; $(SCAN_FLUSH) --top iwc --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_SLICE_NETLIST) \
	    --clock clk --clock ring_clk --chain-clock 39=ring_clk --block-chains 4 \
	    --out $(DFT_DIR)/scan_flush/iwc | tee $(DFT_DIR)/scan_flush/iwc.log

# UNKNOWN OUTPUTS
# The netlist run keeps the hub in RTL and takes the slice from its netlist. For a top
# netlist, set XCHECK_NETLIST to both netlists and XCHECK_NETLIST_RTL to nothing.
# XCHECK_PLUSARGS=+idle_x drives every field unknown while its valid is low.
XCHECK = $(PYTHON) scripts/xcheck.py
XCHECK_BENCH := tb/iwc_xcheck_tb.sv
XCHECK_RTL ?= $(sort $(wildcard rtl/*.v))
XCHECK_NETLIST ?= $(BUILD)/iwc_slice/$(DFT_STAGE).v
XCHECK_NETLIST_RTL ?= $(filter-out rtl/iwc_slice%.v rtl/iwc_sram%.v,$(XCHECK_RTL))
XCHECK_PLUSARGS ?=
XCHECK_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram_32x46.v \
    tb/models/ICGx1_ASAP7_75t_R.v

xcheck-rtl:
	@mkdir -p $(DFT_DIR)/xcheck
	@set -o pipefail; $(XCHECK) --name rtl --simulator "$(SIM) $(SIM_TOP) iwc_xcheck_tb" --out $(DFT_DIR)/xcheck/rtl \
	    $(XCHECK_BENCH) $(XCHECK_MODELS) $(XCHECK_RTL) $(XCHECK_PLUSARGS) | tee $(DFT_DIR)/xcheck/rtl.log

xcheck-netlist: dft-cells
	@mkdir -p $(DFT_DIR)/xcheck
	@set -o pipefail; $(XCHECK) --name netlist --simulator "$(SIM) $(SIM_CELL_OPTIONS) $(SIM_TOP) iwc_xcheck_tb" \
	    --out $(DFT_DIR)/xcheck/netlist $(XCHECK_BENCH) $(DFT_MODELS) $(XCHECK_NETLIST_RTL) $(XCHECK_NETLIST) $(XCHECK_PLUSARGS) \
	    | tee $(DFT_DIR)/xcheck/netlist.log

dft: scan-flush-iwc_slice scan-flush-iwc xcheck-rtl xcheck-netlist

# BAD INPUTS
# Each case must fail on exactly the items planted in it, and pass the items listed after.
define dft_expect
	@mkdir -p $(DFT_DIR)/cases
	@if $(2) > $(DFT_DIR)/cases/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@for item in $(3); do grep -q "^FAIL  $$item:" $(DFT_DIR)/cases/$(1).log \
	    || { echo "$(1): $$item did not fail"; cat $(DFT_DIR)/cases/$(1).log; exit 1; }; done
	@for item in $(4); do grep -q "^PASS  $$item:" $(DFT_DIR)/cases/$(1).log \
	    || { echo "$(1): $$item did not pass"; cat $(DFT_DIR)/cases/$(1).log; exit 1; }; done
	@for item in $$(sed -n 's/^FAIL  \([^:]*\):.*/\1/p' $(DFT_DIR)/cases/$(1).log); do \
	    case " $(strip $(3)) " in *" $$item "*) ;; *) echo "$(1): $$item failed unplanted"; exit 1;; esac; done
	@echo "$(1): failed as planted ($(strip $(3)))"
endef

dft-cases: dft-cells
	$(call dft_expect,scan_tiny,\
	    $(PYTHON) scripts/scan_flush.py --top scan_tiny --netlist $(DFT_CASES)/scan_tiny/tiny.v --models $(DFT_MODELS) \
	        --set scan_en=1 --set test_mode=1 --clock clk --clock ring_clk \
	        --simulator "$(SIM) $(SIM_CELL_OPTIONS) $(SIM_TOP) scan_flush_tb" --out $(DFT_DIR)/cases/scan_tiny,\
	    chain/1 chain/2 chain/4 chain/5 chain/6 coverage flush/1 flush/2 flush/3 flush/4 flush/5 flush/6 flush/7,\
	    chain/0 chain/3 chain/7 flush/0 simulation)
	@$(PYTHON) $(DFT_CASES)/scan_broken/break_link.py $(SCAN_SLICE_NETLIST) $(DFT_DIR)/cases/scan_broken.v 2 1000
	$(call dft_expect,scan_broken,\
	    $(SCAN_FLUSH) --top iwc_slice --netlist $(DFT_DIR)/cases/scan_broken.v --clock clk --out $(DFT_DIR)/cases/scan_broken,\
	    chain/2 coverage flush/2,\
	    chain/0 chain/1 chain/3 flush/0 flush/1 flush/3 simulation)
	@bash $(DFT_CASES)/xcheck_unreset/make_case.sh rtl/iwc_egress.v $(DFT_DIR)/cases/xcheck_unreset/iwc_egress.v
	$(call dft_expect,xcheck_unreset,\
	    $(XCHECK) --name rtl --simulator "$(SIM) $(SIM_TOP) iwc_xcheck_tb" --out $(DFT_DIR)/cases/xcheck_unreset \
	        $(XCHECK_BENCH) $(XCHECK_MODELS) $(filter-out rtl/iwc_egress.v,$(XCHECK_RTL)) \
	        $(DFT_DIR)/cases/xcheck_unreset/iwc_egress.v,\
	    unknown/cl_rcl_ack xcheck/rtl,)
	@bash $(DFT_CASES)/xcheck_floating/make_case.sh $(XCHECK_NETLIST) $(DFT_DIR)/cases/xcheck_floating/netlist.v
	$(call dft_expect,xcheck_floating,\
	    $(XCHECK) --name netlist --simulator "$(SIM) $(SIM_CELL_OPTIONS) $(SIM_TOP) iwc_xcheck_tb" \
	        --out $(DFT_DIR)/cases/xcheck_floating $(XCHECK_BENCH) $(DFT_MODELS) $(XCHECK_NETLIST_RTL) \
	        $(DFT_DIR)/cases/xcheck_floating/netlist.v,\
	    unknown/wu_valid xcheck/netlist,)

.PHONY: dft dft-cells dft-cases scan-flush-iwc_slice scan-flush-iwc xcheck-rtl xcheck-netlist
