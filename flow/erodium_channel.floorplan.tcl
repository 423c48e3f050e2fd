# ============================================================================
# erodium_channel.floorplan.tcl : channel outline, SRAM column and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed outline in whole rows, so that the top's floorplan does not move
# with synthesis
set row_height 3.78
set site_width 0.48
lassign $core_margin margin_x margin_y
set core_width [snap_down [expr {$die_width - 2 * $margin_x}] $site_width]
set rows       [expr {int(round(($die_height - 2 * $margin_y) / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
puts [format "Floorplan: outline %.2f x %.2f um, %d rows" $die_width $die_height $rows]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $rows * $row_height}]]

# ----------------------------------------------------------------------------
# SRAM column
# ----------------------------------------------------------------------------

# The three SRAMs stand against the east edge from the north edge down, pins
# to the south. Below each pin edge lie a routing channel and a band of rows
# for the registers that take the read data, so that no read path has to
# run round the SRAM underneath.
proc place_level_macros {} {
  set srams [find_macros $::sram_masters]
  set core [[ord::get_db_block] getCoreArea]
  set right [expr {double([$core xMax]) / $::dbu}]
  set top   [expr {double([$core yMax]) / $::dbu}]
  foreach inst $srams {
    set master [$inst getMaster]
    set width  [expr {double([$master getWidth]) / $::dbu}]
    set height [expr {double([$master getHeight]) / $::dbu}]
    set x [snap_down [expr {$right - $width}] $::site_width]
    set y [snap_down [expr {$top - $height}] $::row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
    set top [expr {$y - $::sram_pin_channel - $::sram_logic_band - $::sram_side_halo}]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# ADC, clock and reset on the south edge above the top's ADC ports; every
# other pin on the north edge, facing the top's band
proc place_level_pins {} {
  set south [get_ports $::south_pins]
  set north {}
  foreach port [get_ports *] {
    if {[lsearch -exact $south $port] < 0} {
      lappend north $port
    }
  }
  lassign $::south_pin_span first last
  set_io_pin_constraint -pin_names $south -region bottom:$first-$last
  lassign $::north_pin_span first last
  set_io_pin_constraint -pin_names $north -region top:$first-$last
  place_pins -hor_layers $::pin_layer_h -ver_layers $::pin_layer_v
}

# The channel blocks no rows beyond the SRAM halos
proc block_level_rows {} {}
