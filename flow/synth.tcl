# ============================================================================
# synth.tcl : flat Yosys synthesis to the slow corner
# ============================================================================

source flow/setup.tcl
file mkdir $reports

set slow_cells [lindex $libs(slow) 0]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Kit cells, pads and SRAMs stay black boxes.
foreach lib $libs(slow) {
    yosys read_liberty -lib $lib
}

# Submodules that the file list leaves out are found by name in rtl/.
yosys read_slang --std 1364-2005 --top $design --libdir rtl {*}$::env(RTL_FILES)
yosys hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

yosys synth -top $design -flatten -noabc

# Registers that share a load enable get one gate. The test enable is tied
# low here and joined to scan_en by the scan step.
yosys clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min
yosys opt_clean -purge

# Keep register names for the equivalence proofs.
yosys splitnets
yosys rename -wire t:\$_*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use_flags {}
foreach cell $dont_use {
    lappend dont_use_flags -dont_use $cell
}

yosys dfflibmap -liberty $slow_cells {*}$dont_use_flags
yosys opt
yosys abc -D $clock_period_ps -liberty $slow_cells {*}$dont_use_flags
yosys opt_clean -purge

yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys setundef -zero
yosys insbuf -buf {*}$buffer_cell
yosys opt_clean -purge
yosys check -assert

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

set liberty_flags {}
foreach lib $libs(slow) {
    lappend liberty_flags -liberty $lib
}

yosys tee -q -o $reports/synth_stat.txt stat {*}$liberty_flags
yosys tee -q -o $reports/synth_stat_logic.txt stat {*}$liberty_flags t:* t:sg13g2_buf_* %d t:sg13g2_IOPad* %d t:sg13g2_tie* %d t:RM_IHPSG13_* %d
yosys write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
