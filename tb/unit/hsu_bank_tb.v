// ============================================================================
// hsu_bank_tb.v : event bus, banks and readout unit testbench
// ============================================================================

`timescale 1ns/1ps

module hsu_bank_tb;

    // ------------------------------------------------------------------------
    // Clock, reset and stimulus
    // ------------------------------------------------------------------------

    reg clk;
    reg rst_n;
    reg frame_start;
    reg e0_valid;
    reg e0_counted;
    reg [5:0] e0_pixel;
    reg [7:0] e0_bin;

    // Reset falls after time zero, so every simulator sees its edge
    initial begin
        clk   = 1'b0;
        rst_n = 1'b1;
        #1;
        rst_n = 1'b0;
    end

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    wire [3:0]   e1_valid;
    wire [23:0]  e1_pixel;
    wire [31:0]  e1_bin;
    wire         rq_valid;
    wire [2:0]   rq_bank;
    wire [9:0]   rq_addr;
    wire [7:0]   rsp_valid;
    wire [255:0] rsp_data;
    wire [7:0]   starve;
    wire [7:0]   clearing;
    wire         hold;
    wire [7:0]   rdo_data;
    wire         rdo_valid;
    wire         rdo_clk_enable;
    wire         rdo_clk;
    wire         frame_busy;
    wire         frame_done;

    hsu_event_bus u_event_bus (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .e0_valid    (e0_valid),
        .e0_pixel    (e0_pixel),
        .e0_bin      (e0_bin),
        .e1_valid    (e1_valid),
        .e1_pixel    (e1_pixel),
        .e1_bin      (e1_bin)
    );

    genvar b;

    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            hsu_bank #(
                .BANK (b)
            ) u_bank (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (1'b0),
                .ev_valid    (e1_valid[b / 2]),
                .ev_pixel    (e1_pixel[6 * (b / 2) +: 6]),
                .ev_bin      (e1_bin[8 * (b / 2) +: 8]),
                .rq_valid    (rq_valid),
                .rq_bank     (rq_bank),
                .rq_addr     (rq_addr),
                .rsp_valid   (rsp_valid[b]),
                .rsp_data    (rsp_data[32 * b +: 32]),
                .starve      (starve[b]),
                .clearing    (clearing[b])
            );
        end
    endgenerate

    hsu_readout u_readout (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (1'b0),
        .frame_start    (frame_start),
        .clearing       (clearing),
        .rq_valid       (rq_valid),
        .rq_bank        (rq_bank),
        .rq_addr        (rq_addr),
        .rsp_valid      (rsp_valid),
        .rsp_data       (rsp_data),
        .starve         (starve),
        .hold           (hold),
        .rdo_data       (rdo_data),
        .rdo_valid      (rdo_valid),
        .rdo_clk_enable (rdo_clk_enable),
        .frame_busy     (frame_busy),
        .frame_done     (frame_done)
    );

    // rdo_clk is built as the chip builds it
    hsu_clock_gate u_rdo_gate (
        .clk         (clk),
        .enable      (rdo_clk_enable),
        .test_enable (1'b0),
        .gated_clk   (rdo_clk)
    );

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------

    // Per word and half: counts surely in the next read (sure), counts that
    // met the read within the free window (open), and counts surely after it.
    // A request reaches U0 at most 12 cycles after it is seen on the bus, so
    // the window of 16 cycles covers every order the specification leaves free.
    localparam WINDOW = 16;

    integer sure  [0:16383];
    integer open  [0:16383];
    integer after [0:16383];
    integer asked_at [0:8191];
    reg     asked    [0:8191];

    integer cycle;
    integer errors;
    integer events_sent;
    integer i;

    task model_clear;
        begin
            for (i = 0; i < 16384; i = i + 1) begin
                sure[i]  = 0;
                open[i]  = 0;
                after[i] = 0;
            end
            for (i = 0; i < 8192; i = i + 1) begin
                asked[i]    = 1'b0;
                asked_at[i] = 0;
            end
        end
    endtask

    task model_event;
        input [5:0] pixel;
        input [7:0] bin;
        integer word;
        integer slot;
        begin
            word = 1024 * pixel[5:3] + 8 * bin[7:1] + pixel[2:0];
            slot = 2 * word + bin[0];
            if (asked[word] && cycle >= asked_at[word] - 1) begin
                if (cycle < asked_at[word] + WINDOW) begin
                    open[slot] = open[slot] + 1;
                end else begin
                    after[slot] = after[slot] + 1;
                end
            end else begin
                sure[slot] = sure[slot] + 1;
            end
            events_sent = events_sent + 1;
        end
    endtask

    task check_half;
        input integer word;
        input integer half;
        input [15:0] value;
        integer slot;
        integer low;
        integer high;
        begin
            slot = 2 * word + half;
            low  = (sure[slot] > 65535) ? 65535 : sure[slot];
            high = (sure[slot] + open[slot] > 65535) ? 65535 : sure[slot] + open[slot];
            if (^value === 1'bx) begin
                errors = errors + 1;
                $display("ERROR word %0d half %0d unknown", word, half);
            end else if (value < low || value > high) begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("ERROR word %0d half %0d read %0d, expected %0d to %0d", word, half, value, low, high);
                end
            end
            if (sure[slot] + open[slot] > 65535) begin
                sure[slot] = after[slot];
            end else begin
                sure[slot] = after[slot] + sure[slot] + open[slot] - value;
            end
            open[slot]  = 0;
            after[slot] = 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Event source
    // ------------------------------------------------------------------------

    // Traffic modes: 0 none, 1 random pixels with a few hot words, 2 every
    // event on one bank and half of them on four words, 3 one word only, 5
    // random pixels sent during the bank clear.
    // Mode 4 keeps one bank starving and sends one event to the word just
    // read, first, second or third behind the read, so that the cleared word
    // is forwarded from W, H1 and H2 in turn.
    integer mode;
    integer since_hold;
    integer pattern;
    reg [9:0] hot_addr;
    integer rate;
    integer hot_bank;
    integer seed;
    reg [5:0] pick_pixel;
    reg [7:0] pick_bin;
    integer draw;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e0_valid <= 1'b0;
        end else if (hold) begin
            e0_valid <= 1'b0;
        end else begin
            since_hold = since_hold + 1;
            draw = $random(seed) & 32'h7fff_ffff;
            pick_pixel = $random(seed);
            pick_bin   = $random(seed);
            if (mode == 1 && (draw % 4) == 0) begin
                pick_pixel = {1'b0, draw[9:8], 3'd5};
                pick_bin   = {6'd3, draw[11:10]};
            end else if (mode == 2 && draw[13]) begin
                pick_pixel = {2'd0, draw[14], hot_bank[2:0]};
                pick_bin   = {6'd0, draw[16:15]};
            end else if (mode == 2) begin
                pick_pixel[2:0] = hot_bank;
            end else if (mode == 4 && since_hold == pattern) begin
                pick_pixel = {hot_addr[9:7], hot_bank[2:0]};
                pick_bin   = {hot_addr[6:0], draw[5]};
            end else if (mode == 4 && hot_addr != {6'd0, draw[19:16]}) begin
                pick_pixel = {3'd0, hot_bank[2:0]};
                pick_bin   = {3'd0, draw[19:16], draw[5]};
            end else if (mode == 4) begin
                pick_pixel = {3'd7, hot_bank[2:0]};
                pick_bin   = {7'd127, draw[5]};
            end else if (mode == 3) begin
                pick_pixel = 6'd42;
                pick_bin   = {7'd100, draw[5]};
            end
            if (mode == 5 && ((draw >> 12) % 100) < rate) begin
                e0_valid   <= 1'b1;
                e0_counted <= 1'b0;
                e0_pixel   <= pick_pixel;
                e0_bin     <= pick_bin;
            end else if (mode != 0 && ((draw >> 12) % 100) < rate) begin
                e0_valid   <= 1'b1;
                e0_counted <= 1'b1;
                e0_pixel   <= pick_pixel;
                e0_bin     <= pick_bin;
                model_event(pick_pixel, pick_bin);
            end else begin
                e0_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Update latency
    // ------------------------------------------------------------------------

    // Every count must reach port B exactly six edges after E0, and every
    // count write must belong to an event. An event sent during the clear is
    // modelled at U0, where the bank drops it while its clear runs.
    reg        delay_valid [1:5];
    reg        delay_late  [1:5];
    reg        delay_drop  [1:5];
    reg [5:0]  delay_pixel [1:5];
    reg [7:0]  delay_bin   [1:5];
    integer    stage;

    always @(posedge clk) begin
        if (rst_n && delay_valid[1] && delay_late[1] && !clearing[delay_pixel[1][2:0]]) begin
            model_event(delay_pixel[1], delay_bin[1]);
        end
        delay_valid[1] <= e0_valid & rst_n;
        delay_late[1]  <= ~e0_counted;
        delay_drop[1]  <= 1'b0;
        delay_pixel[1] <= e0_pixel;
        delay_bin[1]   <= e0_bin;
        delay_drop[2]  <= delay_late[1] & clearing[delay_pixel[1][2:0]];
        for (stage = 2; stage <= 5; stage = stage + 1) begin
            delay_valid[stage] <= delay_valid[stage - 1] & rst_n;
            delay_late[stage]  <= delay_late[stage - 1];
            delay_pixel[stage] <= delay_pixel[stage - 1];
            delay_bin[stage]   <= delay_bin[stage - 1];
            if (stage > 2) begin
                delay_drop[stage] <= delay_drop[stage - 1];
            end
        end
    end

    generate
        for (b = 0; b < 8; b = b + 1) begin : latency
            wire due;
            wire write;
            wire [9:0] due_addr;

            assign due      = delay_valid[5] & ~delay_drop[5] & (delay_pixel[5][2:0] == b);
            assign due_addr = {delay_pixel[5][5:3], delay_bin[5][7:1]};
            assign write    = bank[b].u_bank.w_valid & ~bank[b].u_bank.w_zero & ~clearing[b];

            always @(posedge clk) begin
                if (rst_n && due && !(write && bank[b].u_bank.w_addr == due_addr)) begin
                    errors = errors + 1;
                    $display("ERROR bank %0d count of word %0d not written 6 cycles after E0", b, due_addr);
                end
                if (rst_n && write && !due) begin
                    errors = errors + 1;
                    $display("ERROR bank %0d count write with no event", b);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Request bus and hold
    // ------------------------------------------------------------------------

    integer last_request;
    integer bank_request [0:7];
    integer requests;
    integer expected_word;
    integer last_hold;
    integer holds;
    integer word;

    // The monitor runs on the falling edge, so every rising-edge block reads
    // the cycle count and the request marks that hold for its edge.
    always @(negedge clk) begin
        cycle = cycle + 1;
        if (rst_n && rq_valid) begin
            word = 8 * rq_addr + rq_bank;
            if (word != expected_word) begin
                errors = errors + 1;
                $display("ERROR request for word %0d, expected %0d", word, expected_word);
            end
            if (cycle - last_request < 4 || cycle - bank_request[rq_bank] < 32) begin
                errors = errors + 1;
                $display("ERROR request for word %0d too early", word);
            end
            asked[word]           = 1'b1;
            asked_at[word]        = cycle;
            last_request          = cycle;
            bank_request[rq_bank] = cycle;
            expected_word         = expected_word + 1;
            requests              = requests + 1;
        end
        if (rst_n && rq_valid && rq_bank == hot_bank) begin
            hot_addr = rq_addr;
        end
        if (rst_n && hold) begin
            since_hold = 0;
            pattern    = pattern % 3 + 1;
            if (cycle - last_hold < 4) begin
                errors = errors + 1;
                $display("ERROR hold again %0d cycles after the last", cycle - last_hold);
            end
            if ((mode == 2 || mode == 4) && cycle - bank_request[hot_bank] != 10) begin
                errors = errors + 1;
                $display("ERROR hold %0d cycles after the hot bank's request", cycle - bank_request[hot_bank]);
            end
            last_hold = cycle;
            holds     = holds + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Host
    // ------------------------------------------------------------------------

    integer start_cycle;
    integer frame_cycles;
    integer clear_cycles;
    integer hot_cycles;
    integer host_bytes;
    integer host_edges;
    integer host_index;
    integer frames_done;
    reg     host_closed;
    reg [31:0] host_word;

    always @(posedge rdo_clk) begin
        if (host_closed) begin
            errors = errors + 1;
            $display("ERROR rdo_clk edge after the last byte of a frame");
        end
        host_edges = host_edges + 1;
        if (rdo_valid) begin
            if (host_bytes == 0 && host_edges < 2) begin
                errors = errors + 1;
                $display("ERROR rdo_clk did not run before the first byte");
            end
            if (host_bytes == 0 && cycle - start_cycle > 32) begin
                errors = errors + 1;
                $display("ERROR first byte %0d cycles after the start", cycle - start_cycle);
            end
            if (host_bytes == 0) begin
                $display("first byte %0d cycles after the start", cycle - start_cycle);
            end
            host_word = {rdo_data, host_word[31:8]};
            host_bytes = host_bytes + 1;
            if (host_bytes % 4 == 0) begin
                host_index = host_bytes / 4 - 1;
                check_half(host_index, 0, host_word[15:0]);
                check_half(host_index, 1, host_word[31:16]);
                asked[host_index] = 1'b0;
            end
            if (host_bytes == 32768) begin
                host_closed = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && frame_done) begin
            frames_done = frames_done + 1;
            if (host_bytes != 32768 || frame_busy) begin
                errors = errors + 1;
                $display("ERROR frame done after %0d bytes", host_bytes);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task frame_begin;
        begin
            @(negedge clk);
            frame_start = 1'b1;
            @(posedge clk);
            if (frame_busy || (|clearing)) begin
                errors = errors + 1;
                $display("ERROR frame requested while busy or clearing");
            end
            host_bytes    = 0;
            host_edges    = 0;
            host_closed   = 1'b0;
            expected_word = 0;
            start_cycle   = cycle;
            @(negedge clk);
            frame_start = 1'b0;
        end
    endtask

    task frame_wait;
        begin
            while (frame_busy || frame_done) begin
                @(posedge clk);
            end
            frame_cycles = cycle - start_cycle;
            if (host_bytes != 32768) begin
                errors = errors + 1;
                $display("ERROR frame ended after %0d bytes", host_bytes);
            end
        end
    endtask

    task chip_reset;
        begin
            @(negedge clk);
            rst_n = 1'b0;
            model_clear;
            repeat (100) @(negedge clk);
            rst_n = 1'b1;
            clear_cycles = 0;
            mode         = 5;
            rate         = 50;
            while (|clearing) begin
                @(negedge clk);
                clear_cycles = clear_cycles + 1;
                if (clear_cycles == 10) begin
                    frame_start = 1'b1;
                end else begin
                    frame_start = 1'b0;
                end
                if (clear_cycles == 12 && frame_busy) begin
                    errors = errors + 1;
                    $display("ERROR frame started during the bank clear");
                end
            end
            mode = 0;
            if (clear_cycles > 1030) begin
                errors = errors + 1;
                $display("ERROR bank clear over 1030 cycles");
            end
            $display("clear took %0d cycles", clear_cycles);
        end
    endtask

    initial begin
        seed         = 7;
        cycle        = 0;
        errors       = 0;
        events_sent  = 0;
        mode         = 0;
        rate         = 0;
        hot_bank     = 0;
        since_hold   = 0;
        pattern      = 0;
        hot_addr     = 10'd0;
        holds        = 0;
        requests     = 0;
        frames_done  = 0;
        last_hold    = -100;
        last_request = -100;
        host_closed  = 1'b1;
        host_bytes   = 0;
        host_edges   = 0;
        expected_word = 0;
        for (i = 0; i < 8; i = i + 1) begin
            bank_request[i] = -100;
        end
        frame_start = 1'b0;
        model_clear;
        chip_reset;

        // Counts preloaded near saturation, then bursts onto that word
        bank[2].u_bank.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[{3'd5, 7'd100}] = 32'hfffe_fff8;
        sure[2 * 5922]     = 16'hfff8;
        sure[2 * 5922 + 1] = 16'hfffe;
        mode = 3;
        rate = 100;
        repeat (40) @(posedge clk);

        // A frame that starts under one hot bank, whose reads meet events on
        // their own words, and goes on under random traffic
        mode       = 4;
        rate       = 100;
        holds      = 0;
        frame_begin;
        hot_cycles = cycle;
        repeat (400) @(posedge clk);
        mode       = 2;
        repeat (5600) @(posedge clk);
        hot_cycles = cycle - hot_cycles;
        $display("hot bank for %0d cycles with %0d holds", hot_cycles, holds);
        if (holds > hot_cycles / 32 + 1) begin
            errors = errors + 1;
            $display("ERROR more than one hold in 32 cycles");
        end
        mode = 1;
        rate = 80;
        repeat (5000) @(posedge clk);
        frame_begin_ignored;
        frame_wait;
        $display("frame took %0d cycles", frame_cycles);
        if (frame_cycles > 32768 + 64) begin
            errors = errors + 1;
            $display("ERROR frame too long");
        end

        // The next frame finds the counts left by the first, then a chip
        // reset ends it under traffic
        frame_begin;
        repeat (6000) @(posedge clk);
        mode = 0;
        chip_reset;
        host_closed = 1'b1;

        // Traffic after the reset, then a quiet frame that must drain the model
        mode = 1;
        rate = 30;
        repeat (500) @(posedge clk);
        mode = 0;
        repeat (20) @(posedge clk);
        frame_begin;
        frame_wait;
        for (i = 0; i < 16384; i = i + 1) begin
            if (sure[i] != 0 || open[i] != 0 || after[i] != 0) begin
                errors = errors + 1;
                $display("ERROR model count %0d left at slot %0d", sure[i] + open[i] + after[i], i);
                i = 16384;
            end
        end

        $display("events %0d, requests %0d, frames %0d", events_sent, requests, frames_done);
        if (frames_done != 2) begin
            errors = errors + 1;
            $display("ERROR %0d frames completed", frames_done);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    // A start while a frame is sent must be ignored
    task frame_begin_ignored;
        begin
            @(negedge clk);
            frame_start = 1'b1;
            @(negedge clk);
            frame_start = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    initial begin
        #5000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
