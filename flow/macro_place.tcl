# ============================================================================
# macro_place.tcl : FIFO and bank SRAMs placed from the data flow
# ============================================================================

source flow/lib.tcl

load_stage 2_2_scan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width  [microns [$core dx]]

# ----------------------------------------------------------------------------
# Which SRAM is which
# ----------------------------------------------------------------------------

# A FIFO is known by the link clock on its write port, a bank by the index
# in its hierarchy name.
foreach inst [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
    set clock [source_port [$inst findITerm A_CLK]]
    if {![regexp {^link([0-3])_clk$} $clock -> link]} {
        error "FIFO SRAM [$inst getName] is written on '$clock', not a link clock"
    }
    set fifo($link) $inst
}

foreach inst [instances_of RM_IHPSG13_2P_1024x32_c2_bm_bist] {
    if {![regexp {bank[^0-9]*([0-7])} [$inst getName] -> index]} {
        error "bank SRAM [$inst getName] has no bank index in its name"
    }
    set bank($index) $inst
}

if {[array size fifo] != 4 || [array size bank] != 8} {
    error "found [array size fifo] FIFO and [array size bank] bank SRAMs, not 4 and 8"
}

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

# Places the macro's lower-left corner at core coordinates, on the row and
# site grid and inside the core, with the orientation that faces its pin
# edge as asked: MX puts the pins on top, R0 at the bottom.
proc place_sram {inst x y orientation} {
    global core_x core_y core_width site_width row_height
    set width [microns [[$inst getMaster] getWidth]]
    set x [expr {min(round($x / $site_width), floor(($core_width - $width) / $site_width)) * $site_width + $core_x}]
    set y [expr {ceil($y / $row_height) * $row_height + $core_y}]
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
    return [expr {[microns [[$inst getBBox] yMax]] - $core_y}]
}

set fifo_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set bank_master [[ord::get_db] findMaster RM_IHPSG13_2P_1024x32_c2_bm_bist]
set fifo_width  [microns [$fifo_master getWidth]]
set fifo_height [microns [$fifo_master getHeight]]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# FIFOs in the south corners, links 0 and 1 west, 2 and 3 east. Each pair
# faces its read and write logic across one channel.
set east_fifo [expr {$core_width - $fifo_width}]
set top [place_sram $fifo(0) 0 0 MX]
place_sram $fifo(1) 0 [expr {$top + $fifo_channel}] R0
set top [place_sram $fifo(2) $east_fifo 0 MX]
set fifo_top [place_sram $fifo(3) $east_fifo [expr {$top + $fifo_channel}] R0]

# Banks in two columns, each pair around the pin channel that holds both
# bank pipelines, the pairs back to back. Each step starts from the last
# placed edge, so grid rounding never narrows a channel.
set east_column [expr {$core_width - $bank_column_x - $bank_width}]
foreach column {0 1} x [list $bank_column_x $east_column] {
    set first [expr {4 * $column}]
    set top [place_sram $bank($first) $x [expr {$fifo_top + $fifo_to_bank}] MX]
    set top [place_sram $bank([expr {$first + 1}]) $x [expr {$top + $bank_channel}] R0]
    set top [place_sram $bank([expr {$first + 2}]) $x [expr {$top + $bank_gap}] MX]
    place_sram $bank([expr {$first + 3}]) $x [expr {$top + $bank_channel}] R0
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows stop a halo short of every SRAM, so no cell sits against its edge.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set channel [open $reports/macro_place.txt w]
foreach inst [concat [instances_of RM_IHPSG13_2P_256x32*] [instances_of RM_IHPSG13_2P_1024x32*]] {
    set box [$inst getBBox]
    puts $channel [format "%-48s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [expr {[microns [$box xMin]] - $core_x}] [expr {[microns [$box yMin]] - $core_y}] \
        [expr {[microns [$box xMax]] - $core_x}] [expr {[microns [$box yMax]] - $core_y}]]
}
close $channel

save_stage 2_3_macro
