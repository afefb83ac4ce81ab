// ============================================================================
// hsu_status_counter.v : 32-bit wrapping status counter
// ============================================================================

module hsu_status_counter #(
    parameter STEP_WIDTH = 1
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  enable,
    input  wire [STEP_WIDTH-1:0] step,
    output reg  [31:0]           count
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 32'd0;
        end else if (enable) begin
            count <= count + {{(32 - STEP_WIDTH){1'b0}}, step};
        end
    end

endmodule
