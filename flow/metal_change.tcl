# ============================================================================
# metal_change.tcl : spare and tie connections of a metal change
# ============================================================================

source flow/load.tcl

set base    $::env(FLOW_BASE)
set reports $build/reports
file mkdir $reports
source $::env(FLOW_CHANGE)

read_db $base/final.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Layout before the change
# ----------------------------------------------------------------------------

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

proc entry {values key} {
  expr {[dict exists $values $key] ? [dict get $values $key] : "absent"}
}


set pins_before    [net_pins]
set lengths_before [wire_lengths]
write_spare_census $reports/base.census
write_def $build/base.def

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# A pin may leave only its set's low net, a revision tie's net or no net,
# unless the change names the logic pin that it takes over
proc find_pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "Change: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "Change: $inst_name has no pin $pin_name"
  }
  return $iterm
}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "Change: no net $name in the base layout"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set used_cells {}
proc join_pin {inst_name pin_name net_name} {
  set iterm [find_pin $inst_name $pin_name]
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set logic [expr {![string match spare_* $inst_name] && ![string match *u_metal_rev.* $inst_name]}]
  if {!$logic && $old ne "NULL" && ![string match spare_*_low [$old getName]] && ![string match *u_metal_rev.* $inst_name]} {
    error "Change: $inst_name/$pin_name is on [$old getName], not on its set's low net"
  }
  if {$logic && $inst_name ni $::logic_pins_taken} {
    error "Change: $inst_name/$pin_name is a logic pin that the change does not list"
  }
  set net [net_named $net_name]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_keep
  }
  set net_keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_keep
  $inst setDoNotTouch $keep

  # A logic pin on a set's low net makes that set's tie-low cell logic
  if {[regexp {^(spare_s[0-9]+)_low$} $net_name -> set]} {
    lappend ::used_cells ${set}_tielo
  }
  if {!$logic && $inst_name ni $::used_cells} {
    lappend ::used_cells $inst_name
  }
  puts "Change: $inst_name/$pin_name from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

# A revision bit's load moves from the tie-low cell of its pair to the
# tie-high one
proc raise_revision_bit {bit} {
  set block [ord::get_db_block]
  set prefix "u_regs.u_metal_rev.g_bit\\\[$bit\\\]"
  set tielo [$block findInst $prefix.u_tielo]
  set tiehi [$block findInst $prefix.u_tiehi]
  if {$tielo eq "NULL" || $tiehi eq "NULL"} {
    error "Change: no tie pair for revision bit $bit"
  }
  set low_net [[$tielo findITerm L_LO] getNet]
  set loads [lmap iterm [$low_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] != 1} {
    error "Change: revision bit $bit reaches [llength $loads] gate inputs, not one"
  }
  set load [lindex $loads 0]
  # A change may name another tie-high cell, a spare's, where the pair's own
  # pin is shut in by wiring that must stay
  if {[dict exists $::revision_high $bit]} {
    set tiehi [$block findInst [dict get $::revision_high $bit]]
    if {$tiehi eq "NULL" || [[$tiehi getMaster] getName] ne "sg13g2_tiehi"} {
      error "Change: no tie-high cell [dict get $::revision_high $bit] for revision bit $bit"
    }
  }
  set high_net [[$tiehi findITerm L_HI] getNet]
  if {$high_net eq "NULL"} {
    join_pin [$tiehi getName] L_HI eco_metal_rev_bit${bit}
    set high_net [[$tiehi findITerm L_HI] getNet]
  }
  lappend ::logic_pins_taken [[$load getInst] getName]
  join_pin [[$load getInst] getName] [[$load getMTerm] getName] [$high_net getName]
  lappend ::used_cells [$tielo getName] [$tiehi getName]
}

set revision_high [expr {[info exists revision_high] ? $revision_high : {}}]


set logic_pins_taken [lmap connection $connections { lindex $connection 0 }]
set logic_pins_taken [lsearch -all -inline -not -glob $logic_pins_taken spare_*]
foreach bit $revision_bits {
  raise_revision_bit $bit
}
foreach connection $connections {
  join_pin {*}$connection
}
set used_cells [lsort -unique $used_cells]

# ----------------------------------------------------------------------------
# Nets whose pins changed
# ----------------------------------------------------------------------------

set pins_after [net_pins]
set changed_nets {}
foreach name [lsort -unique [concat [dict keys $pins_before] [dict keys $pins_after]]] {
  if {[entry $pins_before $name] ne [entry $pins_after $name]} {
    lappend changed_nets $name
  }
}
puts "Change: [llength $changed_nets] nets change pins: [join $changed_nets]"

# Their wires go; every other net keeps its own
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

write_db  $build/metal_change_start.odb
write_def $build/metal_change_start.def

set out [open $build/metal_change_nets.txt w]
puts $out [join $changed_nets \n]
close $out

set out [open $build/metal_change_base.tcl w]
puts $out [list set used_cells $used_cells]
puts $out [list set changed_nets $changed_nets]
puts $out [list set revision_joints [expr {[info exists revision_joints] ? $revision_joints : {}}]]
puts $out [list set lengths_before [dict filter $lengths_before script {name length} { expr {$name in $changed_nets} }]]
puts $out [list set total_length_before [tcl::mathop::+ {*}[dict values $lengths_before]]]
close $out
