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

# Release 1.3: the loss-of-lock flag in metal alone on release 1.2

# build/top and build/top_b0 hold the patched tops, so the top's own layout
# stages and B0's outline stages, which would build them over from the new
# RTL, refuse those folders. They run from release 1.2's sources in the base.
METAL_FOLDERS = $(CURDIR)/build/top $(CURDIR)/build/top_b0
ifeq ($(LEVEL),top)
ifneq ($(filter $(METAL_FOLDERS),$(BUILD_DIR)),)
floorplan pins macros pdn taps scan_swap gplace dplace cts grt drt gds views b0_outline b0_route b0_gds: metal_folder
endif
endif
.PHONY: metal_folder
metal_folder:
	echo "make: $(BUILD_DIR) holds a top of release 1.3, which make metal builds; the layout stages need another BUILD_DIR" >&2
	exit 1

# Release 1.2 is rebuilt from its own sources, exported from git into the
# build folder, and its routed partitions and tops are the base of 1.3.
# Nothing of 1.2 is built from the newer sources.
BASE_COMMIT = 6213a0be4062ad2a753f15421d3be6cd667dc48d
BASE_DIR = $(CURDIR)/build/base_1_2
BASE_BUILD = $(BASE_DIR)/build
BASE_DIGESTS = $(ECO_DIR)/base_1_2.sha256
# The base's make gets a clean environment, so that no variable of this make
# or of its command line reaches it
BASE_ENV = env -i $(foreach name,PATH HOME LANG TMPDIR PYTHON_EXE PDK_ROOT,$(if $($(name)),$(name)=$($(name))))

# The patch, its routing layers and the masks that it may change: the
# routing layers, M1 under the pins, and the vias between them
METAL_PATCH = $(ECO_DIR)/lost_flag.patch
METAL_LAYERS = M2-M4
METAL_JOIN_LAYERS = M2,M3
METAL_MASKS = M1,V1,M2,V2,M3,V3,M4
METAL_BASE ?= $(BASE_BUILD)/top

.PHONY: base base_build base_check metal metal_a0 metal_b0 metal_patch metal_route metal_merge metal_gds \
	masks_a0 masks_b0

# Export release 1.2 and build its layouts as its own make did, then take
# its partitions as this build's
base: base_build base_check
	for level in lane distributor; do
	  if [ -e build/$$level ] && [ ! -L build/$$level ]; then
	    echo "base: build/$$level is a build of this checkout's own; remove it, release 1.3 takes release 1.2's" >&2
	    exit 1
	  fi
	  ln -sfn base_1_2/build/$$level build/$$level
	done

base_build:
	if ! git -C $(CURDIR) cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null; then
	  echo "base: release 1.2's sources (commit $(BASE_COMMIT)) are not in this checkout." >&2
	  echo "base: fetch the repository's full history (git fetch --unshallow) and run make again." >&2
	  exit 1
	fi
	mkdir -p $(BASE_DIR)
	if [ "$$(cat $(BASE_DIR)/.commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then
	  echo "base: exporting release 1.2 ($(BASE_COMMIT)) into $(BASE_DIR)"
	  find $(BASE_DIR) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	  git -C $(CURDIR) archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)
	  echo $(BASE_COMMIT) > $(BASE_DIR)/.commit
	fi
	cd $(BASE_DIR)
	$(BASE_ENV) $(MAKE) --no-print-directory LEVEL=lane gds views > build_lane.log 2>&1 &
	lane=$$!
	$(BASE_ENV) $(MAKE) --no-print-directory LEVEL=distributor gds views > build_distributor.log 2>&1 &
	distributor=$$!
	status=0
	wait $$lane || status=1
	wait $$distributor || status=1
	tail -n 3 build_lane.log build_distributor.log
	[ $$status -eq 0 ]
	$(BASE_ENV) $(MAKE) --no-print-directory LEVEL=top gds 2>&1 | tail -n 5
	$(BASE_ENV) $(MAKE) --no-print-directory b0 2>&1 | tail -n 5

# The rebuilt base must equal release 1.2's run of record byte for byte:
# every routed netlist and DEF, and the partitions' views
base_check:
	cd $(BASE_BUILD)
	sha256sum -c $(BASE_DIGESTS)
	echo "base: every netlist and DEF equals release 1.2's"

# The patch on both revisions' routed tops, each in its own folder
metal: metal_a0 metal_b0

metal_a0: base
	$(MAKE) --no-print-directory LEVEL=top BUILD_DIR=$(CURDIR)/build/top METAL_BASE=$(BASE_BUILD)/top metal_gds

metal_b0: base
	$(B0_MAKE) BUILD_DIR=$(B0_DIR) METAL_BASE=$(BASE_BUILD)/top_b0 metal_gds

# Connections of the patch on the routed top
metal_patch:
	$(call stage_begin,metal_patch,$(METAL_BASE)/final.odb $(METAL_BASE)/final.def $(METAL_PATCH) $(COMMON) \
		$(ECO_DIR)/patch.tcl,\
		$(BUILD_DIR)/1_patched.def)
	ECO_PATCH=$(METAL_PATCH) ECO_BASE=$(METAL_BASE)/final.odb ECO_BASE_DEF=$(METAL_BASE)/final.def \
	  $(PNR) $(ECO_DIR)/patch.tcl 2>&1 \
	  | tee $(LOG_DIR)/1_patched.log
	$(call stage_end,metal_patch)

# Routes of the patch's nets in a scratch layout that holds every other wire
metal_route: metal_patch
	$(call stage_begin,metal_route,$(BUILD_DIR)/1_patched.def $(BUILD_DIR)/1_patched.routed \
		$(BUILD_DIR)/1_patched.branches $(ECO_DIR)/hold_wires.py $(ECO_DIR)/route_patch.tcl \
		$(ECO_DIR)/merge_routes.py $(TECH_LEF),$(BUILD_DIR)/2_routes.tcl)
	$(PYTHON) $(ECO_DIR)/hold_wires.py --def $(BUILD_DIR)/1_patched.def --route $(BUILD_DIR)/1_patched.routed \
	  --branch $(BUILD_DIR)/1_patched.branches --branch-layers $(METAL_JOIN_LAYERS) --tech-lef $(TECH_LEF) \
	  --out $(BUILD_DIR)/2_scratch.def --anchors $(BUILD_DIR)/2_scratch.anchors 2>&1 | tee $(LOG_DIR)/2_route.log
	ECO_SCRATCH=$(BUILD_DIR)/2_scratch.def ECO_LAYERS=$(METAL_LAYERS) ECO_REPORTS=$(REPORT_DIR) \
	  ECO_ROUTED=$(BUILD_DIR)/2_scratch_routed.def $(PNR) $(ECO_DIR)/route_patch.tcl 2>&1 | tee -a $(LOG_DIR)/2_route.log
	PYTHONPATH=$(ECO_DIR) $(PYTHON) $(ECO_DIR)/merge_routes.py --routed $(BUILD_DIR)/2_scratch_routed.def \
	  --new $(BUILD_DIR)/1_patched.routed --branch $(BUILD_DIR)/1_patched.branches \
	  --anchors $(BUILD_DIR)/2_scratch.anchors --out $(BUILD_DIR)/2_routes.tcl 2>&1 | tee -a $(LOG_DIR)/2_route.log
	$(call stage_end,metal_route)

# The patched layout with the routes, its checks, the final files and the
# table of the patch's spares and paths
metal_merge: metal_route
	$(call stage_begin,metal_merge,$(BUILD_DIR)/1_patched.def $(BUILD_DIR)/2_routes.tcl $(COMMON) \
		$(ECO_DIR)/merge_patch.tcl $(ECO_DIR)/patch_report.tcl,$(BUILD_DIR)/final.def)
	$(PNR) $(ECO_DIR)/merge_patch.tcl 2>&1 | tee $(LOG_DIR)/3_merge.log
	ECO_PATCH=$(METAL_PATCH) $(PNR) $(ECO_DIR)/patch_report.tcl 2>&1 | tee -a $(LOG_DIR)/3_merge.log
	$(call stage_end,metal_merge)

metal_gds: metal_merge
	$(call stage_begin,metal_gds,$(BUILD_DIR)/final.def $(FLOW_DIR)/common/gds_merge.py $(KLAYOUT_TECH) \
		$(CELL_GDS) $(MACRO_GDS),$(BUILD_DIR)/final.gds)
	$(LAYOUT_PYTHON) $(FLOW_DIR)/common/gds_merge.py --tech $(KLAYOUT_TECH) --def $(BUILD_DIR)/final.def \
		--top $(TOP) --allow-empty "$(GDS_ALLOW_EMPTY)" --out $(BUILD_DIR)/final.gds \
		$(addprefix --lef ,$(LEF_FILES)) $(CELL_GDS) $(MACRO_GDS) 2>&1 | tee $(LOG_DIR)/4_gds.log
	$(call stage_end,metal_gds)

# Masks of each revision against release 1.2's, with the list of those that
# differ written beside the layout
masks_a0:
	$(MAKE) --no-print-directory masks MASKS_BASE=$(BASE_BUILD)/top/final.gds MASKS_NEW=$(CURDIR)/build/top/final.gds \
	  MASKS_ALLOW=$(METAL_MASKS) MASKS_OUT=$(CURDIR)/build/top/masks.txt

masks_b0:
	$(MAKE) --no-print-directory masks MASKS_BASE=$(BASE_BUILD)/top_b0/final.gds MASKS_NEW=$(B0_DIR)/final.gds \
	  MASKS_ALLOW=$(METAL_MASKS) MASKS_OUT=$(B0_DIR)/masks.txt
