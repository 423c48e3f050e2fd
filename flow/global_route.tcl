# ============================================================================
# global_route.tcl : global routes, repair on routed wires, antennas
# ============================================================================

set timing_modes {func shift}
set clock_tree_built 1
source flow/load.tcl
source flow/hold_causes.tcl
open_stage 8_clock_tree

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set_routing_layers -signal $signal_layers
set_dont_use $dont_use
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------------
# Antenna cells at the channels
# ----------------------------------------------------------------------------

# The channel's abstract carries no antenna areas, so a net that crosses its
# edge can break the rule in the merged layout while the router's check
# passes. Each channel input, and each gate that a channel output drives,
# gets an antenna cell beside it.
proc add_antenna {net x y} {
  set name "block_antenna_$::antennas"
  set cell [odb::dbInst_create $::block [$::db findMaster $::antenna_cell] $name]
  $cell setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  incr ::antennas
}

set antennas 0
set block_masters [lmap {master lef stem} $block_views { set master }]
foreach channel [find_macros $block_masters] {
  foreach pin [$channel getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] ok x y
      add_antenna $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $pin || ![$load isInputSignal]} continue
        if {[[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_antenna $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
      }
    }
  }
}
if {$antennas} {
  global_connect
  detailed_placement
  puts "Global route: $antennas antenna cells at the channel pins"
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# No overflow is accepted: a route that does not converge stops the stage
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/congestion.rpt

estimate_parasitics -global_routing
report_scenes $build/reports/global_route_before_repair.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_placing_again
if {$hold_before_route} {
  repair_hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/global_route_antennas.rpt

estimate_parasitics -global_routing
report_scenes $build/reports/global_route_scenes.rpt
report_hold_area $build/reports/global_route_hold.rpt

save_stage 9_global_route
