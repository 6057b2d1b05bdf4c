# ============================================================================
# eco1_fix.tcl  ECO 1: nets with router violations routed again
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_route.odb 6_eco_start.sdc
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

# Nets left with router violations, on both sides of each, lose their wires
# and are routed again, at most three rounds. The spine's counters sit in a
# crowded M2 and M3 column, where the incremental route left 349 shorts
# between old and rerouted nets that its iterations did not clear.
set report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_fix_drc.rpt -verbose 1]
set ::all_args $route_args
source $::env(FLOW_COMMON)/route_fix.tcl
for {set round 1} {$round <= 3} {incr round} {
  set names [route_fix_nets $report]
  if {![llength $names]} {
    break
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 1110 "ECO: route fix round $round, [llength $names] nets routed again"
  detailed_route {*}$route_args
  set report $::env(REPORTS_DIR)/6_eco_fix_drc.rpt
  file copy -force $report $::env(REPORTS_DIR)/6_eco_fix_drc_$round.rpt
}

orfs_write_db $::env(RESULTS_DIR)/6_eco_fix.odb
