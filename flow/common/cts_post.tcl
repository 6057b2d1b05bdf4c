# ============================================================================
# cts_post.tcl  SRAM clocks onto the register tree, then timing repair
# ============================================================================

set block [ord::get_db_block]
if {[info exists ::env(CLOCK_LEAVES)] && $::env(CLOCK_LEAVES)} {
  source $::env(FLOW_COMMON)/clock_leaves.tcl
}
source $::env(FLOW_COMMON)/repair_limits.tcl

# ----------------------------------------------------------------------------
# Ungated leaves of each SRAM's clock
# ----------------------------------------------------------------------------
# Nets reached from the SRAM's old clock net through tree buffers only, that
# drive a register's clock pin. Each SRAM takes the leaf that passes nearest
# its clock pin, so that its branch is short.
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name   [$master getName]
      if {[string match BUF* $name]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[regexp {^(SDF|DFF)} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set drives_register 1
      }
    }
    if {$drives_register && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

set hung 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst   [$block findInst $inst_name]
  set pin    [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best   ""
  set best_distance 1e30
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    foreach sink [$leaf getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      lassign [$sink getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 922 "No register leaf on $net_name for SRAM $inst_name."
  }
  $pin connect $best
  incr hung
  utl::info FLW 923 [format "SRAM %s clocked from %s, %.1f um from its nearest sink" \
    $inst_name [$best getName] [ord::dbu_to_microns $best_distance]]
}
utl::info FLW 924 "$hung SRAM clock pins hung on the register tree."

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_COMMON)/gate_chains.tcl

# ----------------------------------------------------------------------------
# Port budgets from the built tree, then repair
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(BRU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
