// ----------------------------------------------------------------------------
// yacuiba_ofe.sv
// Optical-flow engine top level, ports
// ----------------------------------------------------------------------------

module yacuiba_ofe (
    // clocks and resets
    input  logic        core_clk,
    input  logic        sensor_clk,
    input  logic        axil_clk,
    input  logic        core_rst_n,
    input  logic        sensor_rst_n,
    input  logic        axil_rst_n,

    // event link, sensor_clk
    input  logic        ev_valid,
    output logic        ev_ready,
    input  logic [31:0] ev_data,

    // flow stream, core_clk
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [63:0] m_axis_tdata,

    // register block, axil_clk
    input  logic [7:0]  s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [7:0]  s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    // scan
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

endmodule
