#!/usr/bin/env bash
# ============================================================================
# update_latency.sh : event to bank write latency on the RTL
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

limit=${LIMIT:-8}
runs=${RUNS:-"pixels workload"}
work=build/checks/latency
mkdir -p "$work"

fail() {
    echo "update_latency: FAIL, $1"
    exit 1
}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
design=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
for file in $design; do
    [ -f "$file" ] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Cell models from Liberty, with the clock gate written by hand
# ----------------------------------------------------------------------------

yosys -q -l "$work/cells.log" -p "
    read_liberty -ignore_miss_func -ignore_miss_dir $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -ignore_miss_func -ignore_miss_dir $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
    || fail "yosys could not write the cell models, see $work/cells.log"

# ----------------------------------------------------------------------------
# Build the chip testbench under the probe
# ----------------------------------------------------------------------------

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -DFUNCTIONAL -O1 -Itb --top-module update_latency --Mdir "$work/obj" -o probe -j 2 \
    "$work/cells.v" tb/scan/sg13g2_slgcp_1.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
    $design tb/leine_hsu_tb.sv scripts/update_latency.sv > "$work/build.log" 2>&1 \
    || fail "verilator stopped, see $work/build.log"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

largest=0
events=0
banks_reached=""
problems=""
for run in $runs; do
    log=$work/$run.log
    "$work/obj/probe" +test=$run > "$log" 2>&1
    status=$?
    [ $status -eq 0 ] || fail "run $run exit $status, see $log"
    grep -q "^LATENCY lost" "$log" || fail "run $run gave no summary, see $log"
    bench=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    echo "run $run: ${bench:-no bench verdict}"
    while read -r _ _ bank _ count _ clears _ low _ high; do
        echo "  bank $bank  events $count  clears $clears  latency $low to $high"
        events=$((events + count))
        [ "$count" -gt 0 ] && banks_reached="$banks_reached $bank"
        [ "$high" -gt "$largest" ] && largest=$high
    done < <(grep "^LATENCY bank" "$log")
    read -r _ _ lost _ stopped < <(grep "^LATENCY lost" "$log")
    [ "$lost" -eq 0 ] || problems="$problems, $lost events of run $run never written"
    [ "$stopped" -eq 0 ] || problems="$problems, $stopped writes of run $run with the bank clock stopped"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

reached=$(echo $banks_reached | tr ' ' '\n' | sort -u | grep -c .)
figure="largest $largest core cycles from E0 to the bank write (limit $limit), $events events on $reached of 8 banks"
[ "$reached" -eq 8 ] || problems="$problems, only $reached banks reached"
[ "$largest" -le "$limit" ] || problems="$problems, over the limit"
[ -z "$problems" ] || fail "$figure${problems}"
echo "update_latency: PASS, $figure"
