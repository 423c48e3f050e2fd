# ============================================================================
# erodium_top.floorplan.tcl : die, channel row, SRAM band and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set row_height 3.78
set site_width 0.48
lassign $core_margin margin_x margin_y
lassign $channel_origin x0 y0

# Channel size from its abstract
set channel [[lindex [find_macros $channel_master] 0] getMaster]
set channel_width  [expr {double([$channel getWidth]) / $dbu}]
set channel_height [expr {double([$channel getHeight]) / $dbu}]

# The channel row sets the width, with the same margin at both ends. The
# height is half the width, or more where the band needs it.
set channels   [llength [find_macros $channel_master]]
set die_width  [expr {2 * $x0 + ($channels - 1) * $channel_pitch + $channel_width}]
set needed     [expr {$y0 - $margin_y + $channel_height + $band_height}]
set rows       [expr {int(ceil(max($needed, $die_width / $die_aspect - 2 * $margin_y) / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
set core_width [snap_down [expr {$die_width - 2 * $margin_x}] $site_width]
set core_top   [expr {$margin_y + $rows * $row_height}]
puts [format "Floorplan: die %.2f x %.2f um, %.3f mm2" $die_width $die_height [expr {$die_width * $die_height / 1e6}]]
if {$die_width * $die_height > $die_area_limit} {
  error [format "Floorplan: the die of %.0f um2 exceeds the %.0f um2 of the specification" \
    [expr {$die_width * $die_height}] $die_area_limit]
}

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] $core_top]

# ----------------------------------------------------------------------------
# Channels and SRAMs
# ----------------------------------------------------------------------------

proc macro_size {inst} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Channels exactly on the strap pitch, so that their supply pins meet the
# top's straps; each SRAM above its channel, pins facing the band's logic
proc place_level_macros {} {
  lassign $::channel_origin x0 y0

  # The band above the channels must hold an SRAM and its pin channel
  set channel [lindex [find_macros $::channel_master] 0]
  set sram    [lindex [find_macros $::sram_masters] 0]
  set band [expr {$::core_top - $y0 - [lindex [macro_size $channel] 1]}]
  set needed [expr {[lindex [macro_size $sram] 1] + $::sram_north_gap + $::sram_pin_channel}]
  if {$band < $needed} {
    error [format "Floorplan: the band above the channels is %.1f um, the SRAMs need %.1f um" $band $needed]
  }
  set index 0
  foreach inst [find_macros $::channel_master] {
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
      -location [list [expr {$x0 + $index * $::channel_pitch}] $y0]
    $inst setPlacementStatus FIRM
    incr index
  }

  set index 0
  foreach inst [find_macros $::sram_masters] {
    lassign [macro_size $inst] width height
    set centre [expr {$x0 + $index * $::channel_pitch + $::channel_width / 2 + [lindex $::sram_shift $index]}]
    set x [snap_down [expr {$centre - $width / 2}] $::site_width]
    set y [snap_down [expr {$::core_top - $::sram_north_gap - $height}] $::row_height]
    place_macro -macro_name [$inst getName] -orientation R0 -location [list $x $y]
    $inst setPlacementStatus FIRM
    incr index
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# ADC pins under their channels' ADC pins, clock and reset at the south
# centre, the sequencer and DACs on the east edge, AHB on the north edge
# between SRAMs 1 and 2, scan at the north edge's west end
proc place_level_pins {} {
  lassign $::channel_origin x0 y0
  for {set channel 0} {$channel < 4} {incr channel} {
    set centre [expr {$x0 + $channel * $::channel_pitch + $::channel_width / 2}]
    set first [expr {$centre - $::adc_pin_width / 2}]
    set last  [expr {$centre + $::adc_pin_width / 2}]
    set_io_pin_constraint -pin_names [get_ports adc${channel}_data*] -region bottom:$first-$last
  }
  set_io_pin_constraint -pin_names [get_ports {clk_smp rst_smp_n}] \
    -region bottom:[join $::south_clock_span -]
  set_io_pin_constraint -pin_names [get_ports {seq_* dac_*}] -region right:[join $::east_pin_span -]
  set_io_pin_constraint -pin_names [get_ports {h*}] -region top:[join $::ahb_pin_span -]
  set_io_pin_constraint -pin_names [get_ports {scan_*}] -region top:[join $::scan_pin_span -]
  place_pins -hor_layers $::pin_layer_h -ver_layers $::pin_layer_v
}

# ----------------------------------------------------------------------------
# Blocked rows
# ----------------------------------------------------------------------------

# Cells stay in the band and in the rows under the channels. Beside the
# channels only slivers of rows are left by the halos; the global placer
# fills them, and legalization then scatters their cells across the die. The
# strips west and east of the channel row are blocked, and the 30 um gaps
# keep a low density for the clock and reset buffers that climb to the band.
proc block_level_rows {} {
  lassign $::channel_origin x0 y0
  set band_bottom [expr {$y0 + $::channel_height}]
  set channels [find_macros $::channel_master]

  # Rows under the channels, whole across the core, each turned as the
  # rows above it are (MX on odd rows)
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] < $y0 * $::dbu} {
      odb::dbRow_destroy $row
    }
  }
  set site [[lindex [$block getRows] 0] getSite]
  set core [$block getCoreArea]
  set site_pitch [$site getWidth]
  set site_count [expr {[$core dx] / $site_pitch}]
  set under_rows [expr {int(round(($y0 - $::margin_y) / $::row_height))}]
  for {set index 0} {$index < $under_rows} {incr index} {
    set y [expr {[$core yMin] + $index * [$site getHeight]}]
    odb::dbRow_create $block ROW_UNDER_$index $site [$core xMin] $y [expr {$index % 2 ? "MX" : "R0"}] \
      HORIZONTAL $site_count $site_pitch
  }


  # The band's own logic stays out of the rows under the channels where a
  # level limits their density, because nets from there climb to the band
  # through the gaps
  if {[info exists ::under_row_density]} {
    create_blockage -region [list $::margin_x $::margin_y [expr {$::die_width - $::margin_x}] $y0] \
      -max_density $::under_row_density
  }

  create_blockage -region [list $::margin_x $y0 $x0 $band_bottom]
  for {set index 1} {$index <= [llength $channels]} {incr index} {
    set left [expr {$x0 + ($index - 1) * $::channel_pitch + $::channel_width}]
    if {$index < [llength $channels]} {
      create_blockage -region [list $left $y0 [expr {$left + $::channel_pitch - $::channel_width}] $band_bottom] \
        -max_density $::gap_density
    } else {
      create_blockage -region [list $left $y0 [expr {$::die_width - $::margin_x}] $band_bottom]
    }
  }
}
