# ============================================================================
# bru_common.toml  Macros, allowances and crossings of every top variant
# ============================================================================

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

# The supply bump pads, cover cells drawn by flow/bru/bump_gds.py
[[macro]]
name = "bru_bump_vdd"
lef  = "flow/bru/bru_bump.lef"
gds  = "build/bru/bru_bump.gds"

[[macro]]
name = "bru_bump_vss"
lef  = "flow/bru/bru_bump.lef"
gds  = "build/bru/bru_bump.gds"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------
# Reserved bits read as 0 and are ignored on input (interface, section 1),
# and the AXI4-Lite slave answers every access with OKAY.
[[allow]]
what   = "constant_output"
names  = ["evt_data[144]", "evt_data[145]", "evt_data[146]", "evt_data[147]", "evt_data[148]", "evt_data[149]", "evt_data[150]", "evt_data[151]", "evt_data[152]", "evt_data[153]", "evt_data[154]", "evt_data[155]", "evt_data[156]", "evt_data[157]", "evt_data[158]", "evt_data[159]", "s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "bits 159:144 of the event word are reserved and read as 0; every AXI4-Lite response is OKAY"

[[allow]]
what   = "unread_input"
names  = ["msg_data[252]", "msg_data[253]", "msg_data[254]", "msg_data[255]", "msg_data[256]", "msg_data[257]", "msg_data[258]", "msg_data[259]", "msg_data[260]", "msg_data[261]", "msg_data[262]", "msg_data[263]", "msg_data[264]", "msg_data[265]", "msg_data[266]", "msg_data[267]", "msg_data[268]", "msg_data[269]", "msg_data[270]", "msg_data[271]", "msg_data[272]", "msg_data[273]", "msg_data[274]", "msg_data[275]", "msg_data[276]", "msg_data[277]", "msg_data[278]", "msg_data[279]", "msg_data[280]", "msg_data[281]", "msg_data[282]", "msg_data[283]", "msg_data[284]", "msg_data[285]", "msg_data[286]", "msg_data[287]",
          "snap_data[188]", "snap_data[189]", "snap_data[190]", "snap_data[191]",
          "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
          "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "reserved bits 287:252 of the message and 191:188 of the snapshot record; AXI address bits 1:0, which word access ignores; the data bits and byte strobes above CONTROL's two bits, the only register bits that a write sets"

# ----------------------------------------------------------------------------
# Reset crossings
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the ports and enter two-flop synchronizers
# on the core clock; the AXI domain's reset is derived from the divider's.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clocks.u_core_reset_sync.stage1"]
modes  = ["func"]
reason = "the core reset is asynchronous at the port and enters the core reset synchronizer only"

[[crossing]]
scheme = "reset"
from   = ["s_axi_aresetn"]
to     = ["u_clocks.u_divider_reset_sync.stage1"]
modes  = ["func"]
reason = "the AXI reset is asynchronous at the port and enters the divider's reset synchronizer only, from which the AXI domain's reset is derived on the core clock"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after global placement at both levels; each scan_out takes its chain's last flop in place of the RTL's tie"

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
