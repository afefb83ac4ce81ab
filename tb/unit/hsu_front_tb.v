// ============================================================================
// hsu_front_tb.v : front end unit testbench, link 0 with SYNC lane
// ============================================================================

`timescale 1ns / 1ps

module hsu_front_tb;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg core_clk = 1'b0;
    reg link_clk = 1'b0;
    reg rst_n    = 1'b0;

    // The link clock runs 1% fast (or slow with +link_slow), so the
    // crossings see every phase.
    real link_half = 4.95;

    initial begin
        if ($test$plusargs("link_slow")) begin
            link_half = 5.05;
        end
    end

    always #5.0 core_clk = !core_clk;
    always #(link_half) link_clk = !link_clk;

    reg  link_reset  = 1'b0;
    reg  link_clear  = 1'b0;
    reg  arm         = 1'b0;
    reg  link_enable = 1'b0;
    wire rst_core_n;
    wire rst_link_n;

    hsu_reset_sync u_core_reset (
        .clk       (core_clk),
        .arst_n    (rst_n),
        .test_mode (1'b0),
        .rst_n     (rst_core_n)
    );

    hsu_reset_sync u_link_reset (
        .clk       (link_clk),
        .arst_n    (rst_n & ~link_reset),
        .test_mode (1'b0),
        .rst_n     (rst_link_n)
    );

    reg  clear_seen = 1'b0;

    always @(posedge core_clk) begin
        link_clear <= link_reset;
        clear_seen <= link_clear;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg  [7:0]  link_data  = 8'd0;
    reg         link_frame = 1'b0;
    reg  [3:0]  q_pop      = 4'd0;
    reg         s_pop      = 1'b0;
    reg         s_flush    = 1'b0;

    wire [3:0]  q_valid;
    wire [71:0] q_time;
    wire [31:0] q_charge;
    wire [3:0]  q_drained;
    wire        mark_valid;
    wire [17:0] mark_time;
    wire        mark_update;
    wire [7:0]  cnt_full_drop;
    wire [7:0]  cnt_error;
    wire [7:0]  cnt_discard;
    wire [7:0]  cnt_sync_lost;
    wire        s_valid;
    wire [17:0] s_time;
    wire        s_marker;
    wire        s_drained;

    wire        wr_en;
    wire [7:0]  wr_addr;
    wire [31:0] wr_data;
    wire [27:0] wr_ptr;
    wire [27:0] rd_ptr;
    wire        sync_wr_en;
    wire [4:0]  sync_wr_addr;
    wire [17:0] sync_wr_time;
    wire        sync_wr_marker;
    wire [5:0]  sync_wr_ptr;
    wire [5:0]  sync_rd_ptr;
    wire [17:0] link_mark;
    wire        link_mark_valid;
    wire [7:0]  full_drop_count;
    wire [7:0]  error_count;
    wire [7:0]  discard_count;
    wire [7:0]  sync_lost_count;
    wire [5:0]  sync_snap_wr_ptr;
    wire [5:0]  sync_popped_ptr;

    hsu_link_rx #(
        .LINK (0)
    ) u_link_rx (
        .clk             (link_clk),
        .rst_n           (rst_link_n),
        .link_data       (link_data),
        .link_frame      (link_frame),
        .arm             (arm),
        .link_enable     (link_enable),
        .wr_en           (wr_en),
        .wr_addr         (wr_addr),
        .wr_data         (wr_data),
        .wr_ptr          (wr_ptr),
        .rd_ptr          (rd_ptr),
        .sync_wr_en      (sync_wr_en),
        .sync_wr_addr    (sync_wr_addr),
        .sync_wr_time    (sync_wr_time),
        .sync_wr_marker  (sync_wr_marker),
        .sync_wr_ptr     (sync_wr_ptr),
        .sync_rd_ptr     (sync_rd_ptr),
        .mark            (link_mark),
        .mark_valid      (link_mark_valid),
        .full_drop_count (full_drop_count),
        .error_count     (error_count),
        .discard_count   (discard_count),
        .sync_lost_count (sync_lost_count)
    );

    hsu_anode_fifo u_anode_fifo (
        .link_clk             (link_clk),
        .link_rst_n           (rst_link_n),
        .wr_en                (wr_en),
        .wr_addr              (wr_addr),
        .wr_data              (wr_data),
        .link_wr_ptr          (wr_ptr),
        .link_sync_wr_ptr     (sync_wr_ptr),
        .link_mark            (link_mark),
        .link_mark_valid      (link_mark_valid),
        .link_full_drop_count (full_drop_count),
        .link_error_count     (error_count),
        .link_discard_count   (discard_count),
        .link_sync_lost_count (sync_lost_count),
        .link_rd_ptr          (rd_ptr),
        .link_sync_rd_ptr     (sync_rd_ptr),
        .clk                  (core_clk),
        .rst_n                (rst_core_n),
        .clear                (link_clear),
        .test_enable          (1'b0),
        .q_valid              (q_valid),
        .q_time               (q_time),
        .q_charge             (q_charge),
        .q_drained            (q_drained),
        .q_pop                (q_pop),
        .mark_valid           (mark_valid),
        .mark_time            (mark_time),
        .mark_update          (mark_update),
        .cnt_full_drop        (cnt_full_drop),
        .cnt_error            (cnt_error),
        .cnt_discard          (cnt_discard),
        .cnt_sync_lost        (cnt_sync_lost),
        .sync_wr_ptr          (sync_snap_wr_ptr),
        .sync_rd_ptr          (sync_popped_ptr)
    );

    hsu_sync_queue u_sync_queue (
        .link_clk    (link_clk),
        .link_rst_n  (rst_link_n),
        .wr_en       (sync_wr_en),
        .wr_addr     (sync_wr_addr),
        .wr_time     (sync_wr_time),
        .wr_marker   (sync_wr_marker),
        .clk         (core_clk),
        .rst_n       (rst_core_n),
        .clear       (link_clear),
        .test_enable (1'b0),
        .snap_wr_ptr (sync_snap_wr_ptr),
        .rd_ptr      (sync_popped_ptr),
        .s_valid     (s_valid),
        .s_time      (s_time),
        .s_marker    (s_marker),
        .s_drained   (s_drained),
        .s_pop       (s_pop),
        .s_flush     (s_flush)
    );

    // A receiver built for link 1 sees the same pads, for the SYNC check.
    wire [7:0] other_error_count;

    hsu_link_rx #(
        .LINK (1)
    ) u_other_rx (
        .clk             (link_clk),
        .rst_n           (rst_link_n),
        .link_data       (link_data),
        .link_frame      (link_frame),
        .arm             (arm),
        .link_enable     (link_enable),
        .wr_en           (),
        .wr_addr         (),
        .wr_data         (),
        .wr_ptr          (),
        .rd_ptr          (28'd0),
        .sync_wr_en      (),
        .sync_wr_addr    (),
        .sync_wr_time    (),
        .sync_wr_marker  (),
        .sync_wr_ptr     (),
        .sync_rd_ptr     (6'd0),
        .mark            (),
        .mark_valid      (),
        .full_drop_count (),
        .error_count     (other_error_count),
        .discard_count   (),
        .sync_lost_count ()
    );

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------

    integer errors = 0;
    integer seed   = 1;

    // expected queue contents, one ring of 1024 per channel
    reg [17:0] expect_time   [0:4095];
    reg [7:0]  expect_charge [0:4095];
    integer    expect_write  [0:3];
    integer    expect_read   [0:3];

    reg [17:0] sync_time   [0:1023];
    reg        sync_marker [0:1023];
    integer    sync_write = 0;
    integer    sync_read  = 0;

    reg [17:0] model_mark       = 18'd0;
    reg        model_mark_valid = 1'b0;
    reg        model_armed      = 1'b0;
    reg        model_enabled    = 1'b0;
    reg [17:0] now              = 18'd100;

    integer want_full_drop = 0;
    integer want_error     = 0;
    integer want_discard   = 0;
    integer want_sync_lost = 0;
    integer got_full_drop  = 0;
    integer got_error      = 0;
    integer got_discard    = 0;
    integer got_sync_lost  = 0;

    integer c;
    integer index;

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 20) begin
                $display("%t BENCH ERROR %0s", $time, what);
            end
        end
    endtask

    task clear_model;
        begin
            for (c = 0; c < 4; c = c + 1) begin
                expect_write[c] = 0;
                expect_read[c]  = 0;
            end
            sync_write       = 0;
            sync_read        = 0;
            model_mark_valid = 1'b0;
            want_full_drop   = 0;
            want_error       = 0;
            want_discard     = 0;
            want_sync_lost   = 0;
            got_full_drop    = 0;
            got_error        = 0;
            got_discard      = 0;
            got_sync_lost    = 0;
        end
    endtask

    // Outcome of one word as the word check table gives it
    task model_word;
        input [1:0]  kind;
        input [1:0]  channel;
        input [17:0] stamp;
        input [7:0]  charge;
        reg   [17:0] offset;
        integer      held;
        begin
            offset = stamp - model_mark;
            if (!model_enabled) begin
                held = 0;
            end else if (kind == 2'b11) begin
                want_error = want_error + 1;
            end else if (model_mark_valid && offset[17]) begin
                want_error = want_error + 1;
            end else begin
                model_mark       = stamp;
                model_mark_valid = 1'b1;
                if (kind == 2'b00) begin
                    held = 0;
                end else if (!model_armed) begin
                    want_discard = want_discard + 1;
                end else if (kind == 2'b01) begin
                    held = expect_write[channel] - expect_read[channel];
                    if (held >= 64) begin
                        want_full_drop = want_full_drop + 1;
                    end else begin
                        index = 1024 * channel + (expect_write[channel] % 1024);
                        expect_time[index]    = stamp;
                        expect_charge[index]  = charge;
                        expect_write[channel] = expect_write[channel] + 1;
                    end
                end else begin
                    held = sync_write - sync_read;
                    if (held >= 32) begin
                        want_sync_lost = want_sync_lost + 1;
                    end else begin
                        sync_time[sync_write % 1024]   = stamp;
                        sync_marker[sync_write % 1024] = (held == 31);
                        sync_write = sync_write + 1;
                        if (held == 31) begin
                            want_sync_lost = want_sync_lost + 1;
                        end
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Link driver
    // ------------------------------------------------------------------------

    // Data changes 2 ns after the link edge, inside the board window.
    task beat;
        input       frame;
        input [7:0] value;
        begin
            @(posedge link_clk);
            #2.0;
            link_frame = frame;
            link_data  = value;
        end
    endtask

    task idle_beats;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                beat(1'b0, $random(seed));
            end
        end
    endtask

    task send_raw;
        input [31:0] value;
        begin
            beat(1'b1, value[31:24]);
            beat(1'b0, value[23:16]);
            beat(1'b0, value[15:8]);
            beat(1'b0, value[7:0]);
        end
    endtask

    task send_word;
        input [1:0]  kind;
        input [1:0]  channel;
        input [17:0] stamp;
        input [7:0]  charge;
        begin
            send_raw({kind, 2'b00, channel, stamp, charge});
            model_word(kind, channel, stamp, charge);
        end
    endtask

    task send_next;
        input [1:0] kind;
        input [1:0] channel;
        begin
            now = now + 18'd1 + ($random(seed) & 18'h1ff);
            send_word(kind, channel, now, $random(seed));
        end
    endtask

    // ------------------------------------------------------------------------
    // Core-side consumer and checks
    // ------------------------------------------------------------------------

    reg  [3:0]  pop_enable  = 4'hf;
    reg         sync_enable = 1'b1;
    integer     pop_percent = 70;
    integer     pops        = 0;
    integer     pop_cycles  = 0;
    reg  [17:0] head_time;
    reg  [7:0]  head_charge;
    reg  [17:0] last_mark   = 18'd0;
    reg         last_valid  = 1'b0;
    reg  [17:0] offset;

    always @(posedge core_clk) begin
        #1.0;
        q_pop = 4'd0;
        s_pop = 1'b0;
        if (link_clear && clear_seen) begin
            if (q_valid != 4'd0 || mark_valid || s_valid || mark_update) begin
                fail("core side active during link reset");
            end
        end else if (rst_core_n && !link_clear) begin
            if (^{q_valid, q_drained, mark_valid, mark_update, s_valid, s_drained, s_marker} === 1'bx) begin
                fail("unknown control output");
            end

            // snapshot counts
            if (mark_update) begin
                got_full_drop = got_full_drop + cnt_full_drop;
                got_error     = got_error + cnt_error;
                got_discard   = got_discard + cnt_discard;
                got_sync_lost = got_sync_lost + cnt_sync_lost;
                offset = mark_time - last_mark;
                if (mark_valid && last_valid && offset[17]) begin
                    fail("mark moved back");
                end
                last_mark  = mark_time;
                last_valid = mark_valid;
            end else if (cnt_full_drop != 0 || cnt_error != 0 || cnt_discard != 0 || cnt_sync_lost != 0) begin
                fail("count without mark_update");
            end

            // The mark must never pass a word that is still queued.
            for (c = 0; c < 4; c = c + 1) begin
                if (q_drained[c] && q_valid[c]) begin
                    fail("drained with a head");
                end
                if (q_drained[c] && mark_valid && expect_read[c] != expect_write[c]) begin
                    offset = expect_time[1024 * c + (expect_read[c] % 1024)] - mark_time;
                    if (offset == 18'd0 || offset[17]) begin
                        fail("drained before the mark's words");
                    end
                end
            end
            if (s_drained && mark_valid && sync_read != sync_write) begin
                offset = sync_time[sync_read % 1024] - mark_time;
                if (offset == 18'd0 || offset[17]) begin
                    fail("SYNC lane drained before the mark");
                end
            end

            // pops, checked against the model
            for (c = 0; c < 4; c = c + 1) begin
                if (q_valid[c] && pop_enable[c] && (($random(seed) & 127) < pop_percent)) begin
                    q_pop[c]    = 1'b1;
                    head_time   = q_time[18 * c +: 18];
                    head_charge = q_charge[8 * c +: 8];
                    if (expect_read[c] == expect_write[c]) begin
                        fail("head with no word expected");
                    end else begin
                        index = 1024 * c + (expect_read[c] % 1024);
                        if (head_time != expect_time[index] || head_charge != expect_charge[index]) begin
                            fail("head differs from the model");
                        end
                        expect_read[c] = expect_read[c] + 1;
                    end
                    pops = pops + 1;
                end
            end
            if (q_pop != 4'd0) begin
                pop_cycles = pop_cycles + 1;
            end
            if (s_valid && sync_enable) begin
                s_pop = 1'b1;
                if (sync_read == sync_write) begin
                    fail("SYNC head with no entry expected");
                end else begin
                    if (s_time != sync_time[sync_read % 1024] || s_marker != sync_marker[sync_read % 1024]) begin
                        fail("SYNC head differs from the model");
                    end
                    sync_read = sync_read + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Phase helpers
    // ------------------------------------------------------------------------

    task settle;
        begin
            idle_beats(200);
        end
    endtask

    task check_counts;
        input [8*24-1:0] phase;
        begin
            $display("%t %0s: pops %0d, drop %0d error %0d discard %0d sync lost %0d", $time, phase,
                     pops, got_full_drop, got_error, got_discard, got_sync_lost);
            if (got_full_drop != want_full_drop || got_error != want_error ||
                got_discard != want_discard || got_sync_lost != want_sync_lost) begin
                $display("%t counts drop %0d/%0d error %0d/%0d discard %0d/%0d sync %0d/%0d",
                         $time, got_full_drop, want_full_drop, got_error, want_error,
                         got_discard, want_discard, got_sync_lost, want_sync_lost);
                fail(phase);
            end
        end
    endtask

    task check_empty;
        input [8*24-1:0] phase;
        begin
            for (c = 0; c < 4; c = c + 1) begin
                if (expect_read[c] != expect_write[c] || !q_drained[c]) begin
                    $display("%t queue %0d read %0d of %0d", $time, c, expect_read[c], expect_write[c]);
                    fail(phase);
                end
            end
            if (sync_read != sync_write || !s_drained) begin
                $display("%t SYNC lane read %0d of %0d", $time, sync_read, sync_write);
                fail(phase);
            end
            if (mark_valid != model_mark_valid || (model_mark_valid && mark_time != model_mark)) begin
                fail(phase);
            end
        end
    endtask

    task set_config;
        input new_arm;
        input new_enable;
        begin
            @(posedge core_clk);
            arm           <= new_arm;
            link_enable   <= new_enable;
            model_armed   = new_arm;
            model_enabled = new_enable;
            idle_beats(8);
        end
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    integer i;
    integer pick;
    integer start_pops;
    integer start_cycle;
    integer cycle = 0;
    reg [7:0] before_errors;
    integer   before_sync;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d", seed);
        end
        clear_model;
        repeat (20) @(posedge core_clk);
        rst_n = 1'b1;
        repeat (10) @(posedge core_clk);
        if (mark_valid || q_valid != 4'd0 || s_valid) begin
            fail("outputs after reset");
        end

        // Mixed traffic with errors
        set_config(1'b1, 1'b1);
        for (i = 0; i < 600; i = i + 1) begin
            pick = $random(seed) & 63;
            if (pick < 40) begin
                send_next(2'b01, $random(seed));
            end else if (pick < 48) begin
                send_next(2'b00, $random(seed));
            end else if (pick < 52) begin
                now = now + 18'd9000;
                send_word(2'b10, 2'd0, now, 8'd0);
            end else if (pick < 54) begin
                send_next(2'b11, $random(seed));
            end else if (pick < 56) begin
                send_word(2'b01, $random(seed), model_mark - 18'd1 - ($random(seed) & 18'hfff), 8'd7);
            end else if (pick < 58) begin
                // framing error: a partial word, then a new first beat
                beat(1'b1, 8'h40);
                beat(1'b0, 8'h00);
                if (model_enabled) begin
                    want_error = want_error + 1;
                end
                send_next(2'b01, $random(seed));
            end else begin
                idle_beats(1 + ($random(seed) & 7));
            end
        end
        settle;
        check_empty("mixed traffic");
        check_counts("mixed traffic counts");

        // Disarmed words are discarded, then arming flushes the SYNC lane
        set_config(1'b0, 1'b1);
        for (i = 0; i < 40; i = i + 1) begin
            send_next((i % 3 == 0) ? 2'b10 : 2'b01, i);
        end
        settle;
        check_empty("disarmed");
        check_counts("disarmed counts");
        sync_enable = 1'b0;
        set_config(1'b1, 1'b1);
        for (i = 0; i < 3; i = i + 1) begin
            now = now + 18'd9000;
            send_word(2'b10, 2'd0, now, 8'd0);
        end
        settle;
        if (s_drained || !s_valid) begin
            fail("SYNC lane empty before flush");
        end
        @(posedge core_clk);
        #1.0;
        s_flush   = 1'b1;
        sync_read = sync_write;
        @(posedge core_clk);
        #1.0;
        s_flush = 1'b0;
        @(posedge core_clk);
        #1.5;
        if (!s_drained || s_valid) begin
            fail("SYNC lane not empty after flush");
        end
        sync_enable = 1'b1;
        now = now + 18'd9000;
        send_word(2'b10, 2'd0, now, 8'd0);
        settle;
        check_empty("flush");
        check_counts("flush counts");

        // A queue that is not read holds exactly 64 hits
        pop_enable = 4'b1011;
        for (i = 0; i < 96; i = i + 1) begin
            send_next(2'b01, ((i % 4) == 3) ? 2'd0 : 2'd2);
        end
        settle;
        if (expect_write[2] - expect_read[2] != 64) begin
            fail("model did not fill queue 2");
        end
        check_counts("full counts");
        pop_enable = 4'b1111;
        settle;
        check_empty("full drained");

        // SYNC lane fills with 31 SYNCs and a loss marker
        sync_enable = 1'b0;
        before_errors = other_error_count;
        before_sync   = sync_write;
        for (i = 0; i < 35; i = i + 1) begin
            now = now + 18'd9000;
            send_word(2'b10, 2'd0, now, 8'd0);
            idle_beats(2);
        end
        settle;
        if (other_error_count - before_errors != 8'd35) begin
            fail("SYNC on link 1 not counted as error");
        end
        check_counts("SYNC lane full counts");
        sync_enable = 1'b1;
        settle;
        if (sync_write - before_sync != 32 || !sync_marker[(sync_write - 1) % 1024]) begin
            fail("model SYNC lane fill");
        end
        check_empty("SYNC lane drained");

        // One pop per cycle from one queue
        pop_enable = 4'b0000;
        for (i = 0; i < 40; i = i + 1) begin
            send_next(2'b01, 2'd1);
        end
        settle;
        pop_enable  = 4'b0010;
        pop_percent = 128;
        start_pops = pops;
        while (pops == start_pops) begin
            @(posedge core_clk);
        end
        start_cycle = cycle;
        while (pops - start_pops < 40) begin
            @(posedge core_clk);
        end
        $display("%t 40 pops from one queue in %0d cycles", $time, cycle - start_cycle + 1);
        if (cycle - start_cycle != 39) begin
            fail("one pop per cycle not sustained");
        end
        pop_percent = 70;
        pop_enable  = 4'b1111;
        settle;
        check_empty("sustained pops");

        // Link reset in mid-traffic, then a word at the fourth link edge
        // The reset is held for 1 us, its minimum.
        fork
            begin
                for (i = 0; i < 40; i = i + 1) begin
                    send_next(2'b01, $random(seed));
                end
            end
            begin
                repeat (100) @(posedge core_clk);
                link_reset <= 1'b1;
                repeat (100) @(posedge core_clk);
            end
        join
        clear_model;
        link_reset <= 1'b0;
        @(negedge link_reset);
        repeat (3) @(posedge link_clk);
        #2.0;
        link_frame = 1'b1;
        now = now + 18'd50;
        link_data  = {2'b01, 2'b00, 2'd3, now[17:16]};
        beat(1'b0, now[15:8]);
        beat(1'b0, now[7:0]);
        beat(1'b0, 8'h5a);
        model_word(2'b01, 2'd3, now, 8'h5a);
        for (i = 0; i < 60; i = i + 1) begin
            send_next(2'b01, $random(seed));
        end
        settle;
        check_empty("after link reset");
        check_counts("after link reset counts");

        // A disabled link ignores words and has no mark
        set_config(1'b1, 1'b0);
        for (i = 0; i < 20; i = i + 1) begin
            send_next(2'b01, $random(seed));
            send_raw(32'hc0000000);
        end
        model_mark_valid = 1'b0;
        settle;
        check_empty("disabled");
        check_counts("disabled counts");
        set_config(1'b1, 1'b1);
        for (i = 0; i < 20; i = i + 1) begin
            send_next(2'b01, $random(seed));
        end
        settle;
        check_empty("enabled again");
        check_counts("enabled again counts");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
