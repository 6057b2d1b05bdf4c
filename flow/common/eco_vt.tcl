# ============================================================================
# eco_vt.tcl  Threshold-voltage ECO on the routed database
# ============================================================================

# Sourced before the final report (PRE_FINAL_REPORT_TCL), on the filled and
# routed database, it mends the last setup and hold misses by swapping cells
# between the kit's threshold-voltage flavours:
#   - setup: a cell of the failing path goes one flavour faster
#     (R to L, L to SL), if no hold path through it falls below the target;
#   - hold: a cell of the failing path goes one flavour slower
#     (SL to L, L to R), if no setup path through it falls below the target.
# The flavours of one cell share their footprint and pins, so neither the
# placement nor the wires change. The final report then writes the database,
# netlist and parasitics again, and the GDS is streamed from them.
#
# Timing is judged as sign-off judges it: one corner and one mode a session,
# with the routed wires extracted by the platform's rules and the sign-off
# SDC read afresh, and the ICGs' clock arcs read as sign-off reads them
# (flow/common/icg_timing.tcl). With two corners loaded in one session, OpenSTA maps the
# fast cells onto the slow library's arcs, and cells whose arcs differ
# between the two (XOR2, XNOR2, HA) took slow delays at the fast corner
# (22 ps for 16 ps on one XNOR2x2). So the hook runs a child session for
# each corner and mode in turn, which reads the swaps so far, takes back
# those that now break the other check, and adds its own. Rounds repeat
# until one changes nothing. Every swap and every reverted one is listed in
# REPORTS_DIR/6_eco.rpt, and the swaps in RESULTS_DIR/6_eco_swaps.tcl.
#
# Settings (environment):
#   ECO_MODES            mode names and their sign-off SDC, as name=file
#   ECO_VIEWS            corner:mode pairs, in the order they are judged
#                        (default slow:func fast:func); setup is judged at
#                        the slow corner only
#   ECO_SETUP_TARGET_PS  setup slack to reach at every endpoint (default 5)
#   ECO_HOLD_TARGET_PS   hold slack to reach at every endpoint (default 5)
#   ECO_ROUNDS           upper bound on the rounds (default 4)
#   ECO_MAX_SWAPS        upper bound on the swaps of one session (default 300)
#   ECO_THREADS          threads of each child session (default 4)
#   ECO_LAYER_RC         layer and resistance pairs set before extraction
#                        (optional)

proc eco_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc eco_fail {text} {
  puts "ERROR eco_vt: $text"
  exit 1
}

proc eco_ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set ::eco_script      [info script]
# The child sessions run the flow's own OpenROAD
set ::eco_openroad    [eco_env OPENROAD_EXE openroad]
set ::eco_setup_target [expr {[eco_env ECO_SETUP_TARGET_PS 5] * 1e-12}]
set ::eco_hold_target  [expr {[eco_env ECO_HOLD_TARGET_PS 5] * 1e-12}]

# Swap list: one line per swap, {instance from to direction}
proc eco_read_swaps {file} {
  set swaps {}
  if {[file exists $file]} {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
        continue
      }
      if {![regexp {^eco_swap (\S+) (\S+) (\S+) (\S+)$} $line -> inst from to direction]} {
        eco_fail "unparsed line in $file: $line"
      }
      lappend swaps [list $inst $from $to $direction]
    }
    close $handle
  }
  return $swaps
}

proc eco_write_swaps {file swaps} {
  set handle [open $file.new w]
  puts $handle "# Threshold-voltage swaps of the routed database, written by flow/common/eco_vt.tcl"
  foreach swap $swaps {
    puts $handle "eco_swap [join $swap { }]"
  }
  close $handle
  file rename -force $file.new $file
}

# ============================================================================
# Child session: extraction of the routed database
# ============================================================================
if {[eco_env ECO_STEP ""] eq "extract"} {
  read_db [eco_env ECO_ODB ""]
  foreach {layer resistance} [eco_env ECO_LAYER_RC ""] {
    set_layer_rc -layer $layer -resistance $resistance
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [eco_env ECO_SPEF ""]
  exit 0
}

# ============================================================================
# Child session: one corner, one mode
# ============================================================================
if {[eco_env ECO_STEP ""] eq "view"} {
  set corner   [eco_env ECO_CORNER ""]
  set mode     [eco_env ECO_MODE ""]
  set sdc      [eco_env ECO_MODE_SDC ""]
  set odb      [eco_env ECO_ODB ""]
  set spef     [eco_env ECO_SPEF ""]
  set swapfile [eco_env ECO_SWAP_FILE ""]
  set forbid   [eco_env ECO_FORBID_FILE ""]
  set logfile  [eco_env ECO_LOG_FILE ""]
  set max_swaps [eco_env ECO_MAX_SWAPS 300]
  set setup_view [expr {$corner eq "slow"}]
  set ::eco_log_handle [open $logfile a]
  proc eco_log {text} {
    puts "eco_vt: $text"
    puts $::eco_log_handle $text
    flush $::eco_log_handle
  }

  set libs [eco_env [string toupper $corner]_LIB_FILES ""]
  if {![llength $libs]} {
    eco_fail "[string toupper $corner]_LIB_FILES is empty"
  }
  suppress_message STA 1212
  source [file join [file dirname $::eco_script] icg_timing.tcl]
  foreach lib $libs {
    read_liberty [icg_timing_library $lib $::env(OBJECTS_DIR)/icg_libs]
  }
  read_db $odb
  read_spef $spef
  # As sign-off reads it: the tree is built, so the SDC's port references
  # are taken from propagated clocks
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # The swaps so far
  set swaps [eco_read_swaps $swapfile]
  foreach swap $swaps {
    lassign $swap inst from to direction
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$to] 0]
  }
  set forbidden {}
  if {[file exists $forbid]} {
    set handle [open $forbid]
    set forbidden [split [string trim [read $handle]] "\n"]
    close $handle
  }
  set changes 0

  # Instances that drive a clock net belong to the tree and keep their cells
  set ::clock_insts [dict create]
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set ::clock_insts [[$iterm getInst] getName] 1
      }
    }
  }

  proc eco_next {master direction} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
      return ""
    }
    set ladder {R L SL}
    set index [lsearch -exact $ladder $flavour]
    set index [expr {$direction eq "faster" ? $index + 1 : $index - 1}]
    if {$index < 0 || $index >= [llength $ladder]} {
      return ""
    }
    set next $base[lindex $ladder $index]
    if {![llength [get_lib_cells -quiet */$next]]} {
      return ""
    }
    return $next
  }

  proc eco_register {master} {
    return [regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram|bru_bank)} $master]
  }

  # Instances along the data part of a path, endpoint first, with the
  # launching register last when the path starts at one
  proc eco_path_insts {path_end} {
    set insts {}
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      if {[$pin is_top_level_port]} {
        break
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[dict exists $::clock_insts $name]} {
        break
      }
      if {[lsearch -exact $insts $name] < 0} {
        lappend insts $name
      }
      if {[eco_register [get_property $inst ref_name]]} {
        break
      }
    }
    return $insts
  }

  proc eco_slack {delay args} {
    # Sorted by slack, so that the worst of all path groups comes first
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
      return 1.0
    }
    return [[lindex $ends 0] slack]
  }

  proc eco_through {inst} {
    return [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"]
  }

  # ---------------------------------------------------------------------------
  # Take back the swaps that break this view's other check
  # ---------------------------------------------------------------------------
  set kept {}
  foreach swap $swaps {
    lassign $swap inst from to direction
    set through [eco_through $inst]
    if {$direction eq "faster"} {
      set slack [eco_slack min -through $through]
      set bad [expr {$slack < $::eco_hold_target}]
      set check hold
    } else {
      set slack [expr {$setup_view ? [eco_slack max -through $through] : 1.0}]
      set bad [expr {$slack < $::eco_setup_target}]
      set check setup
    }
    if {$bad} {
      replace_cell [get_cells $inst] [lindex [get_lib_cells */$from] 0]
      lappend forbidden "$inst $direction"
      incr changes
      eco_log "$corner $mode: took back $inst $from -> $to, $check through it [eco_ps $slack] ps"
    } else {
      lappend kept $swap
    }
  }
  set swaps $kept

  # ---------------------------------------------------------------------------
  # Mend this view's misses
  # ---------------------------------------------------------------------------
  proc eco_try {inst direction endpoint delay setup_view} {
    upvar swaps swaps forbidden forbidden corner corner mode mode
    if {[lsearch -exact $forbidden "$inst $direction"] >= 0} {
      return 0
    }
    set cell [get_cells $inst]
    set master [get_property $cell ref_name]
    set next [eco_next $master $direction]
    if {$next eq ""} {
      return 0
    }
    set through [eco_through $inst]
    if {![llength $through]} {
      return 0
    }
    set other [expr {$delay eq "max" ? "min" : "max"}]
    set judged [expr {$other eq "min" || $setup_view}]
    set other_target [expr {$other eq "min" ? $::eco_hold_target : $::eco_setup_target}]
    set before [eco_slack $delay -to $endpoint]
    set other_before [expr {$judged ? [eco_slack $other -through $through] : 1.0}]
    replace_cell $cell [lindex [get_lib_cells */$next] 0]
    set after [eco_slack $delay -to $endpoint]
    set other_after [expr {$judged ? [eco_slack $other -through $through] : 1.0}]
    if {$after > $before && $other_after >= min($other_target, $other_before)} {
      # A cell swapped back and forth keeps one entry, from its first flavour
      set index [lsearch -index 0 -exact $swaps $inst]
      if {$index >= 0} {
        set first [lindex $swaps $index 1]
        set swaps [lreplace $swaps $index $index]
        if {$first ne $next} {
          lappend swaps [list $inst $first $next $direction]
        }
      } else {
        lappend swaps [list $inst $master $next $direction]
      }
      eco_log [format "%s %s: %-5s %s %s -> %s, %s %s -> %s ps, %s through it %s -> %s ps" \
        $corner $mode [expr {$delay eq "max" ? "setup" : "hold"}] $inst $master $next \
        [get_full_name $endpoint] [eco_ps $before] [eco_ps $after] \
        [expr {$other eq "min" ? "hold" : "setup"}] \
        [expr {$judged ? [eco_ps $other_before] : "-"}] [expr {$judged ? [eco_ps $other_after] : "-"}]]
      return 1
    }
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    return 0
  }

  proc eco_mend {delay target setup_view max_swaps} {
    upvar swaps swaps forbidden forbidden corner corner mode mode changes changes
    set direction [expr {$delay eq "max" ? "faster" : "slower"}]
    set given_up [dict create]
    set made 0
    while {$made < $max_swaps} {
      set ends [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max [sta::time_sta_ui $target] -sort_by_slack]
      set progress 0
      foreach path_end $ends {
        set endpoint [$path_end pin]
        set name [get_full_name $endpoint]
        if {[dict exists $given_up $name]} {
          continue
        }
        foreach inst [eco_path_insts $path_end] {
          if {[eco_try $inst $direction $endpoint $delay $setup_view]} {
            set progress 1
            break
          }
        }
        if {$progress} {
          break
        }
        dict set given_up $name 1
        eco_log "$corner $mode: [expr {$delay eq "max" ? "setup" : "hold"}] $name at [eco_ps [$path_end slack]] ps, no swap helps"
      }
      if {!$progress} {
        break
      }
      incr made
      incr changes
    }
  }

  # Pins over their slew limit, as {pin slack} in the SDC's time unit
  proc eco_slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
        lappend found [list $pin $slack]
      }
    }
    return $found
  }

  # A driver over its slew limit goes one flavour faster, if no hold path
  # through it falls below the target
  proc eco_mend_slew {max_swaps} {
    upvar swaps swaps forbidden forbidden corner corner mode mode changes changes
    set given_up [dict create]
    for {set made 0} {$made < $max_swaps} {incr made} {
      set progress 0
      foreach violator [lsort -real -index 1 [eco_slew_violators]] {
        lassign $violator name slack
        if {[dict exists $given_up $name]} {
          continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
          continue
        }
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} {
          dict set given_up $name 1
          continue
        }
        set inst [get_full_name [get_cells -of_objects $drivers]]
        set master [get_property [get_cells $inst] ref_name]
        set next [eco_next $master faster]
        if {$next eq "" || [dict exists $::clock_insts $inst] || [lsearch -exact $forbidden "$inst faster"] >= 0} {
          dict set given_up $name 1
          eco_log "$corner $mode: slew $name at [format %.1f $slack] ps over, driver $inst $master can't go faster"
          continue
        }
        set through [eco_through $inst]
        set hold_before [eco_slack min -through $through]
        replace_cell [get_cells $inst] [lindex [get_lib_cells */$next] 0]
        set hold_after [eco_slack min -through $through]
        set after ""
        foreach other [eco_slew_violators] {
          if {[lindex $other 0] eq $name} {
            set after [lindex $other 1]
          }
        }
        set better [expr {$after eq "" || $after > $slack}]
        if {$better && $hold_after >= min($::eco_hold_target, $hold_before)} {
          set index [lsearch -index 0 -exact $swaps $inst]
          if {$index >= 0} {
            set first [lindex $swaps $index 1]
            set swaps [lreplace $swaps $index $index]
            lappend swaps [list $inst $first $next faster]
          } else {
            lappend swaps [list $inst $master $next faster]
          }
          eco_log [format "%s %s: slew  %s %s -> %s, %s %.1f -> %s ps over, hold through it %s -> %s ps" \
            $corner $mode $inst $master $next $name $slack [expr {$after eq "" ? "none" : $after}] \
            [eco_ps $hold_before] [eco_ps $hold_after]]
          incr changes
          set progress 1
          break
        }
        replace_cell [get_cells $inst] [lindex [get_lib_cells */$master] 0]
        dict set given_up $name 1
        eco_log "$corner $mode: slew $name at [format %.1f $slack] ps over, no swap helps"
      }
      if {!$progress} {
        break
      }
    }
  }

  if {$setup_view} {
    eco_mend_slew $max_swaps
  }

  set setup_before [expr {$setup_view ? [eco_slack max] : 1.0}]
  set hold_before [eco_slack min]
  if {$setup_view} {
    eco_mend max $::eco_setup_target $setup_view $max_swaps
  }
  eco_mend min $::eco_hold_target $setup_view $max_swaps
  set setup_after [expr {$setup_view ? [eco_slack max] : 1.0}]
  set hold_after [eco_slack min]
  eco_log [format "%s %s: setup %s -> %s ps, hold %s -> %s ps, %d changes, %d swaps in all" \
    $corner $mode [expr {$setup_view ? [eco_ps $setup_before] : "-"}] \
    [expr {$setup_view ? [eco_ps $setup_after] : "-"}] [eco_ps $hold_before] [eco_ps $hold_after] \
    $changes [llength $swaps]]

  eco_write_swaps $swapfile $swaps
  set handle [open $forbid w]
  puts $handle [join [lsort -unique $forbidden] "\n"]
  close $handle
  set handle [open $swapfile.changes w]
  puts $handle $changes
  close $handle
  exit 0
}

# ============================================================================
# Hook: extraction, the rounds of child sessions, then the swaps
# ============================================================================
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set spef     $results/6_eco.spef
set swapfile $results/6_eco_swaps.tcl
set forbid   $results/6_eco_forbidden.txt
set logfile  $reports/6_eco.rpt
set odb      $results/6_1_fill.odb
foreach file [list $swapfile $forbid $logfile] {
  file delete $file
}
if {![file readable $odb]} {
  eco_fail "$odb can't be read"
}
if {![info exists ::env(RCX_RULES)] || ![file readable $::env(RCX_RULES)]} {
  eco_fail "RCX_RULES is not set or can't be read"
}

set modes [dict create]
foreach entry [eco_env ECO_MODES ""] {
  if {![regexp {^([^=]+)=(.+)$} $entry -> name sdc] || ![file readable $sdc]} {
    eco_fail "ECO_MODES entry $entry is not name=readable file"
  }
  dict set modes $name $sdc
}
set views [eco_env ECO_VIEWS "slow:func fast:func"]
foreach view $views {
  lassign [split $view :] corner mode
  if {$corner ni {slow fast} || ![dict exists $modes $mode]} {
    eco_fail "ECO_VIEWS entry $view names no corner slow or fast and mode of ECO_MODES"
  }
}

set handle [open $logfile w]
puts $handle "Threshold-voltage ECO of $::env(DESIGN_NAME), written by flow/common/eco_vt.tcl"
puts $handle "Targets: setup [eco_env ECO_SETUP_TARGET_PS 5] ps, hold [eco_env ECO_HOLD_TARGET_PS 5] ps; views $views"
close $handle

# Extraction reorders the database's wire encoding, and the DEF written from
# it afterwards streamed 14 M2 segments short (run bank-eco-1): extract in a
# child session, so that this session's wires stay as routed.
set ::env(ECO_STEP) extract
set ::env(ECO_ODB)  $odb
set ::env(ECO_SPEF) $spef
if {[catch {exec $::eco_openroad -no_init -no_splash -threads [eco_env ECO_THREADS 4] -exit $::eco_script >@ stdout 2>@ stderr} message]} {
  eco_fail "extraction session failed: $message"
}
if {![file exists $spef]} {
  eco_fail "extraction session wrote no $spef"
}

set threads [eco_env ECO_THREADS 4]
set rounds  [eco_env ECO_ROUNDS 4]
set settled 0
for {set round 1} {$round <= $rounds && !$settled} {incr round} {
  set settled 1
  foreach view $views {
    lassign [split $view :] corner mode
    set ::env(ECO_STEP)        view
    set ::env(ECO_CORNER)      $corner
    set ::env(ECO_MODE)        $mode
    set ::env(ECO_MODE_SDC)    [dict get $modes $mode]
    set ::env(ECO_ODB)         $odb
    set ::env(ECO_SPEF)        $spef
    set ::env(ECO_SWAP_FILE)   $swapfile
    set ::env(ECO_FORBID_FILE) $forbid
    set ::env(ECO_LOG_FILE)    $logfile
    set handle [open $logfile a]
    puts $handle "round $round, $corner $mode"
    close $handle
    file delete $swapfile.changes
    if {[catch {exec $::eco_openroad -no_init -no_splash -threads $threads -exit $::eco_script >@ stdout 2>@ stderr} message]} {
      eco_fail "child session $corner $mode failed: $message"
    }
    if {![file exists $swapfile.changes]} {
      eco_fail "child session $corner $mode wrote no result"
    }
    set handle [open $swapfile.changes]
    set changes [string trim [read $handle]]
    close $handle
    file delete $swapfile.changes
    if {$changes != 0} {
      set settled 0
    }
  }
  unset ::env(ECO_STEP)
}
if {!$settled} {
  eco_fail "the swaps did not settle within $rounds rounds; see $logfile"
}

# The swaps, on the database of this session
set swaps [eco_read_swaps $swapfile]
foreach swap $swaps {
  lassign $swap inst from to direction
  set cell [get_cells -quiet $inst]
  if {![llength $cell]} {
    eco_fail "instance $inst of the swap list is not in the design"
  }
  if {[get_property $cell ref_name] ne $from} {
    eco_fail "instance $inst is [get_property $cell ref_name], not $from"
  }
  replace_cell $cell [lindex [get_lib_cells */$to] 0]
}
file delete $spef
set handle [open $logfile a]
puts $handle "[llength $swaps] swaps applied to the routed database"
close $handle
puts "eco_vt: [llength $swaps] swaps applied to the routed database"
