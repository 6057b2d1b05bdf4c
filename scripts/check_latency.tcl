# ============================================================================
# check_latency.tcl  Equal access latency to every bank
# ============================================================================

# Usage: tclsh scripts/check_latency.tcl [build/sim/latency.log]
# Reads the bench's latency run: one line a kind of operation and bank, and
# the FIGURE lines. Exits 1 on a miss and 2 when the log can't be read.

set banks   4
set longest 11

proc fail {text} {
  puts "ERROR latency: $text"
  exit 2
}

set log [expr {$argc ? [lindex $argv 0] : "build/sim/latency.log"}]
if {![file readable $log]} {
  fail "$log can't be read; run make sim"
}
set handle [open $log]
set lines [split [read $handle] "\n"]
close $handle

# ----------------------------------------------------------------------------
# Figures and per-bank latencies
# ----------------------------------------------------------------------------
set figures [dict create]
set table   [dict create]
set passed  0
foreach line $lines {
  if {[regexp {^FIGURE (\w+) (-?\d+)$} $line -> name value]} {
    dict set figures $name $value
  } elseif {[regexp {^note latency: latency (.+), bank (\d+): (-?\d+) \(cycle \d+\)$} $line -> kind bank cycles]} {
    if {[dict exists $table $kind $bank]} {
      fail "$kind at bank $bank is given twice"
    }
    dict set table $kind $bank $cycles
  } elseif {$line eq "BENCH PASS"} {
    set passed 1
  } elseif {[string match "*latency*" $line] && ![string match "run latency:*" $line]} {
    fail "unparsed line: $line"
  }
}
foreach name {latency_cycles latency_spread_cycles} {
  if {![dict exists $figures $name]} {
    fail "$log has no FIGURE $name"
  }
}
if {![dict size $table]} {
  fail "$log has no latency of any bank"
}
if {!$passed} {
  fail "$log does not end its run with BENCH PASS"
}

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
# Every kind must reach every bank in the same number of cycles, and the
# bench's own figures must agree with its lines
set misses 0
set worst  0
set spread 0
dict for {kind by_bank} $table {
  set values {}
  for {set bank 0} {$bank < $banks} {incr bank} {
    if {![dict exists $by_bank $bank]} {
      fail "no latency for $kind at bank $bank"
    }
    lappend values [dict get $by_bank $bank]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set worst  [expr {max($worst, $high)}]
  set spread [expr {max($spread, $high - $low)}]
  if {$low != $high} {
    puts [format "MISS  %-30s %s cycles at banks 0 to 3" $kind [join $values " "]]
    incr misses
  } elseif {$high > $longest} {
    puts [format "MISS  %-30s %d cycles at every bank, above %d" $kind $high $longest]
    incr misses
  } else {
    puts [format "pass  %-30s %d cycles at every bank" $kind $high]
  }
}
if {$worst != [dict get $figures latency_cycles] || $spread != [dict get $figures latency_spread_cycles]} {
  fail "FIGURE lines ($figures) disagree with the per-bank lines (worst $worst, spread $spread)"
}

if {$misses} {
  puts "LATENCY MISSED: $misses kinds of operation unequal or too long"
  exit 1
}
puts "LATENCY MET: [dict size $table] kinds, every bank equal, at most $worst cycles (limit $longest)"
exit 0
