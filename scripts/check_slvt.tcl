# ============================================================================
# check_slvt.tcl  SLVT share of one level's standard cells
# ============================================================================

# Usage: SLVT_DB=build/LEVEL/.../6_final.odb openroad -no_init -exit scripts/check_slvt.tcl
# Run once for each level. The level's own standard cells count: macros, the
# partitions at the top and physical-only cells (taps, fill, decap, bump
# covers) do not. Exits 1 on a miss and 2 when the database can't be read.

set limit 35.0

if {![info exists ::env(SLVT_DB)] || ![file readable $::env(SLVT_DB)]} {
  puts "ERROR slvt: no readable database in SLVT_DB"
  exit 2
}
if {[catch {read_db $::env(SLVT_DB)} message]} {
  puts "ERROR slvt: $message"
  exit 2
}
set block [ord::get_db_block]
set level [$block getName]

# ----------------------------------------------------------------------------
# Cells by flavour
# ----------------------------------------------------------------------------
set counts [dict create L 0 R 0 SL 0 SRAM 0]
set areas  [dict create L 0.0 R 0.0 SL 0.0 SRAM 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master isCover] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
    puts "ERROR slvt: cell [$inst getName] ($name) has no known flavour"
    exit 2
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [$master getWidth] * [$master getHeight]}]
}

set total      [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
if {!$total} {
  puts "ERROR slvt: no standard cells in $level"
  exit 2
}
set count_share [expr {100.0 * [dict get $counts SL] / $total}]
set area_share  [expr {100.0 * [dict get $areas SL] / $total_area}]
puts [format "%s: %d standard cells, LVT %d, RVT %d, SLVT %d, SRAM flavour %d" $level $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts SRAM]]

# ----------------------------------------------------------------------------
# Limit
# ----------------------------------------------------------------------------
# The requirement counts cells; the share of cell area is held to the same
# limit, so that a few large SLVT cells can't pass under it
set text [format "SLVT %.1f%% of cells, %.1f%% of cell area, limit %.0f%%" $count_share $area_share $limit]
if {$count_share > $limit || $area_share > $limit} {
  puts "SLVT MISSED in $level: $text"
  exit 1
}
puts "SLVT MET in $level: $text"
exit 0
