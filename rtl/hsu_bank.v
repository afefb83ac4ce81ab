// ============================================================================
// hsu_bank.v : histogram bank, read-modify-write with read and clear
// ============================================================================

module hsu_bank #(
    parameter [2:0] BANK = 3'd0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        ev_valid,
    input  wire [5:0]  ev_pixel,
    input  wire [7:0]  ev_bin,
    input  wire        rq_valid,
    input  wire [2:0]  rq_bank,
    input  wire [9:0]  rq_addr,
    output wire        rsp_valid,
    output wire [31:0] rsp_data,
    output reg         starve,
    output reg         clearing
);

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    reg         pending_valid;
    reg  [9:0]  pending_addr;
    reg  [2:0]  pending_wait;

    reg         u0_valid;
    reg         u0_read;
    reg         u0_half;
    reg  [9:0]  u0_addr;

    reg         u1_valid;
    reg         u1_read;
    reg         u1_half;
    reg  [9:0]  u1_addr;

    reg         u2_valid;
    reg         u2_read;
    reg  [9:0]  u2_addr;
    reg  [31:0] u2_data;
    reg         u2_from_ram;
    reg         u2_from_w;
    reg         u2_from_h1;
    reg         u2_from_h2;
    reg         u2_count_low;
    reg         u2_count_high;

    reg         w_valid;
    reg         w_zero;
    reg         w_respond;
    reg  [9:0]  w_addr;
    reg  [31:0] w_data;

    reg         h1_valid;
    reg  [9:0]  h1_addr;
    reg  [31:0] h1_data;

    reg  [31:0] h2_data;

    wire        bank_clk;
    wire [31:0] rd_data;
    wire [31:0] wr_data;

    // ------------------------------------------------------------------------
    // Slot decision
    // ------------------------------------------------------------------------

    wire ev_hit;
    wire rq_hit;
    wire take_event;
    wire take_request;

    assign ev_hit       = ev_valid & (ev_pixel[2:0] == BANK);
    assign rq_hit       = rq_valid & (rq_bank == BANK);
    assign take_event   = ev_hit & ~clearing;
    assign take_request = pending_valid & ~ev_hit & ~clearing;

    // ------------------------------------------------------------------------
    // Bank clock gate
    // ------------------------------------------------------------------------

    wire enable;

    // H1 may stay valid while the gate is closed. It shifts out before a new
    // op reaches U1, so it does not hold the gate open.
    // The gate also opens in reset. A reset that is low from power-up has no
    // falling edge in simulation, so the flip-flops take it only on a clock
    // edge, and with the gate shut the post-reset clear would never start.
    assign enable = ev_hit | rq_hit | pending_valid | u0_valid | u1_valid | u2_valid | w_valid | clearing | ~rst_n;

    hsu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (bank_clk)
    );

    // ------------------------------------------------------------------------
    // Pending readout request
    // ------------------------------------------------------------------------

    always @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pending_wait  <= 3'd0;
            starve        <= 1'b0;
        end else if (rq_hit) begin
            pending_valid <= 1'b1;
            pending_wait  <= 3'd0;
            starve        <= 1'b0;
        end else if (take_request) begin
            pending_valid <= 1'b0;
            starve        <= 1'b0;
        end else if (pending_valid & ~starve) begin
            pending_wait  <= pending_wait + 3'd1;
            starve        <= (pending_wait == 3'd7);
        end
    end

    always @(posedge bank_clk) begin
        if (rq_hit) begin
            pending_addr <= rq_addr;
        end
    end

    // ------------------------------------------------------------------------
    // U0 and U1
    // ------------------------------------------------------------------------

    always @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            u0_valid <= 1'b0;
            u0_read  <= 1'b0;
            u1_valid <= 1'b0;
            u1_read  <= 1'b0;
        end else begin
            u0_valid <= take_event | take_request;
            u0_read  <= ~ev_hit;
            u1_valid <= u0_valid;
            u1_read  <= u0_read;
        end
    end

    // U0 drives the read address pins with no logic between
    always @(posedge bank_clk) begin
        u0_half <= ev_bin[0];
        if (ev_hit) begin
            u0_addr <= {ev_pixel[5:3], ev_bin[7:1]};
        end else begin
            u0_addr <= pending_addr;
        end
        u1_half <= u0_half;
        u1_addr <= u0_addr;
    end

    // ------------------------------------------------------------------------
    // Bank SRAM
    // ------------------------------------------------------------------------

    hsu_sram_1024x32 u_sram (
        .clk     (bank_clk),
        .rd_en   (u0_valid),
        .rd_addr (u0_addr),
        .rd_data (rd_data),
        .wr_en   (w_valid),
        .wr_addr (w_addr),
        .wr_data (wr_data)
    );

    // ------------------------------------------------------------------------
    // Forwarding select, one cycle ahead
    // ------------------------------------------------------------------------

    // The op in U1 compares against the three ops that will sit in W, H1 and
    // H2 when it reaches U2, so U2 starts its cycle with one-hot selects.
    wire match_u2;
    wire match_w;
    wire match_h1;

    assign match_u2 = u2_valid & (u1_addr == u2_addr);
    assign match_w  = w_valid & (u1_addr == w_addr);
    assign match_h1 = h1_valid & (u1_addr == h1_addr);

    always @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            u2_valid      <= 1'b0;
            u2_read       <= 1'b0;
            u2_count_low  <= 1'b0;
            u2_count_high <= 1'b0;
        end else begin
            u2_valid      <= u1_valid;
            u2_read       <= u1_read;
            u2_count_low  <= u1_valid & ~u1_read & ~u1_half;
            u2_count_high <= u1_valid & ~u1_read & u1_half;
        end
    end

    // A match on a readout op in U2 selects nothing, which forwards its zero
    always @(posedge bank_clk) begin
        u2_addr     <= u1_addr;
        u2_from_ram <= ~(match_u2 | match_w | match_h1);
        u2_from_w   <= match_u2 & ~u2_read;
        u2_from_h1  <= ~match_u2 & match_w;
        u2_from_h2  <= ~match_u2 & ~match_w & match_h1;
    end

    // ------------------------------------------------------------------------
    // U2 read capture
    // ------------------------------------------------------------------------

    // The read takes about 7.6 ns at the slow corner, so U2 takes DOUT with
    // no enable or mux in front.
    always @(posedge bank_clk) begin
        u2_data <= rd_data;
    end

    // ------------------------------------------------------------------------
    // Update
    // ------------------------------------------------------------------------

    wire [31:0] old_word;
    wire        low_full;
    wire        high_full;
    wire [15:0] new_low;
    wire [15:0] new_high;

    assign old_word = ({32{u2_from_ram}} & u2_data)
                    | ({32{u2_from_w}}   & w_data)
                    | ({32{u2_from_h1}}  & h1_data)
                    | ({32{u2_from_h2}}  & h2_data);

    assign low_full  = &old_word[15:0];
    assign high_full = &old_word[31:16];
    assign new_low   = (u2_count_low & ~low_full) ? old_word[15:0] + 16'd1 : old_word[15:0];
    assign new_high  = (u2_count_high & ~high_full) ? old_word[31:16] + 16'd1 : old_word[31:16];

    // ------------------------------------------------------------------------
    // W and post-reset clear
    // ------------------------------------------------------------------------

    // W leaves reset as a zero write to word 0 and steps through the bank,
    // one word per cycle, until word 1023 is written.
    wire clear_last;

    assign clear_last = (w_addr == 10'd1023);

    always @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing  <= 1'b1;
            w_valid   <= 1'b1;
            w_zero    <= 1'b1;
            w_respond <= 1'b0;
            w_addr    <= 10'd0;
        end else if (clearing & ~clear_last) begin
            w_addr    <= w_addr + 10'd1;
        end else begin
            clearing  <= 1'b0;
            w_valid   <= u2_valid;
            w_zero    <= u2_read;
            w_respond <= u2_valid & u2_read;
            w_addr    <= u2_addr;
        end
    end

    // A readout op keeps the old word in W for the response and writes zero
    always @(posedge bank_clk) begin
        w_data <= {new_high, new_low};
    end

    assign wr_data   = w_data & {32{~w_zero}};
    assign rsp_valid = w_respond;
    assign rsp_data  = w_data;

    // ------------------------------------------------------------------------
    // Write history
    // ------------------------------------------------------------------------

    // H2 needs no address, because its match is taken from H1 a cycle early
    always @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            h1_valid <= 1'b0;
        end else begin
            h1_valid <= w_valid;
        end
    end

    always @(posedge bank_clk) begin
        h1_addr <= w_addr;
        h1_data <= wr_data;
        h2_data <= h1_data;
    end

endmodule
