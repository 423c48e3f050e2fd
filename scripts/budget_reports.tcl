# ============================================================================
# budget_reports.tcl : port window reports within the channel's budgets
# ============================================================================

# Windows 0.01 ns inside each budget, for every channel, so that the budget
# check can be seen to pass on them and to fail once one is pushed out

lassign $argv folder channel_level
file mkdir $folder

foreach mode {func shift} {
  set file [open constraints/$channel_level.$mode.sdc]
  regexp {set port_budgets \{(.*?)\n\}} [read $file] -> budgets
  close $file
  foreach corner {slow typ fast} {
    set role [dict get {slow slow typ typical fast fast} $corner]
    set out [open $folder/port_budgets_${mode}_$corner.txt w]
    puts $out "mode corner channel group clock_ns mean_ns min_ns max_ns pins free"
    foreach channel {u_channel_0 u_channel_1 u_channel_2 u_channel_3} {
      dict for {group window} [dict get $budgets $role] {
        lassign $window earliest latest
        puts $out [format "%s %s %s %s 0.800 2.000 %.3f %.3f 12 0" $mode $corner $channel $group \
          [expr {$earliest + 0.01}] [expr {$latest - 0.01}]]
      }
    }
    close $out
  }
}
