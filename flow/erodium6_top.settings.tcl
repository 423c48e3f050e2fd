# ============================================================================
# erodium6_top.settings.tcl : six-tone derivative, top level flow settings
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set top_module   erodium6_top
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
# A level laid out with these settings in a folder of its own, such as a
# later release on the same floorplan, names its channel's folder
set block_build  [expr {[info exists ::env(FLOW_BLOCK_BUILD)] ? $::env(FLOW_BLOCK_BUILD) : "build/erodium6_channel"}]
set block_views  [list erodium6_channel \
                   $block_build/abstract/erodium6_channel.lef \
                   $block_build/abstract/erodium6_channel]
set sdc_func     constraints/erodium6_top.func.sdc
set sdc_shift    constraints/erodium6_top.shift.sdc

# Limits on the paths into the channels and a shift-mode input margin, for
# the layout flow alone
set flow_constraints flow/erodium6_top.flow.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die is twice as wide as tall, its width set by the channel row. The
# band above the channels must be at least band_height tall, or the die grows
# taller; at the derivative's channel height the 2:1 die leaves a band of
# about 499 um, within the 7 mm2 of the specification.
set die_aspect       2.0
set band_height      448.0
set die_area_limit   7.0e6
set core_margin      {0.96 3.78}
set pin_layer_h      Metal3
set pin_layer_v      Metal2

# Channels in a row on the south edge, on the 0.48 x 3.78 um cell grid, with
# five top rows under them for the ADC port buffers. The pitch of 928.8 um
# is 1,935 sites and ten strap pitches, so that every channel lands on the
# top's cell grid and tracks.
set channel_master   erodium6_channel
set channel_origin   {20.16 22.68}
set channel_pitch    928.8
set gap_density      20

# Result-buffer SRAMs against the north edge, pins to the south, drawn
# together in pairs towards the die's ends. The band's logic strip under
# them is about 265 um tall, and with the SRAMs above their own channels the
# snapshot and bus logic between SRAMs 1 and 2 overflowed global routing by
# 12,000 tracks; a window of 450 um at the band's full height there left
# 600. SRAM 0 keeps a 60 um lane at the west end for the scan pins.
set sram_shift       {-16.0 -140.0 168.0 67.0}
set sram_north_gap   3.78
set sram_pin_channel 40.0
set sram_side_halo   10.0

# The five rows under the channels, which the macro halos cut, are laid
# again for the ADC port buffers, which are fixed above their ports; without
# the rows they were legalized up to 1.1 mm away
set pinned_port_buffers {adc*}

# Channel pin groups whose windows set the channel's port budgets in
# functional mode. The scan outputs have a group of their own: the chains
# of channel 3 end 3.5 mm from the scan_out ports, which the port rule
# times in functional mode too, and with them in the outputs group that
# path set the late edge of every output of the channel.
set budget_groups {
  adc          {adc_data*}
  inputs       {rst_n shot_* reg_valid reg_write reg_addr* reg_wdata* gate_ready gate_pending scan_in*}
  outputs      {reg_ready reg_rdata* outcome* result_* gate_valid gate_tone* gate_code*}
  scan_outputs {scan_out*}
}

# The global placer filled the rows under the channels with the band's
# statistics registers, whose nets then climbed to the band through the
# gaps, and spread each sensor's clock gate over the die's height; a density
# of 5% there keeps them in the band during global placement
set under_row_density 5

# Pin regions by edge
set south_clock_span {1838.0 1888.0}
set adc_pin_width    160.0
set east_pin_span    {1380.0 1640.0}
set ahb_pin_span     {1775.0 1955.0}
set scan_pin_span    {4.0 60.0}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# 1% of the level's standard-cell area at its last release over a set's
# 177.8 um2, rounded up. Sets keep 30 um from the pins on the channels'
# north and south edges.
set spare_sets_min        38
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

# Neighbours in a chain share a clock gate's branch where they can, so that
# shift-mode hold needs fewer buffers, and every chain starts and ends on
# clk_smp's tree, which times its scan_in port and its channel's scan_in pins
# in functional mode
set scan_order_by_gate 1
set scan_first_tree    u_clocks.u_mux_smp.u_mux
set sync_first_stage *stage_first*
set block_masters    {erodium6_channel}
set block_chains     4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The channels' TopMetal1 pitch, with centres moved by the first channel's
# origin so that the top's straps lie on the channels' strap pins
set strap_pitch      92.88
set strap_width      5.0
set vdd_strap_x      [expr {20.16 + 70.0}]
set vss_strap_x      [expr {20.16 + 85.0}]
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
# the detailed router most, so it keeps the largest share. The band's
# horizontal wiring needs more of Metal3 than release 1.x's top gives it.
set layer_adjustments    {Metal2 0.55 Metal3 0.30 Metal4 0.10 Metal5 0.10}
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

# Slew and capacitance are repaired again on the routed layout. In one build
# the routes round the crowded band left the scan_en tree at 3.0 ns of slew
# on nine pins, over the 2.5 ns limit, which no later stage looked at.
set eco_repair_design    1
