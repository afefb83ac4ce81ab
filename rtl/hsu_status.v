// ============================================================================
// hsu_status.v : configuration registers, counters and interrupt
// ============================================================================

module hsu_status (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    // ring request
    input  wire        req_toggle,
    input  wire        req_write,
    input  wire [5:0]  req_addr,
    input  wire [31:0] req_wdata,
    output reg         ack_toggle,
    output reg  [31:0] ack_rdata,

    // counter inputs
    input  wire [3:0]  taken,
    input  wire [3:0]  dropped,
    input  wire [3:0]  mark_update,
    input  wire [31:0] cnt_full_drop,
    input  wire [31:0] cnt_error,
    input  wire [31:0] cnt_discard,
    input  wire [7:0]  cnt_sync_lost,
    input  wire        cnt_event,
    input  wire        cnt_syncless,
    input  wire        cnt_out_of_range,
    input  wire        forced,
    input  wire        frame_done,

    // live state
    input  wire [3:0]  mark_valid,
    input  wire [3:0]  set_aside,
    input  wire        clearing,
    input  wire        frame_busy,

    // configuration
    output reg         arm,
    output reg         arm_start,
    output reg  [3:0]  link_enable,
    output reg  [3:0]  link_reset,
    output reg  [5:0]  window,
    output reg  [17:0] bin_offset,
    output reg  [3:0]  bin_shift,
    output reg         frame_command,
    output reg         irq
);

    localparam [31:0] CHIP_ID = 32'h4C48_5355;

    localparam [5:0] ADDR_ID           = 6'h00;
    localparam [5:0] ADDR_CONTROL      = 6'h01;
    localparam [5:0] ADDR_COMMAND      = 6'h02;
    localparam [5:0] ADDR_WINDOW       = 6'h03;
    localparam [5:0] ADDR_BINNING      = 6'h04;
    localparam [5:0] ADDR_IRQ_STATUS   = 6'h05;
    localparam [5:0] ADDR_IRQ_MASK     = 6'h06;
    localparam [5:0] ADDR_STATE        = 6'h07;
    localparam [5:0] ADDR_HITS0        = 6'h08;
    localparam [5:0] ADDR_HITS1        = 6'h09;
    localparam [5:0] ADDR_HITS2        = 6'h0A;
    localparam [5:0] ADDR_HITS3        = 6'h0B;
    localparam [5:0] ADDR_DROPS0       = 6'h0C;
    localparam [5:0] ADDR_DROPS1       = 6'h0D;
    localparam [5:0] ADDR_DROPS2       = 6'h0E;
    localparam [5:0] ADDR_DROPS3       = 6'h0F;
    localparam [5:0] ADDR_EVENTS       = 6'h10;
    localparam [5:0] ADDR_FORCED       = 6'h11;
    localparam [5:0] ADDR_SYNCLESS     = 6'h12;
    localparam [5:0] ADDR_OUT_OF_RANGE = 6'h13;
    localparam [5:0] ADDR_FRAMES       = 6'h14;
    localparam [5:0] ADDR_SYNC_LOST    = 6'h15;
    localparam [5:0] ADDR_LINK_ERRORS  = 6'h16;
    localparam [5:0] ADDR_DISCARDS     = 6'h17;
    localparam [5:0] ADDR_SNAP_CYCLES  = 6'h18;
    localparam [5:0] ADDR_SNAP_EVENTS  = 6'h19;
    localparam [5:0] ADDR_CYCLES       = 6'h1A;

    localparam [5:0] WINDOW_MAX = 6'd51;
    localparam [3:0] SHIFT_MAX  = 4'd10;

    genvar link;

    // ========================================================================
    // Request handshake (ungated)
    // ========================================================================

    wire request_sync;

    hsu_sync_cell u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_toggle),
        .q     (request_sync)
    );

    wire request_new   = request_sync ^ ack_toggle;
    wire write_request = request_new & req_write;
    wire read_request  = request_new & ~req_write;

    wire write_control    = write_request & (req_addr == ADDR_CONTROL);
    wire write_command    = write_request & (req_addr == ADDR_COMMAND);
    wire write_window     = write_request & (req_addr == ADDR_WINDOW);
    wire write_binning    = write_request & (req_addr == ADDR_BINNING);
    wire write_irq_status = write_request & (req_addr == ADDR_IRQ_STATUS);
    wire write_irq_mask   = write_request & (req_addr == ADDR_IRQ_MASK);

    wire snapshot = write_command & req_wdata[1];

    reg [31:0] read_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_toggle <= 1'b0;
        end else begin
            ack_toggle <= request_sync;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_rdata <= 32'd0;
        end else if (read_request) begin
            ack_rdata <= read_value;
        end
    end

    // Cycle counter. Only the low four bits count on every edge, and the
    // upper bits load on their carry, so they sit behind a clock gate.
    reg  [3:0]  cycles_low;
    reg  [27:0] cycles_high;
    wire [31:0] cycles = {cycles_high, cycles_low};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycles_low <= 4'd0;
        end else begin
            cycles_low <= cycles_low + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycles_high <= 28'd0;
        end else if (&cycles_low) begin
            cycles_high <= cycles_high + 28'd1;
        end
    end

    // ========================================================================
    // Counter deltas
    // ========================================================================

    wire [31:0] full_drop_valid;
    wire [31:0] error_valid;
    wire [31:0] discard_valid;
    wire [35:0] drop_step_next;
    wire [3:0]  drop_pending_next;

    generate
        for (link = 0; link < 4; link = link + 1) begin : link_delta
            assign full_drop_valid[8*link +: 8]   = {8{mark_update[link]}} & cnt_full_drop[8*link +: 8];
            assign error_valid[8*link +: 8]       = {8{mark_update[link]}} & cnt_error[8*link +: 8];
            assign discard_valid[8*link +: 8]     = {8{mark_update[link]}} & cnt_discard[8*link +: 8];
            assign drop_step_next[9*link +: 9]    = {1'b0, full_drop_valid[8*link +: 8]} + {8'd0, dropped[link]};
            assign drop_pending_next[link]        = dropped[link] | (|full_drop_valid[8*link +: 8]);
        end
    endgenerate

    wire [9:0] error_step_next   = {2'b00, error_valid[7:0]}
                                 + {2'b00, error_valid[15:8]}
                                 + {2'b00, error_valid[23:16]}
                                 + {2'b00, error_valid[31:24]};
    wire [9:0] discard_step_next = {2'b00, discard_valid[7:0]}
                                 + {2'b00, discard_valid[15:8]}
                                 + {2'b00, discard_valid[23:16]}
                                 + {2'b00, discard_valid[31:24]};
    wire [7:0] sync_lost_step_next = {8{mark_update[0]}} & cnt_sync_lost;

    wire error_pending_next     = |error_valid;
    wire discard_pending_next   = |discard_valid;
    wire sync_lost_pending_next = |sync_lost_step_next;

    // ========================================================================
    // Register file clock gate
    // ========================================================================

    reg  [35:0] drop_step;
    reg  [3:0]  drop_pending;
    reg  [9:0]  error_step;
    reg         error_pending;
    reg  [9:0]  discard_step;
    reg         discard_pending;
    reg  [7:0]  sync_lost_step;
    reg         sync_lost_pending;

    reg         control_arm;
    reg  [7:0]  irq_status;
    reg  [7:0]  irq_mask;
    reg  [3:0]  set_aside_previous;

    wire arm_next = control_arm & ~clearing;
    wire irq_next = |(irq_status & irq_mask);

    wire input_active = (|taken)
                      | (|drop_pending_next)
                      | error_pending_next
                      | discard_pending_next
                      | sync_lost_pending_next
                      | cnt_event
                      | cnt_syncless
                      | cnt_out_of_range
                      | forced
                      | frame_done;

    wire stage_active = (|drop_pending)
                      | error_pending
                      | discard_pending
                      | sync_lost_pending;

    // Registers that follow another register or a live input need a clock
    // edge whenever they differ from it, so each difference opens the gate.
    wire follower_active = (arm_next ^ arm)
                         | arm_start
                         | frame_command
                         | (|(set_aside ^ set_aside_previous))
                         | (irq_next ^ irq);

    // The gate also opens in reset, so a reset with no falling edge (power-up
    // in simulation) still reaches these flip-flops.
    wire clock_enable = write_request | input_active | stage_active | follower_active | ~rst_n;
    wire gated_clk;

    hsu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // ========================================================================
    // Delta stage
    // ========================================================================

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_pending      <= 4'd0;
            error_pending     <= 1'b0;
            discard_pending   <= 1'b0;
            sync_lost_pending <= 1'b0;
        end else begin
            drop_pending      <= drop_pending_next;
            error_pending     <= error_pending_next;
            discard_pending   <= discard_pending_next;
            sync_lost_pending <= sync_lost_pending_next;
        end
    end

    generate
        for (link = 0; link < 4; link = link + 1) begin : drop_stage
            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    drop_step[9*link +: 9] <= 9'd0;
                end else if (drop_pending_next[link]) begin
                    drop_step[9*link +: 9] <= drop_step_next[9*link +: 9];
                end
            end
        end
    endgenerate

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_step <= 10'd0;
        end else if (error_pending_next) begin
            error_step <= error_step_next;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            discard_step <= 10'd0;
        end else if (discard_pending_next) begin
            discard_step <= discard_step_next;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_lost_step <= 8'd0;
        end else if (sync_lost_pending_next) begin
            sync_lost_step <= sync_lost_step_next;
        end
    end

    // ========================================================================
    // Counters
    // ========================================================================

    wire [127:0] hits;
    wire [127:0] drops;
    wire [31:0]  events;
    wire [31:0]  forced_closures;
    wire [31:0]  syncless;
    wire [31:0]  out_of_range;
    wire [31:0]  frames;
    wire [31:0]  sync_lost;
    wire [31:0]  link_errors;
    wire [31:0]  discards;

    generate
        for (link = 0; link < 4; link = link + 1) begin : link_counter
            hsu_status_counter u_hits (
                .clk    (gated_clk),
                .rst_n  (rst_n),
                .enable (taken[link]),
                .step   (1'b1),
                .count  (hits[32*link +: 32])
            );

            hsu_status_counter #(.STEP_WIDTH(9)) u_drops (
                .clk    (gated_clk),
                .rst_n  (rst_n),
                .enable (drop_pending[link]),
                .step   (drop_step[9*link +: 9]),
                .count  (drops[32*link +: 32])
            );
        end
    endgenerate

    hsu_status_counter u_events (
        .clk    (gated_clk),
        .rst_n  (rst_n),
        .enable (cnt_event),
        .step   (1'b1),
        .count  (events)
    );

    hsu_status_counter u_forced (
        .clk    (gated_clk),
        .rst_n  (rst_n),
        .enable (forced),
        .step   (1'b1),
        .count  (forced_closures)
    );

    hsu_status_counter u_syncless (
        .clk    (gated_clk),
        .rst_n  (rst_n),
        .enable (cnt_syncless),
        .step   (1'b1),
        .count  (syncless)
    );

    hsu_status_counter u_out_of_range (
        .clk    (gated_clk),
        .rst_n  (rst_n),
        .enable (cnt_out_of_range),
        .step   (1'b1),
        .count  (out_of_range)
    );

    hsu_status_counter u_frames (
        .clk    (gated_clk),
        .rst_n  (rst_n),
        .enable (frame_done),
        .step   (1'b1),
        .count  (frames)
    );

    hsu_status_counter #(.STEP_WIDTH(8)) u_sync_lost (
        .clk    (gated_clk),
        .rst_n  (rst_n),
        .enable (sync_lost_pending),
        .step   (sync_lost_step),
        .count  (sync_lost)
    );

    hsu_status_counter #(.STEP_WIDTH(10)) u_link_errors (
        .clk    (gated_clk),
        .rst_n  (rst_n),
        .enable (error_pending),
        .step   (error_step),
        .count  (link_errors)
    );

    hsu_status_counter #(.STEP_WIDTH(10)) u_discards (
        .clk    (gated_clk),
        .rst_n  (rst_n),
        .enable (discard_pending),
        .step   (discard_step),
        .count  (discards)
    );

    // snapshot
    reg [31:0] snap_cycles;
    reg [31:0] snap_events;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_cycles <= 32'd0;
            snap_events <= 32'd0;
        end else if (snapshot) begin
            snap_cycles <= cycles;
            snap_events <= events;
        end
    end

    // ========================================================================
    // Configuration
    // ========================================================================

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            control_arm <= 1'b0;
            link_enable <= 4'd0;
            link_reset  <= 4'd0;
        end else if (write_control) begin
            control_arm <= req_wdata[0];
            link_enable <= req_wdata[7:4];
            link_reset  <= req_wdata[11:8];
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= 6'd0;
        end else if (write_window) begin
            window <= (req_wdata[5:0] > WINDOW_MAX) ? WINDOW_MAX : req_wdata[5:0];
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_offset <= 18'd0;
            bin_shift  <= 4'd0;
        end else if (write_binning) begin
            bin_offset <= req_wdata[17:0];
            bin_shift  <= (req_wdata[27:24] > SHIFT_MAX) ? SHIFT_MAX : req_wdata[27:24];
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_mask <= 8'd0;
        end else if (write_irq_mask) begin
            irq_mask <= req_wdata[7:0];
        end
    end

    // Arming waits for the bank clear after reset.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            arm       <= 1'b0;
            arm_start <= 1'b0;
        end else begin
            arm       <= arm_next;
            arm_start <= arm_next & ~arm;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_command <= 1'b0;
        end else begin
            frame_command <= write_command & req_wdata[0];
        end
    end

    // ========================================================================
    // Interrupt
    // ========================================================================

    wire [7:0] irq_event;
    wire [7:0] irq_clear = write_irq_status ? req_wdata[7:0] : 8'd0;

    assign irq_event[0]   = frame_done;
    assign irq_event[1]   = error_pending;
    assign irq_event[2]   = |drop_pending;
    assign irq_event[3]   = sync_lost_pending;
    assign irq_event[7:4] = set_aside & ~set_aside_previous;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            set_aside_previous <= 4'd0;
        end else begin
            set_aside_previous <= set_aside;
        end
    end

    // An event in the cycle of a clearing write keeps its bit set.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 8'd0;
        end else begin
            irq_status <= irq_event | (irq_status & ~irq_clear);
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_next;
        end
    end

    // ========================================================================
    // Read multiplexer
    // ========================================================================

    always @(*) begin
        case (req_addr)
            ADDR_ID:           read_value = CHIP_ID;
            ADDR_CONTROL:      read_value = {20'd0, link_reset, link_enable, 3'd0, control_arm};
            ADDR_WINDOW:       read_value = {26'd0, window};
            ADDR_BINNING:      read_value = {4'd0, bin_shift, 6'd0, bin_offset};
            ADDR_IRQ_STATUS:   read_value = {24'd0, irq_status};
            ADDR_IRQ_MASK:     read_value = {24'd0, irq_mask};
            ADDR_STATE:        read_value = {20'd0, mark_valid, set_aside, 1'b0, frame_busy, clearing, arm};
            ADDR_HITS0:        read_value = hits[31:0];
            ADDR_HITS1:        read_value = hits[63:32];
            ADDR_HITS2:        read_value = hits[95:64];
            ADDR_HITS3:        read_value = hits[127:96];
            ADDR_DROPS0:       read_value = drops[31:0];
            ADDR_DROPS1:       read_value = drops[63:32];
            ADDR_DROPS2:       read_value = drops[95:64];
            ADDR_DROPS3:       read_value = drops[127:96];
            ADDR_EVENTS:       read_value = events;
            ADDR_FORCED:       read_value = forced_closures;
            ADDR_SYNCLESS:     read_value = syncless;
            ADDR_OUT_OF_RANGE: read_value = out_of_range;
            ADDR_FRAMES:       read_value = frames;
            ADDR_SYNC_LOST:    read_value = sync_lost;
            ADDR_LINK_ERRORS:  read_value = link_errors;
            ADDR_DISCARDS:     read_value = discards;
            ADDR_SNAP_CYCLES:  read_value = snap_cycles;
            ADDR_SNAP_EVENTS:  read_value = snap_events;
            ADDR_CYCLES:       read_value = cycles;
            default:           read_value = 32'd0;
        endcase
    end

endmodule
