# ============================================================================
# abstract.tcl : channel LEF and Liberty of one corner
# ============================================================================

# Each corner's view comes from a session of its own, since with several
# corners loaded the fast view takes the slow clock-to-output
source flow/load.tcl
read_db $build/final.odb

set views $build/abstract
file mkdir $views

# The views are timed from a copy of the functional SDC without its input
# drivers, which the top's own cells replace; with them every arc would
# carry the driver's delay
set source [open $sdc_func]
set copy [open $views/$level.views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy

set clock_tree_built 1
read_sdc $views/$level.views.sdc
source $::env(WIRE_RC)
read_spef $build/final_$corner.spef

# Views are named by level and hold the module's name as their cell, so that
# a product's Liberty library cannot be taken for another's
if {$corner eq "slow"} {
  write_abstract_lef $views/$level.lef
}
write_timing_model -cell_name $top_module -library_name ${level}_$corner \
  $views/${level}_$corner.lib
