#!/usr/bin/env bash
# ============================================================================
# idle_power.sh : idle over full-load standard-cell power
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

limit=${LIMIT:-15}
work=${WORK:-build/checks/power}
mkdir -p "$work"
rm -f "$work/power_table.rst"

fail() {
    echo "idle_power: FAIL, $1"
    exit 1
}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Final database, its typical-corner SPEF and its netlist
# ----------------------------------------------------------------------------

database=${DB:-build/leine_hsu/6_final.odb}
spef=${SPEF:-${database%.odb}.typ.spef}
[ -f "$database" ] || fail "missing $database"
[ -f "$spef" ] || fail "missing $spef"

if [ -n "${NETLIST:-}" ]; then
    netlist=$NETLIST
else
    netlist=$work/final.v
    DB=$database OUT=$work openroad -exit -no_init -threads 2 scripts/scan_shift.tcl \
        > "$work/netlist.log" 2>&1 || fail "openroad could not write the final netlist, see $work/netlist.log"
    mv "$work/netlist.v" "$netlist"
fi
[ -f "$netlist" ] || fail "missing $netlist"

# ----------------------------------------------------------------------------
# Cell models, recorder and replay on the netlist
# ----------------------------------------------------------------------------

yosys -q -l "$work/cells.log" -p "
    read_liberty -ignore_miss_func -ignore_miss_dir $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -ignore_miss_func -ignore_miss_dir $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
    || fail "yosys could not write the cell models, see $work/cells.log"

models="$work/cells.v tb/scan/sg13g2_slgcp_1.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
options="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL -O1 -j 2"

verilator $options -Itb --top-module idle_power --Mdir "$work/obj_record" -o record \
    $models "$netlist" tb/leine_hsu_tb.sv scripts/idle_power.sv > "$work/build_record.log" 2>&1 \
    || fail "verilator stopped on the recorder, see $work/build_record.log"

verilator $options --trace-saif --trace-underscore --top-module idle_power_replay --Mdir "$work/obj_replay" -o replay \
    $models "$netlist" scripts/idle_power.sv > "$work/build_replay.log" 2>&1 \
    || fail "verilator stopped on the replay, see $work/build_replay.log"

# ----------------------------------------------------------------------------
# Activity and power of each run
# ----------------------------------------------------------------------------

# Steady windows in core cycles: idle after arming until its last reads,
# workload from the frame start until the traffic ends.
declare -A first_cycle=([idle]=3000 [workload]=2600)
declare -A last_cycle=([idle]=13000 [workload]=34600)
declare -A power

for run in idle workload; do
    saif=$work/$run.saif
    rm -f "$saif" "$work/$run.pins"
    "$work/obj_record/record" +test=$run +first_cycle=${first_cycle[$run]} +last_cycle=${last_cycle[$run]} \
        +pins=$work/$run.pins > "$work/$run.log" 2>&1
    status=$?
    [ $status -eq 0 ] || fail "run $run exit $status, see $work/$run.log"
    window=$(grep "^WINDOW" "$work/$run.log")
    [ -n "$window" ] || fail "run $run never reached its window, see $work/$run.log"
    errors=$(grep -c "^ERROR" "$work/$run.log")
    echo "run $run: ${window#WINDOW }, $errors testbench errors"

    read -r first_ps last_ps < <(echo "$window" | awk '{printf "%d %d\n", $6 * 1000, $9 * 1000}')
    "$work/obj_replay/replay" +pins=$work/$run.pins +saif=$saif +first_ps=$first_ps +last_ps=$last_ps \
        > "$work/$run.replay.log" 2>&1
    grep -q "^REPLAY PASS" "$work/$run.replay.log" || fail "replay of run $run failed, see $work/$run.replay.log"

    # The file counts time from zero while toggles count from the window's
    # start, so the time before the window is taken off DURATION and T0.
    awk -v start="$first_ps" '
        /^\(DURATION / { sub(/[0-9]+/, $2 - start); print; next }
        /\(T0 / { match($0, /\(T0 [0-9]+\)/); value = substr($0, RSTART + 4, RLENGTH - 5) - start
                   $0 = substr($0, 1, RSTART - 1) "(T0 " value ")" substr($0, RSTART + RLENGTH) }
        { print }' "$saif" > "$saif.window" || fail "could not window $saif"

    log=$work/$run.power.log
    NETLIST=$netlist SPEF=$spef SAIF=$saif.window SCOPE=${SCOPE:-idle_power_replay/dut} REPORT=$work/$run.power.rpt \
        sta -no_init -exit scripts/idle_power.tcl > "$log" 2>&1
    grep -q "^GROUP Total " "$log" || fail "sta stopped on run $run, see $log"

    read -r nets unannotated < <(awk '/^spef_nets / { n = $2 } /^spef_unannotated / { u = $2 } END { print n + 0, u + 0 }' "$log")
    echo "  SPEF: $nets nets, $unannotated drivers without parasitics"
    [ "$nets" -gt 0 ] && [ $((100 * unannotated)) -le $((5 * nets)) ] \
        || fail "run $run leaves $unannotated of $nets nets without parasitics from $spef, see $log"

    read -r annotated missing < <(awk '/^saif / { a = $2 } /^unannotated / { m = $2 } END { print a + 0, m + 0 }' "$log")
    echo "  $annotated pins annotated, $missing left without activity"
    [ "$annotated" -gt 0 ] && [ $((100 * missing)) -le $((5 * (annotated + missing))) ] \
        || fail "run $run annotates $annotated pins and misses $missing, see $log"

    for group in Sequential Combinational Clock Macro Pad Total; do
        value=$(awk -v group="$group" '$1 == "GROUP" && $2 == group { print $3 }' "$log")
        [ "$(wc -w <<< "$value")" -eq 1 ] || fail "report group $group of run $run missing or repeated, see $log"
        power[$run,$group]=$value
    done
done

# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------

# Standard cells are the three groups left when the SRAMs (Macro) and the
# pads (Pad) are taken out. Their clock trees fall in the Clock group.
row() {
    awk -v label="$1" -v idle="$2" -v load="$3" \
        'BEGIN { printf "%-32s  %10.3f  %10.3f\n", label, idle * 1e3, load * 1e3 }'
}

cells() {
    awk -v a="${power[$1,Sequential]}" -v b="${power[$1,Combinational]}" -v c="${power[$1,Clock]}" \
        'BEGIN { printf "%.6e\n", a + b + c }'
}

rule="================================  ==========  =========="
{
    echo "Power of the final netlist at the typical corner with extracted parasitics"
    echo "and propagated clocks, from the idle and workload testbench runs, in mW."
    echo
    echo "$rule"
    printf "%-32s  %10s  %10s\n" "Group" "Idle" "Full load"
    echo "$rule"
    row "Standard cells" "$(cells idle)" "$(cells workload)"
    row "Clock network (standard cells)" "${power[idle,Clock]}" "${power[workload,Clock]}"
    row "SRAM macros" "${power[idle,Macro]}" "${power[workload,Macro]}"
    row "Pads" "${power[idle,Pad]}" "${power[workload,Pad]}"
    row "Total" "${power[idle,Total]}" "${power[workload,Total]}"
    echo "$rule"
} > "$work/power_table.rst"
cat "$work/power_table.rst"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

read -r idle_mw workload_mw ratio < <(awk -v idle="$(cells idle)" -v load="$(cells workload)" \
    'BEGIN { printf "%.3f %.3f %.1f\n", idle * 1e3, load * 1e3, (load > 0 ? 100 * idle / load : 1e9) }')
figure="idle $idle_mw mW over full load $workload_mw mW is $ratio% (limit $limit%), standard cells, typical corner, $(basename "$spef")"
awk -v ratio="$ratio" -v limit="$limit" 'BEGIN { exit !(ratio <= limit) }' || fail "$figure"
echo "idle_power: PASS, $figure"
