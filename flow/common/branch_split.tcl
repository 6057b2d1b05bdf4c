# ============================================================================
# branch_split.tcl  Wide clock branches split at their leaf groups
# ============================================================================

# In release 1.6's first partition the tree builder hung 17 leaf buffers
# on one BUFx8 at the west side, five of them 42 to 54 um east of it,
# across an SRAM column. Their inputs reached 391 ps of slew at SS, and the
# 96 port registers behind them were clocked up to 130 ps after the mean,
# against a port skew limit of 58.8 ps. On a branch net whose loads are all
# clock buffers or inverters, the loads more than BRANCH_SPLIT_ACROSS_UM
# east or west of the driver go to one copy of it on the same input net,
# placed at their centre, where at least two such loads exist. Needs
# leaf_split.tcl's procedures.
if {[info commands leaf_groups] eq "" || [info commands group_centre] eq ""} {
  utl::error FLW 975 "branch_split.tcl needs leaf_split.tcl (LEAF_SPLIT = 1)."
}
set block  [ord::get_db_block]
set branch_across [ord::microns_to_dbu $::env(BRANCH_SPLIT_ACROSS_UM)]

set branches 0
set branch_copies 0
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

  # Only nets inside the tree: every load a buffer or an inverter
  set loads {}
  set inside 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load_master [[$iterm getInst] getMaster]
    if {[$load_master isBlock] || ![regexp {^(BUF|INV|CKINV)} [$load_master getName]]} {
      set inside 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  if {!$inside || [llength $loads] < 2} {
    continue
  }
  # Loads across the partition from the driver go to one copy of it
  lassign [$buffer getLocation] driver_x driver_y
  set across {}
  foreach load $loads {
    if {abs([lindex $load 1] - $driver_x) > $branch_across} {
      lappend across $load
    }
  }
  if {[llength $across] < 2} {
    continue
  }
  incr branches

  set input_net [[$buffer findITerm A] getNet]
  set copy     [odb::dbInst_create $block $master "[$buffer getName]_across"]
  set copy_net [odb::dbNet_create $block "[$net getName]_across"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  foreach load $across {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [group_centre $across] x y
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  incr branch_copies
  utl::info FLW 976 [format "Branch %s: %d of %d loads to %s at %.1f %.1f um." [$net getName] [llength $across] \
    [llength $loads] [$copy getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

detailed_placement
utl::info FLW 977 "$branches clock branches split: $branch_copies copies of their drivers."
