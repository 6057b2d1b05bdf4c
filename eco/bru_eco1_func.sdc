# ============================================================================
# bru_eco1_func.sdc  Functional mode additions of ECO 1
# ============================================================================

# ----------------------------------------------------------------------------
# Counter read strobes
# ----------------------------------------------------------------------------
# The AR ports reach the counters and their clock gates through the read
# decode without a register. Every strobe is gated by axi_phase, which is low
# in the core cycle that ends between two axi_clk edges, and by the divider's
# reset, which is asserted whenever the divider passes consecutive edges. The
# master changes the AR ports only at axi_clk edges, so the ports are sampled
# by the counters at the next axi_clk edge: two core cycles for setup, with
# the hold check at the launching edge. Assertions in the AXI4-Lite slave
# check in every bench run that a strobe comes only in a cycle with axi_phase
# high after one with axi_phase low.
set read_ports [get_ports {s_axi_arvalid s_axi_araddr[*]}]
set_multicycle_path 2 -setup -end -from $read_ports -to [get_clocks core_clk]
set_multicycle_path 1 -hold  -end -from $read_ports -to [get_clocks core_clk]
