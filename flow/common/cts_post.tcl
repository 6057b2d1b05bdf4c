# ============================================================================
# cts_post.tcl  SRAM clock taps, then timing repair
# ============================================================================

set block [ord::get_db_block]
if {[info exists ::env(DELAY_BUFFER_MOVE)] && $::env(DELAY_BUFFER_MOVE)} {
  source $::env(FLOW_COMMON)/delay_buffers.tcl
}
if {[info exists ::env(BRANCH_SINKS)] && $::env(BRANCH_SINKS)} {
  source $::env(FLOW_COMMON)/branch_sinks.tcl
}
if {[info exists ::env(CLOCK_LEAVES)] && $::env(CLOCK_LEAVES)} {
  source $::env(FLOW_COMMON)/clock_leaves.tcl
}
source $::env(FLOW_COMMON)/repair_limits.tcl
if {[info exists ::env(LEAF_SPLIT)] && $::env(LEAF_SPLIT)} {
  source $::env(FLOW_COMMON)/leaf_split.tcl
}
if {[info exists ::env(BRANCH_SPLIT)] && $::env(BRANCH_SPLIT)} {
  source $::env(FLOW_COMMON)/branch_split.tcl
}

set restitch_late [expr {[info exists ::env(SCAN_ORDER_BY_ARRIVAL)] && $::env(SCAN_ORDER_BY_ARRIVAL)}]
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH) && !$restitch_late} {
  source $::env(FLOW_COMMON)/scan_restitch.tcl
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_COMMON)/gate_chains.tcl
if {[info exists ::env(LEAF_BALANCE)] && $::env(LEAF_BALANCE)} {
  source $::env(FLOW_COMMON)/leaf_balance.tcl
}
if {[info exists ::env(PARTITION_BALANCE)] && $::env(PARTITION_BALANCE)} {
  source $::env(FLOW_COMMON)/partition_balance.tcl
}
if {[info exists ::env(PARTITION_TRUNK)] && $::env(PARTITION_TRUNK)} {
  source $::env(FLOW_COMMON)/partition_trunk.tcl
}
# Chains ordered by clock arrival need the finished tree (scan_restitch.tcl)
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH) && $restitch_late} {
  estimate_parasitics -placement
  source $::env(FLOW_COMMON)/scan_restitch.tcl
}
if {[llength $::sram_clock_pins]} {
  source $::env(FLOW_COMMON)/sram_clocks.tcl
}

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
