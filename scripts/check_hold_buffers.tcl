# ============================================================================
# check_hold_buffers.tcl : hold-buffer area by scene and cause
# ============================================================================

lassign $argv folder table_path csv_path eco_margins
set failures 0

# Hold buffers may take 2% of each level's standard-cell area
set share_limit 2.0
set levels {top channel}
set causes {adc level dac sram scan other unsorted}
set scenes {}
foreach mode {func shift} {
  foreach corner {slow typ fast} {
    lappend scenes ${mode}_$corner
  }
}

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# The hold margin of each level's ECO, as level and ns pairs
if {[catch {dict size $eco_margins}] || [llength $eco_margins] != 2 * [llength $levels]} {
  puts "FAIL hold buffers: ECO margins '$eco_margins' are not one a level"
  exit 1
}
foreach level $levels {
  if {![dict exists $eco_margins $level] || ![string is double -strict [dict get $eco_margins $level]]} {
    puts "FAIL hold buffers: no ECO margin for $level in '$eco_margins'"
    exit 1
  }
}

proc is_slack {value} {
  expr {$value eq "none" || [string is double -strict $value]}
}

# Worst of two slacks, where none is an unconstrained path
proc worse {first second} {
  if {$first eq "none"} {
    return $second
  }
  if {$second eq "none" || $first < $second} {
    return $first
  }
  return $second
}

# ----------------------------------------------------------------------------
# Reports of the flat sessions
# ----------------------------------------------------------------------------

# Per scene and level: cell area, the summary line of each cause, the count
# that opens the buffer list, and each buffer as cause, area, slack with the
# hold buffers and slack without them
set cell_area [dict create]
set summary   [dict create]
set listed    [dict create]
set buffers   [dict create]
set read_scenes {}

foreach scene $scenes {
  lassign [split $scene _] mode corner
  set path $folder/$scene.rpt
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

  set bad_lines 0
  foreach line $lines {
    set fields [split $line " "]
    set word [lindex $fields 0]
    set kind [lindex $fields 1]
    if {$word in {MODE CORNER ANNOTATION PARASITICS SLACK CROSS SINK END}} continue

    # Standard-cell area
    if {$word eq "CELLAREA" && [llength $fields] == 3 && $kind in $levels
        && [string is double -strict [lindex $fields 2]] && ![dict exists $cell_area $scene $kind]} {
      dict set cell_area $scene $kind [lindex $fields 2]
      continue
    }

    # Summary by cause
    if {$word eq "HOLD" && $kind in $levels && [llength $fields] == 6} {
      lassign $fields - level cause count area slack
      if {$cause in $causes && [string is digit -strict $count] && [string is double -strict $area]
          && [is_slack $slack] && ![dict exists $summary $scene $level,$cause]} {
        dict set summary $scene $level,$cause [list $count $area]
        continue
      }
    }

    # Count of the buffer list
    if {$word eq "HOLD" && $kind eq "listed" && [llength $fields] == 4} {
      lassign $fields - - level count
      if {$level in $levels && [string is digit -strict $count] && ![dict exists $listed $scene $level]} {
        dict set listed $scene $level $count
        continue
      }
    }

    # One buffer, named after its cause unless unsorted
    if {$word eq "HOLD" && $kind eq "buffer" && [llength $fields] == 8} {
      lassign $fields - - level cause name area slack bare
      set named [expr {$cause eq "unsorted" ? [regexp {^hold(_[a-z]+_)?[0-9]+$} $name]
                                             : [regexp "^hold_${cause}_\[0-9\]+\$" $name]}]
      if {$level in $levels && $cause in $causes && $named && [string is double -strict $area]
          && [is_slack $slack] && [is_slack $bare] && ![dict exists $buffers $scene $level $name]} {
        dict set buffers $scene $level $name [list $cause $area $slack $bare]
        continue
      }
    }

    fail "$mode $corner: unread line '$line'"
    incr bad_lines
  }
  if {$bad_lines} continue

  # Each list must be whole and agree with the summary by cause
  set whole 1
  foreach level $levels {
    if {![dict exists $cell_area $scene $level] || [dict get $cell_area $scene $level] <= 0} {
      fail "$mode $corner: no standard-cell area for $level"
      set whole 0
    }
    if {![dict exists $listed $scene $level]} {
      fail "$mode $corner: no list of $level hold buffers"
      set whole 0
      continue
    }
    set names [expr {[dict exists $buffers $scene $level] ? [dict get $buffers $scene $level] : {}}]
    if {[dict size $names] != [dict get $listed $scene $level]} {
      fail "$mode $corner: $level list holds [dict size $names] buffers, its count says [dict get $listed $scene $level]"
      set whole 0
    }
    foreach cause $causes {
      if {![dict exists $summary $scene $level,$cause]} {
        fail "$mode $corner: no line for $level $cause"
        set whole 0
        continue
      }
      lassign [dict get $summary $scene $level,$cause] count area
      set found 0
      set found_area 0.0
      dict for {name values} $names {
        if {[lindex $values 0] eq $cause} {
          incr found
          set found_area [expr {$found_area + [lindex $values 1]}]
        }
      }
      # Listed areas are rounded to 0.0001 um2
      if {$found != $count || abs($found_area - $area) > 0.001 + 0.0001 * $count} {
        fail [format "%s %s: %s %s lists %d buffers, %.3f um2, against %d, %.3f um2 in its summary" \
          $mode $corner $level $cause $found $found_area $count $area]
        set whole 0
      }
    }
  }
  if {$whole} {
    lappend read_scenes $scene
  }
}

# ----------------------------------------------------------------------------
# Buffers of each level
# ----------------------------------------------------------------------------

# The layouts are the same in every scene, so every scene must list the same
# buffers, of the same cause and area, and the same cell area
set level_buffers [dict create]
set level_area    [dict create]
set reference [lindex $read_scenes 0]
foreach level $levels {
  if {$reference eq ""} break
  dict set level_area $level [dict get $cell_area $reference $level]
  set names [expr {[dict exists $buffers $reference $level] ? [dict get $buffers $reference $level] : {}}]
  dict for {name values} $names {
    dict set level_buffers $level $name [lrange $values 0 1]
  }
  foreach scene [lrange $read_scenes 1 end] {
    lassign [split $scene _] mode corner
    set other [expr {[dict exists $buffers $scene $level] ? [dict get $buffers $scene $level] : {}}]
    set differ [expr {[dict size $other] != [dict size $names]}]
    dict for {name values} $other {
      if {![dict exists $names $name] || [lrange [dict get $names $name] 0 1] ne [lrange $values 0 1]} {
        set differ 1
      }
    }
    if {$differ} {
      fail "$mode $corner: the $level buffers differ from those of $reference"
    }
    if {abs([dict get $cell_area $scene $level] - [dict get $level_area $level]) > 0.01} {
      fail "$mode $corner: $level standard-cell area differs from that of $reference"
    }
  }
}

# ----------------------------------------------------------------------------
# Sums by scene, margin and level
# ----------------------------------------------------------------------------

# A scene needs a buffer whose path fails hold there without the hold
# buffers. A buffer that no scene needs serves the repair margin only, and
# of those the ECO's margin needed the ones whose worst bare slack lies
# under it; the rest are needed by neither.
proc add_to {sums group cause area slack bare} {
  foreach key [list $group,$cause $group,total] {
    lassign [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0 0.0 none none}}] \
      count sum worst worst_bare
    dict set sums $key [list [incr count] [expr {$sum + $area}] [worse $worst $slack] [worse $worst_bare $bare]]
  }
  return $sums
}

set rows {}
set level_sums [dict create]
foreach level $levels {
  if {![dict exists $level_area $level]} continue
  set sums [dict create]
  set names [expr {[dict exists $level_buffers $level] ? [dict get $level_buffers $level] : {}}]
  dict for {name values} $names {
    lassign $values cause area
    set needed 0
    set worst none
    set worst_bare none
    foreach scene $read_scenes {
      if {![dict exists $buffers $scene $level $name]} continue
      lassign [lrange [dict get $buffers $scene $level $name] 2 3] slack bare
      set worst [worse $worst $slack]
      set worst_bare [worse $worst_bare $bare]
      if {$bare ne "none" && $bare < 0} {
        set needed 1
        set sums [add_to $sums $scene $cause $area $slack $bare]
      }
    }
    if {!$needed} {
      set sums [add_to $sums margin $cause $area $worst $worst_bare]
      set kept [expr {$worst_bare ne "none" && $worst_bare < [dict get $eco_margins $level] ? "eco_margin" : "neither"}]
      set sums [add_to $sums $kept $cause $area $worst $worst_bare]
    }
    set sums [add_to $sums total $cause $area $worst $worst_bare]
  }

  foreach group [concat $read_scenes margin eco_margin neither total] {
    foreach cause [concat $causes total] {
      lassign [expr {[dict exists $sums $group,$cause] ? [dict get $sums $group,$cause] : {0 0.0 none none}}] \
        count area slack bare
      set share [expr {100.0 * $area / [dict get $level_area $level]}]
      lappend rows [list $level $group $cause $count $area $share $slack $bare]
    }
  }
  dict set level_sums $level $sums
}

# ----------------------------------------------------------------------------
# Table and CSV
# ----------------------------------------------------------------------------

proc slack_text {value} {
  if {$value eq "none"} {
    return none
  }
  format %.3f $value
}

set table [open $table_path w]
set csv [open $csv_path w]
puts $table "# A scene's rows count the buffers it needs, those on hold paths that fail there"
puts $table "# with every hold buffer's cell delay set to zero (bare_ns). The margin rows"
puts $table "# count the buffers that no scene needs, split into those whose bare slack lies under the"
puts $table "# level's ECO hold margin (eco_margin) and the others (neither). The total rows count every"
puts $table "# buffer once."
puts $csv "level,scene,cause,buffers,area_um2,share_pct,hold_slack_ns,bare_slack_ns"
set head [format "%-8s %-10s %-8s %8s %10s %8s %8s %8s" \
  level scene cause buffers area_um2 share_% hold_ns bare_ns]
puts $table $head
puts $head
foreach row $rows {
  lassign $row level group cause count area share slack bare
  set line [format "%-8s %-10s %-8s %8d %10.1f %8.3f %8s %8s" \
    $level $group $cause $count $area $share [slack_text $slack] [slack_text $bare]]
  puts $table $line
  puts $line
  puts $csv [format "%s,%s,%s,%d,%.3f,%.4f,%s,%s" \
    $level $group $cause $count $area $share [slack_text $slack] [slack_text $bare]]
}
close $table
close $csv

# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

# The verdict is on the level total, where each buffer counts once
puts ""
foreach level $levels {
  if {![dict exists $level_sums $level]} {
    fail "$level: no figures"
    continue
  }
  set sums [dict get $level_sums $level]
  set cells [dict get $level_area $level]
  set figures {}
  foreach key {total,total margin,total total,unsorted eco_margin,total eco_margin,scan} {
    lappend figures {*}[lrange [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0 0.0}}] 0 1]
  }
  lassign $figures count area margin_count margin_area unsorted - eco_count eco_area eco_scan_count eco_scan_area
  set share [expr {100.0 * $area / $cells}]
  puts [format "%s: %d buffers, %.1f um2 needed by some scene, %d buffers, %.1f um2 (%.3f%%) for margin only" \
    $level [expr {$count - $margin_count}] [expr {$area - $margin_area}] \
    $margin_count $margin_area [expr {100.0 * $margin_area / $cells}]]
  puts [format "%s: of those, %d buffers, %.1f um2 needed by the ECO margin of %.3f ns, %d of them scan (%.1f um2)" \
    $level $eco_count $eco_area [dict get $eco_margins $level] $eco_scan_count $eco_scan_area]
  set line [format "%s: %d hold buffers, %.1f um2 of %.0f um2 standard cells, %.3f%% against %.1f%%" \
    $level $count $area $cells $share $share_limit]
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
