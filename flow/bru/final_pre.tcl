# ============================================================================
# final_pre.tcl  Before the top's final report
# ============================================================================

# Resistance of the top metals, then the threshold-voltage ECO on the routed
# database (flow/common/eco_vt.tcl), which extracts with those values.
source [file join [file dirname [info script]] final_rc.tcl]
if {[info exists ::env(CLOCK_SWAPS)] && $::env(CLOCK_SWAPS)} {
  source [file join [file dirname [info script]] clock_swaps.tcl]
}
source [file join [file dirname [info script]] .. common eco_vt.tcl]
