# ============================================================================
# repair_limits.tcl  Buffer share of the flow's timing repair
# ============================================================================

# Hold repair of the stitched chains across gated and free branches of the
# tree needs more buffers than the resizer's default of 20% of the
# instances: the partition's first routed run stopped at 6,520 (RSZ-0060).
# Where even half the instances are not enough, as at the top with its
# partitions' 650 ps of insertion delay, the repair stops at the limit with
# a warning and the flow goes on, so that the misses show at sign-off.
if {[info commands ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    if {[catch {::repair_timing_helper_stock -max_buffer_percent 50 {*}$args} message]} {
      utl::warn FLW 928 "Timing repair stopped: $message"
    }
  }
}
