# ============================================================================
# hold_map.tcl  Where the top's hold buffers sit
# ============================================================================

# Reads the top's routed database and the origins table of top_origins.tcl,
# and follows every chain of hold buffers (cells named hold*) up to the cell
# or port that drives it and down to the pins that it feeds. Each chain is
# counted by its path: from a partition output (by port group) into the top,
# from the top into a partition input (by port group), from a top port, into
# a top port, into the AXI4-Lite registers, from a flop's QN straight into a
# scan input (a scan hop), or between other top cells; and
# by the step that added its buffers (origins.tsv). Writes HOLD_MAP_OUT as a
# table of path, step and buffer count, and prints it. Exits 2 when an input
# can't be read.
# Environment: HOLD_MAP_DB (the routed top), HOLD_MAP_ORIGINS (origins.tsv),
# HOLD_MAP_OUT.

proc fail {text} {
  puts "ERROR hold map: $text"
  exit 2
}
foreach name {HOLD_MAP_DB HOLD_MAP_ORIGINS HOLD_MAP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(HOLD_MAP_DB) $::env(HOLD_MAP_ORIGINS)] {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
}
set step [dict create]
set handle [open $::env(HOLD_MAP_ORIGINS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name cell origin
  if {[string match hold,* $origin]} {
    dict set step $name [string range $origin 6 end]
  }
}
close $handle
if {![dict size $step]} {
  fail "$::env(HOLD_MAP_ORIGINS) names no hold buffer"
}

read_db $::env(HOLD_MAP_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

# The port group of a partition pin or a top port
proc port_group {name} {
  regsub {\[\d+\]$} $name {} name
  foreach {pattern group} {
    ret_data* ret_data ret_valid ret_data req_data* req_data req_valid req_data sts_* sts cnt_* cnt
    scan_in* scan_in scan_out* scan_out s_axi_* s_axi msg_* msg snap_* snap evt_* evt
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return $name
}

# The cell or port that drives a net, through hold buffers
proc source_of {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "top port [port_group [$bterm getName]]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {[is_hold $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[[$inst getMaster] getName] eq "bru_bank"} {
      return "partition [port_group [[$driver getMTerm] getName]]"
    }
    if {[[$driver getMTerm] getName] eq "QN"} {
      return "top flop"
    }
    return "top cell"
  }
}

# The kinds of pin that a net feeds, through hold buffers
proc sinks_of {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found "top port [port_group [$bterm getName]]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_hold $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] getName] eq "bru_bank"} {
        lappend found "partition [port_group [[$iterm getMTerm] getName]]"
      } elseif {[string match u_axi.* [$inst getName]]} {
        lappend found "AXI4-Lite register"
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found "scan input"
      } else {
        lappend found "top cell"
      }
    }
  }
  return [lsort -unique $found]
}

# One row for each chain head: a hold buffer whose input is not a hold buffer
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  if {![dict exists $step [$inst getName]]} {
    fail "[$inst getName] is not a hold buffer of the origins table"
  }
  set from [source_of [[$inst findITerm A] getNet]]
  set to   [join [sinks_of [[$inst findITerm Y] getNet]] ", "]
  if {[string match "partition *" $from]} {
    set path "$from -> top"
  } elseif {[string match "*partition *" $to]} {
    set path "top -> [lindex [regexp -inline {partition \S+} $to] 0]"
  } elseif {[string match "top port *" $from]} {
    set path "$from -> top"
  } elseif {[string match "*top port *" $to]} {
    set path "top -> [lindex [regexp -inline {top port \S+} $to] 0]"
  } elseif {[string match "*AXI4-Lite register*" $to]} {
    set path "top -> AXI4-Lite register"
  } elseif {$from eq "top flop" && $to eq "scan input"} {
    set path "top -> top, scan hop"
  } else {
    set path "top -> top, logic"
  }
  dict incr counts [list $path [dict get $step [$inst getName]]]
  incr total
}
set handle [open $::env(HOLD_MAP_OUT) w]
puts $handle "path\tstep\tbuffers"
foreach key [lsort [dict keys $counts]] {
  lassign $key path added
  puts $handle "$path\t$added\t[dict get $counts $key]"
  puts [format "hold %-40s %-14s %6d" $path $added [dict get $counts $key]]
}
close $handle
puts "hold buffers mapped: $total"
exit 0
