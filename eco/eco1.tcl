# ============================================================================
# eco1.tcl  ECO 1 on the routed top: cones, placement, routing
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
# Names come from the Verilog netlist, where brackets are not escaped
proc eco_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
  set inst [$::block findInst [eco_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 1101 "ECO: no instance $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [$::block findNet [eco_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    utl::error FLW 1102 "ECO: no net $name"
  }
  return $net
}

proc eco_touch {net} {
  dict set ::touched_nets [$net getName] $net
}

proc eco_remove {name} {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      eco_touch $net
    }
  }
  lappend ::removed_cells $name
  odb::dbInst_destroy $inst
}

proc eco_net {name} {
  eco_touch [odb::dbNet_create $::block $name]
}

proc eco_cell {name master} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [eco_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1103 "ECO: cell $name of $master not created"
  }
  lappend ::new_cells $inst
}

proc eco_connect {name pin net_name} {
  set iterm [[eco_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  set net [eco_find_net $net_name]
  $iterm connect $net
  eco_touch $net
}

# A new scan flop, with the routed registers of its clock: its clock, scan
# enable and place in a chain are chosen once it is placed
proc eco_flop {name peers} {
  lappend ::new_flops [list [eco_inst $name] $peers]
}

proc eco_connect_iterm {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set touched_nets [dict create]
set removed_cells {}
set new_cells {}
set new_flops {}

# Fill and decap give way to the new cells: remembered here, put back where
# no new cell sits once routing is done
set fill_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

# The incremental global route brackets every edit: it reroutes only the
# nets that change inside it, in this session (run eco1-1, which edited
# and routed in two sessions, left its 604 new nets without guides)
source $::env(FASTROUTE_TCL)
global_route -start_incremental

source $::env(ECO_PATCH)
utl::info FLW 1104 "ECO: [llength $new_cells] cells added, [llength $removed_cells] removed, [dict size $touched_nets] nets touched"

foreach name [dict keys $touched_nets] {
  set net [dict get $touched_nets $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the centre of the placed cells that it connects
# to, fanning out from the first ones placed, in a few passes
set unplaced $new_cells
for {set pass 0} {$pass < 4 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer isPlaced]} {
          set box [$peer getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    } else {
      lappend waiting $inst
    }
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  utl::error FLW 1105 "ECO: [llength $unplaced] new cells connect to nothing placed"
}

# Each new flop takes the leaf of its clock whose buffer is nearest, with at
# most four new sinks on a leaf, and moves next to that buffer: placed at
# their logic, the flops' clock pins were up to 130 ps of slew from their
# leaves in run eco1-3 (limit 60 ps)
set leaf_added [dict create]
set flop_leaf [dict create]
foreach entry $new_flops {
  lassign $entry flop peers
  set here [eco_centre $flop]
  set best_leaf ""
  set best_driver ""
  set best_distance 1e18
  foreach peer $peers {
    set leaf [[[eco_inst $peer] findITerm CLK] getNet]
    set count [expr {[dict exists $leaf_added [$leaf getName]] ? [dict get $leaf_added [$leaf getName]] : 0}]
    if {$count >= 4} {
      continue
    }
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set distance [eco_distance $here [eco_centre [$iterm getInst]]]
        if {$distance < $best_distance} {
          set best_leaf $leaf
          set best_driver [$iterm getInst]
          set best_distance $distance
        }
      }
    }
  }
  if {$best_leaf eq ""} {
    utl::error FLW 1114 "ECO: no clock leaf for [$flop getName]"
  }
  dict incr leaf_added [$best_leaf getName]
  dict set flop_leaf [$flop getName] $best_leaf
  lassign [eco_centre $best_driver] x y
  $flop setLocation $x $y
}

# Every other cell stays where it is
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Fanout of the new nets: loads beyond ten are split into groups of eight
# by position, each behind a buffer at its centre
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set buffers 0
set buffer_cells {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        set box [[$other getInst] getBBox]
        lappend loads [list $other [expr {([$box yMin] / 4000) * 100000000 + [$box xMin]}]]
      }
    }
    if {[llength $loads] <= 10} {
      continue
    }
    set loads [lsort -integer -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      set buffer [odb::dbInst_create $block $buffer_master eco1_buffer_$buffers]
      set output [odb::dbNet_create $block eco1_buffer_net_$buffers]
      incr buffers
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set xs {}
      set ys {}
      foreach load $group {
        set load_iterm [lindex $load 0]
        $load_iterm disconnect
        $load_iterm connect $output
        set box [[$load_iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                          [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $buffer setPlacementStatus PLACED
      lappend buffer_cells $buffer
      eco_touch $output
    }
  }
}
set new_cells [concat $new_cells $buffer_cells]

# Old nets that gained new loads: the new loads go behind buffers in groups
# of eight (run eco1-1 left 254 ps of slew on a decode net of the AXI4-Lite
# slave)
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set loads 0
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[dict exists $new_names [[$iterm getInst] getName]] && ![string match eco1_buffer_* [[$iterm getInst] getName]]} {
        set box [[$iterm getInst] getBBox]
        lappend new_loads [list $iterm [expr {([$box yMin] / 4000) * 100000000 + [$box xMin]}]]
      }
    }
  }
  # An old register sees the new loads only through buffers, whatever their
  # number: the bit-0 nets of three counters, left to the repair below, were
  # 6 to 18 ps over the slew limit once routed (run eco1-4)
  set register_driver 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $new_names [[$iterm getInst] getName]] \
          && [[[$iterm getInst] getMaster] isSequential]} {
      set register_driver [$iterm getInst]
    }
  }
  if {![llength $new_loads] || ($register_driver eq "0" && $loads <= 10)} {
    continue
  }
  set new_loads [lsort -integer -index 1 $new_loads]
  for {set first 0} {$first < [llength $new_loads]} {incr first 8} {
    set buffer [odb::dbInst_create $block $buffer_master eco1_buffer_$buffers]
    set output [odb::dbNet_create $block eco1_buffer_net_$buffers]
    incr buffers
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set xs {}
    set ys {}
    foreach load [lrange $new_loads $first [expr {$first + 7}]] {
      set load_iterm [lindex $load 0]
      $load_iterm disconnect
      $load_iterm connect $output
      set box [[$load_iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    # A register's buffer stands beside the register, so that the
    # register's own net stays short: placed at its loads, counter 26's
    # buffer put 331 ps of slew on the register's net (run eco1-6)
    if {$register_driver ne "0"} {
      $buffer setLocation {*}[eco_centre $register_driver]
    } else {
      $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                          [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    eco_touch $output
  }
}
utl::info FLW 1107 "ECO: $buffers buffers for fanout"

# Spreading: the decode and the clears all start near one spot, which left
# 61 new cells in 5 x 5 um and 155 shorts the router could not clear. Each
# new cell goes to the nearest 5 um bin in which the new cells take at most
# a third of the area that the old cells leave free.
set bin_size 5000
set bin_area [expr {$bin_size * $bin_size}]
set used [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    for {set bx [expr {[$box xMin] / $bin_size}]} {$bx <= [$box xMax] / $bin_size} {incr bx} {
      for {set by [expr {[$box yMin] / $bin_size}]} {$by <= [$box yMax] / $bin_size} {incr by} {
        dict set used "$bx,$by" $bin_area
      }
    }
    continue
  }
  dict incr used "[expr {[$box xMin] / $bin_size}],[expr {[$box yMin] / $bin_size}]" \
    [expr {[$box getDX] * [$box getDY]}]
}
set core [$block getCoreArea]
set allotted [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  set area [expr {[$box getDX] * [$box getDY]}]
  set tx [expr {[$box xMin] / $bin_size}]
  set ty [expr {[$box yMin] / $bin_size}]
  set placed 0
  for {set ring 0} {$ring <= 30 && !$placed} {incr ring} {
    for {set dx -$ring} {$dx <= $ring && !$placed} {incr dx} {
      for {set dy -$ring} {$dy <= $ring && !$placed} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        set bx [expr {$tx + $dx}]
        set by [expr {$ty + $dy}]
        set x [expr {$bx * $bin_size + $bin_size / 2}]
        set y [expr {$by * $bin_size + $bin_size / 2}]
        if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
          continue
        }
        set key "$bx,$by"
        set free [expr {$bin_area - ([dict exists $used $key] ? [dict get $used $key] : 0)}]
        set taken [expr {[dict exists $allotted $key] ? [dict get $allotted $key] : 0}]
        if {$taken + $area <= $free / 3} {
          dict set allotted $key [expr {$taken + $area}]
          $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
          set placed 1
        }
      }
    }
  }
  if {!$placed} {
    utl::error FLW 1109 "ECO: no room near [$inst getName]"
  }
}

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# New scan flops
# ----------------------------------------------------------------------------
# Each new flop gets the leaf chosen above and the scan enable of its
# nearest peer. The new flops join one chain as a run ahead of the peer
# nearest their centre, a register of the same clock, so the chain count
# stays 20 and no clock domain changes inside the chain.
set flop_names {}
foreach entry $new_flops {
  lassign $entry flop peers
  set here [eco_centre $flop]
  set best_peer ""
  set best_peer_distance 1e18
  foreach peer $peers {
    set peer_inst [eco_inst $peer]
    set peer_distance [eco_distance $here [eco_centre $peer_inst]]
    if {$peer_distance < $best_peer_distance} {
      set best_peer $peer_inst
      set best_peer_distance $peer_distance
    }
  }
  set leaf [dict get $flop_leaf [$flop getName]]
  eco_connect_iterm [$flop findITerm CLK] $leaf
  eco_connect_iterm [$flop findITerm SE] [[$best_peer findITerm SE] getNet]
  lappend flop_names [$flop getName]
  utl::info FLW 1115 "ECO: flop [$flop getName] on clock leaf [$leaf getName], scan enable of [$best_peer getName]"
}
if {[llength $new_flops]} {
  set xs 0
  set ys 0
  foreach entry $new_flops {
    lassign [eco_centre [lindex $entry 0]] x y
    incr xs $x
    incr ys $y
  }
  set centre [list [expr {$xs / [llength $new_flops]}] [expr {$ys / [llength $new_flops]}]]
  set anchor ""
  set anchor_distance 1e18
  foreach peer [lindex $new_flops 0 1] {
    set peer_inst [eco_inst $peer]
    set distance [eco_distance $centre [eco_centre $peer_inst]]
    if {$distance < $anchor_distance} {
      set anchor $peer_inst
      set anchor_distance $distance
    }
  }
  # Farthest from the anchor first, so that the run ends next to it
  set order {}
  foreach entry $new_flops {
    set flop [lindex $entry 0]
    lappend order [list $flop [eco_distance [eco_centre $anchor] [eco_centre $flop]]]
  }
  set order [lsort -integer -decreasing -index 1 $order]
  set chain_net [[$anchor findITerm SI] getNet]
  foreach item $order {
    set flop [lindex $item 0]
    eco_connect_iterm [$flop findITerm SI] $chain_net
    set chain_net [[$flop findITerm QN] getNet]
  }
  eco_connect_iterm [$anchor findITerm SI] $chain_net
  utl::info FLW 1116 "ECO: [llength $new_flops] new flops in the chain ahead of [$anchor getName]"
}

# Repair of the new paths, in which only the touched nets take buffers
set held {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}


set before [llength [$block getInsts]]
estimate_parasitics -placement

# Slew and capacitance of the touched nets: the decode's x1 gates reach
# counters across the foot, up to 345 ps over the slew limit in run eco1-3.
# Margins were tried in run eco1-5: the resizer then grew 29 locked cells
# into their neighbours, and with those cells held it could not buffer.
if {[catch {repair_design} message]} {
  utl::warn FLW 1118 "ECO: design repair stopped: $message"
}
utl::info FLW 1119 "ECO: [expr {[llength [$block getInsts]] - $before}] cells from design repair"

# Margin on the new cells' slew. The repair above meets the limit by the
# placement estimate only, and the routed nets came out up to 11 ps over it
# at SS (runs eco1-4 to eco1-7: new nets to 317 ps, and 331 ps on a new
# AO21x1's net). Each new cell whose net reaches more than the margin is
# swapped for the next larger size of its function and threshold voltage;
# the locked cells keep their size.
set slew_margin_ps 240.0
set sizes [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $name -> function flavor]} {
      continue
    }
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {!$banned} {
      dict lappend sizes $function$flavor [list [$master getWidth] $master]
    }
  }
}
proc eco_net_slew {inst} {
  set worst 0.0
  set cell [get_cells -quiet [$inst getName]]
  if {![llength $cell]} {
    utl::error FLW 1122 "ECO: no timing cell for [$inst getName]"
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set upsized 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set swaps 0
  set stuck {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set slew [eco_net_slew $inst]
    if {$slew <= $slew_margin_ps} {
      continue
    }
    set name [[$inst getMaster] getName]
    set larger ""
    if {[regexp {^([A-Za-z0-9]+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $name -> function flavor] \
          && [dict exists $sizes $function$flavor]} {
      foreach entry [lsort -integer -index 0 [dict get $sizes $function$flavor]] {
        if {[lindex $entry 0] > [[$inst getMaster] getWidth]} {
          set larger [lindex $entry 1]
          break
        }
      }
    }
    if {$larger eq ""} {
      lappend stuck [format "%s (%s, %.1f ps)" [$inst getName] $name $slew]
      continue
    }
    $inst swapMaster $larger
    incr swaps
  }
  incr upsized $swaps
  utl::info FLW 1120 "ECO: slew margin round $round, $swaps new cells upsized, [llength $stuck] without a larger size"
  if {!$swaps} {
    break
  }
}
foreach item $stuck {
  utl::warn FLW 1121 "ECO: new cell over the slew margin with no larger size: $item"
}
estimate_parasitics -placement

# Shift mode bounds the AXI4-Lite inputs at the core clock's mean arrival,
# earlier than axi_clk's, and two AR ports that drive new flops directly
# missed hold there by up to 18 ps at FF (run eco1-3). For this repair only,
# the inputs' minimum delay moves by the difference of the two means.
source /opt/signoff/sdc.tcl
set shift_min [expr {[mean_clock_arrival core_clk fast] - [mean_clock_arrival axi_clk fast]}]
utl::info FLW 1117 [format "ECO: AXI4-Lite inputs held %.1f ps from axi_clk's mean arrival, as in shift mode" $shift_min]
set_input_delay {*}[at_mean_arrival axi_clk] -min [expr {min(0.0, $shift_min)}] \
  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
              s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
if {[catch {repair_timing -hold -hold_margin 15} message]} {
  utl::warn FLW 1112 "ECO: hold repair stopped: $message"
}
foreach net $held {
  $net setDoNotTouch 0
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]] \
        && [lsearch -exact $new_cells $inst] < 0} {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        eco_touch [$iterm getNet]
      }
    }
  }
}
utl::info FLW 1113 "ECO: [expr {[llength [$block getInsts]] - $before}] cells from design and hold repair"

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Touched nets lose their wires, and the global router gives them guides
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Placed database and what the routing stage needs
# ----------------------------------------------------------------------------
proc write_list {file items} {
  set handle [open $file w]
  puts $handle [join $items "\n"]
  close $handle
}

write_list $::env(RESULTS_DIR)/6_eco_nets.txt [dict keys $touched_nets]
write_list $::env(RESULTS_DIR)/6_eco_cells.txt [lmap inst $new_cells {$inst getName}]
write_list $::env(RESULTS_DIR)/6_eco_fill.txt $fill_cells
write_list $::env(RESULTS_DIR)/6_eco_removed.txt $removed_cells
write_list $::env(RESULTS_DIR)/6_eco_flops.txt $flop_names
orfs_write_db $::env(RESULTS_DIR)/6_eco_place.odb
