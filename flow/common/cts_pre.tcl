# ============================================================================
# cts_pre.tcl  SRAM clock pins off the tree builder
# ============================================================================

# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead
# of the registers. Their clock pins are taken off the net here and hung on
# the register tree's leaves in cts_post.tcl.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 920 "SRAM [$inst getName] has no clock net."
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 921 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree."

# Clock wires on M5 and above, not the platform's 51 ohm/um estimate
set_wire_rc -clock -layer M5
