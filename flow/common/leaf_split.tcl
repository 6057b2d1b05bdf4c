# ============================================================================
# leaf_split.tcl  Long clock leaves split at their register groups
# ============================================================================

# In the top's narrow spine the tree builder clustered up to 30 registers
# over 40 to 134 um of height behind one buffer, and the long leaf wires
# gave 125 ps of clock-pin slew at TT (limit 60 ps) and the hold misses
# inside u_head after routing (run top-final-2). Each leaf is cut into
# groups no taller or wider than the span below. The largest group keeps
# the leaf buffer, every other group gets a copy of it on the same input
# net, and each buffer is placed at the centre of its own group, so the
# distance is crossed by the single-load net ahead of the buffer.
# LEAF_SPLIT_SPAN_UM sets the span (default 24 um), and LEAF_SPLIT_REPEATERS
# = 0 leaves out the repeaters below.
set block      [ord::get_db_block]
set span_um    24.0
if {[info exists ::env(LEAF_SPLIT_SPAN_UM)] && $::env(LEAF_SPLIT_SPAN_UM) ne ""} {
  set span_um $::env(LEAF_SPLIT_SPAN_UM)
}
set group_span [ord::microns_to_dbu $span_um]

proc leaf_groups {sinks span} {
  set groups {}
  set group {}
  foreach sink [lsort -integer -index 2 $sinks] {
    lassign $sink iterm x y
    if {[llength $group]} {
      lassign [lindex $group 0] first_iterm first_x first_y
      if {$y - $first_y > $span} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $sink
  }
  if {[llength $group]} {
    lappend groups $group
  }

  # Split again across, where a group is wider than the span
  set result {}
  foreach group $groups {
    set part {}
    foreach sink [lsort -integer -index 1 $group] {
      if {[llength $part] && [lindex $sink 1] - [lindex [lindex $part 0] 1] > $span} {
        lappend result $part
        set part {}
      }
      lappend part $sink
    }
    lappend result $part
  }
  return $result
}

proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

set ::split_inputs {}
set leaves 0
set copies 0
set moved  0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]] || [$master isBlock]} {
    continue
  }

  # Register clock pins set the groups, other loads follow the nearest
  set registers {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sink_master [[$iterm getInst] getMaster]
    if {[string match SDFH* [$sink_master getName]] || [string match DFF* [$sink_master getName]]} {
      lappend registers [list $iterm $x $y]
    } else {
      lappend others [list $iterm $x $y]
    }
  }
  if {[llength $registers] < 2} {
    continue
  }
  set groups [leaf_groups $registers $group_span]
  set groups [lsort -integer -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
  lassign [group_centre [lindex $groups 0]] centre_x centre_y
  lassign [$buffer getLocation] buffer_x buffer_y
  set distance [expr {abs($buffer_x - $centre_x) + abs($buffer_y - $centre_y)}]
  if {[llength $groups] == 1 && $distance <= $group_span / 2} {
    continue
  }
  incr leaves

  # Copies for the smaller groups
  set input_net [[$buffer findITerm A] getNet]
  lappend ::split_inputs [$input_net getName]
  set centres [list [list $buffer $net $centre_x $centre_y]]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set copy     [odb::dbInst_create $block $master "[$buffer getName]_split$index"]
    set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    set group [lindex $groups $index]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [group_centre $group] x y
    lappend centres [list $copy $copy_net $x $y]
    incr copies
  }

  # Other loads to the nearest buffer
  foreach sink $others {
    lassign $sink iterm x y
    set best ""
    set best_distance 0
    foreach centre $centres {
      set d [expr {abs($x - [lindex $centre 2]) + abs($y - [lindex $centre 3])}]
      if {$best eq "" || $d < $best_distance} {
        set best $centre
        set best_distance $d
      }
    }
    if {[lindex $best 1] ne $net} {
      $iterm disconnect
      $iterm connect [lindex $best 1]
    }
  }

  # Buffers at their groups' centres
  foreach centre $centres {
    lassign $centre instance leaf_net x y
    set inst_master [$instance getMaster]
    $instance setLocation [expr {$x - [$inst_master getWidth] / 2}] [expr {$y - [$inst_master getHeight] / 2}]
    $instance setPlacementStatus PLACED
    incr moved
  }
}
# Repeaters on the nets ahead of the split leaves
# The copies hang on the net that fed the leaf buffer, which then spans the
# spine: one BUFx8 drove 17 leaf buffers over 150 um, with 434 ps of slew at
# the far copies' inputs (first try of this split). Each such net gets a
# BUFx12 for its loads on either side of its driver, placed at their centre.
set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set repeater_span   [ord::microns_to_dbu 30.0]
set repeaters 0
set upstream_nets [lsort -unique $::split_inputs]
if {[info exists ::env(LEAF_SPLIT_REPEATERS)] && !$::env(LEAF_SPLIT_REPEATERS)} {
  set upstream_nets {}
}
foreach upstream $upstream_nets {
  set net [$block findNet $upstream]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set sides {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend sides [expr {$y >= $driver_y}] [list $iterm $x $y]
  }
  dict for {side loads} $sides {
    set far 0
    foreach load $loads {
      if {abs([lindex $load 2] - $driver_y) + abs([lindex $load 1] - $driver_x) > $repeater_span} {
        set far 1
      }
    }
    if {!$far || [llength $loads] < 2} {
      continue
    }
    set repeater [odb::dbInst_create $block $repeater_master "[$net getName]_repeater$side"]
    set repeater_net [odb::dbNet_create $block "[$net getName]_repeated$side"]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeater_net
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $repeater_net
    }
    lassign [group_centre $loads] x y
    $repeater setLocation [expr {$x - [$repeater_master getWidth] / 2}] [expr {$y - [$repeater_master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    incr repeaters
  }
}

detailed_placement
utl::info FLW 974 "$repeaters repeaters ahead of split clock leaves."
utl::info FLW 959 "$leaves clock leaves split or moved: $copies leaf buffer copies, $moved buffers placed at their registers."
