// ----------------------------------------------------------------------------
// yacuiba_ofe_shift_tb.sv
// Scan shift bench of the top netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module yacuiba_ofe_shift_tb;

    localparam real SHIFT_PERIOD = 40.0;

    logic        core_clk;
    logic [19:0] scan_in;
    logic [19:0] scan_out;

    initial begin
        core_clk = 1'b0;
        forever #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
    end

    // ------------------------------------------------------------------------
    // Engine in shift mode
    // ------------------------------------------------------------------------

    // All three clock pins take the one shift clock. The functional inputs
    // rest at 0 and the reset pins are released, since the synchronizers'
    // own registers are reset from the pins.
    yacuiba_ofe dut (
        .core_clk       (core_clk),
        .sensor_clk     (core_clk),
        .axil_clk       (core_clk),
        .core_rst_n     (1'b1),
        .sensor_rst_n   (1'b1),
        .axil_rst_n     (1'b1),
        .ev_valid       (1'b0),
        .ev_ready       (),
        .ev_data        ('0),
        .m_axis_tvalid  (),
        .m_axis_tready  (1'b0),
        .m_axis_tdata   (),
        .s_axil_awaddr  ('0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (),
        .s_axil_wdata   ('0),
        .s_axil_wstrb   ('0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (),
        .s_axil_bresp   (),
        .s_axil_bvalid  (),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  ('0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (),
        .s_axil_rdata   (),
        .s_axil_rresp   (),
        .s_axil_rvalid  (),
        .s_axil_rready  (1'b0),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    scan_shift_checker #(
        .WIDTH (20)
    ) u_checker (
        .clock    (core_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
