# ============================================================================
# bru_bank_base_func.sdc  Bank partition, functional mode, release 1.1's port budgets
# ============================================================================

# The partition's flow (its flow SDC, its mode checks and its threshold-
# voltage ECO) reads this file, so that a clean build reproduces release
# 1.1's partition: a revised budget in the flow changes the placement and the
# repair (BRU design review, P1). It equals bru_bank_func.sdc but for the
# minimum output delay, which release 1.1 held at 0. The partition's
# sign-off, the top's hold pass and flat timing read bru_bank_func.sdc.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off: every scan flop takes D, and every clock gate follows
# its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port is registered at both ends and crosses the die in one cycle:
# the spine's launch register drives req_* at edge 2 for the bank's request
# register at edge 3, and the bank's return register drives ret_* at edge 7
# for the head's merge register at edge 8. The status, counter and credit
# ports are registered the same way. Of the 1,148 ps left after the setup
# uncertainty, the bank keeps 348 ps for a port buffer, about 30 um of wire
# to or from its port register, and setup or clock-to-output. The top gets
# 800 ps for the far register and up to about 400 um of buffered wire. The
# top delivers nothing before the mean clock arrival, so minimum delays are 0.
#
#   period                          1176 ps
#   setup uncertainty                 28 ps
#   bank, port to register           348 ps
#   top, port delay (max)            800 ps
#   top, port delay (min)              0 ps
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 800 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0   [all_inputs -no_clocks]
set_output_delay {*}$outside -max 800 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]

# scan_in is timed in func mode too, since the kit's scan flop checks its
# scan input without a condition on the enable. Its top side starts at the
# top's own scan_in ports, whose budget is 588 ps (specification, section on
# top ports), and reached 823.1 ps in the flat timing of run top-final-8
# (u_bank3 at SS), where the partition's side used 233.8 ps. It gets
# 860 ps, and the partition keeps 288 ps.
set_input_delay  {*}$outside -max 860 [get_ports {scan_in*}]
