#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -eo pipefail

work=$(realpath -m "$1")
tools=$(dirname "$(realpath "$0")")

# The checker refuses links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

echo "eqcheck: reference of $TOP"
libs=""
for lib in $LIB_FILES $MACRO_LIB_FILES; do
  libs="$libs --lib $lib"
done
gatesyn ref --top "$TOP" $libs --remove-port "$SCAN_OUT" --findings in/ref.findings -o in/ref.v $RTL_FILES

echo "eqcheck: netlist without $SCAN_OUT"
python3 "$tools/strip_ports.py" "$NETLIST" "$SCAN_OUT" > in/net.v

cp -r "$STAGES" in/stages

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: [$(echo $LIB_FILES $MACRO_LIB_FILES | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(echo $CLOCKS | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "constants: {$SCAN_ENABLE: 0}"
  if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
    # crossings between the clocks are left to the sign-off
    echo "control_rule: off"
  fi
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $BUDGET"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

echo "eqcheck: proving $NETLIST"
eqcheck --config job.yaml
echo "eqcheck: equivalent"
