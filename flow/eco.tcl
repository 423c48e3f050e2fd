# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

set timing_modes {func shift}
set clock_tree_built 1
source flow/load.tcl
source flow/hold_causes.tcl
open_stage 10_detail_route

set block   [ord::get_db_block]
set reports $build/reports

set_routing_layers -signal $signal_layers
set_dont_use $dont_use

read_corner_parasitics $build/11_eco_before

# ----------------------------------------------------------------------------
# Anything to mend
# ----------------------------------------------------------------------------

# Setup and hold are held to margins here, against the small differences
# between this timing and sign-off's
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "ECO: routed worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin} {
  puts "ECO: every scene meets setup and hold with margin, the routed database stands"
  file copy -force $reports/detail_route_drc.rpt $reports/eco_drc.rpt
  report_scenes $reports/eco_scenes.rpt
  save_stage 11_eco
  exit
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Routing the repaired nets again moves hold by a few tens of picoseconds
# (the channel lost 0.017 ns at the fast corner in one round), so a round is
# repeated while any scene misses setup or keeps less hold than the floor
lassign [split $signal_layers -] bottom_layer top_layer
set round 1
while {1} {
  # Each cell's master and place, so that the nets of new, resized and moved
  # cells can be found after the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  if {[info exists eco_repair_design] && $eco_repair_design} {
    repair_design
  }
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_placing_again
  }
  if {$hold < $eco_hold_margin} {
    repair_hold -hold_margin [expr {max($hold_margin, $eco_hold_margin)}]
  }
  name_hold_buffers [cell_names]
  detailed_placement

  # Nets of every changed cell lose their wires and are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: round $round, [dict size $touched] nets to route again"
  global_route -end_incremental

  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit \
    -output_drc $reports/eco_drc.rpt -verbose 1

  filler_placement $fill_cells
  global_connect

  read_corner_parasitics $build/11_eco_round$round
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  puts [format "ECO: round %d ends with worst setup slack %.3f ns, worst hold slack %.3f ns" $round $setup $hold]
  if {($setup >= 0.0 && $hold >= $eco_hold_floor) || $round == 3} break
  incr round
}

check_antennas -report_file $reports/eco_antennas.rpt

save_stage 11_eco

read_corner_parasitics $build/11_eco
report_scenes $reports/eco_scenes.rpt
report_hold_area $reports/eco_hold.rpt
