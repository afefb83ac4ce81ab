// ============================================================================
// leine_hsu_tb.sv : self-checking chip testbench driven by case files
// ============================================================================

`timescale 1ns/1ps

module leine_hsu_tb;

    // ========================================================================
    // Case file layout
    // ========================================================================

    localparam integer STREAM_DEPTH  = 65536;
    localparam integer CONTROL_DEPTH = 8192;
    localparam integer IMAGE_DEPTH   = 65536;
    localparam integer FRAME_WORDS   = 8192;
    localparam integer ERROR_PRINTS  = 60;

    // link stream operations, bits 63:60
    localparam [3:0] L_END    = 4'h0;
    localparam [3:0] L_WORD   = 4'h1;
    localparam [3:0] L_RUN    = 4'h2;
    localparam [3:0] L_GAP    = 4'h3;
    localparam [3:0] L_BEAT   = 4'h4;
    localparam [3:0] L_PERIOD = 4'h5;
    localparam [3:0] L_STOP   = 4'h6;
    localparam [3:0] L_ALIGN  = 4'h7;
    localparam [3:0] L_PHASE  = 4'h8;
    localparam [3:0] L_DELAY  = 4'h9;

    // control operations, bits 127:120
    localparam [7:0] C_END     = 8'h00;
    localparam [7:0] C_UNTIL   = 8'h01;
    localparam [7:0] C_RESET   = 8'h02;
    localparam [7:0] C_WRITE   = 8'h03;
    localparam [7:0] C_READ    = 8'h04;
    localparam [7:0] C_ACC     = 8'h05;
    localparam [7:0] C_STROBE  = 8'h06;
    localparam [7:0] C_FRAME   = 8'h07;
    localparam [7:0] C_IRQ     = 8'h08;
    localparam [7:0] C_FIGURE  = 8'h09;
    localparam [7:0] C_QUIET   = 8'h0A;
    localparam [7:0] C_NOTE    = 8'h0B;
    localparam [7:0] C_RINGRST = 8'h0C;
    localparam [7:0] C_WAIT    = 8'h0D;
    localparam [7:0] C_LIMIT   = 8'h0F;
    localparam [7:0] C_FLUSH   = 8'h10;

    // fixed clock placement in ns at a 10 ns core period
    localparam real CORE_FIRST_EDGE = 5.0;
    localparam real RING_FIRST_EDGE = 10.0;
    localparam real RING_PERIOD     = 50.0;
    localparam real RING_DRIVE      = 5.0;

    // ========================================================================
    // Pads
    // ========================================================================

    reg        core_clk;
    reg        rst_n;
    reg        link_clk   [0:3];
    reg  [7:0] link_data  [0:3];
    reg        link_frame [0:3];
    reg        frame_strobe;
    reg        ring_clk;
    reg        ring_in;
    reg        ring_load;
    wire       rdo_clk;
    wire [7:0] rdo_data;
    wire       rdo_valid;
    wire       irq;
    wire       ring_out;

    leine_hsu dut (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .link0_clk    (link_clk[0]),
        .link0_data   (link_data[0]),
        .link0_frame  (link_frame[0]),
        .link1_clk    (link_clk[1]),
        .link1_data   (link_data[1]),
        .link1_frame  (link_frame[1]),
        .link2_clk    (link_clk[2]),
        .link2_data   (link_data[2]),
        .link2_frame  (link_frame[2]),
        .link3_clk    (link_clk[3]),
        .link3_data   (link_data[3]),
        .link3_frame  (link_frame[3]),
        .rdo_clk      (rdo_clk),
        .rdo_data     (rdo_data),
        .rdo_valid    (rdo_valid),
        .irq          (irq),
        .frame_strobe (frame_strobe),
        .ring_clk     (ring_clk),
        .ring_in      (ring_in),
        .ring_load    (ring_load),
        .ring_out     (ring_out),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (8'd0)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    string     test_name;
    real       period_ns;
    real       scale;
    integer    errors;
    longint    cycle;
    longint    ring_edges;

    reg [63:0]  stream  [0:4*STREAM_DEPTH-1];
    reg [127:0] control [0:CONTROL_DEPTH-1];
    reg [63:0]  images  [0:IMAGE_DEPTH-1];

    // reset and ring events that the link streams align to
    integer    reset_falls;
    integer    reset_rises;
    real       reset_fall_time;
    real       reset_rise_time;
    longint    cycle_at_rise;
    longint    ring_edges_at_rise;
    integer    ring_execs;
    real       ring_exec_time;
    longint    ring_exec_cycle;

    // pending ring read, checked while the next segment shifts in
    reg        pending_read;
    reg [5:0]  pending_addr;
    reg [31:0] pending_expect;
    reg [31:0] pending_mask;
    reg [31:0] pending_flags;
    longint    pending_cycle;
    integer    pending_resets;
    reg        ring_sample;
    reg        ring_align_reset;

    longint    acc [0:15];
    real       delay_low_ps  [0:3];
    real       delay_step_ps [0:3];
    integer    delay_steps   [0:3];
    real       watchdog_ns;
    real       background_delay_ps;
    real       background_low_ps;

    // readout capture
    reg [31:0] frame_now  [0:FRAME_WORDS-1];
    reg [31:0] frame_held [0:FRAME_WORDS-1];
    reg [31:0] image_low  [0:FRAME_WORDS-1];
    reg [31:0] image_high [0:FRAME_WORDS-1];
    reg [31:0] image_sum_low  [0:FRAME_WORDS-1];
    reg [31:0] image_sum_high [0:FRAME_WORDS-1];
    integer    frame_words;
    integer    frame_bytes;
    reg [31:0] frame_word;
    integer    frames_done;
    integer    frames_requested;
    longint    request_cycle;
    longint    first_byte_cycle;
    longint    last_byte_cycle;
    reg        rdo_allowed;
    integer    rdo_edges_since_request;
    reg        rdo_sample_valid;
    reg [7:0]  rdo_sample_data;
    reg        rdo_sample_ready;
    reg        rdo_stray;
    reg        rdo_stray_byte;
    reg        judging;
    integer    reset_low_edges;
    real       rdo_sample_time;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= ERROR_PRINTS)
            $display("ERROR t=%0.3f ns cycle %0d: %s", $realtime, cycle, message);
        if (errors == ERROR_PRINTS)
            $display("ERROR further errors are counted but not printed");
    endtask

    // ========================================================================
    // Case files and clocks
    // ========================================================================

    task automatic run_core_clock();
        #(CORE_FIRST_EDGE * scale);
        forever begin
            core_clk = 1'b1;
            cycle = cycle + 1;
            #(period_ns / 2.0);
            core_clk = 1'b0;
            #(period_ns / 2.0);
        end
    endtask

    // ring_clk runs at 20 MHz, its edges apart from the core edges
    task automatic run_ring_clock();
        #(RING_FIRST_EDGE * scale);
        forever begin
            ring_clk = 1'b1;
            ring_edges = ring_edges + 1;
            #(RING_PERIOD * scale / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD * scale / 2.0);
        end
    endtask

    // the board samples ring_out at the rising edge; take it half a cycle ahead
    always @(negedge ring_clk)
        ring_sample = ring_out;

    // ========================================================================
    // Link drivers
    // ========================================================================

    // a beat changes a drawn delay after the rising edge, on a grid of delay_step_ps from delay_low_ps;
    // a coarse grid keeps the number of distinct time steps, each a full evaluation, small
    task automatic link_beat(input integer n, input real period_ps, inout reg [31:0] lfsr,
                             input reg frame_bit, input reg [7:0] value);
        real delay_ps;
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        delay_ps = delay_low_ps[n] + delay_step_ps[n] * (lfsr[15:8] % delay_steps[n]);
        link_clk[n] = 1'b1;
        #(delay_ps * scale / 1000.0);
        link_frame[n] = frame_bit;
        link_data[n] = value;
        #((period_ps / 2.0 - delay_ps) * scale / 1000.0);
        link_clk[n] = 1'b0;
        #(period_ps / 2.0 * scale / 1000.0);
    endtask

    task automatic link_gap(input integer n, input real period_ps, inout reg [31:0] lfsr);
        link_beat(n, period_ps, lfsr, 1'b0, lfsr[27:20]);
    endtask

    task automatic link_word(input integer n, input real period_ps, inout reg [31:0] lfsr, input reg [31:0] word);
        link_beat(n, period_ps, lfsr, 1'b1, word[31:24]);
        link_beat(n, period_ps, lfsr, 1'b0, word[23:16]);
        link_beat(n, period_ps, lfsr, 1'b0, word[15:8]);
        link_beat(n, period_ps, lfsr, 1'b0, word[7:0]);
    endtask

    task automatic link_run(input integer n);
        integer    pc;
        reg [63:0] op;
        real       period_ps;
        reg [31:0] lfsr;
        reg [31:0] word;
        reg [17:0] stamp;
        integer    count;
        integer    edges;
        integer    target;
        real       event_time;
        pc = n * STREAM_DEPTH;
        period_ps = 10000.0;
        delay_low_ps[n] = 2000.0;
        delay_step_ps[n] = 0.0;
        delay_steps[n] = 1;
        lfsr = 32'h1D872B41 ^ (n * 32'h01010101);
        forever begin
            op = stream[pc];
            case (op[63:60])
                L_PHASE: begin
                    #(op[31:0] * scale / 1000.0);
                    pc = pc + 1;
                end
                L_WORD: begin
                    link_word(n, period_ps, lfsr, op[31:0]);
                    pc = pc + 1;
                end
                L_RUN: begin
                    word = op[31:0];
                    stamp = word[25:8];
                    for (count = 0; count < op[59:44]; count++) begin
                        word[25:8] = stamp;
                        link_word(n, period_ps, lfsr, word);
                        stamp = stamp + op[43:32];
                    end
                    pc = pc + 1;
                end
                L_GAP: begin
                    repeat (op[31:0]) link_gap(n, period_ps, lfsr);
                    pc = pc + 1;
                end
                L_BEAT: begin
                    link_beat(n, period_ps, lfsr, op[8], op[7:0]);
                    pc = pc + 1;
                end
                L_PERIOD: begin
                    period_ps = op[31:0];
                    pc = pc + 1;
                end
                L_DELAY: begin
                    // data delay from op[15:0] to op[31:16] ps in steps of op[43:32] ps
                    delay_low_ps[n] = op[15:0];
                    delay_step_ps[n] = op[43:32];
                    delay_steps[n] = (op[43:32] == 0) ? 1 : (op[31:16] - op[15:0]) / op[43:32] + 1;
                    pc = pc + 1;
                end
                L_STOP: begin
                    #(op[31:0] * scale / 1000.0);
                    pc = pc + 1;
                end
                L_ALIGN: begin
                    // the first beat of the next word is sampled on the edge named here
                    target = op[31:0];
                    if (op[35:32] == 4'd0) begin
                        while (cycle < target) link_gap(n, period_ps, lfsr);
                    end else begin
                        if ((op[35:32] == 4'd1 && ring_execs >= target) || (op[35:32] == 4'd2 && reset_rises >= target))
                            fail($sformatf("link %0d reached its alignment after the event it waits for", n));
                        edges = 0;
                        forever begin
                            if (op[35:32] == 4'd1 && ring_execs >= target) begin
                                event_time = ring_exec_time;
                                if (event_time < $realtime) edges = edges + 1;
                            end
                            if (op[35:32] == 4'd2 && reset_rises >= target) begin
                                event_time = reset_rise_time;
                                if (event_time < $realtime) edges = edges + 1;
                            end
                            if (edges == op[47:40] - 1) break;
                            link_gap(n, period_ps, lfsr);
                        end
                    end
                    pc = pc + 1;
                end
                default: begin
                    link_gap(n, period_ps, lfsr);
                end
            endcase
        end
    endtask

    // ========================================================================
    // Readout capture
    // ========================================================================

    always @(negedge rdo_clk) begin
        rdo_sample_valid = rdo_valid;
        rdo_sample_data = rdo_data;
        rdo_sample_ready = 1'b1;
        rdo_sample_time = $realtime;
    end

    // The power-up state is random until the first core_clk edge in reset, so outputs are judged
    // only from the core_clk edge after two falling edges with rst_n low.
    always @(negedge core_clk) begin
        if (!rst_n && reset_low_edges < 2)
            reset_low_edges = reset_low_edges + 1;
        if (reset_low_edges >= 2)
            judging = 1'b1;
    end

    // a stray readout is reported once until the next request or reset
    always @(posedge rdo_clk) begin
        if (judging) begin
            if (!rdo_allowed && !rdo_stray) begin
                fail("rdo_clk runs while no frame is requested or sent");
                rdo_stray = 1'b1;
            end
            rdo_edges_since_request = rdo_edges_since_request + 1;
            // only a sample from the half cycle just before this edge is the board's
            if (rdo_sample_ready && rdo_sample_valid && $realtime - rdo_sample_time < 0.75 * period_ns)
                take_byte(rdo_sample_data);
        end
        rdo_sample_ready = 1'b0;
    end

    task automatic take_byte(input reg [7:0] value);
        if (!rdo_allowed || frames_done >= frames_requested) begin
            if (!rdo_stray_byte)
                fail($sformatf("readout byte %02h with no frame requested", value));
            rdo_stray_byte = 1'b1;
            return;
        end
        if (frame_words == 0 && frame_bytes == 0) begin
            first_byte_cycle = cycle;
            if (rdo_edges_since_request < 2)
                fail("the first frame byte is sampled on the first rdo_clk edge");
        end
        frame_word[8*frame_bytes +: 8] = value;
        frame_bytes = frame_bytes + 1;
        if (frame_bytes == 4) begin
            frame_now[frame_words] = frame_word;
            frame_words = frame_words + 1;
            frame_bytes = 0;
        end
        if (frame_words == FRAME_WORDS) begin
            frame_words = 0;
            frames_done = frames_done + 1;
            last_byte_cycle = cycle;
            if (frames_done >= frames_requested)
                rdo_allowed = 1'b0;
        end
    endtask

    // ========================================================================
    // Reset watch
    // ========================================================================

    always @(posedge core_clk) begin
        if (judging && !rst_n && ($realtime - reset_fall_time) > 20.0 * scale) begin
            if (rdo_valid !== 1'b0)
                fail("rdo_valid is not low in reset");
            if (irq !== 1'b0)
                fail("irq is not low in reset");
            if (ring_out !== 1'b0)
                fail("ring_out is not low in reset");
        end
    end

    task automatic pulse_reset(input real delay_ps, input real low_ps);
        if (delay_ps < 0.0)
            fail("a reset step has a negative delay");
        else
            #(delay_ps * scale / 1000.0);
        rst_n = 1'b0;
        rdo_sample_ready = 1'b0;
        rdo_stray = 1'b0;
        rdo_stray_byte = 1'b0;
        reset_falls = reset_falls + 1;
        reset_fall_time = $realtime;
        rdo_allowed = 1'b0;
        frames_requested = frames_done;
        frame_words = 0;
        frame_bytes = 0;
        #(low_ps * scale / 1000.0);
        rst_n = 1'b1;
        reset_rise_time = $realtime;
        reset_rises = reset_rises + 1;
        cycle_at_rise = cycle;
        ring_edges_at_rise = ring_edges;
    endtask

    // ========================================================================
    // Register ring
    // ========================================================================

    task automatic check_read(input reg [39:0] segment);
        longint value;
        longint since_reset;
        if (!pending_read)
            return;
        pending_read = 1'b0;
        if (pending_resets != reset_falls)
            return;
        if (segment[39:38] !== 2'b10 || segment[37:32] !== pending_addr)
            fail($sformatf("ring read of %02h returned command %b address %02h", pending_addr, segment[39:38], segment[37:32]));
        value = segment[31:0];
        if (pending_flags[4]) begin
            if (pending_flags[5])
                acc[pending_flags[3:0]] = acc[pending_flags[3:0]] - value;
            else
                acc[pending_flags[3:0]] = acc[pending_flags[3:0]] + value;
        end
        if (pending_flags[7]) begin
            since_reset = pending_cycle - cycle_at_rise;
            if (value - since_reset < $signed(pending_expect) || value - since_reset > $signed(pending_mask))
                fail($sformatf("register %02h reads %0d, %0d core cycles after reset at its execution", pending_addr, value, since_reset));
        end else if (pending_flags[6]) begin
            if (value < pending_expect || value > pending_mask)
                fail($sformatf("register %02h reads %0d, expected %0d to %0d", pending_addr, value, pending_expect, pending_mask));
        end else if (pending_mask == 32'd0) begin
            $display("register %02h reads %0d", pending_addr, value);
        end else if ((segment[31:0] & pending_mask) !== (pending_expect & pending_mask)) begin
            fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", pending_addr, segment[31:0], pending_expect, pending_mask));
        end
    endtask

    task automatic ring_op(input reg [1:0] command, input reg [5:0] addr, input reg [31:0] data, input integer load_cycles);
        reg [39:0] segment;
        reg [39:0] captured;
        segment = {command, addr, data};
        if (ring_align_reset) begin
            // first shifting edge is the fourth ring edge after rst_n rises
            ring_align_reset = 1'b0;
            while (ring_edges < ring_edges_at_rise + 3) @(posedge ring_clk);
            if (ring_edges != ring_edges_at_rise + 3)
                fail("the ring access after reset started late");
        end else begin
            @(posedge ring_clk);
        end
        for (int i = 39; i >= 0; i--) begin
            #(RING_DRIVE * scale);
            ring_load = 1'b0;
            ring_in = segment[i];
            @(posedge ring_clk);
            captured[i] = ring_sample;
        end
        #(RING_DRIVE * scale);
        ring_load = 1'b1;
        ring_in = 1'b0;
        @(posedge ring_clk);
        ring_exec_time = $realtime;
        ring_exec_cycle = cycle;
        ring_execs = ring_execs + 1;
        check_read(captured);
        if (load_cycles < 2) begin
            // a single-cycle load ends here; the idle segment may shift
            #(RING_DRIVE * scale);
            ring_load = 1'b0;
        end else begin
            repeat (load_cycles - 2) @(posedge ring_clk);
        end
    endtask

    // ========================================================================
    // Frame checks
    // ========================================================================

    // image 0xFD is no bound at all
    task automatic build_image(input reg [7:0] id, input integer which);
        for (int w = 0; w < FRAME_WORDS; w++) begin
            case (which)
                0: image_low[w] = 32'h0;
                1: image_high[w] = (id == 8'hFD) ? 32'hFFFFFFFF : 32'h0;
                2: image_sum_low[w] = 32'h0;
                default: image_sum_high[w] = (id == 8'hFD) ? 32'hFFFFFFFF : 32'h0;
            endcase
        end
        if (id == 8'hFD)
            return;
        for (int i = 0; i < IMAGE_DEPTH && images[i][63:56] != 8'hFF; i++) begin
            if (images[i][63:56] == id) begin
                case (which)
                    0: image_low[images[i][44:32]] = images[i][31:0];
                    1: image_high[images[i][44:32]] = images[i][31:0];
                    2: image_sum_low[images[i][44:32]] = images[i][31:0];
                    default: image_sum_high[images[i][44:32]] = images[i][31:0];
                endcase
            end
        end
    endtask

    function automatic bit in_bounds(input reg [31:0] value, input reg [31:0] low, input reg [31:0] high);
        return value[15:0] >= low[15:0] && value[15:0] <= high[15:0]
            && value[31:16] >= low[31:16] && value[31:16] <= high[31:16];
    endfunction

    task automatic compare_frame(input reg [7:0] mode, input reg [31:0] ids, input integer words, input reg [4:0] total);
        integer wrong;
        reg [31:0] sum;
        longint counts;
        build_image(ids[31:24], 0);
        build_image(ids[23:16], 1);
        if (mode == 2) begin
            build_image(ids[15:8], 2);
            build_image(ids[7:0], 3);
        end
        wrong = 0;
        counts = 0;
        for (int w = 0; w < words; w++) begin
            counts = counts + frame_now[w][15:0] + frame_now[w][31:16];
            sum[15:0] = frame_held[w][15:0] + frame_now[w][15:0];
            sum[31:16] = frame_held[w][31:16] + frame_now[w][31:16];
            if (!in_bounds(frame_now[w], image_low[w], image_high[w])) begin
                wrong = wrong + 1;
                if (wrong <= 12)
                    fail($sformatf("frame %0d word %0d (pixel %0d, bins %0d and %0d) is %08h, expected %08h to %08h",
                                   frames_done, w, (w / 1024) * 8 + w % 8, 2 * ((w / 8) % 128), 2 * ((w / 8) % 128) + 1,
                                   frame_now[w], image_low[w], image_high[w]));
            end else if (mode == 2 && !in_bounds(sum, image_sum_low[w], image_sum_high[w])) begin
                wrong = wrong + 1;
                if (wrong <= 12)
                    fail($sformatf("frames %0d and %0d word %0d (pixel %0d, bins %0d and %0d) add up to %08h, expected %08h to %08h",
                                   frames_done - 1, frames_done, w, (w / 1024) * 8 + w % 8, 2 * ((w / 8) % 128),
                                   2 * ((w / 8) % 128) + 1, sum, image_sum_low[w], image_sum_high[w]));
            end
            if (mode == 1)
                frame_held[w] = frame_now[w];
        end
        if (total[4])
            acc[total[3:0]] = acc[total[3:0]] + counts;
        if (wrong > 12)
            fail($sformatf("frame %0d has %0d wrong words in all", frames_done, wrong));
        else if (wrong == 0)
            $display("frame %0d checked, %0d words", frames_done, words);
    endtask

    task automatic run_watchdog();
        #(watchdog_ns);
        fail("watchdog: the case ran past its time limit");
        $display("BENCH FAIL %0d errors in %s", errors, test_name);
        $finish;
    endtask

    task automatic request_frame();
        rdo_stray = 1'b0;
        rdo_stray_byte = 1'b0;
        frames_requested = frames_done + 1;
        request_cycle = cycle;
        rdo_edges_since_request = 0;
        rdo_allowed = 1'b1;
    endtask

    // ========================================================================
    // Control sequence
    // ========================================================================

    task automatic run_control();
        integer pc;
        reg [127:0] op;
        reg [7:0] code;
        longint limit;
        pc = 0;
        forever begin
            op = control[pc];
            code = op[127:120];
            pc = pc + 1;
            case (code)
                C_LIMIT: begin
                    // forked steps start once this process waits, so their values go by variables
                    watchdog_ns = op[31:0] * 1000.0 * scale;
                    fork
                        run_watchdog();
                    join_none
                end
                C_NOTE: begin
                    $display("step %0d at %0.3f us, cycle %0d", op[31:0], $realtime / 1000.0, cycle);
                end
                C_UNTIL: begin
                    if (cycle > op[31:0])
                        fail($sformatf("the schedule slipped: cycle %0d was due at cycle %0d", cycle, op[31:0]));
                    while (cycle < op[31:0]) @(posedge core_clk);
                end
                C_WAIT: begin
                    repeat (op[31:0]) @(posedge core_clk);
                end
                C_RESET: begin
                    background_delay_ps = op[95:64];
                    background_low_ps = op[31:0];
                    if (op[112])
                        fork
                            pulse_reset(background_delay_ps, background_low_ps);
                        join_none
                    else
                        pulse_reset(background_delay_ps, background_low_ps);
                end
                C_RINGRST: begin
                    ring_align_reset = 1'b1;
                end
                C_WRITE: begin
                    ring_op(2'b01, op[117:112], op[31:0], op[111:96]);
                    if (op[64])
                        request_frame();
                end
                C_READ: begin
                    ring_op(2'b10, op[117:112], 32'd0, op[111:96]);
                    pending_read = 1'b1;
                    pending_addr = op[117:112];
                    pending_expect = op[31:0];
                    pending_mask = op[63:32];
                    pending_flags = op[95:64];
                    pending_cycle = ring_exec_cycle;
                    pending_resets = reset_falls;
                end
                C_ACC: begin
                    if (acc[op[67:64]] < $signed(op[31:0]) || acc[op[67:64]] > $signed(op[63:32]))
                        fail($sformatf("sum %0d is %0d, expected %0d to %0d", op[67:64], acc[op[67:64]],
                                       $signed(op[31:0]), $signed(op[63:32])));
                    acc[op[67:64]] = 0;
                end
                C_STROBE: begin
                    #(op[63:32] * scale / 1000.0);
                    if (op[64])
                        request_frame();
                    frame_strobe = 1'b1;
                    #(op[31:0] * scale / 1000.0);
                    frame_strobe = 1'b0;
                    #(op[31:0] * scale / 1000.0);
                end
                C_FRAME: begin
                    limit = op[63:32];
                    if (op[111:96] != 0) begin
                        while (frame_words < op[111:96] && frames_done < frames_requested && cycle - request_cycle <= limit)
                            @(posedge core_clk);
                        if (frame_words < op[111:96] && frames_done < frames_requested)
                            fail($sformatf("frame prefix of %0d words not received within %0d cycles", op[111:96], limit));
                        else
                            compare_frame(op[119:112], op[31:0], op[111:96], op[68:64]);
                    end else begin
                        while (frames_done < frames_requested && cycle - request_cycle <= limit)
                            @(posedge core_clk);
                        if (frames_done < frames_requested)
                            fail($sformatf("frame not complete %0d cycles after its request (%0d words)", limit, frame_words));
                        else begin
                            $display("frame %0d: first byte %0d, last byte %0d cycles after the request",
                                     frames_done, first_byte_cycle - request_cycle, last_byte_cycle - request_cycle);
                            compare_frame(op[119:112], op[31:0], FRAME_WORDS, op[68:64]);
                        end
                    end
                end
                C_IRQ: begin
                    if (irq !== op[0])
                        fail($sformatf("irq is %b, expected %b", irq, op[0]));
                end
                C_FIGURE: begin
                    if (acc[op[67:64]] < 20000)
                        fail($sformatf("throughput measured over %0d cycles only", acc[op[67:64]]));
                    else
                        $display("FIGURE events_per_kcycle %0.2f", 1000.0 * acc[op[3:0]] / acc[op[67:64]]);
                    $display("events %0d over %0d cycles", acc[op[3:0]], acc[op[67:64]]);
                    acc[op[67:64]] = 0;
                    acc[op[3:0]] = 0;
                end
                C_FLUSH: begin
                    // shifts the last read out of the segment
                    ring_op(2'b00, 6'd0, 32'd0, 1);
                end
                C_QUIET: begin
                    repeat (op[31:0]) begin
                        @(posedge core_clk);
                        if (rdo_valid !== 1'b0)
                            fail("rdo_valid is high while no frame is sent");
                    end
                end
                C_END: begin
                    if (pending_read)
                        ring_op(2'b00, 6'd0, 32'd0, 1);
                    if (errors == 0) begin
                        $display("%s: all checks passed at %0.3f us", test_name, $realtime / 1000.0);
                        $display("BENCH PASS");
                    end else begin
                        $display("BENCH FAIL %0d errors in %s", errors, test_name);
                    end
                    $finish;
                end
                default: begin
                    fail($sformatf("unknown control operation %02h at step %0d", code, pc - 1));
                end
            endcase
        end
    endtask

    // ========================================================================
    // Start: every variable is set here, ahead of the clocks and drivers
    // ========================================================================

    initial begin
        core_clk = 1'b0;
        rst_n = 1'b0;
        frame_strobe = 1'b0;
        ring_clk = 1'b0;
        ring_in = 1'b0;
        ring_load = 1'b1;
        errors = 0;
        cycle = 0;
        ring_edges = 0;
        reset_falls = 1;
        reset_rises = 0;
        reset_fall_time = 0.0;
        reset_rise_time = 0.0;
        cycle_at_rise = 0;
        ring_edges_at_rise = 0;
        ring_execs = 0;
        ring_exec_time = 0.0;
        ring_exec_cycle = 0;
        pending_read = 1'b0;
        pending_addr = 6'd0;
        pending_expect = 32'd0;
        pending_mask = 32'd0;
        pending_flags = 32'd0;
        pending_cycle = 0;
        pending_resets = 0;
        ring_sample = 1'b0;
        ring_align_reset = 1'b0;
        watchdog_ns = 0.0;
        background_delay_ps = 0.0;
        background_low_ps = 0.0;
        frame_words = 0;
        frame_bytes = 0;
        frame_word = 32'd0;
        frames_done = 0;
        frames_requested = 0;
        request_cycle = 0;
        first_byte_cycle = 0;
        last_byte_cycle = 0;
        rdo_allowed = 1'b0;
        rdo_edges_since_request = 0;
        rdo_sample_valid = 1'b0;
        rdo_sample_data = 8'd0;
        rdo_sample_ready = 1'b0;
        rdo_stray = 1'b0;
        rdo_stray_byte = 1'b0;
        rdo_sample_time = 0.0;
        judging = 1'b0;
        reset_low_edges = 0;
        for (int i = 0; i < 16; i++) acc[i] = 0;
        for (int n = 0; n < 4; n++) begin
            link_clk[n] = 1'b0;
            link_data[n] = 8'd0;
            link_frame[n] = 1'b0;
            delay_low_ps[n] = 2000.0;
            delay_step_ps[n] = 0.0;
            delay_steps[n] = 1;
        end
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 10.0;
        scale = period_ns / 10.0;
        for (int i = 0; i < 4 * STREAM_DEPTH; i++) stream[i] = 64'd0;
        for (int i = 0; i < CONTROL_DEPTH; i++) control[i] = 128'd0;
        for (int i = 0; i < IMAGE_DEPTH; i++) images[i] = {8'hFF, 56'd0};
        for (int n = 0; n < 4; n++)
            $readmemh($sformatf("tests/cases/%s.link%0d.hex", test_name, n), stream, n * STREAM_DEPTH);
        $readmemh($sformatf("tests/cases/%s.control.hex", test_name), control);
        $readmemh($sformatf("tests/cases/%s.frames.hex", test_name), images);
        fork
            run_core_clock();
            run_ring_clock();
            link_run(0);
            link_run(1);
            link_run(2);
            link_run(3);
            run_control();
        join_none
    end

endmodule
