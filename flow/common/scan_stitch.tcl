# ============================================================================
# scan_stitch.tcl  Stitch scan flops into chains by placement
# ============================================================================

# Chains run in regions side by side along the edge that holds the scan
# ports. Each region is walked in an even number of bands square to that
# edge, so a chain leaves the edge and comes back to it. SDFH has QN only,
# so every hop inverts; the shift test counts the inversions.

set block         [ord::get_db_block]
set die           [$block getDieArea]
set ::scan_micron [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Centre of an instance or a port in microns
proc scan_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scan_micron}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scan_micron}]
}

# Position along the port edge (u) and depth from it (v)
proc scan_edge_coordinates {x y} {
  lassign $::scan_frame edge x_low y_low x_high y_high
  switch $edge {
    west  { list $y [expr {$x - $x_low}] }
    east  { list $y [expr {$x_high - $x}] }
    south { list $x [expr {$y - $y_low}] }
    north { list $x [expr {$y_high - $y}] }
  }
}

# Units of one region in band order, bands square to the port edge
proc scan_band_order {units bands} {
  set u_low  [lindex $units 0 0]
  set u_high [lindex $units end 0]
  set width  [expr {max(($u_high - $u_low) / double($bands), 1e-6)}]
  set members [dict create]
  foreach unit $units {
    set band [expr {min(int(([lindex $unit 0] - $u_low) / $width), $bands - 1)}]
    dict lappend members $band $unit
  }
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    if {![dict exists $members $band]} {
      continue
    }
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real -index 1 $direction [dict get $members $band]]
  }
  return $order
}

# Manhattan length of a path of {u v ...} points, in microns
proc scan_path_length {points} {
  set length 0.0
  set previous ""
  foreach point $points {
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) \
                                + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
  }
  return $length
}

# ----------------------------------------------------------------------------
# Own chains
# ----------------------------------------------------------------------------
# A scan_in port with sinks already feeds a partition's chain, which passes
# through this level in the RTL. The others are this level's own chains.
set chains {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} {
    continue
  }
  set net [$port getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    continue
  }
  if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    utl::error FLW 904 "scan_in\[$chain\] has no scan_out\[$chain\]."
  }
  lappend chains $chain
}
if {![llength $chains]} {
  utl::error FLW 904 "No scan_in port is free for a chain of this level."
}

# ----------------------------------------------------------------------------
# Port edge
# ----------------------------------------------------------------------------
set port_x 0.0
set port_y 0.0
foreach chain $chains {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    lassign [scan_centre [$block findBTerm $name]] x y
    set port_x [expr {$port_x + $x / (2.0 * [llength $chains])}]
    set port_y [expr {$port_y + $y / (2.0 * [llength $chains])}]
  }
}
set x_low  [expr {[$die xMin] / $::scan_micron}]
set y_low  [expr {[$die yMin] / $::scan_micron}]
set x_high [expr {[$die xMax] / $::scan_micron}]
set y_high [expr {[$die yMax] / $::scan_micron}]
set edges [lsort -real -index 1 [list \
  [list west  [expr {$port_x - $x_low}]] \
  [list east  [expr {$x_high - $port_x}]] \
  [list south [expr {$port_y - $y_low}]] \
  [list north [expr {$y_high - $port_y}]]]]
set ::scan_frame [list [lindex $edges 0 0] $x_low $y_low $x_high $y_high]

# Chains in port order along the edge
set chain_keys {}
foreach chain $chains {
  lassign [scan_centre [$block findBTerm "scan_in\[$chain\]"]] x y
  lappend chain_keys [list $chain [lindex [scan_edge_coordinates $x $y] 0]]
}
set chains {}
foreach key [lsort -real -index 1 $chain_keys] {
  lappend chains [lindex $key 0]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Chains mix clk and axi_clk flops without lockup latches. Both come from one
# root, and scan_en holds the divider's gate open, so a hop between them is a
# same-edge hold path like any other, timed in shift and repaired by the flow.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# A synchronizer's first stage is stitched straight into its second, so its
# QN feeds no other flop and it never ends a chain.
set paired [dict create]
foreach flop $flops {
  set name [$flop getName]
  if {![regexp {^(.*sync[^.]*\.)stage1} $name -> prefix]} {
    continue
  }
  set partner {}
  foreach other $flops {
    if {$other ne $flop && [string first $prefix [$other getName]] == 0} {
      lappend partner $other
    }
  }
  if {[llength $partner] != 1} {
    utl::error FLW 905 "Synchronizer $prefix has [llength $partner] second stages."
  }
  dict set paired $flop $partner
  dict set paired $partner ""
}

# One unit per flop or synchronizer: {u v flops}
set units {}
foreach flop $flops {
  if {[dict exists $paired $flop] && [dict get $paired $flop] eq ""} {
    continue
  }
  set members [list $flop]
  if {[dict exists $paired $flop]} {
    lappend members [dict get $paired $flop]
  }
  lassign [scan_centre $flop] x y
  lappend units [list {*}[scan_edge_coordinates $x $y] $members]
}
set units [lsort -real -index 0 $units]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Regions split the flops evenly along the edge. Each takes the even band
# count that gives it the shortest path, ports included.
set flop_total [llength $flops]
set chain_count [llength $chains]
set orders [dict create]
set start 0
set taken 0
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set target [expr {round(double($flop_total) * ($index + 1) / $chain_count)}]
  set end $start
  set count $taken
  while {$end < [llength $units] && $count < $target} {
    incr count [llength [lindex $units $end 2]]
    incr end
  }
  set region [lrange $units $start [expr {$end - 1}]]
  set start $end
  set taken $count

  lassign [scan_centre [$block findBTerm "scan_in\[$chain\]"]] x y
  set head [scan_edge_coordinates $x $y]
  lassign [scan_centre [$block findBTerm "scan_out\[$chain\]"]] x y
  set tail [scan_edge_coordinates $x $y]

  set best ""
  for {set bands 2} {$bands <= 64 && $bands <= [llength $region]} {incr bands 2} {
    set order [scan_band_order $region $bands]
    set length [scan_path_length [list $head {*}$order $tail]]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $bands $order]
    }
  }
  lassign $best length bands order
  set members {}
  foreach unit $order {
    lappend members {*}[lindex $unit 2]
  }
  dict set orders $chain [list $members $length $bands]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set wire_total 0.0
set stale_nets {}
foreach chain $chains {
  lassign [dict get $orders $chain] members length bands

  # Head at scan_in
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }

  # Each SI takes the previous QN
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      lappend stale_nets [[$scan_input getNet] getName]
      $scan_input disconnect
    }
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]__qn"]
      [$flop findITerm QN] connect $net
    }
  }

  # Tail to scan_out through a buffer, in place of the RTL's tie
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      utl::error FLW 906 "scan_out\[$chain\] is driven by [$driver getName], not by a tie."
    }
    $iterm disconnect
    odb::dbInst_destroy $driver
  }
  set last [lindex $members end]
  regexp {_(ASAP7_75t_\w+)$} [[$last getMaster] getName] -> flavour
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_$flavour] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  set wire_total [expr {$wire_total + $length}]
  utl::info FLW 907 [format "Scan chain %2d: %5d flops, %2d bands, %8.1f um, %s to %s" \
    $chain [llength $members] $bands $length [[lindex $members 0] getName] [$last getName]]
}

# ----------------------------------------------------------------------------
# Buffers left without a load
# ----------------------------------------------------------------------------
# Placement buffered some QN nets for the scan swap's own-QN loop; those whose
# only load was that SI now drive nothing.
set removed 0
while {[llength $stale_nets]} {
  set next {}
  foreach name [lsort -unique $stale_nets] {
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
  set stale_nets $next
}

utl::info FLW 908 [format "Scan stitch: %d flops in %d chains, %.0f um of hops, %d idle buffers removed." \
  $flop_total $chain_count $wire_total $removed]
