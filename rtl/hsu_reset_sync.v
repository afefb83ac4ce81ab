// ============================================================================
// hsu_reset_sync.v : asynchronous assert, synchronous release
// ============================================================================

module hsu_reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    output wire rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan takes the reset straight from the pin, so the chains control it.
    assign rst_n = test_mode ? arst_n : stage2;

endmodule
