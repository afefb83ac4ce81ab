// ============================================================================
// hsu_combiner_centroid.v : cluster sums and charge-weighted centroid
// ============================================================================

module hsu_combiner_centroid #(
    parameter WINDOW_DEPTH = 8
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      advance,
    input  wire                      emit,
    input  wire [WINDOW_DEPTH-1:0]   emit_member,
    input  wire [9*WINDOW_DEPTH-1:0] entry_weight,
    input  wire [4*WINDOW_DEPTH-1:0] entry_anode,
    input  wire [17:0]               emit_time,
    input  wire                      emit_sync_valid,
    input  wire [17:0]               emit_sync_time,
    output wire                      busy,
    output reg                       ev_valid,
    output wire [5:0]                ev_pixel,
    output reg  [17:0]               ev_time,
    output reg                       ev_sync_valid,
    output reg  [17:0]               ev_sync_time
);

    localparam DEPTH = WINDOW_DEPTH;

    integer index;

    reg                  capture_valid;
    reg                  sum_valid;
    reg                  divide_valid;

    assign busy = capture_valid | sum_valid | divide_valid | ev_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            sum_valid     <= 1'b0;
            divide_valid  <= 1'b0;
            ev_valid      <= 1'b0;
        end else if (advance) begin
            capture_valid <= emit;
            sum_valid     <= capture_valid;
            divide_valid  <= sum_valid;
            ev_valid      <= divide_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    // The members are copied out, so their entries are free for new hits
    // in the cycle that the cluster is emitted. The copy is taken in every
    // cycle because emit settles too late to serve as a load enable.
    reg  [DEPTH-1:0]     capture_member;
    reg  [9*DEPTH-1:0]   capture_weight;
    reg  [4*DEPTH-1:0]   capture_anode;
    reg  [17:0]          capture_time;
    reg                  capture_sync_valid;
    reg  [17:0]          capture_sync_time;

    always @(posedge clk) begin
        if (advance) begin
            capture_member     <= emit_member;
            capture_weight     <= entry_weight;
            capture_anode      <= entry_anode;
            capture_time       <= emit_time;
            capture_sync_valid <= emit_sync_valid;
            capture_sync_time  <= emit_sync_time;
        end
    end

    // ------------------------------------------------------------------------
    // Sums
    // ------------------------------------------------------------------------

    reg  [8:0]  member_weight;
    reg  [11:0] weight_total;
    reg  [13:0] column_total;
    reg  [13:0] row_total;

    // w c and w r are summed from the two bits of c and r, so no product
    // is formed.
    always @* begin
        weight_total = 12'd0;
        column_total = 14'd0;
        row_total    = 14'd0;
        for (index = 0; index < DEPTH; index = index + 1) begin
            member_weight = capture_member[index] ? capture_weight[9*index +: 9] : 9'd0;
            weight_total  = weight_total + {3'd0, member_weight};
            column_total  = column_total + (capture_anode[4*index] ? {5'd0, member_weight} : 14'd0)
                                         + (capture_anode[4*index+1] ? {4'd0, member_weight, 1'b0} : 14'd0);
            row_total     = row_total + (capture_anode[4*index+2] ? {5'd0, member_weight} : 14'd0)
                                      + (capture_anode[4*index+3] ? {4'd0, member_weight, 1'b0} : 14'd0);
        end
    end

    reg  [11:0] weight_sum;
    reg  [13:0] column_sum;
    reg  [13:0] row_sum;
    reg  [17:0] sum_time;
    reg         sum_sync_valid;
    reg  [17:0] sum_sync_time;

    always @(posedge clk) begin
        if (advance & capture_valid) begin
            weight_sum     <= weight_total;
            column_sum     <= column_total;
            row_sum        <= row_total;
            sum_time       <= capture_time;
            sum_sync_valid <= capture_sync_valid;
            sum_sync_time  <= capture_sync_time;
        end
    end

    // ------------------------------------------------------------------------
    // Dividers
    // ------------------------------------------------------------------------

    wire [2:0] pixel_x;
    wire [2:0] pixel_y;

    hsu_centroid_divider u_divider_x (
        .clk         (clk),
        .load_first  (advance & sum_valid),
        .load_second (advance & divide_valid),
        .numerator   (column_sum),
        .denominator (weight_sum),
        .quotient    (pixel_x)
    );

    hsu_centroid_divider u_divider_y (
        .clk         (clk),
        .load_first  (advance & sum_valid),
        .load_second (advance & divide_valid),
        .numerator   (row_sum),
        .denominator (weight_sum),
        .quotient    (pixel_y)
    );

    assign ev_pixel = {pixel_y, pixel_x};

    // ------------------------------------------------------------------------
    // Event time and sync reference
    // ------------------------------------------------------------------------

    reg  [17:0] divide_time;
    reg         divide_sync_valid;
    reg  [17:0] divide_sync_time;

    always @(posedge clk) begin
        if (advance & sum_valid) begin
            divide_time       <= sum_time;
            divide_sync_valid <= sum_sync_valid;
            divide_sync_time  <= sum_sync_time;
        end
    end

    always @(posedge clk) begin
        if (advance & divide_valid) begin
            ev_time       <= divide_time;
            ev_sync_valid <= divide_sync_valid;
            ev_sync_time  <= divide_sync_time;
        end
    end

endmodule
