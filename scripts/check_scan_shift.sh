#!/bin/bash
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
database="${1:?usage: check_scan_shift.sh tile.odb [output folder]}"
out="${2:-${BUILD:-build}/checks}/scan_shift"
limit="${SCAN_TIME_LIMIT:-600}"
mkdir -p "$out/cells"

fail() {
    echo "$1"
    echo "SCAN FAIL"
    exit 1
}

# netlist and chains from the database
for tool in "${OPENROAD:-openroad}" iverilog vvp; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
rm -f "$out/scan_chains.vh" "$out/axc_tile.v" "$out/sim.log"
env SCAN_DB="$database" SCAN_OUT="$out" PLATFORM_DIR="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" \
    timeout "$limit" "${OPENROAD:-openroad}" -no_init -exit "$root/scripts/check_scan_shift.tcl" > "$out/trace.log" 2>&1 \
    || { tail -n 5 "$out/trace.log"; fail "trace failed, see $out/trace.log"; }
grep '^trace ' "$out/trace.log"
[ -s "$out/scan_chains.vh" ] && [ -s "$out/axc_tile.v" ] || fail "trace wrote no netlist or chains"

# kit models are RVT only: each is copied for the other flavours, and flop outputs get 50 ps
# so that no capture races a clock that reaches its flop through gates and buffers in zero time
models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
cells=()
for group in AO INVBUF OA SEQ SIMPLE; do
    model=$(ls "$models"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -n 1)
    [ -n "$model" ] || fail "no $group cell model in $models"
    for vt in R L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.05 (\2, /' "$model" > "$out/cells/${group}_$vt.v"
        cells+=("$out/cells/${group}_$vt.v")
    done
done
grep -q 'buf #0.05 (QN, ' "$out/cells/SEQ_L.v" || fail "flop outputs in the SEQ model not found"

# simulation
iverilog -g2012 -o "$out/sim" -s axc_scan_shift_tb -I "$out" \
    "$root/tb/axc_scan_shift_tb.v" "$out/axc_tile.v" "${cells[@]}" > "$out/compile.log" 2>&1 \
    || { grep -v -i warning "$out/compile.log" | head -n 20; fail "netlist did not compile, see $out/compile.log"; }
timeout "$limit" vvp -n "$out/sim" > "$out/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$out/sim.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $out/sim.log"
if [ "$(grep -c '^PASS chain ' "$out/sim.log")" -eq 9 ] && ! grep -q '^FAIL ' "$out/sim.log" \
    && grep -qx 'SCAN PASS' "$out/sim.log"; then
    echo "SCAN PASS"
    exit 0
fi
echo "SCAN FAIL"
exit 1
