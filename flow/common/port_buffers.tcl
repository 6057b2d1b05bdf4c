# ============================================================================
# port_buffers.tcl  Output port buffers placed at their pins
# ============================================================================

# Global placement leaves an output port's buffer between its driver and
# the pin, up to 103 um from the pin (scan_out[3], run bank-final-3). The
# timing model then puts the outside load at the buffer and leaves out the
# wire to the pin, 17.5 ps of clock-to-output at FF. Each buffer goes to
# the core's edge beside its pin, so the long wire lies ahead of it.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set moved  0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]] || [$buffer isFixed]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 975 "$moved output port buffers placed beside their pins."
