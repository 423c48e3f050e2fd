# ============================================================================
# report_placed.tcl : placed timing at the slow corner
# ============================================================================

source flow/load.tcl
open_stage 7_detail_place

set reports $build/reports
file mkdir $reports

# Slow corner, scan flip-flops and clock gates in place, ideal clocks, 5%
# derates and 3% setup uncertainty from the functional SDC
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format end     > $reports/placed_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_worst_slack -max -digits 3 > $reports/placed.rpt
report_tns -digits 3             >> $reports/placed.rpt
report_design_area               >> $reports/placed.rpt
stage_summary placed

# One table of every stage
set table [open $reports/stages.rpt w]
set first 1
foreach stage {1_floorplan 2_scan_swap 3_power_grid 4_taps 5_global_place 6_scan_stitch 7_detail_place placed} {
  set summary [open $reports/$stage.summary]
  set lines [split [string trim [read $summary]] \n]
  close $summary
  if {$first} {
    puts $table [lindex $lines 0]
    set first 0
  }
  puts $table [lindex $lines 1]
}
close $table
