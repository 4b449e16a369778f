# Hand-off views of the chip top

# routed database of each revision, and where its views go
HANDOFF_SOURCE_A0 ?= $(CURDIR)/build/top
HANDOFF_SOURCE_B0 ?= $(CURDIR)/build/top_b0
HANDOFF_ROOT ?= $(CURDIR)/build/handoff
HANDOFF_PIN_DIR ?= $(CURDIR)/handoff
HANDOFF_INPUTS = final.odb final.def final.v final.spef final.gds

# Partition views of another build folder, for a run on a copied database.
# Empty takes the views that the Makefile names.
HANDOFF_PARTITION_BUILD ?=
handoff_partition_views = $(foreach level,$(PARTITIONS_top),\
	$(HANDOFF_PARTITION_BUILD)/$(level)/$(TOP_PARTITION_VIEWS)/trb_$(level)$(1))
HANDOFF_VIEW_FILES = $(if $(HANDOFF_PARTITION_BUILD),\
	MACRO_LIBS="$(call handoff_partition_views,_SS.lib)" \
	MACRO_LIBS_TYPICAL="$(call handoff_partition_views,_TT.lib)" \
	MACRO_LIBS_FAST="$(call handoff_partition_views,_FF.lib)" \
	MACRO_LEFS="$(call handoff_partition_views,.lef)")

.PHONY: handoff_top handoff_top_a0 handoff_top_b0 handoff_revision

# Both revisions. B0 fails until its database exists.
handoff_top: handoff_top_a0 handoff_top_b0

handoff_top_a0:
	$(MAKE) --no-print-directory LEVEL=top HANDOFF_REVISION=A0 HANDOFF_TARGET=$@ $(HANDOFF_VIEW_FILES) handoff_revision

handoff_top_b0:
	$(MAKE) --no-print-directory LEVEL=top HANDOFF_REVISION=B0 HANDOFF_TARGET=$@ $(HANDOFF_VIEW_FILES) handoff_revision

# One revision, at the top's level
HANDOFF_SOURCE = $(HANDOFF_SOURCE_$(HANDOFF_REVISION))
HANDOFF_DIR = $(HANDOFF_ROOT)/$(HANDOFF_REVISION)
HANDOFF_LOG = $(HANDOFF_DIR)/handoff.log
HANDOFF_PINS = $(HANDOFF_PIN_DIR)/$(TOP)_$(HANDOFF_REVISION)_pins.csv
# sign-off configuration whose modes give the constraints
HANDOFF_CONFIG_A0 ?= $(CURDIR)/signoff/top.toml
HANDOFF_CONFIG_B0 ?= $(CURDIR)/signoff/top_b0.toml
HANDOFF_CONFIG = $(HANDOFF_CONFIG_$(HANDOFF_REVISION))
# the 1.2 GHz grade's configurations, whose files take the suffix _1200
HANDOFF_CONFIG_1200_A0 ?= $(CURDIR)/signoff/top_1200.toml
HANDOFF_CONFIG_1200_B0 ?= $(CURDIR)/signoff/top_b0_1200.toml
HANDOFF_GRADES = $(HANDOFF_CONFIG): $(HANDOFF_CONFIG_1200_$(HANDOFF_REVISION)):_1200
HANDOFF_LIMITS ?= $(CURDIR)/signoff/top.limits.toml
HANDOFF_CORNERS = $(foreach view,$(VIEW_CORNERS),$(firstword $(subst :, ,$(view))))
HANDOFF_OUTPUTS = $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_pins.csv \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef)
# note for the second line of each SPEF file
HANDOFF_SPEF_NOTE = // The kit has one set of extraction rules, so the SS, TT and FF files hold the same parasitics.
# release of the views, which each revision's manifest names with the commit
HANDOFF_RELEASE = 2.1
HANDOFF_RELEASE_NOTE = Release 2.1 signs off the 1.125 GHz and 1.2 GHz grades of the core clock on release 2.0's layouts.
HANDOFF_MANIFEST = $(HANDOFF_DIR)/$(TOP)_release.txt

handoff_revision:
	if [ "$(LEVEL)" != top ] || [ -z "$(HANDOFF_REVISION)" ] || [ -z "$(HANDOFF_SOURCE)" ]; then
	  echo "handoff: FAIL, make handoff_top_a0 or handoff_top_b0 runs this" >&2
	  exit 1
	fi

	# check the revision's routed database
	missing=""
	for file in $(HANDOFF_INPUTS); do
	  [ -s $(HANDOFF_SOURCE)/$$file ] || missing="$$missing $$file"
	done
	if [ -n "$$missing" ]; then
	  echo "handoff $(HANDOFF_REVISION): FAIL, $(HANDOFF_SOURCE) has no$$missing; route revision $(HANDOFF_REVISION) first" >&2
	  exit 1
	fi
	modes=$$($(PYTHON) $(FLOW_DIR)/top/signoff_modes.py $(HANDOFF_CONFIG))
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_PIN_DIR)
	rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_OUTPUTS)) $(HANDOFF_DIR)/$(TOP)_*.sdc $(HANDOFF_PINS) $(HANDOFF_MANIFEST)
	echo "handoff $(HANDOFF_REVISION): from $(HANDOFF_SOURCE)" | tee $(HANDOFF_LOG)
	sha256sum $(addprefix $(HANDOFF_SOURCE)/,$(HANDOFF_INPUTS)) > $(HANDOFF_DIR)/sources.sha256
	cat $(HANDOFF_DIR)/sources.sha256 >> $(HANDOFF_LOG)

	# timing models, each corner in a session of its own, and the abstract
	for view in $(VIEW_CORNERS); do
	  echo "handoff $(HANDOFF_REVISION): timing model at $${view%%:*}" | tee -a $(HANDOFF_LOG)
	  BUILD_DIR=$(HANDOFF_SOURCE) REPORT_DIR=$(HANDOFF_DIR) VIEW_CORNER=$${view%%:*} VIEW_LIBS=$${view#*:} \
	    VIEW_DIR=$(HANDOFF_DIR) VIEW_SDC=$(VIEW_SDC) \
	    $(PNR) $(FLOW_DIR)/common/views.tcl 2>&1 | tee -a $(HANDOFF_LOG)
	done
	$(PYTHON) $(FLOW_DIR)/common/supply_pins.py $(HANDOFF_DIR)/$(TOP).lef 2>&1 | tee -a $(HANDOFF_LOG)

	# Port budgets count from one register pin a clock, chosen nearest the
	# mean arrival at every corner
	BUILD_DIR=$(HANDOFF_SOURCE) REPORT_DIR=$(HANDOFF_DIR) REFERENCE_PINS=$(HANDOFF_DIR)/reference_pins.tcl \
	  $(PNR) $(FLOW_DIR)/top/reference_pins.tcl 2>&1 | tee -a $(HANDOFF_LOG)

	# constraints of each sign-off mode at each grade
	for grade in $(HANDOFF_GRADES); do
	  config=$${grade%%:*}
	  suffix=$${grade#*:}
	  for mode in $$modes; do
	    echo "handoff $(HANDOFF_REVISION): constraints of $$mode$$suffix" | tee -a $(HANDOFF_LOG)
	    BUILD_DIR=$(HANDOFF_SOURCE) REPORT_DIR=$(HANDOFF_DIR) MODE_NAME=$$mode MODE_CONFIG=$$config \
	      MODE_SDC=$(HANDOFF_DIR)/$(TOP)_$$mode$$suffix.sdc REFERENCE_PINS=$(HANDOFF_DIR)/reference_pins.tcl PYTHON=$(PYTHON) \
	      $(PNR) $(FLOW_DIR)/top/mode_sdc.tcl 2>&1 | tee -a $(HANDOFF_LOG)
	  done
	done

	# parasitics under each corner's name
	for corner in $(HANDOFF_CORNERS); do
	  echo "handoff $(HANDOFF_REVISION): parasitics for $$corner" | tee -a $(HANDOFF_LOG)
	  { head -n 1 $(HANDOFF_SOURCE)/final.spef
	    echo "$(HANDOFF_SPEF_NOTE)"
	    tail -n +2 $(HANDOFF_SOURCE)/final.spef
	  } > $(HANDOFF_DIR)/$(TOP)_$$corner.spef
	done

	# layout and netlist as routed
	cp $(HANDOFF_SOURCE)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(HANDOFF_SOURCE)/final.v $(HANDOFF_DIR)/$(TOP).v

	# Pin placement, checked against the abstract. The table is also kept in
	# the repository.
	$(PYTHON) $(FLOW_DIR)/top/handoff_pins.py $(HANDOFF_SOURCE)/final.def --limits $(HANDOFF_LIMITS) \
	  --lef $(HANDOFF_DIR)/$(TOP).lef --revision $(HANDOFF_REVISION) --target $(HANDOFF_TARGET) \
	  --out $(HANDOFF_PINS) 2>&1 | tee -a $(HANDOFF_LOG)
	cp $(HANDOFF_PINS) $(HANDOFF_DIR)/$(TOP)_pins.csv

	# Check that the database stayed the same, because a layout run that
	# rewrites it meanwhile leaves views of two databases
	if ! sha256sum --quiet -c $(HANDOFF_DIR)/sources.sha256 >> $(HANDOFF_LOG) 2>&1; then
	  echo "handoff $(HANDOFF_REVISION): FAIL, $(HANDOFF_SOURCE) changed during the hand-off; run it again" | tee -a $(HANDOFF_LOG) >&2
	  exit 1
	fi

	# every view written
	missing=""
	for file in $(HANDOFF_OUTPUTS) $$(for mode in $$modes; do echo $(TOP)_$$mode.sdc $(TOP)_$${mode}_1200.sdc; done); do
	  [ -s $(HANDOFF_DIR)/$$file ] || missing="$$missing $$file"
	done
	if [ -n "$$missing" ]; then
	  echo "handoff $(HANDOFF_REVISION): FAIL, not written:$$missing" | tee -a $(HANDOFF_LOG) >&2
	  exit 1
	fi

	# Manifest with the release, the commit and each view's digest. A
	# checkout with uncommitted changes is marked dirty.
	commit=$$(git -C $(CURDIR) describe --always --dirty --abbrev=7 2>/dev/null || echo "none, not a git checkout")
	sdc_lines=$$(for mode in $$modes; do
	  echo "  $(TOP)_$$mode.sdc: $$mode mode at 1.125 GHz"
	  echo "  $(TOP)_$${mode}_1200.sdc: $$mode mode at 1.2 GHz"
	done)
	{ echo "$(TOP) revision $(HANDOFF_REVISION), release $(HANDOFF_RELEASE), commit $$commit"
	  echo
	  echo "$(HANDOFF_RELEASE_NOTE)"
	  echo "Every view but the constraints serves both grades. Constraints of each mode and grade:"
	  echo "$$sdc_lines"
	  echo
	  echo "SHA-256 of each view:"
	  (cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_OUTPUTS) $$(for mode in $$modes; do echo $(TOP)_$$mode.sdc $(TOP)_$${mode}_1200.sdc; done))
	} > $(HANDOFF_MANIFEST)
	echo "handoff $(HANDOFF_REVISION): release $(HANDOFF_RELEASE) at commit $$commit, manifest $(HANDOFF_MANIFEST)" | tee -a $(HANDOFF_LOG)
	echo "handoff $(HANDOFF_REVISION): done, views in $(HANDOFF_DIR)" | tee -a $(HANDOFF_LOG)
