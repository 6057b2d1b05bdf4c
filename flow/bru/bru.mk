# ============================================================================
# bru.mk  Top-level flow targets
# ============================================================================

TOP_WORK      := $(ROOT)/$(BUILD)/bru
TOP_RESULTS   := $(TOP_WORK)/results/asap7/bru/base
TOP_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
# The top reads the routed partition's views; CI's early checks read those
# of the placed partition (TOP_BANK_STAGE=3_place).
TOP_BANK_STAGE ?= 6_final
TOP_BANK_RESULTS := $(ROOT)/$(BUILD)/bru_bank/results/asap7/bru_bank/base
TOP_BANK_DB   ?= $(TOP_BANK_RESULTS)/$(TOP_BANK_STAGE).odb
TOP_BANK_SPEF ?= $(if $(filter 6_final,$(TOP_BANK_STAGE)),$(TOP_BANK_RESULTS)/6_final.spef)
TOP_BANK_VIEWS := $(TOP_WORK)/bank_views
TOP_FLOW       = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(ROOT)/flow/bru/config.mk \
                   BRU_ROOT=$(ROOT) \
                   BANK_VIEWS=$(TOP_BANK_VIEWS) \
                   WORK_HOME=$(TOP_WORK) \
                   NUM_CORES=4 \
                   DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-floorplan top-place top-cts top-hold top-route top-finish top-report top-clean check-floorplan

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# Abstract and timing views of the placed partition, one session a corner.
# A view is replaced only when it changed, so the stamp marks the last run.
$(TOP_BANK_VIEWS)/views.stamp: $(TOP_BANK_DB) $(ROOT)/constraints/bru_bank_func.sdc $(ROOT)/flow/bru/bank_views.tcl
	mkdir -p $(TOP_BANK_VIEWS)
	for corner in slow fast typ; do \
	  BANK_ODB=$(TOP_BANK_DB) BANK_SPEF=$(TOP_BANK_SPEF) BANK_SDC=$(ROOT)/constraints/bru_bank_func.sdc VIEW_CORNER=$$corner \
	  VIEW_DIR=$(TOP_BANK_VIEWS) openroad -no_init -no_splash -threads 4 -exit $(ROOT)/flow/bru/bank_views.tcl \
	  > $(TOP_BANK_VIEWS)/$$corner.log 2>&1 || { tail -n 20 $(TOP_BANK_VIEWS)/$$corner.log; exit 1; }; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
top-synth: $(TOP_BANK_VIEWS)/views.stamp
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place
	$(MAKE) --no-print-directory top-report

# Hold between core_clk and axi_clk is repaired with one corner at a time
top-cts: top-place
	$(TOP_FLOW) cts
	$(MAKE) --no-print-directory top-hold

top-hold: $(TOP_RESULTS)/4_2_hold.stamp

$(TOP_RESULTS)/4_2_hold.stamp: $(TOP_RESULTS)/4_1_cts.odb $(ROOT)/flow/bru/hold_corner.tcl
	for corner in fast slow; do \
	  for mode in func shift; do \
	    $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/bru/hold_corner.tcl HOLD_CORNER=$$corner HOLD_MODE=$$mode \
	      RUN_LOG_NAME_STEM=4_2_hold_$${corner}_$$mode || exit 1; \
	  done; \
	done
	touch $@

top-route: top-cts
	$(TOP_FLOW) route

# Fill, extraction, final report and GDS with the partition and the pads
$(TOP_WORK)/bru_bump.gds: $(ROOT)/flow/bru/bump_gds.py
	mkdir -p $(TOP_WORK)
	$(PYTHON_EXE) $(ROOT)/flow/bru/bump_gds.py $@

top-finish: top-route $(TOP_WORK)/bru_bump.gds
	$(TOP_FLOW) finish

# Timing reports and a picture of the placed top
top-report:
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/bru/report.tcl \
	  RUN_LOG_NAME_STEM=3_report REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

# ----------------------------------------------------------------------------
# Floorplan and scan targets, both levels
# ----------------------------------------------------------------------------
$(TOP_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory top-place

check-floorplan: $(TOP_RESULTS)/3_place.odb
	@status=0; \
	for database in $(TOP_BANK_DB) $(TOP_RESULTS)/3_place.odb; do \
	  PLACED_DB=$$database openroad -no_init -no_splash -threads 4 -exit $(ROOT)/scripts/check_floorplan.tcl \
	    > $(TOP_WORK)/check_floorplan.log 2>&1 || status=1; \
	  grep -E '^(Level|pass|note|MISS|FLOORPLAN)|ERROR' $(TOP_WORK)/check_floorplan.log; \
	done; \
	exit $$status
