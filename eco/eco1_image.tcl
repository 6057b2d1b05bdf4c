# ============================================================================
# eco1_image.tcl  Picture of the foot with the ECO's cells marked
# ============================================================================

# Drawn as ImageMagick vector commands: the window around every new cell,
# old cells in grey, the ECO's cells in red, partitions in dark blue
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {![llength $xs]} {
  error "No ECO cell in $::env(LAYOUT_DB)"
}
set margin 10000
set x1 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set y1 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set x2 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set y2 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]

# 10 pixels per um
set scale 0.01
set width  [expr {int(($x2 - $x1) * $scale)}]
set height [expr {int(($y2 - $y1) * $scale)}]
set handle [open $::env(LAYOUT_MVG) w]
puts $handle "viewbox 0 0 $width $height"
puts $handle "fill white rectangle 0 0 $width $height"

proc draw {handle box colour} {
  global x1 y1 x2 y2 scale height
  if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
    return
  }
  set left   [expr {([$box xMin] - $x1) * $scale}]
  set right  [expr {([$box xMax] - $x1) * $scale}]
  set top    [expr {$height - ([$box yMax] - $y1) * $scale}]
  set bottom [expr {$height - ([$box yMin] - $y1) * $scale}]
  puts $handle [format "fill %s rectangle %.1f %.1f %.1f %.1f" $colour $left $top $right $bottom]
}

set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    draw $handle [$inst getBBox] "#203060"
  } elseif {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] && ![string match eco1_* [$inst getName]]} {
    draw $handle [$inst getBBox] "#b0b0b0"
  }
}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} {
    draw $handle [$inst getBBox] "#e02020"
    incr count
  }
}
close $handle
puts "$count ECO cells marked in [expr {($x2 - $x1) / 1000.0}] x [expr {($y2 - $y1) / 1000.0}] um"
