#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift simulation through every scan chain
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# The final database once it exists, else the placed one; DB overrides.
if [ -n "${DB:-}" ]; then
    database=$DB
elif [ -f build/leine_hsu/6_final.odb ]; then
    database=build/leine_hsu/6_final.odb
else
    database=build/leine_hsu/3_5_place_dp.odb
fi
work=build/checks/scan
mkdir -p "$work"
rm -f "$work/netlist.v" "$work/chains.txt"

fail() {
    echo "scan_shift: FAIL, $1"
    exit 1
}

[ -f "$database" ] || fail "missing $database"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Netlist and chains from the database
# ----------------------------------------------------------------------------

DB=$database OUT=$work openroad -exit -no_init -threads 2 scripts/scan_shift.tcl > "$work/openroad.log" 2>&1 \
    || fail "openroad stopped, see $work/openroad.log"
[ -f "$work/chains.txt" ] || fail "no chain list, see $work/openroad.log"

plusargs=""
lengths=""
while read -r _ chain _ flops _ lockups _ inverted _; do
    plusargs="$plusargs +length$chain=$flops"
    [ "$inverted" = 1 ] && plusargs="$plusargs +inverted$chain"
    lengths="$lengths $flops"
done < <(grep "^chain" "$work/chains.txt")
[ "$(echo $lengths | wc -w)" -eq 8 ] || fail "found $(echo $lengths | wc -w) chains, expected 8"
read -r _ _ scan_flops _ stitched _ plain_flops < <(grep "^flops" "$work/chains.txt")

# ----------------------------------------------------------------------------
# Cell models from Liberty, with the clock gate written by hand
# ----------------------------------------------------------------------------

yosys -q -l "$work/cells.log" -p "
    read_liberty -ignore_miss_func -ignore_miss_dir $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -ignore_miss_func -ignore_miss_dir $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
    || fail "yosys could not write the cell models, see $work/cells.log"

# ----------------------------------------------------------------------------
# Build and shift
# ----------------------------------------------------------------------------

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -DFUNCTIONAL -O1 --top-module scan_shift_tb --Mdir "$work/obj" -o shift -j 2 \
    "$work/cells.v" tb/scan/sg13g2_slgcp_1.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
    "$work/netlist.v" tb/scan/scan_shift_tb.v > "$work/build.log" 2>&1 \
    || fail "verilator stopped, see $work/build.log"

"$work/obj/shift" $plusargs > "$work/shift.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation exit $status, see $work/shift.log"
grep "^chain" "$work/shift.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict=$(grep -E "^SCAN (PASS|FAIL)" "$work/shift.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $work/shift.log"
figure="${verdict#SCAN * }, lengths$lengths, $stitched of $scan_flops scan flip-flops stitched, $plain_flops plain, on $(basename "$database")"
case $verdict in
    "SCAN PASS"*)
        [ "$stitched" -eq "$scan_flops" ] || fail "$figure"
        echo "scan_shift: PASS, $figure"
        ;;
    *)
        fail "$figure"
        ;;
esac
