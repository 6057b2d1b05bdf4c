# ============================================================================
# bru_bank.mk  Bank partition flow targets
# ============================================================================

BANK_WORK      := $(CURDIR)/build/bru_bank
BANK_CONFIG    := $(CURDIR)/flow/bru_bank/config.mk
BANK_REPORTS   := $(BANK_WORK)/reports/asap7/bru_bank/base
BANK_RESULTS   := $(BANK_WORK)/results/asap7/bru_bank/base

# The platform sets its own list of cells not to use, so the full list goes
# on the command line. DFFHQx4 has no scan twin.
BANK_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Six threads, so that placement repeats from run to run
BANK_ORFS      := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK) NUM_CORES=6 \
                  DONT_USE_CELLS='$(BANK_DONT_USE)'

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-finish bank-clean

bank-synth:
	$(BANK_ORFS) synth

bank-floorplan:
	$(BANK_ORFS) floorplan

bank-place:
	$(BANK_ORFS) place
	LAYOUT_DB=$(BANK_RESULTS)/3_place.odb LAYOUT_IMAGE=$(BANK_REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(CURDIR)/flow/common/layout_image.tcl

bank-cts:
	$(BANK_ORFS) cts

bank-route:
	$(BANK_ORFS) route

# Fill, extraction, final report and GDS
bank-finish:
	$(BANK_ORFS) finish

bank-clean:
	rm -rf $(BANK_WORK)/logs $(BANK_WORK)/objects $(BANK_WORK)/reports $(BANK_WORK)/results
