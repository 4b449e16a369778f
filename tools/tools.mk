# Tool command lines of the flow

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
STAGE_KEY = $(SYNTH_VERSION) $(PNR_VERSION)

# synthesis at the slow corner; the script takes its inputs from SYNTH_*
SYNTH_RUN = SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC_FILE) \
	SYNTH_LIBS="$(LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_CONSTRAINTS_DIR=$(CURDIR)/constraints SYNTH_OUT=$(BUILD_DIR) SYNTH_REPORTS=$(REPORT_DIR) THREADS=$(THREADS) \
	gatesyn $(CURDIR)/tools/synth.tcl

# place and route, one Tcl stage script a call
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit

# equivalence of a layout netlist with the RTL, with the synthesis stages of
# the level as hints; EQ_DIR is the checker's working folder
EQ_DIR ?= $(BUILD_DIR)/equivalence
EQ_STAGES ?= $(BUILD_DIR)/stages
EQUIVALENCE_RUN = TOP=$(TOP) RTL_FILES="$(RTL_FILES)" LIB_FILES="$(CELL_LIBS)" MACRO_LIB_FILES="$(MACRO_LIBS)" \
	NETLIST=$(EQ_NETLIST) STAGES=$(EQ_STAGES) THREADS=$(THREADS) BUDGET=1800 \
	SCAN_ENABLE=scan_en SCAN_OUT=$(SCAN_OUT_PORT) CLOCKS="$(CLOCKS)" \
	bash $(CURDIR)/tools/equivalence.sh $(EQ_DIR)

# simulation in four states, SIM_LIST naming the sources and SIM_TOP the bench
SIM_RUN = poppy sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --seed 1 -f $(SIM_LIST) --top $(SIM_TOP)

# settings of the layout tool's own, read by every layout stage
LAYOUT_HOOKS = $(CURDIR)/tools/layout_hooks.tcl
export LAYOUT_HOOKS

# equivalence of a layout netlist with an earlier one of the same top, for an
# ECO that keeps the registers
NETLIST_EQUIVALENCE_RUN = TOP=$(TOP) GOLDEN=$(NETLIST_GOLDEN) CANDIDATE=$(NETLIST_CANDIDATE) \
	LIB_FILES="$(CELL_LIBS)" MACRO_LIB_FILES="$(MACRO_LIBS)" CLOCKS="$(CLOCKS)" THREADS=$(THREADS) BUDGET=1800 \
	bash $(CURDIR)/tools/netlist_equivalence.sh $(NETLIST_EQUIVALENCE_DIR)
