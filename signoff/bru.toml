# ============================================================================
# bru.toml  Sign-off configuration of the top level
# ============================================================================

include = ["signoff/bru.limits.toml", "signoff/bru_power.toml", "signoff/bru_common.toml"]
design  = "designs/bru.json"

# Four partitions and their GDS make the top's decks and timing runs long
patience = 2

[files]
synth = "build/bru/results/asap7/bru/base/1_synth.v"
odb   = "build/bru/results/asap7/bru/base/6_final.odb"
gds   = "build/bru/results/asap7/bru/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bru_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bru_shift.sdc"]

# ----------------------------------------------------------------------------
# Release 1.3's own targets
# ----------------------------------------------------------------------------
# Top cell area and unit power, against release-run-10's ECO'd top (4,948.8 um2
# and 165.507 mW), and the mean clock arrival of the top's registers at SS
# (759.5 ps in release 1.1, run top-recovery-0). Flat timing and the own
# checks measure the other targets (BRU specification, section 7.2).
[[goal]]
figure = "cell_area_um2"
max    = 4700

[[goal]]
figure = "power_mw"
max    = 165.507

[[goal]]
figure = "clock_arrival_core_clk_func_SS_ns"
max    = 0.600

# ----------------------------------------------------------------------------
# Power feed points
# ----------------------------------------------------------------------------
# The top's IR analysis is fed on the M8 straps under the bump pads. The flow
# writes the points at the power grid step, and the committed copy must match.
[[rebuilt]]
committed = "signoff/bru_power.toml"
built     = "build/bru/reports/asap7/bru/base/bru_power.toml"

# Hand-off views, written by flow/common/views.tcl (make views)
[[rebuilt]]
committed = "views/bru.lef"
built     = "build/bru/views/bru.lef"

[[rebuilt]]
committed = "views/bru_ss.lib"
built     = "build/bru/views/bru_ss.lib"

[[rebuilt]]
committed = "views/bru_ff.lib"
built     = "build/bru/views/bru_ff.lib"
