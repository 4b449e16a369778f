# Own checks of both revisions

# Routed tops of the revisions, the configurations and sign-off runs that
# give their bumps and powers, and the folders of the checks' own runs.
# B0 has no placement of its own, so its chains are held to A0's stitching.
OWN_TOP_a0 ?= $(CURDIR)/build/top
OWN_TOP_b0 ?= $(CURDIR)/build/top_b0
OWN_CONFIG_a0 ?= signoff/top.toml
OWN_CONFIG_b0 ?= signoff/top_b0.toml
OWN_RUN_a0 ?= $(CURDIR)/build/signoff/top
OWN_RUN_b0 ?= $(CURDIR)/build/signoff/top_b0
OWN_CHAINS_a0 ?= $(OWN_TOP_a0)/8_gplace.chains
OWN_CHAINS_b0 ?= $(OWN_CHAINS_a0)
OWN_CHECKS_a0 ?= $(CURDIR)/build/checks
OWN_CHECKS_b0 ?= $(CURDIR)/build/checks_b0
OWN_HANDOFF_a0 ?= $(CURDIR)/build/handoff/A0
OWN_HANDOFF_b0 ?= $(CURDIR)/build/handoff/B0
OWN_PARTITION_RUNS ?= $(CURDIR)/build/signoff
# the grades, each as the suffix of its configurations and hand-off files
OWN_GRADES = 1125: 1200:_1200

.PHONY: own_checks_a0 own_checks_b0 own_floorplan_b0 spares spares_cases spares_case spares_handoff lane_power_cases

# Every check runs after a miss, and the target fails at the end naming
# each one that missed. $(1) is the revision.
define own_checks_begin
@mkdir -p $(OWN_CHECKS_$(1))
failed=""
run_check() {
  echo "own checks $(1): $$1"
  "$${@:2}" 2>&1 | tee $(OWN_CHECKS_$(1))/$$1.log || failed="$$failed $$1"
}
endef

define own_checks_end
if [ -n "$$failed" ]; then
  echo "own checks $(1): FAIL ($${failed# })"
  exit 1
fi
echo "own checks $(1): PASS"
endef

# checks of a revision's routed top with the partitions' routed builds
define own_top_checks
run_check scan_shift $(PYTHON) checks/scan_shift.py $(if $(filter b0,$(1)),--level top) --threads $(THREADS) \
  --netlist top=$(OWN_TOP_$(1))/final.v --record top=$(OWN_CHAINS_$(1)) --work $(OWN_CHECKS_$(1))/scan_shift
run_check reset_xcheck_gates $(PYTHON) checks/reset_xcheck.py --gates --threads $(THREADS) \
  --netlist top=$(OWN_TOP_$(1))/final.v --work $(OWN_CHECKS_$(1))/reset_xcheck_gates
for grade in $(OWN_GRADES); do
  suffix=$${grade#*:}
  run_check flat_timing$$suffix env GRADE=$${grade%%:*} FLAT_LANE_RUN=$(OWN_PARTITION_RUNS)/lane$$suffix \
    FLAT_DISTRIBUTOR_RUN=$(OWN_PARTITION_RUNS)/distributor$$suffix FLAT_TOP_RUN=$(OWN_RUN_$(1))$$suffix \
    FLAT_HANDOFF_SDC=$(OWN_HANDOFF_$(1))/trb_top_func$$suffix.sdc FLAT_REPORTS=$(OWN_CHECKS_$(1))/flat_timing$$suffix \
    FLAT_SLOW_LIBS="$(CELL_LIBS) $(FLAT_MACRO_LIBS)" FLAT_FAST_LIBS="$(call corner_libs,FF) $(FLAT_MACRO_LIBS)" \
    $(PNR) $(CURDIR)/checks/flat_timing.tcl
done
run_check levels_report $(PYTHON) checks/levels_report.py --threads $(THREADS) --top-build $(OWN_TOP_$(1)) \
  --work $(OWN_CHECKS_$(1))/levels_report
endef

# A0 with the partitions' own checks, the RTL's four-state run and the
# placed floorplans of every level, and the partitions' timing views corner
# against corner
own_checks_a0:
	$(call own_checks_begin,a0)
	$(call own_top_checks,a0)
	run_check reset_xcheck $(PYTHON) checks/reset_xcheck.py --threads $(THREADS) \
	  --work $(OWN_CHECKS_a0)/reset_xcheck
	for level in lane distributor; do
	  run_check floorplan_$$level $(MAKE) --no-print-directory LEVEL=$$level floorplan_placed
	  run_check view_corners_$$level $(PYTHON) checks/view_corners.py \
	    $(foreach corner,SS TT FF,$(CURDIR)/build/$$level/views/trb_$${level}_$(corner).lib)
	done
	run_check floorplan_top $(MAKE) --no-print-directory LEVEL=top BUILD_DIR=$(OWN_TOP_a0) floorplan_placed
	for level in lane distributor; do
	  run_check spares_$$level $(MAKE) --no-print-directory LEVEL=$$level spares
	done
	run_check spares_top $(MAKE) --no-print-directory LEVEL=top BUILD_DIR=$(OWN_TOP_a0) spares
	run_check spares_cases $(MAKE) --no-print-directory spares_cases
	run_check lane_power $(PYTHON) checks/lane_power.py \
	  $(foreach run,lane lane_1200,--run $(OWN_PARTITION_RUNS)/$(run)/report.json $(OWN_PARTITION_RUNS)/$(run)/layout/final.v) \
	  --lane-limits signoff/lane.limits.toml --top-limits signoff/top.limits.toml signoff/top_1200.limits.toml
	run_check lane_power_cases $(MAKE) --no-print-directory lane_power_cases
	$(call own_checks_end,a0)

# B0's top alone, since it shares the partitions and the RTL with A0
own_checks_b0:
	$(call own_checks_begin,b0)
	$(call own_top_checks,b0)
	run_check floorplan_top $(MAKE) --no-print-directory LEVEL=top own_floorplan_b0
	run_check spares_top $(MAKE) --no-print-directory LEVEL=top BUILD_DIR=$(OWN_TOP_b0) spares
	$(call own_checks_end,b0)

# B0's routed top against A0's, with the top's views
own_floorplan_b0:
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py top $(OWN_TOP_b0)/final.def --revision B0 \
	  --a0-def $(OWN_TOP_a0)/final.def --lef $(LEF_FILES)

# Check the spare cells of one level's routed database and write their
# table. B0 is checked with LEVEL=top BUILD_DIR=build/top_b0.
SPARES_DB ?= $(BUILD_DIR)/final.odb
SPARES_TABLE ?= $(REPORT_DIR)/spares.tsv
spares:
	mkdir -p $(dir $(SPARES_TABLE))
	SPARES_DB=$(SPARES_DB) SPARES_TABLE=$(SPARES_TABLE) \
	  $(PNR) $(CURDIR)/checks/spares.tcl

# Run the spare check's bad inputs on the routed lane. Each case exits 0
# only when the check fails with the fault that the case made.
SPARES_CASES = spares_floating_input spares_output_in_logic spares_group_removed
spares_cases:
	@failed=""
	for case in $(SPARES_CASES); do
	  echo "spares cases: $$case"
	  $(MAKE) --no-print-directory LEVEL=lane BUILD_DIR=$(CURDIR)/build/lane SPARES_CASE=$$case spares_case || failed="$$failed $$case"
	done
	if [ -n "$$failed" ]; then
	  echo "spares cases: FAIL, the check passed or missed the fault of$$failed"
	  exit 1
	fi
	echo "spares cases: PASS, the check failed on every bad input"

spares_case:
	SPARES_DB=$(SPARES_DB) $(PNR) $(CURDIR)/tests/cases/$(SPARES_CASE).tcl

# Copy each level's table of spares into the repository for the next
# metal-only change, and only from a database that passes the check
SPARES_HANDOFF_DIR ?= $(CURDIR)/handoff/spares
SPARES_LEVELS = lane:lane:$(CURDIR)/build/lane distributor:distributor:$(CURDIR)/build/distributor \
	top_A0:top:$(OWN_TOP_a0) top_B0:top:$(OWN_TOP_b0)
spares_handoff:
	@mkdir -p $(SPARES_HANDOFF_DIR)
	failed=""
	for entry in $(SPARES_LEVELS); do
	  IFS=: read -r name level build <<< "$$entry"
	  table=$(SPARES_HANDOFF_DIR)/$$name.tsv
	  echo "spares handoff: $$name from $$build/final.odb"
	  if $(MAKE) --no-print-directory LEVEL=$$level BUILD_DIR=$$build SPARES_DB=$$build/final.odb \
	      SPARES_TABLE=$$table.new spares; then
	    mv $$table.new $$table
	  else
	    rm -f $$table.new
	    failed="$$failed $$name"
	  fi
	done
	if [ -n "$$failed" ]; then
	  echo "spares handoff: FAIL, no table for$$failed"
	  exit 1
	fi
	echo "spares handoff: tables in $(SPARES_HANDOFF_DIR)"

# Run the lane power check on a lane that draws more than the top counts.
# The case passes only when the check fails with that fault.
LANE_POWER_CASE = $(CURDIR)/tests/cases/lane_power_over
lane_power_cases:
	if $(PYTHON) checks/lane_power.py --run $(LANE_POWER_CASE)/report.json $(LANE_POWER_CASE)/final.v \
	    --lane-limits signoff/lane.limits.toml --top-limits signoff/top.limits.toml signoff/top_1200.limits.toml \
	    > $(OWN_CHECKS_a0)/lane_power_over.log 2>&1; then
	  echo "lane power cases: FAIL, the check passed a lane over its count"
	  exit 1
	fi
	if ! grep -q "draws its count or more" $(OWN_CHECKS_a0)/lane_power_over.log; then
	  echo "lane power cases: FAIL, the check failed for another reason"
	  cat $(OWN_CHECKS_a0)/lane_power_over.log
	  exit 1
	fi
	echo "lane power cases: PASS, the check failed on the lane over its count"
