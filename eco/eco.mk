# Revision B0, the outline shrink of the routed top

# A0's routed top, B0's build folder, and the builds whose partition views
# and GDS B0 reads
B0_FROM ?= $(CURDIR)/build/top
B0_DIR ?= $(CURDIR)/build/top_b0
B0_PARTITIONS ?= $(CURDIR)/build
ECO_DIR = $(CURDIR)/eco

b0_views = $(foreach level,lane distributor,$(B0_PARTITIONS)/$(level)/$(TOP_PARTITION_VIEWS)/trb_$(level)$(1))

# The stages run in a make of their own, at the top level, with B0's folder
# as the build folder
B0_MAKE = $(MAKE) --no-print-directory LEVEL=top BUILD_DIR=$(B0_DIR) B0_FROM=$(B0_FROM) \
	MACRO_LIBS="$(call b0_views,_SS.lib)" MACRO_LIBS_TYPICAL="$(call b0_views,_TT.lib)" \
	MACRO_LIBS_FAST="$(call b0_views,_FF.lib)" MACRO_LEFS="$(call b0_views,.lef)" \
	PARTITION_VIEW_FILES="$(call b0_views,_SS.lib) $(call b0_views,.lef)" \
	MACRO_GDS="$(foreach level,lane distributor,$(B0_PARTITIONS)/$(level)/final.gds)"

.PHONY: b0 b0_start b0_outline b0_route b0_gds b0_equivalence b0_routed_equivalence b0_proof b0_check b0_picture b0_picture_run

# B0 starts from A0's routed top, which make brings up to date first unless
# B0_FROM names another
b0: $(if $(filter $(CURDIR)/build/top,$(B0_FROM)),b0_start)
	$(B0_MAKE) b0_gds

b0_start:
	$(MAKE) --no-print-directory LEVEL=top drt

# New outline, pins, power grid and end caps, and the control logic moved
# into the room east of lane 3
b0_outline:
	$(call stage_begin,b0_outline,$(B0_FROM)/final.odb $(COMMON) $(FLOW_DIR)/top/pdn.tcl \
		$(ECO_DIR)/outline.tcl,$(BUILD_DIR)/1_outline.odb)
	B0_START=$(B0_FROM)/final.odb $(PNR) $(ECO_DIR)/outline.tcl 2>&1 | tee $(LOG_DIR)/1_outline.log
	$(call stage_end,b0_outline)

# Routes of the changed nets, repair on extracted wires, fill and the final
# files
b0_route: b0_outline
	$(call stage_begin,b0_route,$(BUILD_DIR)/1_outline.odb $(COMMON) $(ECO_DIR)/route.tcl,$(BUILD_DIR)/final.odb)
	$(PNR) $(ECO_DIR)/route.tcl 2>&1 | tee $(LOG_DIR)/2_route.log
	$(call stage_end,b0_route)

b0_gds: b0_route
	$(call stage_begin,b0_gds,$(BUILD_DIR)/final.def $(FLOW_DIR)/common/gds_merge.py $(KLAYOUT_TECH) \
		$(CELL_GDS) $(MACRO_GDS),$(BUILD_DIR)/final.gds)
	$(LAYOUT_PYTHON) $(FLOW_DIR)/common/gds_merge.py --tech $(KLAYOUT_TECH) --def $(BUILD_DIR)/final.def \
		--top $(TOP) --allow-empty "$(GDS_ALLOW_EMPTY)" --out $(BUILD_DIR)/final.gds \
		$(addprefix --lef ,$(LEF_FILES)) $(CELL_GDS) $(MACRO_GDS) 2>&1 | tee $(LOG_DIR)/3_gds.log
	$(call stage_end,b0_gds)

# B0's final netlist against A0's, register by register
NETLIST_GOLDEN = $(B0_FROM)/final.v
NETLIST_CANDIDATE = $(BUILD_DIR)/final.v
NETLIST_EQUIVALENCE_DIR = $(BUILD_DIR)/equivalence

b0_equivalence: b0
	$(B0_MAKE) b0_proof

b0_proof:
	$(call stage_begin,b0_equivalence,$(NETLIST_GOLDEN) $(NETLIST_CANDIDATE) $(MACRO_LIBS) \
		tools/netlist_equivalence.sh tools/tools.mk,$(BUILD_DIR)/b0_equivalence.ok)
	rm -f $(BUILD_DIR)/b0_equivalence.ok
	$(NETLIST_EQUIVALENCE_RUN) 2>&1 | tee $(LOG_DIR)/b0_equivalence.log
	touch $(BUILD_DIR)/b0_equivalence.ok
	$(call stage_end,b0_equivalence)

# B0's routed netlist with the RTL, with A0's synthesis stages as hints
b0_routed_equivalence: b0
	$(B0_MAKE) EQ_STAGES=$(B0_FROM)/stages routed_equivalence_run

# Outline, pins, control logic and the channel limit of B0 against A0, by
# the floorplan check's B0 mode
b0_check: b0
	$(MAKE) --no-print-directory LEVEL=top own_floorplan_b0

# B0's routed layout as pictures, the small one for the README
B0_PICTURE ?= $(CURDIR)/runs/top_b0_routed.png
B0_SMALL_PICTURE ?= $(CURDIR)/runs/top_b0_routed_small.png
b0_picture: b0
	$(B0_MAKE) b0_picture_run

b0_picture_run:
	mkdir -p $(BUILD_DIR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE=$(B0_PICTURE) DEF_FILE=$(BUILD_DIR)/final.def \
		openroad -no_init -no_splash -exit $(FLOW_DIR)/common/picture.tcl 2>&1 | tee $(BUILD_DIR)/logs/picture.log
	QT_QPA_PLATFORM=offscreen PICTURE=$(B0_SMALL_PICTURE) PICTURE_RESOLUTION=0.5 DEF_FILE=$(BUILD_DIR)/final.def \
		openroad -no_init -no_splash -exit $(FLOW_DIR)/common/picture.tcl 2>&1 | tee -a $(BUILD_DIR)/logs/picture.log
