# ============================================================================
# check_ir_sum.tcl  Static IR drop of both levels added per rail
# ============================================================================

# Usage: tclsh scripts/check_ir_sum.tcl [PARTITION_REPORT TOP_REPORT]
# Reads the ir items (drop/NET) of the two levels' sign-off reports. Exits 1
# on a miss and 2 when a report or a figure can't be read.

package require json

set limit_pct 3.0

proc fail {text} {
  puts "ERROR ir sum: $text"
  exit 2
}

if {$argc == 2} {
  lassign $argv bank_report top_report
} elseif {$argc == 0} {
  set bank_report build/signoff/bru_bank/report.json
  set top_report  build/signoff/bru/report.json
} else {
  fail "give both reports or neither"
}

# ----------------------------------------------------------------------------
# Worst drop per rail of one level
# ----------------------------------------------------------------------------
# Returns {NET {pct PCT mv MV}}. Each item reads like
# "0.41 % (at most 0.5), 2.9 mV at INSTANCE (X, Y)".
proc rail_drops {file level} {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
  set handle [open $file]
  if {[catch {::json::json2dict [read $handle]} report]} {
    close $handle
    fail "$file is not JSON: $report"
  }
  close $handle
  # A variant of a level, such as the ECO'd top bru-eco1, counts as that level
  if {![dict exists $report name] || ([dict get $report name] ne $level
        && ![string match "${level}-*" [dict get $report name]])} {
    fail "$file is not the report of $level"
  }
  if {![dict exists $report checks ir items]} {
    fail "$file has no ir check; it was not run at $level"
  }
  set drops [dict create]
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    if {![regexp {^drop/(.+)$} $name -> net]} {
      continue
    }
    set text [dict get $item text]
    if {![regexp {^([-+0-9.eE]+) % \(at most [-+0-9.eE]+\), ([-+0-9.eE]+) mV at } $text -> pct mv]} {
      fail "$level $name has no drop figure: $text"
    }
    dict set drops $net [dict create pct $pct mv $mv]
  }
  if {![dict size $drops]} {
    fail "$file has no drop/NET item in its ir check"
  }
  return $drops
}

set bank [rail_drops $bank_report bru_bank]
set top  [rail_drops $top_report bru]
if {[lsort [dict keys $bank]] ne [lsort [dict keys $top]]} {
  fail "the levels name different rails: bru_bank [lsort [dict keys $bank]], bru [lsort [dict keys $top]]"
}

# ----------------------------------------------------------------------------
# Sum against the limit
# ----------------------------------------------------------------------------
# Both levels must be analysed at one supply, found from each figure's
# millivolts and share; the report rounds millivolts to three digits.
set misses 0
dict for {net figures} $top {
  set parts [list [dict get $bank $net] $figures]
  set supplies {}
  foreach part $parts {
    if {[dict get $part pct] <= 0} {
      fail "$net has a drop of [dict get $part pct]% at one level, so its supply can't be found"
    }
    lappend supplies [expr {100.0 * [dict get $part mv] / [dict get $part pct]}]
  }
  lassign $supplies bank_supply top_supply
  if {abs($bank_supply - $top_supply) > 0.01 * $top_supply} {
    fail [format "%s analysed at %.0f mV in the partition and %.0f mV at the top" $net $bank_supply $top_supply]
  }
  set sum_mv  [expr {[dict get $bank $net mv] + [dict get $top $net mv]}]
  set sum_pct [expr {100.0 * $sum_mv / $top_supply}]
  set text [format "%-4s partition %.3g mV (%.3g%%) + top %.3g mV (%.3g%%) = %.3g mV, %.2f%% of %.0f mV (limit %.0f%%)" \
    $net [dict get $bank $net mv] [dict get $bank $net pct] [dict get $top $net mv] [dict get $top $net pct] \
    $sum_mv $sum_pct $top_supply $limit_pct]
  if {$sum_pct > $limit_pct} {
    puts "MISS  $text"
    incr misses
  } else {
    puts "pass  $text"
  }
}

if {$misses} {
  puts "IR SUM MISSED: $misses rails above $limit_pct% of the supply"
  exit 1
}
puts "IR SUM MET: every rail at most $limit_pct% of the supply across both levels"
exit 0
