# ============================================================================
# check_scan.tcl : shift a pattern through every scan chain
# ============================================================================

package require json

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# A top's run names both netlists and chain lists, a channel's only its own.
# Either level may add the list of spares that a metal change uses in it.
set used_lists [dict create]
set arguments {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  if {$word in {-channel_used -top_used}} {
    if {$index + 1 >= [llength $argv]} {
      fail "$word names no file"
    }
    dict set used_lists [lindex [split [string range $word 1 end] _] 0] [lindex $argv [incr index]]
  } else {
    lappend arguments $word
  }
}
lassign $arguments level out channel_netlist channel_chains top_netlist top_chains
set is_top [expr {[llength $arguments] == 6}]
if {!$is_top && [dict exists $used_lists top]} {
  fail "a list of used top spares without a top netlist"
}
file mkdir $out

# ----------------------------------------------------------------------------
# Chain lists
# ----------------------------------------------------------------------------

# One line a chain: index, scan-in port, scan-out port, length in flip-flops
# and the instances in shift order. Lockup latches may be listed and count
# no cycle, because each passes the bit on the falling edge of the clock
# that launched it.
proc read_chains {path} {
  if {![file exists $path]} {
    fail "no chain list $path"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set chains [dict create]
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[catch {lassign $line index scan_in scan_out length} problem] ||
        ![string is integer -strict $index] || ![string is integer -strict $length] || $length < 1} {
      fail "unread line in $path: [string range $line 0 80]"
    }
    if {$scan_in ne "scan_in\[$index\]" || $scan_out ne "scan_out\[$index\]"} {
      fail "$path: chain $index runs from $scan_in to $scan_out, not between the ports of its index"
    }
    if {[dict exists $chains $index]} {
      fail "$path: chain $index listed twice"
    }
    set names [lrange $line 4 end]
    set flops [llength [lsearch -all -inline -not -glob $names *lockup*]]
    dict set chains $index [list $length $flops $names]
  }
  set count [dict size $chains]
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $chains $index]} {
      fail "$path: chains are not numbered 0 to [expr {$count - 1}]"
    }
  }
  return $chains
}

set channel_list [read_chains $channel_chains]
if {[dict size $channel_list] != 4} {
  fail "$channel_chains: [dict size $channel_list] chains, the channel has 4"
}

# At the top, chain k runs through its own segment and then through chain
# k mod 4 of channel k / 4. The top list may give the whole length, or only
# its own segment when it names no flip-flop inside a channel.
set lengths [dict create]
if {$is_top} {
  set top_list [read_chains $top_chains]
  if {[dict size $top_list] != 16} {
    fail "$top_chains: [dict size $top_list] chains, the top has 16"
  }
  dict for {index chain} $top_list {
    lassign $chain length flops names
    if {[llength [lsearch -all -regexp $names {^u_channel_[0-3][/.]}]] > 1} {
      dict set lengths $index $length
    } else {
      set segment [lindex [dict get $channel_list [expr {$index % 4}]] 0]
      dict set lengths $index [expr {$length + $segment}]
    }
  }
  set netlists [list $channel_netlist $top_netlist]
} else {
  dict for {index chain} $channel_list {
    dict set lengths $index [lindex $chain 0]
  }
  set netlists [list $channel_netlist]
}

# Where the list names its flip-flops, their count must be the length
foreach {path list} [concat [list $channel_chains $channel_list] \
                            [expr {$is_top ? [list $top_chains $top_list] : {}}]] {
  dict for {index chain} $list {
    lassign $chain length flops names
    if {$flops > 0 && $flops != $length} {
      fail "$path: chain $index has length $length but lists $flops flip-flops"
    }
  }
}

foreach netlist $netlists {
  if {![file exists $netlist]} {
    fail "no netlist $netlist"
  }
}

# ----------------------------------------------------------------------------
# Spare flip-flops
# ----------------------------------------------------------------------------

# Spares that a metal change uses, one instance name a line, are logic and
# keep none of the spare rules below
set used [dict create channel {} top {}]
dict for {part path} $used_lists {
  if {![file exists $path]} {
    fail "no list of used spares $path"
  }
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] > 1} {
      fail "unread line in $path: $line"
    }
    dict lappend used $part {*}[string map {\\ {}} $words]
  }
  close $channel
}

proc is_used {part name} {
  expr {[lsearch -exact [dict get $::used $part] $name] >= 0}
}

# No spare flip-flop may stand on a chain. None may be listed, and each must
# keep its scan data and scan enable on its set's low net and its output
# open, as the layout flow inserts it.
set spare_problems {}
foreach {part path list} [concat [list channel $channel_chains $channel_list] \
                                 [expr {$is_top ? [list top $top_chains $top_list] : {}}]] {
  dict for {index chain} $list {
    foreach name [lsearch -all -inline -regexp [lindex $chain 2] {(^|[./])spare_s[0-9]+_}] {
      if {[regexp {^u_channel_[0-3][/.](.*)$} $name -> local] ? [is_used channel $local] : [is_used $part $name]} {
        continue
      }
      lappend spare_problems "$name in chain $index of $path"
    }
  }
}

set spare_flops 0
set used_flops {}
foreach netlist $netlists part [expr {$is_top ? {channel top} : {channel}}] {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  foreach name [dict get $used $part] {
    if {![regexp "\\m[regsub -all {[][{}()*+?.\\^$|]} $name {\\&}]\\s*\\(" $text]} {
      lappend spare_problems "$name listed as used but in no instance of $netlist"
    }
  }
  foreach {match name set pins} [regexp -all -inline {\m(spare_s([0-9]+)_dff)\s*\(([^;]*)\);} $text] {
    incr spare_flops
    set low spare_s${set}_low
    set nets [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
      dict set nets $pin [string trim $net]
    }
    set drives 0
    if {[dict exists $nets Q] && [dict get $nets Q] ne ""} {
      set output [dict get $nets Q]
      set quoted [regsub -all {[][{}()*+?.\\^$|]} $output {\\&}]
      set drives [expr {[regexp -all "\\(\\s*$quoted\\s*\\)" $text] > 1}]
    }
    if {[is_used $part $name]} {
      lappend used_flops $name
      if {!$drives} {
        lappend spare_problems "$name listed as used but drives nothing in $netlist"
      }
      continue
    }
    foreach pin {SCD SCE} {
      if {![dict exists $nets $pin] || [dict get $nets $pin] ne $low} {
        lappend spare_problems "$name $pin on [expr {[dict exists $nets $pin] ? [dict get $nets $pin] : "nothing"}] in $netlist"
      }
    }
    if {$drives} {
      lappend spare_problems "$name drives $output in $netlist"
    }
  }
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

set table [open $out/lengths.txt w]
dict for {index length} $lengths {
  puts $table "$index $length"
}
close $table

# The product's defines come first, so that the testbench instantiates the
# level under its module name
set file [open designs/$level.json]
set design [json::json2dict [read $file]]
close $file
set header [open $out/level.svh w]
if {[dict exists $design defines]} {
  dict for {name value} [dict get $design defines] {
    puts $header "`define $name $value"
  }
}
if {$is_top} {
  puts $header "`define SCAN_TOP"
}
close $header

set list [open $out/files.f w]
puts $list [join [concat $out/level.svh $::env(CELL_MODELS) $::env(SRAM_MODELS) $netlists tb/scan_shift_tb.sv] \n]
close $list

set log $out/sim.log
set status [catch {exec timeout 600 {*}$::env(SCAN_SIM) -f $out/files.f +lengths=$out/lengths.txt >& $log} message]

set channel [open $log]
set lines [split [read $channel] \n]
close $channel

set results [dict create]
set cycles ""
foreach line $lines {
  if {[regexp {^SCAN chain (\d+) length (\d+) lag (-?\d+) compared (\d+) mismatches (\d+) unknown (\d+)$} \
         $line -> index length lag compared mismatches unknown]} {
    dict set results $index [list $length $lag $compared $mismatches $unknown]
  } elseif {[regexp {^SCAN cycles (\d+)$} $line -> cycles]} {
  } elseif {[string match SCAN* $line]} {
    fail "unread line in $log: $line"
  }
}
if {$status || $cycles eq ""} {
  fail "scan simulation of $level did not finish (exit: $message), see $log"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures 0
puts [format "%-6s %8s %8s %9s %11s %8s  %s" chain length lag compared mismatches unknown verdict]
dict for {index length} $lengths {
  if {![dict exists $results $index]} {
    puts "FAIL chain $index: no result"
    incr failures
    continue
  }
  lassign [dict get $results $index] simulated lag compared mismatches unknown
  set ok [expr {$simulated == $length && $lag == $length && $mismatches == 0 && $unknown == 0}]
  puts [format "%-6d %8d %8s %9d %11d %8d  %s" $index $length \
    [expr {$lag < 0 ? "none" : $lag}] $compared $mismatches $unknown [expr {$ok ? "PASS" : "FAIL"}]]
  if {!$ok} {
    incr failures
  }
}

puts ""
foreach problem [lrange $spare_problems 0 19] {
  puts "SPARE $problem"
}
if {[llength $spare_problems]} {
  set named [lsort -unique [lmap problem $spare_problems { lindex [split $problem] 0 }]]
  puts "FAIL spares $level: [llength $named] spare flip-flops on a chain or fed from one, $spare_flops in the netlists"
} elseif {[dict size $used_lists]} {
  puts "PASS spares $level: none of $spare_flops spare flip-flops is on a chain, [llength $used_flops] used as logic\
    ([expr {[llength $used_flops] ? [join $used_flops] : "none"}])"
} else {
  puts "PASS spares $level: none of $spare_flops spare flip-flops is on a chain"
}
if {$failures || [llength $spare_problems]} {
  set summary "$failures of [dict size $lengths] chains do not shift through, $cycles cycles"
  if {[llength $spare_problems]} {
    append summary ", spare flip-flops on a chain"
  }
  puts "FAIL scan $level: $summary"
  exit 1
}
puts "PASS scan $level: all [dict size $lengths] chains shift through in exactly their length, $cycles cycles"
