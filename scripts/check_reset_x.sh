#!/bin/bash
# four-state reset simulation in icarus: no control output of the array is unknown after reset
set -euo pipefail
rtl_dir="${1:-rtl}"
work="${BUILD:-build}/reset_x"
mkdir -p "$work"

# kit cell model for the clock-gate cell, renamed to the low-vt cell the rtl instantiates
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cells" ] || { echo "RESET-X FAIL: no cell model at $cells"; exit 1; }
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells" > "$work/cells.v"

iverilog -g2012 -o "$work/sim" -s axc_reset_x_tb tb/axc_reset_x_tb.v "$rtl_dir"/*.v "$work/cells.v"
vvp -n "$work/sim" | tee "$work/sim.log"
grep -q '^RESET-X PASS$' "$work/sim.log" || { echo "RESET-X FAIL"; exit 1; }
