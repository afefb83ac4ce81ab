// ============================================================================
// hsu_combiner.v : coincidence window, cluster closure, sync reference
// ============================================================================

module hsu_combiner #(
    parameter WINDOW_DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        hit_valid,
    input  wire [3:0]  hit_anode,
    input  wire [17:0] hit_time,
    input  wire [7:0]  hit_charge,
    output wire        hit_ready,
    input  wire        sync_valid,
    input  wire        sync_marker,
    input  wire [17:0] sync_time,
    input  wire [17:0] merge_time,
    input  wire        merge_time_valid,
    input  wire [5:0]  window,
    input  wire        arm,
    input  wire        arm_start,
    output wire        ev_valid,
    output wire [5:0]  ev_pixel,
    output wire [17:0] ev_time,
    output wire        ev_sync_valid,
    output wire [17:0] ev_sync_time,
    input  wire        ev_ready,
    output reg         forced
);

    localparam DEPTH    = WINDOW_DEPTH;
    localparam AGE_BITS = DEPTH * (DEPTH - 1) / 2;

    integer cluster_index;
    integer join_index;
    integer emit_index;
    genvar  entry;
    genvar  other;

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------

    wire gated_clk;
    wire activity;
    wire centroid_busy;
    reg  flush_pending;
    reg  sync_ref_valid;
    wire sync_ref_stale;

    reg  [DEPTH-1:0] entry_valid;

    assign activity = hit_valid
                    | sync_valid
                    | arm_start
                    | flush_pending
                    | (|entry_valid)
                    | centroid_busy
                    | forced
                    | (sync_ref_valid & (!arm | sync_ref_stale));

    hsu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (activity),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Every state change waits for the binner, so one stall stops the unit.
    assign hit_ready = ev_ready;

    // ------------------------------------------------------------------------
    // Sync reference
    // ------------------------------------------------------------------------

    reg  [17:0] sync_ref_time;
    wire        sync_taken;
    wire [17:0] sync_ref_age;
    wire [17:0] hit_sync_age;
    wire        hit_sync_valid;
    wire [17:0] hit_sync_time;

    assign sync_taken     = sync_valid & ev_ready;
    assign sync_ref_age   = merge_time - sync_ref_time;
    assign sync_ref_stale = merge_time_valid & (sync_ref_age >= 18'd131072);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_ref_valid <= 1'b0;
        end else if (!arm | arm_start) begin
            sync_ref_valid <= 1'b0;
        end else if (sync_taken) begin
            sync_ref_valid <= !sync_marker;
        end else if (sync_ref_stale) begin
            sync_ref_valid <= 1'b0;
        end
    end

    always @(posedge gated_clk) begin
        if (sync_taken & !sync_marker) begin
            sync_ref_time <= sync_time;
        end
    end

    // The hit's own time stands for R here, since R moves to it in this
    // cycle. A SYNC of the same cycle is taken ahead of the hit.
    assign hit_sync_age   = hit_time - sync_ref_time;
    assign hit_sync_valid = arm & !arm_start & (sync_taken ? !sync_marker : sync_ref_valid & (hit_sync_age < 18'd131072));
    assign hit_sync_time  = sync_taken ? sync_time : sync_ref_time;

    // ------------------------------------------------------------------------
    // Window entries
    // ------------------------------------------------------------------------

    reg  [DEPTH-1:0]       entry_closed;
    reg  [4*DEPTH-1:0]     entry_anode;
    reg  [18*DEPTH-1:0]    entry_time;
    reg  [9*DEPTH-1:0]     entry_weight;
    reg  [DEPTH-1:0]       entry_sync_valid;
    reg  [18*DEPTH-1:0]    entry_sync_time;
    reg  [DEPTH*DEPTH-1:0] entry_member;
    reg  [AGE_BITS-1:0]    entry_age;

    // Row i of entry_member holds the entries of i's cluster, i included.
    // entry_age holds one bit per pair i < j, set when i was taken first.
    wire [DEPTH*DEPTH-1:0] entry_older;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_older_row
            for (other = 0; other < DEPTH; other = other + 1) begin : g_older_column
                if (entry == other) begin : g_self
                    assign entry_older[entry*DEPTH+other] = 1'b1;
                end else if (entry < other) begin : g_upper
                    assign entry_older[entry*DEPTH+other] = entry_age[entry*(2*DEPTH-entry-1)/2+other-entry-1];
                end else begin : g_lower
                    assign entry_older[entry*DEPTH+other] = !entry_age[other*(2*DEPTH-other-1)/2+entry-other-1];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Closure and join
    // ------------------------------------------------------------------------

    wire [17:0]      reference_time;
    wire             closure_check;
    wire             flush;
    wire [DEPTH-1:0] entry_open;
    wire [DEPTH-1:0] entry_recent;
    wire [DEPTH-1:0] entry_adjacent;
    wire [DEPTH-1:0] entry_keep;
    wire [DEPTH-1:0] close_aged;
    wire [DEPTH-1:0] open_after_aged;
    wire             window_full;
    wire [DEPTH-1:0] oldest_entry;
    reg  [DEPTH-1:0] oldest_cluster;
    wire [DEPTH-1:0] close_forced;
    wire [DEPTH-1:0] closing;
    wire [DEPTH-1:0] emit_candidate;
    wire [DEPTH-1:0] emit_select;
    wire             emit;
    reg  [DEPTH-1:0] emit_member;
    wire [DEPTH-1:0] joinable;
    reg  [DEPTH-1:0] joined;

    // In idle cycles R closes clusters. R never passes the next hit, so it
    // closes nothing that the hit itself would not close.
    assign reference_time = hit_valid ? hit_time : merge_time;
    assign closure_check  = hit_valid | merge_time_valid;
    assign flush          = arm_start | flush_pending;
    assign entry_open     = entry_valid & ~entry_closed;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry_check
            wire [17:0] elapsed;
            wire [1:0]  entry_row;
            wire [1:0]  entry_column;
            wire        row_step;
            wire        column_step;

            assign elapsed      = reference_time - entry_time[18*entry +: 18];
            assign entry_row    = entry_anode[4*entry+2 +: 2];
            assign entry_column = entry_anode[4*entry +: 2];
            assign row_step     = ({1'b0, entry_row} == {1'b0, hit_anode[3:2]} + 3'd1) | ({1'b0, hit_anode[3:2]} == {1'b0, entry_row} + 3'd1);
            assign column_step  = ({1'b0, entry_column} == {1'b0, hit_anode[1:0]} + 3'd1) | ({1'b0, hit_anode[1:0]} == {1'b0, entry_column} + 3'd1);

            assign entry_recent[entry]   = entry_valid[entry] & (elapsed <= {12'd0, window});
            assign entry_adjacent[entry] = (entry_row == hit_anode[3:2]) & column_step | (entry_column == hit_anode[1:0]) & row_step;
            assign entry_keep[entry]     = |(entry_member[DEPTH*entry +: DEPTH] & entry_recent);
            assign oldest_entry[entry]   = entry_valid[entry] & (&(~entry_valid | entry_older[DEPTH*entry +: DEPTH]));
            assign emit_select[entry]    = emit_candidate[entry] & (&(~emit_candidate | entry_older[DEPTH*entry +: DEPTH]));
        end
    endgenerate

    // Step 1, clusters whose newest member is more than W old
    assign close_aged      = {DEPTH{closure_check}} & entry_open & ~entry_keep;
    assign open_after_aged = entry_open & ~close_aged;

    // Step 2, forced closure of the oldest cluster
    always @* begin
        oldest_cluster = {DEPTH{1'b0}};
        for (cluster_index = 0; cluster_index < DEPTH; cluster_index = cluster_index + 1) begin
            oldest_cluster = oldest_cluster | ({DEPTH{oldest_entry[cluster_index]}} & entry_member[DEPTH*cluster_index +: DEPTH]);
        end
    end

    assign window_full  = hit_valid & !flush & (&open_after_aged);
    assign close_forced = {DEPTH{window_full}} & oldest_cluster;
    assign closing      = close_aged | close_forced;

    // Step 3, join every open cluster with a neighbour within W
    assign joinable = {DEPTH{!flush}} & entry_open & ~closing & entry_recent & entry_adjacent;

    always @* begin
        joined = {DEPTH{1'b0}};
        for (join_index = 0; join_index < DEPTH; join_index = join_index + 1) begin
            joined = joined | ({DEPTH{joinable[join_index]}} & entry_member[DEPTH*join_index +: DEPTH]);
        end
    end

    // ------------------------------------------------------------------------
    // Emission
    // ------------------------------------------------------------------------

    reg  [17:0] emit_time;
    reg         emit_sync_valid;
    reg  [17:0] emit_sync_time;

    // The oldest closed entry is the first member of its cluster. Clusters
    // closing in this cycle are candidates too, so a full window always
    // frees an entry for the hit in the same cycle.
    assign emit_candidate = (entry_valid & entry_closed) | ({DEPTH{!flush}} & closing);
    assign emit           = |emit_candidate;

    always @* begin
        emit_member     = {DEPTH{1'b0}};
        emit_time       = 18'd0;
        emit_sync_valid = 1'b0;
        emit_sync_time  = 18'd0;
        for (emit_index = 0; emit_index < DEPTH; emit_index = emit_index + 1) begin
            emit_member     = emit_member | ({DEPTH{emit_select[emit_index]}} & entry_member[DEPTH*emit_index +: DEPTH]);
            emit_time       = emit_time | ({18{emit_select[emit_index]}} & entry_time[18*emit_index +: 18]);
            emit_sync_valid = emit_sync_valid | (emit_select[emit_index] & entry_sync_valid[emit_index]);
            emit_sync_time  = emit_sync_time | ({18{emit_select[emit_index]}} & entry_sync_time[18*emit_index +: 18]);
        end
    end

    // ------------------------------------------------------------------------
    // Entry update
    // ------------------------------------------------------------------------

    wire [DEPTH-1:0] reusable;
    wire [DEPTH-1:0] first_reusable;
    wire [DEPTH-1:0] write_slot;
    wire [DEPTH-1:0] entry_write;
    wire [DEPTH-1:0] entry_free;
    wire [DEPTH-1:0] valid_next;
    wire [DEPTH-1:0] closed_next;
    wire [DEPTH-1:0] cluster_next;

    assign reusable       = ~entry_valid | ({DEPTH{flush}} & entry_open);
    assign first_reusable = reusable & (~reusable + {{(DEPTH-1){1'b0}}, 1'b1});
    assign write_slot     = (|reusable) ? first_reusable : emit_select;
    assign entry_write    = {DEPTH{hit_valid}} & write_slot;
    assign entry_free     = ({DEPTH{emit}} & emit_member) | ({DEPTH{flush}} & entry_open);
    assign valid_next     = (entry_valid & ~entry_free) | entry_write;
    assign closed_next    = (entry_closed | closing) & ~entry_write;
    assign cluster_next   = joined | write_slot;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid  <= {DEPTH{1'b0}};
            entry_closed <= {DEPTH{1'b0}};
        end else if (ev_ready) begin
            entry_valid  <= valid_next;
            entry_closed <= closed_next;
        end
    end

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry_store
            always @(posedge gated_clk) begin
                if (ev_ready & entry_write[entry]) begin
                    entry_anode[4*entry +: 4]       <= hit_anode;
                    entry_time[18*entry +: 18]      <= hit_time;
                    entry_weight[9*entry +: 9]      <= {1'b0, hit_charge} + 9'd1;
                    entry_sync_valid[entry]         <= hit_sync_valid;
                    entry_sync_time[18*entry +: 18] <= hit_sync_time;
                end
            end

            always @(posedge gated_clk) begin
                if (ev_ready & hit_valid & (write_slot[entry] | joined[entry])) begin
                    entry_member[DEPTH*entry +: DEPTH] <= cluster_next;
                end
            end

            for (other = entry + 1; other < DEPTH; other = other + 1) begin : g_age
                always @(posedge gated_clk) begin
                    if (ev_ready & entry_write[entry]) begin
                        entry_age[entry*(2*DEPTH-entry-1)/2+other-entry-1] <= 1'b0;
                    end else if (ev_ready & entry_write[other]) begin
                        entry_age[entry*(2*DEPTH-entry-1)/2+other-entry-1] <= 1'b1;
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Flush and forced closure
    // ------------------------------------------------------------------------

    // Arming that meets a stall is kept until the unit moves again.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_pending <= 1'b0;
            forced        <= 1'b0;
        end else begin
            flush_pending <= flush & !ev_ready;
            forced        <= ev_ready & window_full;
        end
    end

    // ------------------------------------------------------------------------
    // Centroid pipeline
    // ------------------------------------------------------------------------

    hsu_combiner_centroid #(
        .WINDOW_DEPTH (DEPTH)
    ) u_centroid (
        .clk             (gated_clk),
        .rst_n           (rst_n),
        .advance         (ev_ready),
        .emit            (emit),
        .emit_member     (emit_member),
        .entry_weight    (entry_weight),
        .entry_anode     (entry_anode),
        .emit_time       (emit_time),
        .emit_sync_valid (emit_sync_valid),
        .emit_sync_time  (emit_sync_time),
        .busy            (centroid_busy),
        .ev_valid        (ev_valid),
        .ev_pixel        (ev_pixel),
        .ev_time         (ev_time),
        .ev_sync_valid   (ev_sync_valid),
        .ev_sync_time    (ev_sync_time)
    );

endmodule
