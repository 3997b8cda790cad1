#!/bin/sh
# Usage: tb/four_state.sh [more source files]. RTL_FILES replaces the default rtl/*.sv.
# NETLISTS="engine.v tile.v" runs the bench on those netlists instead, with cell
# models that Yosys makes from the kit's typical Liberty.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)

if [ -n "${NETLISTS:-}" ]; then
  design_files=
  for netlist in $NETLISTS; do
    if [ ! -f "$netlist" ]; then
      echo "no netlist $netlist"
      echo "0 passed, 1 failed"
      exit 1
    fi
    design_files="$design_files $(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
  done
  out=${FOUR_STATE_OUT:-$root/build/tb/four_state_netlist}
  mkdir -p "$out"
  if ! python3 "$root/scripts/scan_cell_models.py" "$out/cells.v"; then
    echo "0 passed, 1 failed"
    exit 1
  fi
  design_files="$out/cells.v $design_files"
  # the chains end on registers that have no reset, so scan_out is judged on the RTL only
  plusargs=+netlist
else
  out=${FOUR_STATE_OUT:-$root/build/tb/four_state}
  mkdir -p "$out"
  design_files=${RTL_FILES:-$(cd "$root" && ls rtl/*.sv)}
  plusargs=
fi
cd "$root"
printf '+timescale+1ns/1ps\n' > "$out/command"

# Icarus reports every assertion and constant select of the RTL, so its messages go to a log
if ! iverilog -g2012 -c "$out/command" -I tb -s spgemm_engine_four_state_tb -o "$out/simulation" \
  $design_files sim/spgemm_sram_model.v sim/fakeram_256x128.v sim/fakeram7_64x21.v sim/fakeram7_256x32.v \
  sim/ICGx1_ASAP7_75t_R.v sim/ICGx4_ASAP7_75t_L.v tb/spgemm_engine_four_state_tb.sv "$@" > "$out/compile.log" 2>&1; then
  grep -v "warning:\|sorry:" "$out/compile.log"
  echo "0 passed, 1 failed"
  exit 1
fi
vvp -n "$out/simulation" $plusargs | tee "$out/run.log"

if [ "$(grep -c 'FOUR-STATE PASS' "$out/run.log")" -ne 1 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
