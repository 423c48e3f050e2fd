# ============================================================================
# taps.tcl : well taps where the library has them
# ============================================================================

source flow/load.tcl
open_stage 3_power_grid

# SG13G2 cells tie their own wells, so its library has no tap cell and the
# rows stay as cut around the macros
set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP"} {
      lappend taps [$master getName]
    }
  }
}

if {[llength $taps]} {
  tapcell -tapcell_master [lindex $taps 0] -distance $tap_distance
  global_connect
} else {
  puts "Taps: the library has no well tap cell, none placed"
}

save_stage 4_taps
