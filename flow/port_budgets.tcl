# ============================================================================
# port_budgets.tcl : channel port budgets measured on the built top
# ============================================================================

# One corner a session, as sign-off times them. At the channel this writes
# the mean clock latency of its registers from the clk_smp pin; at the top
# it writes, for each channel and group of pins, the window in which the
# top delivers or takes the data, counted from the channel's clock.
set clock_tree_built 1
source flow/load.tcl
read_db $build/final.odb

set mode    $::env(BUDGET_MODE)
set clock   [dict get {func clk_smp shift scan_clk} $mode]
set reports $::env(BUDGET_OUT)
file mkdir $reports

# ----------------------------------------------------------------------------
# Channel: register latency behind the clock pin
# ----------------------------------------------------------------------------

# The views' SDC has no driving cell on the clock port, as the top's
# Liberty view of the channel has none
if {![llength $block_views]} {
  read_sdc $build/abstract/$level.views.sdc
  source $::env(WIRE_RC)
  read_spef $build/final_$corner.spef
  set latencies [dict values [lindex [::clock_arrival::sinks clk_smp] 1]]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set out [open $reports/register_latency_$corner.txt w]
  puts $out [format "%s %d %.4f %.4f %.4f" $corner [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies]]
  close $out
  exit
}

# ----------------------------------------------------------------------------
# Top: arrival and required times at each channel's pins
# ----------------------------------------------------------------------------

read_sdc [set sdc_$mode]
source $::env(WIRE_RC)
read_spef $build/final_$corner.spef

set latency_file $reports/register_latency_$corner.txt
set file [open $latency_file]
lassign [read $file] - - - inside_mean
close $file

# The pins of each group, as the channel's constraints group them. A top
# may name its own groups for functional mode.
set groups {
  adc     {adc_data*}
  inputs  {rst_n shot_* reg_valid reg_write reg_addr* reg_wdata* gate_ready gate_pending scan_in*}
  outputs {reg_ready reg_rdata* outcome* result_* gate_valid gate_tone* gate_code* scan_out*}
}
if {$mode eq "func" && [info exists budget_groups]} {
  set groups $budget_groups
}

# Early and late times of the rising clock edge at a pin, or of both data
# edges, from report_arrival or report_required
proc edge_times {command pin clock} {
  with_output_to_variable text {$command -digits 4 [get_pins $pin]}
  set early {}
  set late {}
  foreach line [split $text \n] {
    if {![string match "($clock ^)*" $line]} continue
    foreach {edge pair} [lrange $line 2 end] {
      lassign [split $pair :] first second
      if {$first ne "---"} { lappend early $first }
      if {$second ne "---"} { lappend late $second }
    }
  }
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

set period [get_property [get_clocks $clock] period]
set out [open $reports/port_budgets_${mode}_$corner.txt w]
puts $out [format "%-6s %-6s %-11s %-8s %9s %9s %9s %9s %4s %4s" mode corner channel group \
  clock_ns mean_ns min_ns max_ns pins free]
foreach channel [find_macros $block_masters] {
  set name [$channel getName]
  lassign [edge_times report_arrival $name/$block_clock_pin $clock] clock_early clock_late
  set mean [expr {($clock_early + $clock_late) / 2 + $inside_mean}]

  foreach {group patterns} $groups {
    set pins [get_pins -quiet [lmap pattern $patterns { string cat $name/ $pattern }]]
    if {$mode eq "shift" && $group eq "adc"} continue
    set lows {}
    set highs {}
    set untimed 0
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      set output [string match *outputs $group]
      set command [expr {$output ? "report_required" : "report_arrival"}]
      set times [edge_times $command $pin_name $clock]
      if {![llength $times]} {
        incr untimed
        continue
      }
      lassign $times early late
      if {$output} {
        # Output delays from the required times: setup at the next edge,
        # hold at this one
        lappend highs [expr {$mean + $period - $late}]
        lappend lows  [expr {$mean - $early}]
      } elseif {$group eq "adc"} {
        # Pin timing: counted from the clock at the channel's clock pin
        lappend highs [expr {$late - $clock_early}]
        lappend lows  [expr {$early - $clock_late}]
      } else {
        lappend highs [expr {$late - $mean}]
        lappend lows  [expr {$early - $mean}]
      }
    }
    if {![llength $highs]} {
      error "no timed pins in group $group of $name"
    }
    puts $out [format "%-6s %-6s %-11s %-8s %9.3f %9.3f %9.3f %9.3f %4d %4d" $mode $corner $name $group \
      $clock_early $mean [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] [llength $highs] $untimed]
  }
}
close $out
