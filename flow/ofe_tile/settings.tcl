# ----------------------------------------------------------------------------
# settings.tcl
# Tile partition layout settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set macro_cells  {RM_IHPSG13_1P_512x64_c2_bm_bist}
set block_views  {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set floorplan_style     partition
set aspect_ratio        1.5
set target_utilization  0.52
# Growth over the synthesized area with scan, without hold cells, and the
# hold cells, as the routed tile of run 013 measured them
set growth_factor       1.07
set hold_cell_area      24000
set die_margin          {4.80 3.78}
set site_width          0.48
set row_height          3.78

# Macros stand in one column, flush west and north, each over a channel
set macro_column_edge   west
set macro_channel       100.0
set macro_orientation   R0
set macro_halo          {40.0 10.0}
set row_min_width       80.0

# Hierarchy levels from a macro up to the module fenced into its channel
set channel_module_depth  2

# ----------------------------------------------------------------------------
# Layers and tracks
# ----------------------------------------------------------------------------

set track_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch         {0.48 0.42}
set signal_layers       Metal1-Metal5
set clock_layers        Metal2-Metal5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every pin by edge, order, layer and offset
set pin_order_file        flow/ofe_tile/pin_order.txt

# Floorplan targets that the check holds the pins to
set south_pin_span        600.0
set south_pin_centre      core_clk

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set grid_style            partition
set rail_width            0.44
set metal5_strap          {}
set topmetal1_strap       {width 2.20 pitch 75.60 offset 13.60}
set macro_metal5_strap    {width 2.20 pitch 15.12 offset 3.00}
set macro_grid_halo       {0 0 0 0}
set supply_pin_layers     TopMetal1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains {
    core_clk {0 1 2 3}
}
set scan_enable_port          scan_en
set scan_band_rows            4
set synchronizer_first_stage  {*first_stage*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set placement_density     0.60
set placement_seed        1
set placement_padding     0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set macro_clock_pin       A_CLK
set cts_cluster_size      8
set cts_max_skew          0.30
set macro_feed_distance   150.0
set macro_feed_buffer     sg13g2_buf_4
set macro_trunk_distance  600.0
set macro_trunk_buffer    sg13g2_buf_16
set setup_margin          0.10
set hold_margin           0.20
set route_hold_margin     0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set layer_adjustment      {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode         sg13g2_antennanp
set antenna_margin        10
set route_threads         8
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Region, clock, register names, clusters, mix and fence, in the order of
# the data flow. Each channel has a small cluster of its own in its fence.
set spare_clusters {
    ports     core_clk {*_pin* u_input_queue.* u_output_queue.*}                    3 main    {}
    writer    core_clk {u_slice_writer.* u_slice_roles.*}                            2 main    {}
    fetch     core_clk {u_match_engine.u_fetcher.*}                                  4 main    {}
    hamming   core_clk {u_match_engine.u_array.* u_match_engine.u_minimum.*}         4 main    {}
    select    core_clk {u_match_engine.u_selector.* u_match_engine.sum_*}            1 main    {}
    stats     core_clk {u_statistics.*}                                              2 main    {}
    channel0_ core_clk {g_channel??0??.*}                                            3 channel channel_0
    channel1_ core_clk {g_channel??1??.*}                                            3 channel channel_1
    channel2_ core_clk {g_channel??2??.*}                                            3 channel channel_2
}
