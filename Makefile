# Pilaster-TRB build

LEVEL ?= lane
# Threads of each level's layout runs. The results repeat exactly only at a
# fixed count. The partitions' counts let both run side by side.
THREADS_lane = 5
THREADS_distributor = 4
THREADS_top = 8
THREADS = $(or $(THREADS_$(LEVEL)),8)
FLOW_HOME ?= /opt/orfs/flow
# Core clock grade that the layout is built for, in MHz. One layout serves
# both grades, so it is built for the faster one.
GRADE ?= 1200
GRADE_FILE = $(CURDIR)/constraints/grade.tcl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

TOP = trb_$(LEVEL)
BUILD_DIR = $(CURDIR)/build/$(LEVEL)
REPORT_DIR = $(BUILD_DIR)/reports
LOG_DIR = $(BUILD_DIR)/logs
FLOW_DIR = $(CURDIR)/flow
# Set, not defaulted: a sub-make of another level would otherwise inherit the
# exported file of its parent.
SDC_FILE = $(CURDIR)/constraints/$(LEVEL)/flow.sdc

# Synthesis comes before the scan swap, so it is timed in func mode, with the
# scan enable and test mode held at 0 as sign-off holds them
FUNC_SDC_FILE ?= $(CURDIR)/constraints/$(LEVEL)/func.sdc

# sources of the level as the design file lists them
DESIGN_FILE = $(or $(DESIGN_FILE_$(LEVEL)),$(CURDIR)/designs/$(LEVEL).json)
RTL_FILES ?= $(or $(RTL_FILES_$(LEVEL)),$(addprefix $(CURDIR)/,$(shell $(PYTHON) -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE))))

# The top's design holds the whole RTL, but the top synthesizes only its own
# modules, because the partitions come in as macros
DESIGN_FILE_top = $(CURDIR)/design.json
RTL_FILES_top = $(addprefix $(CURDIR)/rtl/,trb_pkg.sv trb_clock_gate.sv trb_sync2.sv trb_reset_sync.sv \
	trb_loop_filter.sv trb_output_stage.sv trb_apb_bridge.sv trb_regs.sv trb_top.sv)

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
MACRO_LIBS ?= $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib) $(call partition_views,_SS.lib)
MACRO_LEFS ?= $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(call partition_views,.lef)

# The top's partitions are macros too. The top's settings choose their views,
# those of the placed partitions until the routed ones exist.
PARTITIONS_top = lane distributor
PARTITIONS = $(PARTITIONS_$(LEVEL))
PARTITION_VIEWS := $(shell sed -n 's/^set partition_views //p' $(FLOW_DIR)/$(LEVEL)/settings.tcl 2>/dev/null)
partition_views = $(foreach level,$(PARTITIONS),$(CURDIR)/build/$(level)/$(PARTITION_VIEWS)/trb_$(level)$(1))
PARTITION_VIEW_FILES = $(call partition_views,_SS.lib) $(call partition_views,.lef)
VIEW_TARGET_views_placed = placed_views
VIEW_TARGET_views = views
ifneq ($(PARTITIONS),)
MACRO_LIBS_TYPICAL = $(call partition_views,_TT.lib)
MACRO_LIBS_FAST = $(call partition_views,_FF.lib)
endif

LIB_FILES = $(CELL_LIBS) $(MACRO_LIBS)
LEF_FILES = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# kit views at the fast and typical corners, for the clock tree, routing and
# the timing views. A macro with one view only gives it at every corner.
corner_libs = $(foreach vt,$(VTS),$(foreach kind,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_*.lib*)))
MACRO_LIBS_FAST ?= $(MACRO_LIBS)
MACRO_LIBS_TYPICAL ?= $(MACRO_LIBS)
LIB_FILES_FAST = $(call corner_libs,FF) $(MACRO_LIBS_FAST)
LIB_FILES_TYPICAL = $(call corner_libs,TT) $(MACRO_LIBS_TYPICAL)

# cell layouts for the GDS, and the macros that the kit ships without one
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
MACRO_GDS_top = $(foreach level,$(PARTITIONS),$(CURDIR)/build/$(level)/final.gds)
MACRO_GDS ?= $(MACRO_GDS_$(LEVEL))
GDS_ALLOW_EMPTY_lane = fakeregfile_128x64
GDS_ALLOW_EMPTY_top = fakeregfile_128x64
GDS_ALLOW_EMPTY ?= $(GDS_ALLOW_EMPTY_$(LEVEL))
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
# the Python that has the layout editor's module
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# DFFHQx4 has no scan twin. Scan flops and clock gates come only from the
# RTL and the scan swap, so synthesis may not pick them.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
SYNTH_DONT_USE = $(DONT_USE) SDF* ICG*
SCAN_OUT_PORT = scan_out
CLOCKS_top = clk pclk
CLOCKS = $(or $(CLOCKS_$(LEVEL)),clk)

# the constraints source the sign-off command's procedures from here
SDC_HELPER_DIR = /opt/signoff

export GRADE LEVEL TOP THREADS BUILD_DIR REPORT_DIR FLOW_DIR PLATFORM_DIR SDC_FILE
export LIB_FILES LEF_FILES DONT_USE LIB_FILES_FAST LIB_FILES_TYPICAL

include tools/tools.mk
include model/model.mk
include flow/handoff.mk
include eco/eco.mk

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.ONESHELL:
.PHONY: synth floorplan pins macros pdn taps scan_swap gplace dplace \
	cts grt drt gds views handoff routed_picture \
	checks equivalence routed_equivalence routed_equivalence_run ci ci-lane picture run clean \
	placed_views groute congestion_picture timing_func simulate \
	flat_timing floorplan_placed signoff release small_picture spare_reach spare_picture

# A stage runs again only when the digest of its inputs' content differs
# from the one stamped at its last run, so that file dates never count.
# $(1) stage, $(2) input files, $(3) output that must exist
define stage_begin
@mkdir -p $(LOG_DIR) $(REPORT_DIR)
stamp=$(BUILD_DIR)/$(1).stamp
digest=$$({ sha256sum $(2) | cut -c1-64; echo "$(THREADS) $(GRADE) $(STAGE_KEY)"; } | sha256sum | cut -c1-64)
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

COMMON = $(FLOW_DIR)/common/load.tcl $(FLOW_DIR)/common/kit.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/landings.tcl \
	$(FLOW_DIR)/common/spares.tcl \
	$(FLOW_DIR)/$(LEVEL)/settings.tcl $(SDC_FILE) $(GRADE_FILE) $(PARTITION_VIEW_FILES) $(LAYOUT_HOOKS)
LEVEL_FILE = $(wildcard $(FLOW_DIR)/$(LEVEL)/$(1).*)

# $(1) stage script, $(2) stage
define layout
$(PNR) $(FLOW_DIR)/common/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(2).log
endef

synth: $(PARTITION_VIEW_FILES)
	$(call stage_begin,1_synth,$(DESIGN_FILE) $(RTL_FILES) $(SDC_FILE) $(FUNC_SDC_FILE) $(GRADE_FILE) tools/synth.tcl tools/tools.mk \
		$(FLOW_DIR)/common/netlist_report.tcl $(FLOW_DIR)/common/report.tcl $(PARTITION_VIEW_FILES),$(BUILD_DIR)/1_synth.v)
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

# Clock tree with port buffers and the macros' own clock leaves, then
# repair at the slow and fast corners
cts: dplace
	$(call stage_begin,11_cts,$(BUILD_DIR)/9_dplace.odb $(COMMON) \
		$(FLOW_DIR)/common/cts.tcl,$(BUILD_DIR)/11_cts.odb)
	$(call layout,cts,11_cts)
	$(call stage_end,11_cts)

# Global route after the tree, with repair on its wires and its congestion
# map. It fails on overflow or timing far from met, so that detailed routing
# never starts from either.
grt: cts
	$(call stage_begin,12_grt,$(BUILD_DIR)/11_cts.odb $(COMMON) \
		$(FLOW_DIR)/common/grt.tcl $(FLOW_DIR)/common/congestion_map.py,$(BUILD_DIR)/12_grt.odb)
	$(call layout,grt,12_grt)
	$(PYTHON) $(FLOW_DIR)/common/congestion_map.py $(BUILD_DIR)/12_grt.def $(REPORT_DIR)/12_grt.guide \
		$(REPORT_DIR)/12_grt_route.rpt $(REPORT_DIR)/12_grt_congestion.rpt $(REPORT_DIR)/12_grt_congestion.png \
		2>&1 | tee -a $(LOG_DIR)/12_grt.log
	$(call stage_end,12_grt)

# detailed route, fill and the final database, DEF, netlist and parasitics
drt: grt
	$(call stage_begin,13_drt,$(BUILD_DIR)/12_grt.odb $(COMMON) \
		$(FLOW_DIR)/common/drt.tcl $(call LEVEL_FILE,eco),$(BUILD_DIR)/final.odb)
	$(call layout,drt,13_drt)
	$(call stage_end,13_drt)

gds: drt
	$(call stage_begin,14_gds,$(BUILD_DIR)/final.def $(FLOW_DIR)/common/gds_merge.py $(KLAYOUT_TECH) \
		$(CELL_GDS) $(MACRO_GDS),$(BUILD_DIR)/final.gds)
	$(LAYOUT_PYTHON) $(FLOW_DIR)/common/gds_merge.py --tech $(KLAYOUT_TECH) --def $(BUILD_DIR)/final.def \
		--top $(TOP) --allow-empty "$(GDS_ALLOW_EMPTY)" --out $(BUILD_DIR)/final.gds \
		$(addprefix --lef ,$(LEF_FILES)) $(CELL_GDS) $(MACRO_GDS) 2>&1 | tee $(LOG_DIR)/14_gds.log
	$(call stage_end,14_gds)

# Abstract and timing views of a hardened level, for the level above it. Each
# corner is written in a session of its own, with only its libraries loaded.
VIEW_DIR = $(BUILD_DIR)/views
VIEW_SDC ?= $(CURDIR)/constraints/$(LEVEL)/func.sdc
VIEW_CORNERS = SS:LIB_FILES TT:LIB_FILES_TYPICAL FF:LIB_FILES_FAST
views: drt
	$(call stage_begin,15_views,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(VIEW_SDC) $(COMMON) \
		$(FLOW_DIR)/common/views.tcl $(FLOW_DIR)/common/supply_pins.py,$(VIEW_DIR)/$(TOP)_FF.lib)
	rm -f $(LOG_DIR)/15_views.log
	for view in $(VIEW_CORNERS); do
	  VIEW_CORNER=$${view%%:*} VIEW_LIBS=$${view#*:} VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_SDC) \
	    $(PNR) $(FLOW_DIR)/common/views.tcl 2>&1 | tee -a $(LOG_DIR)/15_views.log
	done
	$(PYTHON) $(FLOW_DIR)/common/supply_pins.py $(VIEW_DIR)/$(TOP).lef 2>&1 | tee -a $(LOG_DIR)/15_views.log
	$(call stage_end,15_views)

# what the level above takes from a routed level
handoff: gds views

# CI: the flow through detailed placement, its checks and the netlist's
# proof. Utilization is judged on the detailed placement, as the floorplan
# targets it, and the placed views need that stage anyway. At 0.8333 ns the
# lane's global placement holds the timing repair's extra buffers and reads
# 54.0%, which detailed placement takes back to 53.8%.
CHECK_DB ?= $(BUILD_DIR)/9_dplace.odb
CHECK_DEF ?= $(CHECK_DB:.odb=.def)
checks: dplace
	mkdir -p $(LOG_DIR)
	CHECK_DB=$(CHECK_DB) $(PNR) $(FLOW_DIR)/common/checks.tcl 2>&1 | tee $(LOG_DIR)/checks.log
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py $(LEVEL) $(CHECK_DEF) --lef $(LEF_FILES) 2>&1 | tee -a $(LOG_DIR)/checks.log

EQ_NETLIST ?= $(BUILD_DIR)/8_gplace.v
equivalence: gplace
	$(call stage_begin,10_equivalence,$(EQ_NETLIST) $(DESIGN_FILE) $(RTL_FILES) tools/equivalence.sh \
		tools/strip_ports.py tools/tools.mk,$(BUILD_DIR)/10_equivalence.ok)
	rm -f $(BUILD_DIR)/10_equivalence.ok
	$(EQUIVALENCE_RUN) 2>&1 | tee $(LOG_DIR)/10_equivalence.log
	touch $(BUILD_DIR)/10_equivalence.ok
	$(call stage_end,10_equivalence)

# The routed netlist with the RTL, by the same proof, for every level and for
# B0 (eco/eco.mk). The run target takes the netlist in BUILD_DIR and the
# synthesis stages in EQ_STAGES, so that B0's folder can use A0's.
routed_equivalence: drt
	$(MAKE) --no-print-directory routed_equivalence_run

routed_equivalence_run: EQ_NETLIST = $(BUILD_DIR)/final.v
routed_equivalence_run: EQ_DIR = $(BUILD_DIR)/routed_equivalence
routed_equivalence_run:
	$(call stage_begin,16_equivalence,$(EQ_NETLIST) $(DESIGN_FILE) $(RTL_FILES) $(MACRO_LIBS) \
		tools/equivalence.sh tools/strip_ports.py tools/tools.mk,$(BUILD_DIR)/16_equivalence.ok)
	rm -f $(BUILD_DIR)/16_equivalence.ok
	$(EQUIVALENCE_RUN) 2>&1 | tee $(LOG_DIR)/16_equivalence.log
	touch $(BUILD_DIR)/16_equivalence.ok
	$(call stage_end,16_equivalence)

# Continuous integration, at the 1.2 GHz grade that the layout is built
# for: the lock of every configuration, the function checks of every level
# side by side, then the mutants and the coverage beside the lane's flow
# through detailed placement with its checks and its proof, and the early
# sign-off of every level. The top is synthesized on the views of the
# placed partitions, which CI builds in a minute. Each job writes its own
# log, printed when it ends, and every job runs after a miss.
CI_OUT = build/signoff_ci
CI_CONFIGS = lane distributor top top_b0 lane_1200 distributor_1200 top_1200 top_b0_1200
CI_LEVELS = lane_1200 distributor_1200 top_1200
CI_MUTANT_THREADS = 8
ci:
	mkdir -p $(CI_OUT)
	failed=""
	ci_wait() {
	  for job in "$$@"; do
	    wait "$${pid[$$job]}" || failed="$$failed $$job"
	    echo "ci: $$job ended"
	    cat $(CI_OUT)/$$job.log
	  done
	}
	declare -A pid

	$(MAKE) model
	for config in $(CI_CONFIGS); do
	  signoff run signoff/$$config.toml --only lock --out $(CI_OUT)/$${config}_lock || failed="$$failed lock:$$config"
	done

	# function checks of every level side by side
	for config in $(CI_LEVELS); do
	  signoff run signoff/$$config.toml --only design,bench --out $(CI_OUT)/$$config > $(CI_OUT)/$$config.log 2>&1 &
	  pid[$$config]=$$!
	done
	ci_wait $(CI_LEVELS)

	# mutants and coverage beside the flow
	signoff run signoff/top_1200.toml --only mutants,coverage -j $(CI_MUTANT_THREADS) --out $(CI_OUT)/mutants \
	  > $(CI_OUT)/mutants.log 2>&1 &
	pid[mutants]=$$!
	{
	  $(MAKE) LEVEL=lane ci-level
	  $(MAKE) LEVEL=distributor checks placed_views
	  $(MAKE) LEVEL=lane placed_views
	  $(MAKE) LEVEL=top PARTITION_VIEWS=views_placed synth
	  signoff run signoff/lane_1200.toml --early build/lane/8_gplace.def --out $(CI_OUT)/lane_early
	  signoff run signoff/distributor_1200.toml --early build/distributor/8_gplace.def --out $(CI_OUT)/distributor_early
	  signoff run signoff/top_1200.toml --early build/top/1_synth.v --out $(CI_OUT)/top_early
	} > $(CI_OUT)/flow.log 2>&1 &
	pid[flow]=$$!
	ci_wait flow mutants

	if [ -n "$$failed" ]; then
	  echo "ci: FAIL ($${failed# })"
	  exit 1
	fi
	echo "ci: PASS"

ci-level: checks equivalence

ci-lane:
	$(MAKE) LEVEL=lane ci-level

# Timing and abstract views of a placed partition, which the top reads until
# the routed views exist. Each corner is written in a session of its own.
PLACED_VIEW_DIR = $(BUILD_DIR)/views_placed
placed_views: dplace
	$(call stage_begin,placed_views,$(BUILD_DIR)/9_dplace.odb $(COMMON) \
		$(FLOW_DIR)/top/partition_views.tcl $(FLOW_DIR)/common/supply_pins.py,$(PLACED_VIEW_DIR)/$(TOP).lef)
	rm -f $(LOG_DIR)/placed_views.log
	for view in $(VIEW_CORNERS); do
	  VIEW_CORNER=$${view%%:*} VIEW_LIBS=$${view#*:} VIEW_STAGE=9_dplace VIEW_DIR=$(PLACED_VIEW_DIR) \
	    $(PNR) $(FLOW_DIR)/top/partition_views.tcl 2>&1 | tee -a $(LOG_DIR)/placed_views.log
	done
	$(PYTHON) $(FLOW_DIR)/common/supply_pins.py $(PLACED_VIEW_DIR)/$(TOP).lef 2>&1 | tee -a $(LOG_DIR)/placed_views.log
	$(call stage_end,placed_views)

# The views that the top reads are built at their partition's own level
partition_of = $(lastword $(subst /, ,$(dir $(patsubst %/,%,$(dir $(1))))))
$(PARTITION_VIEW_FILES):
	@echo "make: no $@, build it with make LEVEL=$(call partition_of,$@) $(VIEW_TARGET_$(PARTITION_VIEWS))" >&2
	exit 1

# Global route of the placed level, which fails on any crowded gcell, with
# its congestion map
groute: dplace
	$(call stage_begin,10_groute,$(BUILD_DIR)/9_dplace.odb $(COMMON) $(FLOW_DIR)/common/groute.tcl \
		$(FLOW_DIR)/common/congestion_map.py,$(REPORT_DIR)/10_groute_congestion.png)
	$(call layout,groute,10_groute)
	$(PYTHON) $(FLOW_DIR)/common/congestion_map.py $(BUILD_DIR)/9_dplace.def $(REPORT_DIR)/10_groute.guide \
		$(REPORT_DIR)/10_groute.rpt $(REPORT_DIR)/10_groute_congestion.rpt $(REPORT_DIR)/10_groute_congestion.png \
		2>&1 | tee -a $(LOG_DIR)/10_groute.log
	$(call stage_end,10_groute)

CONGESTION_PICTURE ?= $(CURDIR)/runs/$(LEVEL)_congestion.png
congestion_picture: groute
	mkdir -p $(dir $(CONGESTION_PICTURE))
	cp $(REPORT_DIR)/10_groute_congestion.png $(CONGESTION_PICTURE)

# Placed timing in func mode at the slow corner
timing_func: dplace
	mkdir -p $(LOG_DIR)
	TIMING_STAGE=9_dplace FUNC_SDC_FILE=$(FUNC_SDC_FILE) $(PNR) $(FLOW_DIR)/common/timing_func.tcl 2>&1 \
		| tee $(LOG_DIR)/timing_func.log

# placed layout as a picture
PICTURE ?= $(CURDIR)/runs/$(LEVEL)_placed.png
picture: dplace
	mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE=$(PICTURE) DEF_FILE=$(BUILD_DIR)/9_dplace.def \
		openroad -no_init -no_splash -exit $(FLOW_DIR)/common/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log

# routed layout as a picture
ROUTED_PICTURE ?= $(CURDIR)/runs/$(LEVEL)_routed.png
routed_picture: drt
	mkdir -p $(dir $(ROUTED_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE=$(ROUTED_PICTURE) DEF_FILE=$(BUILD_DIR)/final.def \
		openroad -no_init -no_splash -exit $(FLOW_DIR)/common/picture.tcl 2>&1 | tee $(LOG_DIR)/routed_picture.log

# small routed picture for the README, half a micron a pixel
SMALL_PICTURE ?= $(CURDIR)/runs/$(LEVEL)_routed_small.png
small_picture: drt
	QT_QPA_PLATFORM=offscreen PICTURE=$(SMALL_PICTURE) PICTURE_RESOLUTION=0.5 DEF_FILE=$(BUILD_DIR)/final.def \
		openroad -no_init -no_splash -exit $(FLOW_DIR)/common/picture.tcl 2>&1 | tee $(LOG_DIR)/small_picture.log

# routed spare cells alone, with the macros, as a picture
SPARE_PICTURE ?= $(CURDIR)/runs/$(LEVEL)_spares.png
spare_picture:
	mkdir -p $(dir $(SPARE_PICTURE)) $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE=$(SPARE_PICTURE) PICTURE_ONLY='spare_*' PICTURE_RESOLUTION=0.25 \
		DEF_FILE=$(BUILD_DIR)/final.def openroad -no_init -no_splash -exit $(FLOW_DIR)/common/picture.tcl 2>&1 \
		| tee $(LOG_DIR)/spare_picture.log

# simulation of the sources that SIM_LIST names, with SIM_TOP as the bench
simulate:
	$(SIM_RUN)

# Flat timing of the routed hierarchy in func mode, setup at the slow corner
# and hold at the fast one, from each level's netlist and parasitics as its
# sign-off run exported them, so after the runs of lane, distributor and top
FLAT_DIR ?= $(CURDIR)/build/checks/flat_timing
FLAT_TOP_RUN ?= $(CURDIR)/build/signoff/top
FLAT_HANDOFF_SDC ?= $(CURDIR)/build/handoff/A0/trb_top_func.sdc
FLAT_MACRO_LIBS = $(foreach macro,$(MACROS_lane),$(LIB_DIR)/$(macro).lib)
flat_timing:
	mkdir -p $(FLAT_DIR)
	FLAT_LANE_RUN=$(CURDIR)/build/signoff/lane FLAT_DISTRIBUTOR_RUN=$(CURDIR)/build/signoff/distributor \
		FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_HANDOFF_SDC=$(FLAT_HANDOFF_SDC) \
		FLAT_REPORTS=$(FLAT_DIR) \
		FLAT_SLOW_LIBS="$(CELL_LIBS) $(FLAT_MACRO_LIBS)" FLAT_FAST_LIBS="$(call corner_libs,FF) $(FLAT_MACRO_LIBS)" \
		$(PNR) $(CURDIR)/checks/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/flat_timing.log

# Wire delay at SS over the spare groups' reach, driven by an inverter and
# by a spare NAND2
SPARE_REACH_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*) \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_*.lib*)
spare_reach:
	$(PYTHON) flow/spare_reach.py --liberty $(word 1,$(SPARE_REACH_LIBS)) --rc $(PLATFORM_DIR)/setRC.tcl \
	  --cell INVx1_ASAP7_75t_L
	$(PYTHON) flow/spare_reach.py --liberty $(word 2,$(SPARE_REACH_LIBS)) --rc $(PLATFORM_DIR)/setRC.tcl \
	  --cell NAND2x1_ASAP7_75t_L

# Floorplan and scan targets, held on the detailed placement: utilization
# is a sizing target of the floorplan, and pins, macros and chains don't
# move after it. The routed figures are recorded by the sign-off runs.
floorplan_placed:
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py $(LEVEL) $(BUILD_DIR)/9_dplace.def --lef $(LEF_FILES)

# Sign-off from a clean checkout: every level to GDS at the 1.2 GHz grade,
# the partitions side by side and their views before the top, revision B0
# from A0's routed top with its proof, the proofs of the routed netlists,
# the hand-off views of both revisions and grades, the sign-off command on
# each configuration of both grades in turn, then the project's own checks
# on both revisions at both grades. Every run and check goes ahead after a
# miss, and the target fails at the end unless every configuration gives
# SIGNOFF PASS and every check passes.
TOP_PARTITION_VIEWS := $(shell sed -n 's/^set partition_views //p' $(FLOW_DIR)/top/settings.tcl)
SIGNOFF_RUNS = $(CURDIR)/build/signoff
# Configurations in groups that run side by side, each with its cores. The
# tops read the partitions' runs, so the partitions go first.
SIGNOFF_GROUPS = lane,distributor,lane_1200,distributor_1200:3 top,top_1200:6 top_b0,top_b0_1200:6
SIGNOFF_CONFIGS = $(subst $(comma), ,$(foreach group,$(SIGNOFF_GROUPS),$(firstword $(subst :, ,$(group)))))
comma = ,
SIGNOFF_ARGS ?=
signoff:
	failed=""
	run_check() {
	  echo "signoff: $$1"
	  "$${@:2}" || failed="$$failed $$1"
	}

	# A fresh checkout has no build folder yet
	mkdir -p build

	# partitions side by side, then the top and B0
	$(MAKE) --no-print-directory LEVEL=lane gds views $(VIEW_TARGET_$(TOP_PARTITION_VIEWS)) > build/lane.make.log 2>&1 &
	lane=$$!
	$(MAKE) --no-print-directory LEVEL=distributor gds views $(VIEW_TARGET_$(TOP_PARTITION_VIEWS)) \
	  > build/distributor.make.log 2>&1 &
	distributor=$$!
	wait $$lane
	wait $$distributor
	tail -n 3 build/lane.make.log build/distributor.make.log
	$(MAKE) --no-print-directory LEVEL=top gds
	$(MAKE) --no-print-directory b0

	# proofs of every routed netlist with the RTL, and of B0 against A0
	run_check b0_equivalence $(MAKE) --no-print-directory b0_equivalence
	for level in lane distributor top; do
	  run_check routed_equivalence_$$level $(MAKE) --no-print-directory LEVEL=$$level routed_equivalence
	done
	run_check routed_equivalence_b0 $(MAKE) --no-print-directory b0_routed_equivalence
	run_check handoff $(MAKE) --no-print-directory handoff_top
	mkdir -p $(SIGNOFF_RUNS)

	# sign-off command, a group of configurations at a time
	for group in $(SIGNOFF_GROUPS); do
	  configs=$${group%%:*}
	  pids=()
	  for config in $${configs//,/ }; do
	    echo "signoff: signoff run signoff/$$config.toml -j $${group#*:}"
	    signoff run signoff/$$config.toml --out $(SIGNOFF_RUNS)/$$config -j $${group#*:} $(SIGNOFF_ARGS) \
	      > $(SIGNOFF_RUNS)/$$config.log 2>&1 &
	    pids+=($$!)
	  done
	  wait "$${pids[@]}" || true
	  for config in $${configs//,/ }; do
	    tail -n 1 $(SIGNOFF_RUNS)/$$config.log
	    case "$$(tail -n 1 $(SIGNOFF_RUNS)/$$config.log)" in
	      "SIGNOFF PASS"*) ;;
	      "SIGNOFF OPEN"*) failed="$$failed open:$$config" ;;
	      *) failed="$$failed signoff:$$config" ;;
	    esac
	  done
	done

	# own checks of what the command does not measure, on both revisions
	# and at both grades, and the tables of spares for a later metal-only
	# change
	run_check own_checks_a0 $(MAKE) --no-print-directory own_checks_a0
	run_check own_checks_b0 $(MAKE) --no-print-directory own_checks_b0
	run_check spares_handoff $(MAKE) --no-print-directory spares_handoff

	if [ -n "$$failed" ]; then
	  echo "signoff: FAIL ($${failed# })"
	  exit 1
	fi
	echo "signoff: PASS, every configuration signed off and every own check passed"

# Release bars on every configuration, after make signoff in the same
# build, a group at a time as make signoff runs them
RELEASE_RUNS = build/signoff_release
release:
	mkdir -p $(RELEASE_RUNS)
	failed=""
	for group in $(SIGNOFF_GROUPS); do
	  configs=$${group%%:*}
	  pids=()
	  for config in $${configs//,/ }; do
	    echo "release: signoff run signoff/$$config.toml --release -j $${group#*:}"
	    signoff run signoff/$$config.toml --release --out $(RELEASE_RUNS)/$$config -j $${group#*:} \
	      > $(RELEASE_RUNS)/$$config.log 2>&1 &
	    pids+=($$!)
	  done
	  wait "$${pids[@]}" || true
	  for config in $${configs//,/ }; do
	    tail -n 1 $(RELEASE_RUNS)/$$config.log
	    case "$$(tail -n 1 $(RELEASE_RUNS)/$$config.log)" in
	      "SIGNOFF PASS"*) ;;
	      *) failed="$$failed $$config" ;;
	    esac
	  done
	done
	if [ -n "$$failed" ]; then
	  echo "release: FAIL ($${failed# })"
	  exit 1
	fi
	echo "release: PASS on every configuration"

clean:
	rm -rf $(BUILD_DIR)

# a script of your own with the flow's settings, for inspection
run:
	$(PNR) $(SCRIPT)

include checks/checks.mk
