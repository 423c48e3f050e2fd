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

# Channels at the top: in a row, at most 30 um apart, on the strap pitch
set block_masters [lmap {master lef lib} $block_views { set master }]
set blocks [lmap inst $macros {
  expr {[[$inst getMaster] getName] in $block_masters ? $inst : [continue]}
}]
if {[llength $blocks]} {
  set edges [lsort -real -index 0 [lmap inst $blocks { box_um [$inst getBBox] }]]
  set widest 0.0
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set gap [expr {[lindex $edges $index 0] - [lindex $edges $index-1 2]}]
    set widest [expr {max($widest, $gap)}]
  }
  check channel_gaps [expr {$widest <= 30.0 + 1e-6}] [format "widest gap %.2f um" $widest]
  set first_x [lindex $edges 0 0]
  set off 0
  foreach box $edges {
    set phase [expr {fmod([lindex $box 0] - $first_x, $strap_pitch)}]
    if {$phase > 1e-6 && $strap_pitch - $phase > 1e-6} {
      incr off
    }
  }
  check channel_pitch [expr {$off == 0}] "$off channels off the ${strap_pitch} um strap pitch"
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

set expected_edges [expr {$level eq "erodium_channel"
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

set chains 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr chains [reaches_scan_data [$bterm getNet] 8]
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
