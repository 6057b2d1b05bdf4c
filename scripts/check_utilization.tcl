# ============================================================================
# check_utilization.tcl  Partition utilization against its target
# ============================================================================

# Usage: UTILIZATION_DB=build/bru_bank/.../6_final.odb openroad -no_init -exit scripts/check_utilization.tcl
# Exits 1 on a miss and 2 when the database can't be read.

set target 53.0

if {![info exists ::env(UTILIZATION_DB)] || ![file readable $::env(UTILIZATION_DB)]} {
  puts "ERROR utilization: no readable database in UTILIZATION_DB"
  exit 2
}
if {[catch {read_db $::env(UTILIZATION_DB)} message]} {
  puts "ERROR utilization: $message"
  exit 2
}
set block [ord::get_db_block]
if {[$block getName] ne "bru_bank"} {
  puts "ERROR utilization: the database holds [$block getName], not the partition bru_bank"
  exit 2
}
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Standard cells, taps and macros count; fill and decap cells do not
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0 || $cell_area <= 0 || $macro_area <= 0} {
  puts "ERROR utilization: core $core_area um2, cells $cell_area um2, macros $macro_area um2"
  exit 2
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------
# The requirement gives 53% with no tolerance. The outline grows in whole M6
# band pitches of 5.76 um in height, so the nearest outline lies within half
# of one such step; that half step is the tolerance.
set step      5.76
set tolerance [expr {$target * $step / ([$core dy] / double($units)) / 2.0}]
puts [format "Core %.1f um2: cells %.1f, taps %.1f, macros %.1f um2" $core_area $cell_area $tap_area $macro_area]
set text [format "utilization %.2f%%, target %.0f%% within %.2f points (one half outline step)" $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  puts "UTILIZATION MISSED: $text"
  exit 1
}
puts "UTILIZATION MET: $text"
exit 0
