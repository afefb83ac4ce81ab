// ============================================================================
// hsu_event_bus.v : E1 spine station, one fork per channel
// ============================================================================

module hsu_event_bus (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        e0_valid,
    input  wire [5:0]  e0_pixel,
    input  wire [7:0]  e0_bin,
    output wire [3:0]  e1_valid,
    output wire [23:0] e1_pixel,
    output wire [31:0] e1_bin
);

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : channel

            reg       fork_valid;
            reg [5:0] fork_pixel;
            reg [7:0] fork_bin;
            wire      for_channel;
            wire      enable;
            wire      fork_clk;

            // Channel k serves banks 2k and 2k+1
            assign for_channel = e0_valid & (e0_pixel[2:1] == k);

            // Each fork has its own gate, so only the channel that takes the
            // event is clocked and the four copies stay apart in synthesis.
            // The gate also opens in reset, so a reset with no falling
            // edge (power-up in simulation) still reaches these flip-flops.
            assign enable = for_channel | fork_valid | ~rst_n;

            hsu_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (test_enable),
                .gated_clk   (fork_clk)
            );

            always @(posedge fork_clk or negedge rst_n) begin
                if (!rst_n) begin
                    fork_valid <= 1'b0;
                end else begin
                    fork_valid <= for_channel;
                end
            end

            always @(posedge fork_clk) begin
                fork_pixel <= e0_pixel;
                fork_bin   <= e0_bin;
            end

            assign e1_valid[k]        = fork_valid;
            assign e1_pixel[6*k +: 6] = fork_pixel;
            assign e1_bin[8*k +: 8]   = fork_bin;

        end
    endgenerate

endmodule
