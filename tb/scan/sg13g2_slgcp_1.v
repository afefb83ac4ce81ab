// ============================================================================
// sg13g2_slgcp_1.v : clock gate model for Liberty-based netlist simulation
// ============================================================================

// read_liberty leaves out clock gating cells, so this model stands beside
// the cells that it writes. The latch is open while CLK is low.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @(CLK or GATE or SCE) begin
        if (!CLK)
            enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule
