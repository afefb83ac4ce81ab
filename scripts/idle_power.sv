// ============================================================================
// idle_power.sv : pin recorder and replay for activity files
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Recorder around the chip testbench
// ============================================================================

// Tracing the testbench stops the simulator's compiler with an internal
// error in its forked tasks. Its run therefore only records the chip's
// input pins, and the replay below drives them into a traced netlist.
module idle_power;

    leine_hsu_tb bench ();

    longint cycle;
    longint first_cycle;
    longint last_cycle;
    string  file;
    integer channel;
    real    start_ns;

    wire [45:0] pins;

    assign pins = {bench.dut.core_clk, bench.dut.rst_n,
                   bench.dut.link0_clk, bench.dut.link0_frame, bench.dut.link0_data,
                   bench.dut.link1_clk, bench.dut.link1_frame, bench.dut.link1_data,
                   bench.dut.link2_clk, bench.dut.link2_frame, bench.dut.link2_data,
                   bench.dut.link3_clk, bench.dut.link3_frame, bench.dut.link3_data,
                   bench.dut.frame_strobe, bench.dut.ring_clk, bench.dut.ring_in, bench.dut.ring_load};

    initial begin
        if (!$value$plusargs("first_cycle=%d", first_cycle))
            first_cycle = 0;
        if (!$value$plusargs("last_cycle=%d", last_cycle))
            last_cycle = 0;
        if (!$value$plusargs("pins=%s", file))
            file = "pins.txt";
        channel = $fopen(file, "w");
        start_ns = 0.0;
        cycle = 0;
    end

    always @(pins)
        $fwrite(channel, "%0d %h\n", longint'($realtime * 1000.0), pins);

    // Counted as the testbench counts, from one at the first rising edge
    always @(posedge bench.dut.core_clk) begin
        cycle = cycle + 1;
        if (cycle == first_cycle)
            start_ns = $realtime;
        if (cycle == last_cycle) begin
            $display("WINDOW cycles %0d to %0d, %0.1f ns to %0.1f ns",
                     first_cycle, last_cycle, start_ns, $realtime);
            $fclose(channel);
            $finish;
        end
    end

endmodule

// ============================================================================
// Replay into the traced netlist
// ============================================================================

module idle_power_replay;

    reg [45:0] pins;
    wire [7:0] rdo_data;
    wire       rdo_clk;
    wire       rdo_valid;
    wire       irq;
    wire       ring_out;

    leine_hsu dut (
        .core_clk     (pins[45]),
        .rst_n        (pins[44]),
        .link0_clk    (pins[43]),
        .link0_frame  (pins[42]),
        .link0_data   (pins[41:34]),
        .link1_clk    (pins[33]),
        .link1_frame  (pins[32]),
        .link1_data   (pins[31:24]),
        .link2_clk    (pins[23]),
        .link2_frame  (pins[22]),
        .link2_data   (pins[21:14]),
        .link3_clk    (pins[13]),
        .link3_frame  (pins[12]),
        .link3_data   (pins[11:4]),
        .frame_strobe (pins[3]),
        .ring_clk     (pins[2]),
        .ring_in      (pins[1]),
        .ring_load    (pins[0]),
        .rdo_clk      (rdo_clk),
        .rdo_data     (rdo_data),
        .rdo_valid    (rdo_valid),
        .irq          (irq),
        .ring_out     (ring_out),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (8'd0)
    );

    string  file;
    string  saif;
    integer channel;
    integer fields;
    longint change_ps;
    longint now_ps;
    longint first_ps;
    longint last_ps;
    reg [45:0] value;

    initial begin
        if (!$value$plusargs("pins=%s", file))
            file = "pins.txt";
        if (!$value$plusargs("saif=%s", saif))
            saif = "activity.saif";
        if (!$value$plusargs("first_ps=%d", first_ps))
            first_ps = 0;
        if (!$value$plusargs("last_ps=%d", last_ps))
            last_ps = 0;
        pins = 46'd0;
        now_ps = 0;
        channel = $fopen(file, "r");
        if (channel == 0) begin
            $display("REPLAY FAIL cannot open %s", file);
            $finish;
        end
        fields = $fscanf(channel, "%d %h\n", change_ps, value);
        while (fields == 2) begin
            if (change_ps > now_ps) begin
                #((change_ps - now_ps) / 1000.0);
                now_ps = change_ps;
            end
            pins = value;
            fields = $fscanf(channel, "%d %h\n", change_ps, value);
        end
        $display("REPLAY FAIL pin record ends at %0d ps, before the window", now_ps);
        $finish;
    end

    initial begin
        #(first_ps / 1000.0);
        $dumpfile(saif);
        $dumpvars(0, dut);
        #((last_ps - first_ps) / 1000.0);
        $display("REPLAY PASS %0d ps to %0d ps", first_ps, last_ps);
        $finish;
    end

endmodule
