// ============================================================================
// hsu_readout.v : frame sequencer, gather and byte serializer
// ============================================================================

module hsu_readout (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         frame_start,
    input  wire [7:0]   clearing,
    output reg          rq_valid,
    output wire [2:0]   rq_bank,
    output wire [9:0]   rq_addr,
    input  wire [7:0]   rsp_valid,
    input  wire [255:0] rsp_data,
    input  wire [7:0]   starve,
    output reg          hold,
    output reg  [7:0]   rdo_data,
    output reg          rdo_valid,
    output wire         rdo_clk_enable,
    output reg          frame_busy,
    output reg          frame_done
);

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    reg  [1:0]   issue_phase;
    reg  [13:0]  issue_word;
    reg  [3:0]   words_ahead;

    reg  [12:0]  send_word;
    reg  [1:0]   send_byte;
    reg          send_last;

    reg  [7:0]   station1_valid;
    reg  [255:0] station1_data;
    reg  [7:0]   station2_valid;
    reg  [255:0] station2_data;

    reg  [7:0]   buffer_valid;
    reg  [255:0] buffer_data;

    reg  [1:0]   hold_mask;

    wire         readout_clk;

    // ------------------------------------------------------------------------
    // Frame start and unit clock gate
    // ------------------------------------------------------------------------

    wire start;
    wire enable;

    assign start  = frame_start & ~frame_busy & ~(|clearing);
    // The gate also opens in reset, so a reset with no falling edge (power-up
    // in simulation) still reaches these flip-flops.
    assign enable = frame_busy | start | frame_done | ~rst_n;

    hsu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (readout_clk)
    );

    // rdo_clk runs from the edge after the start to the edge that samples
    // the last byte
    assign rdo_clk_enable = frame_busy;

    // ------------------------------------------------------------------------
    // Serializer
    // ------------------------------------------------------------------------

    wire        slot_ready;
    wire [31:0] slot_word;
    wire        word_sent;
    wire        last_byte;

    assign slot_ready = frame_busy & buffer_valid[send_word[2:0]];
    assign slot_word  = buffer_data[32*send_word[2:0] +: 32];
    assign word_sent  = slot_ready & (send_byte == 2'd3);
    assign last_byte  = word_sent & (&send_word);

    always @(posedge readout_clk or negedge rst_n) begin
        if (!rst_n) begin
            send_word <= 13'd0;
            send_byte <= 2'd0;
            send_last <= 1'b0;
            rdo_valid <= 1'b0;
            rdo_data  <= 8'd0;
        end else begin
            rdo_valid <= slot_ready;
            send_last <= last_byte;
            if (start) begin
                send_word <= 13'd0;
                send_byte <= 2'd0;
            end else if (slot_ready) begin
                send_byte <= send_byte + 2'd1;
                rdo_data  <= slot_word[8*send_byte +: 8];
                if (send_byte == 2'd3) begin
                    send_word <= send_word + 13'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    always @(posedge readout_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_busy <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            frame_done <= send_last;
            if (start) begin
                frame_busy <= 1'b1;
            end else if (send_last) begin
                frame_busy <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request sequencer
    // ------------------------------------------------------------------------

    // Word w goes to bank w[2:0] at address w[12:3]. A request leaves at most
    // once in four cycles, so each bank is asked once in 32 at most, and only
    // while fewer than eight words are waiting for the serializer.
    wire issue;

    assign issue   = frame_busy & (issue_phase == 2'd0) & ~issue_word[13] & ~words_ahead[3];
    assign rq_bank = issue_word[2:0];
    assign rq_addr = issue_word[12:3];

    always @(posedge readout_clk or negedge rst_n) begin
        if (!rst_n) begin
            rq_valid    <= 1'b0;
            issue_phase <= 2'd0;
            issue_word  <= 14'd0;
            words_ahead <= 4'd0;
        end else if (start) begin
            rq_valid    <= 1'b0;
            issue_phase <= 2'd0;
            issue_word  <= 14'd0;
            words_ahead <= 4'd0;
        end else begin
            rq_valid    <= issue;
            issue_phase <= issue_phase + 2'd1;
            if (rq_valid) begin
                issue_word <= issue_word + 14'd1;
            end
            if (rq_valid & ~word_sent) begin
                words_ahead <= words_ahead + 4'd1;
            end else if (~rq_valid & word_sent) begin
                words_ahead <= words_ahead - 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Gather stations and word buffer
    // ------------------------------------------------------------------------

    // Every bank passes two stations, so all banks answer with one latency
    always @(posedge readout_clk or negedge rst_n) begin
        if (!rst_n) begin
            station1_valid <= 8'd0;
            station2_valid <= 8'd0;
        end else begin
            station1_valid <= rsp_valid;
            station2_valid <= station1_valid;
        end
    end

    always @(posedge readout_clk) begin
        station1_data <= rsp_data;
        station2_data <= station1_data;
    end

    genvar b;

    generate
        for (b = 0; b < 8; b = b + 1) begin : slot

            wire consume;

            assign consume = word_sent & (send_word[2:0] == b);

            always @(posedge readout_clk or negedge rst_n) begin
                if (!rst_n) begin
                    buffer_valid[b] <= 1'b0;
                end else if (station2_valid[b]) begin
                    buffer_valid[b] <= 1'b1;
                end else if (consume) begin
                    buffer_valid[b] <= 1'b0;
                end
            end

            always @(posedge readout_clk) begin
                if (station2_valid[b]) begin
                    buffer_data[32*b +: 32] <= station2_data[32*b +: 32];
                end
            end

        end
    endgenerate

    // ------------------------------------------------------------------------
    // Combiner hold
    // ------------------------------------------------------------------------

    // One hold cycle frees a slot in every bank three edges later. Starve
    // stays high until then, so it is ignored for those three cycles.
    always @(posedge readout_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold      <= 1'b0;
            hold_mask <= 2'd0;
        end else if (hold_mask != 2'd0) begin
            hold      <= 1'b0;
            hold_mask <= hold_mask - 2'd1;
        end else if (|starve) begin
            hold      <= 1'b1;
            hold_mask <= 2'd3;
        end else begin
            hold      <= 1'b0;
        end
    end

endmodule
