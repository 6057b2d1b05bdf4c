# ============================================================================
# Makefile  Murphi models of the bank protocol and pipeline
# ============================================================================

BUILD   := ../build/model
RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16 -pthread
THREADS := 4
LIMIT   := 300

RUMUR_FLAGS := --deadlock-detection stuck --threads $(THREADS) --colour off

MODELS  := bru_messages bru_messages_behind bru_bank_pipeline

.PHONY: all counterexamples clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Shipped models
# ----------------------------------------------------------------------------

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# The behind run lets a snapshot run three messages ahead of the bank, with
# five sequence numbers, one snapshot and no fault. Its covers of a fault or
# a second START cannot be reached there, so they are taken out and left to
# the first run.
BEHIND_COVERS := gap in [A-Z]*\|START in LOADING or REPLAY restarts\|START with S below R minus 1 dropped\|ORDER after CLEAR before START dropped\|ORDER outside LOADING dropped\|END outside LOADING dropped

$(BUILD)/bru_messages_behind.m: bru_messages.m Makefile | $(BUILD)
	test $$(grep -c 'cover "\($(BEHIND_COVERS)\)" true;' $<) -eq 9
	sed -e 's/^\(  QDEPTH *: \)[0-9]*;/\13;/' \
	    -e 's/^\(  MAXSEQ *: \)[0-9]*;/\15;/' \
	    -e 's/^\(  SNAPSHOTS *: \)[0-9]*;/\11;/' \
	    -e 's/^\(  FAULTS *: \)[0-9]*;/\10;/' \
	    -e 's/cover "\($(BEHIND_COVERS)\)" true;//' $< > $@
	grep -q '^  QDEPTH *: 3;' $@ && grep -q '^  MAXSEQ *: 5;' $@
	grep -q '^  SNAPSHOTS *: 1;' $@ && grep -q '^  FAULTS *: 0;' $@
	! grep -q 'cover "\($(BEHIND_COVERS)\)"' $@

$(BUILD)/bru_messages_behind.c: $(BUILD)/bru_messages_behind.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# A log is kept only for a run that ends with no error within the limit.
$(BUILD)/%.log: $(BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $@.run 2>&1; \
	status=$$?; \
	echo "wall time $$(( $$(date +%s) - start )) s" >> $@.run; \
	if [ $$status -eq 124 ]; then echo "$*: ran past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then grep -v '^[[:space:]]*thread' $@.run | tail -60; echo "$*: FAILED"; exit 1; fi
	@grep -q 'No error found' $@.run || { echo "$*: no verdict in $@.run"; exit 1; }
	@mv $@.run $@
	@echo "$*: $$(grep 'states,' $@ | sed 's/^[[:space:]]*//; s/\.$$//'), $$(tail -1 $@)"

# ----------------------------------------------------------------------------
# Counterexamples of doc/model_results.rst
# ----------------------------------------------------------------------------

# Each variant turns its switches off, sets the sizes given, and must fail
# with the message given. One thread keeps the search breadth first, so the
# trace is the shortest.
# $(1) name, $(2) model, $(3) switches, $(4) expected message, $(5) sizes as
# NAME=VALUE
define variant
$(BUILD)/$(1).m: $(2).m Makefile | $(BUILD)
	sed $(foreach s,$(3),-e 's/^\(  $(s) *: \)true;/\1false;/') \
	    $(foreach z,$(5),-e 's/^\(  $(word 1,$(subst =, ,$(z))) *: \)[0-9]*;/\1$(word 2,$(subst =, ,$(z)));/') $$< > $$@
	$(foreach s,$(3),grep -q '^  $(s) *: false;' $$@ &&) true
	$(foreach z,$(5),grep -q '^  $(word 1,$(subst =, ,$(z))) *: $(word 2,$(subst =, ,$(z)));' $$@ &&) true

$(BUILD)/$(1).c: $(BUILD)/$(1).m
	$(RUMUR) --deadlock-detection stuck --threads 1 --colour off --output $$@ $$<

$(BUILD)/$(1).log: $(BUILD)/$(1).bin
	@rm -f $$@
	@! timeout $(LIMIT) $$< > $$@.run 2>&1 || { echo "$(1): passed, a failure was expected"; exit 1; }
	@grep -q '$(4)' $$@.run || { echo "$(1): failed without '$(4)'"; exit 1; }
	@mv $$@.run $$@
	@echo "$(1): fails with '$(4)' as expected"
endef

$(eval $(call variant,no_snoop,bru_bank_pipeline,SNOOP,walk follows a link word that was never written))
$(eval $(call variant,free_map_same_set,bru_bank_pipeline,FREE_FORWARD_ANY_SET,park takes a slot that a chain holds))
$(eval $(call variant,r_first_message,bru_messages,R_AT_CLEAR,book equals the true book after a complete episode))
$(eval $(call variant,add_hits_tomb,bru_messages,ADD_TAKES_TOMB,orphan or duplicate error in an episode not flagged))
$(eval $(call variant,add_not_parked,bru_messages,PARK_ADD,orphan or duplicate error in an episode not flagged))
$(eval $(call variant,add_set_full,bru_messages,REUSE PARK_ADD,ADD refused for a full set while an earlier operation of its set is parked))
$(eval $(call variant,add_covered_below_s,bru_messages,TOMB_BELOW_S,book equals the true book after a complete episode))
$(eval $(call variant,covered_not_parked,bru_messages,PARK_COVERED,book equals the true book after a complete episode,MAXSEQ=5 SNAPSHOTS=1 IDS=2))
$(eval $(call variant,covered_add_snapshot_way,bru_messages,COVER_ADD_LOADING,insert refused while an ADD that S covers holds a way))
$(eval $(call variant,covered_add_replay,bru_messages,COVER_ADD_WALK,ADD that S covers refused for a full set,SNAPSHOTS=1))
$(eval $(call variant,covered_add_normal,bru_messages,COVER_ADD_LATE,ADD that S covers refused for a full set))
$(eval $(call variant,order_takes_late_tomb,bru_messages,ORDER_SKIPS_TOMB,book equals the true book after a complete episode,SNAPSHOTS=1))
$(eval $(call variant,order_dropped_on_tomb,bru_messages,ORDER_TAKES_TOMB,book equals the true book after a complete episode,SNAPSHOTS=1))
$(eval $(call variant,order_skips_unmarked_tomb,bru_messages,RECORD_TAKES_UNMARKED_TOMB,snapshot ORDER refused for a set that the book at S fits))
$(eval $(call variant,add_clears_mark,bru_messages,ADD_KEEPS_MARK,book equals the true book after a complete episode,QDEPTH=3 MAXSEQ=5 SNAPSHOTS=1 FAULTS=0))
$(eval $(call variant,covered_add_inserted,bru_messages,COVER_ADD_LOADING COVER_ADD_WALK COVER_ADD_LATE TOMB_BELOW_S ORDER_SKIPS_TOMB ORDER_TAKES_TOMB,insert refused while an ADD that S covers holds a way))
$(eval $(call variant,fields_own_slot,bru_bank_pipeline,FIELDS_AHEAD,two writes to the link macro in one cycle))
$(eval $(call variant,snoop_without_fields,bru_bank_pipeline,SNOOP_FIELDS,walk replays an add whose fields were never written))

COUNTEREXAMPLES := no_snoop free_map_same_set r_first_message add_hits_tomb \
                   add_not_parked add_set_full add_covered_below_s \
                   covered_not_parked fields_own_slot snoop_without_fields \
                   covered_add_snapshot_way covered_add_replay covered_add_normal \
                   order_takes_late_tomb order_dropped_on_tomb \
                   order_skips_unmarked_tomb add_clears_mark covered_add_inserted

counterexamples: $(COUNTEREXAMPLES:%=$(BUILD)/%.log)

clean:
	rm -rf $(BUILD)
