# ----------------------------------------------------------------------------
# settings.tcl
# Top level layout settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set macro_cells  {RM_IHPSG13_2P_512x32_c2_bm_bist}
set tile_views   [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/ofe_tile/abstract"}]
set block_views  [dict create ofe_tile $tile_views]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set floorplan_style     top
set die_margin          {30.24 30.24}
set site_width          0.48
set row_height          3.78

# Tiles 2 x 2 around the spine, port edges facing it, statistics ring
# 0 -> 1 -> 3 -> 2 closing across the spine at each end
set tile_cell           ofe_tile
set tile_channel        39.84
set spine_height        360.36
set tile_sites {
    u_tile0 {0 1 R0}
    u_tile1 {1 1 R0}
    u_tile2 {0 0 R180}
    u_tile3 {1 0 R180}
}

# FIFO in the middle of the spine, its east edge this far west of the centre
set fifo_offset         0.0
set fifo_orientation    R0
set macro_halo          {10.0 10.0}
set row_min_width       80.0

# ----------------------------------------------------------------------------
# Layers and tracks
# ----------------------------------------------------------------------------

set track_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch         {0.48 0.42}
set signal_layers       Metal1-TopMetal1
set clock_layers        Metal2-TopMetal1

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every pin by edge, order, layer and offset, the top's own and each tile's
set pin_order_file        flow/yacuiba_ofe/pin_order.txt
set tile_pin_order_file   flow/ofe_tile/pin_order.txt

# Longest wire from a top register to a tile pin. The budgets assume 1.2 mm
# and keep 3.67 ns for longer ones, such as the statistics chain's return
# from tile 2 to the rotation controller (about 1.8 mm).
set tile_register_reach   2000.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set grid_style            top
set rail_width            0.44
# Metal5 straps lie between the rails, which they would otherwise cover
set metal5_strap          {width 1.60 pitch 37.80 offset 9.45}
set topmetal1_strap       {width 2.20 pitch 75.60 offset 13.60}
# TopMetal2 straps run in the lanes that the tiles keep free of fill (tile
# fill settings), which the offset of 27 um puts over tiles of both rows
set topmetal2_strap       {width 5.00 pitch 60.00 offset 27.00}
set channel_strap         {width 4.00 spacing 2.50 edge_spacing 6.00}
set macro_metal5_strap    {width 2.20 pitch 15.12 offset 3.00}
set macro_grid_halo       {0 0 0 0}
set feed_pin_length       5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains {
    core_clk   {16 17}
    sensor_clk {18}
    axil_clk   {19}
}
set scan_enable_port          scan_en
set scan_band_rows            4
set synchronizer_first_stage  {*first_stage*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set placement_density     0.60
set placement_seed        1
set placement_padding     1

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# H-tree from the core clock pin to the four tile clock pins
set htree_clock             core_clk
set htree_layers            Metal5-TopMetal1
set htree_buffer            sg13g2_buf_16
set htree_tap_buffer        sg13g2_buf_16
set htree_branch_buffer     sg13g2_buf_8
set htree_match_length      2.0

# Branches are delayed to the tile registers' insertion in whole stages
set htree_delay_cell        sg13g2_buf_2
set htree_delay_tolerance   0.04
set htree_delay_limit       40

# axil_clk is timed with core_clk, sensor_clk apart from both
set synchronous_clock       axil_clk
set write_clock             sensor_clk

set shift_sdc               constraints/yacuiba_ofe/shift.sdc
set clock_fanout_limit      8
set cts_cluster_size        8
set cts_cluster_diameter    100.0
set cts_max_skew            0.15
set setup_margin            0.10
set hold_margin             0.20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set layer_adjustment      {Metal2 0.60 Metal3 0.35 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode         sg13g2_antennanp
set antenna_margin        20
set routed_antenna_margin 10
set slew_margin           40
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Region, clock, register names, clusters, mix and fence, in the order of
# the data flow. Each spare flop takes the clock of the logic around it.
set spare_clusters {
    link       sensor_clk {u_event_link.*}                          1 main {}
    fifo       sensor_clk {u_event_fifo.*}                          1 main {}
    dispatch   core_clk   {u_dispatcher.* u_event_fifo.*}           3 main {}
    rotation   core_clk   {u_rotation_control.*}                    2 main {}
    merge      core_clk   {u_merge.*}                               3 main {}
    regs_core  core_clk   {u_axil_regs.* u_status_counters.*}       3 main {}
    regs_axil  axil_clk   {u_axil_regs.*}                           3 main {}
}

# Revision tie pairs, and the read-data registers whose multiplexer they join
set revision_ties {u_axil_regs.u_revision.* {u_axil_regs.s_axil_rdata*}}
