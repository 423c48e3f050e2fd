# ============================================================================
# break_scan_chain.tcl : netlist copy with one scan flip-flop bypassed
# ============================================================================

lassign $argv netlist chains chain position copy

set channel [open $chains]
set line [lsearch -inline -regexp [split [read $channel] \n] "^$chain "]
close $channel
set names [lmap name [lrange $line 4 end] { string map {\\ {}} $name }]
set names [lsearch -all -inline -not -glob $names *lockup*]
set bypassed [lindex $names $position]
set next [lindex $names $position+1]
if {$next eq ""} {
  puts "break_scan_chain: chain $chain has no flip-flop after position $position"
  exit 1
}

set channel [open $netlist]
set text [read $channel]
close $channel

# Scan data net of an instance, and where its connection stands
proc scan_data {text name} {
  set start [string first "\\$name " $text]
  if {$start < 0} {
    set start [string first " $name " $text]
  }
  set end [string first ";" $text $start]
  if {$start < 0 || ![regexp -indices {\.SCD\(([^()]*)\)} [string range $text $start $end] -> net]} {
    puts "break_scan_chain: no scan data pin on $name"
    exit 1
  }
  lassign $net first last
  list [expr {$start + $first}] [expr {$start + $last}] [string range $text $start+$first $start+$last]
}

set source [lindex [scan_data $text $bypassed] 2]
lassign [scan_data $text $next] first last
set text [string replace $text $first $last $source]

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "break_scan_chain: $next now shifts from [string trim $source], bypassing $bypassed"
