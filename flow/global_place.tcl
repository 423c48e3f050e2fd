# ============================================================================
# global_place.tcl : timing-driven global placement and design repair
# ============================================================================

source flow/load.tcl
open_stage 4_taps

set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Pins are fixed by the floorplan. A level may give its own options; the
# default -skip_io also leaves out the timing and routability aims.
if {![info exists place_options]} {
  set place_options {-skip_io}
}
global_placement -timing_driven {*}$place_options -density $place_density -random_seed $place_seed

# A partial blockage of the rows under the channels only steers the global
# placer; repairs and legalization may use those rows
if {[info exists under_row_density]} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] yMax] <= [lindex $channel_origin 1] * [$block getDefUnits]} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew, capacitance and fanout, which also gives scan_en its buffer tree
estimate_parasitics -placement
repair_design

save_stage 5_global_place
