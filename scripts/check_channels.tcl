# ============================================================================
# check_channels.tcl  Plain channels around the partitions at the top
# ============================================================================

# Usage: CHANNEL_DB=build/bru/.../6_final.odb openroad -no_init -exit scripts/check_channels.tcl
# The channels between partitions are measured by check_floorplan.tcl, which
# this script runs and reads. It measures the strips between each partition
# and the spine's rows itself. Exits 1 on a miss and 2 when an input can't be read.

set limit 12.0
set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {text} {
  puts "ERROR channels: $text"
  exit 2
}

if {![info exists ::env(CHANNEL_DB)] || ![file readable $::env(CHANNEL_DB)]} {
  fail "no readable database in CHANNEL_DB"
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
# check_floorplan.tcl exits 1 on misses of its own, so only its channel lines
# are judged here
set status [catch {exec env PLACED_DB=$::env(CHANNEL_DB) openroad -no_init -no_splash -threads 1 -exit \
  $root/scripts/check_floorplan.tcl 2>@1} output]
set widths {}
set misses 0
foreach line [split $output "\n"] {
  if {[regexp {^(pass|MISS)\s+(west|east) channel (\S+) um} $line -> verdict side width]} {
    dict set widths $side $width
    puts "[expr {$verdict eq "pass" ? "pass" : "MISS"}]  $side channel between partitions $width um (check_floorplan)"
    if {$verdict ne "pass"} {
      incr misses
    }
  }
}
if {[dict size $widths] != 2} {
  puts [join [lrange [split $output "\n"] end-10 end] "\n"]
  fail "check_floorplan.tcl gave [dict size $widths] channel widths, expected west and east"
}

# ----------------------------------------------------------------------------
# Strips between partitions and the spine
# ----------------------------------------------------------------------------
# A strip without rows beside a partition's pin edge is a plain channel too:
# the spine's nearest row along the partition's height sets its width
if {[catch {read_db $::env(CHANNEL_DB)} message]} {
  fail $message
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if {[$block getName] ne "bru"} {
  fail "the database holds [$block getName], not the top bru"
}
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bru_bank"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 4} {
  fail "found [llength $banks] bru_bank instances, expected four"
}
foreach bank $banks {
  set box  [$bank getBBox]
  set west [expr {[$box xMax] <= $die_centre}]
  set edge [expr {$west ? [$box xMax] : [$box xMin]}]
  set nearest ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
      continue
    }
    set gap [expr {$west ? [$row_box xMin] - $edge : $edge - [$row_box xMax]}]
    if {$gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
      set nearest $gap
    }
  }
  set name [$bank getName]
  if {$nearest eq ""} {
    fail "no spine row lies beside $name"
  }
  set width [expr {double($nearest) / $units}]
  if {$width <= $limit} {
    puts [format "pass  %s to spine rows %.2f um" $name $width]
  } else {
    puts [format "MISS  %s to spine rows %.2f um, above %.0f um" $name $width $limit]
    incr misses
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {$misses} {
  puts "CHANNELS MISSED: $misses channels wider than $limit um"
  exit 1
}
puts "CHANNELS MET: every plain channel at most $limit um"
exit 0
