# ============================================================================
# sram_clocks.tcl  SRAM clocks tapped ahead of their registers
# ============================================================================

# The fakeram macros need 50 ps of hold on every input and give their read
# data 218 ps after the clock. Each SRAM's clock is taken from the tree at a
# point that arrives SRAM_CLOCK_LEAD ps (at FF) before the earliest register
# that drives its inputs (the tenth percentile), through buffers of its own
# from the tap. The lead covers the hold time without buffers on the inputs, and the read
# paths gain it.
source /opt/signoff/sdc.tcl

set block     [ord::get_db_block]
set lead      [expr {$::env(SRAM_CLOCK_LEAD) * 1e-12}]
set tolerance 8e-12
set window    25e-12
set buffer_delay 12e-12
set wire_delay   0.3e-12
set least_lead 10e-12

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register latency at the fast corner, midway between early and late
set fast_latency {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    foreach {corner time} $corners {
      if {$corner eq "fast"} {
        dict set fast_latency [sta::get_full_name $pin] $time
      }
    }
  }
}

proc fast_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners fast]} {
      return [dict get $corners fast]
    }
  }
  return ""
}

# Tree nets: outputs of the tree builder's buffers, ahead of any clock gate
proc tree_nets {root} {
  set nets  [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

# Registers whose outputs reach the instance's inputs through logic
proc input_registers {inst} {
  set registers {}
  set seen {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set net   [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
      dict set registers [$source getName] $source
      continue
    }
    if {[[$source getMaster] isBlock]} {
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [dict values $registers]
}

# Distance from a net's nearest pin to a point, and that pin's place
proc net_reach {net x y} {
  set best 1e30
  set place [list $x $y]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set place [list $pin_x $pin_y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set place [list $pin_x $pin_y]
    }
  }
  return [list [ord::dbu_to_microns $best] $place]
}

# A buffer at the tap and repeaters every 40 um towards the clock pin
proc build_tap {index net place pin} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  lassign $place from_x from_y
  lassign [$pin getAvgXY] found to_x to_y
  set length [ord::dbu_to_microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
  set stages [expr {max(1, int(ceil($length / 40.0)))}]
  set input  $net
  set made   {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master sramclk_${index}_$stage]
    set output [odb::dbNet_create $block sramclk_net_${index}_$stage]
    $output setSigType CLOCK
    set x [expr {$from_x + ($to_x - $from_x) * $stage / $stages}]
    set y [expr {$from_y + ($to_y - $from_y) * $stage / $stages}]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lappend made $buffer $output
    set input $output
  }
  $pin connect $input
  return $made
}

proc remove_tap {made pin} {
  $pin disconnect
  foreach {buffer output} $made {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

set tapped 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst   [$block findInst $inst_name]
  set pin    [$inst findITerm clk]
  set sta_pin "[$inst getName]/clk"
  lassign [$pin getAvgXY] found pin_x pin_y

  # Earliest register behind the SRAM's inputs
  # (the tenth percentile: hold repair covers the few early outliers)
  set times {}
  foreach register [input_registers $inst] {
    set clock_name "[$register getName]/CLK"
    regsub -all {\\} $clock_name {} clock_name
    if {[dict exists $fast_latency $clock_name]} {
      lappend times [dict get $fast_latency $clock_name]
    }
  }
  set earliest 1e30
  if {[llength $times]} {
    set times    [lsort -real $times]
    set earliest [lindex $times [expr {[llength $times] / 10}]]
  }
  if {$earliest > 1} {
    utl::error FLW 960 "No register drives SRAM $inst_name."
  }
  set target [expr {$earliest - $lead}]

  # Tap candidates by their driver's arrival, nearest first among equals
  set candidates {}
  foreach net [tree_nets [$block findNet $net_name]] {
    if {[string match sramclk_* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set arrival 0.0
    } else {
      set arrival [fast_arrival "[[$driver getInst] getName]/Y"]
      if {$arrival eq ""} {
        continue
      }
    }
    lassign [net_reach $net $pin_x $pin_y] reach place
    lappend candidates [list $net $arrival $reach $place]
  }

  # Latest tap whose corrected estimate is early enough, nearest among
  # equals. Each trial corrects the estimate by what it measured.
  set tried {}
  set ::sram_correction 0.0
  set done 0
  set fallback ""
  for {set trial 0} {$trial < 12 && !$done} {incr trial} {
    set best ""
    set best_estimate -1
    foreach candidate $candidates {
      lassign $candidate net arrival reach
      if {[dict exists $tried [$net getId]]} {
        continue
      }
      set estimate [expr {$arrival + $buffer_delay + $reach * $wire_delay + $::sram_correction}]
      if {$estimate > $target} {
        continue
      }
      if {$estimate > $best_estimate + 3e-12 ||
          ($estimate > $best_estimate - 3e-12 && $reach < [lindex $best 2])} {
        set best $candidate
        set best_estimate $estimate
      }
    }
    if {$best eq "" && $trial == 0} {
      set best [lindex [lsort -real -index 1 $candidates] 0]
      set best_estimate [expr {[lindex $best 1] + $buffer_delay + [lindex $best 2] * $wire_delay}]
    }
    # Where the measured correction rules out every tap and no tap tried so
    # far leads, the earliest untried tap is tried next. Without it, a far
    # SRAM whose first tap came 54 ps late stopped the flow (FLW-0961).
    if {$best eq "" && ($fallback eq "" || $earliest - [lindex $fallback 1] < $least_lead)} {
      foreach candidate [lsort -real -index 1 $candidates] {
        if {![dict exists $tried [[lindex $candidate 0] getId]]} {
          set best $candidate
          set best_estimate [expr {[lindex $best 1] + $buffer_delay + [lindex $best 2] * $wire_delay}]
          break
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best net arrival reach place
    dict set tried [$net getId] 1
    set made [build_tap $tapped $net $place $pin]
    estimate_parasitics -placement
    set measured [fast_arrival $sta_pin]
    if {$measured eq ""} {
      utl::error FLW 965 "SRAM $inst_name has no clock arrival on [$net getName]."
    }
    utl::info FLW 964 [format "SRAM %s on %s: estimate %.0f ps, measured %.0f ps at FF" $inst_name [$net getName] \
      [expr {$best_estimate * 1e12}] [expr {$measured * 1e12}]]
    set ::sram_correction [expr {$measured - ($best_estimate - $::sram_correction)}]
    if {$measured <= $target + $tolerance && $measured >= $target - $window} {
      set done 1
      break
    }
    if {$fallback eq "" || $measured < [lindex $fallback 1]} {
      set fallback [list $best $measured]
    }
    remove_tap $made $pin
  }

  # Far SRAMs: the earliest tap found, if it still leads
  if {!$done && $fallback ne "" && $earliest - [lindex $fallback 1] >= $least_lead} {
    lassign [lindex $fallback 0] net arrival reach place
    set made [build_tap $tapped $net $place $pin]
    estimate_parasitics -placement
    set measured [fast_arrival $sta_pin]
    utl::warn FLW 966 [format "SRAM %s leads its registers by %.0f ps only; hold repair covers the rest." \
      $inst_name [expr {($earliest - $measured) * 1e12}]]
    set done 1
  }
  if {!$done} {
    utl::error FLW 961 "No tap on the tree brings SRAM $inst_name to [format %.0f [expr {$target * 1e12}]] ps at FF."
  }
  utl::info FLW 962 [format "SRAM %s clocked from %s at %.0f ps (FF), %.0f ps before its earliest register, %.0f um away" \
    $inst_name [$net getName] [expr {$measured * 1e12}] [expr {($earliest - $measured) * 1e12}] $reach]
  incr tapped
}
utl::info FLW 963 "$tapped SRAM clocks tapped ahead of their registers."
