# ============================================================================
# check_port_budgets.tcl : channel port budgets against the built top
# ============================================================================

lassign $argv folder table_path channel_level
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# ----------------------------------------------------------------------------
# Budgets of the channel's constraints
# ----------------------------------------------------------------------------

# Each mode's constraints hold a dictionary of windows by corner and group
set budgets [dict create]
foreach mode {func shift} {
  set file [open constraints/$channel_level.$mode.sdc]
  set text [read $file]
  close $file
  if {![regexp {set port_budgets \{(.*?)\n\}} $text -> windows]} {
    fail "$mode: no port budgets in the channel's constraints"
    continue
  }
  dict set budgets $mode $windows
}

# ----------------------------------------------------------------------------
# Windows measured on the top
# ----------------------------------------------------------------------------

set rows {}
set seen [dict create]
foreach mode {func shift} {
  foreach corner {slow typ fast} {
    set path $folder/port_budgets_${mode}_$corner.txt
    if {![file exists $path]} {
      fail "$mode $corner: no report $path"
      continue
    }
    set file [open $path]
    set lines [lrange [split [string trim [read $file]] \n] 1 end]
    close $file
    if {![llength $lines]} {
      fail "$mode $corner: report $path is empty"
    }
    set role [dict get {slow slow typ typical fast fast} $corner]
    foreach line $lines {
      if {[llength $line] != 10 || ![string is double -strict [lindex $line 6]]
          || ![string is double -strict [lindex $line 7]]} {
        fail "$mode $corner: unread line '$line'"
        continue
      }
      lassign $line - - channel group - - low high pins free
      if {![dict exists $budgets $mode $role $group]} {
        fail "$mode $corner: no budget for group $group"
        continue
      }
      lassign [dict get $budgets $mode $role $group] earliest latest
      dict set seen $mode,$corner,$group 1
      set verdict PASS
      if {$low < $earliest || $high > $latest} {
        set verdict FAIL
        fail [format "%s %s %s %s: the top gives %.3f to %.3f ns, the budget %.2f to %.2f ns" \
          $mode $corner $channel $group $low $high $earliest $latest]
      }
      lappend rows [format "%-6s %-6s %-11s %-8s %8.3f %8.3f %8.2f %8.2f %5d %5d  %s" \
        $mode $corner $channel $group $low $high $earliest $latest $pins $free $verdict]
    }
  }
}

# Every budget must have been measured
foreach mode [dict keys $budgets] {
  dict for {role groups} [dict get $budgets $mode] {
    set corner [dict get {slow slow typical typ fast fast} $role]
    foreach group [dict keys $groups] {
      if {![dict exists $seen $mode,$corner,$group]} {
        fail "$mode $corner: budget $group was not measured"
      }
    }
  }
}

set table [open $table_path w]
puts $table "# Channel port windows measured on the top against the channel's budgets, written by make check-budgets"
puts $table [format "%-6s %-6s %-11s %-8s %8s %8s %8s %8s %5s %5s  %s" \
  mode corner channel group top_min top_max min_ns max_ns pins free verdict]
foreach row $rows {
  puts $table $row
}
close $table

if {$failures} {
  puts "FAIL check-budgets: $failures"
  exit 1
}
puts "PASS check-budgets: [llength $rows] windows within the channel's budgets"
