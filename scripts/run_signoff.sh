#!/usr/bin/env bash
# the whole sign-off of both levels from the routed databases, then the
# project's own checks across them; one line per check, then a summary line
#
# SIGNOFF_ARGS is added to each signoff run (for instance --record -j 14).
# SIGNOFF_LEVELS=tile signs off the tile alone, so that it can run beside
# the engine's route stage; a later call with SIGNOFF_LEVELS=engine then
# signs off the engine, runs the project's checks, and sums up both.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-summary
levels=${SIGNOFF_LEVELS:-tile engine}
if [ "$levels" = "tile engine" ] || [ "$levels" = "tile" ]; then
  rm -f build/signoff-summary/*.result
fi

CHECK_DIR=build/signoff-summary
source scripts/check_lines.sh

# signoff exits 0 on SIGNOFF OPEN, so its verdict line decides here
verdict() {
  # shellcheck disable=SC2086
  signoff run ${SIGNOFF_ARGS:-} "$1"
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
    "build/signoff/$(basename "$1" .toml)/report.json"
}

case " $levels " in *" tile "*) check signoff-tile verdict signoff/spgemm_tile.toml ;; esac
if [ "$levels" = "tile" ]; then
  grep -q '^PASS' build/signoff-summary/signoff-tile.result
  exit
fi
test -f build/signoff-summary/signoff-tile.result || not_run signoff-tile "the tile was not signed off"
check signoff-engine verdict signoff/spgemm_engine.toml

check ir-layers make ir-layers
check ir-layers-fails make ir-layers-fails
check floorplan-tile make check-floorplan-tile-final
check floorplan-engine make check-floorplan-engine-final
check scan-shift-tile make scan-shift-tile
check scan-shift-engine make scan-shift-engine
check scan-shift-fails make scan-shift-fails
check four-state-netlist make four-state-netlist
check net-detours-engine make net-detours-engine
check flat-timing make -k -j2 flat-timing
check flat-clocks make -k -j2 flat-clocks
check port-budget make -k -j2 port-budget

summary
