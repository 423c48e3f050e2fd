# ============================================================================
# check_hold_buffers.tcl : hold-buffer area by cause against the budget
# ============================================================================

lassign $argv folder table_path csv_path
set failures 0

# Hold buffers may take 2% of each level's standard-cell area
set share_limit 2.0
set causes {adc level dac sram scan other unsorted}

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# ----------------------------------------------------------------------------
# Reports of the flat sessions
# ----------------------------------------------------------------------------

set rows {}
set totals [dict create]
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

    set cell_area [dict create]
    set found [dict create]
    foreach line $lines {
      switch -- [lindex $line 0] {
        CELLAREA {
          dict set cell_area [lindex $line 1] [lindex $line 2]
        }
        HOLD {
          lassign $line - level cause count area slack
          dict set found $level,$cause [list $count $area $slack]
        }
        MODE - CORNER - ANNOTATION - PARASITICS - SLACK - CROSS - SINK - END {
        }
        default {
          fail "$mode $corner: unread line '$line'"
        }
      }
    }

    foreach level {top channel} {
      if {![dict exists $cell_area $level] || [dict get $cell_area $level] <= 0} {
        fail "$mode $corner: no standard-cell area for $level"
        continue
      }
      set level_area [dict get $cell_area $level]
      set total_count 0
      set total_area 0.0
      set worst ""
      foreach cause $causes {
        if {![dict exists $found $level,$cause]} {
          fail "$mode $corner: no line for $level $cause"
          continue
        }
        lassign [dict get $found $level,$cause] count area slack
        set share [expr {100.0 * $area / $level_area}]
        lappend rows [list $level $mode $corner $cause $count $area $share $slack]
        incr total_count $count
        set total_area [expr {$total_area + $area}]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      set share [expr {100.0 * $total_area / $level_area}]
      lappend rows [list $level $mode $corner total $total_count $total_area $share \
        [expr {$worst eq "" ? "none" : $worst}]]
      set unsorted [expr {[dict exists $found $level,unsorted] ? [lindex [dict get $found $level,unsorted] 0] : 0}]
      dict set totals $level [list $total_count $total_area $level_area $share $unsorted]
    }
  }
}

# ----------------------------------------------------------------------------
# Table and CSV
# ----------------------------------------------------------------------------

set table [open $table_path w]
set csv [open $csv_path w]
puts $csv "level,mode,corner,cause,buffers,area_um2,share_pct,worst_hold_slack_ns"
set head [format "%-8s %-6s %-5s %-6s %8s %10s %8s %10s" \
  level mode corner cause buffers area_um2 share_% hold_ns]
puts $table $head
puts $head
foreach row $rows {
  lassign $row level mode corner cause count area share slack
  set line [format "%-8s %-6s %-5s %-6s %8d %10.1f %8.3f %10s" \
    $level $mode $corner $cause $count $area $share $slack]
  puts $table $line
  puts $line
  puts $csv [format "%s,%s,%s,%s,%d,%.3f,%.4f,%s" $level $mode $corner $cause $count $area $share $slack]
}
close $table
close $csv

# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

# The buffers are the same in every mode and corner, so one share per level
puts ""
foreach level {top channel} {
  if {![dict exists $totals $level]} {
    fail "$level: no figures"
    continue
  }
  lassign [dict get $totals $level] count area level_area share unsorted
  set line [format "%s: %d hold buffers, %.1f um2 of %.0f um2 standard cells, %.3f%% against %.1f%%" \
    $level $count $area $level_area $share $share_limit]
  if {$share > $share_limit} {
    fail $line
  } else {
    puts "PASS $line"
  }
  if {$unsorted > 0} {
    fail "$level: $unsorted hold buffers not named by cause"
  }
}

if {$failures} {
  puts "FAIL hold buffers ($failures failed)"
  exit 1
}
puts "PASS hold buffers: within $share_limit% of standard-cell area at both levels"
