// ----------------------------------------------------------------------------
// yacuiba_ofe_axil_edges_tb.sv
// Register-block reset reaches the configuration only at edges
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module yacuiba_ofe_axil_edges_tb;

    localparam real CORE_PERIOD   = 8.51;
    localparam real SENSOR_PERIOD = 12.5;
    localparam int  CORE_RESET    = 24;
    localparam int  SENSOR_RESET  = 16;
    localparam int  AXIL_RESET    = 8;

    localparam logic [7:0]  BOUNDS       = 8'h0C;
    localparam logic [31:0] BOUNDS_WRITE = 32'h1357_9BDF;

    logic        core_clk   = 1'b0;
    logic        axil_clk   = 1'b0;
    logic        sensor_clk = 1'b0;
    logic        core_rst_n;
    logic        sensor_rst_n;
    logic        axil_rst_n;
    logic [7:0]  s_axil_awaddr  = '0;
    logic        s_axil_awvalid = 1'b0;
    logic [31:0] s_axil_wdata   = '0;
    logic [3:0]  s_axil_wstrb   = '0;
    logic        s_axil_wvalid  = 1'b0;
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
    // Engine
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
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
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
    // Watched nets
    // ------------------------------------------------------------------------

    // The reset that the configuration and the strobes take, the write state
    // that forms the load enables and the strobes' data, and the load enable
    // of every implemented configuration byte
    localparam int WATCHED = 19;

    logic [WATCHED-1:0] watched;
    logic [WATCHED-1:0] watched_before;
    bit                 armed           = 1'b0;
    realtime            edge_time       = 0.0;
    int unsigned        changes_at_edge = 0;
    int unsigned        changes_between = 0;
    int unsigned        failed          = 0;

    string names [WATCHED] = '{
        "axil_reset_n",
        "write_now",
        "CTRL byte 0 load",
        "THRESHOLD byte 0 load",
        "THRESHOLD byte 1 load",
        "BOUNDS byte 0 load",
        "BOUNDS byte 1 load",
        "BOUNDS byte 2 load",
        "BOUNDS byte 3 load",
        "BAND byte 0 load",
        "BAND byte 1 load",
        "BAND byte 2 load",
        "BAND byte 3 load",
        "CYCLE_LIMIT byte 0 load",
        "CYCLE_LIMIT byte 1 load",
        "CYCLE_LIMIT byte 2 load",
        "MATCH_LIMITS byte 0 load",
        "MATCH_LIMITS byte 1 load",
        "MATCH_LIMITS byte 2 load"
    };

    assign watched[0]  = dut.u_axil_regs.axil_reset_n;
    assign watched[1]  = dut.u_axil_regs.write_now;
    assign watched[2]  = dut.u_axil_regs.g_register[0].g_byte[0].g_byte_register.load;
    assign watched[3]  = dut.u_axil_regs.g_register[2].g_byte[0].g_byte_register.load;
    assign watched[4]  = dut.u_axil_regs.g_register[2].g_byte[1].g_byte_register.load;
    assign watched[5]  = dut.u_axil_regs.g_register[3].g_byte[0].g_byte_register.load;
    assign watched[6]  = dut.u_axil_regs.g_register[3].g_byte[1].g_byte_register.load;
    assign watched[7]  = dut.u_axil_regs.g_register[3].g_byte[2].g_byte_register.load;
    assign watched[8]  = dut.u_axil_regs.g_register[3].g_byte[3].g_byte_register.load;
    assign watched[9]  = dut.u_axil_regs.g_register[4].g_byte[0].g_byte_register.load;
    assign watched[10] = dut.u_axil_regs.g_register[4].g_byte[1].g_byte_register.load;
    assign watched[11] = dut.u_axil_regs.g_register[4].g_byte[2].g_byte_register.load;
    assign watched[12] = dut.u_axil_regs.g_register[4].g_byte[3].g_byte_register.load;
    assign watched[13] = dut.u_axil_regs.g_register[5].g_byte[0].g_byte_register.load;
    assign watched[14] = dut.u_axil_regs.g_register[5].g_byte[1].g_byte_register.load;
    assign watched[15] = dut.u_axil_regs.g_register[5].g_byte[2].g_byte_register.load;
    assign watched[16] = dut.u_axil_regs.g_register[6].g_byte[0].g_byte_register.load;
    assign watched[17] = dut.u_axil_regs.g_register[6].g_byte[1].g_byte_register.load;
    assign watched[18] = dut.u_axil_regs.g_register[6].g_byte[2].g_byte_register.load;

    always @(posedge axil_clk) edge_time = $realtime;

    // A change in the time step of the last rising edge counts as taken at
    // that edge, since the flops update only after the edge is recorded.
    always @(watched) begin
        logic [WATCHED-1:0] changed;
        string              list;
        changed        = watched ^ watched_before;
        watched_before = watched;
        if (armed && changed != '0) begin
            if ($realtime == edge_time) begin
                changes_at_edge += $countones(changed);
            end else begin
                changes_between += $countones(changed);
                list = "";
                for (int index = 0; index < WATCHED; index++)
                    if (changed[index]) list = {list, " ", names[index]};
                $display("RESET FAIL %0.3f ns: changed %0.3f ns after an axil_clk edge:%s", $realtime,
                         $realtime - edge_time, list);
                failed++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Resets between edges
    // ------------------------------------------------------------------------

    task automatic reset_all();
        core_rst_n   = 1'b0;
        sensor_rst_n = 1'b0;
        axil_rst_n   = 1'b0;
        fork
            begin
                repeat (CORE_RESET) @(posedge core_clk);
                @(negedge core_clk);
                core_rst_n = 1'b1;
            end
            begin
                repeat (SENSOR_RESET) @(posedge sensor_clk);
                @(negedge sensor_clk);
                sensor_rst_n = 1'b1;
            end
            begin
                repeat (AXIL_RESET) @(posedge axil_clk);
                @(negedge axil_clk);
                axil_rst_n = 1'b1;
            end
        join
        repeat (100) @(posedge core_clk);
    endtask

    // axil_rst_n falls 3 ns after an axil_clk edge, with the bus idle and with
    // a write to BOUNDS in its handshake cycle, and rises 3 ns after the
    // eighth edge. BOUNDS must then hold its reset value.
    task automatic reset_between_edges(input bit writing);
        string case_name;
        case_name = writing ? "write in progress" : "bus idle";
        @(posedge axil_clk);
        #1;
        s_axil_awaddr   = BOUNDS;
        s_axil_wdata    = BOUNDS_WRITE;
        s_axil_wstrb    = 4'hF;
        s_axil_awvalid  = writing;
        s_axil_wvalid   = writing;
        changes_at_edge = 0;
        changes_between = 0;
        armed           = 1'b1;

        @(posedge axil_clk);
        #3;
        if (dut.u_axil_regs.write_now !== writing) begin
            $display("RESET FAIL %s: write state %b as axil_rst_n falls", case_name, dut.u_axil_regs.write_now);
            failed++;
        end
        axil_rst_n = 1'b0;
        @(posedge axil_clk);
        #1;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;

        repeat (AXIL_RESET - 1) @(posedge axil_clk);
        #3;
        axil_rst_n = 1'b1;
        repeat (4) @(posedge axil_clk);
        #1;
        armed = 1'b0;

        $display("RESET %s: %0d changes at axil_clk edges, %0d between edges", case_name, changes_at_edge,
                 changes_between);
        if (changes_at_edge == 0) begin
            $display("RESET FAIL %s: no change seen at an axil_clk edge", case_name);
            failed++;
        end
        if (dut.u_axil_regs.n_min !== 16'h0040 || dut.u_axil_regs.n_max !== 16'h4000) begin
            $display("RESET FAIL %s: BOUNDS 0x%04h_%04h after the reset, expected 0x4000_0040", case_name,
                     dut.u_axil_regs.n_max, dut.u_axil_regs.n_min);
            failed++;
        end
    endtask

    initial begin
        reset_all();
        reset_between_edges(1'b0);
        reset_between_edges(1'b1);
        if (failed == 0) $display("RESET PASS");
        else $display("RESET FAIL %0d faults", failed);
        $finish;
    end

endmodule
