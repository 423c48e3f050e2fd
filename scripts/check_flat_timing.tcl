# ============================================================================
# check_flat_timing.tcl : setup and hold across both levels
# ============================================================================

set folder [lindex $argv 0]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# ----------------------------------------------------------------------------
# Reports of the flat sessions
# ----------------------------------------------------------------------------

set rows {}
set crossings {}
set parasitics [dict create]
foreach mode {func shift} {
  foreach corner {slow typ fast} {
    set path $folder/${mode}_$corner.rpt
    if {![file exists $path]} {
      fail "$mode $corner: no report $path"
      continue
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines end] ne "END"} {
      fail "$mode $corner: report ends early, the session did not finish"
      continue
    }

    set slack [dict create]
    set annotation {}
    foreach line $lines {
      switch -- [lindex $line 0] {
        SLACK {
          dict set slack [lindex $line 1] [lrange $line 2 3]
        }
        ANNOTATION {
          set annotation [lrange $line 1 3]
        }
        CROSS {
          lappend crossings [list $mode $corner {*}[lrange $line 1 end]]
        }
        PARASITICS {
          dict set parasitics $corner [lrange $line 1 2]
        }
        MODE - CORNER - SINK - CELLAREA - HOLD - END {
        }
        default {
          fail "$mode $corner: unread line '$line'"
        }
      }
    }
    if {![dict exists $slack setup] || ![dict exists $slack hold] || [llength $annotation] != 3 ||
        ![dict exists $parasitics $corner]} {
      fail "$mode $corner: slack, annotation or parasitics lines missing"
      continue
    }

    lassign [dict get $slack setup] setup_wns setup_tns
    lassign [dict get $slack hold] hold_wns hold_tns
    lassign $annotation unannotated partial unloaded
    lappend rows [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated $partial]

    # Parasitics
    if {$unannotated ne "0" || $partial ne "0"} {
      fail "$mode $corner: $unannotated drivers without parasitics, $partial partly annotated"
    }
    if {$unloaded ne "0"} {
      set unloaded_note "NOTE $unloaded drivers of nets without loads have no parasitics and time nothing"
    }

    # Setup is closed at the slow corner, hold at every corner
    if {![string is double -strict $setup_wns] || ![string is double -strict $hold_wns]} {
      fail "$mode $corner: no constrained path (setup $setup_wns, hold $hold_wns)"
      continue
    }
    if {$corner eq "slow" && $setup_wns < 0} {
      fail "$mode $corner: setup slack $setup_wns ns"
    }
    if {$hold_wns < 0} {
      fail "$mode $corner: hold slack $hold_wns ns"
    }
  }
}

# Slow and fast must read their own extraction, with maximum and minimum RC
proc same_content {first second} {
  if {$first eq $second} {
    return 1
  }
  if {![file exists $first] || ![file exists $second] || [file size $first] != [file size $second]} {
    return 0
  }
  expr {[catch {exec cmp -s $first $second}] == 0}
}

if {[dict exists $parasitics slow] && [dict exists $parasitics fast]} {
  foreach level {top channel} slow [dict get $parasitics slow] fast [dict get $parasitics fast] {
    if {[same_content $slow $fast]} {
      fail "$level: the slow and fast corners read the same parasitics ($slow, $fast)"
    }
  }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

puts [format "%-6s %-5s %10s %12s %10s %12s %12s" \
  mode corner setup_ns setup_tns hold_ns hold_tns unannotated]
foreach row $rows {
  lassign $row mode corner setup_wns setup_tns hold_wns hold_tns unannotated partial
  puts [format "%-6s %-5s %10s %12s %10s %12s %12s" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns "$unannotated/$partial"]
}

# Paths across the channel boundary are listed apart, since only the flat
# view times them with both levels' parasitics
puts ""
puts [format "%-6s %-5s %-5s %-5s %9s  %s" mode corner way check slack_ns "start -> end"]
foreach crossing $crossings {
  lassign $crossing mode corner direction check slack start end
  puts [format "%-6s %-5s %-5s %-5s %9s  %s -> %s" $mode $corner $direction $check $slack $start $end]
  if {![string is double -strict $slack]} continue
  if {$slack < 0 && ($check eq "hold" || $corner eq "slow")} {
    fail "$mode $corner: $check across the channel boundary ($direction) at $slack ns"
  }
}

puts ""
if {[info exists unloaded_note]} {
  puts $unloaded_note
}
if {$failures} {
  puts "FAIL flat timing ($failures failed)"
  exit 1
}
puts "PASS flat timing: setup met at slow, hold met at every corner, in both modes"
