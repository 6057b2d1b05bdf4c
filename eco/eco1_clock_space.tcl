# ============================================================================
# eco1_clock_space.tcl  ECO 1: routed nets kept off the clock nets' sides
# ============================================================================

# Run eco1-6 routed two new nets on the M5 tracks either side of the top's
# clock net to u_bank1 (clknet_leaf_10_clk) for 43 um, and a third one
# track further out. Their coupling raised that net's capacitance from 8.5
# to 16.3 fF and u_bank1's clock arrival by 22 ps at FF, so that ten of
# its inputs came up to 5.3 ps earlier than the partition's budget allows
# in flat timing. These procedures find a routed net's straight wires that
# run beside a clock net's wire on the same layer, within two tracks, for
# a stretch; the stage then routes such nets again with those stretches
# closed to them.

# Straight wires of a net: {layer direction centre low high box}, with
# direction h or v, the centre across the wire and the ends along it
proc clock_space_segments {net min_length} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      set layer [[$shape cget -layer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getDX] >= [$box getDY]} {
        if {[$box getDX] < $min_length} {
          continue
        }
        lappend segments [list $layer h [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax] $rect]
      } else {
        if {[$box getDY] < $min_length} {
          continue
        }
        lappend segments [list $layer v [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] $rect]
      }
    }
  }
  return $segments
}

# Nets among the candidates with a straight wire within two tracks of a
# clock net's wire, side by side for at least min_overlap: a dict from net
# name to the rectangles {layer x1 y1 x2 y2} of those stretches, each the
# net's own wire cut to the side-by-side length
proc clock_space_offenders {block candidates min_overlap} {
  set tech [[$block getDb] getTech]
  set index [dict create]
  set bin [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    foreach segment [clock_space_segments $net $min_overlap] {
      lassign $segment layer direction centre low high
      dict lappend index "$layer,$direction,[expr {$centre / $bin}]" [list [$net getName] $centre $low $high]
    }
  }
  set offenders [dict create]
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach segment [clock_space_segments $net $min_overlap] {
      lassign $segment layer direction centre low high rect
      set reach [expr {2 * [[$tech findLayer $layer] getPitch] + 1}]
      set key_centre [expr {$centre / $bin}]
      foreach shift {-1 0 1} {
        set key "$layer,$direction,[expr {$key_centre + $shift}]"
        if {![dict exists $index $key]} {
          continue
        }
        foreach clock [dict get $index $key] {
          lassign $clock clock_name clock_centre clock_low clock_high
          if {abs($clock_centre - $centre) > $reach} {
            continue
          }
          set from [expr {max($low, $clock_low)}]
          set to   [expr {min($high, $clock_high)}]
          if {$to - $from < $min_overlap} {
            continue
          }
          lassign $rect x1 y1 x2 y2
          if {$direction eq "h"} {
            set cut [list $layer $from $y1 $to $y2]
          } else {
            set cut [list $layer $x1 $from $x2 $to]
          }
          dict lappend offenders $name [list {*}$cut $clock_name]
        }
      }
    }
  }
  return $offenders
}

# The router can stop on a pin without an access point on a net that was
# not touched (DRT-1231). That net loses its wires too and the router runs
# again, at most five times. The pin is named only in the stage's log.
proc eco_detailed_route {route_args log} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    set log_text ""
    if {[file readable $log]} {
      set handle [open $log]
      set log_text [read $handle]
      close $handle
    }
    set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $log_text]
    if {$message ne "DRT-1231" || ![llength $pins] || $attempt == 5} {
      error $message
    }
    lassign [lrange $pins end-2 end] -> inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    utl::warn FLW 1108 "ECO: no access point on $inst_name/$pin_name, net [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
