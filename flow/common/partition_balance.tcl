# ============================================================================
# partition_balance.tcl  Partition clock pins delayed to the top's registers
# ============================================================================

# The tree builder balances a partition's clock pin from its timing model,
# whose clock-tree arcs give only the earliest and latest insertion (165 and
# 375 ps at SS for a rising edge), not the mean of its registers (319 ps). On
# the database of run top-final-6 after the tree, the copies' clock pins were
# reached at 305 to 345 ps at SS and the top's registers at 775 ps, so the
# copies' registers were clocked 111 to 151 ps before the top's. In flat
# timing the top's capture registers of the return ports needed hold buffers,
# and the mean clock arrival of the whole netlist, which the port budgets
# count from, fell before the top's port registers, which then missed their
# budgets by up to 36 ps.
#
# Each partition's effective latency at a corner is the clock arrival at its
# pin plus the mean clock latency of its own registers, measured on the
# routed partition by bank_views.tcl. The offset is not the same at both
# corners: on the flat netlist of run top-final-6 the copies were 98 to
# 145 ps early at SS but only 28 to 62 ps at FF, while a delay buffer takes
# about 22 ps at SS and 13 ps at FF. A copy gets the number of buffers that
# brings the sum of its two offsets nearest zero, so that it ends about as
# early at SS as it is late at FF; setup is judged at SS and hold at FF.
# The buffers sit directly ahead of the clock pin, beside it outside the
# partition, so that the pin also sees a sharp edge from a short wire.
source /opt/signoff/sdc.tcl

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set pb_master      [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bru_bank"} {
    lappend partitions $inst
  }
}
if {![llength $partitions]} {
  utl::error FLW 1000 "partition_balance.tcl: no bru_bank instance in the block."
}

# The partition's own mean register latency at each corner, in seconds
set ::pb_corners {slow fast}
set pb_steps   [dict create slow 22e-12 fast 13e-12]
set bank_latency [dict create]
foreach corner $::pb_corners {
  set latency_file $::env(BANK_VIEWS)/bru_bank_$corner.latency.tcl
  if {![file readable $latency_file]} {
    utl::error FLW 1001 "partition_balance.tcl: $latency_file can't be read."
  }
  source $latency_file
  if {![info exists ::bank_mean_latency_ps($corner)] || ![string is double -strict $::bank_mean_latency_ps($corner)]} {
    utl::error FLW 1002 "partition_balance.tcl: $latency_file gives no mean latency."
  }
  dict set bank_latency $corner [expr {$::bank_mean_latency_ps($corner) * 1e-12}]
}
if {[dict get $bank_latency slow] <= 0 || [dict get $bank_latency fast] <= 0} {
  # A partition without a tree (an early start from its placed database)
  utl::warn FLW 1003 "Partition view has no clock tree; partition clock pins not balanced."
  return
}

# Mean latency of the top's own registers at each corner; the partitions are
# no registers of this netlist
proc pb_top_mean {} {
  set all [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "core_clk"} {
      continue
    }
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend all $corner $time
      }
    }
  }
  set means [dict create]
  foreach corner $::pb_corners {
    if {![dict exists $all $corner]} {
      utl::error FLW 1004 "partition_balance.tcl: no core_clk register latency at $corner."
    }
    set times [dict get $all $corner]
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Clock arrival at a partition's clock pin at each corner, midway between
# early and late
proc pb_pin_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/clk"]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 1005 "partition_balance.tcl: [$inst getName]/clk not found."
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach corner $::pb_corners {
    if {![dict exists $times core_clk $corner]} {
      utl::error FLW 1006 "partition_balance.tcl: no core_clk arrival at $corner at [$inst getName]/clk."
    }
  }
  return [dict get $times core_clk]
}

# A point just outside the partition, level with its clock pin
proc pb_outside_point {inst iterm} {
  set box  [$inst getBBox]
  set shape [$iterm getBBox]
  if {[$shape dx] == 0 && [$shape dy] == 0} {
    utl::error FLW 1007 "partition_balance.tcl: [$inst getName]/clk has no placed shape."
  }
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set gap [expr {int(3.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set left   [expr {$x - [$box xMin]}]
  set right  [expr {[$box xMax] - $x}]
  set bottom [expr {$y - [$box yMin]}]
  set top    [expr {[$box yMax] - $y}]
  set nearest [tcl::mathfunc::min $left $right $bottom $top]
  if {$nearest == $left} {
    return [list [expr {[$box xMin] - $gap}] $y]
  } elseif {$nearest == $right} {
    return [list [expr {[$box xMax] + $gap}] $y]
  } elseif {$nearest == $bottom} {
    return [list $x [expr {[$box yMin] - $gap}]]
  }
  return [list $x [expr {[$box yMax] + $gap}]]
}

set pb_added 0
for {set round 1} {$round <= 2} {incr round} {
  set means [pb_top_mean]
  set added_now 0
  foreach inst $partitions {
    set arrivals [pb_pin_arrival $inst]
    set early_sum 0.0
    set step_sum  0.0
    set words {}
    foreach corner $::pb_corners {
      set effective [expr {[dict get $arrivals $corner] + [dict get $bank_latency $corner]}]
      set early     [expr {[dict get $means $corner] - $effective}]
      set early_sum [expr {$early_sum + $early}]
      set step_sum  [expr {$step_sum + [dict get $pb_steps $corner]}]
      lappend words [format "%s: pin %.0f, registers %.0f, top's registers %.0f, early %.0f ps" $corner \
        [expr {[dict get $arrivals $corner] * 1e12}] [expr {$effective * 1e12}] \
        [expr {[dict get $means $corner] * 1e12}] [expr {$early * 1e12}]]
    }
    utl::info FLW 1008 "Round $round: [$inst getName] [join $words {; }]."
    set count [expr {int(round($early_sum / $step_sum))}]
    if {$count < 1} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net   [$iterm getNet]
    lassign [pb_outside_point $inst $iterm] x y
    $iterm disconnect
    set source $net
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $pb_master "partdelay_${pb_added}"]
      set output [odb::dbNet_create $block "partdelay_net_${pb_added}"]
      $output setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $output
      set source $output
      incr pb_added
      incr added_now
    }
    $iterm connect $source
    utl::info FLW 1009 "Round $round: [$inst getName], $count buffers ahead of its clock pin."
  }
  if {!$added_now} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 1010 "$pb_added delay buffers ahead of [llength $partitions] partition clock pins."
