// ============================================================================
// reset_x_tb.v : unknown outputs after chip reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    // ========================================================================
    // Settings
    // ========================================================================

    parameter real RESET_NS = 1000.0;
    parameter real CHECK_NS = 30000.0;
    parameter real CORE_NS  = 10.0;
    parameter real RING_NS  = 50.0;

    // ========================================================================
    // Chip
    // ========================================================================

    reg        core_clk;
    reg        rst_n;
    reg  [3:0] link_clk;
    reg  [7:0] link_data [0:3];
    reg  [3:0] link_frame;
    reg        frame_strobe;
    reg        ring_clk;
    reg        ring_in;
    reg        ring_load;
    wire       rdo_clk;
    wire [7:0] rdo_data;
    wire       rdo_valid;
    wire       irq;
    wire       ring_out;

    leine_hsu dut (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .link0_clk    (link_clk[0]),
        .link0_data   (link_data[0]),
        .link0_frame  (link_frame[0]),
        .link1_clk    (link_clk[1]),
        .link1_data   (link_data[1]),
        .link1_frame  (link_frame[1]),
        .link2_clk    (link_clk[2]),
        .link2_data   (link_data[2]),
        .link2_frame  (link_frame[2]),
        .link3_clk    (link_clk[3]),
        .link3_data   (link_data[3]),
        .link3_frame  (link_frame[3]),
        .rdo_clk      (rdo_clk),
        .rdo_data     (rdo_data),
        .rdo_valid    (rdo_valid),
        .irq          (irq),
        .frame_strobe (frame_strobe),
        .ring_clk     (ring_clk),
        .ring_in      (ring_in),
        .ring_load    (ring_load),
        .ring_out     (ring_out),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (8'd0)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    // The link clocks are a little off the core clock and each other, so
    // every crossing sees a drifting phase.
    real link_half [0:3];

    initial begin
        link_half[0] = 4.95;
        link_half[1] = 5.05;
        link_half[2] = 4.975;
        link_half[3] = 5.025;
    end

    initial begin
        core_clk = 1'b0;
        forever #(CORE_NS / 2.0) core_clk = ~core_clk;
    end

    initial begin
        ring_clk = 1'b0;
        #3.0;
        forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
    end

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_link
            reg [17:0] stamp;
            reg [1:0]  beat;
            wire [31:0] idle_word;

            assign idle_word = {6'd0, stamp, 8'd0};

            initial begin
                link_clk[link] = 1'b0;
                #(1.3 * link);
                forever #(link_half[link]) link_clk[link] = ~link_clk[link];
            end

            // IDLE words with the link time advancing, driven on the falling edge
            initial begin
                stamp = 18'd0;
                beat = 2'd0;
                link_frame[link] = 1'b0;
                link_data[link] = 8'd0;
            end

            always @(negedge link_clk[link]) begin
                link_frame[link] <= (beat == 2'd0);
                link_data[link] <= idle_word[31 - 8 * beat -: 8];
                beat <= beat + 2'd1;
                if (beat == 2'd3)
                    stamp <= stamp + 18'd1024;
            end
        end
    endgenerate

    // ========================================================================
    // Reset and check
    // ========================================================================

    reg        checking;
    reg        failed;
    integer    samples;
    integer    unknown;
    real       first_unknown;
    real       known_at;

    wire [11:0] outputs;
    assign outputs = {rdo_clk, rdo_valid, irq, ring_out, rdo_data};

    initial begin
        rst_n = 1'b0;
        frame_strobe = 1'b0;
        ring_in = 1'b0;
        ring_load = 1'b0;
        checking = 1'b0;
        failed = 1'b0;
        samples = 0;
        unknown = 0;
        first_unknown = 0.0;
        known_at = -1.0;
        #(RESET_NS);
        rst_n = 1'b1;
        checking = 1'b1;
        #(CHECK_NS);
        checking = 1'b0;
        if (failed)
            $display("RESET_X FAIL %0d of %0d samples unknown, the first %0.1f ns after reset",
                     unknown, samples, first_unknown - RESET_NS);
        else
            $display("RESET_X PASS %0d samples over %0.1f us after reset, every output known since %0.1f ns",
                     samples, CHECK_NS / 1000.0, known_at);
        $finish;
    end

    // First time in reset at which every output is known, for the record
    always @(outputs) begin
        if (known_at < 0.0 && ^outputs !== 1'bx)
            known_at = $realtime;
        if (^outputs === 1'bx)
            known_at = -1.0;
    end

    // Sampled every 0.5 ns, which is finer than any output can change
    always begin
        #0.5;
        if (checking) begin
            samples = samples + 1;
            if (^outputs === 1'bx) begin
                unknown = unknown + 1;
                if (!failed) begin
                    failed = 1'b1;
                    first_unknown = $realtime;
                    $display("unknown output at %0.3f ns: rdo_clk %b rdo_valid %b irq %b ring_out %b rdo_data %b",
                             $realtime, rdo_clk, rdo_valid, irq, ring_out, rdo_data);
                end
            end
        end
    end

endmodule
