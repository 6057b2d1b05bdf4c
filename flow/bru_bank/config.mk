# ============================================================================
# config.mk  Bank partition flow settings
# ============================================================================

BANK_FLOW                     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT                  := $(abspath $(BANK_FLOW)/../..)

export DESIGN_NAME            = bru_bank
export DESIGN_NICKNAME        = bru_bank
export PLATFORM               = asap7
export FLOW_COMMON            = $(PROJECT_ROOT)/flow/common

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES          = $(PROJECT_ROOT)/rtl/bru_pkg.sv \
                                $(sort $(wildcard $(PROJECT_ROOT)/rtl/bru_bank*.sv)) \
                                $(PROJECT_ROOT)/rtl/bru_sram_256x128.sv \
                                $(PROJECT_ROOT)/rtl/bru_sram_256x64.sv \
                                $(PROJECT_ROOT)/rtl/bru_clock_gate.sv \
                                $(PROJECT_ROOT)/rtl/bru_sync.sv
export SDC_FILE               = $(PROJECT_ROOT)/constraints/bru_bank_flow.sdc
export MODE_SDC_FILES         = $(PROJECT_ROOT)/constraints/bru_bank_func.sdc \
                                $(PROJECT_ROOT)/constraints/bru_bank_shift.sdc

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Setup is closed at SS, so synthesis maps at SS too. An empty adder map and
# no ABC in the coarse passes gave the fastest placed logic on this kit. The
# first flavour gives the flops and the clock buffers.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export SYNTH_CANONICALIZE_TCL = $(FLOW_COMMON)/rtl_inventory.tcl
export POST_SYNTH_TCL         = $(FLOW_COMMON)/synth_check.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die is drawn for the east side, pins on its west edge. Its height is
# 40 M6 band pitches of 5.76 um, derived from 53% of the routed cell area
# (runs/bank-final-9.rst); the core holds 844 rows.
export DIE_AREA               = 0 0 109.08 230.40
export CORE_AREA              = 1.08 1.08 108.54 228.96
export MAX_ROUTING_LAYER      = M6
export POST_FLOORPLAN_TCL     = $(BANK_FLOW)/floorplan.tcl
export IO_CONSTRAINTS         = $(BANK_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL    = $(BANK_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL   = $(FLOW_COMMON)/check_macros.tcl
# Rows come close to the macros, so that port registers and hold buffers
# can sit at their pins. They end 0.81 um from a column, under the M5 strap
# pair beside it: ending 1.08 um away, they left the VDD strap without vias
# to the rails (0.73% at run bank-final-6).
export MACRO_ROWS_HALO_X      = 0.81
export MACRO_ROWS_HALO_Y      = 0.54
export PDN_TCL                = $(BANK_FLOW)/pdn.tcl
export POST_PDN_TCL           = $(FLOW_COMMON)/check_supply.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL  = $(BANK_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_COMMON)/report_placed.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF. The SRAMs have one view, read at both.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Detailed routing took up to 11 ps from the hold slack of global routing
# (run bank-final-3), and flat timing at the top found hold inside a
# partition 4 to 6 ps worse than alone. A scan hop between two flops of one
# leaf has about 15 ps of hold slack at FF, so a margin above that buffers
# every hop (run bank-final-2).
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Port budgets count from the built tree, so repair waits for the SDC to be
# read again in the post-tree hook, with scan_en free for hold repair of the
# shift paths.
# The flow SDCs add to the sign-off SDCs, which they find here
export CONSTRAINTS_DIR        = $(PROJECT_ROOT)/constraints
export BRU_FLOW_SDC           = $(PROJECT_ROOT)/constraints/bru_bank_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_COMMON)/cts_pre.tcl
# The tree is sized on clock wires read at M4. Sized at M5, release-run-13's
# first partition routed one BUFx8 net of 17 leaf buffers at 383.7 ps; at
# M3 the same net still came out at 360.2 ps, and at M4 none was over the
# limit (runs/release-run-13.rst, runs/bank-final-10.rst)
export CTS_ESTIMATE_LAYER     = M4
export POST_CTS_TCL           = $(FLOW_COMMON)/cts_post.tcl

# Clock gates are copied per side of the tall SRAM columns and placed at the
# centre of their registers (gate_split.tcl). The SRAMs are clocked 60 ps at
# FF ahead of the earliest register that drives them (sram_clocks.tcl).
export GATE_SPLIT             = 1
export SRAM_CLOCK_LEAD        = 60

# The registers of one set's pending chain spread over up to 94 um of
# height, since each bit goes to its own read multiplexer, and one such leaf
# reached 84.8 ps of clock-pin slew at TT (limit 60 ps, run bank-final-10).
# Leaves taller or wider than 48 um are cut into groups with a copy of the
# leaf buffer each, on the same gate output (leaf_split.tcl). The copies sit
# at the level of the buffer they copy, so no repeater is added ahead of them.
export LEAF_SPLIT             = 1
export LEAF_SPLIT_SPAN_UM     = 48
export LEAF_SPLIT_REPEATERS   = 0

# Leaf buffers more than 40 um east or west of their branch driver get a
# copy of the driver on their side (branch_split.tcl). Release 1.6's first partition
# had one BUFx8 drive 17 leaf buffers over 80 um, which clocked 96 port
# registers up to 130 ps after the mean at SS (port skew limit 58.8 ps).
export BRANCH_SPLIT           = 1
export BRANCH_SPLIT_ACROSS_UM = 40

# Scan chains are regrouped by clock leaf after the tree (scan_restitch.tcl),
# and early leaves are delayed to the mean (leaf_balance.tcl)
export SCAN_RESTITCH          = 1
export LEAF_BALANCE           = 1

# The tree builder's delay buffers are moved to the centre of their nets,
# and registers that it hung on branch nets go to their nearest leaf, before
# the rest (delay_buffers.tcl, branch_sinks.tcl)
export DELAY_BUFFER_MOVE      = 1
export BRANCH_SINKS           = 1

# The tree's default rule of double spacing kept clock nets out of the narrow
# M6 lanes between the NIC bands and the straps, the only way across an SRAM
# column, and M4 and above for clocks left the same: global routing took leaf
# nets round the columns, with up to 616 ps of slew and -142 ps of hold after
# repair (runs bank-route-1, bank-route-2). The same database routed again
# without the rule and with clocks from M2 read -16 ps of hold.
export MIN_CLK_ROUTING_LAYER  = M2
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_COMMON)/grt_pre.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -distance_between_buffers 40 -sink_clustering_max_diameter 20 \
                                -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}


# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
# Repair sized on estimated wires left 19 pins up to 371 ps after routing
# (limit 320 ps, run bank-final-3), and a margin of 20% still 2 pins at
# 332 ps (run bank-final-6), so it keeps a quarter in hand. Detailed routing
# took 10 ps of setup from global routing in bank-final-3 and 66 ps on the
# walk's scan select in bank-final-6, whose 40-load buffer nets came out
# slower than estimated, so repair keeps 20 ps of setup in hand.
export SLEW_MARGIN            = 25
export SETUP_SLACK_MARGIN     = 20
export SKIP_REPORT_METRICS    = 1


# Detailed routing took up to 10.5 ps of hold from global routing on an SRAM
# read path (-0.5 ps at SS in release-run-12), and left the scan enable's
# 82-load net at 324.5 ps. The routed database is judged again one corner
# and mode a session; register inputs under 8 ps of hold get a delay cell
# and nets over 300 ps split their far loads onto a buffer, and the router
# runs again (flow/common/eco_buffers.tcl).
export POST_DETAIL_ROUTE_TCL  = $(FLOW_COMMON)/route_post.tcl
export ECO_BUFFERS            = 1
# A hold buffer needs 40 ps of setup slack at SS for each delay cell. With
# the default of 60 ps, the ECO left scan_in[0] straight into the SI of the
# chain's new head register at -20.1 ps of hold at SS, since the port's
# budget left 148.8 ps of setup and three cells asked for 180 ps
# (release-run-14). A BUFx2_ASAP7_75t_R adds about 20 ps at SS.
export ECO_BUFFER_SETUP_GUARD_PS = 40

# The last ps of setup and hold are mended on the routed database by swapping
# cells between threshold-voltage flavours, judged one corner and one mode a
# session as sign-off judges them (flow/common/eco_vt.tcl; margins before
# routing left -8.6 ps of setup and -5.3 ps of hold on three endpoints each,
# run bank-final-6).
export PRE_FINAL_REPORT_TCL   = $(FLOW_COMMON)/eco_vt.tcl
export ECO_MODES              = func=$(PROJECT_ROOT)/constraints/bru_bank_func.sdc \
                                shift=$(PROJECT_ROOT)/constraints/bru_bank_shift.sdc
export ECO_VIEWS              = slow:func fast:func fast:shift slow:shift
export ECO_SETUP_TARGET_PS    = 5
export ECO_HOLD_TARGET_PS     = 5
