# ============================================================================
# eco1_fix.tcl  ECO 1: nets with router violations routed again, and nets
#               beside clock wires routed away from them
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_route.odb 6_eco_start.sdc
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] eco1_clock_space.tcl]
set ::route_log $::env(LOG_DIR)/6_eco_fix.log

proc read_list {file} {
  set handle [open $file]
  set items [split [string trim [read $handle]] "\n"]
  close $handle
  return $items
}

# The router reads the design once a session: an obstruction made after
# its first run there is not seen (the first try of this stage made them
# after a route-fix round, and 71 of 81 nets came back to the same tracks).
# So the nets beside clock wires and the nets with router violations lose
# their wires together, the obstructions are made, and then the router runs.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_fix_drc.rpt -verbose 1]
set ::all_args $route_args
source $::env(FLOW_COMMON)/route_fix.tcl
set ::rerouted [read_list $::env(RESULTS_DIR)/6_eco_nets.txt]

# Nets left with router violations, on both sides of each: the spine's
# counters sit in a crowded M2 and M3 column, where the incremental route
# left 349 shorts between old and rerouted nets that its iterations did
# not clear.
set violations [route_fix_nets $::env(REPORTS_DIR)/6_eco_route_drc.rpt]
foreach name $violations {
  if {$name ni $::rerouted} {
    lappend ::rerouted $name
  }
}

# Routed nets beside clock wires: each such stretch of a rerouted net is
# closed by an obstruction in the net's own place, which its removed wire
# leaves free, and the net is routed again. Side by side means within two
# tracks for 3 um or more. Metal 1 and 2 hold the cells' pins, whose access
# points an obstruction there could close: nets beside clock wires on them
# are left as they are. Each stretch stops 0.5 um short of its ends, where
# vias land.
set min_overlap [expr {3 * [$block getDbUnitsPerMicron]}]
set end [expr {[$block getDbUnitsPerMicron] / 2}]
set offenders [clock_space_offenders $block $::rerouted $min_overlap]
set obstructions {}
set moved {}
dict for {name stretches} $offenders {
  set kept {}
  foreach stretch $stretches {
    lassign $stretch layer x1 y1 x2 y2 clock
    if {$layer in {M1 M2}} {
      utl::info FLW 1126 "ECO: $name beside clock net $clock on $layer, left in place"
      continue
    }
    if {$x2 - $x1 > $y2 - $y1} {
      lappend kept [list $layer [expr {$x1 + $end}] $y1 [expr {$x2 - $end}] $y2 $clock]
    } else {
      lappend kept [list $layer $x1 [expr {$y1 + $end}] $x2 [expr {$y2 - $end}] $clock]
    }
  }
  if {![llength $kept]} {
    continue
  }
  lappend moved $name
  foreach stretch $kept {
    lassign $stretch layer x1 y1 x2 y2 clock
    lappend obstructions [list [$tech findLayer $layer] $x1 $y1 $x2 $y2]
    utl::info FLW 1123 "ECO: $name beside clock net $clock on $layer from ($x1 $y1) to ($x2 $y2)"
  }
}
set cleared 0
foreach name [lsort -unique [concat $violations $moved]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
set made {}
foreach obstruction $obstructions {
  lappend made [odb::dbObstruction_create $block {*}$obstruction]
}
utl::info FLW 1124 "ECO: [llength $violations] nets with router violations and [llength $moved] beside clock wires ([llength $made] stretches closed), $cleared routed again"
eco_detailed_route $route_args $::route_log
file copy -force $::env(REPORTS_DIR)/6_eco_fix_drc.rpt $::env(REPORTS_DIR)/6_eco_fix_drc_0.rpt
foreach obstruction $made {
  odb::dbObstruction_destroy $obstruction
}

# Violations left: their nets routed again, at most three rounds
proc fix_rounds {report} {
  set block [ord::get_db_block]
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
      if {$name ni $::rerouted} {
        lappend ::rerouted $name
      }
    }
    utl::info FLW 1110 "ECO: route fix round $round, [llength $names] nets routed again"
    eco_detailed_route $::all_args $::route_log
    set report $::env(REPORTS_DIR)/6_eco_fix_drc.rpt
    file copy -force $report $::env(REPORTS_DIR)/6_eco_fix_drc_$round.rpt
  }
}
fix_rounds $::env(REPORTS_DIR)/6_eco_fix_drc.rpt

set left [clock_space_offenders $block $::rerouted $min_overlap]
utl::info FLW 1125 "ECO: [dict size $left] rerouted nets left beside clock wires: [dict keys $left]"

orfs_write_db $::env(RESULTS_DIR)/6_eco_fix.odb
