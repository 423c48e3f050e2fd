# ============================================================================
# hold_causes.tcl : hold repair with buffers named by cause
# ============================================================================

# Each buffer that a hold repair adds is renamed hold_<cause>_<n> after the
# worst hold path through it, so that hold-buffer area can be sorted by
# cause from the names alone

proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc is_macro_pin {pin masters} {
  if {[get_property $pin is_port]} {
    return 0
  }
  expr {[get_property [get_property $pin instance] ref_name] in $masters}
}

# Causes in order: ADC inputs, scan shift, SRAM pins, clk_smp to clk_dac,
# level crossings (the channel's ports, the top's channel pins), other
proc hold_cause {buffer} {
  set output [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
  set path [lindex [find_timing_paths -through $output -path_delay min -sort_by_slack] 0]
  if {$path eq ""} {
    return other
  }
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name   [get_full_name $end]
  set clocks {}
  foreach side {startpoint_clock endpoint_clock} {
    set clock [get_property $path $side]
    if {$clock ne ""} {
      lappend clocks [get_name $clock]
    }
  }
  set block_masters [lmap {master lef stem} $::block_views { set master }]

  foreach pattern $::adc_ports {
    if {[string match $pattern $start_name]} {
      return adc
    }
  }

  if {"scan_clk" in $clocks
      || [string match */SCD $end_name]
      || [string match scan_* $start_name]
      || [string match scan_* $end_name]
      || [get_property [get_property $end instance] ref_name] eq $::lockup_master} {
    return scan
  }

  if {[is_macro_pin $start $::sram_masters] || [is_macro_pin $end $::sram_masters]} {
    return sram
  }

  if {"clk_dac" in $clocks && "clk_smp" in $clocks} {
    return dac
  }

  if {[is_macro_pin $start $block_masters] || [is_macro_pin $end $block_masters]} {
    return level
  }
  foreach pattern $::level_ports {
    if {[string match $pattern $start_name] || [string match $pattern $end_name]} {
      return level
    }
  }
  return other
}

# Next free number for each cause, so that later stages go on counting
proc hold_counters {} {
  set counters [dict create adc 0 scan 0 sram 0 dac 0 level 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold_([a-z]+)_([0-9]+)$} [$inst getName] -> cause number]} {
      if {$number >= [dict get $counters $cause]} {
        dict set counters $cause [expr {$number + 1}]
      }
    }
  }
  return $counters
}

# Hold repair on every scene, then the new cells are named by cause. Returns
# the count of buffers renamed for each cause.
proc repair_hold {args} {
  set before [cell_names]
  repair_timing -hold {*}$::hold_repair_options {*}$args
  return [name_hold_buffers $before]
}

# Buffers added since the cells in before, and any that a repair left under
# the router's own names (setup repair can add a hold buffer of its own),
# are named by cause
proc name_hold_buffers {before} {
  set counters [hold_counters]
  set added [dict create adc 0 scan 0 sram 0 dac 0 level 0 other 0]
  set fresh {}
  # Buffers that an earlier repair left under the router's own names are
  # named here too, so that every hold buffer carries its cause
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [regexp {^hold[0-9]+$} $name]} {
      lappend fresh $inst
    }
  }
  foreach inst $fresh {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
    set cause [hold_cause [$inst getName]]
    if {![$inst rename hold_${cause}_[dict get $counters $cause]]} {
      puts "Hold buffer [$inst getName] could not be renamed"
    }
    dict incr counters $cause
    dict incr added $cause
  }
  puts "Hold buffers added by cause: $added"
  return $added
}

# Area of every hold buffer by cause, against the limit of 2% of the cell area
proc report_hold_area {file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set area [dict create adc 0.0 scan 0.0 sram 0.0 dac 0.0 level 0.0 other 0.0]
  set count [dict create adc 0 scan 0 sram 0 dac 0 level 0 other 0]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cells [expr {$cells + $cell_area}]
    if {[regexp {^hold_([a-z]+)_[0-9]+$} [$inst getName] -> cause]} {
      dict set area $cause [expr {[dict get $area $cause] + $cell_area}]
      dict incr count $cause
    }
  }
  set out [open $file w]
  puts $out [format "%-8s %8s %10s" cause buffers area_um2]
  set total 0.0
  dict for {cause value} $area {
    puts $out [format "%-8s %8d %10.1f" $cause [dict get $count $cause] $value]
    set total [expr {$total + $value}]
  }
  puts $out [format "%-8s %8s %10.1f" total "" $total]
  puts $out [format "cell area %.0f um2, hold buffers %.2f%% (limit 2%%)" $cells [expr {100.0 * $total / $cells}]]
  close $out
}
