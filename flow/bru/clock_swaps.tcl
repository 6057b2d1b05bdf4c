# ============================================================================
# clock_swaps.tcl  Clock buffers one flavour faster on the routed top
# ============================================================================

# Sign-off's port skew read u_decode.spine_data[22] 59.4 ps after the port
# registers' mean at SS (limit 58.8 ps, run release-run-16). It heads scan
# chain 17, whose order puts the latest leaf first, so scan_in[17] makes it
# a port register, and it sits alone behind a split copy of its leaf buffer.
# That buffer goes from LVT to SLVT, which keeps its footprint and wires.
set swaps {
  clkbuf_4_4__f_u_decode.event_clk_split1 BUFx12_ASAP7_75t_SL
}

set block [ord::get_db_block]
foreach {name master_name} $swaps {
  set inst   [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 978 "clock_swaps.tcl: $name or $master_name is not in the database."
  }
  set old [[$inst getMaster] getName]
  $inst swapMaster $master
  utl::info FLW 979 "Clock buffer $name: $old to $master_name."
}
