# ============================================================================
# scan_stitch.tcl : scan chains by location, with lockup latches
# ============================================================================

source flow/load.tcl
open_stage 5_global_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# A flip-flop's tree is the clock mux or port that its clock comes from,
# traced back through buffers, inverters and clock gates
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_slgcp_* - sg13g2_lgcp_* {
        set input [expr {[string match *gcp* $master] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
      }
      default {
        return [$inst getName]
      }
    }
  }
}

# The clock gate nearest a flip-flop, or none
proc clock_gate {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        return [$inst getName]
      }
      default {
        return ""
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Flip-flops in chain order
# ----------------------------------------------------------------------------

set scan_masters [dict values [dict create {*}$scan_twins]]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lassign [$inst getLocation] x y
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lappend flops [list $root [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
}

# The flip-flops are parted west to east into one slice of equal count for
# each chain, so that at the top chains 4k to 4k+3 lie above channel k. A
# chain runs south through its slice's west half and back north through the
# east half, in rows of 20 um, so that it starts and ends near the north
# edge, where the scan pins are. Each clock tree is walked by itself so that
# the chain changes trees rarely. A level may also walk each clock gate's
# flip-flops together, so that neighbours in a chain share a branch of the
# tree and shift-mode hold needs fewer buffers.
if {![info exists scan_order_by_gate]} {
  set scan_order_by_gate 0
}

# A level may also name the tree that each chain starts and ends on. At the
# derivative's top a chain that began on an hclk flip-flop in the bus bridge
# put the scan_in port, timed against clk_smp in functional mode, under the
# bridge's one-period bound from clk_smp to hclk across 1.9 mm of wire, and
# one that ended on hclk entered its channel from an hclk lockup latch. The
# tree is walked first in the southbound half and last in the northbound.
proc tree_key {root direction} {
  if {[info exists ::scan_first_tree] && $root eq $::scan_first_tree} {
    return [expr {$direction < 0 ? " $root" : "~$root"}]
  }
  return $root
}
set band 20.0
set by_x [lsort -real -index 1 $flops]
set count [llength $by_x]

proc walk {members direction} {
  set keyed {}
  foreach flop $members {
    lassign $flop root x y inst
    set row [expr {$direction * int($y / $::band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    set gate [expr {$::scan_order_by_gate ? [clock_gate [[$inst findITerm CLK] getNet]] : ""}]
    lappend keyed [list [tree_key $root $direction] $row $along $flop $gate]
  }
  lmap item [lsort -index 0 [lsort -index 4 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]]] {
    lindex $item 3
  }
}

set chains {}
for {set slice 0} {$slice < $scan_chains} {incr slice} {
  set members [lrange $by_x [expr {$slice * $count / $scan_chains}] [expr {($slice + 1) * $count / $scan_chains - 1}]]
  set half [expr {[llength $members] / 2}]
  lappend chains [concat [walk [lrange $members 0 $half-1] -1] [walk [lrange $members $half end] 1]]
}

# A synchronizer's first stage must feed nothing but its second stage, so
# it never ends a chain, nor a stretch of one clock tree where a lockup
# latch follows. Such a stage swaps places with the flip-flop before it.
set fixed {}
foreach chain $chains {
  for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
    set flop [lindex $chain $index]
    if {![string match $sync_first_stage [[lindex $flop 3] getName]]} continue
    set next [lindex $chain $index+1]
    if {$next ne "" && [lindex $next 0] eq [lindex $flop 0]} continue
    set before [lindex $chain $index-1]
    set chain [lreplace $chain $index-1 $index $flop $before]
  }
  lappend fixed $chain
}
set chains $fixed

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

proc fresh_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  odb::dbNet_create $block $name
}

# Free a port or block pin from whatever the RTL tied to it. A port keeps a
# net of its own name, since a netlist writer drops a port bit whose net is
# named otherwise; other new nets carry no brackets, which a netlist would
# read as a bit of a bus.
proc plain_name {name} {
  string map {[ _ ] ""} $name
}

proc free_bterm {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    $old rename "[plain_name $name]_tied"
  }
  set net [odb::dbNet_create $block $name]
  $bterm connect $net
  return $net
}

proc free_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  set net [fresh_net "[$inst getName]_[plain_name $pin]_scan"]
  $iterm connect $net
  return $net
}

# A lockup latch passes the chain on the falling edge of the clock that
# launches into it, so the next tree may be late by half a period
set latches 0
proc add_lockup {net clock_net x y} {
  global block db lockup_master latches dbu
  set name "scan_lockup_$latches"
  set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $name]
  set tie   [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
  foreach cell [list $latch $tie] {
    $cell setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $cell setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $block "${name}_high"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect $clock_net
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  incr latches
  return $out
}

set scan_blocks [find_macros $block_masters]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set net [free_bterm "scan_in\[$chain\]"]
  set root ""
  foreach flop $members {
    lassign $flop flop_root x y inst
    if {$root ne "" && $flop_root ne $root} {
      set net [add_lockup $net $clock_net $last_x $last_y]
    }
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    set root $flop_root
    set clock_net [[$inst findITerm CLK] getNet]
    set last_x $x
    set last_y $y
  }

  # At the top, the chain goes on through one chain of a channel, entered
  # through a lockup latch since the channel's tree is another one
  if {[llength $scan_blocks]} {
    set target [lindex $scan_blocks [expr {$chain / $block_chains}]]
    set pin [expr {$chain % $block_chains}]
    set net [add_lockup $net $clock_net $last_x $last_y]
    [$target findITerm "scan_in\[$pin\]"] disconnect
    [$target findITerm "scan_in\[$pin\]"] connect $net
    set net [free_iterm $target "scan_out\[$pin\]"]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $net
  puts [format "Scan: chain %2d holds %5d flip-flops" $chain [llength $members]]
}

# ----------------------------------------------------------------------------
# Clean-up
# ----------------------------------------------------------------------------

# Tie cells that held the scan outputs low, and nets left without pins. The
# revision ties stay, since one of each pair drives nothing until a metal
# change joins it.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  if {[string match *u_metal_rev.* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
# At the top, placement had buffered the RTL's routes from the scan_in ports
# to the channels' scan_in pins. Those pins now hang in the chains, so the
# buffers are left driving nothing and are taken out, end first.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "Scan: $removed buffers left without loads removed"

foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

puts "Scan: $scan_chains chains, $latches lockup latches"

save_stage 6_scan_stitch
