// ============================================================================
// hsu_binner.v : time bin from the sync reference, event register E0
// ============================================================================

module hsu_binner (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ev_valid,
    input  wire [5:0]  ev_pixel,
    input  wire [17:0] ev_time,
    input  wire        ev_sync_valid,
    input  wire [17:0] ev_sync_time,
    output wire        ev_ready,
    input  wire [17:0] bin_offset,
    input  wire [3:0]  bin_shift,
    input  wire        hold,
    output reg         e0_valid,
    output reg  [5:0]  e0_pixel,
    output reg  [7:0]  e0_bin,
    output wire        cnt_event,
    output reg         cnt_syncless,
    output reg         cnt_out_of_range
);

    // ------------------------------------------------------------------------
    // Bin
    // ------------------------------------------------------------------------

    wire        accept;
    wire [17:0] since_sync;
    wire [18:0] delay;
    wire [17:0] delay_shifted;
    wire        in_range;
    wire        count;

    assign ev_ready = !hold;
    assign accept   = ev_valid & !hold;

    // delay is signed, so bit 18 marks an event before the offset.
    assign since_sync    = ev_time - ev_sync_time;
    assign delay         = {1'b0, since_sync} - {1'b0, bin_offset};
    assign delay_shifted = delay[17:0] >> bin_shift;
    assign in_range      = !delay[18] & (delay_shifted[17:8] == 10'd0);
    assign count         = accept & ev_sync_valid & in_range;

    // ------------------------------------------------------------------------
    // E0
    // ------------------------------------------------------------------------

    assign cnt_event = e0_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e0_valid         <= 1'b0;
            cnt_syncless     <= 1'b0;
            cnt_out_of_range <= 1'b0;
        end else begin
            e0_valid         <= count;
            cnt_syncless     <= accept & !ev_sync_valid;
            cnt_out_of_range <= accept & ev_sync_valid & !in_range;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e0_pixel <= 6'd0;
            e0_bin   <= 8'd0;
        end else if (count) begin
            e0_pixel <= ev_pixel;
            e0_bin   <= delay_shifted[7:0];
        end
    end

endmodule
