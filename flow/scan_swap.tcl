# ============================================================================
# scan_swap.tcl : every flip-flop to its scan twin
# ============================================================================

source flow/load.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The swap runs ahead of the power grid, since OpenROAD's scan_replace stops
# on this kit once the grid is built
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The twin has two more pins, so each flip-flop is rebuilt under its own name
# with the same connections. Its scan data pin holds the flip-flop's own
# output until the chains are stitched after global placement.
set twins [dict create {*}$scan_twins]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} continue

  set name   [$inst getName]
  set origin [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
  $twin setOrient $orient
  $twin setLocation {*}$origin
  $twin setPlacementStatus $status
  dict for {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }

  [$twin findITerm SCE] connect $scan_enable
  if {![dict exists $pins Q]} {
    dict set pins Q [odb::dbNet_create $block "${name}_scan_q"]
    [$twin findITerm Q] connect [dict get $pins Q]
  }
  [$twin findITerm SCD] connect [dict get $pins Q]
  incr swapped
}
puts "Scan: $swapped flip-flops swapped to scan twins"

# Every flip-flop of the netlist must now have its twin
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name]} {
    error "Scan: [$inst getName] ($name) has no scan twin"
  }
}

save_stage 2_scan_swap
