// ----------------------------------------------------------------------------
// ofe_tile_shift_tb.sv
// Scan shift bench of the tile netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ofe_tile_shift_tb;

    localparam real SHIFT_PERIOD = 40.0;

    logic       core_clk;
    logic [3:0] scan_in;
    logic [3:0] scan_out;

    initial begin
        core_clk = 1'b0;
        forever #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
    end

    // ------------------------------------------------------------------------
    // Tile in shift mode
    // ------------------------------------------------------------------------

    // The functional inputs rest at 0 and the reset pin is released, since
    // test_mode alone holds the tile's registers out of reset.
    ofe_tile dut (
        .core_clk         (core_clk),
        .core_rst_n       (1'b1),
        .tile_id          (2'd0),
        .evt_valid        (1'b0),
        .evt_data         ('0),
        .evt_credit       (),
        .rot_pulse        (1'b0),
        .rot_ready        (),
        .flow_valid       (),
        .flow_data        (),
        .flow_credit      (1'b0),
        .cfg_match_enable (1'b0),
        .cfg_min_set      ('0),
        .cfg_max_set      ('0),
        .cfg_max_distance ('0),
        .stat_in_valid    (1'b0),
        .stat_in_data     ('0),
        .stat_out_valid   (),
        .stat_out_data    (),
        .scan_en          (1'b1),
        .test_mode        (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    scan_shift_checker #(
        .WIDTH (4)
    ) u_checker (
        .clock    (core_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
