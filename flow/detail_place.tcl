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

# Later repairs would take out port buffers that earn no slack, and sign-off
# wants one at every switching port, so they are kept
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "Repair: [llength $port_buffers] port buffers kept"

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
