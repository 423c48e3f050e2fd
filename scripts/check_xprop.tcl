# ============================================================================
# check_xprop.tcl : four-state reset simulation of the RTL
# ============================================================================

package require json

lassign $argv out level
if {$level eq "" || ![file exists designs/$level.json]} {
  puts "FAIL four-state reset: no design description for top level '$level'"
  exit 1
}
file mkdir $out

# Control outputs are judged. The DAC word holds through reset, as the
# interface specification states, and stays unknown until the first word.
set judged   {seq_outcome_valid seq_outcome dac_load dac_clk hreadyout hresp scan_out}
set reported {dac_data dac_addr}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set channel [open designs/$level.json]
set design [json::json2dict [read $channel]]
close $channel

# The product's defines (tone count and module names) lead the file list.
# Release 1.x has none and runs with the defaults of the sources.
# A later release of the same level adds defines of its own, as NAME=VALUE
# words in XCHECK_DEFINES.
set defines [expr {[dict exists $design defines] ? [dict get $design defines] : [dict create]}]
foreach word [expr {[info exists ::env(XCHECK_DEFINES)] ? $::env(XCHECK_DEFINES) : ""}] {
  lassign [split $word =] name value
  dict set defines $name [expr {$value eq "" ? 1 : $value}]
}
set files {}
if {[dict size $defines]} {
  set header [open $out/defines.svh w]
  dict for {name value} $defines {
    puts $header "`define $name $value"
  }
  close $header
  lappend files $out/defines.svh
}

# A test may swap RTL files for copies, as FILE=COPY pairs
set replace [dict create]
foreach pair [expr {[info exists ::env(XCHECK_REPLACE)] ? $::env(XCHECK_REPLACE) : ""}] {
  lassign [split $pair =] original copy
  dict set replace $original $copy
}

lappend files {*}$::env(CELL_MODELS) {*}$::env(SRAM_MODELS)
foreach file [dict get $design files] {
  lappend files [expr {[dict exists $replace $file] ? [dict get $replace $file] : $file}]
}
lappend files tb/xcheck_reset_tb.sv

set list [open $out/files.f w]
puts $list [join $files \n]
close $list

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

set log $out/sim.log
set status [catch {exec -ignorestderr timeout 300 {*}$::env(XCHECK_SIM) -f $out/files.f >& $log} message]

set channel [open $log]
set lines [split [read $channel] \n]
close $channel

set results [dict create]
set phases {}
set ended 0
foreach line $lines {
  if {[regexp {^XCHECK output (\S+) samples (\d+) unknown (\d+) unknown_after_known (\d+) first_known_ns (\S+) first_unknown_in "([^"]*)"$} \
         $line -> name samples unknown relapses known phase]} {
    dict set results $name [list $samples $unknown $relapses $known $phase]
  } elseif {[regexp {^XCHECK phase "([^"]*)" from_ns (\S+)$} $line -> name time]} {
    lappend phases $name $time
  } elseif {$line eq "XCHECK end"} {
    set ended 1
  } elseif {[string match XCHECK* $line]} {
    puts "FAIL unread line: $line"
    exit 1
  }
}

if {$status || !$ended} {
  puts "FAIL four-state reset simulation did not finish (exit: $message), see $log"
  exit 1
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "Phases of the run:"
foreach {name time} $phases {
  puts [format "  %10.1f ns  %s" $time $name]
}
puts ""

set failures 0
puts [format "%-18s %8s %8s %14s %14s  %s" output samples unknown after_known first_known_ns "first unknown in"]
foreach name [concat $judged $reported] {
  if {![dict exists $results $name]} {
    puts "FAIL no result for $name"
    incr failures
    continue
  }
  lassign [dict get $results $name] samples unknown relapses known phase
  set verdict [expr {$name in $reported ? "NOTE" : ($unknown == 0 ? "PASS" : "FAIL")}]
  puts [format "%-18s %8d %8d %14d %14s  %s" $name $samples $unknown $relapses $known $phase]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

puts ""
foreach name $reported {
  lassign [dict get $results $name] samples unknown relapses known
  if {$known < 0} {
    puts "NOTE $name unknown in all $samples samples: no DAC word is loaded in this run, and the interface specification leaves it unknown until the first word (not judged)"
  } else {
    puts "NOTE $name known from $known ns (not judged)"
  }
}

if {$failures} {
  puts "FAIL four-state reset: control outputs unknown after reset, $failures of [llength $judged]"
  exit 1
}
puts "PASS four-state reset: no control output unknown after each reset"
