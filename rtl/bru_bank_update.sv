// ============================================================================
// bru_bank_update.sv  Bank update stage: rules, writes, events
// ============================================================================

module bru_bank_update
  import bru_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                stage_update,
  input  logic [2:0]                          state,

  // Operation
  input  logic [3:0]                          op_code,
  input  logic                                op_walk,
  input  logic [TAG_W-1:0]                    op_tag,
  input  logic [7:0]                          op_set,
  input  logic [SEQ_W-1:0]                    op_seq,
  input  logic                                op_side,
  input  logic [INSTR_W-1:0]                  op_instr,
  input  logic [PRICE_W-1:0]                  op_price,
  input  logic [SHARES_W-1:0]                 op_shares,
  input  logic [7:0]                          chain_head,
  input  logic [7:0]                          chain_tail,
  input  logic                                chain_nonempty,

  // Probe
  input  logic [WAYS-1:0][1:0]                way_state,
  input  logic [WAYS-1:0]                     way_hit,
  input  logic [WAYS-1:0]                     way_covered,
  input  logic [WAYS-1:0]                     way_oldest,
  input  logic [WAYS-1:0]                     way_remains,
  input  logic                                seq_covered,
  input  logic [WAYS-1:0][127:ENTRY_SIDE_BIT] way_fields,

  // Pending store
  input  logic [7:0]                          free_slot,
  input  logic                                free_available,
  input  logic [7:0]                          walk_slot,
  input  logic [7:0]                          walk_link,
  output logic                                allocate,
  output logic                                recycle,
  output logic                                pop,
  output logic                                pop_remain,

  // Writes, performed in the next cycle
  output logic                                table_write,
  output logic [WAYS-1:0]                     write_way,
  output logic [7:0]                          write_set,
  output logic [127:0]                        write_data,
  output logic [LINK_EXTRA_W-1:0]             link_extra,
  output logic                                payload_write,
  output logic [7:0]                          payload_slot,
  output logic                                link_write,
  output logic [7:0]                          link_slot,
  output logic                                chain_write,
  output logic                                chain_forward,
  output logic [7:0]                          update_set,
  output logic [7:0]                          update_head,
  output logic [7:0]                          update_tail,
  output logic                                update_nonempty,

  // Event
  output logic                                event_valid,
  output logic [RET_W-1:0]                    event_data,

  // Control
  output logic                                run_clear,
  output logic                                run_start,
  output logic                                run_end,
  output logic                                may_park,
  output logic                                unreserve,

  // Episode
  output logic [SEQ_W-1:0]                    snapshot_seq,
  output logic                                snapshot_valid,
  output logic                                snapshot_passed,
  output logic                                incomplete,

  // Counter strobes
  output logic                                cnt_applied,
  output logic                                cnt_covered,
  output logic                                cnt_parked,
  output logic                                cnt_replayed,
  output logic                                cnt_orphan,
  output logic                                cnt_duplicate,
  output logic                                cnt_set_full,
  output logic                                cnt_pending_full
);

  // A TOMB keeps its removal sequence in the price and shares fields, and
  // the bit above it marks an order whose snapshot record was dropped on its
  // LIVE entry
  localparam int REMOVAL_LSB = ENTRY_PRICE_LSB;
  localparam int SEEN_BIT    = REMOVAL_LSB + SEQ_W;

  logic                          code_add;
  logic                          code_remove;
  logic                          kind_add;
  logic                          kind_snap;
  logic                          kind_remove;
  logic                          walk_remove;
  logic                          park_add;
  logic                          add_now;
  logic                          kind_delete;
  logic                          kind_marker;
  logic                          in_normal;
  logic                          in_recovering;
  logic                          in_replay;
  logic                          removal_tomb;

  logic                          hit_any;
  logic                          hit_live;
  logic                          hit_seen;
  logic                          hit_snap;
  logic                          hit_tomb;
  logic                          hit_covered;
  logic [1:0]                    hit_state;
  logic [127:ENTRY_SIDE_BIT]     hit_fields;

  logic [WAYS-1:0]               free_ways;
  logic [WAYS-1:0]               tomb_ways;
  logic [WAYS-1:0]               seen_ways;
  logic [WAYS-1:0]               usable_tomb;
  logic [WAYS-1:0]               insert_way;
  logic                          insert_ok;
  logic [WAYS-1:0][SEQ_W-1:0]    removal_seq;
  logic [SEQ_W-1:0]              evict_seq;
  logic                          evicting;
  logic [SEQ_W-1:0]              highest_evicted;
  logic                          evicted_valid;

  logic                          try_insert;
  logic                          apply_remove;
  logic                          park_remove;
  logic                          result_insert;
  logic                          result_apply;
  logic                          result_seen;
  logic                          result_park;
  logic                          result_covered;
  logic                          result_duplicate;
  logic                          result_orphan;
  logic                          result_set_full;
  logic                          result_pending_full;
  logic                          chain_change;
  logic [7:0]                    results;

  logic [SHARES_W-1:0]           remaining;
  logic [WAYS-1:0][SHARES_W-1:0] way_left;
  logic [SHARES_W-1:0]           shares_left;
  logic                          hit_side;
  logic [INSTR_W-1:0]            hit_instr;
  logic [PRICE_W-1:0]            hit_price;
  logic [1:0]                    park_type;
  logic                          partial;
  logic [SHARES_W-1:0]           removed;
  logic                          takes_mark;
  logic [127:0]                  insert_entry;
  logic [127:0]                  apply_entry;
  logic [127:0]                  park_entry;
  logic [2:0]                    status;

  logic                          write_clk;

  // --------------------------------------------------------------------------
  // Operation kind and bank state
  // --------------------------------------------------------------------------
  assign code_add      = op_code == OP_ADD;
  assign code_remove   = (op_code == OP_EXECUTE) | (op_code == OP_CANCEL) | (op_code == OP_DELETE);
  assign kind_add      = ~op_walk & code_add;
  assign kind_snap     = ~op_walk & (op_code == OP_SNAP_ORDER);
  assign kind_remove   = ~op_walk & code_remove;
  assign walk_remove   = op_walk & code_remove;
  assign kind_delete   = op_code == OP_DELETE;
  assign kind_marker   = ~op_walk & op_code[3];
  assign in_normal     = state == STATE_NORMAL;
  assign in_recovering = state == STATE_RECOVERING;
  assign in_replay     = state == STATE_REPLAY;

  assign run_clear = stage_update & ~op_walk & (op_code == OP_CLEAR);
  assign run_start = stage_update & ~op_walk & (op_code == OP_START);
  assign run_end   = stage_update & ~op_walk & (op_code == OP_END);
  assign may_park  = stage_update & (kind_remove | kind_add);

  // --------------------------------------------------------------------------
  // Hit
  // --------------------------------------------------------------------------
  always_comb begin
    hit_state  = '0;
    hit_fields = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_state  |= way_state[w] & {2{way_hit[w]}};
      hit_fields |= way_fields[w] & {(128 - ENTRY_SIDE_BIT){way_hit[w]}};
    end
  end

  assign hit_any  = |way_hit;
  // A hit in state 0 is a TOMB
  assign hit_live = hit_any & ((hit_state == ENTRY_LIVE) | (hit_state == ENTRY_SEEN));
  assign hit_seen = hit_any & (hit_state == ENTRY_SEEN);
  assign hit_snap = hit_any & (hit_state == ENTRY_SNAP);
  assign hit_tomb = hit_any & (hit_state == ENTRY_FREE);

  // The snapshot already holds a removal at or below S
  assign hit_covered = |(way_hit & way_covered);

  // --------------------------------------------------------------------------
  // Way for an insert
  // --------------------------------------------------------------------------
  // An add that hits its own order's TOMB takes that way, and so does a
  // snapshot record when S covers the removal. Otherwise a FREE way first,
  // then a TOMB: any in NORMAL and REPLAY, the oldest one before START
  // (evicted), one removed at or below S in LOADING. No snapshot record
  // arrives after END, so in REPLAY a TOMB blocks nothing. In LOADING a
  // record passes over the TOMB of an order whose own record was dropped on
  // its LIVE entry, because that order's next ADD at or below S needs it.
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign free_ways[w]   = (way_state[w] == ENTRY_FREE) & ~way_fields[w][ENTRY_TOMB_BIT];
    assign tomb_ways[w]   = (way_state[w] == ENTRY_FREE) & way_fields[w][ENTRY_TOMB_BIT];
    assign seen_ways[w]   = way_fields[w][SEEN_BIT];
    assign removal_seq[w] = way_fields[w][REMOVAL_LSB +: SEQ_W];
    assign way_left[w]    = way_fields[w][ENTRY_SHARES_LSB +: SHARES_W] - op_shares;
  end

  assign usable_tomb = (in_normal | in_replay) ? tomb_ways :
                       (in_recovering ? way_oldest : (tomb_ways & way_covered & ~(seen_ways & {WAYS{kind_snap}})));
  assign insert_way  = hit_tomb    ? way_hit :
                       (|free_ways) ? (free_ways & (~free_ways + WAYS'(1))) : (usable_tomb & (~usable_tomb + WAYS'(1)));
  assign insert_ok   = |insert_way;

  // --------------------------------------------------------------------------
  // Rules
  // --------------------------------------------------------------------------
  // Outside NORMAL an add waits behind its set's chain, which may hold older
  // operations on the same order. A walked add is decided like a new one.
  // An add at or below S that misses is covered: the order's snapshot record
  // inserts it, or S shows it removed.
  assign park_add   = kind_add & ~in_normal & chain_nonempty;
  assign add_now    = code_add & ~park_add;
  assign try_insert = (add_now & ~hit_live & ~hit_snap & (hit_tomb | ~seq_covered)) |
                      (kind_snap & (~hit_any | (hit_tomb & hit_covered)));

  always_comb begin
    if (seq_covered) begin
      apply_remove = hit_live & ~chain_nonempty;
      park_remove  = chain_nonempty;
    end else if (in_normal) begin
      apply_remove = hit_live | hit_snap;
      park_remove  = 1'b0;
    end else begin
      park_remove  = ~hit_any | hit_tomb | chain_nonempty;
      apply_remove = ~park_remove;
    end
  end

  assign result_insert       = try_insert & insert_ok;
  assign result_set_full     = try_insert & ~insert_ok;
  assign result_apply        = (kind_remove & apply_remove) | (walk_remove & (hit_live | (hit_snap & ~seq_covered)));
  assign result_seen         = kind_snap & hit_live;
  assign result_park         = ((kind_remove & park_remove) | park_add) & free_available;
  assign result_pending_full = ((kind_remove & park_remove) | park_add) & ~free_available;
  assign result_duplicate    = (add_now & (hit_live | (hit_snap & ~seq_covered))) | (kind_snap & hit_snap);
  assign result_orphan       = (kind_remove & ~seq_covered & in_normal & ~apply_remove) |
                               (walk_remove & ~hit_live & ~hit_snap & ~seq_covered);
  assign result_covered      = (add_now & seq_covered & (hit_snap | ~hit_any)) |
                               (kind_snap & (hit_live | (hit_tomb & ~hit_covered))) |
                               (kind_remove & seq_covered & ~hit_live & ~chain_nonempty) |
                               (walk_remove & ~hit_live & seq_covered);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // An execute or cancel removes at most the remaining shares, a delete all of
  // them. An emptied LIVE order in RECOVERING or LOADING becomes a TOMB holding
  // the removal sequence, so that its snapshot record is dropped later. One
  // removed at or below S becomes a TOMB in REPLAY and NORMAL too, because its
  // record may have been dropped on it and a later add at or below S of the
  // same order must find its way. A record dropped on a LIVE entry marks it
  // SEEN, its TOMB keeps the mark, and an add of the same order that takes
  // that TOMB is SEEN again.
  assign removal_tomb = (~in_normal & ~in_replay) | seq_covered;

  assign remaining = hit_fields[ENTRY_SHARES_LSB +: SHARES_W];
  assign hit_side  = hit_fields[ENTRY_SIDE_BIT];
  assign hit_instr = hit_fields[ENTRY_INSTR_LSB +: INSTR_W];
  assign hit_price = hit_fields[ENTRY_PRICE_LSB +: PRICE_W];
  assign park_type = op_code[1:0] - 2'd1;
  assign partial   = ~kind_delete & (|(way_hit & way_remains));
  assign removed   = partial ? op_shares : remaining;

  // Shares left are computed in every way, so that the way select comes after
  // the subtraction rather than before it
  always_comb begin
    shares_left = '0;
    for (int w = 0; w < WAYS; w++)
      shares_left |= way_left[w] & {SHARES_W{way_hit[w]}};
  end

  // An add that takes its own order's marked TOMB writes SEEN, so that the
  // mark stays with the order's way through each later use until the way is
  // freed or taken by another order. A record never takes a marked TOMB of
  // its own order: the mark says that order's record has come.
  assign takes_mark = hit_tomb & |(way_hit & seen_ways);

  always_comb begin
    insert_entry                                  = '0;
    insert_entry[ENTRY_STATE_LSB +: 2]            = code_add ? (takes_mark ? ENTRY_SEEN : ENTRY_LIVE) : ENTRY_SNAP;
    insert_entry[ENTRY_TAG_LSB +: TAG_W]          = op_tag;
    insert_entry[ENTRY_SIDE_BIT]                  = op_side;
    insert_entry[ENTRY_INSTR_LSB +: INSTR_W]      = op_instr;
    insert_entry[ENTRY_PRICE_LSB +: PRICE_W]      = op_price;
    insert_entry[ENTRY_SHARES_LSB +: SHARES_W]    = op_shares;
  end

  always_comb begin
    apply_entry                                   = '0;
    apply_entry[ENTRY_TAG_LSB +: TAG_W]           = op_tag;
    apply_entry[127:ENTRY_SIDE_BIT]               = hit_fields;
    if (kind_snap) begin
      apply_entry[ENTRY_STATE_LSB +: 2]           = ENTRY_SEEN;
    end else if (partial) begin
      apply_entry[ENTRY_STATE_LSB +: 2]           = hit_state;
      apply_entry[ENTRY_SHARES_LSB +: SHARES_W]   = shares_left;
    end else begin
      apply_entry[ENTRY_STATE_LSB +: 2]           = ENTRY_FREE;
      apply_entry[127:REMOVAL_LSB]                = '0;
      apply_entry[REMOVAL_LSB +: SEQ_W]           = op_seq;
      apply_entry[SEEN_BIT]                       = hit_seen;
      apply_entry[ENTRY_TOMB_BIT]                 = hit_live & removal_tomb;
    end
  end

  always_comb begin
    park_entry                                    = '0;
    park_entry[PARK_TYPE_LSB +: 2]                = park_type;
    park_entry[PARK_TAG_LSB +: TAG_W]             = op_tag;
    park_entry[PARK_SHARES_LSB +: SHARES_W]       = op_shares;
    park_entry[PARK_SEQ_LSB +: SEQ_W]             = op_seq;
  end

  // --------------------------------------------------------------------------
  // Write registers
  // --------------------------------------------------------------------------
  bru_clock_gate u_gate (
    .clk         (clk),
    .enable      (stage_update),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_way    <= result_insert ? insert_way : way_hit;
    write_set    <= op_set;
    payload_slot <= free_slot;
    link_slot    <= chain_tail;
    link_extra   <= {op_price, op_instr, op_side};
    if (result_insert)
      write_data <= insert_entry;
    else if (result_apply | result_seen)
      write_data <= apply_entry;
    else
      write_data <= park_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_write   <= 1'b0;
      payload_write <= 1'b0;
      link_write    <= 1'b0;
    end else begin
      table_write   <= stage_update & (result_insert | result_apply | result_seen);
      payload_write <= stage_update & result_park;
      link_write    <= stage_update & result_park & chain_nonempty;
    end
  end

  // --------------------------------------------------------------------------
  // Chain update and slot recycling
  // --------------------------------------------------------------------------
  // A park appends its slot; a walk operation pops the head slot, whose link
  // is held in the prefetch register. The update register also serves every
  // later read of the same set until the next update, hence chain_forward.
  assign chain_change = stage_update & (result_park | op_walk);
  assign pop          = stage_update & op_walk;
  assign pop_remain   = chain_head != chain_tail;
  assign allocate     = stage_update & result_park;
  assign recycle      = pop;

  always_ff @(posedge clk) begin
    if (reset | run_clear) begin
      chain_write   <= 1'b0;
      chain_forward <= 1'b0;
    end else begin
      chain_write   <= chain_change;
      chain_forward <= chain_forward | chain_change;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_change) begin
      update_set <= op_set;
      if (op_walk) begin
        update_head     <= pop_remain ? walk_link : chain_head;
        update_tail     <= chain_tail;
        update_nonempty <= pop_remain;
      end else begin
        update_head     <= chain_nonempty ? chain_head : free_slot;
        update_tail     <= free_slot;
        update_nonempty <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event
  // --------------------------------------------------------------------------
  // An applied operation reports the entry's side, instrument and price with
  // the shares removed; every other event reports the operation's own fields.
  always_comb begin
    if (result_duplicate)
      status = STATUS_DUPLICATE;
    else if (result_orphan)
      status = STATUS_ORPHAN;
    else if (result_set_full)
      status = STATUS_SET_FULL;
    else if (result_pending_full)
      status = STATUS_PENDING_FULL;
    else
      status = STATUS_OK;
  end

  assign event_valid = stage_update & (result_insert | result_apply | result_duplicate | result_orphan |
                                       result_set_full | result_pending_full);
  assign unreserve   = stage_update & ~kind_marker & ~event_valid;

  always_comb begin
    event_data                                       = '0;
    event_data[EVT_TYPE_LSB +: 4]                    = op_code;
    event_data[EVT_STATUS_LSB +: 3]                  = status;
    event_data[EVT_STATUS_LSB + STATUS_EMPTIED_BIT]  = result_apply & ~partial;
    event_data[EVT_ID_LSB + 2 +: 62]                 = {op_tag, op_set};
    if (result_apply) begin
      event_data[EVT_SIDE_BIT]                       = hit_side;
      event_data[EVT_INSTR_LSB +: INSTR_W]           = hit_instr;
      event_data[EVT_PRICE_LSB +: PRICE_W]           = hit_price;
      event_data[EVT_SHARES_LSB +: SHARES_W]         = removed;
    end else begin
      event_data[EVT_SIDE_BIT]                       = op_side;
      event_data[EVT_INSTR_LSB +: INSTR_W]           = op_instr;
      event_data[EVT_PRICE_LSB +: PRICE_W]           = op_price;
      event_data[EVT_SHARES_LSB +: SHARES_W]         = op_shares;
    end
  end

  // --------------------------------------------------------------------------
  // Episode: snapshot sequence, highest evicted TOMB, incomplete flag
  // --------------------------------------------------------------------------
  always_comb begin
    evict_seq = '0;
    for (int w = 0; w < WAYS; w++)
      evict_seq |= removal_seq[w] & {SEQ_W{way_oldest[w]}};
  end

  assign evicting = stage_update & result_insert & ~hit_tomb & ~(|free_ways) & in_recovering;

  always_ff @(posedge clk) begin
    if (reset | run_clear) begin
      highest_evicted <= '0;
      evicted_valid   <= 1'b0;
    end else if (evicting) begin
      evicted_valid <= 1'b1;
      if (!evicted_valid || !seq_at_or_before(evict_seq, highest_evicted))
        highest_evicted <= evict_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (run_start)
      snapshot_seq <= op_seq;
  end

  always_ff @(posedge clk) begin
    if (reset | run_clear)
      snapshot_valid <= 1'b0;
    else if (run_start)
      snapshot_valid <= 1'b1;
  end

  // Messages arrive in sequence order, so once one above S has been taken no
  // later one is covered. Sequence numbers wrap, and without this S would
  // cover again 2^47 messages on.
  always_ff @(posedge clk) begin
    if (reset | run_clear | run_start)
      snapshot_passed <= 1'b0;
    else if (stage_update & (kind_add | kind_remove) & snapshot_valid & ~seq_covered)
      snapshot_passed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset | run_clear)
      incomplete <= 1'b0;
    else if ((stage_update & ((result_set_full & ~in_normal) | result_pending_full)) |
             (run_start & evicted_valid & ~seq_at_or_before(highest_evicted, op_seq)))
      incomplete <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Counter strobes
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      cnt_applied      <= 1'b0;
      cnt_covered      <= 1'b0;
      cnt_parked       <= 1'b0;
      cnt_replayed     <= 1'b0;
      cnt_orphan       <= 1'b0;
      cnt_duplicate    <= 1'b0;
      cnt_set_full     <= 1'b0;
      cnt_pending_full <= 1'b0;
    end else begin
      cnt_applied      <= stage_update & (result_insert | result_apply) & ~op_walk;
      cnt_covered      <= stage_update & result_covered;
      cnt_parked       <= stage_update & result_park;
      cnt_replayed     <= stage_update & (result_insert | result_apply) & op_walk;
      cnt_orphan       <= stage_update & result_orphan;
      cnt_duplicate    <= stage_update & result_duplicate;
      cnt_set_full     <= stage_update & result_set_full;
      cnt_pending_full <= stage_update & result_pending_full;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  assign results = {result_insert, result_apply, result_park, result_covered, result_duplicate,
                    result_orphan, result_set_full, result_pending_full};

  always @(posedge clk) begin
    if (!reset && stage_update) begin
      assert ((way_hit & (way_hit - WAYS'(1))) == '0);
      assert (!(op_walk && !chain_nonempty));
      assert (!(op_walk && chain_head != walk_slot));
      assert (!(in_normal && chain_nonempty));
      assert ((results & (results - 8'd1)) == '0);
    end
  end

endmodule
