# ============================================================================
# metal_route.tcl : route a metal change's nets around held wiring
# ============================================================================

source flow/load.tcl

set reports $build/reports
read_physical_views
read_def $build/metal_change_held.def

set_routing_layers -signal $signal_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit \
  -output_drc $reports/metal_change_drc.rpt -verbose 1

# Diodes are new cells, which a metal-only change cannot take, so antennas
# are mended with jumpers alone
if {[check_antennas -report_file $reports/metal_change_antennas.rpt] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin -jumper_only
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit \
    -output_drc $reports/metal_change_drc.rpt -verbose 1
  check_antennas -report_file $reports/metal_change_antennas.rpt
}

write_def $build/metal_change_routed.def
