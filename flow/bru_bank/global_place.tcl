# ============================================================================
# global_place.tcl  Bank hook after global placement
# ============================================================================

# The hold buffer strips have done their work once global placement has left
# them sparse. The detailed placer takes every blockage as solid, so they go.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
source $::env(FLOW_COMMON)/scan_stitch.tcl
source $::env(FLOW_COMMON)/port_buffers.tcl
