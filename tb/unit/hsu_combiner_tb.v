// ============================================================================
// hsu_combiner_tb.v : unit testbench of combiner and binner
// ============================================================================

`timescale 1ns/1ps

module hsu_combiner_tb;

    parameter DEPTH = 8;

    localparam TIME_MASK  = 32'h3FFFF;
    localparam STALE_AGE  = 131072;
    localparam QUEUE_SIZE = 1024;

    // ------------------------------------------------------------------------
    // Clock, reset and design
    // ------------------------------------------------------------------------

    reg         clk;
    reg         rst_n;
    reg         hit_valid;
    reg  [3:0]  hit_anode;
    reg  [17:0] hit_time;
    reg  [7:0]  hit_charge;
    wire        hit_ready;
    reg         sync_valid;
    reg         sync_marker;
    reg  [17:0] sync_time;
    reg  [17:0] merge_time;
    reg         merge_time_valid;
    reg  [5:0]  window;
    reg         arm;
    reg         arm_start;
    reg         hold;
    reg  [17:0] bin_offset;
    reg  [3:0]  bin_shift;
    wire        ev_valid;
    wire [5:0]  ev_pixel;
    wire [17:0] ev_time;
    wire        ev_sync_valid;
    wire [17:0] ev_sync_time;
    wire        ev_ready;
    wire        forced;
    wire        e0_valid;
    wire [5:0]  e0_pixel;
    wire [7:0]  e0_bin;
    wire        cnt_event;
    wire        cnt_syncless;
    wire        cnt_out_of_range;

    initial clk = 1'b0;
    always #5 clk = ~clk;

    hsu_combiner #(
        .WINDOW_DEPTH (DEPTH)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (1'b0),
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
        .window           (window),
        .arm              (arm),
        .arm_start        (arm_start),
        .ev_valid         (ev_valid),
        .ev_pixel         (ev_pixel),
        .ev_time          (ev_time),
        .ev_sync_valid    (ev_sync_valid),
        .ev_sync_time     (ev_sync_time),
        .ev_ready         (ev_ready),
        .forced           (forced)
    );

    hsu_binner u_binner (
        .clk              (clk),
        .rst_n            (rst_n),
        .ev_valid         (ev_valid),
        .ev_pixel         (ev_pixel),
        .ev_time          (ev_time),
        .ev_sync_valid    (ev_sync_valid),
        .ev_sync_time     (ev_sync_time),
        .ev_ready         (ev_ready),
        .bin_offset       (bin_offset),
        .bin_shift        (bin_shift),
        .hold             (hold),
        .e0_valid         (e0_valid),
        .e0_pixel         (e0_pixel),
        .e0_bin           (e0_bin),
        .cnt_event        (cnt_event),
        .cnt_syncless     (cnt_syncless),
        .cnt_out_of_range (cnt_out_of_range)
    );

    integer errors;
    integer seed;

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("ERROR %0t: %0s", $time, message);
            end
        end
    endtask

    function integer age;
        input integer later;
        input integer earlier;
        begin
            age = (later - earlier) & TIME_MASK;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Expected events
    // ------------------------------------------------------------------------

    reg  [5:0]  expect_pixel      [0:QUEUE_SIZE-1];
    reg  [17:0] expect_time       [0:QUEUE_SIZE-1];
    reg         expect_sync_valid [0:QUEUE_SIZE-1];
    reg  [17:0] expect_sync_time  [0:QUEUE_SIZE-1];
    reg         expect_matched    [0:QUEUE_SIZE-1];
    integer     expect_head;
    integer     expect_tail;
    integer     expect_total;
    integer     seen_total;

    task push_expected;
        input integer pixel;
        input integer first_time;
        input integer first_sync_valid;
        input integer first_sync_time;
        begin
            if (((expect_tail + 1) % QUEUE_SIZE) == expect_head) begin
                fail("expected-event queue overflow");
            end
            expect_pixel[expect_tail]      = pixel;
            expect_time[expect_tail]       = first_time;
            expect_sync_valid[expect_tail] = first_sync_valid;
            expect_sync_time[expect_tail]  = first_sync_time;
            expect_matched[expect_tail]    = 1'b0;
            expect_tail                    = (expect_tail + 1) % QUEUE_SIZE;
            expect_total                   = expect_total + 1;
        end
    endtask

    // The design may emit clusters that closed together in another order,
    // so an event is looked up among the oldest unmatched entries.
    task match_event;
        integer position;
        integer scanned;
        reg     found;
        begin
            found    = 1'b0;
            position = expect_head;
            scanned  = 0;
            while (!found && position != expect_tail && scanned < 64) begin
                if (!expect_matched[position]
                    && expect_pixel[position] == ev_pixel
                    && expect_time[position] == ev_time
                    && expect_sync_valid[position] == ev_sync_valid
                    && (!ev_sync_valid || expect_sync_time[position] == ev_sync_time)) begin
                    expect_matched[position] = 1'b1;
                    found = 1'b1;
                end
                position = (position + 1) % QUEUE_SIZE;
                scanned  = scanned + 1;
            end
            if (!found) begin
                fail("event not expected");
                $display("  pixel %0d time %0d sync %0d/%0d", ev_pixel, ev_time, ev_sync_valid, ev_sync_time);
            end
            while (expect_head != expect_tail && expect_matched[expect_head]) begin
                expect_head = (expect_head + 1) % QUEUE_SIZE;
            end
            seen_total = seen_total + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference model of the window
    // ------------------------------------------------------------------------

    integer model_valid      [0:DEPTH-1];
    integer model_time       [0:DEPTH-1];
    integer model_anode      [0:DEPTH-1];
    integer model_weight     [0:DEPTH-1];
    integer model_cluster    [0:DEPTH-1];
    integer model_order      [0:DEPTH-1];
    integer model_sync_valid [0:DEPTH-1];
    integer model_sync_time  [0:DEPTH-1];
    integer model_next_cluster;
    integer model_next_order;
    integer model_forced;
    integer model_ref_valid;
    integer model_ref_time;
    integer model_flush_pending;

    function adjacent;
        input integer first;
        input integer second;
        integer row_step;
        integer column_step;
        begin
            row_step    = first / 4 - second / 4;
            column_step = first % 4 - second % 4;
            adjacent    = (row_step * row_step + column_step * column_step) == 1;
        end
    endfunction

    task model_close;
        input integer cluster;
        integer slot;
        integer first;
        integer weight_sum;
        integer column_sum;
        integer row_sum;
        integer x;
        integer y;
        begin
            first      = -1;
            weight_sum = 0;
            column_sum = 0;
            row_sum    = 0;
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                if (model_valid[slot] && model_cluster[slot] == cluster) begin
                    weight_sum = weight_sum + model_weight[slot];
                    column_sum = column_sum + model_weight[slot] * (model_anode[slot] % 4);
                    row_sum    = row_sum + model_weight[slot] * (model_anode[slot] / 4);
                    if (first < 0 || model_order[slot] < model_order[first]) begin
                        first = slot;
                    end
                    model_valid[slot] = 0;
                end
            end
            x = (8 * column_sum) / (3 * weight_sum);
            y = (8 * row_sum) / (3 * weight_sum);
            if (x > 7) begin
                x = 7;
            end
            if (y > 7) begin
                y = 7;
            end
            push_expected(8 * y + x, model_time[first], model_sync_valid[first], model_sync_time[first]);
        end
    endtask

    task model_close_aged;
        input integer reference;
        integer slot;
        integer other;
        integer newest;
        begin
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                if (model_valid[slot]) begin
                    newest = slot;
                    for (other = 0; other < DEPTH; other = other + 1) begin
                        if (model_valid[other] && model_cluster[other] == model_cluster[slot] && model_order[other] > model_order[newest]) begin
                            newest = other;
                        end
                    end
                    if (age(reference, model_time[newest]) > window) begin
                        model_close(model_cluster[slot]);
                    end
                end
            end
        end
    endtask

    task model_hit;
        input integer time_stamp;
        input integer anode;
        input integer charge;
        input integer sync_valid_taken;
        input integer sync_time_taken;
        integer slot;
        integer other;
        integer count;
        integer oldest;
        integer cluster;
        integer previous;
        integer free_slot;
        begin
            model_close_aged(time_stamp);

            count  = 0;
            oldest = -1;
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                if (model_valid[slot]) begin
                    count = count + 1;
                    if (oldest < 0 || model_order[slot] < model_order[oldest]) begin
                        oldest = slot;
                    end
                end
            end
            if (count == DEPTH) begin
                model_close(model_cluster[oldest]);
                model_forced = model_forced + 1;
            end

            cluster            = model_next_cluster;
            model_next_cluster = model_next_cluster + 1;
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                if (model_valid[slot] && adjacent(model_anode[slot], anode) && age(time_stamp, model_time[slot]) <= window) begin
                    previous = model_cluster[slot];
                    for (other = 0; other < DEPTH; other = other + 1) begin
                        if (model_valid[other] && model_cluster[other] == previous) begin
                            model_cluster[other] = cluster;
                        end
                    end
                end
            end

            free_slot = -1;
            for (slot = DEPTH - 1; slot >= 0; slot = slot - 1) begin
                if (!model_valid[slot]) begin
                    free_slot = slot;
                end
            end
            model_valid[free_slot]      = 1;
            model_time[free_slot]       = time_stamp;
            model_anode[free_slot]      = anode;
            model_weight[free_slot]     = charge + 1;
            model_cluster[free_slot]    = cluster;
            model_order[free_slot]      = model_next_order;
            model_sync_valid[free_slot] = sync_valid_taken;
            model_sync_time[free_slot]  = sync_time_taken;
            model_next_order            = model_next_order + 1;
        end
    endtask

    task model_flush;
        integer slot;
        begin
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                model_valid[slot] = 0;
            end
        end
    endtask

    // One core cycle of the model, from the inputs sampled at the next edge.
    task model_cycle;
        reg taken;
        reg flush_now;
        integer hit_sync_valid;
        begin
            taken = !hold;

            if (!arm || arm_start) begin
                model_ref_valid = 0;
            end else if (sync_valid && taken) begin
                model_ref_valid = !sync_marker;
                if (!sync_marker) begin
                    model_ref_time = sync_time;
                end
            end else if (merge_time_valid && age(merge_time, model_ref_time) >= STALE_AGE) begin
                model_ref_valid = 0;
            end

            flush_now = arm_start || model_flush_pending;
            if (taken) begin
                model_flush_pending = 0;
                if (flush_now) begin
                    model_flush;
                end
                if (hit_valid) begin
                    hit_sync_valid = model_ref_valid && age(hit_time, model_ref_time) < STALE_AGE;
                    model_hit(hit_time, hit_anode, hit_charge, hit_sync_valid, model_ref_time);
                end else if (merge_time_valid) begin
                    model_close_aged(merge_time);
                end
            end else begin
                model_flush_pending = flush_now;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Binner reference
    // ------------------------------------------------------------------------

    reg     binner_expect_valid;
    reg     binner_expect_syncless;
    reg     binner_expect_out_of_range;
    integer binner_expect_pixel;
    integer binner_expect_bin;

    task binner_predict;
        integer delay;
        begin
            binner_expect_valid        = 1'b0;
            binner_expect_syncless     = 1'b0;
            binner_expect_out_of_range = 1'b0;
            if (ev_valid && !hold) begin
                delay = age(ev_time, ev_sync_time) - bin_offset;
                if (!ev_sync_valid) begin
                    binner_expect_syncless = 1'b1;
                end else if (delay < 0 || delay >= (256 << bin_shift)) begin
                    binner_expect_out_of_range = 1'b1;
                end else begin
                    binner_expect_valid = 1'b1;
                    binner_expect_pixel = ev_pixel;
                    binner_expect_bin   = delay >> bin_shift;
                end
            end
        end
    endtask

    task binner_check;
        begin
            if (e0_valid !== binner_expect_valid || cnt_event !== binner_expect_valid) begin
                fail("binner e0_valid or cnt_event");
            end
            if (cnt_syncless !== binner_expect_syncless) begin
                fail("binner cnt_syncless");
            end
            if (cnt_out_of_range !== binner_expect_out_of_range) begin
                fail("binner cnt_out_of_range");
            end
            if (binner_expect_valid && (e0_pixel != binner_expect_pixel || e0_bin != binner_expect_bin)) begin
                fail("binner pixel or bin");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Traffic generator
    // ------------------------------------------------------------------------

    // Times are kept as absolute integers here and sent modulo 2^18.
    integer merge_absolute;
    integer merge_next;
    integer hit_absolute;
    integer hit_pending;
    integer sync_absolute;
    integer sync_spacing;
    integer sync_on;
    integer marker_rate;
    integer sync_alone_rate;
    integer hit_rate;
    integer hold_rate;
    integer gap_mode;
    integer anode_mode;
    integer last_anode;
    integer idle_step;
    reg     present_hit;
    reg     present_sync;

    function integer random_below;
        input integer limit;
        integer value;
        begin
            value = $random(seed);
            if (value < 0) begin
                value = -value;
            end
            random_below = value % limit;
        end
    endfunction

    function integer next_gap;
        input integer mode;
        integer choice;
        begin
            choice = random_below(100);
            if (mode == 0) begin
                next_gap = 256;
            end else if (mode == 1) begin
                if (choice < 30) begin
                    next_gap = 0;
                end else if (choice < 70) begin
                    next_gap = random_below(24);
                end else if (choice < 90) begin
                    next_gap = random_below(80);
                end else begin
                    next_gap = 60 + random_below(2000);
                end
            end else begin
                if (choice < 50) begin
                    next_gap = random_below(4);
                end else begin
                    next_gap = random_below(300);
                end
            end
        end
    endfunction

    function integer next_anode;
        input integer mode;
        input integer previous;
        integer choice;
        integer candidate;
        begin
            choice = random_below(100);
            if (mode == 1 && choice < 50) begin
                candidate = previous + (random_below(2) ? 1 : 4);
                if (random_below(2)) begin
                    candidate = previous - (random_below(2) ? 1 : 4);
                end
                next_anode = candidate & 15;
            end else begin
                next_anode = random_below(16);
            end
        end
    endfunction

    function integer next_charge;
        input integer dummy;
        integer choice;
        begin
            choice = random_below(10);
            if (choice == 0) begin
                next_charge = 0;
            end else if (choice == 1) begin
                next_charge = 255;
            end else begin
                next_charge = random_below(256);
            end
        end
    endfunction

    // Drives one cycle after the falling edge.
    task drive_cycle;
        integer limit;
        begin
            if (!hit_pending && random_below(100) < hit_rate) begin
                hit_pending  = 1;
                hit_absolute = merge_absolute + next_gap(gap_mode);
                last_anode   = next_anode(anode_mode, last_anode);
                hit_anode    = last_anode;
                hit_charge   = next_charge(0);
            end

            // A SYNC goes out no later than the hits after it, and alone
            // when a second SYNC would also come before the waiting hit.
            present_sync = 1'b0;
            present_hit  = hit_pending;
            if (sync_on) begin
                limit = hit_pending ? hit_absolute : merge_absolute + idle_step;
                if (sync_absolute <= limit) begin
                    present_sync = 1'b1;
                    if (hit_pending && (sync_absolute + sync_spacing <= hit_absolute || random_below(100) < sync_alone_rate)) begin
                        present_hit = 1'b0;
                    end
                end
            end

            hit_valid   = present_hit;
            hit_time    = hit_absolute & TIME_MASK;
            sync_valid  = present_sync;
            sync_time   = sync_absolute & TIME_MASK;
            sync_marker = random_below(100) < marker_rate;
            sync_marker = sync_marker & present_sync;
            hold        = random_below(100) < hold_rate;

            merge_next = merge_absolute;
            if (!hold) begin
                if (present_hit) begin
                    merge_next = hit_absolute;
                end else begin
                    if (present_sync && sync_absolute > merge_next) begin
                        merge_next = sync_absolute;
                    end
                    merge_next = merge_next + random_below(idle_step + 1);
                    if (hit_pending && merge_next > hit_absolute) begin
                        merge_next = hit_absolute;
                    end
                    if (sync_on && !present_sync && merge_next > sync_absolute) begin
                        merge_next = sync_absolute;
                    end
                end
            end
            merge_time = merge_next & TIME_MASK;
        end
    endtask

    task commit_cycle;
        begin
            if (!hold) begin
                if (present_hit) begin
                    hit_pending = 0;
                end
                if (present_sync) begin
                    sync_absolute = sync_absolute + sync_spacing;
                    sync_spacing  = 8192 + random_below(4096);
                end
                merge_absolute = merge_next;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Cycle loop
    // ------------------------------------------------------------------------

    integer cycle;
    integer counted;
    integer syncless;
    integer out_of_range;
    integer forced_seen;
    integer events_in_run;
    integer stall_seen;

    task run_cycles;
        input integer count;
        integer step;
        begin
            for (step = 0; step < count; step = step + 1) begin
                @(negedge clk);
                binner_check;
                counted      = counted + cnt_event;
                syncless     = syncless + cnt_syncless;
                out_of_range = out_of_range + cnt_out_of_range;
                if (forced === 1'b1) begin
                    forced_seen = forced_seen + 1;
                end
                if (forced !== 1'b0 && forced !== 1'b1) begin
                    fail("forced unknown");
                end
                if (ev_valid !== 1'b0 && ev_valid !== 1'b1) begin
                    fail("ev_valid unknown");
                end

                drive_cycle;
                #1;
                if (hit_ready !== !hold) begin
                    stall_seen = stall_seen + 1;
                end
                if (ev_valid && !hold) begin
                    match_event;
                    events_in_run = events_in_run + 1;
                end
                binner_predict;
                model_cycle;
                commit_cycle;
                cycle = cycle + 1;

                // Settings change only after the edge, so the design and
                // the model see them in the same cycle.
                @(posedge clk);
                #1;
                arm_start = 1'b0;
            end
        end
    endtask

    // Lets every cluster close and every event leave.
    task drain;
        integer saved_rate;
        integer saved_sync;
        begin
            saved_rate = hit_rate;
            saved_sync = sync_on;
            hit_rate   = 0;
            sync_on    = 0;
            idle_step  = 200;
            run_cycles(DEPTH + 40);
            hit_rate   = saved_rate;
            sync_on    = saved_sync;
            if (expect_head != expect_tail) begin
                fail("expected events left after drain");
            end
        end
    endtask

    task report_phase;
        input [8*24-1:0] name;
        begin
            $display("phase %0s: cycle %0d events %0d/%0d forced %0d/%0d binned %0d syncless %0d out of range %0d errors %0d",
                     name, cycle, seen_total, expect_total, forced_seen, model_forced, counted, syncless, out_of_range, errors);
        end
    endtask

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------

    integer slot;
    integer anode;
    integer start_events;
    integer start_cycle;
    integer run_length;

    initial begin
        errors              = 0;
        seed                = 1;
        cycle               = 0;
        counted             = 0;
        syncless            = 0;
        out_of_range        = 0;
        forced_seen         = 0;
        stall_seen          = 0;
        events_in_run       = 0;
        expect_head         = 0;
        expect_tail         = 0;
        expect_total        = 0;
        seen_total          = 0;
        model_next_cluster  = 0;
        model_next_order    = 0;
        model_forced        = 0;
        model_ref_valid     = 0;
        model_ref_time      = 0;
        model_flush_pending = 0;
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
            model_valid[slot] = 0;
        end
        binner_expect_valid        = 1'b0;
        binner_expect_syncless     = 1'b0;
        binner_expect_out_of_range = 1'b0;

        rst_n            = 1'b0;
        hit_valid        = 1'b0;
        hit_anode        = 4'd0;
        hit_time         = 18'd0;
        hit_charge       = 8'd0;
        sync_valid       = 1'b0;
        sync_marker      = 1'b0;
        sync_time        = 18'd0;
        merge_time       = 18'd0;
        merge_time_valid = 1'b0;
        window           = 6'd51;
        arm              = 1'b0;
        arm_start        = 1'b0;
        hold             = 1'b0;
        bin_offset       = 18'd0;
        bin_shift        = 4'd5;

        merge_absolute = 1000;
        hit_pending    = 0;
        sync_absolute  = 3000;
        sync_spacing   = 8192;
        sync_on        = 1;
        marker_rate    = 0;
        sync_alone_rate = 0;
        hit_rate       = 0;
        hold_rate      = 0;
        gap_mode       = 0;
        anode_mode     = 0;
        last_anode     = 0;
        idle_step      = 0;

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        @(posedge clk);
        #1;
        if (hit_ready !== 1'b1 || ev_valid !== 1'b0 || forced !== 1'b0 || e0_valid !== 1'b0) begin
            fail("outputs after reset");
        end

        // Arming with no traffic
        arm              = 1'b1;
        arm_start        = 1'b1;
        merge_time_valid = 1'b1;
        idle_step        = 400;
        run_cycles(12);
        report_phase("arm");

        // Single hits on every anode
        for (anode = 0; anode < 16; anode = anode + 1) begin
            hit_pending  = 1;
            hit_absolute = merge_absolute + 1000;
            hit_anode    = anode;
            hit_charge   = next_charge(0);
            run_cycles(3);
        end
        drain;
        report_phase("singles");

        // One event per cycle
        gap_mode   = 0;
        hit_rate   = 100;
        idle_step  = 0;
        start_events = seen_total;
        start_cycle  = cycle;
        events_in_run = 0;
        run_cycles(2000);
        run_length = cycle - start_cycle;
        $display("throughput: %0d events in %0d cycles, hit_ready low %0d times", events_in_run, run_length, stall_seen);
        if (events_in_run < run_length - 8) begin
            fail("isolated hits do not give one event per cycle");
        end
        drain;
        report_phase("throughput");

        // Clusters, forced closures, stalls and loss markers
        gap_mode    = 1;
        anode_mode  = 1;
        hit_rate    = 85;
        hold_rate   = 10;
        marker_rate = 5;
        sync_alone_rate = 25;
        idle_step   = 40;
        bin_offset  = 18'd500;
        bin_shift   = 4'd6;
        for (slot = 0; slot < 12; slot = slot + 1) begin
            window = (slot % 3 == 0) ? 6'd0 : ((slot % 3 == 1) ? 6'd51 : random_below(52));
            run_cycles(2500);
        end
        drain;
        report_phase("random");

        // Dense bursts that fill the window
        gap_mode   = 2;
        anode_mode = 0;
        hit_rate   = 100;
        hold_rate  = 5;
        window     = 6'd51;
        bin_offset = 18'd0;
        bin_shift  = 4'd10;
        run_cycles(6000);
        drain;
        report_phase("bursts");

        // Disarm, rearm with a stall on the arming cycle, clusters open
        gap_mode         = 1;
        anode_mode       = 1;
        hit_rate         = 90;
        hold_rate        = 10;
        marker_rate      = 0;
        bin_shift        = 4'd4;
        for (slot = 0; slot < 30; slot = slot + 1) begin
            arm              = 1'b0;
            merge_time_valid = 1'b0;
            run_cycles(20 + random_below(40));
            // A SYNC due in the arming cycle is not taken as the reference.
            if (slot % 2 == 0) begin
                sync_absolute = merge_absolute;
            end
            arm              = 1'b1;
            arm_start        = 1'b1;
            merge_time_valid = 1'b1;
            run_cycles(60 + random_below(200));
        end
        drain;
        report_phase("arming");

        // SYNC stops while hits go on, so the reference goes stale
        sync_on   = 0;
        gap_mode  = 0;
        hold_rate = 5;
        run_cycles(1500);
        sync_on       = 1;
        sync_absolute = merge_absolute + 100;
        run_cycles(300);
        drain;
        report_phase("stale");

        if (forced_seen != model_forced) begin
            fail("forced closures differ from the model");
        end
        if (seen_total != expect_total) begin
            fail("event count differs from the model");
        end
        if (stall_seen != 0) begin
            fail("hit_ready dropped while ev_ready was high");
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #5000000;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
