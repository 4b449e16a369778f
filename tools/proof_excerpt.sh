#!/bin/bash
# Writes the excerpt of a sign-off build's proofs to standard output: for
# each routed netlist, the proof's verdict line and the store counts that the
# checker's report.json gives.
#   tools/proof_excerpt.sh BUILD_FOLDER RELEASE COMMIT
# Fails when a proof's log, verdict or report is missing.
set -euo pipefail
build=$1
release=$2
commit=$3

cat <<HEAD
# Proofs of release $release's clean run (commit $commit): each routed netlist against the RTL
# (the routed_equivalence checks of make signoff) and B0's routed netlist against A0's
# (b0_equivalence). Each block: the proof's verdict line, then the store counts of the two
# sides as the report.json beside the log gives them.
# Written by tools/proof_excerpt.sh.
HEAD

excerpt() {
  local name=$1 log=$2 report=$3
  [ -f "$log" ] || { echo "proof excerpt: no log $log" >&2; exit 1; }
  [ -f "$report" ] || { echo "proof excerpt: no report $report" >&2; exit 1; }
  grep -q "Verdict:" "$log" || { echo "proof excerpt: no verdict in $log" >&2; exit 1; }
  echo
  echo "== $name"
  grep -E "^eqcheck: proving|Verdict:|^eqcheck: (equivalent|not equivalent|undecided)" "$log" \
    | sed -e "s|$build/|BUILD/|g" | cut -c1-300
  python3 - "$report" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
if "counted" not in report:
    sys.exit(f"proof excerpt: no counts in {sys.argv[1]}")
print("counted", json.dumps(report["counted"]))
PY
}

for level in lane distributor; do
  excerpt $level "$build/$level/logs/16_equivalence.log" "$build/$level/routed_equivalence/report.json"
done
excerpt top "$build/top/logs/16_equivalence.log" "$build/top/routed_equivalence/report.json"
excerpt top_b0 "$build/top_b0/logs/16_equivalence.log" "$build/top_b0/routed_equivalence/report.json"
excerpt b0_against_a0 "$build/top_b0/logs/b0_equivalence.log" "$build/top_b0/equivalence/report.json"
