// ----------------------------------------------------------------------------
// ofe_tile_reset_tb.sv
// Tile control outputs known after a minimum reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ofe_tile_reset_tb;

    localparam real CORE_PERIOD  = 8.51;
    localparam int  RESET_CYCLES = 24;
    localparam int  IDLE_CYCLES  = 1000;

    logic        core_clk = 1'b0;
    logic        core_rst_n;
    logic        evt_credit;
    logic        rot_ready;
    logic        flow_valid;
    logic        stat_out_valid;
    logic [47:0] flow_data;
    logic [39:0] stat_out_data;
    logic [3:0]  scan_out;

    initial begin
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end

    // ------------------------------------------------------------------------
    // Tile with idle inputs
    // ------------------------------------------------------------------------

    // The configuration takes the register block's reset values.
    ofe_tile dut (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .tile_id          (2'd0),
        .evt_valid        (1'b0),
        .evt_data         ('0),
        .evt_credit       (evt_credit),
        .rot_pulse        (1'b0),
        .rot_ready        (rot_ready),
        .flow_valid       (flow_valid),
        .flow_data        (flow_data),
        .flow_credit      (1'b0),
        .cfg_match_enable (1'b1),
        .cfg_min_set      (7'd5),
        .cfg_max_set      (7'd40),
        .cfg_max_distance (7'd12),
        .stat_in_valid    (1'b0),
        .stat_in_data     ('0),
        .stat_out_valid   (stat_out_valid),
        .stat_out_data    (stat_out_data),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          ('0),
        .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------------
    // Reset, release and idle run
    // ------------------------------------------------------------------------

    string       names [4] = '{"evt_credit", "rot_ready", "flow_valid", "stat_out_valid"};
    logic  [3:0] control;
    int unsigned faults [4] = '{default: 0};
    int          first_ready = -1;
    int unsigned failed = 0;

    assign control = {stat_out_valid, flow_valid, rot_ready, evt_credit};

    initial begin
        core_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;

        for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
            @(negedge core_clk);
            for (int index = 0; index < 4; index++) begin
                if ($isunknown(control[index])) begin
                    if (faults[index] == 0) begin
                        $display("RESET %s is %b in cycle %0d after the release", names[index], control[index], cycle);
                    end
                    faults[index]++;
                end
            end
            if (rot_ready === 1'b1 && first_ready < 0) begin
                first_ready = cycle;
            end
        end

        for (int index = 0; index < 4; index++) begin
            $display("RESET %s unknown in %0d of %0d cycles, last %b", names[index], faults[index], IDLE_CYCLES, control[index]);
            if (faults[index] != 0) begin
                failed++;
            end
        end
        $display("RESET rot_ready first high in cycle %0d", first_ready);
        if (failed != 0) begin
            $display("RESET FAIL %0d of 4 control outputs", failed);
            $fatal(1, "control outputs unknown after reset");
        end
        $display("RESET PASS 4 control outputs over %0d cycles", IDLE_CYCLES);
        $finish;
    end

endmodule
