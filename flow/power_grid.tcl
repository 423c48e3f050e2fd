# ============================================================================
# power_grid.tcl : Metal1 rails, Metal5 and TopMetal1 straps
# ============================================================================

source flow/load.tcl
open_stage 2_scan_swap

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 straps run north to south over the whole outline. In the channel
# they are its supply pins; the top places them on the same pitch so that
# they meet the channels' pins end to end.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Offsets count from the core's west edge to the strap centres
set core_left [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDefUnits]}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$vdd_strap_x - $core_left}] \
  -spacing [expr {$vss_strap_x - $vdd_strap_x - $strap_width}] \
  -nets {VDD VSS} -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them
# and climb to the TopMetal1 straps. Core straps on Metal5 are left out,
# since they lie across the via stacks from the rails to TopMetal1 and cut
# off the rails under them.
define_pdn_grid -name sram -macro -cells $sram_masters -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}] -nets {VDD VSS}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Channel strap pins
# ----------------------------------------------------------------------------

# The grid stops its TopMetal1 straps short of each channel, 3.3 um above
# its north edge, so they never met the channels' strap pins. A bridge on
# TopMetal1 joins each pin to the strap above it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bridge [expr {int(5.0 * $dbu)}]
set block_masters [lmap {master lef stem} $block_views { set master }]
foreach channel [find_macros $block_masters] {
  lassign [$channel getLocation] x0 y0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach pin [[[$channel getMaster] findMTerm $name] getMPins] {
      foreach box [$pin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getName] ne "TopMetal1"} continue
        set top [expr {$y0 + [$box yMax]}]
        odb::dbSBox_create $wire $layer [expr {$x0 + [$box xMin]}] [expr {$top - $bridge}] \
          [expr {$x0 + [$box xMax]}] [expr {$top + $bridge}] STRIPE
      }
    }
  }
}

save_stage 3_power_grid
