# ============================================================================
# global_place.tcl  Top hook after global placement
# ============================================================================

source $::env(FLOW_COMMON)/scan_stitch.tcl
source $::env(FLOW_COMMON)/port_buffers.tcl
