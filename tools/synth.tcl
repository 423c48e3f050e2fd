# ============================================================================
# synth.tcl : gatesyn synthesis of one Erodium-RDO level
# ============================================================================

set top       $env(SYNTH_TOP)
set out       $env(SYNTH_OUT)
set blackboxes [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}]
file mkdir $out

set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner first, since the first file sets the units; macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# Clock gates, muxes on clocks, latches and scan cells come only from the
# wrappers and the scan swap
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_sdf* sg13g2_dll* sg13g2_dlh* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Technology LEF gives the wires, so the Liberty wire load model is not used
read_lef $env(SYNTH_LEF)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options [list -top $top -unit_per_file]
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
# Defines of the product (TONES and the module names), from its design
# description; none for release 1.x
if {[info exists env(SYNTH_DEFINES)]} {
  foreach define $env(SYNTH_DEFINES) {
    lappend rtl_options -define $define
  }
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)

# Registers keep their names and polarity for the equivalence and sign-off
# checks, which pair them with the RTL one by one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

link_design $top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Every clock gate and clock mux stays as instantiated, also where its enable
# is constant in one mode
set kept {}
foreach cell [get_cells -quiet -hierarchical {*u_gate *u_mux}] {
  if {[get_property $cell ref_name] in {sg13g2_slgcp_1 sg13g2_mux2_2}} {
    lappend kept $cell
  }
}
if {[llength $kept]} {
  set_dont_touch $kept
}
puts "Kept clock gates and muxes: [llength $kept]"

# Both tie cells of every metal revision bit stay, the one that drives
# nothing too, so that a metal-only change can join the bit to either
set ties [get_cells -quiet -hierarchical {*u_metal_rev*u_tiehi *u_metal_rev*u_tielo}]
if {[llength $ties]} {
  set_dont_touch $ties
}
puts "Kept metal revision ties: [llength $ties]"

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -effort medium -stages $out/stages

write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results                > $out/results.rpt
report_cell_usage -flat       > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 5   > $out/paths.rpt
report_design_area            > $out/area.rpt
