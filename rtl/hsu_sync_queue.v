// ============================================================================
// hsu_sync_queue.v : SYNC lane of link 0, flip-flop store
// ============================================================================

module hsu_sync_queue (
    // Link 0 domain, from hsu_link_rx
    input  wire        link_clk,
    input  wire        link_rst_n,
    input  wire        wr_en,
    input  wire [4:0]  wr_addr,
    input  wire [17:0] wr_time,
    input  wire        wr_marker,

    // Core domain
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        test_enable,
    input  wire [5:0]  snap_wr_ptr,
    output wire [5:0]  rd_ptr,
    output reg         s_valid,
    output reg  [17:0] s_time,
    output reg         s_marker,
    output wire        s_drained,
    input  wire        s_pop,
    input  wire        s_flush
);

    // ------------------------------------------------------------------------
    // Entry store (link clock)
    // ------------------------------------------------------------------------

    wire [32*19-1:0] entries;

    genvar e;
    generate
        for (e = 0; e < 32; e = e + 1) begin : g_entry
            localparam [4:0] INDEX = e;

            reg [18:0] value;

            always @(posedge link_clk or negedge link_rst_n) begin
                if (!link_rst_n) begin
                    value <= 19'd0;
                end else if (wr_en && (wr_addr == INDEX)) begin
                    value <= {wr_marker, wr_time};
                end
            end

            assign entries[19*e +: 19] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Head (core clock)
    // ------------------------------------------------------------------------

    // Only entries below the snapshot are read, and the link does not write
    // them again until the popped pointer has gone back across.
    reg  [5:0]  fetch;
    wire        waiting = fetch != snap_wr_ptr;
    wire        load    = waiting && (!s_valid || s_pop);
    wire [18:0] next    = entries[19*fetch[4:0] +: 19];
    wire        busy    = clear || s_flush || s_pop || load || !rst_n;
    wire        gated_clk;

    // The gate also opens in reset, so a reset with no falling edge (power-up
    // in simulation) still reaches these flip-flops.
    hsu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch   <= 6'd0;
            s_valid <= 1'b0;
        end else if (clear) begin
            fetch   <= 6'd0;
            s_valid <= 1'b0;
        end else if (s_flush) begin
            fetch   <= snap_wr_ptr;
            s_valid <= 1'b0;
        end else if (load) begin
            fetch   <= fetch + 6'd1;
            s_valid <= 1'b1;
        end else if (s_pop) begin
            s_valid <= 1'b0;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            s_time   <= 18'd0;
            s_marker <= 1'b0;
        end else if (load) begin
            s_time   <= next[17:0];
            s_marker <= next[18];
        end
    end

    assign rd_ptr    = fetch - {5'd0, s_valid};
    assign s_drained = !s_valid && !waiting;

endmodule
