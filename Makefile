# ============================================================================
# Makefile  Build, simulation, flow and sign-off targets
# ============================================================================

SHELL        := /bin/bash
ROOT         := $(CURDIR)
BUILD        := build
export TMPDIR ?= /tmp

PKG          := rtl/bru_pkg.sv
WRAPPERS     := rtl/bru_clock_gate.sv rtl/bru_sync.sv rtl/bru_sram_256x128.sv rtl/bru_sram_256x64.sv
BANK_RTL     := $(sort $(wildcard rtl/bru_bank*.sv))
TOP_RTL      := $(filter-out $(PKG) $(WRAPPERS) $(BANK_RTL),$(sort $(wildcard rtl/bru*.sv)))
RTL          := $(PKG) $(WRAPPERS) $(BANK_RTL) $(TOP_RTL)
SRAM_MODELS  := tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v
CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH        := $(sort $(wildcard tb/*.sv))
BENCH_RUNS   := workload bank_throughput latency late_join replay_load framing limits resets backpressure fields clear_stale_start reset_clear_event axi_reset_release replay_tomb replay_timing \
                seq_wrap park_add_set_full add_order_reuse add_over_tomb axi_reset_valids \
                replace_keep_id covered_delete snapshot_passed start_serial replay_fields axi_reset_min \
                read_back_to_back read_increment read_axi_reset_sweep read_delayed_r read_reset_race read_clear read_axi_reset_fall \
                read_axi_reset read_core_reset read_counter_clear read_sum \
                covered_add_snapshot_way covered_add_replay covered_add_normal \
                order_skips_tomb order_takes_tomb reuse_set_full \
                record_takes_tomb record_takes_tomb_passed reuse_record_takes_tomb add_keeps_mark

.PHONY: all rtl sim model synth floorplan place images signoff ci clean

all: place

# ----------------------------------------------------------------------------
# RTL lint
# ----------------------------------------------------------------------------
rtl:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module bru \
	  $(RTL) $(SRAM_MODELS) $(CELL_MODELS) -Wno-fatal

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------
$(BUILD)/sim/Vbru_tb: $(RTL) $(BENCH) $(SRAM_MODELS)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module bru_tb \
	  --Mdir $(BUILD)/sim -o Vbru_tb $(RTL) $(SRAM_MODELS) $(CELL_MODELS) $(BENCH)

sim: $(BUILD)/sim/Vbru_tb
	@fails=0; for run in $(BENCH_RUNS); do \
	  $(BUILD)/sim/Vbru_tb +verilator+quiet +test=$$run +period_ns=1.176 > $(BUILD)/sim/$$run.log 2>&1; \
	  if grep -v '^- ' $(BUILD)/sim/$$run.log | tail -n 1 | grep -qx 'BENCH PASS' && \
	     ! grep -q 'BENCH FAIL' $(BUILD)/sim/$$run.log; then echo "pass  $$run"; \
	  else echo "FAIL  $$run"; fails=$$((fails+1)); fi; \
	done; grep -h '^FIGURE' $(BUILD)/sim/*.log; test $$fails -eq 0

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------
-include flow/bru_bank/bru_bank.mk
-include flow/bru/bru.mk
-include flow/views.mk

synth: bank-synth top-synth
floorplan: bank-floorplan top-floorplan
place: bank-place top-place

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
# The routed top without its straps and bump pads, so that the partitions,
# the spine, the channels and the pins show, and the routed partition with
# its macro columns and clock nets; a small copy of the two side by side for
# the README
TOP_FINAL_DB  := $(BUILD)/bru/results/asap7/bru/base/6_final.odb
BANK_FINAL_DB := $(BUILD)/bru_bank/results/asap7/bru_bank/base/6_final.odb
IMAGE_SHELL    = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(ROOT)/flow/common/routed_image.tcl

images: doc/images/bru_top.png doc/images/bru_bank_clock.png doc/images/bru_routed.png doc/images/bru_top_clock.png

doc/images/bru_top_clock.png: $(TOP_FINAL_DB) flow/common/routed_image.tcl
	LAYOUT_DB=$< LAYOUT_VIEW=top_clock LAYOUT_IMAGE=$(BUILD)/bru_top_clock_full.png $(IMAGE_SHELL)
	convert $(BUILD)/bru_top_clock_full.png -resize x1000 -strip -depth 8 -colors 64 $@

doc/images/bru_top.png: $(TOP_FINAL_DB) flow/common/routed_image.tcl
	LAYOUT_DB=$< LAYOUT_VIEW=top LAYOUT_IMAGE=$(BUILD)/bru_top_full.png $(IMAGE_SHELL)
	convert $(BUILD)/bru_top_full.png -resize x1000 -strip -depth 8 -colors 64 $@

doc/images/bru_bank_clock.png: $(BANK_FINAL_DB) flow/common/routed_image.tcl
	LAYOUT_DB=$< LAYOUT_VIEW=clock LAYOUT_IMAGE=$(BUILD)/bru_bank_clock_full.png $(IMAGE_SHELL)
	convert $(BUILD)/bru_bank_clock_full.png -resize x1000 -strip -depth 8 -colors 64 $@

doc/images/bru_routed.png: doc/images/bru_top.png doc/images/bru_bank_clock.png
	convert doc/images/bru_top.png -resize x480 $(BUILD)/top_small.png
	convert doc/images/bru_bank_clock.png -resize x480 $(BUILD)/bank_small.png
	convert $(BUILD)/top_small.png -size 12x480 xc:white $(BUILD)/bank_small.png +append +repage \
	  -strip -depth 8 -colors 32 $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels from a clean checkout to GDS, then the sign-off command on each
# level and the project's own checks. Every step runs (the own checks with
# -k, since release 1.0 stopped at the first miss), and the target fails if
# any of them failed. Steps that do not feed each other run side by side:
#   1. the partition's flow;
#   2. the top's flow and views, beside the partition's views and sign-off
#      and the bench;
#   3. the top's sign-off, beside the own checks that read the layouts;
#   4. the IR sum, which reads both levels' sign-off reports.
# The partition's report feeds the top's power analysis, so the partition's
# sign-off ends before the top's starts. Each flow keeps its own thread
# count, so the layouts do not depend on what runs beside them.
SIGNOFF_LOGS := $(BUILD)/signoff_logs

.PHONY: signoff-top-flow signoff-bank-run signoff-top-run

signoff:
	$(MAKE) --no-print-directory bank-finish
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) -k -j3 --no-print-directory signoff-top-flow signoff-bank-run sim || status=1; \
	$(MAKE) -k -j8 --no-print-directory signoff-top-run flat-timing check-utilization check-channels \
	  check-slvt check-latency scan-shift xcheck check-model check-origins || status=1; \
	$(MAKE) --no-print-directory check-ir-sum || status=1; \
	$(MAKE) --no-print-directory check-power-split || status=1; \
	exit $$status

signoff-top-flow:
	$(MAKE) -j1 --no-print-directory top-finish > $(SIGNOFF_LOGS)/top-finish.log 2>&1 || \
	  { tail -n 30 $(SIGNOFF_LOGS)/top-finish.log; exit 1; }
	$(MAKE) -j1 --no-print-directory views-top

signoff-bank-run:
	$(MAKE) -j1 --no-print-directory views-bank
	set -o pipefail; signoff run signoff/bru_bank.toml 2>&1 | tee $(SIGNOFF_LOGS)/bru_bank.log

signoff-top-run:
	set -o pipefail; signoff run signoff/bru.toml 2>&1 | tee $(SIGNOFF_LOGS)/bru.log

# ----------------------------------------------------------------------------
# Own checks of the targets that sign-off does not measure
# ----------------------------------------------------------------------------
BANK_FINAL   := $(BUILD)/bru_bank/results/asap7/bru_bank/base/6_final.odb
TOP_FINAL    := $(BUILD)/bru/results/asap7/bru/base/6_final.odb
CHECK_SHELL  := openroad -no_init -no_splash -threads 1 -exit

.PHONY: checks flat-timing check-utilization check-channels check-slvt check-latency check-ir-sum scan-shift \
        check-origins check-power-split

checks: flat-timing check-utilization check-channels check-slvt check-latency check-ir-sum check-origins

flat-timing:
	scripts/flat_timing.sh --out $(BUILD)/flat_timing

check-utilization:
	UTILIZATION_DB=$(BANK_FINAL) $(CHECK_SHELL) scripts/check_utilization.tcl

check-channels:
	CHANNEL_DB=$(TOP_FINAL) $(CHECK_SHELL) scripts/check_channels.tcl

check-slvt:
	SLVT_DB=$(BANK_FINAL) $(CHECK_SHELL) scripts/check_slvt.tcl
	SLVT_DB=$(TOP_FINAL) $(CHECK_SHELL) scripts/check_slvt.tcl

check-latency:
	tclsh scripts/check_latency.tcl $(BUILD)/sim/latency.log

check-ir-sum:
	tclsh scripts/check_ir_sum.tcl $(BUILD)/signoff/bru_bank/report.json $(BUILD)/signoff/bru/report.json

# The top's cells by origin and its hold buffers, at most 2,000 (release 1.3)
TOP_RESULTS_DIR := $(BUILD)/bru/results/asap7/bru/base
HOLD_BUFFER_LIMIT := 2000

check-origins:
	@mkdir -p $(BUILD)/origins; \
	ORIGINS_RESULTS=$(TOP_RESULTS_DIR) ORIGINS_OUT=$(BUILD)/origins ORIGINS_HOLD_LIMIT=$(HOLD_BUFFER_LIMIT) \
	  $(CHECK_SHELL) scripts/top_origins.tcl > $(BUILD)/origins/origins.log 2>&1; status=$$?; \
	grep -E '^(origin|RESULT|ERROR)' $(BUILD)/origins/origins.log; \
	HOLD_MAP_DB=$(TOP_RESULTS_DIR)/6_final.odb HOLD_MAP_ORIGINS=$(BUILD)/origins/origins.tsv \
	  HOLD_MAP_OUT=$(BUILD)/origins/hold_map.tsv $(CHECK_SHELL) scripts/hold_map.tcl > $(BUILD)/origins/hold_map.log 2>&1 || status=2; \
	grep -E '^(hold|ERROR)' $(BUILD)/origins/hold_map.log; \
	scripts/own_pending.sh release-1.3:hold_buffers $$status

# The top's clock network and hold buffers at the sign-off workload: at least
# 25% below release 1.1's 5.677 mW (run top-recovery-0), from the top's
# sign-off run and the origins above
CLOCK_HOLD_POWER_LIMIT_MW := 4.258

check-power-split:
	@python3 scripts/power_split.py --origins $(BUILD)/origins/origins.tsv --signoff $(BUILD)/signoff/bru \
	  --limit-mw $(CLOCK_HOLD_POWER_LIMIT_MW) --out $(BUILD)/origins/power_split.json; \
	scripts/own_pending.sh release-1.3:clock_hold_power $$?

# Scan shift through every chain of each level's final netlist
scan-shift:
	python3 scripts/scan_shift.py --top bru_bank --netlist $(BUILD)/bru_bank/results/asap7/bru_bank/base/6_final.v \
	  --work $(BUILD)/scan_shift/bru_bank
	python3 scripts/scan_shift.py --top bru --netlist $(BUILD)/bru/results/asap7/bru/base/6_final.v \
	  --netlist $(BUILD)/bru_bank/results/asap7/bru_bank/base/6_final.v --work $(BUILD)/scan_shift/bru

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
.PHONY: xcheck

xcheck:
	bash scripts/reset_xcheck.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/sim $(BUILD)/model
