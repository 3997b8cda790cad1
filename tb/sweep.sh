#!/bin/sh
# Usage: tb/sweep.sh reset|status [plusargs]. RTL_FILES replaces the default rtl/*.sv.
set -e
name=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/tb/${name}_sweep
mkdir -p "$out"
cd "$root"
design_files=${RTL_FILES:-$(ls rtl/*.sv)}
bench=spgemm_engine_${name}_sweep_tb
verdict="$(echo "$name" | tr a-z A-Z) SWEEP PASS"
printf '+timescale+1ns/1ps\n' > "$out/command"

if ! iverilog -g2012 -c "$out/command" -I tb -s $bench -o "$out/simulation" \
  $design_files sim/spgemm_sram_model.v sim/fakeram_256x128.v sim/fakeram7_64x21.v sim/fakeram7_256x32.v \
  sim/ICGx1_ASAP7_75t_R.v sim/ICGx4_ASAP7_75t_L.v tb/$bench.sv > "$out/compile.log" 2>&1; then
  grep -v "warning:\|sorry:" "$out/compile.log"
  echo "0 passed, 1 failed"
  exit 1
fi
vvp -n "$out/simulation" "$@" | tee "$out/run.log"

if [ "$(grep -c "$verdict" "$out/run.log")" -ne 1 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
