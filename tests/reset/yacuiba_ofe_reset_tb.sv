// ----------------------------------------------------------------------------
// yacuiba_ofe_reset_tb.sv
// Engine control outputs known after minimum resets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module yacuiba_ofe_reset_tb;

    localparam real CORE_PERIOD   = 8.51;
    localparam real SENSOR_PERIOD = 12.5;
    localparam int  CORE_RESET    = 24;
    localparam int  SENSOR_RESET  = 16;
    localparam int  AXIL_RESET    = 8;
    localparam int  IDLE_CYCLES   = 1000;

    logic        core_clk   = 1'b0;
    logic        axil_clk   = 1'b0;
    logic        sensor_clk = 1'b0;
    logic        core_rst_n;
    logic        sensor_rst_n;
    logic        axil_rst_n;
    logic        ev_ready;
    logic        m_axis_tvalid;
    logic [63:0] m_axis_tdata;
    logic        s_axil_awready;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic [19:0] scan_out;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // axil_clk is toggled in the same statement group as core_clk, so that
    // both rise in one evaluation and no delta race separates them
    initial begin
        forever begin
            #(CORE_PERIOD / 2.0);
            core_clk = 1'b1;
            axil_clk = ~axil_clk;
            #(CORE_PERIOD / 2.0);
            core_clk = 1'b0;
        end
    end

    initial begin
        #(SENSOR_PERIOD / 3.0);
        forever begin
            sensor_clk = 1'b1;
            #(SENSOR_PERIOD / 2.0);
            sensor_clk = 1'b0;
            #(SENSOR_PERIOD / 2.0);
        end
    end

    // ------------------------------------------------------------------------
    // Engine with idle inputs
    // ------------------------------------------------------------------------

    yacuiba_ofe dut (
        .core_clk       (core_clk),
        .sensor_clk     (sensor_clk),
        .axil_clk       (axil_clk),
        .core_rst_n     (core_rst_n),
        .sensor_rst_n   (sensor_rst_n),
        .axil_rst_n     (axil_rst_n),
        .ev_valid       (1'b0),
        .ev_ready       (ev_ready),
        .ev_data        ('0),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (1'b1),
        .m_axis_tdata   (m_axis_tdata),
        .s_axil_awaddr  ('0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   ('0),
        .s_axil_wstrb   ('0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b1),
        .s_axil_araddr  ('0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b1),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        ('0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Resets, each for its minimum time
    // ------------------------------------------------------------------------

    initial begin
        core_rst_n = 1'b0;
        repeat (CORE_RESET) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
    end

    initial begin
        sensor_rst_n = 1'b0;
        repeat (SENSOR_RESET) @(posedge sensor_clk);
        @(negedge sensor_clk);
        sensor_rst_n = 1'b1;
    end

    initial begin
        axil_rst_n = 1'b0;
        repeat (AXIL_RESET) @(posedge axil_clk);
        @(negedge axil_clk);
        axil_rst_n = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Idle run
    // ------------------------------------------------------------------------

    localparam int OUTPUTS = 7;

    string                names [OUTPUTS] = '{"ev_ready", "m_axis_tvalid", "s_axil_awready", "s_axil_wready",
                                              "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"};
    logic [OUTPUTS-1:0]   control;
    int unsigned          faults [OUTPUTS] = '{default: 0};
    int                   first_ready = -1;
    int unsigned          failed = 0;

    assign control = {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready,
                      s_axil_awready, m_axis_tvalid, ev_ready};

    initial begin
        wait (core_rst_n === 1'b1 && sensor_rst_n === 1'b1 && axil_rst_n === 1'b1);

        for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
            @(negedge core_clk);
            for (int index = 0; index < OUTPUTS; index++) begin
                if ($isunknown(control[index])) begin
                    if (faults[index] == 0) begin
                        $display("RESET %s is %b in cycle %0d after the releases", names[index], control[index], cycle);
                    end
                    faults[index]++;
                end
            end
            if (ev_ready === 1'b1 && first_ready < 0) begin
                first_ready = cycle;
            end
        end

        for (int index = 0; index < OUTPUTS; index++) begin
            $display("RESET %s unknown in %0d of %0d cycles, last %b", names[index], faults[index], IDLE_CYCLES, control[index]);
            if (faults[index] != 0) begin
                failed++;
            end
        end
        $display("RESET ev_ready first high in core cycle %0d", first_ready);
        if (failed != 0) begin
            $display("RESET FAIL %0d of %0d control outputs", failed, OUTPUTS);
            $fatal(1, "control outputs unknown after reset");
        end
        $display("RESET PASS %0d control outputs over %0d cycles", OUTPUTS, IDLE_CYCLES);
        $finish;
    end

endmodule
