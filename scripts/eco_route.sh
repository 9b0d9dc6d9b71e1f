#!/usr/bin/env bash
# Detailed routing of the timing ECO's changed nets (flow/eco_route.tcl)
#
# The router stops with DRT-1231 where a net that kept its wires has a pin
# without an access point in a clip that holds them, and gives Tcl only the
# message ID. This script then reads every such pin from the attempt's log
# into eco_reroute_pins.txt and runs the part again, at most six times, so
# that the nets of those pins are routed like the changed ones. A stop that
# names no new pin, or a sixth stop, fails the stage.
set -euo pipefail
cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/flow}
threads=${THREADS:-4}
pins=$build/eco_reroute_pins.txt
: > "$pins"
for attempt in 1 2 3 4 5 6; do
  log=$build/eco_route_$attempt.log
  before=$(wc -l < "$pins")
  echo "eco_route.sh: attempt $attempt, $before pins named by earlier attempts (log $log)"
  if STAGE=eco_route INPUT=eco_placed OUTPUT=eco BUILD_DIR=$build \
       openroad -no_init -no_splash -exit -threads "$threads" flow/run_stage.tcl > "$log" 2>&1; then
    grep -E '^eco_route:|^stage eco_route' "$log"
    echo "eco_route.sh: routed in attempt $attempt"
    exit 0
  fi
  grep -E '^eco_route:|DRT-1231|ERROR|^Error' "$log" | tail -n 8
  { cat "$pins"
    sed -n 's/^.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log"
  } | sort -u > "$pins.new"
  mv "$pins.new" "$pins"
  after=$(wc -l < "$pins")
  if ((after == before)); then
    echo "eco_route.sh: FAIL, attempt $attempt stopped without naming a new pin without access point"
    exit 1
  fi
done
echo "eco_route.sh: FAIL, six attempts stopped on pins without access points"
exit 1
