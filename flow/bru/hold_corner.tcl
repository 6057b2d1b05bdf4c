# ============================================================================
# hold_corner.tcl  Hold repair with one corner loaded
# ============================================================================

# With both corners in one session, OpenSTA gives axi_clk the slow corner's
# delays up to its divider at the fast corner too (tests/cases/
# divided_clock_corners: 194 ps for 115 ps), so the flow's two-corner repair
# skips hold between core_clk and axi_clk. This pass repairs hold at one
# corner, as sign-off times it, on the database after the tree. Shift mode
# gets a pass of its own: there every input is timed against scan_clk, so
# the AXI inputs reach the divided clock's registers as a path of one clock,
# which the flow's constraints never show (-36.2 ps at SS, run top-final-2).
set corner $::env(HOLD_CORNER)
set mode   $::env(HOLD_MODE)
set tag    [dict get {slow WC fast BC} $corner]

# Libraries of this corner only, the ICGs' clock arcs without their
# conditions (flow/common/icg_timing.tcl)
source [file join [file dirname [info script]] .. common icg_timing.tcl]
foreach library $::env(${tag}_NLDM_LIB_FILES) {
  read_liberty [icg_timing_library $library $::env(OBJECTS_DIR)/icg_libs]
}
read_liberty $::env(BANK_VIEWS)/bru_bank_$corner.lib
read_db $::env(RESULTS_DIR)/4_cts.odb
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off's constraints of this mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/bru_$mode.sdc

# Flow only: extra hold uncertainty on the AXI4-Lite registers' clock pins
# in the mode that names it (HOLD_FUNC_AXI_UNCERTAINTY or
# HOLD_SHIFT_AXI_UNCERTAINTY, in ps). With the leaves split, routing took
# up to 60 ps of hold from their scan inputs that this pass had left at its
# margin (run top-trial-8); sign-off reads the mode's SDC alone.
set axi_variable HOLD_[string toupper $mode]_AXI_UNCERTAINTY
if {[info exists ::env($axi_variable)] && $::env($axi_variable) ne ""} {
  set axi_clock_pins [get_pins -quiet -hierarchical u_axi.*/CLK]
  if {![llength $axi_clock_pins]} {
    puts "ERROR hold_corner: no clock pin matches u_axi.*/CLK"
    exit 1
  }
  set_clock_uncertainty -hold $::env($axi_variable) $axi_clock_pins
  puts "Hold uncertainty $::env($axi_variable) ps on [llength $axi_clock_pins] AXI4-Lite clock pins in $mode mode (flow only)"
}

# Flow only: extra hold uncertainty on the clock pins of the top's registers
# that capture a partition output, in the mode that names it
# (HOLD_FUNC_PARTITION_UNCERTAINTY or HOLD_SHIFT_PARTITION_UNCERTAINTY, in
# ps). The value replaces the mode's own hold uncertainty at those pins.
# Routing took up to 11.9 ps of hold from the return paths into the head's
# merge FIFO, which run through one placement buffer, and left -1.9 ps
# there after the threshold-voltage ECO (run top-final-5).
set partition_variable HOLD_[string toupper $mode]_PARTITION_UNCERTAINTY
if {[info exists ::env($partition_variable)] && $::env($partition_variable) ne ""} {
  set partitions [get_cells -quiet -filter "ref_name == bru_bank" *]
  set partition_outputs [get_pins -quiet -of_objects $partitions -filter "direction == output"]
  if {![llength $partition_outputs]} {
    puts "ERROR hold_corner: no partition output pin found"
    exit 1
  }
  set capture_clock_pins {}
  foreach endpoint [get_fanout -from $partition_outputs -endpoints_only -flat] {
    if {[$endpoint is_top_level_port]} {
      continue
    }
    set inst [$endpoint instance]
    if {[get_property $inst ref_name] eq "bru_bank"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        dict set capture_clock_pins [get_full_name $pin] 1
      }
    }
  }
  if {![dict size $capture_clock_pins]} {
    puts "ERROR hold_corner: no register captures a partition output"
    exit 1
  }
  set_clock_uncertainty -hold $::env($partition_variable) [get_pins [dict keys $capture_clock_pins]]
  puts "Hold uncertainty $::env($partition_variable) ps on [dict size $capture_clock_pins] clock pins of registers that capture partition outputs in $mode mode (flow only)"
}

# Flow only: extra hold uncertainty on registers whose scan input comes from
# a flop more than HOLD_LONG_HOP_UM away (HOLD_LONG_HOP_UNCERTAINTY, in ps,
# in place of the mode's 8 ps). Detailed routing moved the clock of such hops
# by tens of ps: in run top-recovery-3, two hops from the head to the decode
# through two repair buffers lost about 20 ps of hold after global routing,
# and the threshold-voltage ECO left them at -2.8 and -1.0 ps at FF.
if {[info exists ::env(HOLD_LONG_HOP_UNCERTAINTY)] && $::env(HOLD_LONG_HOP_UNCERTAINTY) ne ""} {
  set block [ord::get_db_block]
  set limit [expr {$::env(HOLD_LONG_HOP_UM) * [$block getDbUnitsPerMicron]}]
  set hop_clocks {}
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
      continue
    }
    # Back through buffers to the flop or port that drives the hop
    set driver [[$scan_input getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set driver [[$input getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
      continue
    }
    lassign [[$driver getInst] getLocation] from_x from_y
    lassign [$inst getLocation] to_x to_y
    if {abs($from_x - $to_x) + abs($from_y - $to_y) > $limit} {
      lappend hop_clocks [get_pins [$inst getName]/CLK]
    }
  }
  if {[llength $hop_clocks]} {
    set_clock_uncertainty -hold $::env(HOLD_LONG_HOP_UNCERTAINTY) $hop_clocks
  }
  puts "Hold uncertainty $::env(HOLD_LONG_HOP_UNCERTAINTY) ps on [llength $hop_clocks] registers whose scan hop is longer than $::env(HOLD_LONG_HOP_UM) um in $mode mode (flow only)"
}

# Flow only: the partitions at their port budgets (HOLD_PARTITION_BUDGET).
# The partition's constraints of this mode count every port's minimum delay
# from the mean clock arrival at its registers: an input's minimum delay is
# the earliest time after that mean at which the top may change it, and an
# output's minimum delay, negated, is the time after that mean before which
# the partition guarantees no change (its own sign-off holds it there). The
# timing model gives the partition's own clock-to-output and hold instead,
# so repair against the model left outputs short of the budget by up to
# 82.4 ps at SS and inputs by 2.9 ps at FF in flat timing (run top-final-7).
# Here each copy's clock-to-output arcs (minimum) take the mean latency at
# this corner plus the guaranteed time, and its hold checks the mean plus
# the input's minimum delay, so the pass repairs the top's side to the
# budget that the partition's sign-off meets; the latest arcs are left alone.
if {[info exists ::env(HOLD_PARTITION_BUDGET)] && $::env(HOLD_PARTITION_BUDGET)} {
  set latency_file $::env(BANK_VIEWS)/bru_bank_$corner.latency.tcl
  if {![file readable $latency_file]} {
    puts "ERROR hold_corner: $latency_file can't be read"
    exit 1
  }
  source $latency_file
  set budget_mean $::bank_mean_latency_ps($corner)
  if {$budget_mean <= 0} {
    puts "ERROR hold_corner: the partition's mean latency at $corner is $budget_mean ps"
    exit 1
  }
  # The minimum port delays of every input and every output, as the
  # partition's sign-off SDC of this mode gives them
  set bank_sdc $::env(CONSTRAINTS_DIR)/bru_bank_$mode.sdc
  if {![file readable $bank_sdc]} {
    puts "ERROR hold_corner: $bank_sdc can't be read"
    exit 1
  }
  set handle [open $bank_sdc]
  set bank_text [read $handle]
  close $handle
  foreach {key pattern} {
    input  {set_input_delay\s+\{\*\}\$outside\s+-min\s+(-?[0-9.]+)\s+\[all_inputs -no_clocks\]}
    output {set_output_delay\s+\{\*\}\$outside\s+-min\s+(-?[0-9.]+)\s+\[all_outputs\]}
  } {
    set values [lmap {whole value} [regexp -all -inline -line -- $pattern $bank_text] {set value}]
    if {[llength $values] != 1} {
      puts "ERROR hold_corner: $bank_sdc gives [llength $values] minimum delays for all ${key}s, expected one"
      exit 1
    }
    set budget_min($key) [lindex $values 0]
  }
  if {[regexp -line {^\s*set_(input|output)_delay\s.*-min\s.*get_ports} $bank_text]} {
    puts "ERROR hold_corner: $bank_sdc gives a port its own minimum delay, which this pass does not read"
    exit 1
  }
  set output_earliest [expr {$budget_mean - $budget_min(output)}]
  set input_hold      [expr {$budget_mean + $budget_min(input)}]

  # Flow only: each input's late budget as a setup check at the copy's pin,
  # so that no hold buffer of this pass takes a port past it. The timing
  # model's setup arcs give the partition's own path instead, which left the
  # north copies' scan_in pins up to 40.4 ps past their budget at SS in the
  # flat timing of run release-run-15 while the full paths met setup. The
  # check requires arrival by the mean latency plus the budget, less
  # PARTITION_LATE_GUARD_PS for the derated capture clock and the
  # partition's own port wire.
  set budget_max_ports {}
  set budget_max_lines 0
  foreach line [split $bank_text "\n"] {
    if {![regexp {^\s*set_input_delay\s.*-max\s} $line]} {
      continue
    }
    incr budget_max_lines
    if {[regexp {^\s*set_input_delay\s+\{\*\}\$outside\s+-max\s+(-?[0-9.]+)\s+\[all_inputs -no_clocks\]\s*$} $line -> value]} {
      set budget_max(default) $value
    } elseif {[regexp {^\s*set_input_delay\s+\{\*\}\$outside\s+-max\s+(-?[0-9.]+)\s+\[get_ports \{([^\}]+)\}\]\s*$} $line -> value patterns]} {
      lappend budget_max_ports $patterns $value
    } else {
      puts "ERROR hold_corner: $bank_sdc: maximum input delay not read: $line"
      exit 1
    }
  }
  if {![info exists budget_max(default)] || $budget_max_lines != 1 + [llength $budget_max_ports] / 2} {
    puts "ERROR hold_corner: $bank_sdc gives no maximum delay for all inputs"
    exit 1
  }
  set top_text [read [set handle [open $::env(CONSTRAINTS_DIR)/bru_$mode.sdc]]]
  close $handle
  set uncertainties [regexp -all -inline -line -- {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s} $top_text]
  if {[llength $uncertainties] != 2} {
    puts "ERROR hold_corner: bru_$mode.sdc gives [expr {[llength $uncertainties] / 2}] setup uncertainties, expected one"
    exit 1
  }
  set setup_uncertainty [lindex $uncertainties 1]
  set period [get_property [get_clocks [dict get {func core_clk shift scan_clk} $mode]] period]
  set ::late_guard $::env(PARTITION_LATE_GUARD_PS)
  # Flow only: the partitions' scan_in pins are held HOLD_SCAN_IN_MARGIN_PS
  # longer. They take the top's chain tails with no logic between, and after
  # routing the north copies were clocked up to 27 ps later at FF than this
  # pass sees, which left scan_in up to 23.5 ps under its budget in flat
  # timing (run top-recovery-4).
  set scan_in_margin 0.0
  if {[info exists ::env(HOLD_SCAN_IN_MARGIN_PS)] && $::env(HOLD_SCAN_IN_MARGIN_PS) ne ""} {
    set scan_in_margin $::env(HOLD_SCAN_IN_MARGIN_PS)
  }
  set annotated_outputs 0
  set annotated_inputs 0
  set ::late_budget [dict create]
  foreach bank [get_cells -filter "ref_name == bru_bank" *] {
    set clock_pin [get_pins [get_full_name $bank]/clk]
    foreach pin [get_pins -of_objects $bank] {
      set name [get_name $pin]
      if {$name in {clk scan_en}} {
        continue
      }
      set arcs 0
      if {[get_property $pin direction] eq "output"} {
        foreach arc_set [get_timing_edges -from $clock_pin -to $pin] {
          incr arcs
        }
        if {$arcs} {
          set_assigned_delay -cell -min -from $clock_pin -to $pin $output_earliest
          incr annotated_outputs
        }
      } else {
        foreach arc_set [get_timing_edges -from $clock_pin -to $pin] {
          incr arcs
        }
        if {$arcs} {
          set hold $input_hold
          if {[string match scan_in* $name]} {
            set hold [expr {$hold + $scan_in_margin}]
          }
          set_assigned_check -hold -from $clock_pin -to $pin $hold
          set late $budget_max(default)
          foreach {patterns value} $budget_max_ports {
            foreach pattern $patterns {
              if {[string match $pattern $name]} {
                set late $value
              }
            }
          }
          set_assigned_check -setup -from $clock_pin -to $pin \
            [expr {$period - $setup_uncertainty - $budget_mean - $late + $::late_guard}]
          dict set ::late_budget [get_full_name $pin] $late
          incr annotated_inputs
        }
      }
    }
  }
  if {!$annotated_outputs || !$annotated_inputs} {
    puts "ERROR hold_corner: budget arcs annotated on $annotated_outputs outputs and $annotated_inputs inputs"
    exit 1
  }
  puts [format "Partition budget: clock-to-output (min) %.1f ps on %d output pins and hold %.1f ps on %d input pins at %s in %s mode, from the mean latency %.1f ps and the minimum delays of %s (flow only)" \
    $output_earliest $annotated_outputs $input_hold $annotated_inputs $corner $mode $budget_mean [file tail $bank_sdc]]
  puts [format "Partition budget: setup at the late budgets less %.1f ps on %d input pins (default %s ps, %s) (flow only)" \
    $::late_guard $annotated_inputs $budget_max(default) $budget_max_ports]
}

# Each copy's inputs against their late budget: the time after the copy's
# mean latency at which each arrives, with the guard
proc report_late_budget {when} {
  if {![info exists ::late_budget]} {
    return
  }
  set worst [dict create]
  set over [dict create]
  dict for {name late} $::late_budget {
    set bank [file dirname $name]
    set slack [get_property [get_pins $name] slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
      continue
    }
    set used [expr {$late - $::late_guard - $slack}]
    if {![dict exists $worst $bank] || $used - $late > [lindex [dict get $worst $bank] 0]} {
      dict set worst $bank [list [expr {$used - $late}] [file tail $name]]
    }
    if {$slack < 0} {
      dict incr over $bank
    }
  }
  dict for {bank found} $worst {
    lassign $found margin pin
    puts [format "Partition late budget %s: %s, worst input %s at %.1f ps from its budget, %d inside the guard" \
      $when $bank $pin $margin [expr {[dict exists $over $bank] ? [dict get $over $bank] : 0}]]
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
report_late_budget before

set buffer_percent 10
if {[info exists ::env(HOLD_MAX_BUFFER_PERCENT)] && $::env(HOLD_MAX_BUFFER_PERCENT) ne ""} {
  set buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $buffer_percent

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_late_budget after
write_db $::env(RESULTS_DIR)/4_cts.odb
