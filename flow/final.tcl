# ============================================================================
# final.tcl : final layout, netlist, parasitics and scan chains
# ============================================================================

set timing_modes {func shift}
set clock_tree_built 1
source flow/load.tcl
source flow/hold_causes.tcl
open_stage 11_eco

set block   [ord::get_db_block]
set reports $build/reports

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------

check_spare_census final
write_db  $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
foreach mode $timing_modes {
  write_sdc -mode ${mode}_slow $build/final.$mode.sdc
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_corner_parasitics $build/final

report_scenes $reports/final_scenes.rpt
report_hold_area $reports/final_hold.rpt
report_clock_skew -digits 3 > $reports/final_skew.rpt
report_checks -path_delay min_max -group_path_count 5 -fields {slew cap} -digits 3 > $reports/final_paths.rpt
stage_summary final

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is followed from its scan_in port through buffers to the next
# scan data pin, lockup latch, channel scan pin or scan_out port. At the top
# a channel's part comes from the channel's own chain list.
proc chain_steps {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $inst $pin]
        }
      } elseif {$pin eq "SCD" || ($master eq $::lockup_master && $pin eq "D")} {
        lappend found [list cell $inst]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set block_chains_of [dict create]
if {[llength $block_views]} {
  set list [open [file dirname [file dirname [lindex $block_views 1]]]/reports/chains.txt]
  foreach line [split [string trim [read $list]] \n] {
    dict set block_chains_of [lindex $line 1] [list [lindex $line 3] [lrange $line 4 end]]
  }
  close $list
}

set out [open $reports/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set names {}
  set flops 0
  set end ""
  while {$end eq ""} {
    set steps [chain_steps $net]
    if {[llength $steps] != 1} {
      error "Scan: chain $chain forks or stops after [llength $names] cells ($steps)"
    }
    lassign [lindex $steps 0] kind object pin
    switch $kind {
      port {
        set end $object
      }
      cell {
        lappend names [string map {\\ ""} [$object getName]]
        if {[[$object getMaster] getName] ne $lockup_master} {
          incr flops
        }
        set net [[$object findITerm Q] getNet]
      }
      block {
        lassign [dict get $block_chains_of $pin] length inner
        incr flops $length
        foreach name $inner {
          lappend names [$object getName]/$name
        }
        set net [[$object findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
    }
  }
  puts $out "$chain scan_in\[$chain\] $end $flops [join $names]"
  puts [format "Scan: chain %2d of %5d flip-flops ends at %s" $chain $flops $end]
}
close $out

# ----------------------------------------------------------------------------
# Hold buffers against this level's constraints
# ----------------------------------------------------------------------------

# A buffer is needed when the worst hold path through it fails in some scene
# once every hold buffer's cell delay is zero, and needed by the ECO's margin
# when that bare slack lies between zero and the margin. At the channel the
# port windows are its constraints, so this tells the buffers that the
# budgets need from those that the assembled chip needs, which the flat
# timing check gives.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold_([a-z]+)_[0-9]+$} [$inst getName] -> cause]} {
    set master [$inst getMaster]
    lappend hold_buffers [list [$inst getName] $cause \
      [expr {double([$master getWidth]) * [$master getHeight] / [$block getDefUnits] / [$block getDefUnits]}]]
  }
}

proc buffer_output {name} {
  get_pins -of_objects [get_cells $name] -filter "direction == output"
}

set buffered [lmap entry $hold_buffers { get_property [buffer_output [lindex $entry 0]] slack_min }]
foreach entry $hold_buffers {
  set cell [get_cells [lindex $entry 0]]
  foreach scene [sta::scenes] {
    set_assigned_delay -scene [$scene name] -cell -min -from [get_pins -of_objects $cell -filter "direction == input"] \
      -to [get_pins -of_objects $cell -filter "direction == output"] 0.0
  }
}
set bare [lmap entry $hold_buffers { get_property [buffer_output [lindex $entry 0]] slack_min }]

set totals [dict create]
set out [open $reports/final_hold_need.txt w]
puts $out [format "%-16s %-6s %8s %9s %9s %s" buffer cause area_um2 hold_ns bare_ns need]
foreach entry $hold_buffers with $buffered without $bare {
  lassign $entry name cause area
  set need [expr {$without < 0.0 ? "scene" : ($without < $eco_hold_margin ? "margin" : "none")}]
  puts $out [format "%-16s %-6s %8.2f %9.3f %9.3f %s" $name $cause $area $with $without $need]
  dict set totals $cause,$need [expr {[dict exists $totals $cause,$need] ? [dict get $totals $cause,$need] + $area : $area}]
  dict incr totals count,$cause,$need
}
puts $out ""
puts $out [format "%-8s %-6s %8s %10s" cause need buffers area_um2]
foreach cause {adc level dac sram scan other} {
  foreach need {scene margin none} {
    if {[dict exists $totals $cause,$need]} {
      puts $out [format "%-8s %-6s %8d %10.1f" $cause $need [dict get $totals count,$cause,$need] [dict get $totals $cause,$need]]
    }
  }
}
close $out
