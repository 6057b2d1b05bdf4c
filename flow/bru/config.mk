# ============================================================================
# config.mk  ORFS configuration of the top
# ============================================================================

export DESIGN_NAME           = bru
export DESIGN_NICKNAME       = bru
export PLATFORM              = asap7

BRU_FLOW                    := $(BRU_ROOT)/flow/bru
export FLOW_COMMON           = $(BRU_ROOT)/flow/common

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The partition is a black box: its ports come from its Liberty view, so
# neither its RTL nor the SRAM wrappers are read.
BRU_PACKAGE                 ?= $(BRU_ROOT)/rtl/bru_pkg.sv
BRU_RTL                     ?= $(filter-out $(BRU_PACKAGE) $(BRU_ROOT)/rtl/bru_bank% $(BRU_ROOT)/rtl/bru_sram_%, \
                                 $(sort $(wildcard $(BRU_ROOT)/rtl/bru*.sv)))
export VERILOG_FILES         = $(BRU_PACKAGE) $(BRU_RTL)
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_BLACKBOXES      = bru_bank
export SDC_FILE              = $(BRU_ROOT)/constraints/bru_flow.sdc

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# Written from the placed partition by bank_views.tcl
BANK_VIEWS                  ?= $(BRU_ROOT)/build/bru/bank_views
export BANK_VIEWS
export BANK_LEF              = $(BANK_VIEWS)/bru_bank.lef
export ADDITIONAL_LEFS       = $(BANK_LEF) $(BRU_FLOW)/bru_bump.lef

# The routed partition and the bump pads go into the merged GDS
# (bump_gds.py draws the pads)
export ADDITIONAL_GDS        = $(BRU_ROOT)/build/bru_bank/results/asap7/bru_bank/base/6_final.gds \
                               $(BRU_ROOT)/build/bru/bru_bump.gds
export ADDITIONAL_LIBS       = $(BANK_VIEWS)/bru_bank_slow.lib

# Setup is repaired at SS and hold at FF, with the partition's view of each
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/bru_bank_slow.lib
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/bru_bank_fast.lib
export HOLD_SLACK_MARGIN     = 10

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The partition's settings: mapped at SS, no adder map, no ABC in the coarse
# passes, flops and clock buffers in the first flavour.
export CORNER                = WC
export ASAP7_USE_VT          = LVT RVT SLVT
export SYNTH_ARGS            = -noabc
export ADDER_MAP_FILE        =
export SYNTH_MEMORY_MAX_BITS = 8192
export POST_SYNTH_TCL        = $(BRU_FLOW)/synth_post.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline and rows follow the partition's size (outline.tcl)
export DIE_AREA              = $(shell tclsh $(BRU_FLOW)/outline.tcl $(BANK_LEF) die)
export CORE_AREA             = $(shell tclsh $(BRU_FLOW)/outline.tcl $(BANK_LEF) core)
export POST_FLOORPLAN_TCL    = $(BRU_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL   = $(BRU_FLOW)/partitions.tcl
export IO_CONSTRAINTS        = $(BRU_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X     = 2.0
export MACRO_ROWS_HALO_Y     = 2.0
export PDN_TCL               = $(BRU_FLOW)/pdn.tcl
export POST_PDN_TCL          = $(BRU_FLOW)/pdn_post.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(BRU_FLOW)/global_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The partitions' views carry their insertion delay, which the tree builder
# balances against the spine's registers. Port budgets count from the built
# tree, so repair waits for the SDC in the post-tree hook.
# The flow SDCs add to the sign-off SDCs, which they find here
export CONSTRAINTS_DIR        = $(BRU_ROOT)/constraints
export BRU_FLOW_SDC          = $(BRU_ROOT)/constraints/bru_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL           = $(FLOW_COMMON)/cts_pre.tcl
export POST_CTS_TCL          = $(FLOW_COMMON)/cts_post.tcl

# No local leaf buffers at the top: its leaves cross no SRAM column, and the
# buffers raised the hold misses after the tree from about 1,500 endpoints
# to 5,182 (run top-route-1)
export CLOCK_LEAVES          = 0

# Splitting leaves taller than 24 um at their register groups, with a
# repeater ahead of each side (leaf_split.tcl), brings the clock-pin slew
# within 60 ps and keeps the port-register skew (runs top-trial-8,
# top-trial-9). In trial 8 it came with -50.7 ps of hold at FF in func mode
# on the AXI4-Lite registers' scan inputs after routing, where the pass of
# make top-hold had left them at its 10 ps margin; trial 9 gave those
# registers' clock pins 60 ps of hold uncertainty in that pass
# (HOLD_FUNC_AXI_UNCERTAINTY, flow only) and read no miss there. Scan
# chains regrouped by clock leaf, early leaves delayed to the mean.
# Without it (runs top-recovery-2 to -4) routing took hold from the
# AXI4-Lite registers again: in top-recovery-4 the D inputs of u_axi.w_clear
# and u_axi.s_axi_bvalid from their ports missed by 3.8 and 0.1 ps at FF in
# shift mode after the threshold-voltage ECO. The margin stays at 60 ps in
# func mode and gets 30 ps in shift mode.
export LEAF_SPLIT            = 1
export HOLD_FUNC_AXI_UNCERTAINTY = 60
export HOLD_SHIFT_AXI_UNCERTAINTY = 30

# Release 1.1 and 1.2 gave the registers that capture partition outputs 20 ps
# of hold uncertainty in the hold pass, in place of the SDC's 8 ps
# (HOLD_FUNC_PARTITION_UNCERTAINTY, flow only), because the return paths into
# the head's merge FIFO lost up to 11.9 ps of hold between this pass and the
# final report (-1.9 ps at FF in run top-final-5). Release 1.3 leaves it out:
# the partition now guarantees 40 ps after its mean before an output changes
# (BRU specification, section 8.3), and the flow's repair after global
# routing mends what routing takes.
export SCAN_RESTITCH         = 1
# The hold pass reads each copy at its port budget: clock-to-output (min) and
# hold at the partition's mean register latency, from its views. Repaired
# against the model alone, the top's side of the partitions' outputs missed
# the budget's minimum of 0 by up to 82.4 ps at SS and 45.2 ps at FF, and
# seven inputs by 2.9 ps at FF, in the flat timing of run top-final-7, where
# every path was met. The pass may then add a quarter as many buffers as
# there are instances, since the return ports alone are 640 pins.
export HOLD_PARTITION_BUDGET = 1
# The pass holds the copies' scan_in pins 15 ps longer than their budget
# (flow only). Release 1.5 held them 40 ps longer, for the 27 ps by which
# the pass once read the north copies' clock early (run top-recovery-4);
# with the trunk estimated as M3 it read them 4 to 5 ps early in run
# release-run-15, and the 40 ps took the paths from the top's scan_in[8] to
# scan_in[15] up to 40.4 ps past the late budget at SS. The pass also holds
# each input to its late budget less 15 ps, as a setup check (flow only).
export HOLD_SCAN_IN_MARGIN_PS = 15
export PARTITION_LATE_GUARD_PS = 15
export HOLD_MAX_BUFFER_PERCENT = 25
export LEAF_BALANCE          = 1
# The partitions' clock pins are off the tree builder's net: it builds the
# top's register tree alone, and a trunk up the middle of the spine drives
# each copy's clock pin through one buffer beside it. The top's tree or a
# copy is then delayed to the latest of them, at the mean of the copy's
# registers from its routed view, not the latest insertion that the tree
# builder read from its model (BRU specification, section on the top's clock
# tree; flow/common/partition_trunk.tcl). Release 1.1 balanced the model
# and then delayed each copy's pin by BUFx12 chains (PARTITION_BALANCE),
# which clocked the top's registers 759.5 ps after the port at SS.
export PARTITION_BALANCE     = 0
export PARTITION_TRUNK       = 1
# BUFx12f every 120 um: at placement estimates it reached the north pin row
# in 201.5 ps at SS, against 271.5 ps for BUFx12 every 60 um (run
# top-recovery-1), the fastest of BUFx12, BUFx12f, BUFx16f and BUFx24 at 40
# to 120 um
export TRUNK_BUFFER          = BUFx12f_ASAP7_75t_L
export TRUNK_SPACING_UM      = 120
export TRUNK_TOP_TAP         = 1
# The balance reads clock wires as M3: the tree's long leaf nets and the
# trunk came out slower after extraction than their M5 estimate, the copies'
# delay chains did not (flow/common/partition_trunk.tcl)
export TRUNK_ESTIMATE_LAYER  = M3
# With M3 estimates the top's registers came within 1 ps of extraction at SS
# in run top-final-9, and the north copies 20 ps after their estimate, so the
# top may be delayed up to 596 ps at SS, under the 600 ps goal, to meet them
export TRUNK_TOP_LIMIT_PS    = 596
# Scan chains ordered by the leaves' clock arrival, latest first: in run
# top-recovery-1, 2,472 of the 7,792 hold buffers after the hold pass sat
# on hops from a scan flop's QN to the next one's SI across clock leaves
# Within each 3 ps bin of clock arrival, the chains follow a walk of the
# clock tree, so that a hop between leaves joins siblings, which share the
# most clock path
export SCAN_ORDER_BY_ARRIVAL = 1
export SCAN_ORDER_BIN_PS     = 3
export SCAN_ORDER_TREE       = 1
# Scan hops longer than 50 um get 25 ps of hold uncertainty in the hold pass
# (flow only): detailed routing moved their clocks (flow/bru/hold_corner.tcl)
export HOLD_LONG_HOP_UM      = 50
export HOLD_LONG_HOP_UNCERTAINTY = 25
# Leaves of the input ports' capture registers may stay up to 30 ps early
# (flow/common/leaf_balance.tcl)
export LEAF_PORT_EARLY_PS    = 30

# The tree's default rule of double spacing kept clock nets out of the narrow
# M6 lanes between the NIC bands and the straps, the only way across an SRAM
# column, and M4 and above for clocks left the same: global routing took leaf
# nets round the columns, with up to 616 ps of slew and -142 ps of hold after
# repair (runs bank-route-1, bank-route-2). The same database routed again
# without the rule and with clocks from M2 read -16 ps of hold.
export MIN_CLK_ROUTING_LAYER  = M2
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_COMMON)/grt_pre.tcl
# Nets left with router violations are unrouted and routed again (run
# top-final-7: one short on M6 at the edge of u_bank2 that the router had
# carried through its last 20 iterations)
export POST_DETAIL_ROUTE_TCL  = $(FLOW_COMMON)/route_post.tcl
export ROUTE_FIX              = 1
# Hold and slew left by detailed routing get cells on the routed database
# (flow/common/eco_buffers.tcl, as in the partition)
export ECO_BUFFERS            = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -distance_between_buffers 40 -sink_clustering_max_diameter 20 \
                                -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
# Placement buffers sized on estimated wires ended with up to 422 ps of slew
# on their routed inputs (run top-final-1); repair keeps a quarter in hand.
export SLEW_MARGIN           = 25
export CAP_MARGIN            = 10
export SKIP_REPORT_METRICS   = 1
export PRE_FINAL_REPORT_TCL  = $(BRU_FLOW)/final_pre.tcl
# Named clock buffers go one flavour faster ahead of the threshold-voltage
# ECO, where sign-off's port skew missed (flow/bru/clock_swaps.tcl)
export CLOCK_SWAPS           = 1

# The last ps of hold and the slew of the placement buffers are mended on the
# routed database by swapping cells between threshold-voltage flavours,
# judged one corner and one mode a session as sign-off judges them
# (flow/common/eco_vt.tcl). Routing left -7.3 ps of hold in func mode and
# 344 ps of slew on ten placement buffers (run top-final-3).
export ECO_MODES             = func=$(BRU_ROOT)/constraints/bru_func.sdc \
                               shift=$(BRU_ROOT)/constraints/bru_shift.sdc
export ECO_VIEWS             = slow:func fast:func fast:shift slow:shift
export ECO_SETUP_TARGET_PS   = 5
export ECO_HOLD_TARGET_PS    = 5
