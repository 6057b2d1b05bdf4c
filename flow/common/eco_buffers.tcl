# ============================================================================
# eco_buffers.tcl  Hold buffers and slew splits on the routed database
# ============================================================================

# Sourced after detailed routing (POST_DETAIL_ROUTE_TCL, through
# route_post.tcl), before fill. Child sessions judge the routed wires one
# corner and one mode at a time, as sign-off does and as eco_vt.tcl does
# later. This session then puts a delay buffer ahead of each register input
# below the hold target whose setup slack at SS can pay for it, and gives the
# far half of the loads of each net over its slew limit a buffer of their
# own. The new cells are legalized with every other cell held, the nets that
# changed lose their wires, and the router runs again with its own arguments.
# Each change is listed in REPORTS_DIR/5_eco_buffers.rpt.
#
# Settings (environment), besides eco_vt.tcl's ECO_MODES and ECO_VIEWS:
#   ECO_BUFFER_HOLD_TARGET_PS   hold slack to reach (default 8)
#   ECO_BUFFER_SETUP_GUARD_PS   setup slack at SS that a hold buffer needs
#                               (default 60)
#   ECO_BUFFER_HOLD_CELL        delay cell (default BUFx2_ASAP7_75t_R)
#   ECO_BUFFER_HOLD_STEP_PS     hold that one such cell adds at FF (default 10)
#   ECO_BUFFER_SLEW_LIMIT_PS    slew that a net must stay under (default 300)
#   ECO_BUFFER_SLEW_CELL        cell for the split loads (default BUFx6f_ASAP7_75t_L)

proc ebuf_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ebuf_fail {text} {
  puts "ERROR eco_buffers: $text"
  exit 1
}

set ::ebuf_script   [info script]
set ::ebuf_openroad [ebuf_env OPENROAD_EXE openroad]

# ============================================================================
# Child session: one corner, one mode
# ============================================================================
# Writes one line a finding: "hold PIN SLACK_PS", "setup PIN SLACK_PS" for
# each pin of ECO_BUFFER_PINS (slow corner only), "slew PIN SLEW_PS".
if {[ebuf_env ECO_STEP ""] eq "buffer_view"} {
  set corner [ebuf_env ECO_CORNER ""]
  set sdc    [ebuf_env ECO_MODE_SDC ""]
  set found  [ebuf_env ECO_BUFFER_FOUND ""]
  set libs   [ebuf_env [string toupper $corner]_LIB_FILES ""]
  if {![llength $libs]} {
    ebuf_fail "[string toupper $corner]_LIB_FILES is empty"
  }
  suppress_message STA 1212
  source [file join [file dirname $::ebuf_script] icg_timing.tcl]
  foreach lib $libs {
    read_liberty [icg_timing_library $lib $::env(OBJECTS_DIR)/icg_libs]
  }
  read_db [ebuf_env ECO_ODB ""]
  read_spef [ebuf_env ECO_SPEF ""]
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set handle [open $found w]
  set target [expr {[ebuf_env ECO_BUFFER_HOLD_TARGET_PS 8] * 1e-12}]

  # Register inputs below the hold target
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max [sta::time_sta_ui $target] -sort_by_slack]
  foreach path_end $ends {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    puts $handle [format "hold %s %.2f" [get_full_name $pin] [expr {[$path_end slack] * 1e12}]]
  }

  # Setup slack of the candidates, at the slow corner
  if {$corner eq "slow"} {
    foreach name [ebuf_env ECO_BUFFER_PINS ""] {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        continue
      }
      set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
      set slack [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 1e6}]
      puts $handle [format "setup %s %.2f" $name $slack]
    }
  }

  # Pins over the slew limit of the ECO, which sits under the libraries'.
  # Only standard-cell pins count, as in sign-off: the SRAM and partition
  # models give their pins no limit.
  set limit [ebuf_env ECO_BUFFER_SLEW_LIMIT_PS 300]
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit_value slew slack]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] && [string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        puts $handle [format "slew %s %.2f" $name $slew]
      }
    }
  }
  close $handle
  exit 0
}

# ============================================================================
# Hook: judge, then buffer and route again
# ============================================================================
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set odb     $results/5_2_route_eco_input.odb
set spef    $results/5_2_route_eco_input.spef
set report  $reports/5_eco_buffers.rpt
set threads [ebuf_env ECO_THREADS 4]
if {![info exists ::ebuf_round]} {
  set ::ebuf_round 1
  file delete $report
}
if {![info exists ::env(RCX_RULES)] || ![file readable $::env(RCX_RULES)]} {
  ebuf_fail "RCX_RULES is not set or can't be read"
}

set modes [dict create]
foreach entry [ebuf_env ECO_MODES ""] {
  if {![regexp {^([^=]+)=(.+)$} $entry -> name sdc] || ![file readable $sdc]} {
    ebuf_fail "ECO_MODES entry $entry is not name=readable file"
  }
  dict set modes $name $sdc
}
set views [ebuf_env ECO_VIEWS "slow:func fast:func"]

set ::report_handle [open $report a]
puts $::report_handle "Hold buffers and slew splits of $::env(DESIGN_NAME) after detailed routing, round $::ebuf_round, written by flow/common/eco_buffers.tcl"
proc ebuf_log {text} {
  puts "eco_buffers: $text"
  puts $::report_handle $text
  flush $::report_handle
}

# Routed database and its extraction, in a child session as eco_vt.tcl does
write_db $odb
set ::env(ECO_STEP) extract
set ::env(ECO_ODB)  $odb
set ::env(ECO_SPEF) $spef
set vt_script [file join [file dirname $::ebuf_script] eco_vt.tcl]
if {[catch {exec $::ebuf_openroad -no_init -no_splash -threads $threads -exit $vt_script >@ stdout 2>@ stderr} message]} {
  ebuf_fail "extraction session failed: $message"
}
if {![file exists $spef]} {
  ebuf_fail "extraction session wrote no $spef"
}

# One child session a view; the slow views read the candidates' setup slack
proc ebuf_view {view modes odb spef pins threads} {
  lassign [split $view :] corner mode
  if {$corner ni {slow fast} || ![dict exists $modes $mode]} {
    ebuf_fail "ECO_VIEWS entry $view names no corner slow or fast and mode of ECO_MODES"
  }
  set found $::env(RESULTS_DIR)/5_eco_buffers_[string map {: _} $view].txt
  file delete $found
  set ::env(ECO_STEP)         buffer_view
  set ::env(ECO_CORNER)       $corner
  set ::env(ECO_MODE_SDC)     [dict get $modes $mode]
  set ::env(ECO_ODB)          $odb
  set ::env(ECO_SPEF)         $spef
  set ::env(ECO_BUFFER_FOUND) $found
  set ::env(ECO_BUFFER_PINS)  $pins
  if {[catch {exec $::ebuf_openroad -no_init -no_splash -threads $threads -exit $::ebuf_script >@ stdout 2>@ stderr} message]} {
    ebuf_fail "child session $view failed: $message"
  }
  if {![file exists $found]} {
    ebuf_fail "child session $view wrote no result"
  }
  set handle [open $found]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set parsed {}
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(hold|setup|slew) (\S+) (-?[0-9.e+]+)$} $line -> kind pin value]} {
      ebuf_fail "unparsed line in $found: $line"
    }
    lappend parsed [list $kind $pin $value]
  }
  return $parsed
}

set hold_worst [dict create]
set slew_worst [dict create]
foreach view $views {
  foreach finding [ebuf_view $view $modes $odb $spef "" $threads] {
    lassign $finding kind pin value
    if {$kind eq "hold" && (![dict exists $hold_worst $pin] || $value < [dict get $hold_worst $pin])} {
      dict set hold_worst $pin $value
    }
    if {$kind eq "slew" && (![dict exists $slew_worst $pin] || $value > [dict get $slew_worst $pin])} {
      dict set slew_worst $pin $value
    }
  }
}
set setup_at [dict create]
if {[dict size $hold_worst]} {
  foreach view $views {
    if {[lindex [split $view :] 0] ne "slow"} {
      continue
    }
    foreach finding [ebuf_view $view $modes $odb $spef [dict keys $hold_worst] $threads] {
      lassign $finding kind pin value
      if {$kind eq "setup" && (![dict exists $setup_at $pin] || $value < [dict get $setup_at $pin])} {
        dict set setup_at $pin $value
      }
    }
  }
}
unset ::env(ECO_STEP)
ebuf_log "Views: $views; [dict size $hold_worst] pins below the hold target, [dict size $slew_worst] pins over the slew limit"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set block  [ord::get_db_block]
set hold_target [ebuf_env ECO_BUFFER_HOLD_TARGET_PS 8]
set setup_guard [ebuf_env ECO_BUFFER_SETUP_GUARD_PS 60]
set hold_cell   [ebuf_env ECO_BUFFER_HOLD_CELL BUFx2_ASAP7_75t_R]
set hold_step   [ebuf_env ECO_BUFFER_HOLD_STEP_PS 10]
set slew_cell   [ebuf_env ECO_BUFFER_SLEW_CELL BUFx6f_ASAP7_75t_L]
foreach cell [list $hold_cell $slew_cell] {
  if {![llength [get_lib_cells -quiet */$cell]]} {
    ebuf_fail "no library cell $cell"
  }
}

# The cell that now drives a pin: insert_buffer may number the name it is given
proc ebuf_driver {pin} {
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    ebuf_fail "no single driver of [get_full_name $pin] after insert_buffer"
  }
  return [get_full_name [get_cells -of_objects $drivers]]
}

# Locations before the edits, so that moved cells can be found after
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set touched [dict create]
set added   {}
set count   0
set clock_split 0
set slew_split  0

global_route -start_incremental

# Hold: delay cells ahead of the register input
foreach pin_name [lsort [dict keys $hold_worst]] {
  set slack [dict get $hold_worst $pin_name]
  set setup [expr {[dict exists $setup_at $pin_name] ? [dict get $setup_at $pin_name] : 1e6}]
  set cells [expr {int(ceil(($hold_target - $slack) / double($hold_step)))}]
  set cells [expr {max(1, min(3, $cells))}]
  # Fewer cells where setup pays for fewer and they still lift the pin to
  # zero. Release 1.6's first route left 20 input registers at -2.1 to
  # -4.3 ps, each with setup for one cell but not for the two of the target.
  set affordable [expr {min($cells, int(floor($setup / double($setup_guard))))}]
  if {$affordable < $cells && $affordable >= 1 && $slack + $affordable * $hold_step >= 0} {
    ebuf_log [format "hold  %s at %.1f ps: setup at SS %.1f ps pays for %d of %d cells" \
      $pin_name $slack $setup $affordable $cells]
    set cells $affordable
  }
  if {$setup < $setup_guard * $cells} {
    ebuf_log [format "hold  %s at %.1f ps: setup at SS %.1f ps, under %d ps for %d cells, left" \
      $pin_name $slack $setup [expr {$setup_guard * $cells}] $cells]
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    ebuf_fail "hold pin $pin_name is not in the design"
  }
  lassign [sta::sta_to_db_pin $pin] iterm
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set index 0} {$index < $cells} {incr index} {
    set net [get_nets -of_objects $pin]
    set name eco_hold_$count
    insert_buffer -buffer_cell $hold_cell -net [get_full_name $net] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    dict set touched [get_full_name $net] 1
    lappend added [ebuf_driver $pin]
    incr count
  }
  ebuf_log [format "hold  %s at %.1f ps, setup at SS %.1f ps: %d x %s" $pin_name $slack $setup $cells $hold_cell]
}

# Slew: the far half of the loads of each net over the limit gets a buffer
set split_nets [dict create]
foreach pin_name [dict keys $slew_worst] {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    continue
  }
  lassign [sta::sta_to_db_pin $pin] iterm
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net_name [[$iterm getNet] getName]
  if {![dict exists $split_nets $net_name] || [dict get $slew_worst $pin_name] > [dict get $split_nets $net_name]} {
    dict set split_nets $net_name [dict get $slew_worst $pin_name]
  }
}
foreach net_name [lsort [dict keys $split_nets]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    ebuf_fail "net $net_name is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    ebuf_log "slew  net $net_name: a supply net, left"
    continue
  }

  # A clock net is left to the tree: splitting one (release-run-13) put its
  # far leaves a buffer later and took the port registers' skew to 63.5 ps,
  # and sizing its driver up brought a whole branch up to 43 ps earlier
  set split_cell $slew_cell
  if {[$net getSigType] eq "CLOCK"} {
    ebuf_log [format "slew  clock net %s at %.1f ps: left to the tree" $net_name [dict get $split_nets $net_name]]
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    ebuf_log "slew  net $net_name: no driving cell, left"
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [$iterm getName] [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
  }
  if {![llength $loads]} {
    ebuf_log "slew  net $net_name: no load, left"
    continue
  }

  # A single load gets a repeater halfway along its wire
  set loads [lsort -integer -index 1 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set sum_x 0
  set sum_y 0
  set far_pins {}
  foreach load $far {
    lassign $load name distance x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend far_pins [get_pins $name]
  }

  # The buffer goes on the way from the driver to the far loads' centre, as
  # far out as the nearest far load. Placed at the centre itself, it left
  # the driver a single long wire to the buffer's input, 406.6 ps at
  # eco_slew_1388961/A (run top-final-10).
  set centre_x [expr {$sum_x / [llength $far]}]
  set centre_y [expr {$sum_y / [llength $far]}]
  set centre_distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
  set reach [lindex [lindex $far 0] 1]
  set fraction 1.0
  if {[llength $loads] == 1} {
    set fraction 0.5
  } elseif {$centre_distance > $reach} {
    set fraction [expr {double($reach) / $centre_distance}]
  }
  set x [expr {round($driver_x + $fraction * ($centre_x - $driver_x))}]
  set y [expr {round($driver_y + $fraction * ($centre_y - $driver_y))}]
  set name eco_slew_$count
  insert_buffer -buffer_cell $split_cell -net [get_full_name [get_nets -of_objects [lindex $far_pins 0]]] -load_pins $far_pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
  dict set touched $net_name 1
  set name [ebuf_driver [lindex $far_pins 0]]
  lappend added $name
  if {[$net getSigType] eq "CLOCK"} {
    [[[$block findInst $name] findITerm Y] getNet] setSigType CLOCK
  }
  ebuf_log [format "slew  net %s at %.1f ps: %d of %d loads behind %s (%s), %.0f%% of the way to their centre" \
    $net_name [dict get $split_nets $net_name] [llength $far] [llength $loads] $name $split_cell [expr {100.0 * $fraction}]]
  incr count
  incr slew_split
}

# ----------------------------------------------------------------------------
# Legalize the new cells, route again
# ----------------------------------------------------------------------------
if {!$count} {
  ebuf_log "No change"
  close $::report_handle
  global_route -end_incremental
  file delete $odb $spef
  return
}

# Every other cell is held, so only the new ones move
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    ebuf_fail "added cell $name is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
ebuf_log "$count cells added, $moved cells moved by legalization, $cleared nets routed again"
global_route -end_incremental
detailed_route {*}$::all_args
close $::report_handle
file delete $odb $spef

# A split net is judged again on its new wires, in a second round
if {($clock_split || $slew_split) && $::ebuf_round == 1} {
  set ::ebuf_round 2
  source $::ebuf_script
}
