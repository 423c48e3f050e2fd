# ============================================================================
# flat_timing.tcl : both levels timed flat, one mode and corner
# ============================================================================

set top    $::env(FLAT_TOP)
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)

set channel_instances {u_channel_0 u_channel_1 u_channel_2 u_channel_3}
set sram_masters      {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set hold_causes       {adc level dac sram scan other}
set hold_groups       [concat $hold_causes unsorted]

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------

set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach master $sram_masters {
  read_lef $::env(SRAM_VIEWS)/lef/$master.lef
}

read_liberty $::env([string toupper $corner]_LIB)
foreach master $sram_masters {
  read_liberty $::env(SRAM_VIEWS)/lib/${master}_$sram_corner.lib
}

read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $top

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The SDC takes its port budgets from a reference pin once the tree is built,
# so it is read before the parasitics and stays right at every corner
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

read_spef $::env(FLAT_TOP_SPEF)
foreach instance $channel_instances {
  read_spef -path $instance $::env(FLAT_CHANNEL_SPEF)
}

# Every driver with loads must have its parasitics, or the slack below is
# too kind. A driver of a net without loads times nothing and is counted
# apart. An input port is a driver too: the extraction writes no net for an
# unread input (the AHB address bits above the slave's range).
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set partial [expr {[regexp {Found (\d+) partially unannotated drivers} $annotation -> count] ? $count : "unread"}]
set unannotated "unread"
set unloaded 0
if {[regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> count names]} {
  set unannotated 0
  foreach name [split [string trim $names] \n] {
    set pin [get_pins -quiet [string trim $name]]
    if {![llength $pin]} {
      set pin [get_ports -quiet [string trim $name]]
    }
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : ""}]
    if {[llength $pin] && ![llength $loads]} {
      incr unloaded
    } else {
      incr unannotated
    }
  }
}

set report [open $out.rpt w]
set paths  [open $out.paths w]
puts $report "MODE $mode"
puts $report "CORNER $corner"
puts $report "ANNOTATION $unannotated $partial $unloaded"
puts $report "PARASITICS $::env(FLAT_TOP_SPEF) $::env(FLAT_CHANNEL_SPEF)"

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

proc slack_or_none {value} {
  if {$value > 1e20} {
    return none
  }
  format %.3f $value
}

foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts $report "SLACK $check [slack_or_none $worst] [format %.3f $total]"
  with_output_to_variable text [list report_checks -path_delay $side -format full_clock_expanded -digits 3]
  puts $paths "==== worst $check path"
  puts $paths $text
}

# ----------------------------------------------------------------------------
# Paths across the channel boundary
# ----------------------------------------------------------------------------

# Flat names put a channel's cells under its instance name and a slash
proc in_channel {name} {
  regexp {^u_channel_[0-3]/} $name
}

set channel_starts {}
set channel_ends   {}
set top_starts     [all_inputs]
set top_ends       [all_outputs]
foreach pin [all_registers -clock_pins] {
  if {[in_channel [get_full_name $pin]]} {
    lappend channel_starts $pin
  } else {
    lappend top_starts $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {[in_channel [get_full_name $pin]]} {
    lappend channel_ends $pin
  } else {
    lappend top_ends $pin
  }
}

foreach {direction from to} [list into $top_starts $channel_ends out $channel_starts $top_ends] {
  foreach {check side} {setup max hold min} {
    set found [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1]
    if {[llength $found] == 0} {
      puts $report "CROSS $direction $check none - -"
      continue
    }
    set path [lindex $found 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $report "CROSS $direction $check [format %.3f [get_property $path slack]] $start $end"
    with_output_to_variable text \
      [list report_checks -from $from -to $to -path_delay $side -format full_clock_expanded -digits 3]
    puts $paths "==== worst $check path $direction the channels"
    puts $paths $text
  }
}

# ----------------------------------------------------------------------------
# Hold buffers by cause
# ----------------------------------------------------------------------------

# Area is the cells' placed area. Fill and decap cells hold no logic and are
# left out of the standard-cell area. The channel counts once, by its first
# instance, and its slack is the worst over all four.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set area [dict create top 0.0 channel 0.0]
set buffers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] ||
      [string match sg13g2_decap* [$master getName]]} continue
  set name [$inst getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^u_channel_([0-3])/(.*)$} $name -> copy local]} {
    set level channel
  } else {
    set copy 0
    set local $name
    set level top
  }
  if {$copy == 0} {
    dict set area $level [expr {[dict get $area $level] + $cell_area}]
  }
  # A hold buffer under the router's own name, or of a cause not listed,
  # was never sorted and counts as unsorted
  set cause ""
  if {[regexp {^hold[0-9]+$} $local]} {
    set cause unsorted
  } elseif {[regexp {^hold_([a-z]+)_[0-9]+$} $local -> cause] && $cause ni $hold_causes} {
    set cause unsorted
  }
  if {$cause ne ""} {
    dict lappend buffers $level,$cause $name
    if {$copy == 0} {
      set before [expr {[dict exists $area $level,$cause] ? [dict get $area $level,$cause] : 0.0}]
      dict set area $level,$cause [expr {$before + $cell_area}]
    }
  }
}

foreach level {top channel} {
  puts $report [format "CELLAREA %s %.3f" $level [dict get $area $level]]
  foreach cause $hold_groups {
    set key $level,$cause
    set names [expr {[dict exists $buffers $key] ? [dict get $buffers $key] : {}}]
    set cause_area [expr {[dict exists $area $key] ? [dict get $area $key] : 0.0}]
    set slack none
    if {[llength $names]} {
      set outputs [get_pins -of_objects [get_cells $names] -filter "direction == output"]
      set found [find_timing_paths -through $outputs -path_delay min -group_path_count 1]
      if {[llength $found]} {
        set slack [format %.3f [get_property [lindex $found 0] slack]]
      }
    }
    set count [expr {$level eq "channel" ? [llength $names] / 4 : [llength $names]}]
    puts $report [format "HOLD %s %s %d %.3f %s" $level $cause $count $cause_area $slack]
  }
}

# ----------------------------------------------------------------------------
# Hold buffers this scene needs
# ----------------------------------------------------------------------------

# A buffer is needed here when the worst hold path through it fails once the
# cell delay of every hold buffer is set to zero, which stands for the same
# path without its hold buffers. Wires and loads stay as routed. A chain of
# buffers on a failing path is needed as a whole, although part of it may do.
# A channel buffer takes the worst of its four copies. The zero delays stay
# for the sink arrivals below, since no hold buffer lies on a clock path.
proc buffer_slacks {buffers} {
  set slacks [dict create]
  dict for {key names} $buffers {
    set level [lindex [split $key ,] 0]
    foreach name $names {
      set local $level,[regsub {^u_channel_[0-3]/} $name {}]
      set slack [get_property [get_pins -of_objects [get_cells $name] -filter "direction == output"] slack_min]
      if {[dict exists $slacks $local]} {
        set slack [expr {min($slack, [dict get $slacks $local])}]
      }
      dict set slacks $local $slack
    }
  }
  return $slacks
}

set buffered [buffer_slacks $buffers]

dict for {key names} $buffers {
  foreach name $names {
    set cell [get_cells $name]
    set_assigned_delay -cell -min \
      -from [get_pins -of_objects $cell -filter "direction == input"] \
      -to [get_pins -of_objects $cell -filter "direction == output"] 0.0
  }
}
set unbuffered [buffer_slacks $buffers]

# The list of a level opens with its count, so that a missing list shows
foreach level {top channel} {
  set listed {}
  dict for {key names} $buffers {
    lassign [split $key ,] key_level cause
    if {$key_level ne $level} continue
    foreach name $names {
      if {![regexp {^u_channel_[1-3]/} $name]} {
        lappend listed [list [regsub {^u_channel_0/} $name {}] $cause $name]
      }
    }
  }
  puts $report "HOLD listed $level [llength $listed]"
  foreach entry [lsort -dictionary -index 0 $listed] {
    lassign $entry local cause name
    set master [[$block findInst $name] getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $report [format "HOLD buffer %s %s %s %.4f %s %s" $level $cause $local $cell_area \
      [slack_or_none [dict get $buffered $level,$local]] [slack_or_none [dict get $unbuffered $level,$local]]]
  }
}

# ----------------------------------------------------------------------------
# Clock arrival at the sinks
# ----------------------------------------------------------------------------

# Arrivals are read without OCV derates, so that skew is the spread of the
# tree itself, and this comes last because slack above needs the derates.
# The divider's flops sit at the root of the tree by design and are no sinks
# of it.
if {[llength [get_clocks -quiet clk_smp]]} {
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0

  # Divider flip-flops are the registers behind the generated clocks
  set sources {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      lappend sources {*}[get_property $clock sources]
    }
  }
  set dividers {}
  if {[llength $sources]} {
    foreach cell [get_fanin -to $sources -startpoints_only -only_cells -flat] {
      lappend dividers [get_full_name $cell]
    }
  }

  foreach pin [all_registers -clock clk_smp -clock_pins] {
    set name [get_full_name $pin]
    set master [get_property [$pin instance] ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} {
      puts $report "SINK none $name $master -"
      continue
    }
    set instance [get_full_name [$pin instance]]
    set kind [expr {$master in $sram_masters ? "sram" : ($instance in $dividers ? "divider" : "register")}]
    set level [expr {[in_channel $name] ? "channel" : "top"}]
    puts $report [format "SINK %s %s %s %.3f" $kind $level $name $arrival]
  }
}

puts $report "END"
close $report
close $paths
