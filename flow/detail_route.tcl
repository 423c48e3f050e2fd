# ============================================================================
# detail_route.tcl : fill cells and detailed routing
# ============================================================================

set timing_modes {func shift}
set clock_tree_built 1
source flow/load.tcl
open_stage 9_global_route

set reports $build/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only, since the kit's decap cells break rule M1.b; placed now,
# the fill is routed around and stays clean
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Signals stay on Metal2 to Metal5, and a route that has not closed within
# the time limit stops with its violations reported
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit \
  -output_drc $reports/detail_route_drc.rpt -verbose 1

set violations 0
if {[file exists $reports/detail_route_drc.rpt]} {
  set drc [open $reports/detail_route_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type*" [string trim $line]]} {
      incr violations
    }
  }
  close $drc
}
puts "Detail route: $violations violations"

check_antennas -report_file $reports/detail_route_antennas.rpt

save_stage 10_detail_route

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the saved database
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $build/10_detail_route.spef
read_spef $build/10_detail_route.spef
report_scenes $reports/detail_route_scenes.rpt
