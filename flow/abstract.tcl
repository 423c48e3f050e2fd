# ============================================================================
# abstract.tcl : channel LEF and Liberty of one corner
# ============================================================================

source flow/load.tcl
open_stage 7_detail_place

set views $build/abstract
file mkdir $views

# The views leave out the SDC's input driver, which the top's own cells
# replace; with it every arc would carry the driver's delay
set_drive 0 [all_inputs]
estimate_parasitics -placement

# Each corner's view comes from a session of its own, since with several
# corners loaded the fast view takes the slow clock-to-output
if {$corner eq "slow"} {
  write_abstract_lef $views/$top_module.lef
}
write_timing_model -cell_name $top_module -library_name ${top_module}_$corner \
  $views/${top_module}_$corner.lib
