# ============================================================================
# check_flow.tcl : routed counts and slack against the pending list
# ============================================================================

# tclsh flow/check_flow.tcl PENDING LEVEL=REPORT ...
# Every count must be zero. Negative slack and router violations pass only
# where the pending list has a row for them, under sign-off's keys.

set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set always_zero  {unmatched_constraints unconstrained_endpoints illegal_macros
                  unconnected_supplies unrouted_nets}

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# ----------------------------------------------------------------------------
# Pending rows
# ----------------------------------------------------------------------------

set pending {}
set args [lassign $argv pending_file]
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    lappend pending [lindex [split $line] 0]
  }
  close $file
}

proc listed {key} {
  foreach row $::pending {
    if {[string match $row $key]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

if {![llength $args]} {
  fail "no routed report given"
}
foreach pair $args {
  lassign [split $pair =] level report
  if {![file exists $report]} {
    fail "$level: no report $report"
    continue
  }
  set file [open $report]
  set lines [split [string trim [read $file]] \n]
  close $file

  set seen {}
  set scenes 0
  foreach line $lines {
    if {[string match #* $line]} continue
    set words [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $words 0] {
      slack_setup - slack_hold {
        if {[llength $words] != 4 || ![string is double -strict [lindex $words 3]]} {
          fail "$level: cannot read '$line'"
          continue
        }
        lassign $words name mode corner slack
        incr scenes
        set kind [expr {$name eq "slack_setup" ? "setup" : "hold"}]
        set key "$level:slack:$kind/$mode/[dict get $corner_names $corner]"
        if {$slack < 0.0 && ![listed $key]} {
          fail "$level: $kind slack $slack ns in $mode at $corner, not in the pending list ($key)"
        }
      }
      router_violations {
        lappend seen router_violations
        set count [lindex $words 1]
        if {![string is integer -strict $count]} {
          fail "$level: cannot read '$line'"
        } elseif {$count > 0 && ![listed "$level:routing:rules/*"] && ![listed "$level:routing"]} {
          fail "$level: $count router violations, not in the pending list"
        }
      }
      default {
        set name [lindex $words 0]
        set count [lindex $words 1]
        if {$name ni $always_zero || [llength $words] != 2 || ![string is integer -strict $count]} {
          fail "$level: cannot read '$line'"
          continue
        }
        lappend seen $name
        if {$count > 0} {
          fail "$level: $name $count"
        }
      }
    }
  }
  foreach name [concat $always_zero router_violations] {
    if {$name ni $seen} {
      fail "$level: the report has no $name"
    }
  }
  if {$scenes == 0} {
    fail "$level: the report has no slack"
  }
  if {!$failures} {
    puts "PASS $level: [llength $lines] lines, $scenes slacks"
  }
}

exit [expr {$failures > 0}]
