#!/usr/bin/env bash
# Continuous integration run
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step, count it and carry on, so that every step reports
step() {
  local label=$1
  shift
  echo "ci: $label"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $label passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$label")
    echo "ci: $label FAILED after $((SECONDS - start)) s"
  fi
}

# Accept the early run only when it ends on the partial verdict
early_signoff() {
  local log=build/signoff-early.log
  signoff run signoff/mariestad_nms.toml --early build/flow/place.odb --out build/signoff-early 2>&1 | tee "$log"
  local status=$?
  [[ $status -eq 0 ]] && tail -n 1 "$log" | grep -q "^SIGNOFF PARTIAL"
}

mkdir -p build
step "sign-off lock, design, bench, coverage and mutants" \
  signoff run signoff/mariestad_nms.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
step "four-state reset check" scripts/reset_xcheck.sh rtl
step "synthesis through global placement, integration checks, scan chains" make ci
step "scan shift and capture simulation on the stitched netlist" make scan-shift THREADS=4
step "scan shift simulation fails on a swapped chain" make scan-shift-fail-once SCAN_NETLIST=build/flow/scan_stitch.v
step "early sign-off on the placed database" early_signoff
step "floorplan and scan targets" python3 scripts/check_floorplan.py --def build/flow/place.def
step "Vt mix" python3 scripts/check_vt.py --def build/flow/place.def

if ((failed)); then
  printf 'ci: failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
