# ============================================================================
# erodium150_channel.settings.tcl : channel at 150 MHz, flow settings
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set top_module   erodium_channel
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist}
set block_views  {}
set sdc_func     constraints/erodium150_channel.func.sdc
set sdc_shift    constraints/erodium150_channel.shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Width follows the channel pitch of 900 um less the 30 um gap, 1,875 sites
# and ten strap pitches, as in release 1.x. The height is set in whole rows
# from the grade's synthesis (483,069 um2 with scan, 148,465 um2 of SRAM):
# 292 rows fill the core to 65.9%, the nearest to 66%.
set die_width        870.0
set die_height       1111.32
set core_margin      {0.96 3.78}
set utilization      0.66
set pin_layer_h      Metal3
set pin_layer_v      Metal2

# SRAM keep-outs, and rows under each pin channel for the read registers
set sram_pin_channel 40.0
set sram_side_halo   10.0
set sram_logic_band  60.0

# Pins of the south edge, centred under the logic that reads them
set south_pins       {clk_smp rst_n adc_data*}
set south_pin_span   {355.0 515.0}

# Pins of the north edge, over the logic west of the SRAM column
set north_pin_span   {20.0 430.0}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# 1% of the level's standard-cell area, 528,743 um2 routed in the grade's
# trial, over a set's 177.8 um2, rounded up. The grid's pitch is a whole
# number of rows.
set spare_sets_min        30
set spare_clock           {port clk_smp}
set spare_reset_sync      u_reset_sync
set spare_above_blocks    0
set spare_edge_margin     20.0
set spare_sram_clearance  {4.0 8.0}
set spare_block_clearance {0.0 0.0}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains      4
set scan_twins       {sg13g2_dfrbp_1   sg13g2_sdfrbp_1
                      sg13g2_dfrbp_2   sg13g2_sdfrbp_2
                      sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
                      sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2}
set lockup_master    sg13g2_dllrq_1
set sync_first_stage *stage_first*
set block_masters    {}
set block_chains     0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# TopMetal1 straps are the supply pins, placed by their centres from the west
# edge. A pitch of 90 um divides the channel pitch of 900 um, and the next
# pair falls at 876 and 891 um, in the 30 um gap east of each channel.
set strap_pitch      90.0
set strap_width      5.0
set vdd_strap_x      66.0
set vss_strap_x      81.0
set rail_width       0.44
set sram_strap_pitch 20.0
set sram_strap_width 2.0
set tap_distance     15.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers    Metal2-Metal5
set dont_use         {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set place_density    0.72
set place_seed       1
set pinned_port_buffers {}
set setup_margin     0.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree as well, so clusters hold at
# most 8 sinks. A limit on the distance between tree buffers only deepened
# the tree here (20 levels and 2.6 ns against 8 and 1.4 ns without it).
set clock_buffers        {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer    sg13g2_buf_16
set clock_trunk_buffer   sg13g2_buf_8
set clock_delay_cell     sg13g2_buf_2
set clock_cluster_size   8
set clock_max_skew       0.20
set clock_port_cells     {}
set block_clock_pin      clk_smp
set shift_muxes          {}

# Clock latency reports, by scene and clock
set latency_clocks       {func_slow clk_smp func_fast clk_smp}

# SRAM clock pins hang on a branch about 0.8 ns ahead of their registers
set sram_clock_pin       A_CLK
set sram_clock_advance   0.80
set sram_clock_buffer    sg13g2_buf_8
set sram_branch_reach    1000.0
set sram_repeat_pitch    1200.0
set sram_hop_delay       0.25

# Hold is repaired on the routed layout only, with each corner's parasitics
# and each corner's own port window. Repairs on the placement and global-route
# estimates with a 0.05 ns margin left 175 buffers on the port paths that no
# scene of the routed layout needed.
set hold_before_route    0
set hold_margin          0.0
set adc_ports            {adc_data*}
set level_ports          {rst_n shot_* reg_* gate_* outcome* result_*}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity held back on each layer at global route. Crowding Metal2 slows
# the detailed router most, so it keeps the largest share.
set layer_adjustments    {Metal2 0.55 Metal3 0.45 Metal4 0.10 Metal5 0.10}
set antenna_cell         sg13g2_antennanp
set antenna_margin       10
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit     3600

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Setup slack that the routed layout must keep on the corner parasitics; the
# top's worst path read 0.12 ns less at sign-off than on them
set eco_setup_margin     0.20

# Hold slack that the repair aims for on the routed layout, and the least
# that the layout must keep once the repaired nets are routed again. With
# both on OpenROAD's extraction, single hold ends of a trial layout read up
# to 0.020 ns less at sign-off than in the flow at the fast corner (0.011 ns
# at this level), so the floor lies 0.01 ns above that.
set eco_hold_margin      0.04
set eco_hold_floor       0.03
