# ============================================================================
# census_bad.tcl : spare census of a layout with one spare moved
# ============================================================================

# Runs with FLOW_LEVEL and FLOW_BUILD of a routed level. The census of the
# unchanged ECO database must match, and the same database with one spare
# gate moved by one site must not.
source flow/load.tcl
read_db $build/11_eco.odb

if {[catch {check_spare_census 11_eco} message]} {
  puts "FAIL census-bad: the unchanged layout fails its census: $message"
  exit 1
}

set block [ord::get_db_block]
set spare [$block findInst spare_s00_buf]
if {$spare eq "NULL"} {
  puts "FAIL census-bad: no spare_s00_buf in $build/11_eco.odb"
  exit 1
}
lassign [$spare getLocation] x y
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + 480}] $y

if {![catch {check_spare_census 11_eco} message]} {
  puts "FAIL census-bad: a moved spare passed the census"
  exit 1
}
puts "PASS census-bad: a moved spare stops the stage ($message)"
