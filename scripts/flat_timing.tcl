# ============================================================================
# flat_timing.tcl  Flat timing of the top and its partitions
# ============================================================================

# One OpenSTA session for one mode and one corner, started by flat_timing.sh,
# which sets the FLAT_* variables. Exits 0 when everything is met, 1 on a
# miss and 2 when an input can't be read.

proc setting {name} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc fail {text} {
  puts "ERROR flat timing: $text"
  exit 2
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set mode     [setting FLAT_MODE]
set corner   [setting FLAT_CORNER]
set out_dir  [setting FLAT_OUT]
set ideal    [setting FLAT_IDEAL_CLOCKS]
set stem     $out_dir/${mode}_$corner
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Partition budget
# ----------------------------------------------------------------------------
# Period, uncertainty and port delays as the partition's own SDC states them
set bank_sdc [setting FLAT_BANK_SDC]
if {![file readable $bank_sdc]} {
  fail "partition SDC $bank_sdc can't be read"
}
set handle [open $bank_sdc]
set text [read $handle]
close $handle
set patterns {
  period       {create_clock\s.*-period\s+([0-9.]+)}
  setup_margin {set_clock_uncertainty\s+-setup\s+([0-9.]+)}
  hold_margin  {set_clock_uncertainty\s+-hold\s+([0-9.]+)}
}
set budget [dict create]
foreach {key pattern} $patterns {
  set numbers [lsort -unique [lmap {whole number} [regexp -all -inline -line -- $pattern $text] {set number}]]
  if {[llength $numbers] != 1} {
    fail "$bank_sdc gives [llength $numbers] values for $key ($numbers), expected one"
  }
  dict set budget $key [lindex $numbers 0]
}

# Port delays: one line for every port of a direction (all_inputs -no_clocks
# or all_outputs) gives the default, and a line on get_ports with a list of
# name patterns gives those ports their own value, as a later set_input_delay
# replaces an earlier one. Any other form of a port-delay line fails.
set overrides [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_(input|output)_delay\M} $line]} {
    continue
  }
  if {![regexp {^\s*set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?[0-9.]+)\s+\[(.*)\]\s*(#.*)?$} \
      $line -> direction side value target]} {
    fail "$bank_sdc: port delay line not understood: $line"
  }
  set key ${direction}_$side
  if {$target eq [dict get {input {all_inputs -no_clocks} output all_outputs} $direction]} {
    if {[dict exists $budget $key]} {
      fail "$bank_sdc gives $key twice for every port"
    }
    dict set budget $key $value
  } elseif {[regexp {^get_ports\s+\{?([^\}]*)\}?$} $target -> names]} {
    foreach name $names {
      dict set overrides $key $name $value
    }
  } else {
    fail "$bank_sdc: port delay target not understood: $target"
  }
}
foreach key {input_max input_min output_max output_min} {
  if {![dict exists $budget $key]} {
    fail "$bank_sdc gives no $key for every port"
  }
}

# The budget of one port: its own value where a pattern names it
proc port_limit {key port} {
  global budget overrides
  if {[dict exists $overrides $key]} {
    dict for {pattern value} [dict get $overrides $key] {
      if {[string match $pattern $port]} {
        return $value
      }
    }
  }
  return [dict get $budget $key]
}
puts "Partition budget from $bank_sdc: $budget; own values: $overrides"

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach file [concat [setting FLAT_LIBS] [setting FLAT_TOP_V] [setting FLAT_BANK_V]] {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
}

# The kit's ICG cells state their clock arc only "when (ENA) + (!ENA * SE)",
# and OpenSTA passes no edge through a gate whose SE is held at 1, so in shift
# mode every register behind one would be unclocked. The sequential libraries
# are read from copies without that condition, written beside the results as
# the flow's one-corner sessions write theirs.
source [file join [file dirname [info script]] .. flow common icg_timing.tcl]
foreach lib [setting FLAT_LIBS] {
  read_liberty [icg_timing_library $lib [file join $out_dir icg_libs]]
}
if {[llength [get_lib_cells -quiet */bru_bank]]} {
  fail "a Liberty view of bru_bank is loaded, so the partitions would not be flat"
}

# The partition is linked as a module of its own netlist, not as a view
read_verilog [setting FLAT_BANK_V]
read_verilog [setting FLAT_TOP_V]
if {![link_design bru]} {
  fail "link_design bru failed"
}
set banks [lsort [lmap cell [get_cells -filter "ref_name == bru_bank" *] {get_full_name $cell}]]
if {[llength $banks] != 4} {
  fail "found [llength $banks] bru_bank instances, expected four"
}
if {[llength [get_cells -quiet [lindex $banks 0]/*]] < 1000} {
  fail "[lindex $banks 0] holds no netlist: the partition is not linked flat"
}
puts "Linked bru with [llength [get_cells -hierarchical *]] instances; partitions $banks"

# ----------------------------------------------------------------------------
# Parasitics, constraints, parasitics again
# ----------------------------------------------------------------------------
# The SDC's port budgets take their reference register from the clock
# arrivals, which sign-off reads with the wires, so the SPEF comes first.
# With the SDC read ahead of the SPEF, the layouts of run top-final-10 had
# their budgets count from a partition register at 316.9 ps at FF, against
# a mean of 378.2 ps over all registers, and the message inputs read -15.1
# ps of hold, +22.6 ps with the reference taken after the SPEF. A load set
# after the SPEF is timed wrongly until the SPEF is read again, so it is
# read once more after the SDC.
set top_spef  [setting FLAT_TOP_SPEF]
set bank_spef [setting FLAT_BANK_SPEF]
set annotated 0
proc read_parasitics {} {
  global top_spef bank_spef banks
  foreach file [list $top_spef $bank_spef] {
    if {![file readable $file]} {
      fail "SPEF $file can't be read"
    }
  }
  if {![read_spef $top_spef]} {
    fail "read_spef $top_spef failed"
  }
  foreach bank $banks {
    if {![read_spef -path $bank $bank_spef]} {
      fail "read_spef -path $bank $bank_spef failed"
    }
  }
}
if {$top_spef ne "" || $bank_spef ne ""} {
  read_parasitics
  set annotated 1
}

# After the tree, the budgets count from the mean clock arrival and every clock
# is propagated, as at sign-off
if {!$ideal} {
  set ::clock_tree_built 1
}
foreach sdc [setting FLAT_SDC] {
  if {![file readable $sdc]} {
    fail "$sdc can't be read"
  }
  source $sdc
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

if {$annotated} {
  read_parasitics
}

set unannotated -1
if {$annotated} {
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set handle [open $stem.annotation.rpt w]
  puts $handle $report
  close $handle
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $report -> count names partial]} {
    fail "report_parasitic_annotation gave no count of unannotated drivers"
  }
  if {[llength $names] != $count} {
    fail "report_parasitic_annotation names [llength $names] of its $count unannotated drivers"
  }

  # A driver whose net reaches no load needs no parasitics
  set unannotated {}
  foreach name $names {
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]]} {
      # A pin without a net (the output of a clock tree's dummy load) gives
      # NULL, which names no net and so has no load
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net eq "NULL"} {
        set net {}
      }
    } else {
      fail "unannotated driver $name is neither a port nor a pin"
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  }
  set limit [setting FLAT_MAX_UNANNOTATED]
  puts "Unannotated drivers: [llength $unannotated] with loads, $count in all, $partial in part (at most $limit with loads)"
  if {[llength $unannotated] + $partial > $limit} {
    fail "[expr {[llength $unannotated] + $partial}] loaded drivers lack parasitics, more than $limit: [lrange $unannotated 0 9]"
  }
  set unannotated [expr {[llength $unannotated] + $partial}]
}
if {!$annotated} {
  puts "WARNING flat timing: NO PARASITICS. Wires have no delay, so these figures are not sign-off figures."
}

# ============================================================================
# Slack of the whole design
# ============================================================================
set summary [dict create mode $mode corner $corner ideal_clocks $ideal parasitics $annotated \
  unannotated_drivers $unannotated budget $budget]
set misses {}

foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    fail "no $check slack was found"
  }
  dict set summary ${check}_wns_ps [ps $worst]
  dict set summary ${check}_tns_ps [ps $total]
  puts [format "%-6s worst slack %9s ps, total negative %11s ps" $check [ps $worst] [ps $total]]
  if {$worst < 0} {
    lappend misses "$check slack [ps $worst] ps"
  }
}
report_checks -path_delay max -group_path_count 10 -format end > $stem.setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $stem.hold.rpt

# ============================================================================
# Register clocks
# ============================================================================
# Clock arrival of a rising edge at a register pin; the tags of data paths
# that pass the pin are left out. Both clocks of the partition rise at 0.
proc clock_arrival {pin side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock (prop|ideal)\)} [$path tag]]} {
      continue
    }
    set time [$path arrival]
    if {$found eq ""} {
      set found $time
    } else {
      set found [tcl::mathfunc::$side $found $time]
    }
  }
  $paths finish
  return $found
}

# Every register of both levels must be clocked, the SRAMs included. OpenSTA's
# check_setup -no_clock does not report a register behind a gate that lets no
# edge through, so the clock pins without a clock arrival are counted here.
# The flops' arrivals are kept for each copy's mean latency.
set levels [concat top $banks]
set registers [dict create]
set missing [dict create]
set latencies [dict create]
foreach level $levels {
  dict set registers $level 0
  dict set missing $level 0
  dict set latencies $level {}
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level top
  foreach bank $banks {
    if {[string match $bank/* $name]} {
      set level $bank
      break
    }
  }
  dict incr registers $level
  set early [clock_arrival $pin min]
  set late  [clock_arrival $pin max]
  if {$early eq "" || $late eq ""} {
    dict incr missing $level
    lappend unclocked $name
    continue
  }
  if {![regexp {^(ICG|fakeram)} [[[$pin instance] cell] name]]} {
    dict lappend latencies $level [expr {($early + $late) / 2.0}]
  }
}

set handle [open $stem.unclocked.rpt w]
puts $handle [join $unclocked "\n"]
close $handle
set total [tcl::mathop::+ {*}[dict values $registers]]
set counts [lmap level $levels {format "%s %d of %d" $level [dict get $missing $level] [dict get $registers $level]}]
dict set summary registers $total
dict set summary unclocked_registers [llength $unclocked]
puts "clocks unclocked registers: [llength $unclocked] of $total ([join $counts {, }])"
if {[llength $unclocked]} {
  puts "FAIL $mode $corner: [llength $unclocked] registers unclocked: [lrange $unclocked 0 4]"
  lappend misses "[llength $unclocked] registers unclocked"
}

# ============================================================================
# Partition port budgets
# ============================================================================
# Each port's delay on the top's side, in the terms of the partition's SDC:
# counted from the mean clock arrival at the copy's own registers. Inputs are
# measured at the first leaf pins inside the partition, outputs at their
# driver inside it, so the partition's few microns of port wire count against
# the top.

# Partition pins other than the clock
set boundary {}
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    if {[get_property $pin direction] ne "internal" && [get_name $pin] ne "clk"} {
      lappend boundary $pin
    }
  }
}

# Latest or earliest data arrival at a leaf pin
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
  if {$path eq "NULL" || abs([$path arrival]) > 1e-3} {
    return ""
  }
  return [$path arrival]
}

# Required time from the worst slack path: late paths need arrival plus
# slack, early ones arrival less slack. The pin's slack property is read
# first because it makes OpenSTA compute the required times that the path
# reports.
proc required {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    return ""
  }
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
  if {$path eq "NULL" || abs([$path arrival]) > 1e-3 || abs([$path slack]) > 1e-3} {
    return ""
  }
  if {$side eq "max"} {
    return [expr {[$path arrival] + [$path slack]}]
  }
  return [expr {[$path arrival] - [$path slack]}]
}

# Clock arrival at a partition's clock pin, midway between early and late. The
# pin is hierarchical in the flat netlist, so the arrival is read at the
# first leaf pins that its net reaches inside the partition (the earliest).
proc ::flat_clock_pin {name} {
  set found ""
  set bank [file dirname $name]
  set pins [[get_nets -of_objects [get_pins $name]] connected_pin_iterator]
  while {[$pins has_next]} {
    set leaf [$pins next]
    if {![string match $bank/* [get_full_name $leaf]] || [get_property $leaf is_hierarchical] ||
        [get_property $leaf direction] ne "input"} {
      continue
    }
    set early [clock_arrival $leaf min]
    set late  [clock_arrival $leaf max]
    if {$early ne "" && $late ne ""} {
      set time [expr {($early + $late) / 2.0}]
      if {$found eq "" || $time < $found} {
        set found $time
      }
    }
  }
  $pins finish
  if {$found eq ""} {
    fail "no clock arrival inside $bank on the net of $name"
  }
  return $found
}

# Mean clock arrival at the copy's flops, over every one of them once none is
# unclocked. OpenSTA carries wire delay along an ideal clock's net too, but
# times the registers at the ideal latency, which no SDC here sets.
proc mean_latency {bank} {
  if {$::ideal} {
    return 0.0
  }
  set times [dict get $::latencies $bank]
  if {![llength $times]} {
    fail "no clocked register found in $bank"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set unit [sta::time_ui_sta 1.0]
set period       [expr {[dict get $budget period] * $unit}]
set setup_margin [expr {[dict get $budget setup_margin] * $unit}]
set hold_margin  [expr {[dict get $budget hold_margin] * $unit}]

set copies [dict create]
set table [open $stem.ports.tsv w]
puts $table "copy\tport\tdirection\tlatency_ps\tused_max_ps\tbudget_max_ps\tused_min_ps\tbudget_min_ps\tstate"
set untimed {}
set constant {}
foreach bank $banks {
  set latency [mean_latency $bank]
  set worst_max ""
  set worst_min ""
  set over 0
  set measured 0
  foreach port $boundary {
    if {![string match $bank/* [get_full_name $port]]} {
      continue
    }
    set direction [get_property $port direction]
    set inside {}
    set pins [[get_nets -of_objects $port] connected_pin_iterator]
    while {[$pins has_next]} {
      set leaf [$pins next]
      if {[string match $bank/* [get_full_name $leaf]] && ![get_property $leaf is_hierarchical]} {
        lappend inside $leaf
      }
    }
    $pins finish
    set used_max ""
    set used_min ""
    if {$direction eq "input"} {
      foreach leaf $inside {
        set late  [arrival $leaf max]
        set early [arrival $leaf min]
        if {$late ne ""} {
          set used_max [expr {$used_max eq "" ? $late - $latency : max($used_max, $late - $latency)}]
        }
        if {$early ne ""} {
          set used_min [expr {$used_min eq "" ? $early - $latency : min($used_min, $early - $latency)}]
        }
      }
      set limit_max [port_limit input_max [get_name $port]]
      set limit_min [port_limit input_min [get_name $port]]
    } elseif {$direction eq "output"} {
      foreach leaf $inside {
        if {[get_property $leaf direction] ne "output"} {
          continue
        }
        set late  [required $leaf max]
        set early [required $leaf min]
        if {$late ne ""} {
          set used_max [expr {$period + $latency - $setup_margin - $late}]
        }
        if {$early ne ""} {
          set used_min [expr {$latency + $hold_margin - $early}]
        }
      }
      set limit_max [port_limit output_max [get_name $port]]
      set limit_min [port_limit output_min [get_name $port]]
    } else {
      fail "[get_full_name $port] is $direction"
    }
    # A pin held by case analysis or a tie cell has no path and is listed as
    # constant, not as untimed
    if {$used_max eq "" && $used_min eq ""} {
      set state untimed
      foreach leaf $inside {
        if {[sta::pin_sim_logic_value $leaf] in {0 1}} {
          set state constant
          break
        }
      }
      if {$state eq "constant"} {
        lappend constant [get_full_name $port]
      } else {
        lappend untimed [get_full_name $port]
      }
      puts $table "$bank\t[get_name $port]\t$direction\t[ps $latency]\t\t$limit_max\t\t$limit_min\t$state"
      continue
    }
    incr measured
    set state met
    if {$used_max ne ""} {
      set used_max [ps $used_max]
      if {$worst_max eq "" || $used_max > $worst_max} {
        set worst_max $used_max
      }
      if {$used_max > $limit_max} {
        set state over
      }
    }
    if {$used_min ne ""} {
      set used_min [ps $used_min]
      if {$worst_min eq "" || $used_min < $worst_min} {
        set worst_min $used_min
      }
      if {$used_min < $limit_min} {
        set state over
      }
    }
    if {$state eq "over"} {
      incr over
    }
    puts $table "$bank\t[get_name $port]\t$direction\t[ps $latency]\t$used_max\t$limit_max\t$used_min\t$limit_min\t$state"
  }
  if {!$measured} {
    fail "no port of $bank has a timed path"
  }
  set flops [llength [dict get $latencies $bank]]
  dict set copies $bank mean_latency_ps [ps $latency]
  dict set copies $bank mean_latency_flops $flops
  dict set copies $bank ports_measured $measured
  dict set copies $bank ports_over_budget $over
  dict set copies $bank worst_used_max_ps $worst_max
  dict set copies $bank worst_used_min_ps $worst_min
  puts [format "budget %s: %d ports, %d over, most used late %s ps, least early %s ps (clock %s ps over %d flops)" \
    $bank $measured $over $worst_max $worst_min [ps $latency] $flops]
  if {$over} {
    lappend misses "$bank has $over ports over the partition budget"
  }
}
close $table
dict set summary untimed_ports [llength $untimed]
dict set summary constant_ports [llength $constant]
puts "budget untimed ports: [llength $untimed], constant: [llength $constant]"
if {[llength $untimed]} {
  puts "FAIL $mode $corner: [llength $untimed] partition pins untimed: [lrange $untimed 0 4]"
  lappend misses "[llength $untimed] partition pins untimed"
}

# ============================================================================
# Clock insertion
# ============================================================================
# The core clock's arrival at each register's clock pin, midway between early
# and late, as mean_latency counts it: the top's own registers (the spine,
# clock gates and SRAMs left out) by their mean and their 5th and 95th
# percentile, and each copy's registers by their mean and its offset from
# the top's. The flop-weighted mean of the copies' offsets moves the mean of
# all registers, from which the top's port budgets count. The limits are the
# top's clock targets (BRU specification, section on the top's clock tree);
# FLAT_INSERTION_LIMITS gives them as "top copy weighted" in ps. They are
# measured and judged in func mode, on core_clk, and not in shift mode, where
# the clock tree is the same.
proc clock_name {pin} {
  set names {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[regexp {\(clock (prop|ideal)\)} $tag]} {
      foreach clock $::flat_clock_names {
        if {[regexp "(^|\\s)[string map {. \\.} $clock](\\s|$)" $tag]} {
          lappend names $clock
        }
      }
    }
  }
  $paths finish
  return [lsort -unique $names]
}

set ::flat_clock_names [lmap clock [all_clocks] {get_name $clock}]
if {!$ideal && $mode eq "func"} {
  lassign [setting FLAT_INSERTION_LIMITS] limit_top limit_copy limit_weighted
  foreach value [list $limit_top $limit_copy $limit_weighted] {
    if {![string is double -strict $value]} {
      fail "FLAT_INSERTION_LIMITS is not three numbers: [setting FLAT_INSERTION_LIMITS]"
    }
  }
  set core_clock core_clk
  set top_times {}
  set copy_times [dict create]
  foreach bank $banks {
    dict set copy_times $bank {}
  }
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^(ICG|fakeram)} [[[$pin instance] cell] name]]} {
      continue
    }
    set name [get_full_name $pin]
    set owner ""
    foreach bank $banks {
      if {[string match $bank/* $name]} {
        set owner $bank
        break
      }
    }
    if {[clock_name $pin] ne [list $core_clock]} {
      continue
    }
    set early [clock_arrival $pin min]
    set late  [clock_arrival $pin max]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set time [expr {($early + $late) / 2.0}]
    if {$owner eq ""} {
      lappend top_times $time
    } else {
      dict lappend copy_times $owner $time
    }
  }
  if {[llength $top_times] < 100} {
    fail "only [llength $top_times] top registers on $core_clock were found"
  }
  set sorted [lsort -real $top_times]
  set count  [llength $sorted]
  set top_mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  set p5  [lindex $sorted [expr {int(floor(0.05 * ($count - 1)))}]]
  set p95 [lindex $sorted [expr {int(ceil(0.95 * ($count - 1)))}]]
  dict set summary top_registers $count
  dict set summary top_mean_insertion_ps [ps $top_mean]
  dict set summary top_p5_insertion_ps [ps $p5]
  dict set summary top_p95_insertion_ps [ps $p95]
  puts [format "insertion top's registers on %s: %d, mean %s ps, 5th to 95th percentile %s to %s ps (limit %s ps)" \
    $core_clock $count [ps $top_mean] [ps $p5] [ps $p95] $limit_top]
  if {[sta::time_sta_ui $top_mean] > $limit_top} {
    lappend misses "top's registers' mean insertion [ps $top_mean] ps over $limit_top ps"
  }
  set weighted 0.0
  set weighted_count 0
  foreach bank $banks {
    set times [dict get $copy_times $bank]
    if {[llength $times] < 100} {
      fail "only [llength $times] registers on $core_clock were found in $bank"
    }
    set mean   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset [expr {$mean - $top_mean}]
    set pin_times [::flat_clock_pin $bank/clk]
    dict set copies $bank registers [llength $times]
    dict set copies $bank clock_pin_ps [ps $pin_times]
    dict set copies $bank register_mean_ps [ps $mean]
    dict set copies $bank offset_ps [ps $offset]
    set weighted [expr {$weighted + $offset * [llength $times]}]
    incr weighted_count [llength $times]
    puts [format "insertion %s: clock pin %s ps, %d registers, mean %s ps, offset %s ps (limit %s ps)" \
      $bank [ps $pin_times] [llength $times] [ps $mean] [ps $offset] $limit_copy]
    if {abs([sta::time_sta_ui $offset]) > $limit_copy} {
      lappend misses "$bank registers [ps $offset] ps from the top's, over $limit_copy ps"
    }
  }
  set weighted [expr {$weighted / $weighted_count}]
  dict set summary copies_weighted_offset_ps [ps $weighted]
  puts [format "insertion copies' flop-weighted mean offset %s ps over %d registers (limit %s ps)" \
    [ps $weighted] $weighted_count $limit_weighted]
  if {abs([sta::time_sta_ui $weighted]) > $limit_weighted} {
    lappend misses "copies' flop-weighted mean offset [ps $weighted] ps, over $limit_weighted ps"
  }
}

# Searches with -from, -to or -through leave a filter behind, which spoils
# the arrival and required times read above, so those searches come after.

# ============================================================================
# Paths across a partition boundary
# ============================================================================
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "no $check path crosses a partition boundary"
  }
  sta::redirect_file_begin $stem.boundary_$check.rpt
  sta::report_path_ends $paths
  sta::redirect_file_end
  set worst [lindex $paths 0]
  dict set summary boundary_${check}_wns_ps [ps [$worst slack]]
  dict set summary boundary_${check}_endpoint [get_full_name [$worst pin]]
  puts [format "%-6s worst across a boundary %9s ps at %s" $check [ps [$worst slack]] [get_full_name [$worst pin]]]
}

# ============================================================================
# Partition-internal paths, each copy
# ============================================================================
# One set of partition constraints must hold in every placed context, the
# mirrored copies included
foreach bank $banks {
  set cells [get_cells $bank/*]
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -from $cells -to $cells -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      fail "no $check path inside $bank"
    }
    set worst [lindex $paths 0]
    dict set copies $bank internal_${check}_ps [ps [$worst slack]]
    puts [format "copy   %s internal %-5s %9s ps at %s" $bank $check [ps [$worst slack]] [get_full_name [$worst pin]]]
    if {[$worst slack] < 0} {
      lappend misses "$bank internal $check [ps [$worst slack]] ps"
    }
  }
}

# ============================================================================
# Result
# ============================================================================
proc json {value} {
  if {[string is double -strict $value]} {
    return $value
  }
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}
set fields {}
dict for {key value} $summary {
  if {$key eq "budget"} {
    set inner [lmap {name number} $value {format "\"%s\": %s" $name [json $number]}]
    lappend fields "  \"$key\": {[join $inner {, }]}"
  } else {
    lappend fields "  \"$key\": [json $value]"
  }
}
set inner {}
dict for {bank values} $copies {
  lappend inner "    \"$bank\": {[join [lmap {name number} $values {format "\"%s\": %s" $name [json $number]}] {, }]}"
}
lappend fields "  \"copies\": {\n[join $inner ",\n"]\n  }"
lappend fields "  \"misses\": \[[join [lmap miss $misses {json $miss}] {, }]\]"
set handle [open $stem.json w]
puts $handle "{\n[join $fields ",\n"]\n}"
close $handle

if {[llength $misses]} {
  puts "RESULT $mode $corner MISSED: [join $misses {; }]"
  exit 1
}
puts "RESULT $mode $corner MET"
exit 0
