// ============================================================================
// hsu_merge.v : time-order merge of sixteen anode queues and SYNC lane
// ============================================================================

module hsu_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         arm,
    input  wire         arm_start,
    input  wire [3:0]   link_enable,
    input  wire [3:0]   link_clear,
    input  wire [15:0]  q_valid,
    input  wire [287:0] q_time,
    input  wire [127:0] q_charge,
    input  wire [15:0]  q_drained,
    output wire [15:0]  q_pop,
    input  wire [3:0]   mark_valid,
    input  wire [71:0]  mark_time,
    input  wire [3:0]   mark_update,
    input  wire         s_valid,
    input  wire [17:0]  s_time,
    input  wire         s_marker,
    input  wire         s_drained,
    output wire         s_pop,
    output wire         s_flush,
    output reg          hit_valid,
    output reg  [3:0]   hit_anode,
    output reg  [17:0]  hit_time,
    output reg  [7:0]   hit_charge,
    input  wire         hit_ready,
    output reg          sync_valid,
    output reg          sync_marker,
    output reg  [17:0]  sync_time,
    output wire [17:0]  merge_time,
    output wire         merge_time_valid,
    output reg  [3:0]   taken,
    output wire [3:0]   dropped,
    output wire [3:0]   set_aside
);

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------

    wire       gated_clk;
    wire       gate_enable;

    reg        scanning;
    reg        merge_valid;
    reg [17:0] merge_now;
    reg [1:0]  settle;
    reg [3:0]  force_join;
    reg        stall;
    reg        aside_owed;

    wire [3:0] live;
    wire [3:0] frozen;
    wire [3:0] usable;
    wire [3:0] changed;
    wire [3:0] join_hold;
    wire [3:0] late_at_r;
    wire [3:0] late_all;
    wire [3:0] away;
    wire [3:0] timeout;
    wire [3:0] lane_valid;
    wire       sync_lane_valid;

    wire [3:0] eligible = usable & ~set_aside;
    wire       scan_request = arm_start | (arm & !merge_valid & !scanning & (|eligible));
    wire       scan_start   = scan_request & !scanning;

    wire wake = (|q_valid) | s_valid | (|mark_update) | (|link_clear) | (|changed) | scan_request | timeout[0];

    wire busy = (|lane_valid) | sync_lane_valid | hit_valid | sync_valid | (|taken) | (|dropped)
              | scanning | stall | (|force_join) | (|join_hold) | (|late_at_r) | aside_owed | (settle != 2'd0);

    assign gate_enable = wake | busy;

    hsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // A bound reaches R two edges after the mark that set it.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 2'd0;
        end else if (wake) begin
            settle <= 2'd3;
        end else if (settle != 2'd0) begin
            settle <= settle - 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Link watchdogs on the free-running clock
    // ------------------------------------------------------------------------

    wire [3:0]  joining;

    wire [3:0] caught_up;
    wire       sync_caught_up;
    wire [3:0] watch_caught_up = {caught_up[3:1], caught_up[0] & sync_caught_up};

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : watch
            hsu_merge_watch u_watch (
                .clk         (clk),
                .rst_n       (rst_n),
                .clear       (link_clear[n]),
                .enable      (link_enable[n]),
                .mark_valid  (mark_valid[n]),
                .mark_time   (mark_time[18*n +: 18]),
                .mark_update (mark_update[n]),
                .merge_valid (merge_valid),
                .force_join  (force_join[n]),
                .caught_up   (watch_caught_up[n]),
                .live        (live[n]),
                .frozen      (frozen[n]),
                .usable      (usable[n]),
                .aside       (set_aside[n]),
                .joining     (joining[n]),
                .join_hold   (join_hold[n]),
                .late_at_r   (late_at_r[n]),
                .late_all    (late_all[n]),
                .away        (away[n]),
                .timeout     (timeout[n]),
                .changed     (changed[n])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Link nodes
    // ------------------------------------------------------------------------

    wire hold = scanning | scan_start;

    wire [3:0]  lane_pop;
    wire [71:0] lane_time;
    wire [31:0] lane_charge;
    wire [7:0]  lane_channel;
    wire [71:0] bound_time;
    wire [71:0] held_time;
    wire [3:0]  active;
    wire [3:0]  lane_behind;

    generate
        for (n = 0; n < 4; n = n + 1) begin : link
            hsu_merge_link u_link (
                .clk          (gated_clk),
                .rst_n        (rst_n),
                .clear        (link_clear[n]),
                .live         (live[n]),
                .frozen       (frozen[n]),
                .late_at_r    (late_at_r[n]),
                .late_all     (late_all[n]),
                .hold         (hold),
                .sample       (scan_start),
                .q_valid      (q_valid[4*n +: 4]),
                .q_time       (q_time[72*n +: 72]),
                .q_charge     (q_charge[32*n +: 32]),
                .q_drained    (q_drained[4*n +: 4]),
                .q_pop        (q_pop[4*n +: 4]),
                .mark_time    (mark_time[18*n +: 18]),
                .merge_time   (merge_now),
                .lane_pop     (lane_pop[n]),
                .lane_valid   (lane_valid[n]),
                .lane_time    (lane_time[18*n +: 18]),
                .lane_charge  (lane_charge[8*n +: 8]),
                .lane_channel (lane_channel[2*n +: 2]),
                .bound_time   (bound_time[18*n +: 18]),
                .held_time    (held_time[18*n +: 18]),
                .active       (active[n]),
                .lane_behind  (lane_behind[n]),
                .caught_up    (caught_up[n]),
                .dropped      (dropped[n])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // SYNC lane
    // ------------------------------------------------------------------------

    wire        sync_pop;
    wire        sync_advance = hit_ready & !hold;
    wire        sync_lost;
    wire [17:0] sync_lane_time;
    wire        sync_lane_marker;
    wire [17:0] sync_bound_time;
    wire [17:0] sync_next_bound_time;
    wire        sync_active;

    assign s_flush = arm_start;

    // Out: usable but neither live, frozen nor about to join
    wire link0_out = usable[0] & !live[0] & !frozen[0] & !force_join[0] & !join_hold[0];

    hsu_merge_sync u_sync (
        .clk             (gated_clk),
        .rst_n           (rst_n),
        .clear           (link_clear[0]),
        .flush           (arm_start),
        .live            (live[0]),
        .frozen          (frozen[0]),
        .out             (link0_out),
        .late_at_r       (late_at_r[0]),
        .late_all        (late_all[0]),
        .hold            (hold),
        .s_valid         (s_valid),
        .s_time          (s_time),
        .s_marker        (s_marker),
        .s_drained       (s_drained),
        .s_pop           (s_pop),
        .mark_time       (mark_time[17:0]),
        .merge_time      (merge_now),
        .lane_pop        (sync_pop),
        .lane_valid      (sync_lane_valid),
        .lane_time       (sync_lane_time),
        .lane_marker     (sync_lane_marker),
        .advance         (sync_advance),
        .lost            (sync_lost),
        .bound_time      (sync_bound_time),
        .next_bound_time (sync_next_bound_time),
        .caught_up       (sync_caught_up),
        .active          (sync_active)
    );

    // ------------------------------------------------------------------------
    // Final node
    // ------------------------------------------------------------------------

    // Bounds are compared as offsets from R. Every bound of an active lane
    // lies at or after R and within one wrap of it, so the offsets order
    // exactly over the full 2^18 range. An offset (b - R) wraps exactly when
    // b < R, so two offsets compare as their raw times when both or neither
    // wrap, and otherwise the wrapped one is later. This needs no subtractor
    // ahead of the compare.
    wire [17:0] bound0 = bound_time[17:0];
    wire [17:0] bound1 = bound_time[35:18];
    wire [17:0] bound2 = bound_time[53:36];
    wire [17:0] bound3 = bound_time[71:54];

    wire wrap0     = bound0 < merge_now;
    wire wrap1     = bound1 < merge_now;
    wire wrap2     = bound2 < merge_now;
    wire wrap3     = bound3 < merge_now;
    wire wrap_sync = sync_bound_time < merge_now;
    wire wrap_next = sync_next_bound_time < merge_now;

    // Tie order is SYNC, then link 0 to 3
    wire sync_le0 = (wrap_sync == wrap0) ? (sync_bound_time <= bound0) : wrap0;
    wire sync_le1 = (wrap_sync == wrap1) ? (sync_bound_time <= bound1) : wrap1;
    wire sync_le2 = (wrap_sync == wrap2) ? (sync_bound_time <= bound2) : wrap2;
    wire sync_le3 = (wrap_sync == wrap3) ? (sync_bound_time <= bound3) : wrap3;
    wire le01 = (wrap0 == wrap1) ? (bound0 <= bound1) : wrap1;
    wire le02 = (wrap0 == wrap2) ? (bound0 <= bound2) : wrap2;
    wire le03 = (wrap0 == wrap3) ? (bound0 <= bound3) : wrap3;
    wire le12 = (wrap1 == wrap2) ? (bound1 <= bound2) : wrap2;
    wire le13 = (wrap1 == wrap3) ? (bound1 <= bound3) : wrap3;
    wire le23 = (wrap2 == wrap3) ? (bound2 <= bound3) : wrap3;
    wire next_le0 = (wrap_next == wrap0) ? (sync_next_bound_time <= bound0) : wrap0;
    wire next_le1 = (wrap_next == wrap1) ? (sync_next_bound_time <= bound1) : wrap1;
    wire next_le2 = (wrap_next == wrap2) ? (sync_next_bound_time <= bound2) : wrap2;
    wire next_le3 = (wrap_next == wrap3) ? (sync_next_bound_time <= bound3) : wrap3;

    // Earliest bound of every active lane
    wire first_sync = sync_active & (!active[0] | sync_le0) & (!active[1] | sync_le1) & (!active[2] | sync_le2) & (!active[3] | sync_le3);

    wire [3:0] among_links;

    assign among_links[0] = active[0] & (!active[1] | le01) & (!active[2] | le02) & (!active[3] | le03);
    assign among_links[1] = active[1] & (!active[0] | !le01) & (!active[2] | le12) & (!active[3] | le13);
    assign among_links[2] = active[2] & (!active[0] | !le02) & (!active[1] | !le12) & (!active[3] | le23);
    assign among_links[3] = active[3] & (!active[0] | !le03) & (!active[1] | !le13) & (!active[2] | !le23);

    wire [3:0] first_link;

    assign first_link[0] = among_links[0] & (!sync_active | !sync_le0);
    assign first_link[1] = among_links[1] & (!sync_active | !sync_le1);
    assign first_link[2] = among_links[2] & (!sync_active | !sync_le2);
    assign first_link[3] = among_links[3] & (!sync_active | !sync_le3);

    // Beside a SYNC, a hit must lie strictly before whatever follows it.
    wire [3:0] beside_sync;

    assign beside_sync[0] = among_links[0] & !next_le0;
    assign beside_sync[1] = among_links[1] & !next_le1;
    assign beside_sync[2] = among_links[2] & !next_le2;
    assign beside_sync[3] = among_links[3] & !next_le3;

    // A link back from set-aside may still hold entries behind R in its
    // lane. Nothing moves in its first live cycle, nor while such an entry
    // is seen, so R cannot pass the entries that follow them. The stall is
    // registered to keep the lane compares off the release path.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stall <= 1'b0;
        end else begin
            stall <= (|joining) | (|(lane_behind & live));
        end
    end

    // A join request holds the final node for one cycle, and a link that
    // has joined holds it until its words at R have been dropped.
    wire pause = hold | stall | (|join_hold) | (|late_at_r);

    wire       sync_go   = !pause & first_sync & sync_lane_valid;
    wire [3:0] hit_pick  = sync_go ? (beside_sync & lane_valid) : (first_link & lane_valid & {4{!pause}});
    wire       hit_go    = |hit_pick;

    wire [17:0] pick_time = {18{hit_pick[0]}} & lane_time[17:0]
                          | {18{hit_pick[1]}} & lane_time[35:18]
                          | {18{hit_pick[2]}} & lane_time[53:36]
                          | {18{hit_pick[3]}} & lane_time[71:54];

    wire [7:0] pick_charge = {8{hit_pick[0]}} & lane_charge[7:0]
                           | {8{hit_pick[1]}} & lane_charge[15:8]
                           | {8{hit_pick[2]}} & lane_charge[23:16]
                           | {8{hit_pick[3]}} & lane_charge[31:24];

    wire [1:0] pick_channel = {2{hit_pick[0]}} & lane_channel[1:0]
                            | {2{hit_pick[1]}} & lane_channel[3:2]
                            | {2{hit_pick[2]}} & lane_channel[5:4]
                            | {2{hit_pick[3]}} & lane_channel[7:6];

    wire [1:0] pick_link = {hit_pick[3] | hit_pick[2], hit_pick[3] | hit_pick[1]};

    // With no output, R moves up to the earliest bound. Nothing waits before
    // it, because every waiting head is itself the bound of its lane.
    wire [17:0] first_bound = {18{first_sync}} & sync_bound_time
                            | {18{first_link[0]}} & bound0
                            | {18{first_link[1]}} & bound1
                            | {18{first_link[2]}} & bound2
                            | {18{first_link[3]}} & bound3;

    wire any_active = (|active) | sync_active;

    wire [17:0] merge_next = hit_go ? pick_time : (any_active ? first_bound : merge_now);

    wire advance = hit_ready & !pause;

    assign lane_pop = hit_pick & {4{advance}};
    assign sync_pop = sync_go & advance;

    // ------------------------------------------------------------------------
    // Arming scan
    // ------------------------------------------------------------------------

    // R restarts at the earliest mark of the links that can take part, or at
    // an earlier lane head. Every mark is sampled in the first cycle into the
    // bound registers, which are unused during the scan, and the scan then
    // takes one link per cycle. Compares here use half a wrap, which is
    // enough for marks sampled in one cycle. A set-aside link takes no part,
    // so its lane is skipped as well. A link back after a long absence
    // offers only its mark, because every word that it holds is late.
    reg  [1:0]  scan_index;
    reg         scan_found;
    reg  [17:0] scan_time;
    reg  [3:0]  scan_join;

    wire [17:0] scan_lane    = lane_time[18*scan_index +: 18];
    wire [17:0] scan_held    = held_time[18*scan_index +: 18];
    wire [17:0] scan_value   = (lane_valid[scan_index] & !away[scan_index]) ? scan_lane : scan_held;
    wire        scan_include = scan_join[scan_index];
    wire        scan_earlier = (scan_value - scan_time) >= 18'h20000;
    wire        scan_take    = scan_include & (!scan_found | scan_earlier);
    wire [17:0] scan_result  = scan_take ? scan_value : scan_time;
    wire        scan_last    = scan_index == 2'd3;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            scanning   <= 1'b0;
            scan_index <= 2'd0;
            scan_found <= 1'b0;
            scan_time  <= 18'd0;
            scan_join  <= 4'd0;
        end else if (scan_start) begin
            scanning   <= 1'b1;
            scan_index <= 2'd0;
            scan_found <= 1'b0;
            scan_join  <= eligible;
        end else if (scanning) begin
            scanning   <= !scan_last;
            scan_index <= scan_index + 2'd1;
            scan_found <= scan_found | scan_take;
            scan_time  <= scan_result;
        end
    end

    wire scan_done  = scanning & scan_last & (scan_found | scan_take);
    wire scan_empty = scanning & scan_last & !(scan_found | scan_take);

    // ------------------------------------------------------------------------
    // Merge time and outputs
    // ------------------------------------------------------------------------

    // A scan that finds no link leaves R unset, and the first link that
    // moves starts it with a scan of its own.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
            merge_now   <= 18'd0;
            force_join  <= 4'd0;
        end else if (scan_done) begin
            merge_valid <= 1'b1;
            merge_now   <= scan_result;
            force_join  <= scan_join;
        end else begin
            force_join  <= 4'd0;
            if (scan_empty) begin
                merge_valid <= 1'b0;
            end
            if (advance) begin
                merge_now <= merge_next;
            end
        end
    end

    // Link 0 set aside may miss SYNC words, so a loss marker leaves on the
    // edge that sets it aside, and every SYNC taken while it is out leaves
    // as a marker. The sync reference then stays invalid until the first
    // SYNC after its return.
    wire aside_lost = timeout[0] | aside_owed;
    wire sync_aside = set_aside[0] | aside_lost;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            aside_owed <= 1'b0;
        end else begin
            aside_owed <= aside_lost & !hit_ready;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_valid   <= 1'b0;
            sync_valid  <= 1'b0;
            sync_marker <= 1'b0;
        end else if (hit_ready) begin
            hit_valid   <= hit_go;
            sync_valid  <= sync_go | sync_lost | aside_lost;
            sync_marker <= sync_go ? (sync_lane_marker | sync_aside) : (sync_lost | aside_lost);
        end
    end

    always @(posedge gated_clk) begin
        if (hit_ready & hit_go) begin
            hit_anode  <= {pick_link, pick_channel};
            hit_time   <= pick_time;
            hit_charge <= pick_charge;
        end
        if (hit_ready & sync_go) begin
            sync_time  <= sync_lane_time;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= 4'd0;
        end else begin
            taken <= lane_pop;
        end
    end

    assign merge_time       = merge_now;
    // R keeps its meaning once started, so the combiner can close its last
    // clusters while acquisition is disarmed.
    assign merge_time_valid = merge_valid & !scanning & (|live);

endmodule
