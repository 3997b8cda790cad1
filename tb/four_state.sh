#!/bin/sh
# Usage: tb/four_state.sh [more source files]. RTL_FILES replaces the default rtl/*.sv.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/tb/four_state"
mkdir -p "$out"
cd "$root"

rtl_files=${RTL_FILES:-$(ls rtl/*.sv)}
printf '+timescale+1ns/1ps\n' > "$out/command"

# Icarus reports every assertion and constant select of the RTL, so its messages go to a log
if ! iverilog -g2012 -c "$out/command" -s spgemm_engine_four_state_tb -o "$out/simulation" \
  $rtl_files sim/spgemm_sram_model.v sim/fakeram_256x128.v sim/fakeram7_64x21.v sim/fakeram7_256x32.v \
  sim/ICGx1_ASAP7_75t_R.v tb/spgemm_engine_four_state_tb.sv "$@" > "$out/compile.log" 2>&1; then
  grep -v "warning:\|sorry:" "$out/compile.log"
  echo "0 passed, 1 failed"
  exit 1
fi
vvp -n "$out/simulation" | tee "$out/run.log"

if [ "$(grep -c 'FOUR-STATE PASS' "$out/run.log")" -ne 1 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
