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

# Pins are fixed by the floorplan
global_placement -timing_driven -skip_io -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew, capacitance and fanout, which also gives scan_en its buffer tree
estimate_parasitics -placement
repair_design

save_stage 5_global_place
