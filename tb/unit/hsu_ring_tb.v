// ============================================================================
// hsu_ring_tb.v : register ring and status unit testbench
// ============================================================================

`timescale 1ns/1ps

module hsu_ring_tb;

    localparam real CORE_HALF = 5.0;
    localparam real RING_HALF = 25.15;

    localparam [1:0] COMMAND_WRITE = 2'b01;
    localparam [1:0] COMMAND_READ  = 2'b10;

    // ========================================================================
    // Clocks, resets and stimulus
    // ========================================================================

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n    = 1'b0;

    always #(CORE_HALF) core_clk = ~core_clk;

    initial begin
        #3.7;
        forever #(RING_HALF) ring_clk = ~ring_clk;
    end

    wire rst_core_n;
    wire rst_ring_n;

    hsu_reset_sync u_core_reset (
        .clk       (core_clk),
        .arst_n    (rst_n),
        .test_mode (1'b0),
        .rst_n     (rst_core_n)
    );

    hsu_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .arst_n    (rst_n),
        .test_mode (1'b0),
        .rst_n     (rst_ring_n)
    );

    reg         ring_in   = 1'b0;
    reg         ring_load = 1'b0;
    wire        ring_out;

    reg  [3:0]  taken            = 4'd0;
    reg  [3:0]  dropped          = 4'd0;
    reg  [3:0]  mark_update      = 4'd0;
    reg  [31:0] cnt_full_drop    = 32'd0;
    reg  [31:0] cnt_error        = 32'd0;
    reg  [31:0] cnt_discard      = 32'd0;
    reg  [7:0]  cnt_sync_lost    = 8'd0;
    reg         cnt_event        = 1'b0;
    reg         cnt_syncless     = 1'b0;
    reg         cnt_out_of_range = 1'b0;
    reg         forced           = 1'b0;
    reg         frame_done       = 1'b0;
    reg  [3:0]  mark_valid       = 4'd0;
    reg  [3:0]  set_aside        = 4'd0;
    reg         clearing         = 1'b1;
    reg         frame_busy       = 1'b0;

    wire        req_toggle;
    wire        req_write;
    wire [5:0]  req_addr;
    wire [31:0] req_wdata;
    wire        ack_toggle;
    wire [31:0] ack_rdata;

    wire        arm;
    wire        arm_start;
    wire [3:0]  link_enable;
    wire [3:0]  link_reset;
    wire [3:0]  link_clear;
    wire [5:0]  window;
    wire [17:0] bin_offset;
    wire [3:0]  bin_shift;
    wire        frame_command;
    wire        irq;

    // ========================================================================
    // Units under test
    // ========================================================================

    hsu_ring u_ring (
        .clk        (ring_clk),
        .rst_n      (rst_ring_n),
        .ring_in    (ring_in),
        .ring_load  (ring_load),
        .ring_out   (ring_out),
        .req_toggle (req_toggle),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .ack_toggle (ack_toggle),
        .ack_rdata  (ack_rdata)
    );

    hsu_status u_status (
        .clk              (core_clk),
        .rst_n            (rst_core_n),
        .test_enable      (1'b0),
        .req_toggle       (req_toggle),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .ack_toggle       (ack_toggle),
        .ack_rdata        (ack_rdata),
        .taken            (taken),
        .dropped          (dropped),
        .mark_update      (mark_update),
        .cnt_full_drop    (cnt_full_drop),
        .cnt_error        (cnt_error),
        .cnt_discard      (cnt_discard),
        .cnt_sync_lost    (cnt_sync_lost),
        .cnt_event        (cnt_event),
        .cnt_syncless     (cnt_syncless),
        .cnt_out_of_range (cnt_out_of_range),
        .forced           (forced),
        .frame_done       (frame_done),
        .mark_valid       (mark_valid),
        .set_aside        (set_aside),
        .clearing         (clearing),
        .frame_busy       (frame_busy),
        .arm              (arm),
        .arm_start        (arm_start),
        .link_enable      (link_enable),
        .link_reset       (link_reset),
        .link_clear       (link_clear),
        .window           (window),
        .bin_offset       (bin_offset),
        .bin_shift        (bin_shift),
        .frame_command    (frame_command),
        .irq              (irq)
    );

    // ========================================================================
    // Reference counters
    // ========================================================================

    integer errors = 0;
    integer seed   = 7;

    reg [31:0] model_cycles;
    reg [31:0] model_hits [0:3];
    reg [31:0] model_drops [0:3];
    reg [31:0] model_events;
    reg [31:0] model_forced;
    reg [31:0] model_syncless;
    reg [31:0] model_out_of_range;
    reg [31:0] model_frames;
    reg [31:0] model_sync_lost;
    reg [31:0] model_link_errors;
    reg [31:0] model_discards;
    reg [7:0]  model_irq_status;

    // EVENTS at each value of CYCLES, for the snapshot check
    reg [31:0] event_history [0:65535];

    integer arm_start_count     = 0;
    integer frame_command_count = 0;
    integer link;

    task model_clear;
        begin
            model_cycles       = 32'd0;
            model_events       = 32'd0;
            model_forced       = 32'd0;
            model_syncless     = 32'd0;
            model_out_of_range = 32'd0;
            model_frames       = 32'd0;
            model_sync_lost    = 32'd0;
            model_link_errors  = 32'd0;
            model_discards     = 32'd0;
            model_irq_status   = 8'd0;
            for (link = 0; link < 4; link = link + 1) begin
                model_hits[link]  = 32'd0;
                model_drops[link] = 32'd0;
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (rst_core_n) begin
            model_cycles = model_cycles + 1;
            for (link = 0; link < 4; link = link + 1) begin
                model_hits[link]  = model_hits[link] + taken[link];
                model_drops[link] = model_drops[link] + dropped[link];
                if (mark_update[link]) begin
                    model_drops[link] = model_drops[link] + cnt_full_drop[8*link +: 8];
                    model_link_errors = model_link_errors + cnt_error[8*link +: 8];
                    model_discards    = model_discards + cnt_discard[8*link +: 8];
                    if (cnt_full_drop[8*link +: 8] != 8'd0) model_irq_status[2] = 1'b1;
                    if (cnt_error[8*link +: 8] != 8'd0)     model_irq_status[1] = 1'b1;
                end
                if (dropped[link]) model_irq_status[2] = 1'b1;
            end
            if (mark_update[0]) begin
                model_sync_lost = model_sync_lost + cnt_sync_lost;
                if (cnt_sync_lost != 8'd0) model_irq_status[3] = 1'b1;
            end
            model_events       = model_events + cnt_event;
            model_forced       = model_forced + forced;
            model_syncless     = model_syncless + cnt_syncless;
            model_out_of_range = model_out_of_range + cnt_out_of_range;
            model_frames       = model_frames + frame_done;
            if (frame_done) model_irq_status[0] = 1'b1;
            event_history[model_cycles[15:0]] = model_events;
            if (arm_start) arm_start_count = arm_start_count + 1;
            if (frame_command) frame_command_count = frame_command_count + 1;
        end
    end

    // ========================================================================
    // Ring access
    // ========================================================================

    reg [39:0] shifted_out;
    reg [31:0] read_data;

    // Both tasks start and end on a falling edge of ring_clk.
    task ring_shift;
        input [39:0] value;
        integer bit_index;
        begin
            for (bit_index = 39; bit_index >= 0; bit_index = bit_index - 1) begin
                ring_in = value[bit_index];
                shifted_out[bit_index] = ring_out;
                @(negedge ring_clk);
            end
        end
    endtask

    task ring_pulse;
        input integer edges;
        begin
            ring_load = 1'b1;
            repeat (edges) @(posedge ring_clk);
            @(negedge ring_clk);
            ring_load = 1'b0;
        end
    endtask

    task ring_write;
        input [5:0]  addr;
        input [31:0] data;
        begin
            ring_shift({COMMAND_WRITE, addr, data});
            ring_pulse(8);
        end
    endtask

    // Reads at the minimum ring_load length of eight edges.
    task ring_read;
        input [5:0] addr;
        begin
            ring_shift({COMMAND_READ, addr, 32'd0});
            ring_pulse(8);
            ring_shift(40'd0);
            read_data = shifted_out[31:0];
            if (shifted_out[39:32] != {COMMAND_READ, addr}) begin
                $display("ERROR read 0x%02h: command and address came back as 0x%02h", addr, shifted_out[39:32]);
                errors = errors + 1;
            end
        end
    endtask

    task check;
        input [255:0] name;
        input [31:0]  actual;
        input [31:0]  expected;
        begin
            if (actual !== expected) begin
                $display("ERROR %0s: 0x%08h, expected 0x%08h", name, actual, expected);
                errors = errors + 1;
            end
        end
    endtask

    task check_read;
        input [255:0] name;
        input [5:0]   addr;
        input [31:0]  expected;
        begin
            ring_read(addr);
            check(name, read_data, expected);
        end
    endtask

    // ========================================================================
    // Counter traffic
    // ========================================================================

    reg traffic = 1'b0;

    // Raises frame_done in exactly the cycle in which the status unit takes a
    // write request, for the clear-and-set test.
    reg frame_done_on_write = 1'b0;

    always @(negedge core_clk) begin
        if (traffic) begin
            taken            = $random(seed);
            dropped          = $random(seed) & $random(seed);
            mark_update      = $random(seed) & $random(seed);
            cnt_full_drop    = $random(seed) & $random(seed) & $random(seed);
            cnt_error        = $random(seed) & $random(seed) & $random(seed);
            cnt_discard      = $random(seed);
            cnt_sync_lost    = $random(seed) & $random(seed) & $random(seed);
            cnt_event        = $random(seed);
            cnt_syncless     = $random(seed);
            cnt_out_of_range = $random(seed);
            forced           = $random(seed);
            frame_done       = (($random(seed) & 63) == 0);
        end else begin
            taken            = 4'd0;
            dropped          = 4'd0;
            mark_update      = 4'd0;
            cnt_full_drop    = 32'd0;
            cnt_error        = 32'd0;
            cnt_discard      = 32'd0;
            cnt_sync_lost    = 8'd0;
            cnt_event        = 1'b0;
            cnt_syncless     = 1'b0;
            cnt_out_of_range = 1'b0;
            forced           = 1'b0;
            frame_done       = frame_done_on_write & u_status.write_request;
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    reg [31:0] cycles_before;
    reg [31:0] cycles_after;
    reg [31:0] snap_cycles;
    integer    snapshots;

    initial begin
        model_clear;

        // reset
        repeat (100) @(posedge ring_clk) ring_in = ~ring_in;
        check("ring_out in reset", {31'd0, ring_out}, 32'd0);
        check("irq in reset", {31'd0, irq}, 32'd0);
        rst_n = 1'b1;
        repeat (4) @(negedge ring_clk);

        // plain shift through the segment
        ring_shift(40'h96_1234_5678);
        ring_shift(40'h00_0000_0000);
        check("shift low", shifted_out[31:0], 32'h1234_5678);
        check("shift high", {24'd0, shifted_out[39:32]}, 32'h96);

        // reads at minimum ring_load
        check_read("ID", 6'h00, 32'h4C48_5355);
        check_read("unlisted", 6'h3F, 32'd0);
        check_read("COMMAND", 6'h02, 32'd0);
        ring_write(6'h00, 32'h0);
        check_read("ID after write", 6'h00, 32'h4C48_5355);

        // writes and saturation
        ring_write(6'h03, 32'hFFFF_FF3C);
        check("window output", {26'd0, window}, 32'd51);
        check_read("WINDOW", 6'h03, 32'd51);
        ring_write(6'h03, 32'd17);
        check_read("WINDOW 17", 6'h03, 32'd17);
        ring_write(6'h04, 32'hFFF2_ABCD);
        check("bin_offset", {14'd0, bin_offset}, 32'h2_ABCD);
        check("bin_shift", {28'd0, bin_shift}, 32'd10);
        check_read("BINNING", 6'h04, 32'h0A02_ABCD);
        ring_write(6'h04, 32'h0900_0100);
        check_read("BINNING 9", 6'h04, 32'h0900_0100);

        // arm written during the bank clear
        mark_valid = 4'b1010;
        ring_write(6'h01, 32'hFFFF_F5A1);
        check("arm during clear", {31'd0, arm}, 32'd0);
        check("link_enable", {28'd0, link_enable}, 32'hA);
        check("link_reset", {28'd0, link_reset}, 32'h5);
        check("link_clear", {28'd0, link_clear}, 32'h5);
        check_read("CONTROL", 6'h01, 32'h0000_05A1);
        check_read("STATE clearing", 6'h07, 32'h0000_0A02);
        wait (model_cycles >= 1030);
        @(negedge core_clk);
        clearing = 1'b0;
        repeat (3) @(posedge core_clk);
        check("arm after clear", {31'd0, arm}, 32'd1);
        check("arm_start pulses", arm_start_count, 32'd1);
        @(negedge ring_clk);
        check_read("STATE armed", 6'h07, 32'h0000_0A01);

        // command held for many edges executes once
        ring_shift({COMMAND_WRITE, 6'h02, 32'h0000_0001});
        ring_pulse(20);
        repeat (4) @(negedge ring_clk);
        check("frame_command pulses", frame_command_count, 32'd1);

        // snapshots in mid-traffic
        traffic = 1'b1;
        for (snapshots = 0; snapshots < 4; snapshots = snapshots + 1) begin
            repeat (150) @(negedge ring_clk);
            cycles_before = model_cycles;
            ring_write(6'h02, 32'h0000_0002);
            cycles_after = model_cycles;
            ring_read(6'h18);
            if (read_data < cycles_before || read_data > cycles_after || read_data > 32'd65535) begin
                $display("ERROR SNAP_CYCLES %0d outside %0d to %0d", read_data, cycles_before, cycles_after);
                errors = errors + 1;
            end else begin
                snap_cycles = read_data;
                check_read("SNAP_EVENTS", 6'h19, event_history[snap_cycles[15:0]]);
            end
        end
        traffic = 1'b0;
        repeat (20) @(negedge ring_clk);

        // counters after traffic
        check_read("HITS0", 6'h08, model_hits[0]);
        check_read("HITS1", 6'h09, model_hits[1]);
        check_read("HITS2", 6'h0A, model_hits[2]);
        check_read("HITS3", 6'h0B, model_hits[3]);
        check_read("DROPS0", 6'h0C, model_drops[0]);
        check_read("DROPS1", 6'h0D, model_drops[1]);
        check_read("DROPS2", 6'h0E, model_drops[2]);
        check_read("DROPS3", 6'h0F, model_drops[3]);
        check_read("EVENTS", 6'h10, model_events);
        check_read("FORCED", 6'h11, model_forced);
        check_read("SYNCLESS", 6'h12, model_syncless);
        check_read("OUT_OF_RANGE", 6'h13, model_out_of_range);
        check_read("FRAMES", 6'h14, model_frames);
        check_read("SYNC_LOST", 6'h15, model_sync_lost);
        check_read("LINK_ERRORS", 6'h16, model_link_errors);
        check_read("DISCARDS", 6'h17, model_discards);
        cycles_before = model_cycles;
        ring_read(6'h1A);
        cycles_after = model_cycles;
        if (read_data <= cycles_before || read_data >= cycles_after) begin
            $display("ERROR CYCLES 0x%08h outside %0d to %0d", read_data, cycles_before, cycles_after);
            errors = errors + 1;
        end

        // interrupt
        check_read("IRQ_STATUS", 6'h05, {24'd0, model_irq_status});
        check("irq masked", {31'd0, irq}, 32'd0);
        ring_write(6'h06, 32'hFFFF_FF01);
        check_read("IRQ_MASK", 6'h06, 32'h0000_0001);
        check("irq frame done", {31'd0, irq}, {31'd0, model_irq_status[0]});
        ring_write(6'h05, 32'h0000_00FF);
        check_read("IRQ_STATUS cleared", 6'h05, 32'd0);
        check("irq cleared", {31'd0, irq}, 32'd0);

        frame_done_on_write = 1'b1;
        ring_write(6'h05, 32'h0000_0001);
        frame_done_on_write = 1'b0;
        check_read("IRQ_STATUS clear and set", 6'h05, 32'h0000_0001);
        check("irq clear and set", {31'd0, irq}, 32'd1);
        ring_write(6'h05, 32'h0000_0001);
        check("irq after clear", {31'd0, irq}, 32'd0);

        ring_write(6'h06, 32'h0000_00F0);
        @(negedge core_clk);
        set_aside = 4'b0100;
        repeat (3) @(posedge core_clk);
        check("irq set aside", {31'd0, irq}, 32'd1);
        @(negedge ring_clk);
        check_read("IRQ_STATUS set aside", 6'h05, 32'h0000_0040);
        ring_write(6'h05, 32'h0000_0040);
        check_read("IRQ_STATUS level held", 6'h05, 32'd0);
        check("irq level held", {31'd0, irq}, 32'd0);

        // chip reset in mid-traffic
        traffic = 1'b1;
        ring_shift({COMMAND_WRITE, 6'h01, 32'h0000_0001});
        rst_n = 1'b0;
        #1;
        check("ring_out at reset", {31'd0, ring_out}, 32'd0);
        check("irq at reset", {31'd0, irq}, 32'd0);
        check("arm at reset", {31'd0, arm}, 32'd0);
        repeat (30) @(negedge ring_clk) ring_in = ~ring_in;
        check("ring_out held in reset", {31'd0, ring_out}, 32'd0);
        traffic = 1'b0;
        model_clear;
        rst_n = 1'b1;
        repeat (3) @(negedge ring_clk);
        check_read("ID after reset", 6'h00, 32'h4C48_5355);
        check_read("HITS0 after reset", 6'h08, 32'd0);
        check_read("CONTROL after reset", 6'h01, 32'd0);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #2000000;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
