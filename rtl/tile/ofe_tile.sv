// ----------------------------------------------------------------------------
// ofe_tile.sv
// Optical-flow tile partition, ports
// ----------------------------------------------------------------------------

module ofe_tile (
    // clock, reset and strap
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [1:0]  tile_id,

    // events from the dispatcher
    input  logic        evt_valid,
    input  logic [30:0] evt_data,
    output logic        evt_credit,

    // slice rotation
    input  logic        rot_pulse,
    output logic        rot_ready,

    // flow words to the merge
    output logic        flow_valid,
    output logic [47:0] flow_data,
    input  logic        flow_credit,

    // configuration
    input  logic        cfg_match_enable,
    input  logic [6:0]  cfg_min_set,
    input  logic [6:0]  cfg_max_set,
    input  logic [6:0]  cfg_max_distance,

    // statistics chain
    input  logic        stat_in_valid,
    input  logic [39:0] stat_in_data,
    output logic        stat_out_valid,
    output logic [39:0] stat_out_data,

    // scan
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

endmodule
