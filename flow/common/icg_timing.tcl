# ============================================================================
# icg_timing.tcl  Run-time copies of the kit's sequential libraries
# ============================================================================

# The kit's ICG cells state their CLK-to-GCLK falling arc only "when
# (ENA) + (!ENA * SE)". With the enable or the test enable held at 1 by case
# analysis, OpenSTA then passes no clock edge through the gate, and every
# register behind it goes untimed: in shift mode, with scan_en at 1, the
# AXI4-Lite registers behind the divider's gate had no clock in the flow's
# sessions, so their input paths were never repaired, while sign-off times
# them (-25.6 ps in top-final-3, -29.7 ps in top-final-4). Sign-off reads
# these arcs without the condition; so do the flow's one-corner sessions,
# from copies written here. The kit's files are not changed.

# Returns the path to read for a library: a copy without those conditions
# for the kit's sequential libraries, the library itself otherwise.
proc icg_timing_library {library directory} {
  if {![string match *SEQ* [file tail $library]]} {
    return $library
  }
  file mkdir $directory
  set name [file rootname [file tail $library]]
  if {[file extension $name] eq ".lib"} {
    set name [file rootname $name]
  }
  set copy [file join $directory $name.icg.lib]
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $library]} {
    return $copy
  }
  set text [exec zcat -f $library]
  set pattern {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
  set count [regsub -all $pattern "$text\n" {\1} text]
  set handle [open $copy.new w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.new $copy
  puts "icg_timing: $count ICG arc conditions left out of [file tail $library]"
  return $copy
}
