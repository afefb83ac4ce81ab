// ============================================================================
// hsu_core.v : everything inside the pad ring
// ============================================================================

module hsu_core (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       link0_clk,
    input  wire [7:0] link0_data,
    input  wire       link0_frame,
    input  wire       link1_clk,
    input  wire [7:0] link1_data,
    input  wire       link1_frame,
    input  wire       link2_clk,
    input  wire [7:0] link2_data,
    input  wire       link2_frame,
    input  wire       link3_clk,
    input  wire [7:0] link3_data,
    input  wire       link3_frame,
    output wire       rdo_clk,
    output wire [7:0] rdo_data,
    output wire       rdo_valid,
    output wire       irq,
    input  wire       frame_strobe,
    input  wire       ring_clk,
    input  wire       ring_in,
    input  wire       ring_load,
    output wire       ring_out,
    input  wire       scan_en,
    input  wire       test_mode,
    input  wire [7:0] scan_in
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    wire [3:0] link_pad_clk;
    wire [3:0] link_clk;
    wire       ring_clk_int;
    wire       rst_core_n;
    wire [3:0] rst_link_n;
    wire       rst_ring_n;
    wire [3:0] link_reset;

    assign link_pad_clk = {link3_clk, link2_clk, link1_clk, link0_clk};

    hsu_reset_sync u_core_reset (
        .clk       (core_clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n     (rst_core_n)
    );

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_link_clock
            hsu_clock_mux u_clock_mux (
                .clk_func    (link_pad_clk[link]),
                .clk_test    (core_clk),
                .select_test (test_mode),
                .clk_out     (link_clk[link])
            );

            // Test mode masks the link reset bits, which shift with the chains.
            hsu_reset_sync u_reset (
                .clk       (link_clk[link]),
                .arst_n    (rst_n & ~(link_reset[link] & ~test_mode)),
                .test_mode (test_mode),
                .rst_n     (rst_link_n[link])
            );
        end
    endgenerate

    hsu_clock_mux u_ring_clock_mux (
        .clk_func    (ring_clk),
        .clk_test    (core_clk),
        .select_test (test_mode),
        .clk_out     (ring_clk_int)
    );

    hsu_reset_sync u_ring_reset (
        .clk       (ring_clk_int),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n     (rst_ring_n)
    );


    // ------------------------------------------------------------------------
    // Configuration and status
    // ------------------------------------------------------------------------

    wire        req_toggle;
    wire        req_write;
    wire [5:0]  req_addr;
    wire [31:0] req_wdata;
    wire        ack_toggle;
    wire [31:0] ack_rdata;
    wire        arm;
    wire        arm_start;
    wire [3:0]  link_enable;
    wire [5:0]  window;
    wire [17:0] bin_offset;
    wire [3:0]  bin_shift;
    wire        frame_command;

    wire [15:0]  q_valid;
    wire [287:0] q_time;
    wire [127:0] q_charge;
    wire [15:0]  q_drained;
    wire [15:0]  q_pop;
    wire [3:0]   mark_valid;
    wire [71:0]  mark_time;
    wire [3:0]   mark_update;
    wire [31:0]  cnt_full_drop;
    wire [31:0]  cnt_error;
    wire [31:0]  cnt_discard;
    wire [7:0]   cnt_sync_lost;
    wire         s_valid;
    wire [17:0]  s_time;
    wire         s_marker;
    wire         s_drained;
    wire         s_pop;
    wire         s_flush;

    wire [3:0]  taken;
    wire [3:0]  dropped;
    wire [3:0]  set_aside;
    wire        forced;
    wire        cnt_event;
    wire        cnt_syncless;
    wire        cnt_out_of_range;
    wire [7:0]  clearing;
    wire        frame_busy;
    wire        frame_done;

    hsu_ring u_ring (
        .clk        (ring_clk_int),
        .rst_n      (rst_ring_n),
        .ring_in    (ring_in),
        .ring_load  (ring_load),
        .ring_out   (ring_out),
        .req_toggle (req_toggle),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .ack_toggle (ack_toggle),
        .ack_rdata  (ack_rdata)
    );

    hsu_status u_status (
        .clk              (core_clk),
        .rst_n            (rst_core_n),
        .test_enable      (scan_en),
        .req_toggle       (req_toggle),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .ack_toggle       (ack_toggle),
        .ack_rdata        (ack_rdata),
        .taken            (taken),
        .dropped          (dropped),
        .mark_update      (mark_update),
        .cnt_full_drop    (cnt_full_drop),
        .cnt_error        (cnt_error),
        .cnt_discard      (cnt_discard),
        .cnt_sync_lost    (cnt_sync_lost),
        .cnt_event        (cnt_event),
        .cnt_syncless     (cnt_syncless),
        .cnt_out_of_range (cnt_out_of_range),
        .forced           (forced),
        .frame_done       (frame_done),
        .mark_valid       (mark_valid),
        .set_aside        (set_aside),
        .clearing         (|clearing),
        .frame_busy       (frame_busy),
        .arm              (arm),
        .arm_start        (arm_start),
        .link_enable      (link_enable),
        .link_reset       (link_reset),
        .window           (window),
        .bin_offset       (bin_offset),
        .bin_shift        (bin_shift),
        .frame_command    (frame_command),
        .irq              (irq)
    );

    // The core side of a link clears on the same CONTROL bit that resets its
    // link side, so it takes no snapshot from the first core edge of the
    // reset and leaves the reset at once when the bit is cleared.
    wire [3:0] link_clear = link_reset;

    // ------------------------------------------------------------------------
    // Front end, one receiver and queue set per link
    // ------------------------------------------------------------------------

    wire [31:0] link_data_bus;
    wire [3:0]  link_frame_bus;
    wire [5:0]  sync_snap_wr_ptr;
    wire [5:0]  sync_popped_ptr;

    assign link_data_bus  = {link3_data, link2_data, link1_data, link0_data};
    assign link_frame_bus = {link3_frame, link2_frame, link1_frame, link0_frame};

    generate
        for (link = 0; link < 4; link = link + 1) begin : g_front
            wire        wr_en;
            wire [7:0]  wr_addr;
            wire [31:0] wr_data;
            wire [27:0] wr_ptr;
            wire [27:0] popped_ptr;
            wire        sync_wr_en;
            wire [4:0]  sync_wr_addr;
            wire [17:0] sync_wr_time;
            wire        sync_wr_marker;
            wire [5:0]  sync_wr_ptr;
            wire [5:0]  sync_popped_link;
            wire [17:0] mark;
            wire        mark_valid_link;
            wire [7:0]  full_drop_count;
            wire [7:0]  error_count;
            wire [7:0]  discard_count;
            wire [7:0]  sync_lost_count;
            wire [5:0]  sync_snap;
            wire [7:0]  sync_lost_delta;

            hsu_link_rx #(
                .LINK (link)
            ) u_link_rx (
                .clk             (link_clk[link]),
                .rst_n           (rst_link_n[link]),
                .link_data       (link_data_bus[8*link +: 8]),
                .link_frame      (link_frame_bus[link]),
                .arm             (arm),
                .link_enable     (link_enable[link]),
                .wr_en           (wr_en),
                .wr_addr         (wr_addr),
                .wr_data         (wr_data),
                .wr_ptr          (wr_ptr),
                .rd_ptr          (popped_ptr),
                .sync_wr_en      (sync_wr_en),
                .sync_wr_addr    (sync_wr_addr),
                .sync_wr_time    (sync_wr_time),
                .sync_wr_marker  (sync_wr_marker),
                .sync_wr_ptr     (sync_wr_ptr),
                .sync_rd_ptr     (link == 0 ? sync_popped_link : 6'd0),
                .mark            (mark),
                .mark_valid      (mark_valid_link),
                .full_drop_count (full_drop_count),
                .error_count     (error_count),
                .discard_count   (discard_count),
                .sync_lost_count (sync_lost_count)
            );

            hsu_anode_fifo u_anode_fifo (
                .link_clk             (link_clk[link]),
                .link_rst_n           (rst_link_n[link]),
                .wr_en                (wr_en),
                .wr_addr              (wr_addr),
                .wr_data              (wr_data),
                .link_wr_ptr          (wr_ptr),
                .link_sync_wr_ptr     (sync_wr_ptr),
                .link_mark            (mark),
                .link_mark_valid      (mark_valid_link),
                .link_full_drop_count (full_drop_count),
                .link_error_count     (error_count),
                .link_discard_count   (discard_count),
                .link_sync_lost_count (sync_lost_count),
                .link_rd_ptr          (popped_ptr),
                .link_sync_rd_ptr     (sync_popped_link),
                .clk                  (core_clk),
                .rst_n                (rst_core_n),
                .clear                (link_clear[link]),
                .test_enable          (scan_en),
                .q_valid              (q_valid[4*link +: 4]),
                .q_time               (q_time[72*link +: 72]),
                .q_charge             (q_charge[32*link +: 32]),
                .q_drained            (q_drained[4*link +: 4]),
                .q_pop                (q_pop[4*link +: 4]),
                .mark_valid           (mark_valid[link]),
                .mark_time            (mark_time[18*link +: 18]),
                .mark_update          (mark_update[link]),
                .cnt_full_drop        (cnt_full_drop[8*link +: 8]),
                .cnt_error            (cnt_error[8*link +: 8]),
                .cnt_discard          (cnt_discard[8*link +: 8]),
                .cnt_sync_lost        (sync_lost_delta),
                .sync_wr_ptr          (sync_snap),
                .sync_rd_ptr          (link == 0 ? sync_popped_ptr : 6'd0)
            );

            if (link == 0) begin : g_sync_lane
                assign sync_snap_wr_ptr = sync_snap;
                assign cnt_sync_lost    = sync_lost_delta;

                hsu_sync_queue u_sync_queue (
                    .link_clk    (link_clk[0]),
                    .link_rst_n  (rst_link_n[0]),
                    .wr_en       (sync_wr_en),
                    .wr_addr     (sync_wr_addr),
                    .wr_time     (sync_wr_time),
                    .wr_marker   (sync_wr_marker),
                    .clk         (core_clk),
                    .rst_n       (rst_core_n),
                    .clear       (link_clear[0]),
                    .test_enable (scan_en),
                    .snap_wr_ptr (sync_snap_wr_ptr),
                    .rd_ptr      (sync_popped_ptr),
                    .s_valid     (s_valid),
                    .s_time      (s_time),
                    .s_marker    (s_marker),
                    .s_drained   (s_drained),
                    .s_pop       (s_pop),
                    .s_flush     (s_flush)
                );
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Merge, combiner and binner
    // ------------------------------------------------------------------------

    wire        hit_valid;
    wire [3:0]  hit_anode;
    wire [17:0] hit_time;
    wire [7:0]  hit_charge;
    wire        hit_ready;
    wire        sync_valid;
    wire        sync_marker;
    wire [17:0] sync_time;
    wire [17:0] merge_time;
    wire        merge_time_valid;
    wire        ev_valid;
    wire [5:0]  ev_pixel;
    wire [17:0] ev_time;
    wire        ev_sync_valid;
    wire [17:0] ev_sync_time;
    wire        ev_ready;
    wire        hold;
    wire        e0_valid;
    wire [5:0]  e0_pixel;
    wire [7:0]  e0_bin;

    hsu_merge u_merge (
        .clk              (core_clk),
        .rst_n            (rst_core_n),
        .test_enable      (scan_en),
        .arm              (arm),
        .arm_start        (arm_start),
        .link_enable      (link_enable),
        .link_clear       (link_clear),
        .q_valid          (q_valid),
        .q_time           (q_time),
        .q_charge         (q_charge),
        .q_drained        (q_drained),
        .q_pop            (q_pop),
        .mark_valid       (mark_valid),
        .mark_time        (mark_time),
        .mark_update      (mark_update),
        .s_valid          (s_valid),
        .s_time           (s_time),
        .s_marker         (s_marker),
        .s_drained        (s_drained),
        .s_pop            (s_pop),
        .s_flush          (s_flush),
        .hit_valid        (hit_valid),
        .hit_anode        (hit_anode),
        .hit_time         (hit_time),
        .hit_charge       (hit_charge),
        .hit_ready        (hit_ready),
        .sync_valid       (sync_valid),
        .sync_marker      (sync_marker),
        .sync_time        (sync_time),
        .merge_time       (merge_time),
        .merge_time_valid (merge_time_valid),
        .taken            (taken),
        .dropped          (dropped),
        .set_aside        (set_aside)
    );

    // Six entries bring the chip nearest its planned 31,000 cells.
    hsu_combiner #(
        .WINDOW_DEPTH (6)
    ) u_combiner (
        .clk              (core_clk),
        .rst_n            (rst_core_n),
        .test_enable      (scan_en),
        .hit_valid        (hit_valid),
        .hit_anode        (hit_anode),
        .hit_time         (hit_time),
        .hit_charge       (hit_charge),
        .hit_ready        (hit_ready),
        .sync_valid       (sync_valid),
        .sync_marker      (sync_marker),
        .sync_time        (sync_time),
        .merge_time       (merge_time),
        .merge_time_valid (merge_time_valid),
        .window           (window),
        .arm              (arm),
        .arm_start        (arm_start),
        .ev_valid         (ev_valid),
        .ev_pixel         (ev_pixel),
        .ev_time          (ev_time),
        .ev_sync_valid    (ev_sync_valid),
        .ev_sync_time     (ev_sync_time),
        .ev_ready         (ev_ready),
        .forced           (forced)
    );

    hsu_binner u_binner (
        .clk              (core_clk),
        .rst_n            (rst_core_n),
        .ev_valid         (ev_valid),
        .ev_pixel         (ev_pixel),
        .ev_time          (ev_time),
        .ev_sync_valid    (ev_sync_valid),
        .ev_sync_time     (ev_sync_time),
        .ev_ready         (ev_ready),
        .bin_offset       (bin_offset),
        .bin_shift        (bin_shift),
        .hold             (hold),
        .e0_valid         (e0_valid),
        .e0_pixel         (e0_pixel),
        .e0_bin           (e0_bin),
        .cnt_event        (cnt_event),
        .cnt_syncless     (cnt_syncless),
        .cnt_out_of_range (cnt_out_of_range)
    );

    // ------------------------------------------------------------------------
    // Event bus and histogram banks
    // ------------------------------------------------------------------------

    wire [3:0]   e1_valid;
    wire [23:0]  e1_pixel;
    wire [31:0]  e1_bin;
    wire         rq_valid;
    wire [2:0]   rq_bank;
    wire [9:0]   rq_addr;
    wire [7:0]   rsp_valid;
    wire [255:0] rsp_data;
    wire [7:0]   starve;

    hsu_event_bus u_event_bus (
        .clk         (core_clk),
        .rst_n       (rst_core_n),
        .test_enable (scan_en),
        .e0_valid    (e0_valid),
        .e0_pixel    (e0_pixel),
        .e0_bin      (e0_bin),
        .e1_valid    (e1_valid),
        .e1_pixel    (e1_pixel),
        .e1_bin      (e1_bin)
    );

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            hsu_bank #(
                .BANK (bank)
            ) u_bank (
                .clk         (core_clk),
                .rst_n       (rst_core_n),
                .test_enable (scan_en),
                .ev_valid    (e1_valid[bank / 2]),
                .ev_pixel    (e1_pixel[6*(bank / 2) +: 6]),
                .ev_bin      (e1_bin[8*(bank / 2) +: 8]),
                .rq_valid    (rq_valid),
                .rq_bank     (rq_bank),
                .rq_addr     (rq_addr),
                .rsp_valid   (rsp_valid[bank]),
                .rsp_data    (rsp_data[32*bank +: 32]),
                .starve      (starve[bank]),
                .clearing    (clearing[bank])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------

    wire       strobe_sync;
    reg        strobe_seen;
    wire       frame_start;
    wire [7:0] rdo_byte;
    wire       rdo_byte_valid;
    wire       rdo_clk_enable;

    hsu_sync_cell u_strobe_sync (
        .clk   (core_clk),
        .rst_n (rst_core_n),
        .d     (frame_strobe),
        .q     (strobe_sync)
    );

    always @(posedge core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            strobe_seen <= 1'b0;
        end else begin
            strobe_seen <= strobe_sync;
        end
    end

    assign frame_start = (strobe_sync & ~strobe_seen) | frame_command;

    hsu_readout u_readout (
        .clk            (core_clk),
        .rst_n          (rst_core_n),
        .test_enable    (scan_en),
        .frame_start    (frame_start),
        .clearing       (clearing),
        .rq_valid       (rq_valid),
        .rq_bank        (rq_bank),
        .rq_addr        (rq_addr),
        .rsp_valid      (rsp_valid),
        .rsp_data       (rsp_data),
        .starve         (starve),
        .hold           (hold),
        .rdo_data       (rdo_byte),
        .rdo_valid      (rdo_byte_valid),
        .rdo_clk_enable (rdo_clk_enable),
        .frame_busy     (frame_busy),
        .frame_done     (frame_done)
    );

    // Forwarded readout clock, stopped outside a frame
    hsu_clock_gate u_rdo_clock_gate (
        .clk         (core_clk),
        .enable      (rdo_clk_enable),
        .test_enable (1'b0),
        .gated_clk   (rdo_clk)
    );

    // ------------------------------------------------------------------------
    // Scan outputs
    // ------------------------------------------------------------------------

    // The chains are stitched after synthesis between scan_in and these
    // multiplexer inputs; until then each chain is empty.
    wire [7:0] scan_out;

    assign scan_out  = scan_in;
    assign rdo_data  = test_mode ? scan_out : rdo_byte;
    assign rdo_valid = ~test_mode & rdo_byte_valid;

endmodule
