// ----------------------------------------------------------------------------
// yacuiba_ofe.sv
// Optical-flow engine top level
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

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_reset_n;
    logic sensor_reset_n;
    logic axil_bus_reset_n;
    logic axil_reset_n;

    ofe_clocked_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    ofe_clocked_reset_sync u_sensor_reset_sync (
        .clk       (sensor_clk),
        .rst_n_in  (sensor_rst_n),
        .test_mode (test_mode),
        .rst_n_out (sensor_reset_n)
    );

    // The register block's handshake outputs take the asynchronously asserted
    // reset, and every register of the block without a reset pin the copy
    // that is asserted at an axil_clk edge.
    ofe_reset_sync u_axil_reset_sync (
        .clk           (axil_clk),
        .rst_n_in      (axil_rst_n),
        .test_mode     (test_mode),
        .rst_n_out     (axil_bus_reset_n),
        .rst_n_clocked (axil_reset_n)
    );

    // ------------------------------------------------------------------------
    // Event link and FIFO
    // ------------------------------------------------------------------------

    logic        write_stop;
    logic [9:0]  write_count;
    logic        write_valid;
    logic [31:0] write_data;
    logic        fifo_valid;
    logic [31:0] fifo_data;
    logic        fifo_ready;
    logic [9:0]  fifo_level;

    top_event_link u_event_link (
        .sensor_clk  (sensor_clk),
        .ev_valid    (ev_valid),
        .ev_ready    (ev_ready),
        .ev_data     (ev_data),
        .write_stop  (write_stop),
        .write_count (write_count),
        .write_valid (write_valid),
        .write_data  (write_data)
    );

    top_event_fifo u_event_fifo (
        .sensor_clk     (sensor_clk),
        .sensor_reset_n (sensor_reset_n),
        .write_valid    (write_valid),
        .write_data     (write_data),
        .write_stop     (write_stop),
        .write_count    (write_count),
        .core_clk       (core_clk),
        .core_reset_n   (core_reset_n),
        .read_valid     (fifo_valid),
        .read_data      (fifo_data),
        .read_ready     (fifo_ready),
        .level          (fifo_level),
        .scan_en        (scan_en)
    );

    // ------------------------------------------------------------------------
    // Dispatcher
    // ------------------------------------------------------------------------

    logic             dispatch_enable;
    logic             dispatch_fire;
    logic             dispatch_idle;
    logic             event_pulse;
    logic             drop_pulse;
    logic [3:0]       evt_valid;
    logic [3:0][30:0] evt_data;
    logic [3:0]       evt_credit;

    top_dispatcher u_dispatcher (
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .scan_en         (scan_en),
        .fifo_valid      (fifo_valid),
        .fifo_data       (fifo_data),
        .fifo_ready      (fifo_ready),
        .dispatch_enable (dispatch_enable),
        .dispatch_fire   (dispatch_fire),
        .dispatch_idle   (dispatch_idle),
        .event_pulse     (event_pulse),
        .drop_pulse      (drop_pulse),
        .evt_valid       (evt_valid),
        .evt_data        (evt_data),
        .evt_credit      (evt_credit)
    );

    // ------------------------------------------------------------------------
    // Register block
    // ------------------------------------------------------------------------

    logic             match_enable;
    logic             adapt_enable;
    logic [15:0]      threshold;
    logic             threshold_write;
    logic [15:0]      n_min;
    logic [15:0]      n_max;
    logic [9:0]       distance_low;
    logic [9:0]       distance_high;
    logic [23:0]      cycle_limit;
    logic [6:0]       min_set;
    logic [6:0]       max_set;
    logic [6:0]       max_distance;
    logic             clear;
    logic             clear_high_water;
    logic             high_water;
    logic [5:0][31:0] counters;
    logic [15:0]      threshold_now;
    logic [9:0]       mean_distance;
    logic [3:0][10:0] tile_matches;

    top_axil_regs u_axil_regs (
        .axil_clk         (axil_clk),
        .axil_reset_n     (axil_reset_n),
        .axil_bus_reset_n (axil_bus_reset_n),
        .scan_en          (scan_en),
        .s_axil_awaddr    (s_axil_awaddr),
        .s_axil_awvalid   (s_axil_awvalid),
        .s_axil_awready   (s_axil_awready),
        .s_axil_wdata     (s_axil_wdata),
        .s_axil_wstrb     (s_axil_wstrb),
        .s_axil_wvalid    (s_axil_wvalid),
        .s_axil_wready    (s_axil_wready),
        .s_axil_bresp     (s_axil_bresp),
        .s_axil_bvalid    (s_axil_bvalid),
        .s_axil_bready    (s_axil_bready),
        .s_axil_araddr    (s_axil_araddr),
        .s_axil_arvalid   (s_axil_arvalid),
        .s_axil_arready   (s_axil_arready),
        .s_axil_rdata     (s_axil_rdata),
        .s_axil_rresp     (s_axil_rresp),
        .s_axil_rvalid    (s_axil_rvalid),
        .s_axil_rready    (s_axil_rready),
        .match_enable     (match_enable),
        .adapt_enable     (adapt_enable),
        .threshold        (threshold),
        .threshold_write  (threshold_write),
        .n_min            (n_min),
        .n_max            (n_max),
        .distance_low     (distance_low),
        .distance_high    (distance_high),
        .cycle_limit      (cycle_limit),
        .min_set          (min_set),
        .max_set          (max_set),
        .max_distance     (max_distance),
        .clear            (clear),
        .clear_high_water (clear_high_water),
        .fifo_level       (fifo_level),
        .high_water       (high_water),
        .counters         (counters),
        .threshold_now    (threshold_now),
        .mean_distance    (mean_distance),
        .tile_matches     (tile_matches)
    );

    // ------------------------------------------------------------------------
    // Rotation controller
    // ------------------------------------------------------------------------

    logic [3:0]       rot_pulse;
    logic [3:0]       rot_ready;
    logic [3:0]       stat_valid;
    logic [3:0][39:0] stat_data;
    logic             rotation_pulse;
    logic             abandon_pulse;
    logic [9:0]       unqualified_increment;

    top_rotation_control u_rotation_control (
        .core_clk              (core_clk),
        .core_reset_n          (core_reset_n),
        .adapt_enable          (adapt_enable),
        .threshold             (threshold),
        .threshold_write       (threshold_write),
        .n_min                 (n_min),
        .n_max                 (n_max),
        .distance_low          (distance_low),
        .distance_high         (distance_high),
        .cycle_limit           (cycle_limit),
        .dispatch_fire         (dispatch_fire),
        .dispatch_idle         (dispatch_idle),
        .dispatch_enable       (dispatch_enable),
        .rot_pulse             (rot_pulse),
        .rot_ready             (rot_ready),
        .stat_valid            (stat_valid[2]),
        .stat_data             (stat_data[2]),
        .rotation_pulse        (rotation_pulse),
        .abandon_pulse         (abandon_pulse),
        .unqualified_increment (unqualified_increment),
        .mean_distance         (mean_distance),
        .tile_matches          (tile_matches),
        .threshold_now         (threshold_now)
    );

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------

    logic [3:0]       flow_valid;
    logic [3:0][47:0] flow_data;
    logic [3:0]       flow_credit;
    logic             match_pulse;

    top_merge u_merge (
        .core_clk      (core_clk),
        .core_reset_n  (core_reset_n),
        .scan_en       (scan_en),
        .flow_valid    (flow_valid),
        .flow_data     (flow_data),
        .flow_credit   (flow_credit),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .match_pulse   (match_pulse)
    );

    // ------------------------------------------------------------------------
    // Status counters
    // ------------------------------------------------------------------------

    top_status_counters u_status_counters (
        .core_clk              (core_clk),
        .core_reset_n          (core_reset_n),
        .scan_en               (scan_en),
        .clear                 (clear),
        .clear_high_water      (clear_high_water),
        .fifo_level            (fifo_level),
        .event_pulse           (event_pulse),
        .drop_pulse            (drop_pulse),
        .match_pulse           (match_pulse),
        .unqualified_increment (unqualified_increment),
        .abandon_pulse         (abandon_pulse),
        .rotation_pulse        (rotation_pulse),
        .counters              (counters),
        .high_water            (high_water)
    );

    // ------------------------------------------------------------------------
    // Tile reset and configuration copies
    // ------------------------------------------------------------------------

    logic [3:0]      tile_reset_n;
    logic [3:0]      tile_match_enable;
    logic [3:0][6:0] tile_min_set;
    logic [3:0][6:0] tile_max_set;
    logic [3:0][6:0] tile_max_distance;

    // One copy per tile, so that each sits beside its tile's pins.
    always_ff @(posedge core_clk) begin
        tile_reset_n      <= {4{core_reset_n}};
        tile_match_enable <= {4{match_enable}};
        tile_min_set      <= {4{min_set}};
        tile_max_set      <= {4{max_set}};
        tile_max_distance <= {4{max_distance}};
    end

    // ------------------------------------------------------------------------
    // Tiles
    // ------------------------------------------------------------------------

    // The statistics chain runs top, tile 0, tile 1, tile 3, tile 2, top.
    logic [3:0]       stat_in_valid;
    logic [3:0][39:0] stat_in_data;

    assign stat_in_valid[0] = 1'b0;
    assign stat_in_data[0]  = '0;
    assign stat_in_valid[1] = stat_valid[0];
    assign stat_in_data[1]  = stat_data[0];
    assign stat_in_valid[3] = stat_valid[1];
    assign stat_in_data[3]  = stat_data[1];
    assign stat_in_valid[2] = stat_valid[3];
    assign stat_in_data[2]  = stat_data[3];

    ofe_tile u_tile0 (
        .core_clk         (core_clk),
        .core_rst_n       (tile_reset_n[0]),
        .tile_id          (2'd0),
        .evt_valid        (evt_valid[0]),
        .evt_data         (evt_data[0]),
        .evt_credit       (evt_credit[0]),
        .rot_pulse        (rot_pulse[0]),
        .rot_ready        (rot_ready[0]),
        .flow_valid       (flow_valid[0]),
        .flow_data        (flow_data[0]),
        .flow_credit      (flow_credit[0]),
        .cfg_match_enable (tile_match_enable[0]),
        .cfg_min_set      (tile_min_set[0]),
        .cfg_max_set      (tile_max_set[0]),
        .cfg_max_distance (tile_max_distance[0]),
        .stat_in_valid    (stat_in_valid[0]),
        .stat_in_data     (stat_in_data[0]),
        .stat_out_valid   (stat_valid[0]),
        .stat_out_data    (stat_data[0]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[3:0]),
        .scan_out         (scan_out[3:0])
    );

    ofe_tile u_tile1 (
        .core_clk         (core_clk),
        .core_rst_n       (tile_reset_n[1]),
        .tile_id          (2'd1),
        .evt_valid        (evt_valid[1]),
        .evt_data         (evt_data[1]),
        .evt_credit       (evt_credit[1]),
        .rot_pulse        (rot_pulse[1]),
        .rot_ready        (rot_ready[1]),
        .flow_valid       (flow_valid[1]),
        .flow_data        (flow_data[1]),
        .flow_credit      (flow_credit[1]),
        .cfg_match_enable (tile_match_enable[1]),
        .cfg_min_set      (tile_min_set[1]),
        .cfg_max_set      (tile_max_set[1]),
        .cfg_max_distance (tile_max_distance[1]),
        .stat_in_valid    (stat_in_valid[1]),
        .stat_in_data     (stat_in_data[1]),
        .stat_out_valid   (stat_valid[1]),
        .stat_out_data    (stat_data[1]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[7:4]),
        .scan_out         (scan_out[7:4])
    );

    ofe_tile u_tile2 (
        .core_clk         (core_clk),
        .core_rst_n       (tile_reset_n[2]),
        .tile_id          (2'd2),
        .evt_valid        (evt_valid[2]),
        .evt_data         (evt_data[2]),
        .evt_credit       (evt_credit[2]),
        .rot_pulse        (rot_pulse[2]),
        .rot_ready        (rot_ready[2]),
        .flow_valid       (flow_valid[2]),
        .flow_data        (flow_data[2]),
        .flow_credit      (flow_credit[2]),
        .cfg_match_enable (tile_match_enable[2]),
        .cfg_min_set      (tile_min_set[2]),
        .cfg_max_set      (tile_max_set[2]),
        .cfg_max_distance (tile_max_distance[2]),
        .stat_in_valid    (stat_in_valid[2]),
        .stat_in_data     (stat_in_data[2]),
        .stat_out_valid   (stat_valid[2]),
        .stat_out_data    (stat_data[2]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8])
    );

    ofe_tile u_tile3 (
        .core_clk         (core_clk),
        .core_rst_n       (tile_reset_n[3]),
        .tile_id          (2'd3),
        .evt_valid        (evt_valid[3]),
        .evt_data         (evt_data[3]),
        .evt_credit       (evt_credit[3]),
        .rot_pulse        (rot_pulse[3]),
        .rot_ready        (rot_ready[3]),
        .flow_valid       (flow_valid[3]),
        .flow_data        (flow_data[3]),
        .flow_credit      (flow_credit[3]),
        .cfg_match_enable (tile_match_enable[3]),
        .cfg_min_set      (tile_min_set[3]),
        .cfg_max_set      (tile_max_set[3]),
        .cfg_max_distance (tile_max_distance[3]),
        .stat_in_valid    (stat_in_valid[3]),
        .stat_in_data     (stat_in_data[3]),
        .stat_out_valid   (stat_valid[3]),
        .stat_out_data    (stat_data[3]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[15:12]),
        .scan_out         (scan_out[15:12])
    );

    // The top's own chains are stitched after placement.
    assign scan_out[19:16] = 4'd0;

endmodule
