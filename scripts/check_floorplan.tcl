# ============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================

set level $::env(CHECK_LEVEL)
set build $::env(CHECK_BUILD)
source flow/$level.settings.tcl
set limits [read [open signoff/$level.limits.toml]]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach master $sram_masters {
  read_lef $::env(SRAM_VIEWS)/lef/$master.lef
}
foreach {master lef lib} $block_views {
  read_lef $lef
}
read_def $build/7_detail_place.def

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures 0

proc check {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set synthesized 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_util [expr {($cell_area + $macro_area) / $core_area}]

# The starting utilization counts the cells of the scan-swapped netlist
if {[info exists utilization]} {
  set start [open $build/reports/2_scan_swap.summary]
  set figures [lindex [split [read $start] \n] 1]
  close $start
  set start_util [expr {[lindex $figures 5] / 100.0}]
  check utilization [expr {abs($start_util - $utilization) <= 0.01}] \
    [format "%.1f%% at the start against %.0f%%, %.1f%% placed" \
      [expr {100 * $start_util}] [expr {100 * $utilization}] [expr {100 * $placed_util}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set orient [$inst getOrient]
  check orientation/[$inst getName] [expr {$orient in {R0 MX MY R180}}] $orient
}

# Standard cells keep out of each SRAM's pin channel and side halo. The pins
# lie on the edge at y = 0 of the macro, which R0 and MY turn south.
set srams [lmap inst $macros {
  expr {[[$inst getMaster] getName] in $sram_masters ? $inst : [continue]}
}]
foreach inst $srams {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set south [expr {[$inst getOrient] in {R0 MY}}]
  set keep_out [list [expr {$x0 - $sram_side_halo + 0.01}] \
                     [expr {$y0 - ($south ? $sram_pin_channel : $sram_side_halo) + 0.01}] \
                     [expr {$x1 + $sram_side_halo - 0.01}] \
                     [expr {$y1 + ($south ? $sram_side_halo : $sram_pin_channel) - 0.01}]]
  set inside 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    lassign [box_um [$cell getBBox]] a0 b0 a1 b1
    lassign $keep_out k0 l0 k1 l1
    if {$a1 > $k0 && $a0 < $k1 && $b1 > $l0 && $b0 < $l1} {
      incr inside
    }
  }
  check keep_out/[$inst getName] [expr {$inside == 0}] "$inside cells in the pin channel or halo"
}

# ----------------------------------------------------------------------------
# Channels on the top's grids
# ----------------------------------------------------------------------------

# Each channel's origin must lie on the top's cell sites and rows, at its
# place in the row of the settings, and its strap pins under the top's own
# TopMetal1 straps. Its signal pins must lie on the top's tracks, or the
# router reaches them off grid.
set block_masters [lmap {master lef lib} $block_views { set master }]
set blocks [lmap inst $macros {
  expr {[[$inst getMaster] getName] in $block_masters ? $inst : [continue]}
}]
set blocks [lsort -real -index 0 [lmap inst $blocks { list [um [lindex [$inst getLocation] 0]] $inst }]]
set blocks [lmap pair $blocks { lindex $pair 1 }]

# Whole multiples, in database units to keep clear of rounding
proc on_grid {value origin step} {
  expr {$step > 0 && ($value - $origin) % $step == 0}
}

proc dbu_of {value} {
  expr {int(round($value * $::dbu))}
}

# Site and row grid of the lowest row, which the others share
set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [lindex [$row getOrigin] 1] }]]
set base_row [lindex $rows 0 0]
lassign [$base_row getOrigin] site_x0 row_y0
set site_width [[$base_row getSite] getWidth]
set row_height [[$base_row getSite] getHeight]
set rows_off 0
foreach pair $rows {
  lassign [[lindex $pair 0] getOrigin] x y
  if {![on_grid $x $site_x0 $site_width] || ![on_grid $y $row_y0 $row_height]} {
    incr rows_off
  }
}
if {[llength $blocks]} {
  check row_grid [expr {$rows_off == 0}] [format "%d of %d rows off the %.2f x %.2f um grid of the lowest row" \
    $rows_off [llength $rows] [um $site_width] [um $row_height]]
}

# Track grids of the signal layers, as origin, count and step across each
# layer's direction
set tracks [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || ![string match Metal* [$layer getName]]} continue
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} continue
  if {[$layer getDirection] eq "VERTICAL"} {
    set count [$grid getNumGridPatternsX]
    set pattern [expr {$count == 1 ? [$grid getGridPatternX 0] : {}}]
    set axis x
  } else {
    set count [$grid getNumGridPatternsY]
    set pattern [expr {$count == 1 ? [$grid getGridPatternY 0] : {}}]
    set axis y
  }
  dict set tracks [$layer getName] [list $axis {*}$pattern]
}

proc on_track {layer centre} {
  if {![dict exists $::tracks $layer] || [llength [dict get $::tracks $layer]] != 4} {
    return 0
  }
  lassign [dict get $::tracks $layer] axis origin count step
  expr {[on_grid $centre $origin $step] && $centre >= $origin && $centre <= $origin + ($count - 1) * $step}
}

# A shape of a master in the top's coordinates, for the macro orientations
proc placed_box {inst box} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  switch -- [$inst getOrient] {
    MX   { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    MY   { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    R180 {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
  }
  list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
}

proc overlaps {first second} {
  lassign $first a0 b0 a1 b1
  lassign $second c0 d0 c1 d1
  expr {$a1 > $c0 && $a0 < $c1 && $b1 > $d0 && $b0 < $d1}
}

# The top's TopMetal1 straps by supply net, as boxes in database units. The
# bridges that join the channels' pins to them overlap the channels and are
# no straps of the top, nor are the narrower pieces that the grid adds at
# the channels' corners.
set channel_boxes [lmap inst $blocks {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] <= [$box getDX]
          || [$box getDX] != [dbu_of $strap_width]} continue
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set bridge 0
      foreach channel_box $channel_boxes {
        if {[overlaps $shape $channel_box]} {
          set bridge 1
        }
      }
      if {!$bridge} {
        dict lappend straps $name $shape
      }
    }
  }
}

# One line a channel
set first_origin {}
set index 0
foreach inst $blocks {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {$first_origin eq ""} {
    set first_origin [list $x $y]
  }
  set expected_x [expr {[dbu_of [lindex $channel_origin 0]] + $index * [dbu_of $channel_pitch]}]
  set expected_y [dbu_of [lindex $channel_origin 1]]
  set on_sites [expr {[on_grid $x $site_x0 $site_width] && [on_grid $y $row_y0 $row_height]}]
  set phase [expr {($x - [lindex $first_origin 0]) % [dbu_of $strap_pitch]}]

  # Strap pins under a top strap of their net, centre on centre
  set strap_pins 0
  set strap_hits 0
  foreach supply {VDD VSS} {
    set mterm [[$inst getMaster] findMTerm $supply]
    if {$mterm eq "NULL"} continue
    set centres {}
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        lassign [placed_box $inst $box] x0 y0 x1 y1
        lappend centres [expr {$x0 + $x1}]
      }
    }
    foreach centre [lsort -unique -integer $centres] {
      incr strap_pins
      foreach strap [dict get $straps $supply] {
        if {[lindex $strap 0] + [lindex $strap 2] == $centre} {
          incr strap_hits
          break
        }
      }
    }
  }

  # Signal pins on the tracks of their layer
  set pins 0
  set pins_off {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lassign [placed_box $inst $box] x0 y0 x1 y1
        if {![dict exists $tracks $layer]} {
          lappend pins_off [$mterm getName]
          incr pins
          continue
        }
        set twice [expr {[lindex [dict get $tracks $layer] 0] eq "x" ? $x0 + $x1 : $y0 + $y1}]
        incr pins
        if {$twice % 2 || ![on_track $layer [expr {$twice / 2}]]} {
          lappend pins_off [$mterm getName]
        }
      }
    }
  }

  set ok [expr {$on_sites && $x == $expected_x && $y == $expected_y && $phase == 0
                && $strap_pins > 0 && $strap_hits == $strap_pins && $pins > 0 && ![llength $pins_off]}]
  check channel/$name $ok [format "origin %.2f %.2f (expected %.2f %.2f), site %s row %s, strap phase %.2f um, %d of %d strap pins on top straps, %d of %d pins on tracks%s" \
    [um $x] [um $y] [um $expected_x] [um $expected_y] \
    [expr {[on_grid $x $site_x0 $site_width] ? ($x - $site_x0) / $site_width : "off"}] \
    [expr {[on_grid $y $row_y0 $row_height] ? ($y - $row_y0) / $row_height : "off"}] \
    [um $phase] $strap_hits $strap_pins [expr {$pins - [llength $pins_off]}] $pins \
    [expr {[llength $pins_off] ? " (off: [lrange $pins_off 0 3])" : ""}]]
  incr index
}
if {[llength $blocks]} {
  check channel_count [expr {[llength $blocks] == 4}] "[llength $blocks] channels placed"
  set pitch_sites [expr {double([dbu_of $channel_pitch]) / $site_width}]
  set pitch_straps [expr {double([dbu_of $channel_pitch]) / [dbu_of $strap_pitch]}]
  check channel_pitch [expr {[dbu_of $channel_pitch] % $site_width == 0 && [dbu_of $channel_pitch] % [dbu_of $strap_pitch] == 0}] \
    [format "%.2f um, %g sites, %g strap pitches of %.2f um" $channel_pitch $pitch_sites $pitch_straps $strap_pitch]
}

# Each gap between neighbours at most 30 um wide, with a VDD and a VSS strap
# of the top inside it over the whole height of the channel row
set widest 0.0
for {set index 1} {$index < [llength $blocks]} {incr index} {
  lassign [lindex $channel_boxes $index-1] - low_y left -
  lassign [lindex $channel_boxes $index] right - - high_y
  set gap [um [expr {$right - $left}]]
  set widest [expr {max($widest, $gap)}]
  set found {}
  foreach supply {VDD VSS} {
    foreach strap [dict get $straps $supply] {
      lassign $strap x0 y0 x1 y1
      if {$x0 >= $left && $x1 <= $right && $y0 <= $low_y && $y1 >= $high_y} {
        lappend found [format "%s at %.2f" $supply [um [expr {($x0 + $x1) / 2.0}]]]
        break
      }
    }
  }
  set neighbours "[[lindex $blocks $index-1] getName]-[[lindex $blocks $index] getName]"
  check gap/$neighbours [expr {$gap <= 30.0 + 1e-6 && [llength $found] == 2}] \
    [format "%.2f um from %.2f to %.2f, straps: %s" $gap [um $left] [um $right] \
      [expr {[llength $found] ? [join $found ", "] : "none"}]]
}
if {[llength $blocks]} {
  check channel_gaps [expr {$widest <= 30.0 + 1e-6}] [format "widest gap %.2f um" $widest]
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

# Each port on the edge that the floorplan gives its group
proc edge_of {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  lassign [box_um [[ord::get_db_block] getDieArea]] d0 e0 d1 e1
  if {$y0 <= $e0 + 1e-3} { return south }
  if {$y1 >= $e1 - 1e-3} { return north }
  if {$x0 <= $d0 + 1e-3} { return west }
  if {$x1 >= $d1 - 1e-3} { return east }
  return inside
}

set expected_edges [expr {![llength $block_views]
  ? {clk_smp south rst_n south adc_data* south * north}
  : {adc* south clk_smp south rst_smp_n south seq_* east dac_* east h* north scan_* north}}]
set misplaced {}
set highest_pin_layer 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern edge} $expected_edges {
    if {[string match $pattern $name]} break
  }
  if {[edge_of $bterm] ne $edge} {
    lappend misplaced $name
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  set highest_pin_layer [expr {max($highest_pin_layer, $layer)}]
}
check pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
check routing_layers [expr {[regexp {top_layer = "Metal5"} $limits] && $top_layer eq "Metal5" &&
                            $highest_pin_layer <= $top_level}] \
  "signals on $signal_layers, pins up to routing level $highest_pin_layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain starts at a scan_in port and each scan data pin is driven by
# another flip-flop, a lockup latch or the port, never by its own output
set scan_masters [dict values [dict create {*}$scan_twins]]
proc reaches_scan_data {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SCD" || ($pin eq "D" && [string match *dll* [[$inst getMaster] getName]])} {
      return 1
    }
    if {$depth > 0 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      if {[reaches_scan_data [[$inst findITerm X] getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Up to 16 buffers are followed from the port. The derivative top's wider
# die put eight or nine slew buffers on its furthest scan input.
set chains 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr chains [reaches_scan_data [$bterm getNet] 16]
  }
}
check scan_chains [expr {$chains == $scan_chains}] "$chains chains against $scan_chains"

set looped 0
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  incr flops
  if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
    incr looped
  }
}
check scan_stitched [expr {$flops > 0 && $looped == 0}] "$flops scan flip-flops, $looped not stitched"

if {$failures} {
  puts "check_floorplan: $failures rules failed"
  exit 1
}
puts "check_floorplan: all rules passed"
