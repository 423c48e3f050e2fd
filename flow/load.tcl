# ============================================================================
# load.tcl : views, settings and checkpoints of one level
# ============================================================================

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source flow/$level.settings.tcl

# Options that only the team's router takes come from its own folder
set hold_repair_options {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Up to detailed placement one corner a session, the slow one unless the
# abstract asks for another. Stages from the clock tree on set timing_modes
# before they source this file, and time every mode at every corner.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set corners {slow typ fast}

proc corner_libraries {corner} {
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set libraries [list $::env([string toupper $corner]_LIB)]
  foreach master $::sram_masters {
    lappend libraries $::env(SRAM_VIEWS)/lib/${master}_$sram_corner.lib
  }
  foreach {master lef stem} $::block_views {
    lappend libraries ${stem}_$corner.lib
  }
  return $libraries
}

if {[info exists timing_modes]} {
  foreach name $corners {
    foreach library [corner_libraries $name] {
      read_liberty $library
    }
  }
} else {
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

source flow/spares.tcl

# Only the floorplan reads LEF; later stages take the technology from the
# database of the stage before
proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach master $::sram_masters {
    read_lef $::env(SRAM_VIEWS)/lef/$master.lef
  }

  # The channel's abstract gives each input's gate area on the layer that
  # reaches the gate inside the channel, and sign-off's antenna check counts
  # that gate on every layer. The flow reads a copy without the layer, so
  # that its own check and repair judge the channel's gates as sign-off does.
  foreach {master lef stem} $::block_views {
    set source [open $lef]
    set text [read $source]
    close $source
    regsub -all {(ANTENNAGATEAREA\s+[0-9.eE+-]+)\s+LAYER\s+\S+} $text {\1} text
    file mkdir $::build/views
    set copy $::build/views/[file tail $lef]
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    read_lef $copy
  }
}

# The database serves the next stage, the DEF the open tools and sign-off
proc save_stage {name} {
  check_spare_census $name
  write_db  $::build/$name.odb
  write_def $::build/$name.def
  stage_summary $name
}

proc open_stage {name} {
  read_db $::build/$name.odb
  read_timing
}

# One scene for each mode and corner, named func_slow, shift_fast and so on,
# each with a mode of the same name, since a partition's port budgets differ
# by corner. The constraints read the corner as sign-off names it.
proc read_scene_constraints {} {
  foreach mode $::timing_modes {
    foreach corner $::corners {
      set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
      set ::flow_mode $mode
      read_sdc -mode ${mode}_$corner [set ::sdc_$mode]
      read_flow_constraints ${mode}_$corner
    }
  }
  unset ::env(SIGNOFF_ROLE)
  set_mode [lindex $::timing_modes 0]_slow
}

# A level's own constraints for the layout flow alone, on top of those that
# sign-off reads
proc read_flow_constraints {{mode ""}} {
  if {![info exists ::flow_constraints]} {
    return
  }
  if {$mode eq ""} {
    read_sdc $::flow_constraints
  } else {
    read_sdc -mode $mode $::flow_constraints
  }
}

proc read_timing {} {
  if {![info exists ::timing_modes]} {
    read_sdc $::sdc_func
    read_flow_constraints
    source $::env(WIRE_RC)
    return
  }
  read_scene_constraints
  foreach mode $::timing_modes {
    foreach corner $::corners {
      define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [corner_libraries $corner]
    }
  }
  set_mode [lindex $::timing_modes 0]_slow
  source $::env(WIRE_RC)
}

# The kit's extraction rules hold one nominal model. The slow and fast files
# scale it by the factors that sign-off applies to its own extraction, and
# each scene reads the file of its corner. An extraction timed in the same
# session without being written and read back gave other figures (shift-mode
# hold -0.45 ns against +0.36 ns from its own file), so it is always read
# back. OpenROAD extracts it from the layout's DEF, as sign-off does: the
# router's own extraction gave the clock trees less delay, and hold paths at
# the fast corner read up to 0.074 ns better than at sign-off.
set spef_scale {slow 1.12 typ 1.0 fast 0.88}

proc read_corner_parasitics {stem} {
  write_def ${stem}.def
  set lefs [list $::env(TECH_LEF) $::env(CELL_LEF)]
  foreach master $::sram_masters {
    lappend lefs $::env(SRAM_VIEWS)/lef/$master.lef
  }
  foreach {master lef library} $::block_views {
    lappend lefs $lef
  }
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF)  ${stem}.def
  set ::env(EXTRACT_SPEF) ${stem}_typ.spef
  exec openroad -no_init -no_splash -exit flow/extract.tcl > ${stem}_extract.log 2>@1
  foreach {name factor} $::spef_scale {
    if {$name ne "typ"} {
      exec python3 flow/scale_spef.py ${stem}_typ.spef ${stem}_$name.spef $factor
    }
  }
  foreach scene [sta::scenes] {
    set corner [lindex [split [$scene name] _] end]
    read_spef -corner [$scene name] ${stem}_$corner.spef
  }
}

# Port budgets follow the built tree, so the constraints are read again
proc read_constraints_again {} {
  set ::clock_tree_built 1
  read_scene_constraints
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

# Cells apart from buffers and fill, areas, utilization and setup slack at
# the slow corner; wires count once the cells are placed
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
    if {[string match sg13g2_fill* [$master getName]]} continue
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

# Late arrival of a clock's rising edge at a pin in one scene; a property
# of the pin would take the worst scene, where scan_clk comes from its own
# far port
proc clock_arrival {pin clock {scene func_slow}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no arrival of $clock at $pin in $scene"
  }
  return $late
}

# Latency inside a hardened block: its slow view's clock tree path at a
# sharp edge
proc block_latency {library pin} {
  set file [open $library]
  set text [read $file]
  close $file
  regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text found
  set at [string first "max_clock_tree_path" $text [lindex $found 0]]
  regexp -start $at {values\s*\(\s*"([0-9.eE+-]+)} $text -> latency
  return $latency
}

# Setup and hold of every scene, the clock latency at its registers (macros
# apart) and at the SRAM clock pins, once the tree is built
proc report_scenes {file} {
  set out [open $file w]
  puts $out [format "%-12s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $out [format "%-12s %10.3f %10.3f %10.3f %10.3f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  puts $out ""
  puts $out [format "%-12s %-10s %8s %8s %8s %8s" scene clock sinks min_ns mean_ns max_ns]
  foreach {scene clock} $::latency_clocks {
    set latencies {}
    dict for {pin latency} [dict get [::clock_arrival::sinks $clock] $scene] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
      if {![[$inst getMaster] isBlock]} {
        lappend latencies $latency
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $out [format "%-12s %-10s %8d %8.3f %8.3f %8.3f" $scene $clock [llength $latencies] \
      [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies]]
  }
  puts $out ""
  foreach sram [find_macros $::sram_masters] {
    set arrival [clock_arrival [$sram getName]/$::sram_clock_pin clk_smp]
    puts $out [format "%-40s clock arrival %.3f ns" [$sram getName] $arrival]
  }
  foreach {master lef stem} $::block_views {
    set inside [block_latency ${stem}_slow.lib $::block_clock_pin]
    foreach block [find_macros $master] {
      set arrival [clock_arrival [$block getName]/$::block_clock_pin clk_smp]
      puts $out [format "%-40s clock arrival %.3f ns, registers %.3f ns" [$block getName] $arrival \
        [expr {$arrival + $inside}]]
    }
  }
  close $out
}
