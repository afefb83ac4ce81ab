// ============================================================================
// scan_shift_tb.v : shift patterns through the eight scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    parameter real    PERIOD_NS = 40.0;
    parameter integer DEPTH     = 4096;
    parameter integer EXTRA     = 256;

    // ========================================================================
    // Chip in shift mode
    // ========================================================================

    reg        core_clk;
    reg  [7:0] scan_in;
    wire [7:0] rdo_data;
    wire       rdo_clk;
    wire       rdo_valid;
    wire       irq;
    wire       ring_out;

    leine_hsu dut (
        .core_clk     (core_clk),
        .rst_n        (1'b1),
        .link0_clk    (1'b0),
        .link0_data   (8'd0),
        .link0_frame  (1'b0),
        .link1_clk    (1'b0),
        .link1_data   (8'd0),
        .link1_frame  (1'b0),
        .link2_clk    (1'b0),
        .link2_data   (8'd0),
        .link2_frame  (1'b0),
        .link3_clk    (1'b0),
        .link3_data   (8'd0),
        .link3_frame  (1'b0),
        .rdo_clk      (rdo_clk),
        .rdo_data     (rdo_data),
        .rdo_valid    (rdo_valid),
        .irq          (irq),
        .frame_strobe (1'b0),
        .ring_clk     (1'b0),
        .ring_in      (1'b0),
        .ring_load    (1'b0),
        .ring_out     (ring_out),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in)
    );

    // ========================================================================
    // Pattern and capture
    // ========================================================================

    integer length [0:7];
    integer cycles;
    integer chain;
    integer cycle;
    integer delay;
    integer measured;
    integer good;
    integer index;
    reg     agree;
    reg     inverted [0:7];
    reg     sent     [0:8*DEPTH-1];
    reg     seen     [0:8*DEPTH-1];
    reg [31:0] lfsr;

    initial begin
        core_clk = 1'b0;
        scan_in = 8'd0;
        cycles = 0;
        lfsr = 32'hACE1_2468;
        for (chain = 0; chain < 8; chain = chain + 1) begin
            length[chain] = 0;
            inverted[chain] = 1'b0;
        end
        if (!$value$plusargs("length0=%d", length[0])) length[0] = 0;
        if (!$value$plusargs("length1=%d", length[1])) length[1] = 0;
        if (!$value$plusargs("length2=%d", length[2])) length[2] = 0;
        if (!$value$plusargs("length3=%d", length[3])) length[3] = 0;
        if (!$value$plusargs("length4=%d", length[4])) length[4] = 0;
        if (!$value$plusargs("length5=%d", length[5])) length[5] = 0;
        if (!$value$plusargs("length6=%d", length[6])) length[6] = 0;
        if (!$value$plusargs("length7=%d", length[7])) length[7] = 0;
        if ($test$plusargs("inverted0")) inverted[0] = 1'b1;
        if ($test$plusargs("inverted1")) inverted[1] = 1'b1;
        if ($test$plusargs("inverted2")) inverted[2] = 1'b1;
        if ($test$plusargs("inverted3")) inverted[3] = 1'b1;
        if ($test$plusargs("inverted4")) inverted[4] = 1'b1;
        if ($test$plusargs("inverted5")) inverted[5] = 1'b1;
        if ($test$plusargs("inverted6")) inverted[6] = 1'b1;
        if ($test$plusargs("inverted7")) inverted[7] = 1'b1;
        for (chain = 0; chain < 8; chain = chain + 1) begin
            if (length[chain] + EXTRA > cycles)
                cycles = length[chain] + EXTRA;
        end
        if (cycles > DEPTH) begin
            $display("SCAN FAIL chains longer than the bench depth of %0d", DEPTH - EXTRA);
            $finish;
        end

        // Input bit k is set up before rising edge k, and output bit j is
        // read after rising edge j, so a chain of n flip-flops gives
        // seen[k + n - 1] == sent[k].
        for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < 8; chain = chain + 1) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                sent[chain * DEPTH + cycle] = lfsr[0];
                scan_in[chain] = lfsr[0];
            end
            #(PERIOD_NS / 2.0);
            core_clk = 1'b1;
            #(PERIOD_NS / 4.0);
            for (chain = 0; chain < 8; chain = chain + 1)
                seen[chain * DEPTH + cycle] = rdo_data[chain] ^ inverted[chain];
            #(PERIOD_NS / 4.0);
            core_clk = 1'b0;
        end

        // ====================================================================
        // Shift length of each chain
        // ====================================================================

        good = 0;
        for (chain = 0; chain < 8; chain = chain + 1) begin
            measured = -1;
            for (delay = 1; delay < cycles - 64 && measured < 0; delay = delay + 1) begin
                agree = 1'b1;
                for (cycle = delay; cycle <= cycles && agree; cycle = cycle + 1) begin
                    index = chain * DEPTH;
                    if (seen[index + cycle] !== sent[index + cycle - delay + 1])
                        agree = 1'b0;
                end
                if (agree)
                    measured = delay;
            end
            if (measured == length[chain] && length[chain] > 0) begin
                good = good + 1;
                $display("chain %0d: %0d cycles, as stitched", chain, measured);
            end else if (measured < 0) begin
                $display("chain %0d: pattern never seen, %0d flip-flops stitched", chain, length[chain]);
            end else begin
                $display("chain %0d: %0d cycles, %0d flip-flops stitched", chain, measured, length[chain]);
            end
        end
        if (good == 8)
            $display("SCAN PASS 8 of 8 chains shift in exactly their length");
        else
            $display("SCAN FAIL %0d of 8 chains shift in exactly their length", good);
        $finish;
    end

endmodule
