#!/usr/bin/env bash
# Detailed routing of the timing ECO's changed nets (flow/eco_route.tcl)
#
# The router stops with DRT-1231 where a net that kept its wires has a pin
# without an access point in the clip that holds them. flow/eco_route.tcl
# then adds that net to eco_reroute.txt, and this script runs it again, at
# most five times, so that the net is routed like the changed ones. A stop
# for any other reason, or a sixth stop, fails the stage.
set -euo pipefail
cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/flow}
threads=${THREADS:-4}
: > "$build/eco_reroute.txt"
for attempt in 1 2 3 4 5 6; do
  log=$build/eco_route_$attempt.log
  before=$(wc -l < "$build/eco_reroute.txt")
  echo "eco_route.sh: attempt $attempt, $before nets added by earlier attempts (log $log)"
  if STAGE=eco_route INPUT=eco_placed OUTPUT=eco BUILD_DIR=$build \
       openroad -no_init -no_splash -exit -threads "$threads" flow/run_stage.tcl > "$log" 2>&1; then
    grep -E '^eco_route:|^stage eco_route' "$log"
    echo "eco_route.sh: routed in attempt $attempt"
    exit 0
  fi
  grep -E '^eco_route:|DRT-1231|ERROR' "$log" | tail -n 5
  after=$(wc -l < "$build/eco_reroute.txt")
  if ((after == before)); then
    echo "eco_route.sh: FAIL, attempt $attempt stopped without naming a net to route again"
    exit 1
  fi
done
echo "eco_route.sh: FAIL, six attempts stopped on pins without access points"
exit 1
