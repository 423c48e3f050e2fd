# ============================================================================
# spares.tcl : spare cell sets and metal revision ties
# ============================================================================

# Sourced by the detailed placement stage after the scan chains are
# stitched, before any repair or legalization, and by every later stage for
# the census.

# ----------------------------------------------------------------------------
# Set
# ----------------------------------------------------------------------------

# Four rows a set, 16.8 um wide: the flip-flop, then the mux, the XOR and
# both ties, then the gates. Each entry is kind, master and the inputs that
# are tied low.
set spare_rows {
  {
    {dff     sg13g2_sdfrbpq_1 {D SCD SCE}}
  }
  {
    {mux2    sg13g2_mux2_1    {A0 A1 S}}
    {xor2    sg13g2_xor2_1    {A B}}
    {tielo   sg13g2_tielo     {}}
    {tiehi   sg13g2_tiehi     {}}
  }
  {
    {nand2_0 sg13g2_nand2_1   {A B}}
    {nand2_1 sg13g2_nand2_1   {A B}}
    {nor2_0  sg13g2_nor2_1    {A B}}
    {nor2_1  sg13g2_nor2_1    {A B}}
    {inv_0   sg13g2_inv_1     {A}}
    {inv_1   sg13g2_inv_1     {A}}
  }
  {
    {buf     sg13g2_buf_2     {A}}
    {a21oi   sg13g2_a21oi_1   {A1 A2 B1}}
    {o21ai   sg13g2_o21ai_1   {A1 A2 B1}}
  }
}

proc spare_row_width {row} {
  set width 0
  foreach entry $row {
    incr width [[[ord::get_db] findMaster [lindex $entry 1]] getWidth]
  }
  return $width
}

# ----------------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------------

# Boxes where no spare may stand: SRAMs and channels with a clearance,
# hard placement blockages, the strip along the core's edge where the port
# buffers and their hold buffers go, and rows below the spare region
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] in $::sram_masters} {
      lassign $::spare_sram_clearance clear_x clear_y
    } else {
      lassign $::spare_block_clearance clear_x clear_y
    }
    set clear_x [expr {int($clear_x * $dbu)}]
    set clear_y [expr {int($clear_y * $dbu)}]
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clear_x}] [expr {[$box yMin] - $clear_y}] \
                           [expr {[$box xMax] + $clear_x}] [expr {[$box yMax] + $clear_y}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set edge [expr {int($::spare_edge_margin * $dbu)}]
  set bottom [expr {max([$core yMin] + $edge, $::spare_ymin)}]
  lappend keepouts [list [$core xMin] [$core yMin] [$core xMax] $bottom]
  lappend keepouts [list [$core xMin] [expr {[$core yMax] - $edge}] [$core xMax] [$core yMax]]
  lappend keepouts [list [$core xMin] [$core yMin] [expr {[$core xMin] + $edge}] [$core yMax]]
  lappend keepouts [list [expr {[$core xMax] - $edge}] [$core yMin] [$core xMax] [$core yMax]]
  return $keepouts
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# A box wholly inside one keep-out
proc box_is_covered {box keepouts} {
  lassign $box x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$kx0 <= $x0 && $ky0 <= $y0 && $x1 <= $kx1 && $y1 <= $ky1} {
      return 1
    }
  }
  return 0
}

proc box_is_free {box keepouts} {
  foreach keepout $keepouts {
    if {[boxes_overlap $box $keepout]} {
      return 0
    }
  }
  return 1
}

# Rows sorted from the bottom, as {y x_min x_max orient site_width height}
proc spare_row_list {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set site [$row getSite]
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$site getWidth] [$site getHeight]]
  }
  return [lsort -integer -index 0 $rows]
}

# The row segment that holds a point, or {}
proc row_at {x y rows} {
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 orient site height
    if {$y >= $row_y && $y < $row_y + $height && $x >= $row_x0 && $x < $row_x1} {
      return $row
    }
  }
  return {}
}

# The rows of a set, each centred on a point's column, from the row that
# holds the point upwards; {} where they don't fit. Each result row is
# {y x orient}, x the left end snapped to the sites.
proc spare_footprint {x y rows keepouts widths} {
  set result {}
  foreach width $widths {
    set row [row_at $x $y $rows]
    if {![llength $row]} {
      return {}
    }
    lassign $row row_y row_x0 row_x1 orient site height
    set left [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $site) * $site}]
    if {$left < $row_x0 || $left + $width > $row_x1} {
      return {}
    }
    if {![box_is_free [list $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]] $keepouts]} {
      return {}
    }
    lappend result [list $row_y $left $orient]
    set y [expr {$row_y + $height}]
  }
  return $result
}

# Grid points of one pitch, centred in the core. A point whose set doesn't
# fit moves to the nearest place within half a pitch where it does, and a
# point with no such place is left out.
proc spare_grid {pitch rows keepouts widths} {
  set core [[ord::get_db_block] getCoreArea]
  set columns [expr {int([$core dx] / $pitch)}]
  set lines [expr {int([$core dy] / $pitch)}]
  set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
  set y_start [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
  set height [lindex [lindex $rows 0] 5]
  set half [expr {$pitch / 2}]
  set offsets [spare_offsets $half $rows]
  set points {}
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {int($x_start + $i * $pitch)}]
      set y [expr {int($y_start + $j * $pitch)}]
      set window [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      if {[box_is_covered $window $keepouts]} continue
      set point [spare_near $x $y $offsets $rows $keepouts $widths]
      if {[llength $point]} {
        lappend points $point
        lappend keepouts [spare_box $point $widths $height]
      }
    }
  }
  return $points
}

# Offsets within a square of half-width reach, nearest first, on rows and
# on steps of ten sites
proc spare_offsets {reach rows} {
  lassign [lindex $rows 0] row_y row_x0 row_x1 orient site height
  set step [expr {10 * $site}]
  set offsets {}
  for {set dy [expr {-($reach / $height) * $height}]} {$dy <= $reach} {incr dy $height} {
    for {set dx [expr {-($reach / $step) * $step}]} {$dx <= $reach} {incr dx $step} {
      lappend offsets [list [expr {$dx * $dx + $dy * $dy}] $dx $dy]
    }
  }
  return [lsort -integer -index 0 $offsets]
}

# The set nearest a point that fits, as {x y footprint}, or {}
proc spare_near {x y offsets rows keepouts widths} {
  foreach offset $offsets {
    lassign $offset distance dx dy
    set footprint [spare_footprint [expr {$x + $dx}] [expr {$y + $dy}] $rows $keepouts $widths]
    if {[llength $footprint]} {
      return [list [expr {$x + $dx}] [lindex $footprint 0 0] $footprint]
    }
  }
  return {}
}

# A set's outline with room for its widest row on either side of its column
proc spare_box {point widths height} {
  lassign $point x y
  set width [tcl::mathfunc::max {*}$widths]
  return [list [expr {$x - $width}] $y [expr {$x + $width}] [expr {$y + [llength $widths] * $height}]]
}

# Centres of the 10 um squares that hold a logic cell of the spare region.
# Cells that global placement left over a macro are moved off it later, so
# they are left out.
proc logic_raster {ymin} {
  set block [ord::get_db_block]
  set step [expr {10 * [$block getDefUnits]}]
  set squares [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {fill|decap|antenna|tap} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $ymin || ![box_is_free [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $macros]} continue
    dict set squares [expr {$x / $step}],[expr {$y / $step}] 1
  }
  set raster {}
  foreach key [dict keys $squares] {
    lassign [split $key ,] i j
    lappend raster [list [expr {$i * $step + $step / 2}] [expr {$j * $step + $step / 2}]]
  }
  return $raster
}

# Squares of the raster farther than the reach from every set's centre
proc uncovered_squares {points reach raster height} {
  set centres {}
  foreach point $points {
    lassign $point x y
    lappend centres [list $x [expr {$y + 2 * $height}]]
  }
  set far {}
  set limit [expr {double($reach) * $reach}]
  foreach square $raster {
    lassign $square sx sy
    set near 0
    foreach centre $centres {
      lassign $centre cx cy
      if {($sx - $cx) * double($sx - $cx) + ($sy - $cy) * double($sy - $cy) <= $limit} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend far $square
    }
  }
  return $far
}

# ----------------------------------------------------------------------------
# Nets the spare flip-flops join
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Every net of the sample reset's tree below the reset synchronizer, through
# the gate that releases it in scan mode and the buffers of repair
proc sample_reset_nets {} {
  set block [ord::get_db_block]
  set stage ""
  foreach inst [$block getInsts] {
    if {[string match $::spare_reset_sync.stage_second* [$inst getName]]} {
      set stage $inst
    }
  }
  if {$stage eq ""} {
    error "Spares: no reset synchronizer $::spare_reset_sync"
  }
  set queue [list [[$stage findITerm Q] getNet]]
  set nets {}
  set first 1
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match *df* $master] || [string match *dl* $master]} continue
      if {!$first && ![string match sg13g2_buf_* $master]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    set first 0
  }
  return [dict values $nets]
}

# The reset net of the nearest flip-flop on the sample reset
proc nearest_reset_net {x y reset_pins} {
  set best ""
  set best_distance 0
  foreach entry $reset_pins {
    lassign $entry px py net
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc spare_clock_net {} {
  set block [ord::get_db_block]
  lassign $::spare_clock kind name pin
  if {$kind eq "port"} {
    return [[$block findBTerm $name] getNet]
  }
  return [[[$block findInst $name] findITerm $pin] getNet]
}

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

proc revision_ties {} {
  set ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_metal_rev.* [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ties]
}

# Each bit's pair side by side in the row of the gate that reads the bit,
# at the first free place from that gate outwards
proc place_revision_ties {rows keepouts_name} {
  upvar $keepouts_name keepouts
  set block [ord::get_db_block]
  set pairs [dict create]
  foreach tie [revision_ties] {
    set name [$tie getName]
    dict lappend pairs [string range $name 0 [string last . $name]] $tie
  }
  set placed 0
  dict for {bit ties} $pairs {
    if {[llength $ties] != 2} {
      error "Spares: revision bit $bit has [llength $ties] tie cells"
    }
    set reader ""
    foreach tie $ties {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
              set reader [$load getInst]
            }
          }
        }
      }
    }
    if {$reader eq ""} {
      error "Spares: revision bit $bit drives no read logic"
    }
    lassign [$reader getLocation] rx ry
    set width 0
    foreach tie $ties {
      incr width [[$tie getMaster] getWidth]
    }
    set done 0
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 14 -14 20 -20} {
      foreach row $rows {
        lassign $row row_y row_x0 row_x1 orient site height
        if {$ry < $row_y || $ry >= $row_y + $height} continue
        set left [expr {$row_x0 + (($rx - $row_x0) / $site + $step * 4) * $site}]
        set box [list $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]
        if {$left < $row_x0 || $left + $width > $row_x1 || ![box_is_free $box $keepouts]} continue
        set x $left
        foreach tie $ties {
          $tie setOrient $orient
          $tie setLocation $x $row_y
          $tie setPlacementStatus FIRM
          $tie setDoNotTouch 1
          incr x [[$tie getMaster] getWidth]
        }
        lappend keepouts $box
        set done 1
        break
      }
      if {$done} break
    }
    if {!$done} {
      error "Spares: no place for the ties of revision bit $bit"
    }
    incr placed
  }
  return $placed
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

proc insert_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]

  # At a top the spares cover the band, above the channels
  set ::spare_ymin [[$block getCoreArea] yMin]
  if {$::spare_above_blocks} {
    foreach inst [find_macros $::block_masters] {
      set ::spare_ymin [expr {max($::spare_ymin, [[$inst getBBox] yMax])}]
    }
  }
  set rows [spare_row_list]
  set keepouts [spare_keepouts]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set bits [place_revision_ties $rows keepouts]
  puts "Spares: $bits revision bits placed beside their read logic"

  # The largest pitch, in whole rows, whose grid takes the sets that the
  # level needs
  set widths {}
  foreach row $::spare_rows {
    lappend widths [spare_row_width $row]
  }
  set row_height [lindex [lindex $rows 0] 5]
  set core [$block getCoreArea]
  set pitch_rows [expr {int(sqrt(double([$core dx]) * [$core dy] / $::spare_sets_min) / $row_height) + 1}]
  for {} {$pitch_rows > 1} {incr pitch_rows -1} {
    set pitch [expr {$pitch_rows * $row_height}]
    set points [spare_grid $pitch $rows $keepouts $widths]
    if {[llength $points] >= $::spare_sets_min} break
  }
  if {[llength $points] < $::spare_sets_min} {
    error "Spares: [llength $points] places, $::spare_sets_min sets needed"
  }
  set ::spare_pitch_um [expr {double($pitch) / $dbu}]
  set grid_sets [llength $points]

  # Logic that the grid leaves out of reach, in pockets between macros and
  # edges, gets a set of its own at the nearest place that takes one. The
  # reach to a set's centre is a pitch less 16 um, for the cells' places
  # in a set and the 10 um squares of the raster.
  foreach point $points {
    lappend keepouts [spare_box $point $widths $row_height]
  }
  set reach [expr {$pitch - 16 * $dbu}]
  set far [uncovered_squares $points $reach [logic_raster $::spare_ymin] $row_height]
  set offsets [spare_offsets $reach $rows]
  while {[llength $far]} {
    lassign [lindex $far 0] x y
    set point [spare_near $x $y $offsets $rows $keepouts $widths]
    if {![llength $point]} {
      error "Spares: no set fits within reach of the logic at [lindex $far 0]"
    }
    lappend points $point
    lappend keepouts [spare_box $point $widths $row_height]
    set far [uncovered_squares [list $point] $reach $far $row_height]
  }
  puts [format "Spares: %d sets on the grid and %d in pockets beside it" $grid_sets [expr {[llength $points] - $grid_sets}]]

  # Flip-flops on the sample reset, for the spare flip-flops' reset
  set reset_pins {}
  foreach net [sample_reset_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "RESET_B" && [[$iterm getInst] isPlaced]} {
        lassign [[$iterm getInst] getLocation] px py
        lappend reset_pins [list $px $py $net]
      }
    }
  }
  if {![llength $reset_pins]} {
    error "Spares: no flip-flop found on the sample reset"
  }
  set clock [spare_clock_net]

  set set_index 0
  foreach point $points {
    lassign $point x y footprint
    set prefix [format "spare_s%02d" $set_index]
    set low [odb::dbNet_create $block ${prefix}_low]
    set low_pins {}
    set kept {}
    foreach row $::spare_rows place $footprint {
      lassign $place row_y left orient
      foreach entry $row {
        lassign $entry kind master_name tied
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        incr left [$master getWidth]
        foreach pin $tied {
          lappend low_pins [$inst findITerm $pin]
        }
        switch $kind {
          tielo {
            [$inst findITerm L_LO] connect $low
          }
          dff {
            [$inst findITerm CLK] connect $clock
            [$inst findITerm RESET_B] connect [nearest_reset_net $x $y $reset_pins]
          }
        }
        if {$kind ne "dff"} {
          lappend kept $inst
        }
      }
    }
    foreach iterm $low_pins {
      $iterm connect $low
    }
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    incr set_index
  }
  global_connect
  puts [format "Spares: %d sets on a grid of %.2f um (%d needed)" $set_index $::spare_pitch_um $::spare_sets_min]
  write_spare_census $::build/reports/spares.census
  set out [open $::build/reports/spares.grid w]
  puts $out [format "pitch_um %.2f\nsets %d\nsets_needed %d\nregion_ymin_um %.2f" \
    $::spare_pitch_um $set_index $::spare_sets_min [expr {double($::spare_ymin) / $dbu}]]
  close $out
}

# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------

# Spares and revision ties with master, place, orientation and status, and
# the nets on their pins
proc spare_census_lines {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] && !([string match *u_metal_rev.* $name] && [string match sg13g2_tie* [[$inst getMaster] getName]])} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName]=[expr {[string match spare_* [$net getName]] ? [$net getName] : "net"}]
      }
    }
    lassign [$inst getLocation] x y
    lappend lines [list $name [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus] [lsort $pins]]
  }
  return [lsort -index 0 $lines]
}

proc write_spare_census {file} {
  file mkdir [file dirname $file]
  set out [open $file w]
  foreach line [spare_census_lines] {
    puts $out $line
  }
  close $out
}

# Stops the stage when a spare or revision tie was added, removed, moved,
# resized or rewired since insertion
proc check_spare_census {stage} {
  set reference $::build/reports/spares.census
  if {[regexp {^[1-6]_} $stage]} {
    return
  }
  if {![file exists $reference]} {
    error "Spares: no census from the insertion for $stage"
  }
  set source [open $reference]
  set expected [split [string trim [read $source]] \n]
  close $source
  set found [spare_census_lines]
  set spares [llength [lsearch -all -glob $found spare_*]]
  set ties [expr {[llength $found] - $spares}]
  if {$found ne $expected} {
    set changed 0
    foreach line $found {
      if {$line ni $expected} {
        puts "Spares: changed in $stage: $line"
        if {[incr changed] >= 20} break
      }
    }
    foreach line $expected {
      if {$line ni $found} {
        puts "Spares: missing in $stage: $line"
        if {[incr changed] >= 40} break
      }
    }
    error "Spares: census of $stage differs from insertion"
  }
  puts "Spares: $stage holds $spares spare cells and $ties revision ties as inserted"
}
