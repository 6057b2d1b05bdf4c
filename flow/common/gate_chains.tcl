# ============================================================================
# gate_chains.tcl  Delay chains ahead of clock gates cut to length
# ============================================================================

# The tree builder balances a clock gate as if its branch had the depth of
# the deepest one, and put 22 delay buffers ahead of the AXI divider: the
# AXI registers were clocked 400 ps after the core's (run top-route-1). A
# gate whose registers are late by more than 50 ps is moved up its chain of
# single-load delay buffers, one buffer for each 24.5 ps of lateness (one
# BUFx12 at SS), and the buffers left without a load are removed.
source /opt/signoff/sdc.tcl

set block      [ord::get_db_block]
set step_delay 24.5e-12
set lateness   50e-12

proc gate_registers {gate} {
  set registers {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $name]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[regexp {^(SDF|DFF)} $name]} {
        lappend registers "[[$iterm getInst] getName]/CLK"
      }
    }
  }
  return $registers
}

# Register latencies at the slowest corner, by pin name, against the median
# of all registers. The gates are moved in rounds, with the latencies
# measured again after each, until none is late.
proc register_latencies {} {
  set latency {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set latency [sta::get_full_name $pin] [tcl::mathfunc::max {*}[dict values $corners]]
    }
  }
  return $latency
}

set moved 0
for {set round 1} {$round <= 4} {incr round} {
  set latency   [register_latencies]
  set sorted    [lsort -real [dict values $latency]]
  set reference [lindex $sorted [expr {[llength $sorted] / 2}]]
  set moved_now 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set times {}
    foreach pin [gate_registers $gate] {
      regsub -all {\\} $pin {} pin
      if {[dict exists $latency $pin]} {
        lappend times [dict get $latency $pin]
      }
    }
    if {![llength $times]} {
      continue
    }
    set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $reference}]
    if {$late <= $lateness} {
      continue
    }

    # Walk up the chain of single-load delay buffers
    set steps     [expr {max(1, int(round($late / $step_delay)))}]
    set clock_pin [$gate findITerm CLK]
    set net       [$clock_pin getNet]
    set skipped   {}
    while {[llength $skipped] < $steps} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      if {![string match delaybuf_* [$buffer getName]] || [llength [$net getITerms]] != 2} {
        break
      }
      lappend skipped $buffer
      set net [[$buffer findITerm A] getNet]
    }
    if {![llength $skipped]} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $net
    foreach buffer $skipped {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    incr moved_now
    utl::info FLW 926 [format "Round %d: clock gate %s %.0f ps late, %d of its delay buffers removed." \
      $round [$gate getName] [expr {$late * 1e12}] [llength $skipped]]
  }
  incr moved $moved_now
  if {!$moved_now} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 927 "$moved moves of clock gates up their delay chains."
