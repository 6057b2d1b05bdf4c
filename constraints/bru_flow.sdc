# ============================================================================
# bru_flow.sdc  Top level, implementation constraints
# ============================================================================

source $::env(CONSTRAINTS_DIR)/bru_func.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Each sign-off mode holds scan_en by case analysis, so neither times it. The
# flow leaves it free, so that the shift paths from QN to SI are timed and get
# hold repair. The enable tree spans the die and gets the whole cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Hold between the core and AXI clocks
# ----------------------------------------------------------------------------
# With both corners loaded, OpenSTA gives the divided clock the slow corner's
# latency up to its divider at the fast corner too, so the flow saw hold
# misses of up to 300 ps between the two clocks that do not exist at either
# corner alone, and spent its buffer limit on them (run top-route-1). The
# flow skips those checks; sign-off times them one corner at a time.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
