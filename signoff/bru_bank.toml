# ============================================================================
# bru_bank.toml  Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/bru_bank.limits.toml"
design  = "designs/bru_bank.json"

[files]
synth = "build/bru_bank/results/asap7/bru_bank/base/1_2_yosys.v"
odb   = "build/bru_bank/results/asap7/bru_bank/base/6_final.odb"
gds   = "build/bru_bank/results/asap7/bru_bank/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bru_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bru_bank_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after global placement; each scan_out takes its chain's last flop in place of the RTL's tie"

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------
# Bits 159:144 of the return word are reserved and read as 0. Bits 9:8 hold
# the two low bits of the mixed order ID, which select the bank: the head
# stores the word without them and the merge restores them from the source.
[[allow]]
what   = "constant_output"
names  = ["ret_data[8]", "ret_data[9]", "ret_data[144]", "ret_data[145]", "ret_data[146]", "ret_data[147]", "ret_data[148]", "ret_data[149]", "ret_data[150]", "ret_data[151]", "ret_data[152]", "ret_data[153]", "ret_data[154]", "ret_data[155]", "ret_data[156]", "ret_data[157]", "ret_data[158]", "ret_data[159]"]
reason = "reserved bits 159:144 of the return word, and the bank-select bits 9:8 of the mixed ID, which the head restores from the source"

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------
# Both ends of every partition port are registered and the wire crosses the die
# in one cycle; the top takes 800 ps of it in func mode and 4,300 ps of the
# 10,000 ps scan period in shift mode. The derivation is in the mode's SDC and
# in the specification, section on timing budgets.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# scan_in in func mode: its top side starts at the top's own scan_in ports
# (588 ps of their budget), so the top takes 860 ps of it and the partition
# keeps 288 ps (specification, section on timing budgets).
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.86]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "bru_bank_walk"
text   = ["if (chain_nonempty) begin"]
reason = "The else arm in WALK_SELECT is never taken. The scan selects a set only from the chain flops' non-empty bits, and only a walk pop empties a chain. After a pop the scan restarts above the popped set and reaches it again only after a full turn of the 16 groups, long after the flop is written, so chain_nonempty is always 1 there. The text also matches the if arm on the same line, which every walk takes."

[[coverage.exclude]]
module = "bru_bank_walk"
text   = ["default: begin"]
reason = "phase holds only the seven named codes. Reset and CLEAR load WALK_IDLE and every arm assigns a named code, so code 7 never occurs."

# Hand-off views, written by flow/common/views.tcl (make views)
[[rebuilt]]
committed = "views/bru_bank.lef"
built     = "build/bru_bank/views/bru_bank.lef"

[[rebuilt]]
committed = "views/bru_bank_ss.lib"
built     = "build/bru_bank/views/bru_bank_ss.lib"

[[rebuilt]]
committed = "views/bru_bank_ff.lib"
built     = "build/bru_bank/views/bru_bank_ff.lib"
