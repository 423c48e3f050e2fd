# ============================================================================
# load.tcl : views, settings and checkpoints of one level
# ============================================================================

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source flow/$level.settings.tcl

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# One corner a session, the slow one unless the abstract asks for another
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $::env([string toupper $corner]_LIB)
foreach master $sram_masters {
  read_liberty $::env(SRAM_VIEWS)/lib/${master}_$sram_corner.lib
}
foreach {master lef lib} $block_views {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

# Only the floorplan reads LEF; later stages take the technology from the
# database of the stage before
proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach master $::sram_masters {
    read_lef $::env(SRAM_VIEWS)/lef/$master.lef
  }
  foreach {master lef lib} $::block_views {
    read_lef $lef
  }
}

# The database serves the next stage, the DEF the open tools and sign-off
proc save_stage {name} {
  write_db  $::build/$name.odb
  write_def $::build/$name.def
  stage_summary $name
}

proc open_stage {name} {
  read_db $::build/$name.odb
  read_timing
}

proc read_timing {} {
  read_sdc $::sdc_func
  source $::env(WIRE_RC)
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Instances of the given masters, in the order of their names
proc find_macros {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------

# Cells apart from buffers, areas, utilization and setup slack at the
# slow corner; wires count once the cells are placed
proc stage_summary {name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set buffers 0
  set cell_area 0.0
  set macro_area 0.0
  set placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    incr cells
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    }
    if {[$inst isPlaced]} {
      incr placed
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {$core_area > 0 ? 100.0 * ($cell_area + $macro_area) / $core_area : 0.0}]

  # Before global placement the cells stand at the origin without wires or
  # buffers, so no slack is given
  set head [format "%-16s %8s %8s %10s %10s %6s %8s %10s" \
    stage cells buffers cell_um2 macro_um2 util wns_ns tns_ns]
  set line [format "%-16s %8d %8d %10.0f %10.0f %6.1f" \
    $name [expr {$cells - $buffers}] $buffers $cell_area $macro_area $utilization]
  if {$placed * 2 > $cells} {
    estimate_parasitics -placement
    append line [format " %8.3f %10.3f" [worst_slack -max] [total_negative_slack -max]]
  } else {
    append line [format " %8s %10s" - -]
  }
  file mkdir $::build/reports
  set out [open $::build/reports/$name.summary w]
  puts $out $head
  puts $out $line
  close $out
  puts "Summary: $line"
}
