// ============================================================================
// leine_hsu.v : chip top, pad ring around hsu_core
// ============================================================================

module leine_hsu (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       link0_clk,
    input  wire [7:0] link0_data,
    input  wire       link0_frame,
    input  wire       link1_clk,
    input  wire [7:0] link1_data,
    input  wire       link1_frame,
    input  wire       link2_clk,
    input  wire [7:0] link2_data,
    input  wire       link2_frame,
    input  wire       link3_clk,
    input  wire [7:0] link3_data,
    input  wire       link3_frame,
    output wire       rdo_clk,
    output wire [7:0] rdo_data,
    output wire       rdo_valid,
    output wire       irq,
    input  wire       frame_strobe,
    input  wire       ring_clk,
    input  wire       ring_in,
    input  wire       ring_load,
    output wire       ring_out,
    input  wire       scan_en,
    input  wire       test_mode,
    input  wire [7:0] scan_in
);

    // ------------------------------------------------------------------------
    // Core side of the pads
    // ------------------------------------------------------------------------

    wire       core_clk_p2c;
    wire       rst_n_p2c;
    wire       link0_clk_p2c;
    wire [7:0] link0_data_p2c;
    wire       link0_frame_p2c;
    wire       link1_clk_p2c;
    wire [7:0] link1_data_p2c;
    wire       link1_frame_p2c;
    wire       link2_clk_p2c;
    wire [7:0] link2_data_p2c;
    wire       link2_frame_p2c;
    wire       link3_clk_p2c;
    wire [7:0] link3_data_p2c;
    wire       link3_frame_p2c;
    wire       rdo_clk_c2p;
    wire [7:0] rdo_data_c2p;
    wire       rdo_valid_c2p;
    wire       irq_c2p;
    wire       frame_strobe_p2c;
    wire       ring_clk_p2c;
    wire       ring_in_p2c;
    wire       ring_load_p2c;
    wire       ring_out_c2p;
    wire       scan_en_p2c;
    wire       test_mode_p2c;
    wire [7:0] scan_in_p2c;

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------

    hsu_core u_core (
        .core_clk     (core_clk_p2c),
        .rst_n        (rst_n_p2c),
        .link0_clk    (link0_clk_p2c),
        .link0_data   (link0_data_p2c),
        .link0_frame  (link0_frame_p2c),
        .link1_clk    (link1_clk_p2c),
        .link1_data   (link1_data_p2c),
        .link1_frame  (link1_frame_p2c),
        .link2_clk    (link2_clk_p2c),
        .link2_data   (link2_data_p2c),
        .link2_frame  (link2_frame_p2c),
        .link3_clk    (link3_clk_p2c),
        .link3_data   (link3_data_p2c),
        .link3_frame  (link3_frame_p2c),
        .rdo_clk      (rdo_clk_c2p),
        .rdo_data     (rdo_data_c2p),
        .rdo_valid    (rdo_valid_c2p),
        .irq          (irq_c2p),
        .frame_strobe (frame_strobe_p2c),
        .ring_clk     (ring_clk_p2c),
        .ring_in      (ring_in_p2c),
        .ring_load    (ring_load_p2c),
        .ring_out     (ring_out_c2p),
        .scan_en      (scan_en_p2c),
        .test_mode    (test_mode_p2c),
        .scan_in      (scan_in_p2c)
    );

    // ------------------------------------------------------------------------
    // Clock, reset and control inputs
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_core_clk     (.pad (core_clk),     .p2c (core_clk_p2c));
    sg13g2_IOPadIn u_pad_rst_n        (.pad (rst_n),        .p2c (rst_n_p2c));
    sg13g2_IOPadIn u_pad_frame_strobe (.pad (frame_strobe), .p2c (frame_strobe_p2c));
    sg13g2_IOPadIn u_pad_ring_clk     (.pad (ring_clk),     .p2c (ring_clk_p2c));
    sg13g2_IOPadIn u_pad_ring_in      (.pad (ring_in),      .p2c (ring_in_p2c));
    sg13g2_IOPadIn u_pad_ring_load    (.pad (ring_load),    .p2c (ring_load_p2c));
    sg13g2_IOPadIn u_pad_scan_en      (.pad (scan_en),      .p2c (scan_en_p2c));
    sg13g2_IOPadIn u_pad_test_mode    (.pad (test_mode),    .p2c (test_mode_p2c));

    // ------------------------------------------------------------------------
    // Links
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_link0_clk   (.pad (link0_clk),   .p2c (link0_clk_p2c));
    sg13g2_IOPadIn u_pad_link0_frame (.pad (link0_frame), .p2c (link0_frame_p2c));
    sg13g2_IOPadIn u_pad_link1_clk   (.pad (link1_clk),   .p2c (link1_clk_p2c));
    sg13g2_IOPadIn u_pad_link1_frame (.pad (link1_frame), .p2c (link1_frame_p2c));
    sg13g2_IOPadIn u_pad_link2_clk   (.pad (link2_clk),   .p2c (link2_clk_p2c));
    sg13g2_IOPadIn u_pad_link2_frame (.pad (link2_frame), .p2c (link2_frame_p2c));
    sg13g2_IOPadIn u_pad_link3_clk   (.pad (link3_clk),   .p2c (link3_clk_p2c));
    sg13g2_IOPadIn u_pad_link3_frame (.pad (link3_frame), .p2c (link3_frame_p2c));

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_byte
            sg13g2_IOPadIn u_pad_link0_data (.pad (link0_data[index]), .p2c (link0_data_p2c[index]));
            sg13g2_IOPadIn u_pad_link1_data (.pad (link1_data[index]), .p2c (link1_data_p2c[index]));
            sg13g2_IOPadIn u_pad_link2_data (.pad (link2_data[index]), .p2c (link2_data_p2c[index]));
            sg13g2_IOPadIn u_pad_link3_data (.pad (link3_data[index]), .p2c (link3_data_p2c[index]));
            sg13g2_IOPadIn u_pad_scan_in    (.pad (scan_in[index]),    .p2c (scan_in_p2c[index]));

            sg13g2_IOPadOut30mA u_pad_rdo_data (.c2p (rdo_data_c2p[index]), .pad (rdo_data[index]));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    sg13g2_IOPadOut30mA u_pad_rdo_clk   (.c2p (rdo_clk_c2p),   .pad (rdo_clk));
    sg13g2_IOPadOut30mA u_pad_rdo_valid (.c2p (rdo_valid_c2p), .pad (rdo_valid));
    sg13g2_IOPadOut30mA u_pad_irq       (.c2p (irq_c2p),       .pad (irq));
    sg13g2_IOPadOut30mA u_pad_ring_out  (.c2p (ring_out_c2p),  .pad (ring_out));

    // ------------------------------------------------------------------------
    // Supply pads
    // ------------------------------------------------------------------------

    // Supply pads connect only by abutment and the core ring, so synthesis
    // must keep them although no signal reaches them.
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_west ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north1 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_north0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_north1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north2 ();

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south1 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south2 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south3 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_south0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_south1 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_south2 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_south3 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

endmodule
