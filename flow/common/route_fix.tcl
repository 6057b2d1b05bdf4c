# ============================================================================
# route_fix.tcl  Nets left with router violations routed again
# ============================================================================

# In run top-final-7 the router ended with one short on M6 between a
# request net and the edge of a partition (u_bank2), which it had failed to
# mend in its last 20 iterations. The nets named in the router's report are
# unrouted and the router runs again with the same arguments: it keeps the
# routes of every other net and routes those nets anew from their guides.
# At most two rounds; what is left stays in the report and fails sign-off.
proc route_fix_nets {report} {
  set nets {}
  if {![file readable $report]} {
    return $nets
  }
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
      foreach word [regexp -all -inline {net:\S+} $sources] {
        set name [string range $word 4 end]
        if {$name ni {VDD VSS} && $name ni $nets} {
          lappend nets $name
        }
      }
    }
  }
  close $handle
  return $nets
}

set route_fix_report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 2} {incr round} {
  set names [route_fix_nets $route_fix_report]
  if {![llength $names]} {
    break
  }
  set block [ord::get_db_block]
  set cleared {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      lappend cleared $name
    }
  }
  if {![llength $cleared]} {
    utl::warn FLW 1020 "Router violations remain on no net that can be routed again: $names"
    break
  }
  utl::info FLW 1021 "Round $round: [llength $cleared] nets with router violations routed again: $cleared"
  file copy -force $route_fix_report $::env(REPORTS_DIR)/5_route_drc_before_fix_$round.rpt
  detailed_route {*}$::all_args
}
