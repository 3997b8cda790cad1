#!/usr/bin/env bash
# checks run on every landing: the tile flow and each level's sign-off checks
# run side by side; one line per check, then a summary line
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

CHECK_DIR=build/ci
source scripts/check_lines.sh

# Placement takes the Makefile's 8 threads and the two sign-off runs the
# other 7 of the 15 cores, most of them for the engine's mutants, the longest
# of the function checks. The checks after placement share nothing that
# they write, so they run side by side. None starts after a failed placement,
# because each would place the tile again in the same folder.
function_checks() {
  check model python3 model/test_model.py
  check cases make check-cases
  check four-state make four-state
  check reset-sweep make reset-sweep
  check status-sweep make status-sweep
  check signoff-engine signoff run signoff/spgemm_engine.toml --only lock,design,bench,coverage,mutants -j 5 \
    --out build/signoff/ci-engine
}

tile_checks() {
  check signoff-tile signoff run signoff/spgemm_tile.toml --only lock,design,bench,coverage,mutants -j 2 \
    --out build/signoff/ci-tile
}

floorplan_checks() {
  check flow-gates-tile make check-flow-tile
  check floorplan-tile make check-floorplan-tile
  check floorplan-check-fails make check-floorplan-tile-fails
}

flow_checks() {
  if check place-tile make place-tile; then
    floorplan_checks &
    check early-tile make early-tile &
    check early-engine make early-engine TILE_VIEW_STAGE=3_place &
    wait
  else
    for name in flow-gates-tile floorplan-tile floorplan-check-fails early-tile early-engine; do
      not_run "$name" "place-tile failed"
    done
  fi
}

function_checks &
tile_checks &
flow_checks &
wait

summary
