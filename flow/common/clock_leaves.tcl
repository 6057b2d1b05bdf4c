# ============================================================================
# clock_leaves.tcl  Local buffers for clock sinks far from their driver
# ============================================================================

# Sink clusters that straddle an SRAM column leave their buffer on one side
# of it. Global routing then takes the leaf net round the column, and gated
# leaves came out at 400 to 600 ps of slew (run bank-route-1). Register pins
# more than 20 um from their leaf driver are grouped by place, and each group
# gets a buffer of its own at its centre.
set block        [ord::get_db_block]
set leaf_reach   [ord::microns_to_dbu 20.0]
set group_reach  [ord::microns_to_dbu 12.0]
set added        0
set leaf_count   0

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y

  # Register and clock-gate pins out of reach of the driver. Tree buffers
  # are left alone: the upper levels span the die by design.
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
      lappend far [list $iterm $x $y]
    }
  }
  if {![llength $far]} {
    continue
  }
  incr leaf_count

  # Groups around the farthest sink left, one buffer each
  while {[llength $far]} {
    set far  [lsort -real -decreasing -command {apply {{a b} {
      expr {[lindex $a 1] + [lindex $a 2] < [lindex $b 1] + [lindex $b 2] ? -1 : 1}}}} $far]
    set seed [lindex $far 0]
    set group {}
    set rest  {}
    foreach sink $far {
      if {abs([lindex $sink 1] - [lindex $seed 1]) <= $group_reach &&
          abs([lindex $sink 2] - [lindex $seed 2]) <= $group_reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
      lappend pins [get_pins [pin_name [lindex $sink 0]]]
    }
    set centre_x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
    set centre_y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $centre_x $centre_y] \
      -buffer_name clkleaf_$added -net_name clkleaf_net_$added
    incr added
  }
}
utl::info FLW 925 "$added local clock buffers on $leaf_count clock nets with sinks beyond 20 um."
