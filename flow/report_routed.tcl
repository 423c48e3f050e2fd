# ============================================================================
# report_routed.tcl : counts and slack of the routed layout
# ============================================================================

set timing_modes {func shift}
set clock_tree_built 1
source flow/load.tcl
open_stage 11_eco

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set reports $build/reports
set counts  [dict create]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object query that an SDC writes out literally must match something
# in its own mode
set unmatched {}
foreach mode $timing_modes {
  set_mode ${mode}_slow
  set sdc [open [set sdc_$mode]]
  set text [read $sdc]
  close $sdc
  foreach {query command pattern} [regexp -all -inline {\[(get_ports|get_pins|get_cells|get_clocks)\s+([^\]$]+)\]} $text] {
    if {![llength [$command -quiet {*}$pattern]]} {
      lappend unmatched "$mode: $query"
    }
  }
}
dict set counts unmatched_constraints [llength $unmatched]

# check_setup also lists input ports that drive nothing and the port that a
# generated clock is declared on; neither ends a timing path, so both are
# left out of the count
set unconstrained {}
foreach mode $timing_modes {
  set_mode ${mode}_slow
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} continue
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      set net [$port getNet]
      if {[$port getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} continue
      if {$name in $clock_ports} continue
    }
    lappend unconstrained "$mode: $name"
  }
}
set_mode [lindex $timing_modes 0]_slow
dict set counts unconstrained_endpoints [llength $unconstrained]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Inside the die, on the 5 nm grid, in an allowed orientation, fixed, and
# clear of each other
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getOrient] ni {R0 MX MY R180}
      || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
      || $x % ($dbu / 200) || $y % ($dbu / 200)
      || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set rival [$other getBBox]
    if {[$box xMin] < [$rival xMax] && [$rival xMin] < [$box xMax]
        && [$box yMin] < [$rival yMax] && [$rival yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
dict set counts illegal_macros [llength $illegal]

# ----------------------------------------------------------------------------
# Supplies and wires
# ----------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
dict set counts unconnected_supplies [llength $unconnected]

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
dict set counts unrouted_nets [llength $unrouted]

set violations 0
set drc [open $reports/eco_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" [string trim $line]]} {
    incr violations
  }
}
close $drc
dict set counts router_violations $violations

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The counts go out first, so that a layout that cannot be extracted still
# shows why
set out [open $reports/routed_checks.rpt w]
dict for {name value} $counts {
  puts $out [format "%-24s %d" $name $value]
}
foreach list {unmatched unconstrained illegal unconnected unrouted} {
  foreach item [lrange [set $list] 0 49] {
    puts $out "# $list $item"
  }
}
flush $out

# Each corner's parasitics from OpenROAD's extraction of the layout's DEF,
# as the ECO round and sign-off read them. The router's own extraction,
# read for every corner, put release 1.3's top 0.076 ns under sign-off's
# hold slack at the slow corner.
read_corner_parasitics $build/11_eco

foreach scene [sta::scenes] {
  lassign [split [$scene name] _] mode corner
  puts $out [format "%-24s %-6s %-5s %8.3f" slack_setup $mode $corner [worst_slack -max -scene [$scene name]]]
  puts $out [format "%-24s %-6s %-5s %8.3f" slack_hold $mode $corner [worst_slack -min -scene [$scene name]]]
}
close $out
