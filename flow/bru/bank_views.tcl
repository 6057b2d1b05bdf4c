# ============================================================================
# bank_views.tcl  Partition abstract and timing view, one corner
# ============================================================================

# Environment: BANK_ODB (partition database), BANK_SDC (its functional SDC),
# VIEW_CORNER (slow, fast or typ), VIEW_DIR (output folder), and BANK_SPEF
# (its parasitics at this corner, for a routed partition).
source [file join [file dirname [info script]] .. common m6_plan.tcl]

set corner_tags  [dict create slow SS fast FF typ TT]

# Replace a view only when its text changed, so that the top's flow restarts
# only from the stages that read a changed view
proc install_view {written final} {
  if {[file exists $final]} {
    set old [open $final]
    set new [open $written]
    set same [expr {[read $old] eq [read $new]}]
    close $old
    close $new
    if {$same} {
      file delete $written
      return
    }
  }
  file rename -force $written $final
}
set corner       $::env(VIEW_CORNER)
set library_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set view_dir     $::env(VIEW_DIR)
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Libraries of this corner only
# ----------------------------------------------------------------------------
# One corner a session: with both loaded, every arc of the written model takes
# the slow clock-to-output.
set tag [dict get $corner_tags $corner]
foreach flavour {RVT LVT SLVT} {
  foreach library [lsort [glob $library_dir/asap7sc7p5t_*_${flavour}_${tag}_nldm_2*.lib*]] {
    read_liberty $library
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram_256x64.lib

read_db $::env(BANK_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints without the port driver
# ----------------------------------------------------------------------------
# write_timing_model counts a driving cell on the clock port into every arc,
# so the partition's SDC is read without its set_driving_cell lines.
set handle [open $::env(BANK_SDC)]
set sdc_lines [split [read $handle] "\n"]
close $handle
set kept {}
foreach line $sdc_lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
set stripped_sdc $view_dir/bru_bank_${corner}_views.sdc
set handle [open $stripped_sdc w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $stripped_sdc

# ----------------------------------------------------------------------------
# Parasitics and clocks
# ----------------------------------------------------------------------------
# A routed partition is read with its extracted parasitics and its built
# tree, so the model carries its clock insertion delay. A placed one is read
# with estimates, and with its tree once it has one, for an early start of
# the top.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(BANK_SPEF)] && $::env(BANK_SPEF) ne ""} {
  read_spef $::env(BANK_SPEF)
  set_propagated_clock [all_clocks]
} elseif {[llength [$block getRows]] && [[lindex [$block getInsts] 0] isPlaced]} {
  estimate_parasitics -placement
  if {[llength [get_cells -quiet clkbuf_*]]} {
    set_propagated_clock [all_clocks]
  }
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bru_bank_$corner -cell_name bru_bank $view_dir/bru_bank_$corner.lib.new
install_view $view_dir/bru_bank_$corner.lib.new $view_dir/bru_bank_$corner.lib

# ----------------------------------------------------------------------------
# Abstract with the NIC bands open on M6
# ----------------------------------------------------------------------------
if {$corner ne "slow"} {
  utl::info FLW 911 "Partition views for $corner written to $view_dir."
  exit
}
set raw_lef $view_dir/bru_bank_occupied.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set die    [$block getDieArea]
set units  [$block getDbUnitsPerMicron]
set width  [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]

# M6 obstruction: the die less every band, bands counted from the origin
set open_rects {}
set y_low 0.0
foreach band [nic_bands 0.0 $height] {
  lassign $band bottom top
  if {$bottom > $y_low} {
    lappend open_rects [format "     RECT  0 %.3f %.3f %.3f ;" $y_low $width $bottom]
  }
  set y_low $top
}
if {$y_low < $height} {
  lappend open_rects [format "     RECT  0 %.3f %.3f %.3f ;" $y_low $width $height]
}

set handle [open $raw_lef]
set lef_lines [split [read $handle] "\n"]
close $handle
set written {}
set in_obs 0
set layer ""
foreach line $lef_lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    lappend written $line
    if {$layer eq "M6"} {
      lappend written {*}$open_rects
    }
    continue
  }
  if {$in_obs && $layer eq "M6" && [regexp {^\s*RECT\s} $line]} {
    continue
  }
  lappend written $line
}
set handle [open $view_dir/bru_bank.lef.new w]
puts -nonewline $handle [join $written "\n"]
close $handle
install_view $view_dir/bru_bank.lef.new $view_dir/bru_bank.lef
file delete $raw_lef

# ----------------------------------------------------------------------------
# Table columns for the top's bumps
# ----------------------------------------------------------------------------
# The x ranges of the order-table SRAM columns in the master's frame, so that
# the top puts a bump of each rail over them.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match *way* [$inst getName]]} {
    set box [$inst getBBox]
    lappend columns [list [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]]
  }
}
set columns [lsort -unique -real -index 0 $columns]
if {[llength $columns] != 2} {
  utl::error FLW 912 "Expected two table columns, found: $columns"
}
set handle [open $view_dir/bru_bank_columns.tcl.new w]
puts $handle "set ::bank_table_columns {$columns}"
close $handle
install_view $view_dir/bru_bank_columns.tcl.new $view_dir/bru_bank_columns.tcl
utl::info FLW 911 "Partition views for $corner written to $view_dir."
