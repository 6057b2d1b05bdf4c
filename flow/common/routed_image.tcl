# ============================================================================
# routed_image.tcl  Pictures of a routed database
# ============================================================================

# Runs without a display (QT_QPA_PLATFORM=offscreen). LAYOUT_VIEW selects
# the picture: "clock" shows cells, macros and the clock nets alone, "top"
# shows the partitions, the spine's cells, signal routing up to M7 and the
# pins, and "top_clock" the top's cells and partitions with its clock nets
# alone, both without the supply straps and bump pads that cover the
# partitions.
read_db $::env(LAYOUT_DB)

# The bump pads cover the partitions: the top's picture leaves them out (the
# database is not written back)
if {$::env(LAYOUT_VIEW) in {top top_clock}} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match bru_bump* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

proc save_routed_image {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  switch $::env(LAYOUT_VIEW) {
    clock {
      foreach layer {M1 M2 M3 M4 M5 M6} {
        gui::set_display_controls "Layers/$layer" visible true
      }
      gui::set_display_controls "Nets/Clock" visible true
      gui::set_display_controls "Shape Types/Routing/*" visible true
    }
    top_clock {
      foreach layer {M2 M3 M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
      }
      gui::set_display_controls "Nets/Clock" visible true
      gui::set_display_controls "Shape Types/Routing/*" visible true
    }
    top {
      foreach layer {M2 M3 M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
      }
      gui::set_display_controls "Nets/Signal" visible true
      gui::set_display_controls "Nets/Clock" visible true
      gui::set_display_controls "Shape Types/Routing/*" visible true
      gui::set_display_controls "Shape Types/Pins" visible true
    }
  }
  gui::fit
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1200}] $::env(LAYOUT_IMAGE)
}

# The display settings apply only inside the GUI's own session
gui::show save_routed_image false
if {![file exists $::env(LAYOUT_IMAGE)]} {
  error "No picture written to $::env(LAYOUT_IMAGE)"
}
