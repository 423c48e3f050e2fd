# ============================================================================
# metal_trial.tcl : revision bit to its tie-high cell, routing only
# ============================================================================

source flow/load.tcl

read_db build/$level/final.odb

set block   [ord::get_db_block]
set reports $build/reports
set bit     0
file mkdir $reports

# ----------------------------------------------------------------------------
# Layout before the change
# ----------------------------------------------------------------------------

# Every instance, fill included, with master, place, orientation and status
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Pins of every signal net, as INSTANCE/PIN and port names
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The wiring of each net in a DEF from write_def, special nets included, as
# a sorted list of segments, since the router may write a net's unchanged
# segments in another order; the connections are left out
proc def_wires {file} {
  set source [open $file]
  set text [read $source]
  close $source
  set wires [dict create]
  foreach section {SPECIALNETS NETS} {
    set start [string first "\n$section " $text]
    set end [string first "\nEND $section" $text $start]
    set statements [split [string map [list "\n    - " \x01] [string range $text $start $end]] \x01]
    foreach statement [lrange $statements 1 end] {
      set name [lindex [split $statement] 0]
      set segments {}
      if {[regexp -indices {\+ (ROUTED|FIXED|COVER) } $statement at]} {
        set segments [lsort [lmap line [split [string range $statement [lindex $at 0] end] \n] {
          regsub {^(\+ (ROUTED|FIXED|COVER)|NEW) } [string trimright [string trim $line] " ;"] {}
        }]]
      }
      dict set wires $section:$name $segments
    }
  }
  return $wires
}

# Wire length of every routed net in um
proc wire_lengths {} {
  set block [ord::get_db_block]
  set lengths [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set lengths [$net getName] [expr {double([$wire getLength]) / [$block getDefUnits]}]
    }
  }
  return $lengths
}

proc route_violations {file} {
  set violations 0
  if {[file exists $file]} {
    set report [open $file]
    foreach line [split [read $report] \n] {
      if {[string match "violation type*" [string trim $line]]} {
        incr violations
      }
    }
    close $report
  }
  return $violations
}

# A dictionary's entry, or "absent"
proc entry {values key} {
  expr {[dict exists $values $key] ? [dict get $values $key] : "absent"}
}

set places_before [cell_places]
set pins_before   [net_pins]
set lengths_before [wire_lengths]
write_def $build/base.def

# ----------------------------------------------------------------------------
# Revision bit
# ----------------------------------------------------------------------------

set prefix "u_regs.u_metal_rev.g_bit\\\[$bit\\\]"
set tielo [$block findInst $prefix.u_tielo]
set tiehi [$block findInst $prefix.u_tiehi]
if {$tielo eq "NULL" || $tiehi eq "NULL"} {
  error "Metal trial: no tie pair for revision bit $bit"
}

set low_net [[$tielo findITerm L_LO] getNet]
set loads {}
foreach iterm [$low_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] != 1} {
  error "Metal trial: revision bit $bit reaches [llength $loads] gate inputs, not one"
}
set load [lindex $loads 0]
set load_name [[$load getInst] getName]/[[$load getMTerm] getName]

set_routing_layers -signal $signal_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# The tie-high cell normally keeps a net of its own with no load. The ties
# are dont_touch, so a new net is joined to its pin with the mark lifted.
set high_net [[$tiehi findITerm L_HI] getNet]
if {$high_net eq "NULL"} {
  set high_net [odb::dbNet_create $block metal_rev_bit${bit}_high]
  $tiehi setDoNotTouch 0
  [$tiehi findITerm L_HI] connect $high_net
  $tiehi setDoNotTouch 1
}
$load disconnect
$load connect $high_net
puts "Metal trial: $load_name moves from [$low_net getName] to [$high_net getName]"

set touched [list $low_net $high_net]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit \
  -output_drc $reports/metal_trial_drc.rpt -verbose 1

set violations [route_violations $reports/metal_trial_drc.rpt]
puts "Metal trial: $violations routing violations"

# Diodes are new cells, which a metal-only change cannot take, so antennas
# are mended with jumpers alone
set antenna_nets [check_antennas -report_file $reports/metal_trial_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin -jumper_only
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit \
    -output_drc $reports/metal_trial_drc.rpt -verbose 1
  set violations [route_violations $reports/metal_trial_drc.rpt]
  set antenna_nets [check_antennas -report_file $reports/metal_trial_antennas.rpt]
}

# ----------------------------------------------------------------------------
# Cells and connections
# ----------------------------------------------------------------------------

set places_after [cell_places]
set cell_changes {}
foreach name [lsort -unique [concat [dict keys $places_before] [dict keys $places_after]]] {
  set was [entry $places_before $name]
  set now [entry $places_after $name]
  if {$was ne $now} {
    lappend cell_changes "$name: was $was, is $now"
  }
}

# Only the load leaves the low net and joins the high one
set expected [dict create]
set low_pins [dict get $pins_before [$low_net getName]]
dict set expected [$low_net getName] [lsearch -all -inline -not -exact $low_pins $load_name]
set high_pins [entry $pins_before [$high_net getName]]
if {$high_pins eq "absent"} {
  set high_pins [list [$tiehi getName]/L_HI]
}
dict set expected [$high_net getName] [lsort [concat $high_pins [list $load_name]]]

set pins_after [net_pins]
set connection_changes {}
foreach name [lsort -unique [concat [dict keys $pins_before] [dict keys $pins_after]]] {
  set now [entry $pins_after $name]
  set wanted [expr {[dict exists $expected $name] ? [dict get $expected $name] : [entry $pins_before $name]}]
  if {$now ne $wanted} {
    lappend connection_changes "$name: was {[entry $pins_before $name]}, is {$now}"
  }
}

# ----------------------------------------------------------------------------
# Trial layout
# ----------------------------------------------------------------------------

set lengths_after [wire_lengths]
write_db  $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

set wires_before [def_wires $build/base.def]
set wires_after  [def_wires $build/final.def]
set rerouted {}
foreach key [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
  if {[entry $wires_before $key] ne [entry $wires_after $key]} {
    lappend rerouted [regsub {^[A-Z]+:} $key {}]
  }
}
file delete $build/base.def

set length_before [tcl::mathop::+ {*}[dict values $lengths_before]]
set length_after  [tcl::mathop::+ {*}[dict values $lengths_after]]
set length_change [expr {$length_after - $length_before}]

set out [open $reports/metal_trial.rpt w]
puts $out [format "%-26s %s" level $level]
puts $out [format "%-26s %d" revision_bit $bit]
puts $out [format "%-26s %s" load $load_name]
puts $out [format "%-26s %s" low_net [$low_net getName]]
puts $out [format "%-26s %s" high_net [$high_net getName]]
puts $out [format "%-26s %s" nets_destroyed [join [lmap net $touched { $net getName }]]]
puts $out [format "%-26s %d" nets_with_changed_wires [llength $rerouted]]
puts $out [format "%-26s %.2f" wire_um_before $length_before]
puts $out [format "%-26s %.2f" wire_um_after $length_after]
puts $out [format "%-26s %+.2f" wire_um_change $length_change]
puts $out [format "%-26s %d" routing_violations $violations]
puts $out [format "%-26s %d" antenna_nets $antenna_nets]
puts $out [format "%-26s %d" cell_changes [llength $cell_changes]]
puts $out [format "%-26s %d" other_connection_changes [llength $connection_changes]]
puts $out ""
puts $out [format "%-40s %10s %10s" net before_um after_um]
foreach name $rerouted {
  set columns [lmap length [list [entry $lengths_before $name] [entry $lengths_after $name]] {
    if {$length eq "absent"} { string cat - } else { format %.2f $length }
  }]
  puts $out [format "%-40s %10s %10s" $name {*}$columns]
}
foreach line [concat [lrange $cell_changes 0 19] [lrange $connection_changes 0 19]] {
  puts $out "changed: $line"
}
close $out
puts [format "Metal trial: %d nets with changed wires (%s), wire %+.2f um" \
  [llength $rerouted] [join [lrange $rerouted 0 9]] $length_change]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $cell_changes] || [llength $connection_changes]} {
  error "Metal trial: [llength $cell_changes] cells and [llength $connection_changes] other nets changed; see $reports/metal_trial.rpt"
}
if {$violations > 0 || $antenna_nets > 0} {
  error "Metal trial: $violations routing violations and $antenna_nets antenna nets left"
}
