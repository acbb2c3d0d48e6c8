#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh
# Builds the top-level testbench and runs its tests
# ----------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

# BENCH_DIR moves the build, BENCH_CASE adds a bad input, BENCH_PERIOD_NS sets fclk
root=${BENCH_DIR:-build}
build=$root/tb/verilator

# The list adds the order check bound into reset_scheduler, which sign-off's
# bench must leave out because it reaches inside the design.
files=tb/files.f

# Another tile width builds from a copy of the top with its default changed
if [ -n "${TILE_WIDTH:-}" ]; then
    build=$root/tb-w$TILE_WIDTH/verilator
    mkdir -p "$build"
    sed -E "s/(parameter int TILE_WIDTH = )[0-9]+/\1$TILE_WIDTH/" rtl/bitplane_formatter.sv > "$build/top.sv.new"
    grep -qE "parameter int TILE_WIDTH = $TILE_WIDTH\b" "$build/top.sv.new" \
        || { echo "no TILE_WIDTH default found in rtl/bitplane_formatter.sv"; exit 1; }
    cmp -s "$build/top.sv.new" "$build/bitplane_formatter.sv" || mv "$build/top.sv.new" "$build/bitplane_formatter.sv"
    rm -f "$build/top.sv.new"
    sed "s|^rtl/bitplane_formatter.sv\$|$build/bitplane_formatter.sv|" tb/files.f > "$build/files.f"
    files=$build/files.f
fi

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

# Runs named as arguments ("core_reset" or "reset_length +seed=2"), else all.
# The last run starts from a random state, which sign-off's bench list leaves
# to its gate-level runs, so that its own starts stay as it draws them.
if [ $# -eq 0 ]; then
    set -- workload capture registers core_reset pixel_reset register_reset reset_length \
           "reset_length +seed=2" write_stall markers sequencer scheduler \
           "reset_length +seed=2 +verilator+rand+reset+2 +verilator+seed+4"
fi

# Build
cases=()
if [ -n "${BENCH_CASE:-}" ]; then
    cases=("$BENCH_CASE")
fi
mkdir -p "$build"
if [ ! -x "$build/obj/bench" ] \
    || [ -n "$(find tb rtl "$build" "${cases[@]}" -maxdepth 1 -newer "$build/obj/bench" -name '*.sv' | head -1)" ]; then
    verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -Wno-INITIALDLY -Wno-WAITCONST -Wno-SPECIFYIGN \
        --x-initial unique --x-assign unique \
        --top-module bitplane_formatter_tb --Mdir "$build/obj" -o bench -j 4 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --output-split-cfuncs 1000 \
        "${models[@]}" -f "$files" "${cases[@]}" > "$build/build.log" 2>&1 \
        || { grep -m 5 '%Error' "$build/build.log"; exit 1; }
fi

# Runs
status=0
for run in "$@"; do
    read -r -a words <<< "$run"
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    log="$build/$name.log"
    start=$(date +%s%N)
    "$build/obj/bench" "+test=${words[0]}" "${words[@]:1}" +period_ns="${BENCH_PERIOD_NS:-8.51}" > "$log" 2>&1 || true
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    printf '%-24s %-20s %5d.%01d s\n' "$run" "${verdict:-no verdict}" $((milliseconds / 1000)) $((milliseconds % 1000 / 100))
    grep -E '^FIGURE' "$log" || true
    [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
