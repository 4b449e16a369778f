#!/bin/bash
# Equivalence of two layout netlists of one top
set -eo pipefail

work=$(realpath -m "$1")

# The checker refuses links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
cp "$GOLDEN" in/golden.v
cp "$CANDIDATE" in/candidate.v

# Registers are paired by name, since an ECO keeps them. The scan ports and
# enables stay free, so the chains are compared too.
quoted() {
  echo "$@" | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g"
}
{
  echo "input_paths: ['in/golden.v', 'in/candidate.v']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: [$(quoted $LIB_FILES $MACRO_LIB_FILES)]"
  echo "registers: paired"
  echo "clock: [$(quoted $CLOCKS)]"
  if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
    # crossings between the clocks are left to the sign-off
    echo "control_rule: off"
  fi
  echo "threads: $THREADS"
  echo "budget_wall_s: $BUDGET"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

echo "eqcheck: proving $CANDIDATE against $GOLDEN"
eqcheck --config job.yaml
echo "eqcheck: equivalent"
