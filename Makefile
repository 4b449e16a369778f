# Pilaster-TRB build

LEVEL ?= lane
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

TOP = trb_$(LEVEL)
BUILD_DIR = $(CURDIR)/build/$(LEVEL)
REPORT_DIR = $(BUILD_DIR)/reports
LOG_DIR = $(BUILD_DIR)/logs
FLOW_DIR = $(CURDIR)/flow
SDC_FILE ?= $(CURDIR)/constraints/$(LEVEL)/flow.sdc

# sources of the level as the design file lists them
DESIGN_FILE = $(CURDIR)/designs/$(LEVEL).json
RTL_FILES ?= $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE)))

# kit views at the slow corner, LVT first
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VTS = LVT SLVT
CELL_LIBS = $(foreach vt,$(VTS),$(foreach kind,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*)))
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# macros of each level
MACROS_lane = fakeregfile_128x64
MACROS = $(MACROS_$(LEVEL))
MACRO_LIBS ?= $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS ?= $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

LIB_FILES = $(CELL_LIBS) $(MACRO_LIBS)
LEF_FILES = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# DFFHQx4 has no scan twin. Scan flops and clock gates come only from the
# RTL and the scan swap, so synthesis may not pick them.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
SYNTH_DONT_USE = $(DONT_USE) SDF* ICG*
SCAN_OUT_PORT = scan_out
CLOCKS_top = clk pclk
CLOCKS = $(or $(CLOCKS_$(LEVEL)),clk)

# the constraints source the sign-off command's procedures from here
SDC_HELPER_DIR = /opt/signoff

export LEVEL TOP THREADS BUILD_DIR REPORT_DIR FLOW_DIR PLATFORM_DIR SDC_FILE
export LIB_FILES LEF_FILES DONT_USE

include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.ONESHELL:
.PHONY: synth floorplan pins macros pdn taps scan_swap gplace dplace \
	checks equivalence ci ci-lane picture run clean

# A stage runs again only when the digest of its inputs' content differs
# from the one stamped at its last run, so that file dates never count.
# $(1) stage, $(2) input files, $(3) output that must exist
define stage_begin
@mkdir -p $(LOG_DIR) $(REPORT_DIR)
stamp=$(BUILD_DIR)/$(1).stamp
digest=$$({ sha256sum $(2) | cut -c1-64; echo "$(THREADS) $(STAGE_KEY)"; } | sha256sum | cut -c1-64)
if [ -f $(3) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$digest" ]; then
  echo "$(LEVEL) $(1): up to date"
  exit 0
fi
rm -f $$stamp
echo "$(LEVEL) $(1): running"
start=$$(date +%s)
endef

define stage_end
echo "$$digest" > $$stamp
echo "$(LEVEL) $(1): done in $$(( $$(date +%s) - start )) s"
endef

COMMON = $(FLOW_DIR)/common/load.tcl $(FLOW_DIR)/common/kit.tcl $(FLOW_DIR)/common/report.tcl \
	$(FLOW_DIR)/$(LEVEL)/settings.tcl $(SDC_FILE)
LEVEL_FILE = $(wildcard $(FLOW_DIR)/$(LEVEL)/$(1).*)

# $(1) stage script, $(2) stage
define layout
$(PNR) $(FLOW_DIR)/common/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(2).log
endef

synth:
	$(call stage_begin,1_synth,$(DESIGN_FILE) $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk \
		$(FLOW_DIR)/common/netlist_report.tcl $(FLOW_DIR)/common/report.tcl,$(BUILD_DIR)/1_synth.v)
	$(SYNTH_RUN) 2>&1 | tee $(LOG_DIR)/1_synth.log
	$(PNR) $(FLOW_DIR)/common/netlist_report.tcl 2>&1 | tee -a $(LOG_DIR)/1_synth.log
	$(call stage_end,1_synth)

floorplan: synth
	$(call stage_begin,2_floorplan,$(BUILD_DIR)/1_synth.v $(COMMON) \
		$(FLOW_DIR)/common/floorplan.tcl,$(BUILD_DIR)/2_floorplan.odb)
	$(call layout,floorplan,2_floorplan)
	$(call stage_end,2_floorplan)

pins: floorplan
	$(call stage_begin,3_pins,$(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/2_floorplan.json $(COMMON) \
		$(FLOW_DIR)/common/pins.tcl $(FLOW_DIR)/common/pin_plan.py $(call LEVEL_FILE,pins),$(BUILD_DIR)/3_pins.odb)
	$(PYTHON) $(FLOW_DIR)/$(LEVEL)/pins.py $(BUILD_DIR)/2_floorplan.json $(BUILD_DIR)/3_pins.tcl
	$(call layout,pins,3_pins)
	$(call stage_end,3_pins)

macros: pins
	$(call stage_begin,4_macros,$(BUILD_DIR)/3_pins.odb $(COMMON) \
		$(FLOW_DIR)/common/macros.tcl $(call LEVEL_FILE,macros),$(BUILD_DIR)/4_macros.odb)
	$(call layout,macros,4_macros)
	$(call stage_end,4_macros)

pdn: macros
	$(call stage_begin,5_pdn,$(BUILD_DIR)/4_macros.odb $(COMMON) \
		$(FLOW_DIR)/common/pdn.tcl $(call LEVEL_FILE,pdn),$(BUILD_DIR)/5_pdn.odb)
	$(call layout,pdn,5_pdn)
	$(call stage_end,5_pdn)

taps: pdn
	$(call stage_begin,6_taps,$(BUILD_DIR)/5_pdn.odb $(COMMON) \
		$(FLOW_DIR)/common/taps.tcl,$(BUILD_DIR)/6_taps.odb)
	$(call layout,taps,6_taps)
	$(call stage_end,6_taps)

scan_swap: taps
	$(call stage_begin,7_scan_swap,$(BUILD_DIR)/6_taps.odb $(COMMON) \
		$(FLOW_DIR)/common/scan_swap.tcl,$(BUILD_DIR)/7_scan_swap.odb)
	$(call layout,scan_swap,7_scan_swap)
	$(call stage_end,7_scan_swap)

gplace: scan_swap
	$(call stage_begin,8_gplace,$(BUILD_DIR)/7_scan_swap.odb $(COMMON) \
		$(FLOW_DIR)/common/gplace.tcl $(FLOW_DIR)/common/scan_stitch.tcl,$(BUILD_DIR)/8_gplace.odb)
	$(call layout,gplace,8_gplace)
	$(call stage_end,8_gplace)

dplace: gplace
	$(call stage_begin,9_dplace,$(BUILD_DIR)/8_gplace.odb $(COMMON) \
		$(FLOW_DIR)/common/dplace.tcl,$(BUILD_DIR)/9_dplace.odb)
	$(call layout,dplace,9_dplace)
	$(call stage_end,9_dplace)

# CI: the flow through global placement, its checks and the netlist's proof
CHECK_DB ?= $(BUILD_DIR)/8_gplace.odb
checks: gplace
	mkdir -p $(LOG_DIR)
	CHECK_DB=$(CHECK_DB) $(PNR) $(FLOW_DIR)/common/checks.tcl 2>&1 | tee $(LOG_DIR)/checks.log

EQ_NETLIST ?= $(BUILD_DIR)/8_gplace.v
equivalence: gplace
	$(call stage_begin,10_equivalence,$(EQ_NETLIST) $(DESIGN_FILE) $(RTL_FILES) tools/equivalence.sh \
		tools/strip_ports.py tools/tools.mk,$(BUILD_DIR)/10_equivalence.ok)
	rm -f $(BUILD_DIR)/10_equivalence.ok
	$(EQUIVALENCE_RUN) 2>&1 | tee $(LOG_DIR)/10_equivalence.log
	touch $(BUILD_DIR)/10_equivalence.ok
	$(call stage_end,10_equivalence)

ci: checks equivalence

ci-lane:
	$(MAKE) LEVEL=lane ci

# placed layout as a picture
PICTURE ?= $(CURDIR)/runs/$(LEVEL)_placed.png
picture: dplace
	mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE=$(PICTURE) DEF_FILE=$(BUILD_DIR)/9_dplace.def \
		openroad -no_init -no_splash -exit $(FLOW_DIR)/common/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log

clean:
	rm -rf $(BUILD_DIR)

# a script of your own with the flow's settings, for inspection
run:
	$(PNR) $(SCRIPT)
