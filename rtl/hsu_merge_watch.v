// ============================================================================
// hsu_merge_watch.v : link set-aside watchdog and join state
// ============================================================================

module hsu_merge_watch (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        enable,
    input  wire        mark_valid,
    input  wire [17:0] mark_time,
    input  wire        mark_update,
    input  wire        merge_valid,
    input  wire        force_join,
    input  wire        caught_up,
    output wire        live,
    output wire        frozen,
    output wire        usable,
    output reg         aside,
    output wire        joining,
    output reg         join_hold,
    output reg         late_at_r,
    output reg         late_all,
    output reg         away,
    output wire        timeout,
    output reg         changed
);

    reg        joined;
    reg        moved;
    reg        stirred;
    reg        last_valid;
    reg [17:0] last_mark;
    reg        seen_valid;
    reg [17:0] seen_mark;
    reg [9:0]  idle_cycles;
    reg        counted;

    assign usable = mark_valid & enable & !clear;
    assign live   = usable & joined;

    // Mark advance against the last snapshot. A stopped link that repeats
    // one stale mark must not count as moving, or it would look on time
    // again once the cycle count comes round near a whole wrap.
    wire advance = mark_update & mark_valid & (!seen_valid | (mark_time != seen_mark));

    // The TDC time counts 256 LSB per core cycle, so after n cycles a fresh
    // mark lies about n x 256 past the last trusted one, modulo one wrap
    // (1,024 cycles). A word that was held in a stopped link carries an old
    // time instead, and its mark is not trusted.
    // The window reaches 64 cycles back but only 32 ahead, because a fresh
    // mark leads that time by no more than the last trusted mark lagged. A
    // mark held through a stop of nearly a whole wrap lands just ahead.
    wire on_time = (mark_time - last_mark - {idle_cycles, 8'd0} + 18'h04000) <= 18'h06000;
    wire trusted = advance & (!last_valid | joined | on_time);

    // A set-aside link feeds its queues only while its snapshot stands still.
    assign frozen = usable & aside & !stirred & !advance;

    assign timeout = live & !advance & (idle_cycles == 10'd63);

    // ------------------------------------------------------------------------
    // Join
    // ------------------------------------------------------------------------

    // A link joins on a mark that moved on time within the last 64 cycles,
    // wherever it lies against R. A mark behind R holds R, and the link's
    // words up to R are dropped as late until its bound passes R. The
    // request holds the final node for one cycle, so R stands still from
    // the request until the link has caught up.
    wire recent  = trusted | moved & (idle_cycles[9:6] == 4'd0);
    wire request = usable & !joined & recent & merge_valid;
    wire rejoin  = request & join_hold;

    assign joining = usable & !joined & ((force_join & !aside) | rejoin);

    // With R not started, as after an arming that found no link in the
    // merge, a set-aside link whose mark moves on time is no longer set
    // aside, so the arming scan takes it at once and starts R at its mark,
    // or at its lane head unless it has been away. A word held through a
    // clock stop does not free it.
    wire freed = aside & trusted & !merge_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            join_hold <= 1'b0;
        end else begin
            join_hold <= request & !join_hold;
        end
    end

    // After the join, its words at R are late too, since a hit of another
    // link at R may already have left. The final node waits until no such
    // word is left and the link's bound lies after R, so R stands still
    // while this flag is set.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_at_r <= 1'b0;
        end else begin
            late_at_r <= rejoin | late_at_r & live & !caught_up;
        end
    end

    // A link out for half a wrap or more since its last trusted mark may
    // hold words from a wrap before, whose times then look current. When it
    // joins, by a rejoin or at the arming scan, every word that it holds is
    // late until its queues first run empty, which takes its words from
    // before R with it. A disable keeps the queues, so the count and the
    // flag run on through it, and only a link reset, which empties the
    // queues, or the join clears them.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            away <= 1'b0;
        end else if (clear | joined) begin
            away <= 1'b0;
        end else if (idle_cycles[9]) begin
            away <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_all <= 1'b0;
        end else begin
            late_all <= joining & away | late_all & live & !caught_up;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_valid <= 1'b0;
            seen_mark  <= 18'd0;
        end else if (clear) begin
            seen_valid <= 1'b0;
        end else if (mark_update) begin
            seen_valid <= mark_valid;
            seen_mark  <= mark_time;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_valid <= 1'b0;
            last_mark  <= 18'd0;
        end else if (clear) begin
            last_valid <= 1'b0;
        end else if (mark_update & !mark_valid) begin
            last_valid <= 1'b0;
        end else if (trusted) begin
            last_valid <= 1'b1;
            last_mark  <= mark_time;
        end
    end

    // A link has a last trusted mark from its first one after a reset or
    // link reset on.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counted <= 1'b0;
        end else if (clear) begin
            counted <= 1'b0;
        end else if (trusted) begin
            counted <= 1'b1;
        end
    end

    // Cycles since the last trusted mark, modulo one wrap, held at zero
    // until the first one. The upper bits load only on a restart or a
    // carry from the low four.
    wire restart = trusted | clear | !counted;
    wire carry   = &idle_cycles[3:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_cycles[3:0] <= 4'd0;
        end else if (restart) begin
            idle_cycles[3:0] <= 4'd0;
        end else begin
            idle_cycles[3:0] <= idle_cycles[3:0] + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_cycles[9:4] <= 6'd0;
        end else if (restart) begin
            idle_cycles[9:4] <= 6'd0;
        end else if (carry) begin
            idle_cycles[9:4] <= idle_cycles[9:4] + 6'd1;
        end
    end

    // Live, set aside or out
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            joined  <= 1'b0;
            aside   <= 1'b0;
            moved   <= 1'b0;
            stirred <= 1'b0;
            changed <= 1'b0;
        end else if (!usable) begin
            joined  <= 1'b0;
            aside   <= 1'b0;
            moved   <= 1'b0;
            stirred <= 1'b0;
            changed <= joined | aside;
        end else if (force_join & !aside) begin
            joined  <= 1'b1;
            moved   <= 1'b0;
            changed <= !joined;
        end else if (freed) begin
            aside   <= 1'b0;
            stirred <= 1'b0;
            changed <= 1'b1;
        end else if (timeout) begin
            joined  <= 1'b0;
            aside   <= 1'b1;
            moved   <= 1'b0;
            stirred <= 1'b0;
            changed <= 1'b1;
        end else if (rejoin) begin
            joined  <= 1'b1;
            aside   <= 1'b0;
            moved   <= 1'b0;
            stirred <= 1'b0;
            changed <= 1'b1;
        end else begin
            moved   <= moved | (trusted & !joined);
            stirred <= stirred | (advance & aside);
            changed <= (trusted & !joined & !moved) | (advance & aside & !stirred);
        end
    end

endmodule
