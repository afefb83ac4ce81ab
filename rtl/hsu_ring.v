// ============================================================================
// hsu_ring.v : register ring segment and request handshake
// ============================================================================

module hsu_ring (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_in,
    input  wire        ring_load,
    output wire        ring_out,
    output reg         req_toggle,
    output reg         req_write,
    output reg  [5:0]  req_addr,
    output reg  [31:0] req_wdata,
    input  wire        ack_toggle,
    input  wire [31:0] ack_rdata
);

    localparam [1:0] COMMAND_WRITE = 2'b01;
    localparam [1:0] COMMAND_READ  = 2'b10;

    reg  [39:0] segment;
    reg         load_previous;
    reg         waiting;
    wire        ack_sync;

    // ------------------------------------------------------------------------
    // Command decode
    // ------------------------------------------------------------------------

    wire [1:0] command    = segment[39:38];
    wire       load_start = ring_load & ~load_previous;
    wire       is_access  = (command == COMMAND_WRITE) | (command == COMMAND_READ);

    // A command that finds the previous request still open is dropped. This
    // only happens when ring_load was shorter than its minimum.
    wire       issue      = load_start & is_access & ~waiting;

    // ------------------------------------------------------------------------
    // Acknowledge
    // ------------------------------------------------------------------------

    hsu_sync_cell u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack_toggle),
        .q     (ack_sync)
    );

    wire answered = waiting & (ack_sync == req_toggle);

    // Read data is taken only while the segment still holds, so a late answer
    // never lands in the middle of a shift.
    wire read_return = answered & ~req_write & ring_load;

    // ------------------------------------------------------------------------
    // Segment
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment <= 40'd0;
        end else if (!ring_load) begin
            segment <= {segment[38:0], ring_in};
        end else if (read_return) begin
            segment[31:0] <= ack_rdata;
        end
    end

    assign ring_out = segment[39];

    // load edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_previous <= 1'b0;
        end else begin
            load_previous <= ring_load;
        end
    end

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_toggle <= 1'b0;
            req_write  <= 1'b0;
            req_addr   <= 6'd0;
            req_wdata  <= 32'd0;
        end else if (issue) begin
            req_toggle <= ~req_toggle;
            req_write  <= command[0];
            req_addr   <= segment[37:32];
            req_wdata  <= segment[31:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
        end else if (issue) begin
            waiting <= 1'b1;
        end else if (answered) begin
            waiting <= 1'b0;
        end
    end

endmodule
