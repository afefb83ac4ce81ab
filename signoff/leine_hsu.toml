# ============================================================================
# leine_hsu.toml : sign-off configuration of the flat chip
# ============================================================================

include = "signoff/leine_hsu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/leine_hsu/1_synth.v"
odb   = "build/leine_hsu/6_final.odb"
gds   = "build/leine_hsu/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# ============================================================================
# Fault cases
# ============================================================================

# The main bench holds the twelve locked runs that design.json lists, the
# most a bench may have. The cases that check the merge joins, the re-arm
# after a clock stop, the waiting hits of a set-aside or disabled link and
# the counters across a link reset run here, each a main case with those
# phases added.
[[extra_bench]]
top      = "leine_hsu_tb"
files    = ["tb/leine_hsu_tb.sv"]
inc      = ["tb"]
plusargs = ["+test=joins", "+test=rearm", "+test=waiting", "+test=counts"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/leine_hsu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/leine_hsu.shift.sdc"]

# ============================================================================
# Corners: pad views beside the kit's cells
# ============================================================================

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ============================================================================
# Output pads
# ============================================================================

[[timing.macro_pin]]
name   = ["*u_pad_rdo_data/pad", "u_pad_rdo_clk/pad", "u_pad_rdo_valid/pad", "u_pad_irq/pad", "u_pad_ring_out/pad"]
reason = "The strongest output pad of the kit has a Liberty limit of 2.6 pF and 1.2 ns at the slow corner, below the 10 pF board load, while its delay tables reach 30 pF and 6.0 ns. The SDC holds these pins to that range."

# ============================================================================
# Power feeds
# ============================================================================

# The core supply pads feed the pad ring rail, and the core ring taps that
# rail beside the west and east VDD and VSS pads. Those taps' outer ends are
# the feed points (scripts/pad_feeds.tcl). The north and south pads have no
# tap of their own and feed the core only along the pad ring rail, so they
# are left out and the drop is measured from two pads on each rail.
#
# The I/O supplies run only in the pad ring, so each is fed at the
# TopMetal1 pin of its own supply pads.
[power]
sources.VDD   = [["TopMetal2", 281.00, 1689.99], ["TopMetal2", 3036.00, 1689.99]]
sources.VSS   = [["TopMetal2", 301.00, 1716.65], ["TopMetal2", 3016.00, 1716.65]]
sources.IOVDD = [["TopMetal1", 141.50, 1490.00], ["TopMetal1", 3175.50, 1490.00], ["TopMetal1", 830.00, 3175.50],
                 ["TopMetal1", 1380.00, 3175.50], ["TopMetal1", 2150.00, 3175.50], ["TopMetal1", 1490.00, 141.50]]
sources.IOVSS = [["TopMetal1", 141.50, 1820.00], ["TopMetal1", 3175.50, 1820.00], ["TopMetal1", 940.00, 3175.50],
                 ["TopMetal1", 1490.00, 3175.50], ["TopMetal1", 2260.00, 3175.50], ["TopMetal1", 1710.00, 141.50]]

# ============================================================================
# Asynchronous inputs
# ============================================================================

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "In test mode the reset synchronizers pass rst_n straight through, so the tester controls every reset."

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "Chip reset, asserted asynchronously and released through one reset synchronizer per domain."

[[crossing]]
scheme = "synchroniser"
from   = ["frame_strobe"]
reason = "Host frame request, at least 30 ns high and low, into a two-stage synchronizer on core_clk."

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*"]
stage  = "layout"
reason = "Scan flip-flops, eight chains from scan_in to the rdo_data test multiplexer, and the scan enable of inferred clock gates are added after synthesis."

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock domain to another."

# ============================================================================
# Crossings between the core, link and ring domains
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.req_toggle", "u_core.ack_toggle", "u_core.g_front[*].u_anode_fifo.request", "u_core.g_front[*].u_anode_fifo.acknowledge"]
reason = "Toggle handshakes of the register ring and of each link's pointer and mark snapshot, each through a two-stage synchronizer."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.arm", "u_core.g_front[*].u_link_rx.link_enable"]
reason = "Static configuration bits of the core, arm and link enable, into two-stage synchronizers on each link clock."

[[crossing]]
scheme = "reset"
from   = ["u_core.g_front[*].u_anode_fifo.clear", "u_core.g_front[0].g_sync_lane.u_sync_queue.clear"]
modes  = ["func"]
reason = "Link reset bits of CONTROL, asserted asynchronously into each link's reset synchronizer and released through it. The same flip-flops clear the core side of each link, and synthesis names each one after a core-side clear input that it drives."

[[crossing]]
scheme = "qualified"
from   = ["u_core.g_front[*].u_anode_fifo.held_wr_ptr", "u_core.g_front[*].u_anode_fifo.held_sync_wr_ptr", "u_core.g_front[*].u_anode_fifo.held_mark", "u_core.g_front[*].u_anode_fifo.held_mark_valid", "u_core.g_front[*].u_anode_fifo.held_full_drop_count", "u_core.g_front[*].u_anode_fifo.held_error_count", "u_core.g_front[*].u_anode_fifo.held_discard_count", "u_core.g_front[*].u_anode_fifo.held_sync_lost_count"]
reason = "Snapshot bundle of a link, held on the link clock from its request toggle until the acknowledge, and loaded in the core only after the synchronized request."

[[crossing]]
scheme = "qualified"
from   = ["u_core.g_front[*].u_anode_fifo.return_rd_ptr", "u_core.g_front[*].u_anode_fifo.return_sync_rd_ptr"]
reason = "Popped pointers returned with the acknowledge, held on the core clock and loaded on the link clock only after the synchronized acknowledge."

[[crossing]]
scheme = "qualified"
from   = ["u_core.g_front[*].g_sync_lane.u_sync_queue.entries"]
reason = "SYNC lane entries written on the link 0 clock, read on the core clock only below the write pointer of a snapshot that arrived through the handshake."

[[crossing]]
scheme = "qualified"
from   = ["u_core.req_write", "u_core.req_addr", "u_core.req_wdata"]
reason = "Ring request fields, held on the ring clock from the request toggle until the acknowledge, and used in the core only after the synchronized toggle."

[[crossing]]
scheme = "qualified"
from   = ["u_core.ack_rdata"]
reason = "Read data held on the core clock from the acknowledge toggle, loaded into the segment only after the synchronized acknowledge."

# ============================================================================
# Decks
# ============================================================================

# The kit's extra rules take over an hour on this die, one core each, and a
# release run of a design over 10,000 cells leaves them out too. The main
# deck and the density rules still run on every sign-off.
[decks]
extra_rules = false
