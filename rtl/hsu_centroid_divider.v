// ============================================================================
// hsu_centroid_divider.v : two-stage 4-bit restoring centroid divider
// ============================================================================

module hsu_centroid_divider (
    input  wire        clk,
    input  wire        load_first,
    input  wire        load_second,
    input  wire [13:0] numerator,
    input  wire [11:0] denominator,
    output reg  [2:0]  quotient
);

    // quotient = min(7, floor(8 numerator / (3 denominator))). The full
    // quotient never exceeds 8, which only a numerator of exactly three
    // times the denominator reaches, and bit 3 then saturates the result.

    // ------------------------------------------------------------------------
    // Steps 3 and 2
    // ------------------------------------------------------------------------

    wire [13:0] divisor;
    wire [16:0] remainder_start;
    wire [17:0] trial_3;
    wire        bit_3;
    wire [16:0] remainder_3;
    wire [15:0] trial_2;
    wire        bit_2;
    wire [15:0] remainder_2;

    assign divisor         = {2'd0, denominator} + {1'b0, denominator, 1'b0};
    assign remainder_start = {numerator, 3'd0};

    assign trial_3     = {1'b0, remainder_start} - {1'b0, divisor, 3'd0};
    assign bit_3       = !trial_3[17];
    assign remainder_3 = bit_3 ? trial_3[16:0] : remainder_start;

    // After step 2 the remainder is below four divisors, so 16 bits hold it.
    assign bit_2       = remainder_3 >= {1'b0, divisor, 2'd0};
    assign trial_2     = remainder_3[15:0] - {divisor, 2'd0};
    assign remainder_2 = bit_2 ? trial_2 : remainder_3[15:0];

    reg  [15:0] stage_remainder;
    reg  [13:0] stage_divisor;
    reg         stage_saturate;
    reg         stage_bit_2;

    always @(posedge clk) begin
        if (load_first) begin
            stage_remainder <= remainder_2;
            stage_divisor   <= divisor;
            stage_saturate  <= bit_3;
            stage_bit_2     <= bit_2;
        end
    end

    // ------------------------------------------------------------------------
    // Steps 1 and 0
    // ------------------------------------------------------------------------

    wire [16:0] trial_1;
    wire        bit_1;
    wire [15:0] remainder_1;
    wire        bit_0;

    assign trial_1     = {1'b0, stage_remainder} - {2'd0, stage_divisor, 1'b0};
    assign bit_1       = !trial_1[16];
    assign remainder_1 = bit_1 ? trial_1[15:0] : stage_remainder;

    assign bit_0 = remainder_1 >= {2'd0, stage_divisor};

    always @(posedge clk) begin
        if (load_second) begin
            quotient <= stage_saturate ? 3'd7 : {stage_bit_2, bit_1, bit_0};
        end
    end

endmodule
