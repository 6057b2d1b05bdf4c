# ============================================================================
# scan_restitch.tcl  Scan chains reordered by clock leaf
# ============================================================================

# Chains stitched by place alone hop between registers of different clock
# leaves, and every hop whose capture clock is later than its launch clock
# needed hold buffers: 5,221 of 7,875 after the tree of run bank-final-2's
# first try. Within each chain, the flops are regrouped here by the net on
# their clock pin, groups and flops in nearest-neighbour order, so that most
# hops stay inside one leaf. Chain ends, lengths and synchronizer pairs stay.
#
# With SCAN_ORDER_BY_ARRIVAL (the top), the leaf groups are ordered by their
# clock arrival at FF instead, latest first, in bins of SCAN_ORDER_BIN_PS:
# groups of one bin in nearest-neighbour order, the bins from the latest to
# the earliest. A hop between leaves then goes from a later clock to an
# earlier one, or to one at most a bin later, so it needs no hold buffer;
# it costs the hop's setup the same skew, against a whole cycle. Run after
# the tree is complete (partition_trunk.tcl), since later delays would
# change the order.
set block [ord::get_db_block]
set ::restitch_by_arrival [expr {[info exists ::env(SCAN_ORDER_BY_ARRIVAL)] && $::env(SCAN_ORDER_BY_ARRIVAL)}]
if {$::restitch_by_arrival} {
  set ::restitch_bin [expr {$::env(SCAN_ORDER_BIN_PS) * 1e-12}]
  # Mean clock arrival at FF of each leaf net, over its registers
  set ::restitch_arrival [dict create]
  set sums [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {![dict exists $corners fast]} {
        continue
      }
      set name [sta::get_full_name $pin]
      regsub {/CLK$} $name {} name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        regsub -all {([\[\]])} $name {\\\1} name
        set inst [$block findInst $name]
      }
      if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend sums $leaf [dict get $corners fast]
    }
  }
  dict for {leaf times} $sums {
    dict set ::restitch_arrival $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  if {![dict size $::restitch_arrival]} {
    utl::error FLW 960 "scan_restitch.tcl: no clock arrival at FF on any leaf."
  }
}

# With SCAN_ORDER_TREE as well, the groups of one bin are ordered by a walk
# of the clock tree from the clock port (branches below each buffer or gate
# taken latest first), in place of the nearest-neighbour walk, so that
# consecutive leaves of a bin are siblings as far as the tree allows and a
# hop between them shares the most clock path. The bins keep every hop from
# an earlier leaf to a later one within a bin's width: ordered by the walk
# alone (run top-recovery-3), a chain went from the last leaf of one branch
# of the root to the first of the other, 112 ps later at FF after routing,
# and missed hold by 2.8 ps.
set ::restitch_tree [expr {$::restitch_by_arrival && [info exists ::env(SCAN_ORDER_TREE)] && $::env(SCAN_ORDER_TREE)}]
proc restitch_subtree {net depth} {
  # Returns {latest leaves}: the leaf nets below this net in walk order
  if {$depth > 64} {
    utl::error FLW 963 "scan_restitch.tcl: the clock tree is deeper than 64 levels at [$net getName]."
  }
  set leaves {}
  set latest -1.0
  if {[dict exists $::restitch_arrival [$net getName]]} {
    set leaves [list [$net getName]]
    set latest [dict get $::restitch_arrival [$net getName]]
  }
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|ICG|HB)} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      lassign [restitch_subtree [$output getNet] [expr {$depth + 1}]] branch_latest branch_leaves
      if {[llength $branch_leaves]} {
        lappend branches [list $branch_latest $branch_leaves]
      }
    }
  }
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lappend leaves {*}[lindex $branch 1]
    set latest [expr {max($latest, [lindex $branch 0])}]
  }
  return [list $latest $leaves]
}
if {$::restitch_tree} {
  set ::restitch_rank [dict create]
  set rank 0
  foreach leaf [lindex [restitch_subtree [[$block findBTerm clk] getNet] 0] 1] {
    if {![dict exists $::restitch_rank $leaf]} {
      dict set ::restitch_rank $leaf $rank
      incr rank
    }
  }
}

proc restitch_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan inputs and the scan-out buffer that a net reaches through buffers
proc restitch_sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match scan_out_buffer_* [$inst getName]] || [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Nearest-neighbour order of items {x y payload} from a start point
proc restitch_walk {items start_x start_y} {
  set order {}
  set x $start_x
  set y $start_y
  while {[llength $items]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item  [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 2]
    lassign [lindex $item 3] x y
  }
  return $order
}

set chains     0
set hops_in    0
set hops_out   0
set length_in  0
set length_out 0
set stale    {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} {
    continue
  }

  # Trace the chain
  set sinks [restitch_sinks [$port getNet]]
  if {[llength $sinks] != 1 || [[[lindex $sinks 0] getMTerm] getName] ne "SI"} {
    continue
  }
  set head_net [[lindex $sinks 0] getNet]
  set flops {}
  set tail ""
  set iterm [lindex $sinks 0]
  while {$tail eq ""} {
    set flop [$iterm getInst]
    lappend flops $flop
    set sinks [restitch_sinks [[$flop findITerm QN] getNet]]
    if {[llength $sinks] != 1} {
      utl::error FLW 955 "Scan chain $chain forks or ends at [$flop getName]."
    }
    set iterm [lindex $sinks 0]
    if {[[$iterm getMTerm] getName] ne "SI"} {
      set tail $iterm
    }
  }

  # Units: a flop, or a synchronizer's two stages in order
  set units {}
  set skip {}
  foreach flop $flops {
    if {[dict exists $skip [$flop getName]]} {
      continue
    }
    set members [list $flop]
    set next [lindex [restitch_sinks [[$flop findITerm QN] getNet]] 0]
    if {[regexp {^(.*sync[^.]*\.)stage1} [$flop getName]] && [[$next getMTerm] getName] eq "SI"} {
      lappend members [$next getInst]
      dict set skip [[$next getInst] getName] 1
    }
    set leaf [[[lindex $members 0] findITerm CLK] getNet]
    lappend units [list [$leaf getName] $members]
  }

  # Leaf groups in walk order from the chain's head, flops in walk order
  set groups {}
  foreach unit $units {
    dict lappend groups [lindex $unit 0] [lindex $unit 1]
  }
  lassign [restitch_centre [lindex $flops 0]] start_x start_y
  set group_items {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [restitch_centre [lindex $member 0]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    lappend group_items [list {*}$centre $leaf $centre]
  }
  set order {}
  set x $start_x
  set y $start_y
  if {$::restitch_by_arrival} {
    # Bins of arrival, latest first; each bin's groups in walk order from
    # where the previous bin ended
    set bins [dict create]
    foreach item $group_items {
      set leaf [lindex $item 2]
      if {![dict exists $::restitch_arrival $leaf]} {
        utl::error FLW 961 "scan_restitch.tcl: no clock arrival at FF on leaf $leaf."
      }
      dict lappend bins [expr {int(floor([dict get $::restitch_arrival $leaf] / $::restitch_bin))}] $item
    }
    set leaf_order {}
    set walk_x $start_x
    set walk_y $start_y
    foreach bin [lsort -integer -decreasing [dict keys $bins]] {
      if {$::restitch_tree} {
        set ranked {}
        foreach item [dict get $bins $bin] {
          set leaf [lindex $item 2]
          if {![dict exists $::restitch_rank $leaf]} {
            utl::error FLW 964 "scan_restitch.tcl: leaf $leaf is not reached from the clock port."
          }
          lappend ranked [list [dict get $::restitch_rank $leaf] $leaf]
        }
        set walked [lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}]
      } else {
        set walked [restitch_walk [dict get $bins $bin] $walk_x $walk_y]
      }
      lappend leaf_order {*}$walked
      foreach item [dict get $bins $bin] {
        if {[lindex $item 2] eq [lindex $walked end]} {
          lassign [lindex $item 3] walk_x walk_y
        }
      }
    }
  } else {
    set leaf_order [restitch_walk $group_items $start_x $start_y]
  }
  foreach leaf $leaf_order {
    set items {}
    foreach member [dict get $groups $leaf] {
      lassign [restitch_centre [lindex $member 0]] member_x member_y
      lassign [restitch_centre [lindex $member end]] end_x end_y
      lappend items [list $member_x $member_y $member [list $end_x $end_y]]
    }
    foreach member [restitch_walk $items $x $y] {
      lappend order $member
      lassign [restitch_centre [lindex $member end]] x y
    }
  }

  # Hops between leaves and hop length, before and after
  foreach {flop_list counter length} [list $flops hops_in length_in [concat {*}$order] hops_out length_out] {
    set previous ""
    set place ""
    foreach flop $flop_list {
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr $counter
      }
      lassign [restitch_centre $flop] x y
      if {$place ne ""} {
        set $length [expr {[set $length] + abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      }
      set previous $leaf
      set place [list $x $y]
    }
  }

  # Rewire: each unit's first SI takes the previous QN
  set net $head_net
  foreach member $order {
    foreach flop $member {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne $net} {
        lappend stale [[$scan_input getNet] getName]
        $scan_input disconnect
        $scan_input connect $net
      }
      set net [[$flop findITerm QN] getNet]
    }
  }
  if {[$tail getNet] ne $net} {
    lappend stale [[$tail getNet] getName]
    $tail disconnect
    $tail connect $net
  }
  incr chains
}

# Hop buffers left without a load
set removed 0
while {[llength $stale]} {
  set next {}
  foreach name [lsort -unique $stale] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set source [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$source ne "NULL"} {
      lappend next [$source getName]
    }
  }
  set stale $next
}
if {$::restitch_by_arrival} {
  utl::info FLW 962 [format "Leaf groups ordered by clock arrival at FF, latest first, in bins of %.0f ps, each bin %s." \
    [expr {$::restitch_bin * 1e12}] [expr {$::restitch_tree ? "by a walk of the clock tree" : "in nearest-neighbour order"}]]
}
utl::info FLW 956 [format "%d scan chains regrouped by clock leaf: %d hops between leaves before, %d after; hops %.0f um before, %.0f um after; %d hop buffers removed." \
  $chains $hops_in $hops_out [ord::dbu_to_microns $length_in] [ord::dbu_to_microns $length_out] $removed]
