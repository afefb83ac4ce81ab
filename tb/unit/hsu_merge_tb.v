// ============================================================================
// hsu_merge_tb.v : merge unit testbench with behavioural front end
// ============================================================================

`timescale 1ns/1ps

module hsu_merge_tb;

    // ------------------------------------------------------------------------
    // Clock, reset and the device
    // ------------------------------------------------------------------------

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = !clk;

    reg          arm;
    reg          arm_start;
    reg  [3:0]   link_enable;
    reg  [3:0]   link_clear;
    reg  [15:0]  q_valid;
    reg  [287:0] q_time;
    reg  [127:0] q_charge;
    reg  [15:0]  q_drained;
    wire [15:0]  q_pop;
    reg  [3:0]   mark_valid;
    reg  [71:0]  mark_time;
    reg  [3:0]   mark_update;
    reg          s_valid;
    reg  [17:0]  s_time;
    reg          s_marker;
    reg          s_drained;
    wire         s_pop;
    wire         s_flush;
    wire         hit_valid;
    wire [3:0]   hit_anode;
    wire [17:0]  hit_time;
    wire [7:0]   hit_charge;
    reg          hit_ready;
    wire         sync_valid;
    wire         sync_marker;
    wire [17:0]  sync_time;
    wire [17:0]  merge_time;
    wire         merge_time_valid;
    wire [3:0]   taken;
    wire [3:0]   dropped;
    wire [3:0]   set_aside;

    hsu_merge dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (1'b0),
        .arm              (arm),
        .arm_start        (arm_start),
        .link_enable      (link_enable),
        .link_clear       (link_clear),
        .q_valid          (q_valid),
        .q_time           (q_time),
        .q_charge         (q_charge),
        .q_drained        (q_drained),
        .q_pop            (q_pop),
        .mark_valid       (mark_valid),
        .mark_time        (mark_time),
        .mark_update      (mark_update),
        .s_valid          (s_valid),
        .s_time           (s_time),
        .s_marker         (s_marker),
        .s_drained        (s_drained),
        .s_pop            (s_pop),
        .s_flush          (s_flush),
        .hit_valid        (hit_valid),
        .hit_anode        (hit_anode),
        .hit_time         (hit_time),
        .hit_charge       (hit_charge),
        .hit_ready        (hit_ready),
        .sync_valid       (sync_valid),
        .sync_marker      (sync_marker),
        .sync_time        (sync_time),
        .merge_time       (merge_time),
        .merge_time_valid (merge_time_valid),
        .taken            (taken),
        .dropped          (dropped),
        .set_aside        (set_aside)
    );

    // ------------------------------------------------------------------------
    // Front-end model state
    // ------------------------------------------------------------------------

    localparam DEPTH      = 64;
    localparam SYNC_DEPTH = 32;
    localparam LATENCY    = 4;
    localparam WRAP       = 262144;

    integer cycle;
    integer errors;
    integer seed;
    integer test_errors;
    integer tests_run;
    integer tests_failed;

    // Queue q = 4 x link + channel, slot s at q x 64 + s
    reg [17:0] queue_time   [0:1023];
    reg [7:0]  queue_charge [0:1023];
    integer    queue_utime  [0:1023];
    integer    queue_seq    [0:1023];
    integer    queue_ready  [0:1023];
    integer    queue_head   [0:15];
    integer    queue_count  [0:15];

    integer    sync_qtime   [0:SYNC_DEPTH-1];
    integer    sync_qseq    [0:SYNC_DEPTH-1];
    integer    sync_qready  [0:SYNC_DEPTH-1];
    integer    sync_qhead;
    integer    sync_qcount;

    // Link side
    integer    word_seq     [0:3];
    integer    link_utime   [0:3];
    integer    link_words   [0:3];
    integer    snap_seq     [0:3];
    integer    snap_utime   [0:3];
    integer    snap_timer   [0:3];
    integer    snap_words   [0:3];
    reg        link_stopped [0:3];

    // Generator settings
    reg        gen_on       [0:3];
    integer    gen_rate     [0:3];
    integer    gen_acc      [0:3];
    integer    gen_hit_pct  [0:3];
    integer    gen_step     [0:3];
    integer    gen_tie      [0:3];
    integer    real_base;
    integer    sync_every;
    integer    last_sync_utime;
    integer    full_drops;

    // Popped hits awaiting output, per link
    integer    pend_utime   [0:31];
    integer    pend_channel [0:31];
    integer    pend_charge  [0:31];
    reg        pend_drop    [0:31];
    integer    pend_head    [0:3];
    integer    pend_count   [0:3];
    integer    last_pop     [0:3];

    integer    spend_utime  [0:7];
    integer    spend_head;
    integer    spend_count;

    // Checker state
    integer    last_key_time;
    integer    last_key_rank;
    integer    merge_utime;
    reg        merge_tracked;
    integer    hits_out     [0:3];
    integer    hits_taken   [0:3];
    integer    hits_dropped [0:3];
    integer    syncs_out;
    integer    markers_out;
    integer    last_out_cycle;
    integer    max_gap;
    integer    window_start;
    integer    window_end;
    integer    window_hits;
    integer    ready_pct;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function automatic integer wrap18;
        input integer value;
        begin
            wrap18 = value % WRAP;
            if (wrap18 < 0) begin
                wrap18 = wrap18 + WRAP;
            end
        end
    endfunction

    function automatic integer random_below;
        input integer limit;
        integer value;
        begin
            value = $random(seed);
            if (value < 0) begin
                value = -value;
            end
            random_below = (limit > 0) ? (value % limit) : 0;
        end
    endfunction

    task automatic fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            if (errors - test_errors < 10) begin
                $display("ERROR cycle %0d: %0s", cycle, message);
            end
        end
    endtask

    function automatic integer max_link_utime;
        input integer dummy;
        integer n;
        begin
            max_link_utime = link_utime[0];
            for (n = 1; n < 4; n = n + 1) begin
                if (link_utime[n] > max_link_utime) begin
                    max_link_utime = link_utime[n];
                end
            end
        end
    endfunction

    // One link word: 0 IDLE, 1 HIT, 2 SYNC
    task automatic write_word;
        input integer link;
        input integer kind;
        input integer channel;
        input integer utime;
        input integer charge;
        integer q;
        integer slot;
        begin
            link_utime[link] = utime;
            link_words[link] = link_words[link] + 1;
            if (kind == 1) begin
                q = 4 * link + channel;
                if (queue_count[q] == DEPTH) begin
                    full_drops = full_drops + 1;
                end else begin
                    slot = 64 * q + (queue_head[q] + queue_count[q]) % DEPTH;
                    queue_time[slot]   = wrap18(utime);
                    queue_charge[slot] = charge;
                    queue_utime[slot]  = utime;
                    queue_seq[slot]    = word_seq[link];
                    queue_ready[slot]  = cycle + LATENCY + random_below(3);
                    queue_count[q]     = queue_count[q] + 1;
                end
            end else if (kind == 2) begin
                if (sync_qcount < SYNC_DEPTH) begin
                    slot = (sync_qhead + sync_qcount) % SYNC_DEPTH;
                    sync_qtime[slot]  = utime;
                    sync_qseq[slot]   = word_seq[link];
                    sync_qready[slot] = cycle + LATENCY;
                    sync_qcount       = sync_qcount + 1;
                end
            end
            word_seq[link] = word_seq[link] + 1;
        end
    endtask

    task automatic follow_real_time;
        begin
            real_base = max_link_utime(0) - 256 * cycle;
        end
    endtask

    task automatic take_snapshot;
        input integer link;
        begin
            snap_seq[link]   = word_seq[link];
            snap_utime[link] = link_utime[link];
            snap_words[link] = link_words[link];
        end
    endtask

    task automatic clear_link;
        input integer link;
        integer c;
        begin
            for (c = 0; c < 4; c = c + 1) begin
                queue_count[4 * link + c] = 0;
            end
            if (link == 0) begin
                sync_qcount = 0;
            end
            link_words[link] = 0;
            snap_words[link] = 0;
            snap_seq[link]   = word_seq[link];
        end
    endtask

    // The device drops its lane entries of the link at once, but an output
    // already offered may still be taken.
    task automatic forget_link;
        input integer link;
        begin
            if (link == 0) begin
                spend_count = 0;
            end
            pend_count[link] = 0;
            last_pop[link]   = -1;
        end
    endtask

    task automatic reset_model;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1) begin
                queue_head[i]  = 0;
                queue_count[i] = 0;
            end
            for (i = 0; i < 4; i = i + 1) begin
                word_seq[i]     = 0;
                link_utime[i]   = 1000;
                link_words[i]   = 0;
                snap_seq[i]     = 0;
                snap_utime[i]   = 1000;
                snap_timer[i]   = i;
                snap_words[i]   = 0;
                link_stopped[i] = 1'b0;
                gen_on[i]       = 1'b0;
                gen_rate[i]     = 250;
                gen_acc[i]      = 0;
                gen_hit_pct[i]  = 0;
                gen_step[i]     = 1024;
                gen_tie[i]      = 0;
                pend_head[i]    = 0;
                pend_count[i]   = 0;
                last_pop[i]     = -1;
                hits_out[i]     = 0;
                hits_taken[i]   = 0;
                hits_dropped[i] = 0;
            end
            sync_qhead      = 0;
            sync_qcount     = 0;
            spend_head      = 0;
            spend_count     = 0;
            sync_every      = 0;
            last_sync_utime = 0;
            full_drops      = 0;
            last_key_time   = -1000000;
            last_key_rank   = 0;
            merge_tracked   = 1'b0;
            merge_utime     = 0;
            syncs_out       = 0;
            markers_out     = 0;
            last_out_cycle  = 0;
            max_gap         = 0;
            window_start    = -1;
            window_end      = -1;
            window_hits     = 0;
            ready_pct       = 100;
        end
    endtask

    // ------------------------------------------------------------------------
    // Drive the device inputs on the falling edge
    // ------------------------------------------------------------------------

    integer n;
    integer step;
    integer drive_link;
    integer drive_queue;
    integer drive_slot;
    integer drive_time;
    integer drive_kind;

    always @(negedge clk) begin
        mark_update <= 4'd0;

        // Generators
        for (drive_link = 0; drive_link < 4; drive_link = drive_link + 1) begin
            if (gen_on[drive_link] && !link_stopped[drive_link] && link_enable[drive_link] && !link_clear[drive_link]) begin
                gen_acc[drive_link] = gen_acc[drive_link] + gen_rate[drive_link];
                if (gen_acc[drive_link] >= 1000) begin
                    gen_acc[drive_link] = gen_acc[drive_link] - 1000;
                    // Step zero follows real time, 256 LSB per core cycle
                    if (gen_step[drive_link] == 0) begin
                        drive_time = real_base + 256 * cycle - random_below(512);
                    end else begin
                        drive_time = link_utime[drive_link] + random_below(gen_step[drive_link] + 1);
                    end
                    if (gen_tie[drive_link] > 0) begin
                        drive_time = drive_time - drive_time % gen_tie[drive_link];
                    end
                    if (drive_time < link_utime[drive_link]) begin
                        drive_time = link_utime[drive_link];
                    end
                    drive_kind = (random_below(100) < gen_hit_pct[drive_link]) ? 1 : 0;
                    if (drive_link == 0 && sync_every > 0 && drive_time >= last_sync_utime + sync_every) begin
                        drive_kind = 2;
                        last_sync_utime = drive_time;
                    end
                    if (!arm && drive_kind != 0) begin
                        drive_kind = 0;
                    end
                    write_word(drive_link, drive_kind, random_below(4), drive_time, random_below(256));
                end
            end
        end

        // Snapshots every four cycles while the link runs
        for (drive_link = 0; drive_link < 4; drive_link = drive_link + 1) begin
            if (!link_stopped[drive_link] && !link_clear[drive_link]) begin
                snap_timer[drive_link] = snap_timer[drive_link] + 1;
                if (snap_timer[drive_link] >= 4) begin
                    snap_timer[drive_link] = 0;
                    take_snapshot(drive_link);
                    mark_update[drive_link] <= 1'b1;
                end
            end
        end

        // Heads and marks
        for (drive_queue = 0; drive_queue < 16; drive_queue = drive_queue + 1) begin
            drive_link = drive_queue / 4;
            drive_slot = 64 * drive_queue + queue_head[drive_queue];
            if (queue_count[drive_queue] > 0 && queue_seq[drive_slot] < snap_seq[drive_link]) begin
                q_valid[drive_queue]   <= (queue_ready[drive_slot] <= cycle);
                q_drained[drive_queue] <= 1'b0;
            end else begin
                q_valid[drive_queue]   <= 1'b0;
                q_drained[drive_queue] <= 1'b1;
            end
            q_time[18*drive_queue +: 18]  <= queue_time[drive_slot];
            q_charge[8*drive_queue +: 8]  <= queue_charge[drive_slot];
        end
        for (drive_link = 0; drive_link < 4; drive_link = drive_link + 1) begin
            mark_valid[drive_link]          <= (snap_words[drive_link] > 0) && link_enable[drive_link] && !link_clear[drive_link];
            mark_time[18*drive_link +: 18]  <= wrap18(snap_utime[drive_link]);
        end
        drive_slot = sync_qhead;
        if (sync_qcount > 0 && sync_qseq[drive_slot] < snap_seq[0]) begin
            s_valid   <= (sync_qready[drive_slot] <= cycle);
            s_drained <= 1'b0;
        end else begin
            s_valid   <= 1'b0;
            s_drained <= 1'b1;
        end
        s_time   <= wrap18(sync_qtime[drive_slot]);
        s_marker <= 1'b0;

        hit_ready <= (random_below(100) < ready_pct);
    end

    // ------------------------------------------------------------------------
    // Check the device outputs on the rising edge
    // ------------------------------------------------------------------------

    integer out_link;
    integer check_link;
    integer check_queue;
    integer check_slot;
    integer out_index;
    integer key_rank;
    integer delta;
    integer base;
    reg     found;

    always @(posedge clk) begin
        cycle = cycle + 1;

        if (rst_n) begin
            // Drops refer to the pop of the previous cycle
            for (check_link = 0; check_link < 4; check_link = check_link + 1) begin
                if (dropped[check_link]) begin
                    hits_dropped[check_link] = hits_dropped[check_link] + 1;
                    if (last_pop[check_link] < 0) begin
                        // a late entry left the lane buffer: the oldest one still held
                        found = 1'b0;
                        for (out_index = 0; out_index < 8; out_index = out_index + 1) begin
                            delta = 8 * check_link + (pend_head[check_link] + out_index) % 8;
                            if (!found && out_index < pend_count[check_link] && !pend_drop[delta]) begin
                                pend_drop[delta] = 1'b1;
                                found = 1'b1;
                            end
                        end
                        if (!found) begin
                            fail("drop without a pop or a held hit");
                        end
                    end else begin
                        pend_drop[8 * check_link + last_pop[check_link]] = 1'b1;
                        pend_count[check_link] = pend_count[check_link] - 1;
                    end
                end
                if (taken[check_link]) begin
                    hits_taken[check_link] = hits_taken[check_link] + 1;
                end
                last_pop[check_link] = -1;
            end

            // Queue pops
            for (check_queue = 0; check_queue < 16; check_queue = check_queue + 1) begin
                if (q_pop[check_queue]) begin
                    check_link = check_queue / 4;
                    if (!q_valid[check_queue]) begin
                        fail("pop of a queue without a head");
                    end else if (pend_count[check_link] == 8) begin
                        fail("more than eight hits in flight in one link");
                    end else begin
                        check_slot = 64 * check_queue + queue_head[check_queue];
                        out_index = (pend_head[check_link] + pend_count[check_link]) % 8;
                        pend_utime[8 * check_link + out_index]   = queue_utime[check_slot];
                        pend_channel[8 * check_link + out_index] = check_queue % 4;
                        pend_charge[8 * check_link + out_index]  = queue_charge[check_slot];
                        pend_drop[8 * check_link + out_index]    = 1'b0;
                        pend_count[check_link] = pend_count[check_link] + 1;
                        last_pop[check_link] = out_index;
                        queue_head[check_queue]  = (queue_head[check_queue] + 1) % DEPTH;
                        queue_count[check_queue] = queue_count[check_queue] - 1;
                    end
                end
            end
            if (s_pop) begin
                if (!s_valid) begin
                    fail("SYNC pop without a head");
                end else begin
                    spend_utime[(spend_head + spend_count) % 8] = sync_qtime[sync_qhead];
                    spend_count = spend_count + 1;
                    sync_qhead  = (sync_qhead + 1) % SYNC_DEPTH;
                    sync_qcount = sync_qcount - 1;
                end
            end
            if (s_flush) begin
                sync_qcount = 0;
                spend_count = 0;
            end

            // Merge time follows every output and never moves back
            if (merge_time_valid) begin
                if (!merge_tracked) begin
                    base = max_link_utime(0);
                    merge_utime = base - wrap18(base - merge_time);
                    merge_tracked = 1'b1;
                end else begin
                    delta = wrap18(merge_time - wrap18(merge_utime));
                    if (delta >= 131072) begin
                        fail("merge time moved back");
                    end
                    merge_utime = merge_utime + delta;
                end
            end
            if (hit_valid && merge_time != hit_time) begin
                fail("merge time differs from the offered hit");
            end
            // A loss marker's time field is unused by the combiner
            if (sync_valid && !sync_marker && !hit_valid && merge_time != sync_time) begin
                fail("merge time differs from the offered SYNC");
            end

            if (hit_ready && sync_valid) begin
                // A marker made from a late SYNC stands for the entry popped
                // for it.
                if (sync_marker) begin
                    markers_out = markers_out + 1;
                    if (spend_count > 0) begin
                        spend_head  = (spend_head + 1) % 8;
                        spend_count = spend_count - 1;
                    end
                end else if (spend_count == 0) begin
                    fail("SYNC output that was never popped");
                end else begin
                    if (wrap18(spend_utime[spend_head]) != sync_time) begin
                        fail("SYNC time differs");
                    end
                    if (spend_utime[spend_head] < last_key_time) begin
                        fail("SYNC out of time order");
                    end
                    if (spend_utime[spend_head] == last_key_time && last_key_rank > 0) begin
                        fail("SYNC after a hit of its own time");
                    end
                    last_key_time = spend_utime[spend_head];
                    last_key_rank = 0;
                    spend_head  = (spend_head + 1) % 8;
                    spend_count = spend_count - 1;
                    syncs_out = syncs_out + 1;
                end
            end

            if (hit_ready && hit_valid) begin
                out_link = hit_anode[3:2];
                found = 1'b0;
                while (!found && pend_count[out_link] > 0) begin
                    out_index = 8 * out_link + pend_head[out_link];
                    pend_head[out_link]  = (pend_head[out_link] + 1) % 8;
                    pend_count[out_link] = pend_count[out_link] - 1;
                    found = !pend_drop[out_index];
                end
                if (!found) begin
                    fail("hit output that was never popped");
                end else begin
                    key_rank = 1 + hit_anode;
                    if (pend_channel[out_index] != hit_anode[1:0] || wrap18(pend_utime[out_index]) != hit_time
                        || pend_charge[out_index] != hit_charge) begin
                        fail("hit differs from the popped queue head");
                    end
                    if (pend_utime[out_index] < last_key_time
                        || (pend_utime[out_index] == last_key_time && key_rank < last_key_rank)) begin
                        fail("hit out of order");
                        $display("  hit anode %0d time %0d after key %0d rank %0d", hit_anode, pend_utime[out_index],
                                 last_key_time, last_key_rank);
                    end
                    if (merge_tracked && pend_utime[out_index] < merge_utime - 0) begin
                        fail("hit before the merge time");
                    end
                    last_key_time = pend_utime[out_index];
                    last_key_rank = key_rank;
                    hits_out[out_link] = hits_out[out_link] + 1;
                    if (cycle - last_out_cycle > max_gap) begin
                        max_gap = cycle - last_out_cycle;
                    end
                    last_out_cycle = cycle;
                    if (cycle >= window_start && cycle < window_end) begin
                        window_hits = window_hits + 1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Test steps
    // ------------------------------------------------------------------------

    task automatic wait_cycles;
        input integer count;
        begin
            repeat (count) @(posedge clk);
        end
    endtask

    task automatic start_test;
        begin
            @(negedge clk);
            rst_n       = 1'b0;
            arm         = 1'b0;
            arm_start   = 1'b0;
            link_enable = 4'hF;
            link_clear  = 4'h0;
            reset_model;
            test_errors = errors;
            wait_cycles(4);
            @(negedge clk);
            rst_n = 1'b1;
        end
    endtask

    task automatic arm_now;
        begin
            @(negedge clk);
            arm       = 1'b1;
            arm_start = 1'b1;
            @(negedge clk);
            arm_start = 1'b0;
        end
    endtask

    task automatic idle_all;
        begin
            for (n = 0; n < 4; n = n + 1) begin
                gen_hit_pct[n] = 0;
                gen_tie[n]     = 0;
            end
            sync_every = 0;
        end
    endtask

    // Hits outstanding in the model
    function automatic integer outstanding;
        input integer dummy;
        integer i;
        begin
            outstanding = sync_qcount + spend_count;
            for (i = 0; i < 16; i = i + 1) begin
                outstanding = outstanding + queue_count[i];
            end
            for (i = 0; i < 4; i = i + 1) begin
                outstanding = outstanding + pend_count[i];
            end
        end
    endfunction

    task automatic drain;
        input integer limit;
        integer waited;
        begin
            idle_all;
            ready_pct = 100;
            waited = 0;
            while (outstanding(0) > 0 && waited < limit) begin
                @(posedge clk);
                waited = waited + 1;
            end
            wait_cycles(8);
            if (outstanding(0) > 0) begin
                fail("hits left after draining");
                $display("  %0d entries outstanding", outstanding(0));
            end
        end
    endtask

    task automatic check_counts;
        input integer expect_drops;
        integer total_out;
        integer total_taken;
        integer total_dropped;
        begin
            total_out = hits_out[0] + hits_out[1] + hits_out[2] + hits_out[3];
            total_taken = hits_taken[0] + hits_taken[1] + hits_taken[2] + hits_taken[3];
            total_dropped = hits_dropped[0] + hits_dropped[1] + hits_dropped[2] + hits_dropped[3];
            if (total_taken != total_out) begin
                fail("taken pulses differ from hits output");
            end
            if (expect_drops >= 0 && total_dropped != expect_drops) begin
                fail("unexpected drop count");
            end
            $display("  hits out %0d (links %0d %0d %0d %0d), SYNC out %0d, dropped %0d, queue full %0d, longest gap %0d",
                     total_out, hits_out[0], hits_out[1], hits_out[2], hits_out[3], syncs_out,
                     total_dropped, full_drops, max_gap);
        end
    endtask

    task automatic report;
        input [8*24-1:0] name;
        input integer errors_before;
        begin
            tests_run = tests_run + 1;
            if (errors == errors_before) begin
                $display("TEST %0s PASS", name);
            end else begin
                tests_failed = tests_failed + 1;
                $display("TEST %0s FAIL (%0d errors)", name, errors - errors_before);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Saturated throughput over 20,000 cycles
    // ------------------------------------------------------------------------

    task automatic test_throughput;
        integer errors_before;
        begin
            errors_before = errors;
            start_test;
            for (n = 0; n < 4; n = n + 1) begin
                gen_on[n] = 1'b1;
                gen_rate[n] = 1000;
                gen_step[n] = 8;
            end
            wait_cycles(20);
            arm_now;
            for (n = 0; n < 4; n = n + 1) begin
                gen_hit_pct[n] = 100;
                gen_step[n] = 100;
            end
            sync_every = 8192;
            wait_cycles(3000);
            window_start = cycle + 1;
            window_end   = cycle + 20001;
            wait_cycles(20010);
            $display("FIGURE merge_hits_per_kcycle %0d", window_hits / 20);
            $display("  %0d hits in cycles %0d to %0d", window_hits, window_start, window_end - 1);
            if (window_hits != 20000) begin
                fail("throughput below one hit per cycle");
            end
            drain(5000);
            check_counts(0);
            report("throughput", errors_before);
        end
    endtask

    // ------------------------------------------------------------------------
    // Random traffic with ties, SYNCs and stalls
    // ------------------------------------------------------------------------

    task automatic test_random;
        integer errors_before;
        begin
            errors_before = errors;
            start_test;
            follow_real_time;
            for (n = 0; n < 4; n = n + 1) begin
                gen_on[n]   = 1'b1;
                gen_rate[n] = 250 + 10 * n;
                gen_step[n] = 0;
                gen_tie[n]  = 512;
            end
            wait_cycles(20);
            arm_now;
            for (n = 0; n < 4; n = n + 1) begin
                gen_hit_pct[n] = 60;
            end
            sync_every = 8192;
            ready_pct  = 80;
            wait_cycles(6000);
            drain(3000);
            check_counts(0);
            report("random", errors_before);
        end
    endtask

    // ------------------------------------------------------------------------
    // R advances without hits across the wrap
    // ------------------------------------------------------------------------

    integer hit_cycle;
    integer pass_cycle;

    task automatic test_quiet_wrap;
        integer errors_before;
        integer hits_before;
        begin
            errors_before = errors;
            start_test;
            for (n = 0; n < 4; n = n + 1) begin
                link_utime[n] = WRAP;
                write_word(n, 0, 0, WRAP, 0);
            end
            wait_cycles(10);
            arm_now;
            wait_cycles(10);
            if (merge_time != 0 || !merge_time_valid) begin
                fail("R does not start at the earliest mark");
            end

            // Marks climb towards the wrap in IDLE steps
            for (step = 1; step <= 6; step = step + 1) begin
                @(negedge clk);
                for (n = 0; n < 4; n = n + 1) begin
                    if (n != 1) begin
                        write_word(n, 0, 0, WRAP + 40000 * step, 0);
                    end
                end
                write_word(1, 0, 0, WRAP + 40000 * step, 0);
                wait_cycles(8);
            end
            @(negedge clk);
            write_word(0, 0, 0, WRAP + 261376, 0);
            write_word(1, 1, 2, WRAP + 262016, 77);
            write_word(1, 0, 0, WRAP + 262100, 0);
            write_word(2, 0, 0, WRAP + 262144 + 300, 0);
            write_word(3, 0, 0, WRAP + 262144 + 300, 0);
            hits_before = hits_out[1];
            wait_cycles(30);
            if (hits_out[1] != hits_before) begin
                fail("hit left before link 0 passed it");
            end
            if (merge_time != 261376) begin
                fail("R did not stop at link 0's mark");
            end
            @(negedge clk);
            write_word(0, 0, 0, WRAP + 262144 + 256, 0);
            pass_cycle = cycle;
            while (hits_out[1] == hits_before && cycle < pass_cycle + 40) begin
                @(posedge clk);
            end
            $display("  hit left %0d cycles after link 0's word at 256", cycle - pass_cycle);
            if (hits_out[1] == hits_before) begin
                fail("hit stranded after link 0 passed it");
            end else if (cycle - pass_cycle > 12) begin
                fail("hit left late");
            end
            follow_real_time;
            for (n = 0; n < 4; n = n + 1) begin
                gen_on[n] = 1'b1;
                gen_rate[n] = 250;
                gen_step[n] = 0;
            end
            drain(500);
            check_counts(0);
            report("quiet_wrap", errors_before);
        end
    endtask

    // ------------------------------------------------------------------------
    // Late hit of a link returning from set-aside
    // ------------------------------------------------------------------------

    task automatic test_late_return;
        integer errors_before;
        integer waited;
        begin
            errors_before = errors;
            start_test;
            for (n = 0; n < 4; n = n + 1) begin
                write_word(n, 0, 0, 70000, 0);
            end
            wait_cycles(10);
            arm_now;
            follow_real_time;
            for (n = 0; n < 4; n = n + 1) begin
                gen_on[n]   = 1'b1;
                gen_rate[n] = 250;
                gen_step[n] = 0;
            end

            // Link 3 stops near 78,000 and is set aside
            while (real_base + 256 * cycle < 78000) begin
                @(posedge clk);
            end
            @(negedge clk);
            link_stopped[3] = 1'b1;
            waited = 0;
            while (merge_time < 100000 && waited < 400) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (!set_aside[3]) begin
                fail("stopped link not set aside");
            end
            $display("  link 3 returns with R at %0d", merge_time);
            if (merge_time < 100000 || merge_time > 102000) begin
                fail("R not near 100000");
            end

            // It comes back with a hit at 99,000, then its time runs on
            @(negedge clk);
            write_word(3, 1, 1, 99000, 5);
            link_stopped[3] = 1'b0;
            waited = 0;
            while (set_aside[3] && waited < 50) begin
                @(posedge clk);
                waited = waited + 1;
            end
            wait_cycles(20);
            if (set_aside[3]) begin
                fail("link did not return");
            end
            if (hits_dropped[3] != 1) begin
                fail("late hit not dropped");
            end

            // And it must keep up afterwards
            @(negedge clk);
            write_word(3, 1, 2, real_base + 256 * cycle - 100, 6);
            drain(500);
            if (hits_out[3] != 1) begin
                fail("link stayed behind after the late drop");
            end
            check_counts(1);
            report("late_return", errors_before);
        end
    endtask

    // ------------------------------------------------------------------------
    // Equal timestamps: SYNC first, then the lower anode
    // ------------------------------------------------------------------------

    task automatic test_ties;
        integer errors_before;
        begin
            errors_before = errors;
            start_test;
            for (n = 0; n < 4; n = n + 1) begin
                write_word(n, 0, 0, 5000, 0);
            end
            wait_cycles(10);
            arm_now;
            wait_cycles(10);

            // Link 1 channel 2 first, then link 0 channel 3 and SYNC at once
            @(negedge clk);
            write_word(1, 1, 2, 20000, 11);
            wait_cycles(6);
            @(negedge clk);
            write_word(0, 1, 3, 20000, 12);
            write_word(0, 2, 0, 20000, 0);
            wait_cycles(6);

            // Within a link a lower channel may follow at the same time
            @(negedge clk);
            write_word(2, 1, 2, 20000, 13);
            wait_cycles(9);
            @(negedge clk);
            write_word(2, 1, 0, 20000, 14);
            write_word(3, 1, 1, 20000, 15);
            wait_cycles(10);
            @(negedge clk);
            for (n = 0; n < 4; n = n + 1) begin
                write_word(n, 0, 0, 21000, 0);
            end
            drain(300);
            if (syncs_out != 1 || hits_out[0] != 1 || hits_out[1] != 1 || hits_out[2] != 2 || hits_out[3] != 1) begin
                fail("tie outputs missing");
            end
            check_counts(0);
            report("ties", errors_before);
        end
    endtask

    // ------------------------------------------------------------------------
    // Stopped link, link reset with enable set, late start
    // ------------------------------------------------------------------------

    task automatic test_links;
        integer errors_before;
        integer gap_before;
        begin
            errors_before = errors;
            start_test;
            link_enable = 4'b0111;
            follow_real_time;
            for (n = 0; n < 4; n = n + 1) begin
                gen_on[n]   = 1'b1;
                gen_rate[n] = 250;
                gen_step[n] = 0;
            end
            wait_cycles(20);
            arm_now;
            for (n = 0; n < 4; n = n + 1) begin
                gen_hit_pct[n] = 50;
            end
            sync_every = 8192;
            wait_cycles(1500);

            // Link 3 starts late
            @(negedge clk);
            link_enable = 4'b1111;
            wait_cycles(1500);
            if (hits_out[3] == 0) begin
                fail("late link never joined");
            end

            // Link 2 stops in mid-traffic. A word written after its last
            // snapshot stays hidden until it resumes. The stop is kept well
            // clear of a whole wrap (1,024 cycles), because such a word would
            // then look recent again.
            @(negedge clk);
            link_stopped[2] = 1'b1;
            max_gap = 0;
            wait_cycles(600);
            if (!set_aside[2]) begin
                fail("stopped link not set aside");
            end
            gap_before = max_gap;
            $display("  longest output gap while link 2 stopped: %0d cycles", gap_before);
            if (gap_before > 100) begin
                fail("merge held back by the stopped link");
            end
            @(negedge clk);
            link_stopped[2] = 1'b0;
            wait_cycles(1000);
            if (set_aside[2]) begin
                fail("link 2 did not return");
            end

            // Link 1 reset in mid-traffic with its enable set
            @(negedge clk);
            link_clear[1] = 1'b1;
            clear_link(1);
            wait_cycles(2);
            forget_link(1);
            wait_cycles(100);
            @(negedge clk);
            link_clear[1] = 1'b0;
            wait_cycles(1500);

            // Link 0 reset too, which covers the SYNC lane
            @(negedge clk);
            link_clear[0] = 1'b1;
            clear_link(0);
            wait_cycles(2);
            forget_link(0);
            wait_cycles(100);
            @(negedge clk);
            link_clear[0] = 1'b0;
            last_sync_utime = link_utime[0];
            wait_cycles(1500);

            drain(3000);
            check_counts(-1);
            report("links", errors_before);
        end
    endtask

    // ------------------------------------------------------------------------
    // Disarm drains the queues, arming restarts R
    // ------------------------------------------------------------------------

    task automatic test_rearm;
        integer errors_before;
        begin
            errors_before = errors;
            start_test;
            follow_real_time;
            for (n = 0; n < 4; n = n + 1) begin
                gen_on[n]   = 1'b1;
                gen_rate[n] = 250;
                gen_step[n] = 0;
            end
            wait_cycles(20);
            if (merge_time_valid) begin
                fail("merge time valid before arming");
            end
            arm_now;
            for (n = 0; n < 4; n = n + 1) begin
                gen_hit_pct[n] = 70;
            end
            sync_every = 8192;
            wait_cycles(1000);
            @(negedge clk);
            arm = 1'b0;
            wait_cycles(2);
            if (!merge_time_valid) begin
                fail("merge time lost on disarming");
            end
            wait_cycles(500);
            if (outstanding(0) > 0) begin
                fail("queued hits did not drain while disarmed");
            end
            merge_tracked = 1'b0;
            arm_now;
            wait_cycles(1000);
            drain(2000);
            check_counts(0);
            report("rearm", errors_before);
        end
    endtask

    // ------------------------------------------------------------------------
    // Directed cases from the merge model counterexamples
    // ------------------------------------------------------------------------

    integer case_time;
    integer late_time;
    integer tie_time;
    integer slot_index;
    integer markers_before;
    integer syncs_before;
    integer hits_before_case;
    integer case_cycle;

    function automatic integer real_time;
        input integer dummy;
        begin
            real_time = real_base + 256 * cycle;
        end
    endfunction

    function automatic integer total_hits;
        input integer dummy;
        begin
            total_hits = hits_out[0] + hits_out[1] + hits_out[2] + hits_out[3];
        end
    endfunction

    // Slot that the next hit of queue q will take
    function automatic integer next_slot;
        input integer q;
        begin
            next_slot = 64 * q + (queue_head[q] + queue_count[q]) % DEPTH;
        end
    endfunction

    // Links in the mask send IDLE words on the real time base
    task automatic start_running;
        input [3:0] mask;
        begin
            start_test;
            link_enable = mask;
            follow_real_time;
            for (n = 0; n < 4; n = n + 1) begin
                gen_on[n]   = mask[n];
                gen_rate[n] = 250;
                gen_step[n] = 0;
            end
            wait_cycles(20);
            arm_now;
            wait_cycles(40);
        end
    endtask

    // ------------------------------------------------------------------------
    // Fetch gap: a word of the snapshot still on its way
    // ------------------------------------------------------------------------

    // Expected by the interface specification, section 3.1 (bound once every word has arrived)
    task automatic test_fetch_gap;
        integer errors_before;
        begin
            errors_before = errors;
            start_running(4'hF);

            // Link 1 channel 1 at T stays in its fetch for 40 cycles while
            // channel 2 at T + 64 of the same snapshot and link 2 at T + 32
            // are at their heads
            @(negedge clk);
            case_time  = real_time(0);
            slot_index = next_slot(5);
            write_word(1, 1, 1, case_time, 21);
            queue_ready[slot_index] = cycle + 40;
            write_word(1, 1, 2, case_time + 64, 22);
            write_word(2, 1, 0, case_time + 32, 23);
            wait_cycles(30);
            if (hits_out[1] != 0 || hits_out[2] != 0) begin
                fail("hit released while link 1 had a word in its fetch");
            end
            wait_cycles(40);
            if (hits_out[1] != 2 || hits_out[2] != 1) begin
                fail("fetch gap hits missing");
            end

            drain(500);
            check_counts(0);
            report("fetch_gap", errors_before);
        end
    endtask

    // ------------------------------------------------------------------------
    // Tie in one link: hit and SYNC of link 0 at one time, SYNC second
    // ------------------------------------------------------------------------

    // Expected by the interface specification, section 3.1 (SYNC first at equal times)
    task automatic test_tie_in_one_link;
        integer errors_before;
        begin
            errors_before = errors;
            start_running(4'hF);

            // Hit at T, and the SYNC at T two snapshots later
            @(negedge clk);
            gen_on[0] = 1'b0;
            case_time = real_time(0);
            write_word(0, 1, 0, case_time, 31);
            wait_cycles(10);
            if (hits_out[0] != 0) begin
                fail("hit at its link's mark left before the link's next word");
            end
            @(negedge clk);
            write_word(0, 2, 0, case_time, 0);
            gen_on[0] = 1'b1;
            wait_cycles(30);
            if (syncs_out != 1 || hits_out[0] != 1) begin
                fail("tie in one link, separate snapshots: outputs missing");
            end

            // Both in one snapshot, the SYNC lane 12 cycles slower than the hit
            wait_cycles(10);
            @(negedge clk);
            gen_on[0]  = 1'b0;
            case_time  = real_time(0);
            slot_index = (sync_qhead + sync_qcount) % SYNC_DEPTH;
            write_word(0, 1, 1, case_time, 32);
            write_word(0, 2, 0, case_time, 0);
            sync_qready[slot_index] = cycle + 12;
            gen_on[0] = 1'b1;
            wait_cycles(40);
            if (syncs_out != 2 || hits_out[0] != 2) begin
                fail("tie in one link, one snapshot: outputs missing");
            end

            drain(500);
            check_counts(0);
            report("tie_in_one_link", errors_before);
        end
    endtask

    // ------------------------------------------------------------------------
    // Late hit with tie: a late head with a tie behind it in its queue
    // ------------------------------------------------------------------------

    // Expected by the interface specification, section 3.1 (late drop, tie order)
    task automatic test_late_hit_with_tie;
        integer errors_before;
        begin
            errors_before = errors;
            start_running(4'hF);

            // Link 1 stops and is set aside
            @(negedge clk);
            link_stopped[1] = 1'b1;
            late_time = real_time(0) + 512;
            wait_cycles(150);
            if (!set_aside[1]) begin
                fail("stopped link 1 not set aside");
            end

            // It returns with a late hit on channel 0, whose fetch takes 30
            // cycles, so the head stays hidden after the link is live again
            @(negedge clk);
            slot_index = next_slot(4);
            write_word(1, 1, 0, late_time, 41);
            queue_ready[slot_index] = cycle + 30;
            write_word(1, 0, 0, real_time(0), 0);
            link_stopped[1] = 1'b0;
            wait_cycles(10);
            if (set_aside[1]) begin
                fail("link 1 did not return");
            end

            // Anodes 4 and 8 at one time, anode 4 behind the late head
            @(negedge clk);
            tie_time = real_time(0) + 1024;
            write_word(1, 1, 0, tie_time, 42);
            write_word(2, 1, 0, tie_time, 43);
            wait_cycles(60);
            if (hits_dropped[1] != 1) begin
                fail("late head not dropped");
            end
            if (hits_out[1] != 1 || hits_out[2] != 1) begin
                fail("tie behind the late head: outputs missing");
            end

            drain(500);
            check_counts(1);
            report("late_hit_with_tie", errors_before);
        end
    endtask

    // ------------------------------------------------------------------------
    // Stop after hit: the last word of a stopped link is a hit at its mark
    // ------------------------------------------------------------------------

    // Link 2 sends anode 9 at T as its last word, one snapshot covers it,
    // and its clock stops while links 0, 1 and 3 carry hits.
    task automatic stop_link_after_hit;
        integer waited;
        begin
            start_running(4'hF);
            gen_hit_pct[0] = 50;
            gen_hit_pct[1] = 50;
            gen_hit_pct[3] = 50;
            wait_cycles(200);
            @(negedge clk);
            gen_on[2] = 1'b0;
            case_time = real_time(0);
            write_word(2, 1, 1, case_time, 51);
            wait_cycles(6);
            @(negedge clk);
            link_stopped[2] = 1'b1;
            case_cycle     = cycle;
            max_gap        = 0;
            last_out_cycle = cycle;
            waited = 0;
            while (!set_aside[2] && waited < 200) begin
                @(negedge clk);
                waited = waited + 1;
            end
            $display("  link 2 set aside %0d cycles after its stop", cycle - case_cycle);
        end
    endtask

    // Expected by the interface specification, section 3.1 (set aside after 64 cycles, R no longer held)
    task automatic test_stop_after_hit;
        integer errors_before;
        begin
            errors_before = errors;
            stop_link_after_hit;
            if (!set_aside[2] || cycle - case_cycle > 80) begin
                fail("link stopped after a hit at its mark not set aside");
            end
            wait_cycles(200);
            $display("  longest output gap while link 2 stopped: %0d cycles", max_gap);
            if (max_gap > 100) begin
                fail("merge held back by the stopped link");
            end
            if (merge_utime <= case_time) begin
                fail("R held at the set-aside link's hit");
            end

            // A later hit of link 2 moves the dropped entry out of the model
            @(negedge clk);
            link_stopped[2] = 1'b0;
            gen_on[2] = 1'b1;
            wait_cycles(40);
            @(negedge clk);
            write_word(2, 1, 2, real_time(0), 52);
            drain(3000);
            check_counts(-1);
            report("stop_after_hit", errors_before);
        end
    endtask

    // Expected by the interface specification, section 3.1 (hits of a set-aside link wait, late drop on return)
    task automatic test_stop_after_hit_stays;
        integer errors_before;
        integer waited;
        begin
            errors_before = errors;
            stop_link_after_hit;
            if (!set_aside[2]) begin
                fail("link stopped after a hit at its mark not set aside");
            end

            // The hit waits while the link is out, and R passes it
            repeat (300) begin
                @(negedge clk);
                if (hits_out[2] != 0 || hits_dropped[2] != 0) begin
                    fail("queued hit of the set-aside link moved while the link was out");
                end
            end
            if (merge_utime <= case_time) begin
                fail("R held at the set-aside link's hit");
            end

            // On return it is dropped as late and never leaves
            @(negedge clk);
            link_stopped[2] = 1'b0;
            gen_on[2] = 1'b1;
            waited = 0;
            while (set_aside[2] && waited < 50) begin
                @(negedge clk);
                waited = waited + 1;
            end
            wait_cycles(20);
            if (set_aside[2]) begin
                fail("link 2 did not return");
            end
            if (hits_out[2] != 0 || hits_dropped[2] != 1) begin
                fail("queued hit of the set-aside link not dropped as late on return");
                $display("  link 2 hits out %0d, dropped %0d", hits_out[2], hits_dropped[2]);
            end

            // A later hit of link 2 moves the dropped entry out of the model
            @(negedge clk);
            write_word(2, 1, 2, real_time(0), 52);
            drain(3000);
            if (hits_out[2] != 1) begin
                fail("link 2 stayed behind after the late drop");
            end
            check_counts(1);
            report("stop_after_hit_stays", errors_before);
        end
    endtask

    // ------------------------------------------------------------------------
    // Late start at R: link 0 starts with its mark at R, then a SYNC at R
    // ------------------------------------------------------------------------

    // Expected by the rule of section 8.3 (join only on a mark strictly after R)
    task automatic test_late_start_at_r;
        integer errors_before;
        begin
            errors_before = errors;
            start_running(4'b1110);

            // Anode 4 at T leaves, and link 1's mark holds R at T
            @(negedge clk);
            gen_on[1] = 1'b0;
            case_time = real_time(0);
            write_word(1, 1, 0, case_time, 61);
            wait_cycles(12);
            if (hits_out[1] != 1 || merge_time != wrap18(case_time)) begin
                fail("R not held at the hit of link 1");
            end

            // Link 0 starts with IDLE at T, then sends SYNC at T
            @(negedge clk);
            link_enable[0] = 1'b1;
            write_word(0, 0, 0, case_time, 0);
            wait_cycles(8);
            @(negedge clk);
            markers_before = markers_out;
            write_word(0, 2, 0, case_time, 0);
            wait_cycles(12);
            if (markers_out == markers_before) begin
                fail("SYNC at R after a hit at R not taken as a loss marker");
            end
            @(negedge clk);
            gen_on[0] = 1'b1;
            gen_on[1] = 1'b1;
            wait_cycles(40);

            // Link 0 then joins and works
            @(negedge clk);
            syncs_before = syncs_out;
            write_word(0, 2, 0, real_time(0), 0);
            write_word(0, 1, 2, real_time(0), 62);
            wait_cycles(30);
            if (syncs_out != syncs_before + 1 || hits_out[0] != 1) begin
                fail("link 0 did not join after its late start");
            end

            drain(500);
            check_counts(0);
            report("late_start_at_r", errors_before);
        end
    endtask

    // ------------------------------------------------------------------------
    // Late start with a queued hit at R
    // ------------------------------------------------------------------------

    // Expected by the rule of section 8.3 (words that cross while their link is out are dropped)
    task automatic test_late_start_queued_hit;
        integer errors_before;
        begin
            errors_before = errors;
            start_running(4'b1101);

            // Anode 8 at T leaves, and link 2's mark holds R at T
            @(negedge clk);
            gen_on[2] = 1'b0;
            case_time = real_time(0);
            write_word(2, 1, 0, case_time, 71);
            wait_cycles(12);
            if (hits_out[2] != 1 || merge_time != wrap18(case_time)) begin
                fail("R not held at the hit of link 2");
            end

            // Link 1 starts with anode 4 at T as its first word
            @(negedge clk);
            link_enable[1] = 1'b1;
            write_word(1, 1, 0, case_time, 72);
            wait_cycles(12);
            @(negedge clk);
            gen_on[1] = 1'b1;
            gen_on[2] = 1'b1;
            wait_cycles(40);
            if (hits_out[1] != 0 || hits_dropped[1] != 1) begin
                fail("hit queued before its link joined was not dropped");
            end

            // Link 1 then joins and works
            @(negedge clk);
            hits_before_case = hits_out[1];
            write_word(1, 1, 3, real_time(0), 73);
            wait_cycles(30);
            if (hits_out[1] != hits_before_case + 1) begin
                fail("link 1 did not join after its late start");
            end

            drain(500);
            check_counts(1);
            report("late_start_queued_hit", errors_before);
        end
    endtask

    // ------------------------------------------------------------------------
    // SYNC link aside: link 0 set aside while the others carry hits
    // ------------------------------------------------------------------------

    // Expected by the rule of section 8.3 (reference invalid while link 0 is out), the return marker by the interface, section 3.1
    task automatic test_sync_link_aside;
        integer errors_before;
        integer waited;
        begin
            errors_before = errors;
            start_running(4'hF);
            gen_hit_pct[1] = 50;
            gen_hit_pct[2] = 50;
            gen_hit_pct[3] = 50;
            sync_every      = 8192;
            last_sync_utime = real_time(0);
            wait_cycles(300);
            if (syncs_out == 0) begin
                fail("no SYNC before link 0 stopped");
            end

            // Link 0 stops, and the SYNCs of the stop are missed
            @(negedge clk);
            link_stopped[0] = 1'b1;
            late_time = last_sync_utime + 8192;
            if (late_time < link_utime[0]) begin
                late_time = link_utime[0];
            end
            case_cycle = cycle;
            waited = 0;
            while (!set_aside[0] && waited < 150) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (!set_aside[0]) begin
                fail("stopped link 0 not set aside");
            end

            // The first hit after the set-aside needs a loss marker before
            // it or beside it
            markers_before   = markers_out;
            hits_before_case = total_hits(0);
            waited = 0;
            while (total_hits(0) == hits_before_case && waited < 100) begin
                @(negedge clk);
                waited = waited + 1;
            end
            $display("  link 0 set aside %0d cycles after its stop, %0d markers before the next hit",
                     cycle - case_cycle, markers_out - markers_before);
            if (markers_out == markers_before) begin
                fail("hit passed after link 0 was set aside without a loss marker");
            end
            wait_cycles(100);

            // It returns with a SYNC sent before the stop ended
            @(negedge clk);
            markers_before = markers_out;
            syncs_before   = syncs_out;
            write_word(0, 2, 0, late_time, 0);
            link_stopped[0] = 1'b0;
            last_sync_utime = real_time(0);
            wait_cycles(20);
            if (markers_out == markers_before) begin
                fail("SYNC before R on return not taken as a loss marker");
            end
            wait_cycles(60);
            if (syncs_out == syncs_before) begin
                fail("no SYNC after link 0 returned");
            end

            drain(3000);
            check_counts(-1);
            report("sync_link_aside", errors_before);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    reg [8*24-1:0] which;

    initial begin
        cycle        = 0;
        errors       = 0;
        test_errors  = 0;
        tests_run    = 0;
        tests_failed = 0;
        seed         = 12345;
        arm         = 1'b0;
        arm_start   = 1'b0;
        link_enable = 4'hF;
        link_clear  = 4'h0;
        hit_ready   = 1'b1;
        q_valid     = 16'd0;
        q_drained   = 16'hFFFF;
        q_time      = 288'd0;
        q_charge    = 128'd0;
        mark_valid  = 4'd0;
        mark_time   = 72'd0;
        mark_update = 4'd0;
        s_valid     = 1'b0;
        s_drained   = 1'b1;
        s_time      = 18'd0;
        s_marker    = 1'b0;
        reset_model;

        if (!$value$plusargs("test=%s", which)) begin
            which = "all";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d", seed);
        end

        if (which == "all" || which == "ties")        test_ties;
        if (which == "all" || which == "quiet_wrap")  test_quiet_wrap;
        if (which == "all" || which == "late_return") test_late_return;
        if (which == "all" || which == "random")      test_random;
        if (which == "all" || which == "links")       test_links;
        if (which == "all" || which == "rearm")       test_rearm;
        if (which == "all" || which == "throughput")  test_throughput;
        if (which == "all" || which == "fetch_gap")             test_fetch_gap;
        if (which == "all" || which == "tie_in_one_link")       test_tie_in_one_link;
        if (which == "all" || which == "late_hit_with_tie")     test_late_hit_with_tie;
        if (which == "all" || which == "stop_after_hit")        test_stop_after_hit;
        if (which == "all" || which == "stop_after_hit_stays")  test_stop_after_hit_stays;
        if (which == "all" || which == "late_start_at_r")       test_late_start_at_r;
        if (which == "all" || which == "late_start_queued_hit") test_late_start_queued_hit;
        if (which == "all" || which == "sync_link_aside")       test_sync_link_aside;

        $display("TESTS %0d run, %0d failed", tests_run, tests_failed);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #3000000;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
