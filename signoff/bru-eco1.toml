# ============================================================================
# bru-eco1.toml  Sign-off configuration of the top with ECO 1
# ============================================================================

include = ["signoff/bru.limits.toml", "signoff/bru_power.toml", "signoff/bru_common.toml",
           "signoff/bru-eco1_frozen.toml"]
name    = "bru-eco1"
design  = "designs/bru-eco1.json"

# Four partitions and their GDS make the top's decks and timing runs long
patience = 2

[files]
synth = "build/bru/results/asap7/bru/eco1/1_synth.v"
odb   = "build/bru/results/asap7/bru/eco1/6_final.odb"
gds   = "build/bru/results/asap7/bru/eco1/6_final.gds"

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
# Frozen layout and the ECO's own targets
# ----------------------------------------------------------------------------
# The removed cells and the new flops are listed in the included frozen
# table, which the ECO stage writes. The estimate before the layout run was
# about 800 added cells and about 1,200 rerouted nets (BRU specification,
# section 12.3).
[[rebuilt]]
committed = "signoff/bru-eco1_frozen.toml"
built     = "build/eco1/bru-eco1_frozen.toml"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1250

[[goal]]
figure = "nets_rerouted"
max    = 2200

# ----------------------------------------------------------------------------
# Hand-off views of the ECO'd top, written by make eco1-views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/eco1/bru.lef"
built     = "build/eco1/views/bru.lef"

[[rebuilt]]
committed = "views/eco1/bru_ss.lib"
built     = "build/eco1/views/bru_ss.lib"

[[rebuilt]]
committed = "views/eco1/bru_ff.lib"
built     = "build/eco1/views/bru_ff.lib"
