# ============================================================================
# leaf_balance.tcl  Early clock leaves delayed to the mean
# ============================================================================

# The tree builder drives the leaves of a wide branch from one buffer over
# long wires, so leaves near that buffer come early: the free registers
# spread from 278 to 371 ps at SS, and the port registers among them missed
# the skew limit (run bank-final-2's first tree). A leaf whose registers are
# early against the mean of all registers gets delay buffers in front of its
# driver, one for each step of delay, placed beside the driver.
source /opt/signoff/sdc.tcl

set block       [ord::get_db_block]
set step        22e-12
set early_limit 20e-12
set master      [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc leaf_latencies {} {
  set block [ord::get_db_block]
  set leaves {}
  set all {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        continue
      }
      set name [sta::get_full_name $pin]
      regsub {/CLK$} $name {} name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        regsub -all {([\[\]])} $name {\\\1} name
        set inst [$block findInst $name]
      }
      if {$inst eq "NULL"} {
        continue
      }
      set time [dict get $corners slow]
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $time
      lappend all $time
    }
  }
  return [list $leaves [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
}

# With LEAF_PORT_EARLY_PS (the top), the leaves of registers that capture an
# input port stay early by up to that much: the port's minimum input delay of
# 0 counts from the mean, so a capture register clocked at the mean needs
# hold buffers on every input bit (1,320 on msg_* and snap_* after the tree
# of run top-recovery-2), while those paths have some 500 ps of setup to
# spare. Such a leaf that is earlier still is delayed to about 10 ps inside
# the limit. The limit stays under the port-register skew limit of 58.8 ps.
set port_leaves [dict create]
set port_limit ""
if {[info exists ::env(LEAF_PORT_EARLY_PS)] && $::env(LEAF_PORT_EARLY_PS) ne ""} {
  set port_limit [expr {$::env(LEAF_PORT_EARLY_PS) * 1e-12}]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_en}} {
      lappend inputs $port
    }
  }
  foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
    if {[$endpoint is_top_level_port]} {
      continue
    }
    set name [get_full_name [$endpoint instance]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      regsub -all {([\[\]])} $name {\\\1} name
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    dict set port_leaves [[[$inst findITerm CLK] getNet] getName] 1
  }
  utl::info FLW 965 [format "%d leaves clock registers that capture input ports; they may stay up to %.0f ps early." \
    [dict size $port_leaves] $::env(LEAF_PORT_EARLY_PS)]
}

set added 0
set delayed 0
for {set round 1} {$round <= 2} {incr round} {
  lassign [leaf_latencies] leaves mean
  set added_now 0
  dict for {name times} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early [expr {$mean - $leaf_mean}]
    set wanted 0.0
    if {$port_limit ne "" && [dict exists $port_leaves $name]} {
      if {$early <= $port_limit} {
        continue
      }
      set wanted [expr {$port_limit - 10e-12}]
    } elseif {$early <= $early_limit} {
      continue
    }
    set net    [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set leaf_buffer [$driver getInst]
    set input_pin   [$leaf_buffer findITerm A]
    set input_net   [$input_pin getNet]
    lassign [$leaf_buffer getLocation] x y
    set count [expr {int(round(($early - $wanted) / $step))}]
    if {$count < 1} {
      continue
    }
    $input_pin disconnect
    set source $input_net
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $master "leafdelay_${added}"]
      set output [odb::dbNet_create $block "leafdelay_net_${added}"]
      $output setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $output
      set source $output
      incr added
      incr added_now
    }
    $input_pin connect $source
    incr delayed
    utl::info FLW 957 [format "Round %d: leaf %s %.0f ps early at SS, %d buffers ahead of its driver." \
      $round $name [expr {$early * 1e12}] $count]
  }
  if {!$added_now} {
    break
  }
  estimate_parasitics -placement
}
lassign [leaf_latencies] leaves mean
utl::info FLW 958 [format "%d delay buffers on %d early leaves; mean register latency %.0f ps at SS." \
  $added $delayed [expr {$mean * 1e12}]]
