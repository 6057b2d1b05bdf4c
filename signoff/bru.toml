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
