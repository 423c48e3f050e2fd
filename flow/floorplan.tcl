# ============================================================================
# floorplan.tcl : outline, rows, tracks, macros and pins
# ============================================================================

source flow/load.tcl
read_physical_views

read_verilog $build/synth/synth.v
link_design $top_module
read_timing

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Cell area as it will stand after the scan swap, and the macros' area
set cell_area  0.0
set macro_area 0.0
set twins [dict create {*}$scan_twins]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[dict exists $twins $name]} {
    set master [$db findMaster [dict get $twins $name]]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "Floorplan: cell area %.0f um2 with scan, macro area %.0f um2" $cell_area $macro_area]

source flow/$level.floorplan.tcl

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Tracks on the cells' own grid, 0.48 um across and 0.42 um up, on every
# signal layer; the kit's own pitches miss the cell pins
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------

place_level_macros
place_level_pins

cut_rows -halo_width_x $sram_side_halo -halo_width_y $sram_pin_channel
block_level_rows

save_stage 1_floorplan
