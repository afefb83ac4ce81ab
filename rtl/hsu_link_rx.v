// ============================================================================
// hsu_link_rx.v : link capture, word checks and queue write side
// ============================================================================

module hsu_link_rx #(
    parameter LINK = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  link_data,
    input  wire        link_frame,
    input  wire        arm,
    input  wire        link_enable,

    // Queue write port and pointers, to and from hsu_anode_fifo
    output reg         wr_en,
    output reg  [7:0]  wr_addr,
    output wire [31:0] wr_data,
    output wire [27:0] wr_ptr,
    input  wire [27:0] rd_ptr,

    // SYNC lane write port to hsu_sync_queue, pointers via hsu_anode_fifo
    output reg         sync_wr_en,
    output wire [4:0]  sync_wr_addr,
    output wire [17:0] sync_wr_time,
    output reg         sync_wr_marker,
    output wire [5:0]  sync_wr_ptr,
    input  wire [5:0]  sync_rd_ptr,

    // Mark and event counts, to hsu_anode_fifo
    output reg  [17:0] mark,
    output reg         mark_valid,
    output reg  [7:0]  full_drop_count,
    output reg  [7:0]  error_count,
    output reg  [7:0]  discard_count,
    output reg  [7:0]  sync_lost_count
);

    // ------------------------------------------------------------------------
    // Configuration from the core domain
    // ------------------------------------------------------------------------

    wire armed;
    wire enabled;

    hsu_sync_cell u_sync_arm (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (arm),
        .q     (armed)
    );

    hsu_sync_cell u_sync_enable (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (link_enable),
        .q     (enabled)
    );

    // ------------------------------------------------------------------------
    // Pad capture
    // ------------------------------------------------------------------------

    // The pads drive these flip-flops with nothing in between, because the
    // input hold check leaves little room for link clock insertion.
    // Neither stage has a reset. After a link reset the link side can still be
    // in reset on the fifth link edge after the clearing write, while an
    // accepted word can start on the fourth, so its beats wait here.
    reg [7:0] data_capture;
    reg       frame_capture;
    reg [7:0] data_beat;
    reg       frame_beat;

    always @(posedge clk) begin
        data_capture  <= link_data;
        frame_capture <= link_frame;
    end

    always @(posedge clk) begin
        data_beat  <= data_capture;
        frame_beat <= frame_capture;
    end

    // ------------------------------------------------------------------------
    // Beat assembly
    // ------------------------------------------------------------------------

    reg  [1:0]  beat;
    reg  [5:0]  byte0;
    reg  [7:0]  byte1;
    reg  [7:0]  byte2;
    reg  [29:0] word;
    reg         word_valid;
    reg         framing_error;

    wire in_word   = beat != 2'd0;
    wire next_beat = !frame_beat && in_word;
    wire word_done = next_beat && (beat == 2'd3);

    // beat counts the beats taken of the current word, 0 between words
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat          <= 2'd0;
            word_valid    <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            if (frame_beat) begin
                beat <= 2'd1;
            end else if (in_word) begin
                beat <= beat + 2'd1;
            end
            word_valid    <= word_done;
            framing_error <= frame_beat && in_word;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte0 <= 6'd0;
        end else if (frame_beat) begin
            byte0 <= {data_beat[7:6], data_beat[3:0]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte1 <= 8'd0;
        end else if (next_beat && (beat == 2'd1)) begin
            byte1 <= data_beat;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte2 <= 8'd0;
        end else if (next_beat && (beat == 2'd2)) begin
            byte2 <= data_beat;
        end
    end

    // The word stays for four cycles, through the check and the write. The
    // reserved bits 29:28 are not kept.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= 30'd0;
        end else if (word_done) begin
            word <= {byte0, byte1, byte2, data_beat};
        end
    end

    // ------------------------------------------------------------------------
    // Queue and SYNC lane room
    // ------------------------------------------------------------------------

    reg  [3:0] full;
    wire [3:0] full_next;
    reg  [5:0] sync_pointer;
    reg        sync_room;
    reg        sync_last;
    wire [5:0] sync_count = sync_pointer - sync_rd_ptr;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_queue
            localparam [1:0] QUEUE = q;

            reg  [6:0] pointer;
            wire [6:0] returned = rd_ptr[7*q +: 7];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pointer <= 7'd0;
                end else if (wr_en && (wr_addr[7:6] == QUEUE)) begin
                    pointer <= pointer + 7'd1;
                end
            end

            assign full_next[q]     = (pointer[5:0] == returned[5:0]) && (pointer[6] != returned[6]);
            assign wr_ptr[7*q +: 7] = pointer;
        end
    endgenerate

    // Loaded only on a change, so the four flags share one clock gate
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full <= 4'd0;
        end else if (full_next != full) begin
            full <= full_next;
        end
    end

    // Two free entries take a SYNC, and the last one takes the loss marker.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_room <= 1'b1;
            sync_last <= 1'b0;
        end else begin
            sync_room <= sync_count < 6'd31;
            sync_last <= sync_count == 6'd31;
        end
    end

    // ------------------------------------------------------------------------
    // Word check
    // ------------------------------------------------------------------------

    wire [1:0]  word_type = word[29:28];
    wire [1:0]  channel   = word[27:26];
    wire [17:0] timestamp = word[25:8];

    // SYNC is folded to zero on links 1 to 3, so their SYNC lane logic
    // is removed in synthesis.
    wire sync_type   = word_type == 2'b10;
    wire is_hit      = word_type == 2'b01;
    wire is_sync     = sync_type && (LINK == 0);
    wire type_error  = (word_type == 2'b11) || (sync_type && (LINK != 0));
    wire order_error = mark_valid && ((timestamp - mark) >= 18'h20000);

    wire accepted  = word_valid && enabled;
    wire word_bad  = type_error || order_error;
    wire word_good = accepted && !word_bad;
    wire word_live = word_good && armed;
    wire queued    = word_live && is_hit && !full[channel];

    reg check_mark;
    reg check_error;
    reg check_discard;
    reg check_full_drop;
    reg check_sync_lost;

    // The check results are pulses, so they load with a word and once more
    // to clear. The loss marker bit matters only beside sync_wr_en.
    wire check_load = word_valid | wr_en | sync_wr_en | check_mark | check_error | check_discard | check_full_drop | check_sync_lost;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en           <= 1'b0;
            sync_wr_en      <= 1'b0;
            sync_wr_marker  <= 1'b0;
            check_mark      <= 1'b0;
            check_error     <= 1'b0;
            check_discard   <= 1'b0;
            check_full_drop <= 1'b0;
            check_sync_lost <= 1'b0;
        end else if (check_load) begin
            wr_en           <= queued;
            sync_wr_en      <= word_live && is_sync && (sync_room || sync_last);
            sync_wr_marker  <= sync_last;
            check_mark      <= word_good;
            check_error     <= accepted && word_bad;
            check_discard   <= word_good && !armed && (is_hit || is_sync);
            check_full_drop <= word_live && is_hit && full[channel];
            check_sync_lost <= word_live && is_sync && !sync_room;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_addr <= 8'd0;
        end else if (queued) begin
            wr_addr <= {channel, wr_ptr[7*channel +: 6]};
        end
    end

    // ------------------------------------------------------------------------
    // Commit
    // ------------------------------------------------------------------------

    // The macro and the SYNC lane take the word on the edge that moves the
    // pointers and the mark, so a snapshot never covers a word not yet written.
    assign wr_data      = {6'd0, word[25:0]};
    assign sync_wr_addr = sync_pointer[4:0];
    assign sync_wr_time = timestamp;
    assign sync_wr_ptr  = sync_pointer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_pointer <= 6'd0;
        end else if (sync_wr_en) begin
            sync_pointer <= sync_pointer + 6'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark <= 18'd0;
        end else if (check_mark) begin
            mark <= timestamp;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_valid <= 1'b0;
        end else if (!enabled) begin
            mark_valid <= 1'b0;
        end else if (check_mark) begin
            mark_valid <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Event counts
    // ------------------------------------------------------------------------

    // A framing error and a word error of the previous word can meet here.
    wire [1:0] new_errors = {1'b0, check_error} + {1'b0, framing_error && enabled};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_drop_count <= 8'd0;
        end else if (check_full_drop) begin
            full_drop_count <= full_drop_count + 8'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_count <= 8'd0;
        end else if (new_errors != 2'd0) begin
            error_count <= error_count + {6'd0, new_errors};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard_count <= 8'd0;
        end else if (check_discard) begin
            discard_count <= discard_count + 8'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_lost_count <= 8'd0;
        end else if (check_sync_lost) begin
            sync_lost_count <= sync_lost_count + 8'd1;
        end
    end

endmodule
