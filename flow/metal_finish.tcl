# ============================================================================
# metal_finish.tcl : routed metal change, checked against its base
# ============================================================================

set timing_modes {func shift}
set clock_tree_built 1
source flow/load.tcl
source $build/metal_change_base.tcl

set base    $::env(FLOW_BASE)
set reports $build/reports
read_db $build/metal_change_start.odb
read_timing
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# The entries of a DEF's NETS section, by net name
proc def_nets {file} {
  set source [open $file]
  set text [read $source]
  close $source
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text $start]
  set entries [dict create]
  foreach entry [lrange [split [string map [list "\n    - " \x01] [string range $text $start $end]] \x01] 1 end] {
    dict set entries [lindex [split $entry] 0] $entry
  }
  return $entries
}

# Each routing statement of a net's entry, with its points, vias and patches,
# is encoded into the net's wire as the router wrote it
proc import_wire {net entry} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  if {![regexp -indices {\+ ROUTED } $entry at]} {
    error "Change: the router left [$net getName] without wires"
  }
  set routing [string range $entry [lindex $at 0] end]
  if {[regexp {\+ (FIXED|COVER|SHIELD|NOSHIELD|VIRTUAL|MASK|TAPER|STYLE)\M} $routing word] ||
      [regexp {\m(VIRTUAL|MASK|TAPER|TAPERRULE|STYLE)\M} $routing word]} {
    error "Change: [$net getName] has wiring that the import does not take: $word"
  }
  set statements [regsub -all {\n\s*NEW } [regsub {^\+ ROUTED } $routing {}] \x01]
  set statements [split [string trimright [string trim $statements] " ;\n"] \x01]

  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach statement $statements {
    set tokens [string map {( " ( " ) " ) "} [string trim $statement " ;\n"]]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
      error "Change: unknown layer in [$net getName]: $statement"
    }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    set index 1
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        set values [lrange $tokens [expr {$index + 1}] [expr {[lsearch -start $index $tokens ")"] - 1}]]
        if {[llength $values] != 2} {
          error "Change: a point with an extension in [$net getName]: $statement"
        }
        lassign $values new_x new_y
        if {$new_x ne "*"} { set x $new_x }
        if {$new_y ne "*"} { set y $new_y }
        $encoder addPoint $x $y
        set index [expr {[lsearch -start $index $tokens ")"] + 1}]
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        set index [expr {$index + 7}]
      } else {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            error "Change: unknown via $token in [$net getName]"
          }
          $encoder addVia $via
        }
        incr index
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

set routed [def_nets $build/metal_change_routed.def]
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![dict exists $routed $name]} {
    error "Change: the routed DEF holds no $name"
  }
  import_wire $net [dict get $routed $name]
}

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

write_db  $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
foreach mode $timing_modes {
  write_sdc -mode ${mode}_slow $build/final.$mode.sdc
}

# ----------------------------------------------------------------------------
# Against the base
# ----------------------------------------------------------------------------

# Components, connections and wiring of two DEFs from write_def, each
# statement's lines sorted, since the router may write a net's unchanged
# segments in another order
proc def_statements {file section} {
  set source [open $file]
  set text [read $source]
  close $source
  set start [string first "\n$section " $text]
  set end [string first "\nEND $section" $text $start]
  set statements [dict create]
  foreach statement [lrange [split [string map [list "\n    - " \x01] [string range $text $start $end]] \x01] 1 end] {
    set lines [lmap line [split $statement \n] { string trimright [string trim $line] " ;" }]
    dict set statements [lindex [split $statement] 0] [lsort $lines]
  }
  return $statements
}

proc differing {before after} {
  set names {}
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set was [expr {[dict exists $before $name] ? [dict get $before $name] : "absent"}]
    set now [expr {[dict exists $after $name] ? [dict get $after $name] : "absent"}]
    if {$was ne $now} {
      lappend names $name
    }
  }
  return $names
}

set cell_changes [differing [def_statements $build/base.def COMPONENTS] [def_statements $build/final.def COMPONENTS]]
set net_changes  {}
foreach section {NETS SPECIALNETS} {
  lappend net_changes {*}[differing [def_statements $build/base.def $section] [def_statements $build/final.def $section]]
}
set other_net_changes {}
foreach name $net_changes {
  if {$name ni $changed_nets} {
    lappend other_net_changes $name
  }
}
set rerouted [llength $net_changes]

# Unused spares and revision ties keep their census line; a used one keeps
# everything but its pins
set census_changes {}
set source [open $reports/base.census]
set census_before [split [string trim [read $source]] \n]
close $source
set census_after [spare_census_lines]
foreach line $census_before {
  set name [lindex $line 0]
  set now [lsearch -inline -exact -index 0 $census_after $name]
  if {$name in $used_cells} {
    if {[lrange $now 0 5] ne [lrange $line 0 5]} {
      lappend census_changes "$name: was {[lrange $line 0 5]}, is {[lrange $now 0 5]}"
    }
  } elseif {$now ne $line} {
    lappend census_changes "$name: was {$line}, is {$now}"
  }
}
if {[llength $census_after] != [llength $census_before]} {
  lappend census_changes "the census holds [llength $census_after] cells, the base's [llength $census_before]"
}

set violations 0
if {[file exists $reports/metal_change_drc.rpt]} {
  set source [open $reports/metal_change_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $source]]]
  close $source
}
set antenna_nets [check_antennas -report_file $reports/metal_change_antennas_final.rpt]

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

read_corner_parasitics $build/final
report_scenes $reports/final_scenes.rpt
report_clock_skew -digits 3 > $reports/final_skew.rpt

# Worst setup and hold through each changed net in every scene; setup counts
# at the slow corner, hold at all three
set timing_misses {}
set out [open $reports/metal_change_timing.rpt w]
puts $out [format "%-32s %-12s %10s %10s" net scene setup_ns hold_ns]
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
  set pins [get_pins -of_objects [get_nets $name]]
  foreach scene [sta::scenes] {
    set scene_name [$scene name]
    set slacks {}
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths -through $pins -path_delay $delay -scene $scene_name] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks $worst
    }
    lassign $slacks setup hold
    set texts [lmap slack $slacks { expr {$slack eq "" ? "-" : [format %.3f $slack]} }]
    puts $out [format "%-32s %-12s %10s %10s" $name $scene_name {*}$texts]
    if {($setup ne "" && $setup < 0.0 && [string match *_slow $scene_name]) || ($hold ne "" && $hold < 0.0)} {
      lappend timing_misses "$name in $scene_name: setup [lindex $texts 0], hold [lindex $texts 1]"
    }
  }
}
close $out

# Every scene as a whole, since new wires add coupling to their neighbours
foreach scene [sta::scenes] {
  set scene_name [$scene name]
  set setup [worst_slack -max -scene $scene_name]
  set hold  [worst_slack -min -scene $scene_name]
  if {($setup < 0.0 && [string match *_slow $scene_name]) || $hold < 0.0} {
    lappend timing_misses [format "%s as a whole: setup %.3f, hold %.3f" $scene_name $setup $hold]
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Farthest pin that a cell's output reaches, centre to centre
proc load_distance {inst} {
  set far 0.0
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} continue
      lassign [centre [$load getInst]] load_x load_y
      set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
  }
  return $far
}

# Spares that now drive or read logic, by their names in the netlist, for
# the scan check and the spare report, and the revision bits joined to a
# spare tie rather than to their own pair
set logic_spares [lsearch -all -inline -glob $used_cells spare_*]
set out [open $reports/used_spares.txt w]
puts $out "# Spares that the metal change of $level uses as logic"
foreach name $logic_spares {
  puts $out [string map {\\ ""} $name]
}
close $out
set out [open $reports/revision_joints.txt w]
puts $out "# Revision bits of $level joined to a spare tie: bit, cell"
dict for {bit cell} $revision_joints {
  puts $out "$bit $cell"
}
close $out

set length_after 0.0
set lengths_after [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {double([$wire getLength]) / $dbu}]
    set length_after [expr {$length_after + $length}]
    if {[$net getName] in $changed_nets} {
      dict set lengths_after [$net getName] $length
    }
  }
}

set out [open $reports/metal_change.rpt w]
puts $out [format "%-26s %s" level $level]
puts $out [format "%-26s %s" base $base/final.odb]
puts $out [format "%-26s %d" spares_used [llength $logic_spares]]
puts $out [format "%-26s %d" nets_changed [llength $changed_nets]]
puts $out [format "%-26s %d" nets_rerouted $rerouted]
puts $out [format "%-26s %d" other_nets_rerouted [llength $other_net_changes]]
puts $out [format "%-26s %+.2f" wire_um_added [expr {$length_after - $total_length_before}]]
puts $out [format "%-26s %d" routing_violations $violations]
puts $out [format "%-26s %d" antenna_nets $antenna_nets]
puts $out [format "%-26s %d" cell_changes [llength $cell_changes]]
puts $out [format "%-26s %d" census_changes [llength $census_changes]]
puts $out [format "%-26s %d" timing_misses [llength $timing_misses]]
puts $out ""
puts $out [format "%-38s %-18s %18s %16s" cell master centre_um load_distance_um]
foreach name $used_cells {
  set inst [$block findInst $name]
  puts $out [format "%-38s %-18s %18s %16.2f" [string map {\\ ""} $name] [[$inst getMaster] getName] \
    [format "(%.1f, %.1f)" {*}[centre $inst]] [load_distance $inst]]
}
puts $out ""
puts $out [format "%-38s %10s %10s" net before_um after_um]
foreach name $changed_nets {
  set columns [lmap lengths [list $lengths_before $lengths_after] {
    expr {[dict exists $lengths $name] ? [format %.2f [dict get $lengths $name]] : "-"}
  }]
  puts $out [format "%-38s %10s %10s" [string map {\\ ""} $name] {*}$columns]
}
foreach line [concat $other_net_changes $cell_changes $census_changes $timing_misses] {
  puts $out "failed: $line"
}
close $out
puts [format "Change: %d spares used, %d nets changed, %d rerouted, %d others, wire %+.2f um" \
  [llength $logic_spares] [llength $changed_nets] $rerouted [llength $other_net_changes] \
  [expr {$length_after - $total_length_before}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $other_net_changes]} {
  error "Change: [llength $other_net_changes] nets that the change does not name differ from the base: [lrange $other_net_changes 0 9]"
}
if {[llength $cell_changes] || [llength $census_changes]} {
  error "Change: [llength $cell_changes] cells and [llength $census_changes] spare census lines changed; see $reports/metal_change.rpt"
}
if {$violations > 0 || $antenna_nets > 0} {
  error "Change: $violations routing violations and $antenna_nets antenna nets left"
}
if {[llength $timing_misses]} {
  error "Change: new paths miss timing: [join $timing_misses {; }]"
}
