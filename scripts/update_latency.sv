// ============================================================================
// update_latency.sv : E0 to bank write latency around the chip testbench
// ============================================================================

`timescale 1ns/1ps

module update_latency;

    localparam integer BANKS   = 8;
    localparam integer TIMEOUT = 64;

    leine_hsu_tb bench ();

    // ========================================================================
    // Core edges
    // ========================================================================

    // Everything is sampled on the falling edge, half a period after the
    // rising edge that set it, so no sample races a clock gate.
    wire core_clk;
    assign core_clk = bench.dut.u_core.core_clk;

    longint edges;

    initial edges = 0;

    always @(posedge core_clk)
        edges = edges + 1;

    // ========================================================================
    // Events at E0
    // ========================================================================

    typedef struct {
        longint   edge_number;
        bit [9:0] address;
        bit       half;
    } event_entry;

    event_entry in_flight [BANKS][$];

    wire       e0_valid;
    wire [5:0] e0_pixel;
    wire [7:0] e0_bin;

    assign e0_valid = bench.dut.u_core.u_binner.e0_valid;
    assign e0_pixel = bench.dut.u_core.u_binner.e0_pixel;
    assign e0_bin   = bench.dut.u_core.u_binner.e0_bin;

    always @(negedge core_clk) begin
        event_entry entry;
        if (e0_valid === 1'b1) begin
            entry.edge_number = edges;
            entry.address     = {e0_pixel[5:3], e0_bin[7:1]};
            entry.half        = e0_bin[0];
            in_flight[e0_pixel[2:0]].push_back(entry);
        end
    end

    // ========================================================================
    // Port B writes
    // ========================================================================

    integer counted   [BANKS];
    integer clears    [BANKS];
    integer lowest    [BANKS];
    integer highest   [BANKS];
    integer lost;
    integer stopped;

    initial begin
        for (int b = 0; b < BANKS; b++) begin
            counted[b] = 0;
            clears[b]  = 0;
            lowest[b]  = 1000000;
            highest[b] = 0;
        end
        lost = 0;
        stopped = 0;
    end

    // A write matches the oldest event on its address. A read-and-clear
    // writes zero, which no count write can, so zero words are clears.
    task automatic take_write(input int bank, input longint write_edge, input bit [9:0] address,
                              input bit [31:0] data);
        int latency;
        int found;
        found = -1;
        for (int i = 0; i < in_flight[bank].size(); i++) begin
            if (found < 0 && in_flight[bank][i].address == address) begin
                if (in_flight[bank][i].half ? data[31:16] != 16'd0 : data[15:0] != 16'd0)
                    found = i;
            end
        end
        if (data == 32'd0 || found < 0) begin
            clears[bank] = clears[bank] + 1;
        end else begin
            latency = int'(write_edge - in_flight[bank][found].edge_number);
            in_flight[bank].delete(found);
            counted[bank] = counted[bank] + 1;
            if (latency < lowest[bank])
                lowest[bank] = latency;
            if (latency > highest[bank])
                highest[bank] = latency;
        end
    endtask

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_watch
            wire        port_clk;
            wire        port_select;
            wire        port_write;
            wire [9:0]  port_address;
            wire [31:0] port_data;
            reg         armed;
            reg         clocked;
            reg [9:0]   armed_address;
            reg [31:0]  armed_data;

            assign port_clk     = bench.dut.u_core.g_bank[b].u_bank.u_sram.u_macro.B_CLK;
            assign port_select  = bench.dut.u_core.g_bank[b].u_bank.u_sram.u_macro.B_MEN;
            assign port_write   = bench.dut.u_core.g_bank[b].u_bank.u_sram.u_macro.B_WEN;
            assign port_address = bench.dut.u_core.g_bank[b].u_bank.u_sram.u_macro.B_ADDR;
            assign port_data    = bench.dut.u_core.g_bank[b].u_bank.u_sram.u_macro.B_DIN;

            initial begin
                armed = 1'b0;
                clocked = 1'b0;
            end

            always @(posedge port_clk)
                clocked = 1'b1;

            // Pins seen on a falling edge are written on the next rising edge,
            // provided the bank clock gate passes it.
            always @(negedge core_clk) begin
                if (armed) begin
                    if (clocked)
                        take_write(b, edges, armed_address, armed_data);
                    else
                        stopped = stopped + 1;
                end
                armed = (port_select === 1'b1) && (port_write === 1'b1);
                armed_address = port_address;
                armed_data = port_data;
                clocked = 1'b0;

                // Events whose count never came
                while (in_flight[b].size() > 0 && edges - in_flight[b][0].edge_number > TIMEOUT) begin
                    lost = lost + 1;
                    in_flight[b].pop_front();
                end
            end
        end
    endgenerate

    // ========================================================================
    // Summary
    // ========================================================================

    final begin
        for (int k = 0; k < BANKS; k++)
            $display("LATENCY bank %0d events %0d clears %0d min %0d max %0d",
                     k, counted[k], clears[k], counted[k] > 0 ? lowest[k] : 0, highest[k]);
        $display("LATENCY lost %0d stopped %0d", lost, stopped);
    end

endmodule
