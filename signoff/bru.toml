# ============================================================================
# bru.toml  Sign-off configuration of the top level
# ============================================================================

include = ["signoff/bru.limits.toml", "signoff/bru_power.toml"]
design  = "designs/bru.json"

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
# Macros and the hardened partition
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name   = "bru_bank"
lef    = "build/bru/bank_views/bru_bank.lef"
gds    = "build/bru_bank/results/asap7/bru_bank/base/6_final.gds"
lib    = { slow = "build/bru/bank_views/bru_bank_slow.lib", typical = "build/bru/bank_views/bru_bank_typ.lib", fast = "build/bru/bank_views/bru_bank_fast.lib" }
report = "build/signoff/bru_bank/report.json"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after global placement at both levels; each scan_out takes its chain's last flop in place of the RTL's tie"

# ----------------------------------------------------------------------------
# Power feed points
# ----------------------------------------------------------------------------
# The top's IR analysis is fed on the M8 straps under the bump pads. The flow
# writes the points at the power grid step, and the committed copy must match.
[[rebuilt]]
committed = "signoff/bru_power.toml"
built     = "build/bru/reports/asap7/bru/base/bru_power.toml"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------
# The partition's RTL is counted here as well, so its exclusions are repeated
[[coverage.exclude]]
module = "bru_bank_walk"
text   = ["if (chain_nonempty) begin"]
reason = "The else arm in WALK_SELECT is never taken. The scan selects a set only from the chain flops' non-empty bits, and only a walk pop empties a chain. After a pop the scan restarts above the popped set and reaches it again only after a full turn of the 16 groups, long after the flop is written, so chain_nonempty is always 1 there. The text also matches the if arm on the same line, which every walk takes."

[[coverage.exclude]]
module = "bru_bank_walk"
text   = ["default: begin"]
reason = "phase holds only the seven named codes. Reset and CLEAR load WALK_IDLE and every arm assigns a named code, so code 7 never occurs."
