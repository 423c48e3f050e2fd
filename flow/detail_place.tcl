# ============================================================================
# detail_place.tcl : port buffers, repair and legal placement
# ============================================================================

source flow/load.tcl
open_stage 6_scan_stitch

set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Spare sets and the revision ties are fixed before any repair, so that
# repair buffers the nets that the spare flip-flops join and legalization
# moves the logic around them
insert_spares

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

# The repairs place the die again, and they carried the ADC port buffers
# from the rows under the channels up into the band, 1.1 mm from their pins.
# Those buffers are fixed in the first row above their ports.
set block [ord::get_db_block]
set pinned {}
foreach pattern $pinned_port_buffers {
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getName] ni $port_buffers} continue
      set core [$block getCoreArea]
      set site [expr {int(round(0.48 * [$block getDefUnits]))}]
      $inst setLocation [expr {$x / $site * $site}] [$core yMin]
      lappend pinned $inst
    }
  }
}
if {[llength $pinned]} {
  detailed_placement
  foreach inst $pinned {
    $inst setPlacementStatus FIRM
  }
  puts "Repair: [llength $pinned] port buffers fixed above their ports"
}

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
