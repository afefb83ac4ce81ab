// ============================================================================
// hsu_merge_sync.v : SYNC lane buffer and bound on link 0's timeline
// ============================================================================

module hsu_merge_sync (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        flush,
    input  wire        live,
    input  wire        frozen,
    input  wire        out,
    input  wire        late_at_r,
    input  wire        late_all,
    input  wire        hold,
    input  wire        s_valid,
    input  wire [17:0] s_time,
    input  wire        s_marker,
    input  wire        s_drained,
    output wire        s_pop,
    input  wire [17:0] mark_time,
    input  wire [17:0] merge_time,
    input  wire        lane_pop,
    output wire        lane_valid,
    output wire [17:0] lane_time,
    output wire        lane_marker,
    input  wire        advance,
    output wire        lost,
    output wire [17:0] bound_time,
    output wire [17:0] next_bound_time,
    output wire        caught_up,
    output wire        active
);

    // ------------------------------------------------------------------------
    // Feed from the front end
    // ------------------------------------------------------------------------

    reg  [1:0] count;
    wire       feed = (live | frozen) & !clear & !hold & !flush;

    wire [17:0] merge_age = mark_time - merge_time;
    wire [17:0] head_age  = mark_time - s_time;

    // Before R, or at R just after the link joined. A link that has just
    // joined with its mark behind R holds only SYNC words before R.
    wire mark_behind = merge_age[17];
    wire late        = {head_age, late_at_r} > {merge_age, 1'b0} | late_at_r & mark_behind | late_all;

    // A SYNC at or before R of a link that is out can never be placed in
    // order, wherever its mark lies.
    wire mark_after = (merge_age != 18'd0) & !merge_age[17];
    wire passed     = (head_age >= merge_age) | !mark_after;
    wire drop_out   = out & !clear & !hold & !flush & passed;

    // A SYNC found before R can no longer be placed in order, nor one at R
    // from a link that is out or has just joined. Once the lane buffer is
    // empty it leaves at once as a loss marker beside this cycle's hit, so
    // the sync reference is dropped rather than kept one SYNC too old. It
    // never enters the buffer, where its time would lie behind R.
    wire [18:0] head_entry = {s_marker, s_time};

    wire push = feed & s_valid & !late & (count != 2'd2);

    assign lost  = (feed & late | drop_out) & s_valid & (count == 2'd0) & advance;
    assign s_pop = push | lost;

    // ------------------------------------------------------------------------
    // Lane buffer
    // ------------------------------------------------------------------------

    reg [18:0] entry0;
    reg [18:0] entry1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else if (clear | flush) begin
            count <= 2'd0;
        end else if (lane_pop & !push) begin
            count <= count - 2'd1;
        end else if (push & !lane_pop) begin
            count <= count + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (lane_pop & push) begin
            entry0 <= head_entry;
        end else if (lane_pop) begin
            entry0 <= entry1;
        end else if (push & (count == 2'd0)) begin
            entry0 <= head_entry;
        end

        if (push & !lane_pop & (count == 2'd1)) begin
            entry1 <= head_entry;
        end
    end

    assign lane_valid  = (count != 2'd0) & !clear;
    assign lane_time   = entry0[17:0];
    assign lane_marker = entry0[18];

    // ------------------------------------------------------------------------
    // Bound of the front-end side
    // ------------------------------------------------------------------------

    wire        bound_known = (s_valid & !late) | (!s_valid & s_drained);
    wire [17:0] bound_next  = s_valid ? s_time : mark_time;

    // The head that moves into the lane buffer is no bound for what follows
    // it. The next SYNC lies at least 8192 LSB later by the link's SYNC
    // spacing, which lets a hit go beside this one in the very next cycle.
    wire [17:0] spacing_bound = s_time + 18'd8192;

    reg        known;
    reg [17:0] bound_hold;

    // An unchanged mark is not loaded again, as in the link nodes.
    wire bound_open  = !(clear | hold | !(live | frozen));
    wire bound_moves = s_valid | (bound_hold != mark_time);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            known <= 1'b0;
        end else if (!bound_open) begin
            known <= 1'b0;
        end else if (push | bound_known) begin
            known <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bound_hold <= 18'd0;
        end else if (bound_open & push) begin
            bound_hold <= spacing_bound;
        end else if (bound_open & bound_known & bound_moves) begin
            bound_hold <= bound_next;
        end
    end

    wire [17:0] far_bound = known ? bound_hold : merge_time;

    // The bound after the head is consumed serves a hit taken beside it.
    assign bound_time      = lane_valid ? lane_time : far_bound;
    assign next_bound_time = (count == 2'd2) ? entry1[17:0] : far_bound;
    assign active          = lane_valid | live | (frozen & s_valid);
    assign caught_up       = bound_known;

endmodule
