# ============================================================================
# clock_tree.tcl : clock trees, SRAM branches and hold repair
# ============================================================================

set timing_modes {func shift}
source flow/load.tcl
source flow/hold_causes.tcl
open_stage 7_detail_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set row_height 3.78

set_routing_layers -signal $signal_layers
set_dont_use $dont_use
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock source at its port
# ----------------------------------------------------------------------------

# The placer puts the clk_smp mux among the logic it feeds, far from the
# port, and the tree then reached the channel pins 3.4 ns after the port. It
# is moved beside the port, so that the tree starts where the plan's trunk
# does: along the rows under the channels and up the gap to the band.
foreach {port cell} $clock_port_cells {
  set inst [$block findInst $cell]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  $inst setLocation $x [$core yMin]
  puts "Clock tree: $cell moved beside port $port"
}
if {[llength $clock_port_cells]} {
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Sinks kept off the tree
# ----------------------------------------------------------------------------

# The tree builder would hang the SRAMs on a macro tree of their own, so
# their clock pins are taken off and joined to an early branch afterwards
set sram_nets {}
foreach sram [find_macros $sram_masters] {
  set pin [$sram findITerm $sram_clock_pin]
  lappend sram_nets $sram [$pin getNet]
  $pin disconnect
}

# The channels' clock pins are taken off too. Balanced as sinks, their long
# branches under the channels set the pace of the whole top tree (5.8 ns to
# the top registers); they get branches of their own below instead.
set block_masters [lmap {master lef stem} $block_views { set master }]
set channel_nets {}
foreach channel [find_macros $block_masters] {
  set pin [$channel findITerm $block_clock_pin]
  lappend channel_nets $channel [$pin getNet]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

read_constraints_again
estimate_parasitics -placement
report_cts -out_file $build/reports/cts.rpt

# The tree builder places the buffers ahead of and behind the clock mux at
# the middle of their sinks, in the band, so the clock crossed the channel
# row three times (2.9 ns to the first branch). They are stacked above the
# mux instead, which leaves one trunk from the mux to the band. The column
# of rows at the port is narrower than the largest buffer, so they become
# the next size down.
proc buffers_on {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# The tree builder's own buffer behind the mux, not one of the branches below
proc root_buffer {mux} {
  foreach buffer [buffers_on [[$mux findITerm X] getNet]] {
    if {![string match *clock* [$buffer getName]]} {
      return $buffer
    }
  }
}

foreach {port cell} $clock_port_cells {
  set mux [$block findInst $cell]
  lassign [$mux getLocation] mux_x mux_y
  set row [[$mux getMaster] getHeight]
  set level 1
  foreach buffer [concat [buffers_on [[$block findBTerm $port] getNet]] [buffers_on [[$mux findITerm X] getNet]]] {
    $buffer swapMaster [$db findMaster $clock_trunk_buffer]
    $buffer setLocation $mux_x [expr {$mux_y + $level * $row}]
    incr level
  }
}
if {[llength $clock_port_cells]} {
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Queries on the tree
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets of a tree from its root net down through buffers, with an even count
# of inverters behind them; clock gates, registers and macros end it
proc tree_nets {root} {
  set found {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {!$inverted} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} continue
      set output [[$iterm getInst] findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet] [expr {$inverted ^ [string match *inv* [$master getName]]}]
      }
    }
  }
  return $found
}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc net_arrival {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0.0
  }
  clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] clk_smp
}

proc register_latency {clock} {
  mean_clock_arrival $clock func_slow
}

# ----------------------------------------------------------------------------
# SRAM branches
# ----------------------------------------------------------------------------

# Each SRAM clock pin is fed from an early tree net by a branch of its own:
# a buffer beside the net's driver, repeaters along the way and a last
# buffer at the pin. A single buffer at the tap once drove 1.8 mm to the
# pin, and the 0.3 to 0.5 ns clock slew there raised the SRAM's hold time
# at the fast corner from 0.3 to 1.2 ns. The net is the one whose branch,
# at sram_hop_delay a buffer, would arrive last before the advance ahead of
# the registers, among nets with room under the fanout limit and within
# reach of the SRAM (anywhere if none is). Delay buffers at the tap make up
# the rest of the time. The channels and the top wait for each other after
# this, behind the root, which moves the SRAM branches with the registers.
set target [expr {[register_latency clk_smp] - $sram_clock_advance}]
foreach {sram net} $sram_nets {
  set pin [$sram findITerm $sram_clock_pin]
  lassign [location_of $pin] x y
  set best ""
  foreach reach [list $sram_branch_reach 1e9] {
    set best_cost 1e9
    foreach candidate [tree_nets $net] {
      if {[llength [$candidate getITerms]] > $clock_cluster_size} continue
      set driver [driver_of $candidate]
      if {$driver eq "" || [string match *_clock* [[$driver getInst] getName]]} continue
      lassign [location_of $driver] dx dy
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $reach} continue
      set stages [expr {max(1, int(ceil($distance / $sram_repeat_pitch)))}]
      set expected [expr {[net_arrival $candidate] + $stages * $sram_hop_delay}]
      set cost [expr {$expected <= $target ? $target - $expected : 10.0 + $expected - $target}]
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
        set best_location [list $dx $dy]
        set best_distance $distance
      }
    }
    if {$best ne "" && $best_cost < 10.0} break
  }
  $pin connect $best

  # Last buffer first, then the repeaters, then the one at the tap, each
  # inserted in front of the one before; within one pitch a single buffer
  # stands at the tap
  lassign $best_location fx fy
  set stages [expr {max(1, int(ceil($best_distance / $sram_repeat_pitch)))}]
  set load_pin [$sram getName]/$sram_clock_pin
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {$stages > 1 ? double($stage) / ($stages - 1) : 1.0}]
    set location [list [expr {$x + ($fx - $x) * $share}] [expr {$y - $row_height + ($fy - $y + $row_height) * $share}]]
    set cell [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $load_pin] \
      -buffer_name sram_clock -net_name sram_clock -location $location]
    set load_pin [get_full_name $cell]/A
  }
  estimate_parasitics -placement

  set pin_name [$sram getName]/$sram_clock_pin
  set added 0
  while {[clock_arrival $pin_name clk_smp] < $target - 0.05 && $added < 10} {
    set fy [expr {$fy + $row_height}]
    set cell [insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $load_pin] \
      -buffer_name sram_clock -net_name sram_clock -location [list $fx $fy]]
    set load_pin [get_full_name $cell]/A
    estimate_parasitics -placement
    incr added
  }
  puts [format "Clock tree: %s from %s, %.0f um, %d branch buffers, %d delay buffers, clock at %.3f ns for %.3f ns" \
    [$sram getName] [$best getName] $best_distance $stages $added [clock_arrival $pin_name clk_smp] $target]
}
puts [format "Clock tree: clk_smp register latency %.3f ns with the SRAM branches" [register_latency clk_smp]]

# ----------------------------------------------------------------------------
# Channel branches
# ----------------------------------------------------------------------------

# The channel pins are fed from the gaps beside the mux's own, which is too
# crowded to hold their repeaters. One buffer beside the mux drives the
# repeaters in each gap, and a repeater at the foot of the gap drives each
# pin, since no cell fits under the channels. A buffer for each pin at the
# mux loaded it with 0.36 pF of wire (0.97 ns at the slow corner).

proc pin_arrival {name} {
  clock_arrival $name clk_smp
}

if {[llength $channel_nets]} {
  set stem [lindex $block_views 2]
  set inside [block_latency ${stem}_slow.lib $block_clock_pin]
  lassign [split $clock_port_cells] port cell
  lassign [[$block findInst $cell] getLocation] mux_x mux_y
  set mux_x [expr {double($mux_x) / $dbu}]
  set mux_y [expr {double($mux_y) / $dbu}]
  lassign $channel_origin origin_x
  set channel_width [expr {double([[[lindex [find_macros $block_masters] 0] getMaster] getWidth]) / $dbu}]
  set gaps {}
  for {set index 1} {$index < [llength $channel_nets] / 2} {incr index} {
    lappend gaps [expr {$origin_x + $index * $channel_pitch - ($channel_pitch - $channel_width) / 2}]
  }

  set far_gaps [lmap gap $gaps { if {abs($gap - $mux_x) < 50.0} continue; set gap }]
  set pins {}
  set groups [dict create]
  foreach {channel net} $channel_nets {
    set pin [$channel findITerm $block_clock_pin]
    $pin connect $net
    set pin_name [$channel getName]/$block_clock_pin
    lappend pins $pin_name
    lassign [location_of $pin] px py
    set nearest [lindex [lsort -real -index 1 [lmap gap $far_gaps { list $gap [expr {abs($gap - $px)}] }]] 0 0]
    dict lappend groups [list $nearest [$net getName]] $pin_name
  }

  set feeds [dict create]
  set level 3
  dict for {key names} $groups {
    set gap [lindex $key 0]
    insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [get_pins $names] \
      -buffer_name channel_clock -net_name channel_clock \
      -location [list $mux_x [expr {$mux_y + $level * $row_height}]]
    incr level
    foreach pin_name $names {
      insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [get_pins $pin_name] \
        -buffer_name channel_clock -net_name channel_clock \
        -location [list [expr {$gap - 3.0}] $mux_y]
      dict set feeds $pin_name [list [expr {$gap - 3.0}] [expr {$mux_y + $row_height}]]
    }
  }
  estimate_parasitics -placement

  # The later side waits for the other: the top's registers by buffers
  # behind the root buffer, or a channel pin by buffers in front of it
  set channel_sinks [expr {[tcl::mathfunc::max {*}[lmap pin $pins { pin_arrival $pin }]] + $inside}]
  set latency [register_latency clk_smp]
  puts [format "Clock tree: top registers at %.3f ns, channel registers at %.3f ns (%.3f ns inside)" \
    $latency $channel_sinks $inside]
  set trunk [[[root_buffer [$block findInst $cell]] findITerm X] getNet]
  set added 0
  while {$latency < $channel_sinks - 0.05 && $added < 30} {
    insert_buffer -buffer_cell $clock_delay_cell -net [get_nets [$trunk getName]] \
      -buffer_name clock_delay -net_name clock_delay \
      -location [list $mux_x [expr {$mux_y + $level * $row_height}]]
    incr level
    estimate_parasitics -placement
    set latency [register_latency clk_smp]
    incr added
  }
  puts [format "Clock tree: %d buffers behind the root, top registers at %.3f ns" $added $latency]

  # Delay buffers go in front of the repeater that drives the pin. Placed at
  # the pin, the last one drove the 400 um wire under the channel row, which
  # the placement estimate reads short, and channel 1 came 0.44 ns later
  # once routed.
  foreach pin_name $pins {
    lassign [dict get $feeds $pin_name] fx fy
    set driver [driver_of [[[$block findInst [lindex [split $pin_name /] 0]] findITerm $block_clock_pin] getNet]]
    set input  [[$driver getInst] getName]/A
    set added 0
    while {[pin_arrival $pin_name] + $inside < $latency - 0.05 && $added < 20} {
      insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $input] \
        -buffer_name channel_clock -net_name channel_clock -location [list $fx $fy]
      estimate_parasitics -placement
      set fy [expr {$fy + $row_height}]
      incr added
    }
    puts [format "Clock tree: %s at %.3f ns, its registers at %.3f ns, %d delay buffers" \
      $pin_name [pin_arrival $pin_name] [expr {[pin_arrival $pin_name] + $inside}] $added]
  }
}

# ----------------------------------------------------------------------------
# Divider at the root
# ----------------------------------------------------------------------------

# The divider's flops leave the leaves for the net behind the root buffer of
# the clk_smp tree, so that clk_dac starts early enough to be balanced to
# clk_smp
if {[info exists divider_flops]} {
  set root_cell [root_buffer [$block findInst u_clocks.u_mux_smp.u_mux]]
  set root [[$root_cell findITerm X] getNet]
  set divider_pins {}
  foreach flop [$block getInsts] {
    set pin [$flop findITerm CLK]
    if {$pin eq "NULL"} continue
    foreach pattern $divider_flops {
      if {[string match $pattern [$flop getName]]} {
        $pin disconnect
        $pin connect $root
        lappend divider_pins [$flop getName]/CLK
      }
    }
  }

  # Each divider output is a clock, on which the repairs add no cells, and
  # also the scan data of the next flip-flop in its chain. Those data pins
  # get a buffer of their own so that hold repair can reach them.
  foreach name $divider_pins {
    set output [[[$block findInst [lindex [split $name /] 0]] findITerm Q] getNet]
    set data {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {SCD D}} {
        lappend data [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {[llength $data]} {
      insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $data] \
        -buffer_name divider_data -net_name divider_data
    }
  }

  # One buffer beside the root buffer drives them, so that the trunk does
  # not carry their wire
  lassign [location_of [$root_cell findITerm X]] rx ry
  insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [get_pins $divider_pins] \
    -buffer_name divider_clock -net_name divider_clock -location [list $rx [expr {$ry + $row_height}]]

  # The placer may put the divider far up in the band, where one buffer at
  # the root left 312 ps of slew at its clock pins. A repeater beside the
  # flops takes the end of that wire.
  set flop [$block findInst [lindex [split [lindex $divider_pins 0] /] 0]]
  lassign [location_of [$flop findITerm CLK]] dx dy
  if {abs($dx - $rx) + abs($dy - $ry) > 300.0} {
    insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [get_pins $divider_pins] \
      -buffer_name divider_clock -net_name divider_clock -location [list $dx [expr {$dy + $row_height}]]
  }
  estimate_parasitics -placement
  puts [format "Clock tree: divider clocked at %.3f ns" [clock_arrival [lindex $divider_pins 0] clk_smp]]

  # Buffers at the clk_dac root bring its registers to the clk_smp mean
  set dac_root [[[$block findInst u_clocks.u_mux_dac.u_mux] findITerm X] getNet]
  set gap [expr {[register_latency clk_smp] - [register_latency clk_dac]}]
  puts [format "Clock tree: clk_dac %.3f ns ahead of clk_smp" $gap]
  set added 0
  while {$gap > 0.05 && $added < 40} {
    insert_buffer -buffer_cell $clock_delay_cell -net [get_nets [$dac_root getName]] \
      -buffer_name dac_clock_delay -net_name dac_clock_delay
    estimate_parasitics -placement
    set gap [expr {[register_latency clk_smp] - [register_latency clk_dac]}]
    incr added
  }
  puts [format "Clock tree: %d clk_dac buffers, clk_dac %.3f ns ahead of clk_smp" $added $gap]

  # In shift mode the forwarded clock port has the shift budget of every
  # output, against registers that the clock reaches later through the
  # clk_smp tree. Buffers after its mux give it the hold that a clock path
  # cannot get from the repair; the DAC's own window at this port has over
  # 8 ns to spare either way.
  set forward [[[$block findInst u_clocks.u_mux_fwd.u_mux] findITerm X] getNet]
  set counters [hold_counters]
  set added 0
  while {[get_property [get_ports dac_clk] slack_min] < $forward_hold_margin && $added < 60} {
    set cell [insert_buffer -buffer_cell $clock_delay_cell -net [get_nets [$forward getName]] \
      -buffer_name forward_hold -net_name forward_hold]
    [$block findInst [get_full_name $cell]] rename hold_scan_[dict get $counters scan]
    dict incr counters scan
    estimate_parasitics -placement
    incr added
  }
  puts [format "Clock tree: %d buffers on the forwarded clock, its port hold slack %.3f ns" \
    $added [get_property [get_ports dac_clk] slack_min]]
}

# ----------------------------------------------------------------------------
# Shift mode trees
# ----------------------------------------------------------------------------

# In shift mode scan_clk reaches the clk_dac and hclk muxes straight from its
# port, while it reaches the clk_smp mux at the far south edge, so the port
# registers of those two trees came 1.5 ns before the mean. Buffers in front
# of each mux's scan input bring its tree to the shift-mode mean.
if {[llength $shift_muxes]} {
  set_mode shift_slow
  set shift_mean [mean_clock_arrival scan_clk shift_slow]
  set_mode func_slow
  foreach {mux clock} $shift_muxes {
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set tree [expr {[register_latency $clock] - [clock_arrival $mux/X $clock] + $rise}]
    set target [expr {$shift_mean - $tree}]
    set added 0
    while {[clock_arrival $mux/X scan_clk shift_slow] < $target - 0.05 && $added < 40} {
      insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $mux/A1] \
        -buffer_name scan_clock_delay -net_name scan_clock_delay
      estimate_parasitics -placement
      incr added
    }
    puts [format "Clock tree: %s in shift mode at %.3f ns for %.3f ns, %d buffers" \
      $mux [clock_arrival $mux/X scan_clk shift_slow] $target $added]
  }
}

# Repairs leave the tree as built
set clock_cells {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  if {[$net getSigType] eq "CLOCK" || [string match *clock* [$inst getName]]} {
    lappend clock_cells [$inst getName]
  }
}
set_dont_touch [get_cells $clock_cells]
puts "Clock tree: [llength $clock_cells] tree buffers kept as built"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The repair would otherwise place the crowded die again around the tree,
# which moved registers off their leaf buffers and added 0.5 ns of latency
repair_timing -setup -setup_margin $setup_margin -skip_placing_again
if {$hold_before_route} {
  repair_hold -hold_margin $hold_margin
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_scenes $build/reports/clock_tree_scenes.rpt
report_hold_area $build/reports/clock_tree_hold.rpt

save_stage 8_clock_tree
