# ============================================================================
# eco1_image.tcl  Picture of the foot with the ECO's cells marked
# ============================================================================

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Window: every new cell, with a margin of 10 um
set xs {}
set ys {}
set count 0
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    gui::highlight_inst [$inst getName] 0
    incr count
  }
}
if {!$count} {
  error "No ECO cell in $::env(LAYOUT_DB)"
}
set margin [ord::microns_to_dbu 10]
set x1 [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$xs] - $margin}]]
set y1 [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$ys] - $margin}]]
set x2 [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] + $margin}]]
set y2 [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

proc save_eco_image {} {
  global x1 y1 x2 y2
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area [list $x1 $y1 $x2 $y2] -resolution [expr {($y2 - $y1) / 1000.0}] $::env(LAYOUT_IMAGE)
}

gui::show save_eco_image false
if {![file exists $::env(LAYOUT_IMAGE)]} {
  error "No picture written to $::env(LAYOUT_IMAGE)"
}
puts "$count ECO cells marked in [format %.1f [expr {$x2 - $x1}]] x [format %.1f [expr {$y2 - $y1}]] um"
