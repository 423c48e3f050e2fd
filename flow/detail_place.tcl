# ============================================================================
# detail_place.tcl : port buffers, repair and legal placement
# ============================================================================

source flow/load.tcl
open_stage 6_scan_stitch

set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every switching port gets a buffer, and the scan nets of the stitch get the
# same slew and fanout repair as the rest
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# ----------------------------------------------------------------------------
# Setup repair and legal placement
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Buffers that the first repair puts on routes across a macro land where no
# rows are, and legalization moves them up to 1 mm away. A second repair on
# the legal placement mends those nets.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

optimize_mirroring
check_placement -verbose

save_stage 7_detail_place
