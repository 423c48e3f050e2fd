# ============================================================================
# check_clocks.tcl : clk_smp insertion delay and skew over both levels
# ============================================================================

set folder [lindex $argv 0]
set failures 0

# Limits of the specification, in ns
set top_insertion_limit     3.0
set channel_insertion_limit 5.1
set skew_limit              0.6

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc spread {values} {
  if {![llength $values]} {
    return {- -}
  }
  list [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f [tcl::mathfunc::max {*}$values]]
}

puts [format "%-5s %-8s %8s %8s %8s %8s %8s   %s" \
  corner level sinks min_ns max_ns limit skew_ns "SRAM clock pins min/max"]

foreach corner {slow typ fast} {
  set path $folder/func_$corner.rpt
  if {![file exists $path]} {
    fail "$corner: no report $path"
    continue
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines end] ne "END"} {
    fail "$corner: report ends early, the session did not finish"
    continue
  }

  # ---------------------------------------------------------------------------
  # Sinks by level
  # ---------------------------------------------------------------------------

  set arrivals [dict create top,register {} channel,register {} top,sram {} channel,sram {}]
  set unclocked 0
  set dividers 0
  foreach line $lines {
    switch -- [lindex $line 0] {
      SINK {
      }
      MODE - CORNER - ANNOTATION - PARASITICS - SLACK - CROSS - CELLAREA - HOLD - END {
        continue
      }
      default {
        fail "$corner: unread line '$line'"
        continue
      }
    }
    lassign $line - kind level name arrival
    switch -- $kind {
      none {
        incr unclocked
      }
      divider {
        incr dividers
      }
      register - sram {
        if {![string is double -strict $arrival]} {
          fail "$corner: unread arrival in '$line'"
          continue
        }
        dict lappend arrivals $level,$kind $arrival
      }
      default {
        fail "$corner: unread line '$line'"
      }
    }
  }

  set all_registers [concat [dict get $arrivals top,register] [dict get $arrivals channel,register]]
  if {![llength [dict get $arrivals top,register]] || ![llength [dict get $arrivals channel,register]]} {
    fail "$corner: no clk_smp sinks found at one level"
    continue
  }
  if {$unclocked} {
    fail "$corner: $unclocked clk_smp registers without a clock arrival"
  }

  # ---------------------------------------------------------------------------
  # Insertion delay and skew
  # ---------------------------------------------------------------------------

  lassign [spread $all_registers] earliest latest
  set skew [format %.3f [expr {$latest - $earliest}]]
  foreach level {top channel} limit [list $top_insertion_limit $channel_insertion_limit] {
    set registers [dict get $arrivals $level,register]
    lassign [spread $registers] low high
    lassign [spread [dict get $arrivals $level,sram]] sram_low sram_high
    puts [format "%-5s %-8s %8d %8s %8s %8.1f %8s   %s / %s" \
      $corner $level [llength $registers] $low $high $limit $skew $sram_low $sram_high]
    if {$high > $limit} {
      fail "$corner: insertion delay to $level sinks $high ns, limit $limit ns"
    }
  }
  if {$skew > $skew_limit} {
    fail "$corner: skew over all registers $skew ns, limit $skew_limit ns"
  }
  if {$dividers} {
    puts "      $dividers divider flip-flops at the root of the tree are left out"
  }
}

puts ""
if {$failures} {
  puts "FAIL clocks ($failures failed)"
  exit 1
}
puts "PASS clocks: clk_smp insertion and skew within limits at every corner"
