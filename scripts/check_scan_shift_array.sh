#!/bin/bash
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
usage="usage: check_scan_shift_array.sh array.odb tile.odb [output folder]"
array="${1:?$usage}"
tile="${2:?$usage}"
out="${3:-${BUILD:-build}/checks}/scan_shift_array"
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
limit="${SCAN_TIME_LIMIT:-900}"
deadline=$((SECONDS + limit))

fail() {
    echo "$1"
    echo "SCAN FAIL"
    exit 1
}

# one step within what is left of the time limit, its output to a log
run() {
    local log="$1"
    shift
    local seconds=$((deadline - SECONDS))
    [ $seconds -gt 0 ] || fail "time limit of $limit s reached before $log"
    timeout "$seconds" "$@" > "$log" 2>&1
    local status=$?
    [ $status -ne 124 ] || fail "time limit of $limit s reached, see $log"
    return $status
}

for tool in "${OPENROAD:-openroad}" verilator make timeout; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
for database in "$array" "$tile"; do
    [ -f "$database" ] || fail "no database at $database"
done
rm -rf "$out/obj" "$out/tile" "$out/cells"
rm -f "$out"/*.v "$out"/*.vh "$out"/*.vlt "$out"/*.log
mkdir -p "$out/tile" "$out/cells"

# netlist and chains of one level
trace() {
    local level="$1"
    local database="$2"
    local folder="$3"
    run "$folder/trace.log" env SCAN_DB="$database" SCAN_OUT="$folder" PLATFORM_DIR="$platform" \
        "${OPENROAD:-openroad}" -no_init -exit "$root/scripts/check_scan_shift.tcl" \
        || { tail -n 5 "$folder/trace.log"; fail "trace of the $level failed, see $folder/trace.log"; }
    sed -n "s/^trace /trace $level /p" "$folder/trace.log"
    [ "$(grep -c '^trace chain [0-8]: ' "$folder/trace.log")" -eq 9 ] && grep -q '^trace unchained: ' "$folder/trace.log" \
        || fail "trace of the $level is incomplete, see $folder/trace.log"
    [ -s "$folder/scan_chains.vh" ] && [ -s "$folder/axc_$level.v" ] || fail "trace of the $level wrote no netlist or chains"
}

trace tile "$tile" "$out/tile"
trace array "$array" "$out"

# tile figures under names of their own
sed -e 's/\<\(CHAIN_[A-Z]*\|UNCHAINED_NONE\)\>/TILE_\1/' "$out/tile/scan_chains.vh" > "$out/tile_chains.vh"

# Kit models are RVT only: each is copied for the other flavours. Their primitive instances
# are named and the kit's flop primitive is left out by its guard macro, so that the bench's
# module stands in for it.
models="$platform/verilog/stdcell"
cells=()
for group in AO INVBUF OA SEQ SIMPLE; do
    model=$(ls "$models"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -n 1)
    [ -n "$model" ] || fail "no $group cell model in $models"
    for vt in R L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/^\(\s*\)\(altos_[a-z0-9_]*\) (/\1\2 u_\2 (/' "$model" > "$out/cells/${group}_$vt.v"
        cells+=("$out/cells/${group}_$vt.v")
    done
done
grep -q 'altos_dff u_altos_dff (' "$out/cells/SEQ_L.v" || fail "flop primitive in the SEQ model not found"

# The tile is built once as its own model and used twelve times; flattened, the array takes
# Verilator about a quarter of an hour. Verilator's makefile for the hierarchy names the
# tile's wrapper and makefile as two targets of one rule, which a parallel make may run
# twice at once into one folder, so the tile is verilated alone before the parallel build.
# Neither make sees the flags of a make that runs this check.
printf '`verilator_config\nhier_block -module "axc_tile"\n' > "$out/tile.vlt"
run "$out/compile.log" verilator --cc --exe --main --timing --hierarchical -j 4 \
    --top-module axc_scan_shift_array_tb -Mdir "$out/obj" -I"$out" -D_udp_def_altos_dff_ \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-PINMISSING -Wno-UNOPTFLAT \
    "$out/tile.vlt" "$root/tb/axc_scan_shift_array_tb.v" "$out/axc_array.v" "$out/tile/axc_tile.v" "${cells[@]}" \
    || { grep -A 3 '^%' "$out/compile.log" | head -n 20; fail "netlists did not compile, see $out/compile.log"; }
hier="$out/obj/Vaxc_scan_shift_array_tb_hier.mk"
[ -f "$hier" ] || fail "Verilator wrote no makefile for the hierarchy, see $out/compile.log"
run "$out/verilate_tile.log" env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$out/obj" -f "$hier" Vaxc_tile/Vaxc_tile.mk \
    || { tail -n 20 "$out/verilate_tile.log"; fail "the tile's model was not verilated, see $out/verilate_tile.log"; }
run "$out/build.log" env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$out/obj" -f "$hier" -j 4 hier_build \
    || { grep -E 'rror' "$out/build.log" | head -n 20; fail "the models did not build, see $out/build.log"; }
[ -x "$out/obj/Vaxc_scan_shift_array_tb" ] || fail "no simulation binary after the build, see $out/build.log"

# simulation
run "$out/sim.log" "$out/obj/Vaxc_scan_shift_array_tb"
status=$?
grep -E '^(PASS|FAIL) ' "$out/sim.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $out/sim.log"
unknown=$(grep -v -E '^(PASS chain [0-8] |FAIL |SCAN (PASS|FAIL)$|- )' "$out/sim.log" | head -n 1)
[ -z "$unknown" ] || fail "unexpected line from the simulation: $unknown"
if [ "$(grep -c '^PASS chain ' "$out/sim.log")" -eq 9 ] && ! grep -q '^FAIL ' "$out/sim.log" \
    && grep -qx 'SCAN PASS' "$out/sim.log"; then
    echo "SCAN PASS"
    exit 0
fi
echo "SCAN FAIL"
exit 1
