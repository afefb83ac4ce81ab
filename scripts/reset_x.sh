#!/usr/bin/env bash
# ============================================================================
# reset_x.sh : four-state reset check in Icarus
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# rtl (default) or netlist; RTL_FILES or NETLIST replace the design's files.
view=${1:-rtl}
work=build/checks/reset_x_$view
mkdir -p "$work"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
             $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
             $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
             $kit/sg13g2_io/verilog/sg13g2_io.v"

fail() {
    echo "reset_x $view: FAIL, $1"
    exit 1
}

case $view in
    rtl)
        design=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
        ;;
    netlist)
        design=${NETLIST:-build/leine_hsu/1_synth.v}
        ;;
    *)
        fail "unknown view $view (rtl or netlist)"
        ;;
esac
for file in $design; do
    [ -f "$file" ] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$work/sim.vvp" \
    $sram_models $cell_models $design tb/reset_x/reset_x_tb.v > "$work/build.log" 2>&1 \
    || fail "iverilog stopped, see $work/build.log"

vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "vvp exit $status, see $work/sim.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict=$(grep -E "^RESET_X (PASS|FAIL)" "$work/sim.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $work/sim.log"
case $verdict in
    "RESET_X PASS"*)
        echo "reset_x $view: PASS, ${verdict#RESET_X PASS }"
        ;;
    *)
        grep "^unknown output" "$work/sim.log" | head -1
        fail "${verdict#RESET_X FAIL }"
        ;;
esac
