# ============================================================================
# power_groups.tcl : power of one level by group of cells
# ============================================================================

set level    $::env(POWER_LEVEL)
set build    $::env(POWER_BUILD)
set activity $::env(POWER_ACTIVITY)
set out      $::env(POWER_OUT)

set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set groups       {clock_tree registers clock_gates combinational srams hold_buffers channels}

# ----------------------------------------------------------------------------
# Views at the typical corner
# ----------------------------------------------------------------------------

# A top reads its channel's views, which its flow settings name. They are
# read apart, so that they leave this script's own names alone.
set settings [interp create]
set block_views [$settings eval [list source flow/$level.settings.tcl] {; set block_views}]
interp delete $settings

read_liberty $::env(TYP_LIB)
foreach master $sram_masters {
  read_liberty $::env(SRAM_VIEWS)/lib/${master}_typ_1p20V_25C.lib
}
foreach {master lef stem} $block_views {
  read_liberty ${stem}_typ.lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach master $sram_masters {
  read_lef $::env(SRAM_VIEWS)/lef/$master.lef
}
foreach {master lef stem} $block_views {
  read_lef $lef
}
read_def $build/final.def
read_spef $build/final_typ.spef

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Toggle rates (per second) and duty of every pin, as sign-off's power check
# took them from the workload run of its bench. Only the rates are read from
# its file, and they are set here as densities per nanosecond. No clock is
# defined, so that the clock pins take their rates from the file as well; a
# clock from the constraints halved the registers' internal power.
if {![file exists $activity]} {
  puts "FAIL power $level: no activity file $activity"
  exit 1
}
set rates [dict create]
set file [open $activity]
foreach line [split [read $file] \n] {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
    dict set rates [string map {\\ {}} $name] [list $rate $duty]
  }
}
close $file

set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $rates $name]} {
    lassign [dict get $rates $name] rate duty
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
    incr annotated
  } elseif {[get_property $pin direction] ne "internal"} {
    incr missing
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $rates $name]} {
    lassign [dict get $rates $name] rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
  }
}
puts "Power: $annotated pins annotated, $missing without a rate"
if {$annotated == 0 || $missing > 0} {
  puts "FAIL power $level: $missing pins have no rate in $activity"
  exit 1
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Hold buffers go by name, clock gates and registers by master, and the clock
# tree is every other cell that drives a clock net
proc cell_group {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return [expr {$master in $::sram_masters ? "srams" : "channels"}]
  }
  if {[string match hold_* [$inst getName]]} {
    return hold_buffers
  }
  if {[string match *lgcp* $master]} {
    return clock_gates
  }
  if {[regexp {^sg13g2_(s?dfr|dll|dlh)} $master]} {
    return registers
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return clock_tree
    }
  }
  return combinational
}

set totals [dict create]
foreach group $groups {
  dict set totals $group {0 0.0 0.0 0.0 0.0}
}
set scene [sta::cmd_scene]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(fill|decap|antenna)} $master] || [string match *tiehi* $master]
      || [string match *tielo* $master]} continue
  set group [cell_group $inst]
  lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching leakage total
  lassign [dict get $totals $group] count sum_internal sum_switching sum_leakage sum_total
  dict set totals $group [list [incr count] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set all 0.0
dict for {group values} $totals {
  set all [expr {$all + [lindex $values 4]}]
}
set report [open $out w]
puts $report [format "%-14s %7s %12s %12s %12s %10s %7s" group cells internal_mw switching_mw leakage_mw total_mw share_%]
dict for {group values} $totals {
  lassign $values count internal switching leakage total
  if {$count == 0 || $group eq "channels"} continue
  puts $report [format "%-14s %7d %12.3f %12.3f %12.4f %10.3f %7.1f" $group $count \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] \
    [expr {$all > 0 ? 100.0 * $total / $all : 0.0}]]
}
puts $report [format "%-14s %7s %12s %12s %12s %10.3f" total "" "" "" "" [expr {$all * 1e3}]]
if {[lindex [dict get $totals channels] 0] > 0} {
  puts $report "The [lindex [dict get $totals channels] 0] channels are left out here, since their timing views carry no power."
  puts $report "Each takes the total of the channel's own report."
}
close $report
puts "Power of $level by group written to $out"
