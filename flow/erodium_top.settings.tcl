# ============================================================================
# erodium_top.settings.tcl : top level flow settings
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set top_module   erodium_top
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
# A level laid out with these settings in a folder of its own, such as a
# later release on the same floorplan, names its channel's folder
set block_build  [expr {[info exists ::env(FLOW_BLOCK_BUILD)] ? $::env(FLOW_BLOCK_BUILD) : "build/erodium_channel"}]
set block_views  [list erodium_channel \
                   $block_build/abstract/erodium_channel.lef \
                   $block_build/abstract/erodium_channel]
set sdc_func     constraints/erodium_top.func.sdc
set sdc_shift    constraints/erodium_top.shift.sdc

# Shift-mode input margin, for the layout flow alone
set flow_constraints flow/erodium_top.flow.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die is twice as wide as tall, its width set by the channel row. The
# band above the channels must be at least band_height tall, or the die grows
# taller; at six tones, with 0.58 mm2 of top cells, that kept the band's rows
# under 60% full.
set die_aspect       2.0
set band_height      448.0
set die_area_limit   7.0e6
set core_margin      {0.96 3.78}
set pin_layer_h      Metal3
set pin_layer_v      Metal2

# Channels in a row on the south edge, on the 0.48 x 3.78 um cell grid, with
# five top rows under them for the ADC port buffers
set channel_master   erodium_channel
set channel_origin   {20.16 22.68}
set channel_pitch    900.0
set gap_density      20

# Result-buffer SRAMs against the north edge, each above its own channel,
# pins to the south; SRAMs 1 and 2 stand 40 um apart from their channels'
# centres to leave room for the AHB slave and its pins between them
set sram_shift       {0.0 -40.0 40.0 0.0}
set sram_north_gap   3.78
set sram_pin_channel 40.0
set sram_side_halo   10.0

# The five rows under the channels, which the macro halos cut, are laid
# again for the ADC port buffers, which are fixed above their ports; without
# the rows they were legalized up to 1.1 mm away
set pinned_port_buffers {adc*}

# Pin regions by edge
set south_clock_span {1780.0 1830.0}
set adc_pin_width    160.0
set east_pin_span    {1440.0 1840.0}
set ahb_pin_span     {1720.0 1890.0}
set scan_pin_span    {4.0 60.0}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# 1% of the level's standard-cell area at its last release over a set's
# 177.8 um2, rounded up. Sets keep 30 um from the pins on the channels'
# north and south edges.
set spare_sets_min        30
set spare_clock           {pin u_clocks.u_mux_smp.u_mux X}
set spare_reset_sync      u_clocks.u_reset_sample
set spare_above_blocks    1
set spare_edge_margin     20.0
set spare_sram_clearance  {6.0 10.0}
set spare_block_clearance {6.0 30.0}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains      16
set scan_twins       {sg13g2_dfrbp_1   sg13g2_sdfrbp_1
                      sg13g2_dfrbp_2   sg13g2_sdfrbp_2
                      sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
                      sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2}
set lockup_master    sg13g2_dllrq_1
set sync_first_stage *stage_first*
set block_masters    {erodium_channel}
set block_chains     4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The channels' TopMetal1 pitch, with centres moved by the first channel's
# origin so that the top's straps lie on the channels' strap pins
set strap_pitch      90.0
set strap_width      5.0
set vdd_strap_x      [expr {20.16 + 66.0}]
set vss_strap_x      [expr {20.16 + 81.0}]
set rail_width       0.44
set sram_strap_pitch 20.0
set sram_strap_width 2.0
set tap_distance     15.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers    Metal2-Metal5
set dont_use         {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set place_density    0.60
set place_seed       1
set setup_margin     0.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree as well, so clusters hold at
# most 8 sinks. The clk_smp mux stands beside its port, and the channels'
# clock pins have branches of their own, balanced to the top registers with
# the latency from the channel's timing views.
set clock_buffers        {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer    sg13g2_buf_16
set clock_trunk_buffer   sg13g2_buf_8
set clock_delay_cell     sg13g2_buf_2
set clock_cluster_size   8
set clock_max_skew       0.30
set clock_port_cells     {clk_smp u_clocks.u_mux_smp.u_mux}
set block_clock_pin      clk_smp

# The divider's two flops are clocked from the root of the clk_smp tree;
# the forwarded clock gets its shift-mode hold at the port with this margin
set divider_flops        {u_clocks.phase_fwd* u_clocks.phase_dac*}
set forward_hold_margin  0.40

# Muxes whose trees meet the clk_smp tree in shift mode, by their own clock
set shift_muxes          {u_clocks.u_mux_dac.u_mux clk_dac u_clocks.u_mux_hclk.u_mux hclk}

# Clock latency reports, by scene and clock
set latency_clocks       {func_slow clk_smp func_slow clk_dac func_slow hclk func_fast clk_smp}

# SRAM clock pins hang on a branch about 0.8 ns ahead of their registers
set sram_clock_pin       A_CLK
set sram_clock_advance   0.80
set sram_clock_buffer    sg13g2_buf_8
set sram_branch_reach    500.0
set sram_repeat_pitch    600.0
set sram_hop_delay       0.25

# Hold is repaired on the routed layout only. Repairs on the placement and
# global-route estimates left three quarters of the top's hold buffers
# needed by no scene of the routed layout, most of them in shift mode
# between the hclk and clk_smp registers of the bus bridge, whose trees the
# estimates set apart. The margin is that of the ECO below.
set hold_before_route    0
set hold_margin          0.0
set adc_ports            {adc*_data*}
set level_ports          {}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity held back on each layer at global route. Crowding Metal2 slows
# the detailed router most, so it keeps the largest share.
set layer_adjustments    {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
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
# in the channel), so the floor lies 0.01 ns above that.
set eco_hold_margin      0.04
set eco_hold_floor       0.03
