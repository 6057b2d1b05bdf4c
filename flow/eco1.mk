# ============================================================================
# eco1.mk  ECO 1 on the routed top: clear-on-read counters
# ============================================================================

ECO_WORK     := $(BUILD)/eco1
ECO_RESULTS  := $(TOP_WORK)/results/asap7/bru/eco1
ECO_SOURCES  := $(ECO_WORK)/rtl.stamp $(ECO_WORK)/tb.stamp
ECO_RTL      := $(addprefix $(ECO_WORK)/,$(RTL))
ECO_BENCH    := $(addprefix $(ECO_WORK)/,$(BENCH))

.PHONY: eco1-sources eco1-sim

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The frozen RTL and bench are copied and patched, never edited in place
$(ECO_WORK)/rtl.stamp: $(RTL) eco/rtl.patch
	rm -rf $(ECO_WORK)/rtl
	mkdir -p $(ECO_WORK)
	cp -r rtl $(ECO_WORK)/
	patch -s -p1 -d $(ECO_WORK) < eco/rtl.patch
	touch $@

$(ECO_WORK)/tb.stamp: $(BENCH) eco/tb.patch
	rm -rf $(ECO_WORK)/tb
	mkdir -p $(ECO_WORK)
	cp -r tb $(ECO_WORK)/
	if [ -s eco/tb.patch ]; then patch -s -p1 -d $(ECO_WORK) < eco/tb.patch; fi
	touch $@

eco1-sources: $(ECO_SOURCES)

# ----------------------------------------------------------------------------
# Bench runs on the patched RTL
# ----------------------------------------------------------------------------
ECO_BENCH_RUNS = $(shell sed -n 's/^ *"+test=\([^"]*\)",\{0,1\}$$/\1/p' designs/bru-eco1.json | tr ',' ' ')

$(ECO_WORK)/sim/Vbru_tb: $(ECO_SOURCES) $(SRAM_MODELS)
	mkdir -p $(ECO_WORK)/sim
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module bru_tb \
	  --Mdir $(ECO_WORK)/sim -o Vbru_tb $(ECO_RTL) $(SRAM_MODELS) $(CELL_MODELS) $(ECO_BENCH)

eco1-sim: $(ECO_WORK)/sim/Vbru_tb
	@fails=0; for run in $(ECO_BENCH_RUNS); do \
	  $(ECO_WORK)/sim/Vbru_tb +verilator+quiet +test=$$run +period_ns=1.176 > $(ECO_WORK)/sim/$$run.log 2>&1; \
	  if grep -v '^- ' $(ECO_WORK)/sim/$$run.log | tail -n 1 | grep -qx 'BENCH PASS' && \
	     ! grep -q 'BENCH FAIL' $(ECO_WORK)/sim/$$run.log; then echo "pass  $$run"; \
	  else echo "FAIL  $$run"; fails=$$((fails+1)); fi; \
	done; test $$fails -eq 0

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The top's own synthesis settings on the patched sources, in a flow variant
# of its own; its netlist is what the ECO copies cones from.
ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco1 \
             BRU_PACKAGE=$(ROOT)/$(ECO_WORK)/rtl/bru_pkg.sv \
             BRU_RTL="$(addprefix $(ROOT)/$(ECO_WORK)/,$(filter-out $(PKG) rtl/bru_bank% rtl/bru_sram_%,$(sort $(wildcard rtl/bru*.sv))))"

.PHONY: eco1-synth
eco1-synth: $(ECO_RESULTS)/1_synth.v

$(ECO_RESULTS)/1_synth.v: $(ECO_WORK)/rtl.stamp
	$(ECO_FLOW) synth

# ----------------------------------------------------------------------------
# Netlist patch and the ECO stage on the routed top
# ----------------------------------------------------------------------------
ECO_ENGINE   := $(ECO_WORK)/engine
ECO_FUNC_SDC := $(ECO_WORK)/bru_eco1_func.sdc

.PHONY: eco1-patch eco1-route eco1-finish

$(ECO_ENGINE)/routed.v: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(ECO_ENGINE)
	echo "read_db $(abspath $<); write_verilog $(abspath $@)" > $(ECO_ENGINE)/write_routed.tcl
	openroad -no_init -no_splash -exit $(ECO_ENGINE)/write_routed.tcl > $(ECO_ENGINE)/write_routed.log 2>&1

$(ECO_ENGINE)/patch.tcl: $(ECO_ENGINE)/routed.v $(ECO_RESULTS)/1_synth.v eco/eco1_patch.py
	python3 eco/eco1_patch.py --routed $(ECO_ENGINE)/routed.v --patched $(ECO_RESULTS)/1_synth.v \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --tcl $@ --report $(ECO_ENGINE)/patch_report.txt

eco1-patch: $(ECO_ENGINE)/patch.tcl

# Sign-off's functional constraints, for the threshold-voltage swap before
# the final report and the views. ECO 1 adds no constraint: every new path is
# timed in one clk cycle (BRU specification, section 12.2).
$(ECO_FUNC_SDC): constraints/bru_func.sdc
	mkdir -p $(ECO_WORK)
	cat $^ > $@

$(ECO_RESULTS)/6_eco_place.odb: $(ECO_ENGINE)/patch.tcl eco/eco1.tcl
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/eco/eco1.tcl RUN_LOG_NAME_STEM=6_eco_place \
	  ECO_PATCH=$(ROOT)/$(ECO_ENGINE)/patch.tcl
	test -f $@

$(ECO_RESULTS)/6_eco_route.odb: $(ECO_RESULTS)/6_eco_place.odb eco/eco1_route.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/eco/eco1_route.tcl RUN_LOG_NAME_STEM=6_eco_route
	test -f $@

$(ECO_RESULTS)/6_eco_fix.odb: $(ECO_RESULTS)/6_eco_route.odb eco/eco1_fix.tcl eco/eco1_clock_space.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/eco/eco1_fix.tcl RUN_LOG_NAME_STEM=6_eco_fix
	test -f $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_eco_fix.odb
	cp $< $@
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

eco1-route: $(ECO_RESULTS)/6_1_fill.odb

# Final report, threshold-voltage swap and GDS of the ECO'd top
eco1-finish: $(ECO_RESULTS)/6_1_fill.odb $(TOP_WORK)/bru_bump.gds $(ECO_FUNC_SDC)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) ECO_MODES="func=$(ROOT)/$(ECO_FUNC_SDC) shift=$(ROOT)/constraints/bru_shift.sdc" do-6_report do-gds

# ----------------------------------------------------------------------------
# Hand-off views of the ECO'd top
# ----------------------------------------------------------------------------
# The top's view rules, pointed at the ECO's results; the functional SDC
# view carries the ECO's additions. The timing models leave multicycle paths
# out, as every model here does.
ECO_VIEWS := $(ECO_WORK)/views

.PHONY: eco1-views eco1-views-update

$(ECO_VIEWS)/bru_func.sdc: $(ECO_FUNC_SDC)
	mkdir -p $(@D)
	cp $< $@

eco1-views: $(ECO_VIEWS)/bru_func.sdc $(ECO_WORK)/bru-eco1_frozen.toml
	$(MAKE) --no-print-directory views-top VIEWS_TOP_RESULTS=$(ECO_RESULTS) VIEWS_TOP_DIR=$(ECO_VIEWS)

eco1-views-update: eco1-views
	mkdir -p views/eco1
	cp $(ECO_VIEWS)/bru.lef $(ECO_VIEWS)/bru_ss.lib $(ECO_VIEWS)/bru_ff.lib views/eco1/

# ----------------------------------------------------------------------------
# Own checks of the ECO'd top
# ----------------------------------------------------------------------------
ECO_FINAL := $(ECO_RESULTS)/6_final.odb

.PHONY: eco1-checks eco1-flat-timing eco1-scan-shift eco1-xcheck eco1-check-model eco1-check-channels \
        eco1-check-slvt eco1-check-latency eco1-check-ir-sum signoff-eco1-run

eco1-flat-timing: $(ECO_FUNC_SDC)
	scripts/flat_timing.sh --top-v $(ECO_RESULTS)/6_final.v --top-spef $(ECO_RESULTS)/6_final.spef \
	  --func-sdc constraints/bru_func.sdc --out $(ECO_WORK)/flat_timing

eco1-scan-shift:
	python3 scripts/scan_shift.py --top bru --netlist $(ECO_RESULTS)/6_final.v \
	  --netlist $(BUILD)/bru_bank/results/asap7/bru_bank/base/6_final.v --work $(ECO_WORK)/scan_shift

eco1-xcheck: $(ECO_WORK)/rtl.stamp
	bash scripts/reset_xcheck.sh $(ECO_WORK)/rtl

eco1-check-model:
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  scripts/check_model.sh --level bru --corner $$corner --views $(ECO_VIEWS) \
	    --bank-results $(VIEWS_BANK_RESULTS) --top-results $(ECO_RESULTS) --out $(ECO_WORK)/check_model; \
	  result=$$?; [ $$result -gt $$status ] && status=$$result; \
	done; \
	exit $$status

eco1-check-channels:
	CHANNEL_DB=$(ECO_FINAL) $(CHECK_SHELL) scripts/check_channels.tcl

eco1-check-slvt:
	SLVT_DB=$(ECO_FINAL) $(CHECK_SHELL) scripts/check_slvt.tcl

eco1-check-latency:
	tclsh scripts/check_latency.tcl $(ECO_WORK)/sim/latency.log

eco1-check-ir-sum:
	tclsh scripts/check_ir_sum.tcl $(BUILD)/signoff/bru_bank/report.json $(BUILD)/signoff/bru-eco1/report.json

signoff-eco1-run:
	set -o pipefail; signoff run signoff/bru-eco1.toml 2>&1 | tee $(SIGNOFF_LOGS)/bru-eco1.log

# The ECO from the routed top to its sign-off, with every own check
signoff-eco1:
	$(MAKE) -j1 --no-print-directory eco1-sources eco1-synth > $(SIGNOFF_LOGS)/eco1-synth.log 2>&1 || \
	  { tail -n 30 $(SIGNOFF_LOGS)/eco1-synth.log; exit 1; }
	$(MAKE) -j1 --no-print-directory eco1-finish > $(SIGNOFF_LOGS)/eco1-finish.log 2>&1 || \
	  { tail -n 30 $(SIGNOFF_LOGS)/eco1-finish.log; exit 1; }
	$(MAKE) -j1 --no-print-directory eco1-views > $(SIGNOFF_LOGS)/eco1-views.log 2>&1 || \
	  { tail -n 30 $(SIGNOFF_LOGS)/eco1-views.log; exit 1; }
	@status=0; \
	$(MAKE) -k -j6 --no-print-directory signoff-eco1-run eco1-sim eco1-flat-timing eco1-scan-shift \
	  eco1-xcheck eco1-check-model eco1-check-channels eco1-check-slvt || status=1; \
	$(MAKE) --no-print-directory eco1-check-latency eco1-check-ir-sum || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The cells that the stage removed and the flops that it added, as the
# sign-off configuration's [frozen] table; the committed copy is held equal
# to this one.
$(ECO_WORK)/bru-eco1_frozen.toml: $(ECO_RESULTS)/6_eco_route.odb eco/eco1_frozen.py
	python3 eco/eco1_frozen.py $(TOP_WORK)/reports/asap7/bru/eco1/6_eco_removed.txt \
	  $(ECO_RESULTS)/6_eco_flops.txt $@

# ----------------------------------------------------------------------------
# Picture of the foot with the ECO's cells marked
# ----------------------------------------------------------------------------
doc/images/bru_eco1.png: $(ECO_RESULTS)/6_final.odb eco/eco1_image.tcl
	LAYOUT_DB=$< LAYOUT_MVG=$(ECO_WORK)/bru_eco1.mvg openroad -no_init -no_splash -exit $(ROOT)/eco/eco1_image.tcl
	convert mvg:$(ECO_WORK)/bru_eco1.mvg -resize x1000 -strip -depth 8 -colors 16 $@
