// ============================================================================
// hsu_merge_link.v : four-queue link node, lane buffer and bound
// ============================================================================

module hsu_merge_link (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        live,
    input  wire        frozen,
    input  wire        late_at_r,
    input  wire        late_all,
    input  wire        hold,
    input  wire        sample,
    input  wire [3:0]  q_valid,
    input  wire [71:0] q_time,
    input  wire [31:0] q_charge,
    input  wire [3:0]  q_drained,
    output wire [3:0]  q_pop,
    input  wire [17:0] mark_time,
    input  wire [17:0] merge_time,
    input  wire        lane_pop,
    output wire        lane_valid,
    output wire [17:0] lane_time,
    output wire [7:0]  lane_charge,
    output wire [1:0]  lane_channel,
    output wire [17:0] bound_time,
    output wire [17:0] held_time,
    output wire        active,
    output wire        lane_behind,
    output wire        caught_up,
    output reg         dropped
);

    // ------------------------------------------------------------------------
    // Head ages from the link's own mark
    // ------------------------------------------------------------------------

    // Every visible head was written before the current mark, so its age
    // (mark - t) is exact up to a full wrap, and so is R's. The age wraps
    // exactly when t > mark, so two ages compare as their raw times when
    // both or neither wrap, and otherwise the wrapped one is older. No
    // subtractor is needed ahead of the compares.
    wire [17:0] time0 = q_time[17:0];
    wire [17:0] time1 = q_time[35:18];
    wire [17:0] time2 = q_time[53:36];
    wire [17:0] time3 = q_time[71:54];

    // A link that joins on a mark behind R holds only words before R, which
    // ages from the mark can't show, since R then lies ahead of it. The test
    // serves only the joining link, because while R stands still for it the
    // marks of the other links may run more than half a wrap ahead of R.
    // After a long absence every word is late until the queues first run
    // empty.
    wire [17:0] mark_offset = mark_time - merge_time;
    wire        mark_behind = mark_offset[17];
    wire        all_late    = mark_behind & late_at_r | late_all;

    wire        mark_after  = (mark_offset != 18'd0) & !mark_offset[17];

    wire wrap0 = time0 > mark_time;
    wire wrap1 = time1 > mark_time;
    wire wrap2 = time2 > mark_time;
    wire wrap3 = time3 > mark_time;

    // Late: older than R, or at R just after the link joined. The equality
    // runs beside the magnitude compare, which keeps the pop path as short
    // as a plain compare.
    wire wrap_merge = merge_time > mark_time;

    wire [3:0] late;

    assign late[0] = all_late | ((wrap0 == wrap_merge) ? (time0 < merge_time | late_at_r & (time0 == merge_time)) : wrap0);
    assign late[1] = all_late | ((wrap1 == wrap_merge) ? (time1 < merge_time | late_at_r & (time1 == merge_time)) : wrap1);
    assign late[2] = all_late | ((wrap2 == wrap_merge) ? (time2 < merge_time | late_at_r & (time2 == merge_time)) : wrap2);
    assign late[3] = all_late | ((wrap3 == wrap_merge) ? (time3 < merge_time | late_at_r & (time3 == merge_time)) : wrap3);

    // Stale: older than mark - 3 x 2^16
    wire [17:0] stale_limit = {mark_time[17:16] + 2'd1, mark_time[15:0]};
    wire        wrap_limit  = !(&mark_time[17:16]);

    wire [3:0] stale;

    assign stale[0] = (wrap0 == wrap_limit) ? (time0 < stale_limit) : wrap0;
    assign stale[1] = (wrap1 == wrap_limit) ? (time1 < stale_limit) : wrap1;
    assign stale[2] = (wrap2 == wrap_limit) ? (time2 < stale_limit) : wrap2;
    assign stale[3] = (wrap3 == wrap_limit) ? (time3 < stale_limit) : wrap3;

    // Lane head against R, for a link back from set-aside
    wire lane_wrap = lane_time > mark_time;
    wire lane_late = all_late | ((lane_wrap == wrap_merge) ? (lane_time < merge_time | late_at_r & (lane_time == merge_time)) : lane_wrap);

    wire [3:1] before_mark;

    assign before_mark[1] = time1 != mark_time;
    assign before_mark[2] = time2 != mark_time;
    assign before_mark[3] = time3 != mark_time;

    // ------------------------------------------------------------------------
    // Earliest head, ties to the lower channel
    // ------------------------------------------------------------------------

    wire older01 = (wrap0 == wrap1) ? (time0 <= time1) : wrap0;
    wire older02 = (wrap0 == wrap2) ? (time0 <= time2) : wrap0;
    wire older03 = (wrap0 == wrap3) ? (time0 <= time3) : wrap0;
    wire older12 = (wrap1 == wrap2) ? (time1 <= time2) : wrap1;
    wire older13 = (wrap1 == wrap3) ? (time1 <= time3) : wrap1;
    wire older23 = (wrap2 == wrap3) ? (time2 <= time3) : wrap2;

    wire [3:0] first;

    assign first[0] = q_valid[0] & (!q_valid[1] | older01) & (!q_valid[2] | older02) & (!q_valid[3] | older03);
    assign first[1] = q_valid[1] & (!q_valid[0] | !older01) & (!q_valid[2] | older12) & (!q_valid[3] | older13);
    assign first[2] = q_valid[2] & (!q_valid[0] | !older02) & (!q_valid[1] | !older12) & (!q_valid[3] | older23);
    assign first[3] = q_valid[3] & (!q_valid[0] | !older03) & (!q_valid[1] | !older13) & (!q_valid[2] | !older23);

    // ------------------------------------------------------------------------
    // Release rule
    // ------------------------------------------------------------------------

    // A drained lower channel may still send a word at the mark's own time,
    // which would come first, so the head must lie strictly before the mark.
    // A frozen link sends nothing more, so its drained queues always pass.
    wire [3:0] settled = q_valid | q_drained;
    wire [3:0] ready;

    wire pass1 = before_mark[1] | frozen;
    wire pass2 = before_mark[2] | frozen;
    wire pass3 = before_mark[3] | frozen;

    assign ready[0] = settled[1] & settled[2] & settled[3];
    assign ready[1] = (q_valid[0] | q_drained[0] & pass1) & settled[2] & settled[3];
    assign ready[2] = (q_valid[0] | q_drained[0] & pass2) & (q_valid[1] | q_drained[1] & pass2) & settled[3];
    assign ready[3] = (q_valid[0] | q_drained[0] & pass3) & (q_valid[1] | q_drained[1] & pass3) & (q_valid[2] | q_drained[2] & pass3);

    // A set-aside link's hits wait, so only a live link drops them as late.
    wire any_head  = |q_valid;
    wire head_drop = |(first & (late & {4{live}} | stale));
    wire head_go   = |(first & ready);

    reg  [1:0] count;
    wire       space = count != 2'd2;
    wire       feed  = (live | frozen) & !clear & !hold;

    wire push = feed & any_head & !head_drop & head_go & space;
    wire drop = feed & head_drop & any_head;

    assign q_pop = (push | drop) ? first : 4'd0;

    // ------------------------------------------------------------------------
    // Selected head
    // ------------------------------------------------------------------------

    wire [17:0] head_time = {18{first[0]}} & time0
                          | {18{first[1]}} & time1
                          | {18{first[2]}} & time2
                          | {18{first[3]}} & time3;

    wire [7:0] head_charge = {8{first[0]}} & q_charge[7:0]
                           | {8{first[1]}} & q_charge[15:8]
                           | {8{first[2]}} & q_charge[23:16]
                           | {8{first[3]}} & q_charge[31:24];

    wire [1:0] head_channel = {first[3] | first[2], first[3] | first[1]};

    wire [27:0] head_entry = {head_channel, head_charge, head_time};

    // ------------------------------------------------------------------------
    // Lane buffer
    // ------------------------------------------------------------------------

    reg [27:0] entry0;
    reg [27:0] entry1;

    // A set-aside link's lane waits outside the final node. Once the link
    // is live again, entries that R has passed leave as late, one per
    // cycle and never beside a queue pop, so each is counted alone.
    wire head_moves = any_head & feed & (head_drop | head_go & space);
    wire lane_drop  = live & (count != 2'd0) & lane_late & !head_moves & !hold & !clear;
    wire lane_out   = lane_pop | lane_drop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else if (clear) begin
            count <= 2'd0;
        end else if (lane_out & !push) begin
            count <= count - 2'd1;
        end else if (push & !lane_out) begin
            count <= count + 2'd1;
        end
    end

    // Push only below two entries, so a push with a pop meets one entry.
    // The late pop from the final node selects last, ahead of the drop.
    wire [27:0] shifted = push ? head_entry : entry1;
    wire [27:0] kept    = (lane_drop | push & (count == 2'd0)) ? (lane_drop ? shifted : head_entry) : entry0;
    wire        fill    = push & (count == 2'd1) & !lane_drop;

    always @(posedge clk) begin
        entry0 <= lane_pop ? shifted : kept;

        if (fill & !lane_pop) begin
            entry1 <= head_entry;
        end
    end

    assign lane_valid   = (count != 2'd0) & !clear;
    assign lane_time    = entry0[17:0];
    assign lane_charge  = entry0[25:18];
    assign lane_channel = entry0[27:26];

    // ------------------------------------------------------------------------
    // Bound of the queue side
    // ------------------------------------------------------------------------

    // Known only when every queue shows a head or is drained. Otherwise the
    // last known value is kept, which stays a lower bound because the
    // link's words only move forward in time. The arming scan can move R
    // past a kept value, so the scan forgets it, and meanwhile the register
    // holds the mark sampled when arming began.
    wire        bound_known = (&settled) & !(any_head & head_drop);
    wire [17:0] bound_next  = any_head ? head_time : mark_time;

    reg        known;
    reg [17:0] bound_hold;

    // With no head the bound is the mark, which moves only with a new
    // snapshot, so an equal value is not loaded again.
    wire bound_open  = !(clear | hold | !(live | frozen));
    wire bound_moves = any_head | (bound_hold != mark_time);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            known <= 1'b0;
        end else if (sample | !bound_open) begin
            known <= 1'b0;
        end else if (bound_known) begin
            known <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bound_hold <= 18'd0;
        end else if (sample) begin
            bound_hold <= mark_time;
        end else if (bound_open & bound_known & bound_moves) begin
            bound_hold <= bound_next;
        end
    end

    // A link without a known bound holds R where it is.
    assign bound_time  = lane_valid ? lane_time : (known ? bound_hold : merge_time);
    assign held_time   = bound_hold;
    assign active      = live;
    assign lane_behind = lane_valid & lane_late;
    assign caught_up   = lane_valid ? !lane_late : bound_known & (any_head | mark_after);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped <= 1'b0;
        end else begin
            dropped <= drop | lane_drop;
        end
    end

endmodule
