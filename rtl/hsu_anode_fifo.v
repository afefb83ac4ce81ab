// ============================================================================
// hsu_anode_fifo.v : four anode queues, snapshot crossing, head buffers
// ============================================================================

module hsu_anode_fifo (
    // Link domain, from hsu_link_rx
    input  wire        link_clk,
    input  wire        link_rst_n,
    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire [27:0] link_wr_ptr,
    input  wire [5:0]  link_sync_wr_ptr,
    input  wire [17:0] link_mark,
    input  wire        link_mark_valid,
    input  wire [7:0]  link_full_drop_count,
    input  wire [7:0]  link_error_count,
    input  wire [7:0]  link_discard_count,
    input  wire [7:0]  link_sync_lost_count,
    output reg  [27:0] link_rd_ptr,
    output reg  [5:0]  link_sync_rd_ptr,

    // Core domain
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        test_enable,
    output wire [3:0]  q_valid,
    output wire [71:0] q_time,
    output wire [31:0] q_charge,
    output wire [3:0]  q_drained,
    input  wire [3:0]  q_pop,
    output reg         mark_valid,
    output reg  [17:0] mark_time,
    output reg         mark_update,
    output reg  [7:0]  cnt_full_drop,
    output reg  [7:0]  cnt_error,
    output reg  [7:0]  cnt_discard,
    output reg  [7:0]  cnt_sync_lost,

    // SYNC lane snapshot and popped pointers, to and from hsu_sync_queue
    output reg  [5:0]  sync_wr_ptr,
    input  wire [5:0]  sync_rd_ptr
);

    // ------------------------------------------------------------------------
    // Snapshot launch (link clock)
    // ------------------------------------------------------------------------

    // One toggle handshake carries the write pointers, the mark and the
    // counts to the core, and its acknowledge brings the popped pointers back.
    // Both bundles stay still from their toggle until the far side takes them.
    // A link reset clears both sides together, and the reset lasts long enough
    // for the synchronizers to settle at zero.
    reg         request;
    reg         acknowledge;
    wire        acknowledge_sync;
    reg  [27:0] held_wr_ptr;
    reg  [5:0]  held_sync_wr_ptr;
    reg  [17:0] held_mark;
    reg         held_mark_valid;
    reg  [7:0]  held_full_drop_count;
    reg  [7:0]  held_error_count;
    reg  [7:0]  held_discard_count;
    reg  [7:0]  held_sync_lost_count;
    reg  [27:0] return_rd_ptr;
    reg  [5:0]  return_sync_rd_ptr;

    wire link_idle = request == acknowledge_sync;
    wire send;

    hsu_sync_cell u_sync_acknowledge (
        .clk   (link_clk),
        .rst_n (link_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            request <= 1'b0;
        end else if (send) begin
            request <= !request;
        end
    end

    // Pointers and counts that have not moved since the last snapshot are
    // not loaded again, which keeps their clock shut on an idle link.
    wire pointers_moved = (link_wr_ptr != held_wr_ptr) || (link_sync_wr_ptr != held_sync_wr_ptr);
    wire counts_moved   = (link_full_drop_count != held_full_drop_count)
                       || (link_error_count != held_error_count)
                       || (link_discard_count != held_discard_count)
                       || (link_sync_lost_count != held_sync_lost_count);

    // Snapshot pacing
    // A link whose written words have all been popped and whose counts and
    // mark validity stand still sends a snapshot at most once every 16 link
    // cycles. Its mark then lags by at most about 24 cycles, well inside the
    // 64-cycle set-aside limit. Anything else is sent at the next chance.
    reg  [3:0] pace;
    wire       queues_empty = (link_wr_ptr == link_rd_ptr) && (link_sync_wr_ptr == link_sync_rd_ptr);
    wire       urgent       = !queues_empty || counts_moved || (link_mark_valid != held_mark_valid);

    assign send = link_idle && (urgent || (pace == 4'd15));

    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            pace <= 4'd0;
        end else if (send) begin
            pace <= 4'd0;
        end else if (pace != 4'd15) begin
            pace <= pace + 4'd1;
        end
    end

    // Each side compares a bundle with its own copy only in the cycle that
    // takes it, while the bundle stands still.
    wire returned_moved = (return_rd_ptr != link_rd_ptr) || (return_sync_rd_ptr != link_sync_rd_ptr);

    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            held_mark       <= 18'd0;
            held_mark_valid <= 1'b0;
        end else if (send) begin
            held_mark       <= link_mark;
            held_mark_valid <= link_mark_valid;
        end
    end

    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            link_rd_ptr      <= 28'd0;
            link_sync_rd_ptr <= 6'd0;
        end else if (send && returned_moved) begin
            link_rd_ptr      <= return_rd_ptr;
            link_sync_rd_ptr <= return_sync_rd_ptr;
        end
    end

    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            held_wr_ptr      <= 28'd0;
            held_sync_wr_ptr <= 6'd0;
        end else if (send && pointers_moved) begin
            held_wr_ptr      <= link_wr_ptr;
            held_sync_wr_ptr <= link_sync_wr_ptr;
        end
    end

    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            held_full_drop_count <= 8'd0;
            held_error_count     <= 8'd0;
            held_discard_count   <= 8'd0;
            held_sync_lost_count <= 8'd0;
        end else if (send && counts_moved) begin
            held_full_drop_count <= link_full_drop_count;
            held_error_count     <= link_error_count;
            held_discard_count   <= link_discard_count;
            held_sync_lost_count <= link_sync_lost_count;
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot capture (core clock)
    // ------------------------------------------------------------------------

    wire        request_sync;
    reg  [27:0] snap_wr_ptr;
    reg  [7:0]  seen_full_drop_count;
    reg  [7:0]  seen_error_count;
    reg  [7:0]  seen_discard_count;
    reg  [7:0]  seen_sync_lost_count;
    wire [27:0] popped_ptr;

    wire capture = (request_sync != acknowledge) && !clear;

    hsu_sync_cell u_sync_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    wire snapped_moved = (held_wr_ptr != snap_wr_ptr) || (held_sync_wr_ptr != sync_wr_ptr);
    wire seen_moved    = (held_full_drop_count != seen_full_drop_count)
                      || (held_error_count != seen_error_count)
                      || (held_discard_count != seen_discard_count)
                      || (held_sync_lost_count != seen_sync_lost_count);
    wire popped_moved  = (popped_ptr != return_rd_ptr) || (sync_rd_ptr != return_sync_rd_ptr);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            mark_time   <= 18'd0;
            mark_valid  <= 1'b0;
        end else if (clear) begin
            acknowledge <= 1'b0;
            mark_time   <= 18'd0;
            mark_valid  <= 1'b0;
        end else if (capture) begin
            acknowledge <= request_sync;
            mark_time   <= held_mark;
            mark_valid  <= held_mark_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_wr_ptr <= 28'd0;
            sync_wr_ptr <= 6'd0;
        end else if (clear) begin
            snap_wr_ptr <= 28'd0;
            sync_wr_ptr <= 6'd0;
        end else if (capture && snapped_moved) begin
            snap_wr_ptr <= held_wr_ptr;
            sync_wr_ptr <= held_sync_wr_ptr;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_full_drop_count <= 8'd0;
            seen_error_count     <= 8'd0;
            seen_discard_count   <= 8'd0;
            seen_sync_lost_count <= 8'd0;
        end else if (clear) begin
            seen_full_drop_count <= 8'd0;
            seen_error_count     <= 8'd0;
            seen_discard_count   <= 8'd0;
            seen_sync_lost_count <= 8'd0;
        end else if (capture && seen_moved) begin
            seen_full_drop_count <= held_full_drop_count;
            seen_error_count     <= held_error_count;
            seen_discard_count   <= held_discard_count;
            seen_sync_lost_count <= held_sync_lost_count;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_rd_ptr      <= 28'd0;
            return_sync_rd_ptr <= 6'd0;
        end else if (clear) begin
            return_rd_ptr      <= 28'd0;
            return_sync_rd_ptr <= 6'd0;
        end else if (capture && popped_moved) begin
            return_rd_ptr      <= popped_ptr;
            return_sync_rd_ptr <= sync_rd_ptr;
        end
    end

    // Count deltas, nonzero only in the cycle after a capture that moved
    // a count
    reg count_update;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_update  <= 1'b0;
            count_update <= 1'b0;
        end else begin
            mark_update  <= capture;
            count_update <= capture && seen_moved;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_full_drop <= 8'd0;
            cnt_error     <= 8'd0;
            cnt_discard   <= 8'd0;
            cnt_sync_lost <= 8'd0;
        end else if (capture && seen_moved) begin
            cnt_full_drop <= held_full_drop_count - seen_full_drop_count;
            cnt_error     <= held_error_count - seen_error_count;
            cnt_discard   <= held_discard_count - seen_discard_count;
            cnt_sync_lost <= held_sync_lost_count - seen_sync_lost_count;
        end else if (count_update) begin
            cnt_full_drop <= 8'd0;
            cnt_error     <= 8'd0;
            cnt_discard   <= 8'd0;
            cnt_sync_lost <= 8'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------

    wire [3:0] want;
    wire [3:0] words_waiting;
    wire       read_issue = want != 4'd0;
    reg        read_valid;
    reg        data_valid;

    // A read needs words waiting and a pop needs a head, so the gate opens on
    // those and not on q_pop, which arrives late from the merge.
    wire       fifo_busy = clear || (words_waiting != 4'd0) || read_valid || data_valid || (q_valid != 4'd0) || !rst_n;
    wire       gated_clk;

    // The gate also opens in reset, so a reset with no falling edge (power-up
    // in simulation) still reaches these flip-flops.
    hsu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (fifo_busy),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // SRAM read
    // ------------------------------------------------------------------------

    // Fixed priority is enough: a queue asks only while its head buffer has
    // room, so it stops after three reads and the others get the port.
    wire [1:0]  grant_queue = want[0] ? 2'd0 : want[1] ? 2'd1 : want[2] ? 2'd2 : 2'd3;
    wire [27:0] fetch_ptr;
    wire [5:0]  read_offset = fetch_ptr[7*grant_queue +: 6];
    wire [31:0] sram_data;
    reg  [1:0]  read_queue;
    reg  [1:0]  data_queue;
    reg  [25:0] read_data;

    hsu_sram_256x32 u_sram (
        .wr_clk  (link_clk),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .rd_clk  (gated_clk),
        .rd_en   (read_issue),
        .rd_addr ({grant_queue, read_offset}),
        .rd_data (sram_data)
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_queue <= 2'd0;
            data_valid <= 1'b0;
            data_queue <= 2'd0;
        end else if (clear) begin
            read_valid <= 1'b0;
            read_queue <= 2'd0;
            data_valid <= 1'b0;
            data_queue <= 2'd0;
        end else begin
            read_valid <= read_issue;
            data_valid <= read_valid;
            if (read_issue) begin
                read_queue <= grant_queue;
            end
            if (read_valid) begin
                data_queue <= read_queue;
            end
        end
    end

    // The macro output reaches this register with no logic in between,
    // because the read takes more than half of the cycle.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 26'd0;
        end else begin
            read_data <= sram_data[25:0];
        end
    end

    // ------------------------------------------------------------------------
    // Head buffers
    // ------------------------------------------------------------------------

    // credit counts the entries held and the reads in flight for a queue,
    // at most three. A queue with three may still read in the cycle of a pop,
    // which keeps one pop per cycle going. This puts q_pop on the path to the
    // macro's read address, so the merge must drive it early in the cycle.
    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_queue
            localparam [1:0] QUEUE = q;

            reg  [6:0]  fetch;
            reg  [1:0]  credit;
            reg  [2:0]  filled;
            reg  [25:0] entry0;
            reg  [25:0] entry1;
            reg  [25:0] entry2;

            wire [6:0] snapped   = snap_wr_ptr[7*q +: 7];
            wire       has_words = fetch != snapped;
            wire       pop       = q_pop[q] && filled[0];
            wire       grant     = read_issue && (grant_queue == QUEUE);
            wire       write     = data_valid && (data_queue == QUEUE);

            assign want[q]          = has_words && ((credit != 2'd3) || pop);
            assign words_waiting[q] = has_words;

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    fetch  <= 7'd0;
                    credit <= 2'd0;
                end else if (clear) begin
                    fetch  <= 7'd0;
                    credit <= 2'd0;
                end else begin
                    if (grant) begin
                        fetch <= fetch + 7'd1;
                    end
                    credit <= credit + {1'b0, grant} - {1'b0, pop};
                end
            end

            // filled is a thermometer code, entry0 is the head
            wire [2:0] kept       = pop ? {1'b0, filled[2:1]} : filled;
            wire [2:0] write_here = {3{write}} & ~kept & {kept[1:0], 1'b1};

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    filled <= 3'd0;
                end else if (clear) begin
                    filled <= 3'd0;
                end else begin
                    filled <= kept | write_here;
                end
            end

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry0 <= 26'd0;
                end else if (write_here[0]) begin
                    entry0 <= read_data;
                end else if (pop && filled[1]) begin
                    entry0 <= entry1;
                end
            end

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry1 <= 26'd0;
                end else if (write_here[1]) begin
                    entry1 <= read_data;
                end else if (pop && filled[2]) begin
                    entry1 <= entry2;
                end
            end

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry2 <= 26'd0;
                end else if (write_here[2]) begin
                    entry2 <= read_data;
                end
            end

            assign fetch_ptr[7*q +: 7]  = fetch;
            assign popped_ptr[7*q +: 7] = fetch - {5'd0, credit};
            assign q_valid[q]           = filled[0];
            assign q_time[18*q +: 18]   = entry0[25:8];
            assign q_charge[8*q +: 8]   = entry0[7:0];
            assign q_drained[q]         = !has_words && (credit == 2'd0);
        end
    endgenerate

endmodule
