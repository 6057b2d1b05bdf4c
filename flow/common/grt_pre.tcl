# ============================================================================
# grt_pre.tcl  Routing layers before global routing
# ============================================================================

# The layers are set at the floorplan; they are set again here so that a
# database from an older floorplan routes with the current ones.
source $::env(FASTROUTE_TCL)
source $::env(FLOW_COMMON)/repair_limits.tcl
