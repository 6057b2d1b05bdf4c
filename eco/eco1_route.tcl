# ============================================================================
# eco1_route.tcl  ECO 1: routing of the touched nets and fill
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_place.odb 6_eco_start.sdc
set block [ord::get_db_block]
set db    [ord::get_db]

proc read_list {file} {
  set handle [open $file]
  set items [split [string trim [read $handle]] "\n"]
  close $handle
  return $items
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The placement stage gave every touched net new guides and no wires; the
# router keeps every other net's routes

# The router can stop on a pin without an access point on a net that was
# not touched (DRT-1231). That net loses its wires too and the router runs
# again, at most five times.
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1} message]} {
    break
  }
  # The pin is named only in the log
  set log_text ""
  if {[file readable $::env(LOG_DIR)/6_eco_route.log]} {
    set handle [open $::env(LOG_DIR)/6_eco_route.log]
    set log_text [read $handle]
    close $handle
  }
  set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $log_text]
  if {$message ne "DRT-1231" || ![llength $pins]} {
    error $message
  }
  lassign [lrange $pins end-2 end] -> inst_name pin_name
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  utl::warn FLW 1108 "ECO: no access point on $inst_name/$pin_name, net [$net getName] routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$attempt == 5} {
    error $message
  }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The fill and decap cells are put back where no new cell sits, and the
# gaps left are filled anew
set new_boxes {}
foreach name [read_list $::env(RESULTS_DIR)/6_eco_cells.txt] {
  lappend new_boxes [[$block findInst $name] getBBox]
}
set removed [read_list $::env(RESULTS_DIR)/6_eco_removed.txt]
set dropped 0
foreach cell [read_list $::env(RESULTS_DIR)/6_eco_fill.txt] {
  lassign $cell name master x y orient
  set fill_master [$db findMaster $master]
  set x_max [expr {$x + [$fill_master getWidth]}]
  set y_max [expr {$y + [$fill_master getHeight]}]
  set overlap 0
  foreach box $new_boxes {
    if {$x < [$box xMax] && $x_max > [$box xMin] && $y < [$box yMax] && $y_max > [$box yMin]} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend removed $name
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $fill_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
global_connect
check_placement
utl::info FLW 1106 "ECO: $dropped fill cells replaced"

set handle [open $::env(REPORTS_DIR)/6_eco_removed.txt w]
puts $handle [join $removed "\n"]
close $handle

orfs_write_db $::env(RESULTS_DIR)/6_eco_route.odb
