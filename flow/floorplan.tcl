# ============================================================================
# floorplan.tcl : outline, rows, tracks, macros and pins
# ============================================================================

source flow/load.tcl
read_physical_views

read_verilog $build/synth/synth.v
link_design $top_module
read_timing

# Half of the revision ties drive nothing until a metal change joins them,
# and repair would take those out
set ties [revision_ties]
foreach tie $ties {
  $tie setDoNotTouch 1
}
puts "Floorplan: [llength $ties] revision ties kept"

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

# A level rebuilt after its release keeps the released pins. Each pin named
# in the release's floorplan (the frozen check's start) goes back to its
# place there; the placer above only places pins that the release lacks.
set released signoff/frozen/$level.start.def
if {[file exists $released]} {
  set file [open $released]
  set text [read $file]
  close $file
  regexp {\nPINS \d+ ;(.*)\nEND PINS} $text -> pins
  set moved 0
  foreach statement [split $pins ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} continue
    if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} \
          $statement -> layer x1 y1 x2 y2]
        || ![regexp {PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\M} $statement -> x y]} {
      error "released pin $name: no layer shape or north-facing place in $released"
    }
    set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]]
    set size   [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
    incr moved
  }
  puts "Floorplan: $moved pins placed as released in $released"
}

cut_rows -halo_width_x $sram_side_halo -halo_width_y $sram_pin_channel
block_level_rows

save_stage 1_floorplan
