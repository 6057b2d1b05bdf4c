# ============================================================================
# bru_bank_base_shift.sdc  Bank partition, shift mode, release 1.1's port budgets
# ============================================================================

# The partition's flow (its flow SDC, its mode checks and its threshold-
# voltage ECO) reads this file, so that a clean build reproduces release
# 1.1's partition: a revised budget in the flow changes the placement and the
# repair (BRU design review, P1). It equals bru_bank_shift.sdc but for the
# minimum output delay, which release 1.1 held at 0. The partition's
# sign-off, the top's hold pass and flat timing read bru_bank_shift.sdc.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is on: every scan flop takes SI, and every clock gate is held
# open by its test enable.
set_case_analysis 1 [get_ports scan_en]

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
# The top's own scan_in budget of 4,000 ps ends at the partitions' scan_in
# pins, so the top's side of a shift path is that budget and its wire: the
# flat timing of run top-final-7 read 4,131.9 ps at FF and 4,181.2 ps at SS
# there. The top gets 4,300 ps on every port, and the partition keeps
# 10,000 - 28 - 4,300 = 5,672 ps. Minimum delays stay 0, as in func mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 4300 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4300 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
