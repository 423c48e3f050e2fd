# ============================================================================
# handoff_views.tcl : hand-off netlists and the top's supply pins
# ============================================================================

source flow/load.tcl
read_db $build/final.odb

set views $build/views
file mkdir $views

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Physical-only cells are taken by their LEF class, which follows the kit.
# SG13G2 classes its decap cells as spacers and has no tap cell.
set physical_classes {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach class $physical_classes {
      if {[string match $class [$master getType]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
}
set physical_cells [lsort -unique $physical_cells]
puts "Views: physical-only cells [join $physical_cells {, }]"

write_verilog -include_pwr_gnd $views/$level.physical.v
write_verilog -remove_cells $physical_cells $views/$level.v

# ----------------------------------------------------------------------------
# Supply pins over hardened blocks
# ----------------------------------------------------------------------------

# Over a block the TopMetal1 straps are the block's own supply pins, which
# the abstract would show only as obstructions. They are added to the top's
# supply pins to let the chip grid drop vias along each whole strap.
set block_masters [lmap {master lef stem} $block_views { set master }]
if {[llength $block_masters]} {
  set added 0
  foreach instance [find_macros $block_masters] {
    set transform [$instance getTransform]
    foreach name {VDD VSS} {
      set bterm [$block findBTerm $name]
      foreach mpin [[[$instance getMaster] findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {[$layer getName] ne "TopMetal1"} continue
          set rect [$box getBox]
          $transform apply $rect
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
          $bpin setPlacementStatus FIRM
          incr added
        }
      }
    }
  }
  puts "Views: $added TopMetal1 shapes of the blocks added to the supply pins"
  write_abstract_lef $views/$level.lef
}
