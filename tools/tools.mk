# PROGRAMS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad
KLAYOUT ?= klayout

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
# The script takes its inputs from the environment (DESIGN, RTL_FILES, LIB_FILES and so on).
SYNTH = $(GATESYN) $(TOOLS_DIR)/synth.tcl
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl
SDC_HELPER_DIR ?= /opt/signoff

# PLACE AND ROUTE
# Flow scripts keep to OpenROAD commands; PNR_HOOK holds the router's own settings.
PNR = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOK = $(abspath $(TOOLS_DIR)/pnr_hook.tcl)
# The 1.20 GHz revision's rounds read the router's settings for a round on top of these.
ECO_HOOK = $(abspath $(TOOLS_DIR)/eco_hook.tcl)
# The revision's timing views read the router's settings for a view.
VIEW_HOOK = $(abspath $(TOOLS_DIR)/view_hook.tcl)

# EXTRACTION
# laypnr's extract_parasitics (0.25.0) read top run 33's nets with 10% more capacitance than
# the sign-off's OpenROAD extraction on the median net and up to 35% less on long ones
# (net10549: 14.2 fF against 19.2 fF), so OpenROAD extracts each stage's DEF for the flow.
EXTRACT = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# FLAT TIMING
# The router's timer runs the flat sessions: half a minute and 2 GB each, where sta took 28
# minutes and 9 GB on the same netlists.
STA_RUN = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# PICTURES
# The router draws no picture, so layouts go to OpenROAD as DEF.
VIEWER = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# SIMULATION
SIM = $(POPPY) sim --threads $(THREADS)
SIM_VERILATE = $(POPPY) verilate
SIM_ELAB = $(POPPY) elab
SIM_CELL_OPTIONS = -nospecify
SIM_TOP = --top

# EQUIVALENCE
EQUIV = $(EQCHECK) --config
EQUIV_REF = $(GATESYN) ref
