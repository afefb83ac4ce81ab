# ============================================================================
# scan_replace.tcl : scan flip-flops and clock gate test enables
# ============================================================================

source flow/lib.tcl

load_stage 2_1_floorplan

set block [ord::get_db_block]
set scan_enable [[[pad_of scan_en] findITerm p2c] getNet]

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# Each flip-flop becomes its scan twin. Its test enable joins scan_en here,
# and its scan input stays open until the chains are stitched by location.
scan_replace

set replaced 0
foreach inst [instances_of sg13g2_sdf*] {
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] ne "NULL"} {
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr replaced
}

# Flip-flops of any other kind would leave holes in the chains.
set unscanned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] \
            && ![string match sg13g2_slgcp* [$master getName]] && ![$master isBlock]} {
        puts "flow: no scan twin for [$inst getName] ([$master getName])"
        incr unscanned
    }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Synthesis tied the test enable of its own gates low. Those gates, and no
# gate of the RTL, take scan_en so that shift clocks every register.
set opened 0
foreach inst [instances_of sg13g2_slgcp_*] {
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    set tied 0
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied && ![string match *.u_cell [$inst getName]]} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr opened
    }
}

# Tie cells left without a load
foreach inst [instances_of sg13g2_tie*] {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

puts "flow: $replaced scan flip-flops, $unscanned flip-flops without a twin, $opened clock gates on scan_en"
set channel [open $reports/scan_replace.txt w]
puts $channel "scan_flops        $replaced"
puts $channel "unscanned_flops   $unscanned"
puts $channel "gates_on_scan_en  $opened"
close $channel

save_stage 2_2_scan
