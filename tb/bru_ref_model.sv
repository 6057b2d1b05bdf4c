// ============================================================================
// bru_ref_model.sv  Reference model of the rehydration unit
// ============================================================================

package bru_ref_model;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Codes and sizes
  // ==========================================================================

  // Message types
  localparam logic [3:0] MSG_ADD     = 4'd1;
  localparam logic [3:0] MSG_EXECUTE = 4'd2;
  localparam logic [3:0] MSG_CANCEL  = 4'd3;
  localparam logic [3:0] MSG_DELETE  = 4'd4;
  localparam logic [3:0] MSG_REPLACE = 4'd5;

  // Snapshot record types
  localparam logic [3:0] SNAP_START  = 4'd1;
  localparam logic [3:0] SNAP_ORDER  = 4'd2;
  localparam logic [3:0] SNAP_END    = 4'd3;

  // Event types
  localparam logic [3:0] EVT_ADD        = 4'd1;
  localparam logic [3:0] EVT_EXECUTE    = 4'd2;
  localparam logic [3:0] EVT_CANCEL     = 4'd3;
  localparam logic [3:0] EVT_DELETE     = 4'd4;
  localparam logic [3:0] EVT_SNAP_ORDER = 4'd5;
  localparam logic [3:0] EVT_SNAPSHOT   = 4'd6;

  // Event status
  localparam logic [3:0] STATUS_OK           = 4'd0;
  localparam logic [3:0] STATUS_DUPLICATE    = 4'd1;
  localparam logic [3:0] STATUS_ORPHAN       = 4'd2;
  localparam logic [3:0] STATUS_SET_FULL     = 4'd3;
  localparam logic [3:0] STATUS_PENDING_FULL = 4'd4;
  localparam logic [3:0] STATUS_FRAMING      = 4'd5;
  localparam logic [3:0] STATUS_STALE        = 4'd6;
  localparam logic [3:0] STATUS_CLEARED      = 4'd7;
  localparam logic [3:0] STATUS_EMPTIED      = 4'd8;

  // Spine and bank states
  localparam int STATE_NORMAL     = 0;
  localparam int STATE_CLEARING   = 1;
  localparam int STATE_RECOVERING = 2;
  localparam int STATE_LOADING    = 3;
  localparam int STATE_REPLAY     = 4;

  // Table entry states
  localparam int ENTRY_FREE = 0;
  localparam int ENTRY_LIVE = 1;
  localparam int ENTRY_SNAP = 2;
  localparam int ENTRY_TOMB = 3;

  // Bank counters
  localparam int COUNT_APPLIED      = 0;
  localparam int COUNT_COVERED      = 1;
  localparam int COUNT_PARKED       = 2;
  localparam int COUNT_REPLAYED     = 3;
  localparam int COUNT_ORPHAN       = 4;
  localparam int COUNT_DUPLICATE    = 5;
  localparam int COUNT_SET_FULL     = 6;
  localparam int COUNT_PENDING_FULL = 7;

  // Spine counters, in register order from 0x040
  localparam int COUNT_MESSAGES   = 0;
  localparam int COUNT_DUPLICATES = 1;
  localparam int COUNT_GAPS       = 2;
  localparam int COUNT_JOINS      = 3;
  localparam int COUNT_FRAMING    = 4;
  localparam int COUNT_STALE      = 5;
  localparam int COUNT_EPISODES   = 6;
  localparam int COUNT_EVENTS     = 7;
  localparam int COUNT_BAD_TYPE   = 8;

  localparam int BANKS         = 4;
  localparam int SETS          = 256;
  localparam int WAYS          = 4;
  localparam int PENDING_SLOTS = 256;

  // Counters in register order
  localparam int SPINE_COUNTERS = 9;
  localparam int COUNTERS       = SPINE_COUNTERS + 8 * BANKS;

  // ==========================================================================
  // Stream formats
  // ==========================================================================

  typedef struct packed {
    logic [3:0]  kind;
    logic [47:0] seq;
    logic [63:0] order_id;
    logic [63:0] new_order_id;
    logic        side;
    logic [14:0] instrument;
    logic [31:0] price;
    logic [23:0] shares;
  } message_t;

  typedef struct packed {
    logic [3:0]  kind;
    logic [47:0] seq;
    logic [63:0] order_id;
    logic        side;
    logic [14:0] instrument;
    logic [31:0] price;
    logic [23:0] shares;
  } record_t;

  typedef struct packed {
    logic [3:0]  kind;
    logic [3:0]  status;
    logic [63:0] order_id;
    logic        side;
    logic [14:0] instrument;
    logic [31:0] price;
    logic [23:0] shares;
  } event_t;

  // An event and the number of CLEARs broadcast before its operation
  typedef struct {
    event_t ev;
    int     epoch;
  } expected_t;

  typedef expected_t expected_queue_t[$];

  function automatic logic [287:0] message_bits(message_t m);
    logic [287:0] data;
    data           = '0;
    data[3:0]      = m.kind;
    data[51:4]     = m.seq;
    data[115:52]   = m.order_id;
    data[179:116]  = m.new_order_id;
    data[180]      = m.side;
    data[195:181]  = m.instrument;
    data[227:196]  = m.price;
    data[251:228]  = m.shares;
    return data;
  endfunction

  function automatic message_t message_fields(logic [287:0] data);
    message_t m;
    m.kind         = data[3:0];
    m.seq          = data[51:4];
    m.order_id     = data[115:52];
    m.new_order_id = data[179:116];
    m.side         = data[180];
    m.instrument   = data[195:181];
    m.price        = data[227:196];
    m.shares       = data[251:228];
    return m;
  endfunction

  function automatic logic [191:0] record_bits(record_t r);
    logic [191:0] data;
    data           = '0;
    data[3:0]      = r.kind;
    data[51:4]     = r.seq;
    data[115:52]   = r.order_id;
    data[116]      = r.side;
    data[131:117]  = r.instrument;
    data[163:132]  = r.price;
    data[187:164]  = r.shares;
    return data;
  endfunction

  function automatic record_t record_fields(logic [191:0] data);
    record_t r;
    r.kind       = data[3:0];
    r.seq        = data[51:4];
    r.order_id   = data[115:52];
    r.side       = data[116];
    r.instrument = data[131:117];
    r.price      = data[163:132];
    r.shares     = data[187:164];
    return r;
  endfunction

  function automatic event_t event_fields(logic [159:0] data);
    event_t e;
    e.kind       = data[3:0];
    e.status     = data[7:4];
    e.order_id   = data[71:8];
    e.side       = data[72];
    e.instrument = data[87:73];
    e.price      = data[119:88];
    e.shares     = data[143:120];
    return e;
  endfunction

  function automatic string event_text(event_t e);
    return $sformatf("type %0d status %0d id %016h side %0d instrument %0d price %0d shares %0d",
                     e.kind, e.status, e.order_id, e.side, e.instrument, e.price, e.shares);
  endfunction

  // ==========================================================================
  // Mix
  // ==========================================================================

  function automatic logic [63:0] mix(logic [63:0] x);
    logic [63:0] a;
    logic [63:0] b;
    a = x ^ (x << 13);
    b = a ^ (a >> 7);
    return b ^ (b << 17);
  endfunction

  function automatic logic [63:0] unmix(logic [63:0] y);
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] x;
    b = y ^ (y << 17) ^ (y << 34) ^ (y << 51);
    a = b;
    for (int k = 7; k < 64; k += 7)
      a = a ^ (b >> k);
    x = a;
    for (int k = 13; k < 64; k += 13)
      x = x ^ (a << k);
    return x;
  endfunction

  function automatic int bank_of(logic [63:0] id);
    logic [63:0] mixed;
    mixed = mix(id);
    return int'(mixed[1:0]);
  endfunction

  function automatic int set_of(logic [63:0] id);
    logic [63:0] mixed;
    mixed = mix(id);
    return int'(mixed[9:2]);
  endfunction

  // An ID whose mixed value has the given bank, set and tag
  function automatic logic [63:0] id_at(int bank, int set, logic [53:0] tag);
    logic [63:0] mixed;
    mixed = {tag, set[7:0], bank[1:0]};
    return unmix(mixed);
  endfunction

  // ==========================================================================
  // Sequence order
  // ==========================================================================

  // Serial order of 48-bit sequence numbers. a is at or before b when
  // (b - a) mod 2^48 is below 2^47, and after b otherwise, so two numbers
  // exactly 2^47 apart are each after the other.
  function automatic logic seq_at_or_before(logic [47:0] a, logic [47:0] b);
    logic [47:0] distance;
    distance = b - a;
    return !distance[47];
  endfunction

  function automatic logic seq_before(logic [47:0] a, logic [47:0] b);
    return a != b && seq_at_or_before(a, b);
  endfunction

  function automatic logic seq_after(logic [47:0] a, logic [47:0] b);
    return !seq_at_or_before(a, b);
  endfunction

  // ==========================================================================
  // Bank
  // ==========================================================================

  typedef struct {
    int          state;
    logic [63:0] order_id;
    logic        side;
    logic [14:0] instrument;
    logic [31:0] price;
    logic [23:0] shares;
    logic [47:0] removed_seq;
    logic        marked;
  } entry_t;

  typedef struct {
    logic [3:0]  kind;
    logic [63:0] order_id;
    logic [47:0] seq;
    logic        side;
    logic [14:0] instrument;
    logic [31:0] price;
    logic [23:0] shares;
  } parked_t;

  class bank_model;
    int          state;
    logic        s_valid;
    logic [47:0] s;
    logic        s_passed;
    logic        evicted_valid;
    logic [47:0] evicted_max;
    logic        incomplete;
    entry_t      table_row[SETS][WAYS];
    parked_t     chain[SETS][$];
    int          pending;
    int          pending_peak;
    longint      count[8];
    logic        exact_split;

    function new();
      foreach (count[k])
        count[k] = 0;
      sweep(STATE_NORMAL);
      exact_split = 1;
    endfunction

    function void sweep(int next_state);
      foreach (table_row[set, way]) begin
        table_row[set][way].state = ENTRY_FREE;
        table_row[set][way].order_id = '0;
        table_row[set][way].marked = 0;
      end
      foreach (chain[set])
        chain[set].delete();
      pending       = 0;
      pending_peak  = 0;
      s_valid       = 0;
      s             = '0;
      s_passed      = 0;
      evicted_valid = 0;
      evicted_max   = '0;
      incomplete    = 0;
      state         = next_state;
    endfunction

    function int hit_way(int set, logic [63:0] id);
      for (int way = 0; way < WAYS; way++)
        if (table_row[set][way].state != ENTRY_FREE && table_row[set][way].order_id == id)
          return way;
      return -1;
    endfunction

    function int entries(int set);
      int used;
      used = 0;
      for (int way = 0; way < WAYS; way++)
        if (table_row[set][way].state != ENTRY_FREE)
          used++;
      return used;
    endfunction

    // Way for an insert, or -1 when the set is full
    // A FREE way first, then a TOMB: the lowest-numbered one in NORMAL and
    // REPLAY, the lowest-numbered one removed at or below S in LOADING, and the
    // one with the earliest removal sequence in RECOVERING, which is evicted.
    // In LOADING a record takes no marked TOMB. Its order's own record was
    // dropped on the LIVE entry, so the order's next ADD at or below S is
    // covered on a miss and needs that way.
    function int insert_way(int set, logic record);
      int chosen;
      chosen = -1;
      for (int way = 0; way < WAYS; way++)
        if (table_row[set][way].state == ENTRY_FREE)
          return way;
      for (int way = 0; way < WAYS; way++) begin
        if (table_row[set][way].state != ENTRY_TOMB)
          continue;
        if (state == STATE_LOADING && !(s_valid && seq_at_or_before(table_row[set][way].removed_seq, s)))
          continue;
        if (state == STATE_LOADING && record && table_row[set][way].marked)
          continue;
        if (state != STATE_RECOVERING)
          return way;
        if (chosen < 0 || seq_before(table_row[set][way].removed_seq, table_row[set][chosen].removed_seq))
          chosen = way;
      end
      if (chosen >= 0) begin
        if (!evicted_valid || seq_after(table_row[set][chosen].removed_seq, evicted_max))
          evicted_max = table_row[set][chosen].removed_seq;
        evicted_valid = 1;
      end
      return chosen;
    endfunction

    // S covers an arriving operation until the bank has taken one above S.
    // Messages come in sequence order, so none after that can be at or
    // below S unless the sequence has run on 2^47 past it.
    function logic covers(logic [47:0] seq);
      return s_valid && !s_passed && seq_at_or_before(seq, s);
    endfunction

    function void take(logic [47:0] seq);
      if (s_valid && !covers(seq))
        s_passed = 1;
    endfunction

    // A removed LIVE order stays as a TOMB while a snapshot record may still
    // come, and at or below S in every state, since its record may have been
    // dropped on the LIVE entry and a later ADD of the ID then needs the way
    function logic keeps_tomb(logic at_or_below_s);
      return state == STATE_RECOVERING || state == STATE_LOADING || at_or_below_s;
    endfunction
  endclass

  // ==========================================================================
  // Unit
  // ==========================================================================

  class bru_model;
    bank_model   bank[BANKS];

    // Spine framing state
    int          spine_state;
    logic        e_valid;
    logic [47:0] e;
    logic        r_valid;
    logic [47:0] r;
    logic        r_pending;
    logic        s_valid;
    logic [47:0] s;
    logic        skipping;
    logic        skip_counted;
    logic        stale_seen;
    logic        framing_seen;
    longint      count[9];

    // A message that found a gap while a snapshot record waits in the other input
    logic        defer_gap;
    logic        held_valid;
    message_t    held;

    // Expected events
    expected_queue_t expected[logic [63:0]];
    int              outstanding;
    longint          predicted;
    int              epoch;
    int              clears_seen;

    function new();
      foreach (bank[b])
        bank[b] = new();
      outstanding = 0;
      predicted   = 0;
      epoch       = 0;
      clears_seen = 0;
      defer_gap   = 0;
      held_valid  = 0;
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Resets and commands
    // ------------------------------------------------------------------------

    function void core_reset();
      foreach (bank[b]) begin
        bank[b].sweep(STATE_NORMAL);
        foreach (bank[b].count[k])
          bank[b].count[k] = 0;
        bank[b].exact_split = 1;
      end
      spine_state  = STATE_NORMAL;
      e_valid      = 0;
      e            = '0;
      r_valid      = 0;
      r            = '0;
      r_pending    = 0;
      s_valid      = 0;
      s            = '0;
      skipping     = 0;
      skip_counted = 0;
      stale_seen   = 0;
      framing_seen = 0;
      foreach (count[k])
        count[k] = 0;
    endfunction

    // Events still in flight when a core reset acts are lost
    function void forget_outstanding();
      expected.delete();
      outstanding = 0;
      epoch       = 0;
      clears_seen = 0;
    endfunction

    // The sweep after every core reset ends with one CLEARED event, the first
    // event after the reset
    function void reset_cleared();
      epoch++;
      outstanding++;
      predicted++;
    endfunction

    function void counter_clear();
      foreach (count[k])
        count[k] = 0;
      foreach (bank[b]) begin
        foreach (bank[b].count[k])
          bank[b].count[k] = 0;
        bank[b].exact_split = 1;
      end
    endfunction

    // Every CLEAR that the spine broadcasts gives one CLEARED event
    function void clear_all();
      epoch++;
      outstanding++;
      predicted++;
      foreach (bank[b])
        bank[b].sweep(STATE_RECOVERING);
      spine_state  = STATE_RECOVERING;
      r_valid      = 0;
      r_pending    = 1;
      s_valid      = 0;
      skipping     = 0;
      stale_seen   = 0;
      framing_seen = 0;
    endfunction

    // A join or a restart keeps E and takes R from it
    function void clear_keeping_e();
      clear_all();
      if (e_valid) begin
        r         = e;
        r_valid   = 1;
        r_pending = 0;
      end
    endfunction

    function void join_request();
      count[COUNT_JOINS]++;
      clear_keeping_e();
    endfunction

    // ------------------------------------------------------------------------
    // Counter reads
    // ------------------------------------------------------------------------
    // Counter n in register order: the spine's nine, then eight for each bank.
    // Every count of the model holds the increments since that counter's last
    // read, COUNTER_CLEAR or core reset, which is what its next read returns.

    function longint due(int n);
      if (n < SPINE_COUNTERS)
        return count[n];
      return bank[(n - SPINE_COUNTERS) / 8].count[(n - SPINE_COUNTERS) % 8];
    endfunction

    // A read returned value, and the counter restarted behind it
    function void taken(int n, longint value);
      if (n < SPINE_COUNTERS)
        count[n] -= value;
      else
        bank[(n - SPINE_COUNTERS) / 8].count[(n - SPINE_COUNTERS) % 8] -= value;
    endfunction

    // A read whose AR is taken at clk edge edge_number after s_axi_aresetn
    // falls (0 or less for an edge before the fall). The divider's reset is
    // asserted in the read cycle from the third edge on, and the read then
    // returns the count without restarting it.
    function void taken_at_fall(int n, longint value, int edge_number);
      if (edge_number < 3)
        taken(n, value);
    endfunction

    // The spine and every bank report NORMAL again after the walk
    function void replay_done();
      if (spine_state != STATE_REPLAY)
        return;
      foreach (bank[b])
        bank[b].state = STATE_NORMAL;
      spine_state = STATE_NORMAL;
      count[COUNT_EPISODES]++;
    endfunction

    function void mark_concurrent();
      foreach (bank[b])
        bank[b].exact_split = 0;
    endfunction

    function logic incomplete();
      foreach (bank[b])
        if (bank[b].incomplete)
          return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    virtual function void expect_event(logic [3:0] kind, logic [3:0] status, logic [63:0] id, logic side,
                                       logic [14:0] instrument, logic [31:0] price, logic [23:0] shares);
      event_t ev;
      ev.kind       = kind;
      ev.status     = status;
      ev.order_id   = id;
      ev.side       = side;
      ev.instrument = instrument;
      ev.price      = price;
      ev.shares     = shares;
      expected[id].push_back('{ev, epoch});
      outstanding++;
      predicted++;
    endfunction

    // Empty text when the event is the next one of its order
    function string match(event_t seen);
      expected_t want;
      string     late;
      if (seen.kind == EVT_SNAPSHOT && seen.status == STATUS_CLEARED)
        return match_cleared(seen);
      if (!expected.exists(seen.order_id) || expected[seen.order_id].size() == 0)
        return $sformatf("unexpected event: %s", event_text(seen));
      want = expected[seen.order_id][0];
      if (want.ev != seen)
        return $sformatf("event mismatch: expected %s, seen %s", event_text(want.ev), event_text(seen));
      void'(expected[seen.order_id].pop_front());
      if (expected[seen.order_id].size() == 0)
        expected.delete(seen.order_id);
      outstanding--;
      if (want.epoch > clears_seen)
        return $sformatf("event ahead of the CLEARED event of its episode: %s", event_text(seen));
      return "";
    endfunction

    // Every event of an operation before the CLEAR must have left
    function string match_cleared(event_t seen);
      string text;
      if (clears_seen >= epoch)
        return $sformatf("unexpected CLEARED event: %s", event_text(seen));
      clears_seen++;
      outstanding--;
      if (seen.order_id != 0 || seen.side != 0 || seen.instrument != 0 || seen.price != 0 || seen.shares != 0)
        return $sformatf("CLEARED event with fields not 0: %s", event_text(seen));
      text = "";
      foreach (expected[id])
        foreach (expected[id][k])
          if (expected[id][k].epoch < clears_seen && text == "")
            text = $sformatf("CLEARED event ahead of the earlier event %s", event_text(expected[id][k].ev));
      return text;
    endfunction

    function void missing(ref string lines[$]);
      foreach (expected[id])
        foreach (expected[id][k])
          lines.push_back($sformatf("missing event: %s", event_text(expected[id][k].ev)));
      if (epoch > clears_seen)
        lines.push_back($sformatf("missing %0d CLEARED events", epoch - clears_seen));
    endfunction

    // ------------------------------------------------------------------------
    // Spine messages
    // ------------------------------------------------------------------------

    function void message(message_t m);
      if (e_valid && seq_before(m.seq, e)) begin
        count[COUNT_DUPLICATES]++;
        return;
      end
      if (e_valid && seq_after(m.seq, e)) begin
        count[COUNT_GAPS]++;
        clear_all();
        if (defer_gap) begin
          e_valid    = 0;
          held       = m;
          held_valid = 1;
          return;
        end
      end
      e       = m.seq + 48'd1;
      e_valid = 1;
      if (r_pending) begin
        r         = m.seq;
        r_valid   = 1;
        r_pending = 0;
      end
      count[COUNT_MESSAGES]++;
      case (m.kind)
        MSG_ADD:
          insert_op(EVT_ADD, m.order_id, m.seq, m.side, m.instrument, m.price, m.shares);
        MSG_EXECUTE, MSG_CANCEL, MSG_DELETE:
          remove_op(m.kind, m.order_id, m.seq, m.side, m.instrument, m.price, m.shares);
        MSG_REPLACE: begin
          remove_op(EVT_DELETE, m.order_id, m.seq, m.side, m.instrument, 32'd0, 24'd0);
          insert_op(EVT_ADD, m.new_order_id, m.seq, m.side, m.instrument, m.price, m.shares);
        end
        default:
          count[COUNT_BAD_TYPE]++;
      endcase
    endfunction

    // The kept message is checked again once the waiting records are decided
    function void recheck_held();
      if (!held_valid)
        return;
      held_valid = 0;
      message(held);
    endfunction

    // ------------------------------------------------------------------------
    // Spine snapshot records
    // ------------------------------------------------------------------------

    function void framing(record_t rec, logic [3:0] status);
      expect_event(EVT_SNAPSHOT, status, rec.order_id, rec.side, rec.instrument, rec.price, rec.shares);
      if (status == STATUS_STALE) begin
        count[COUNT_STALE]++;
        stale_seen = 1;
      end else begin
        count[COUNT_FRAMING]++;
        framing_seen = 1;
      end
    endfunction

    function void record(record_t rec);
      if (skipping) begin
        if (skip_counted)
          count[COUNT_FRAMING]++;
        if (rec.kind == SNAP_END)
          skipping = 0;
        return;
      end
      case (spine_state)
        STATE_RECOVERING: begin
          if (rec.kind == SNAP_START) begin
            if (r_valid && !seq_at_or_before(r - 48'd1, rec.seq)) begin
              framing(rec, STATUS_STALE);
              skipping     = 1;
              skip_counted = 0;
            end else begin
              start_all(rec.seq);
            end
          end else begin
            framing(rec, STATUS_FRAMING);
          end
        end
        STATE_LOADING: begin
          if (rec.kind == SNAP_ORDER)
            insert_op(EVT_SNAP_ORDER, rec.order_id, rec.seq, rec.side, rec.instrument, rec.price, rec.shares);
          else if (rec.kind == SNAP_END)
            end_all();
          else if (rec.kind == SNAP_START)
            restart(rec);
          else
            framing(rec, STATUS_FRAMING);
        end
        STATE_REPLAY: begin
          if (rec.kind == SNAP_START)
            restart(rec);
          else
            framing(rec, STATUS_FRAMING);
        end
        default: begin
          framing(rec, STATUS_FRAMING);
          if (rec.kind == SNAP_START) begin
            skipping     = 1;
            skip_counted = 1;
          end
        end
      endcase
    endfunction

    function void restart(record_t rec);
      clear_keeping_e();
      record(rec);
    endfunction

    function void start_all(logic [47:0] snapshot_seq);
      foreach (bank[b]) begin
        bank[b].s        = snapshot_seq;
        bank[b].s_valid  = 1;
        bank[b].s_passed = 0;
        if (bank[b].evicted_valid && seq_after(bank[b].evicted_max, snapshot_seq))
          bank[b].incomplete = 1;
        bank[b].state = STATE_LOADING;
      end
      s           = snapshot_seq;
      s_valid     = 1;
      spine_state = STATE_LOADING;
      if (!r_valid) begin
        e       = snapshot_seq + 48'd1;
        e_valid = 1;
      end
    endfunction

    // The walk is modelled at END, since the result for each order does not depend on when it runs.
    function void end_all();
      foreach (bank[b]) begin
        bank[b].state = STATE_REPLAY;
        for (int set = 0; set < SETS; set++)
          walk_chain(b, set);
      end
      spine_state = STATE_REPLAY;
    endfunction

    // ------------------------------------------------------------------------
    // Bank inserts
    // ------------------------------------------------------------------------

    function void insert_op(logic [3:0] kind, logic [63:0] id, logic [47:0] seq, logic side,
                            logic [14:0] instrument, logic [31:0] price, logic [23:0] shares);
      bank_model bk;
      int set;
      int way;
      int state;
      logic covered;
      bk  = bank[bank_of(id)];
      set = set_of(id);

      // An ADD outside NORMAL waits behind its set's chain
      if (kind == EVT_ADD) begin
        covered = bk.covers(seq);
        bk.take(seq);
        if (bk.state != STATE_NORMAL && bk.chain[set].size() != 0)
          park(bk, set, kind, id, seq, side, instrument, price, shares);
        else
          add(bk, set, id, seq, covered, side, instrument, price, shares, COUNT_APPLIED);
        return;
      end

      // Snapshot order
      // A TOMB removed at or below S belongs to an order that the feed added
      // again by S, so the record takes that TOMB's own way. A TOMB removed
      // above S keeps the record out.
      way   = bk.hit_way(set, id);
      state = (way >= 0) ? bk.table_row[set][way].state : ENTRY_FREE;
      if (state == ENTRY_TOMB && seq_at_or_before(bk.table_row[set][way].removed_seq, bk.s)) begin
        insert(bk, set, way, kind, id, side, instrument, price, shares, COUNT_APPLIED);
        return;
      end
      // A record dropped on a LIVE entry marks it, and the mark stays on the
      // TOMB that the entry leaves
      if (state == ENTRY_LIVE)
        bk.table_row[set][way].marked = 1;
      if (state == ENTRY_LIVE || state == ENTRY_TOMB) begin
        bk.count[COUNT_COVERED]++;
        return;
      end
      if (state == ENTRY_SNAP) begin
        bk.count[COUNT_DUPLICATE]++;
        expect_event(kind, STATUS_DUPLICATE, id, side, instrument, price, shares);
        return;
      end
      insert(bk, set, -1, kind, id, side, instrument, price, shares, COUNT_APPLIED);
    endfunction

    // ADD with the set's chain empty, on arrival or replayed by the walk
    // A TOMB hit takes that TOMB's own way at any seq, which is not an
    // eviction, so a REPLACE that keeps its ID at or below S does not lose the
    // order. A miss at or below S is covered in every state, since the
    // order's record inserts it or S shows it removed.
    function void add(bank_model bk, int set, logic [63:0] id, logic [47:0] seq, logic covered, logic side,
                      logic [14:0] instrument, logic [31:0] price, logic [23:0] shares, int counter);
      int way;
      int state;
      way   = bk.hit_way(set, id);
      state = (way >= 0) ? bk.table_row[set][way].state : ENTRY_FREE;
      if (state == ENTRY_SNAP && covered) begin
        bk.count[COUNT_COVERED]++;
        return;
      end
      if (state == ENTRY_LIVE || state == ENTRY_SNAP) begin
        bk.count[COUNT_DUPLICATE]++;
        expect_event(EVT_ADD, STATUS_DUPLICATE, id, side, instrument, price, shares);
        return;
      end
      if (state == ENTRY_TOMB) begin
        insert(bk, set, way, EVT_ADD, id, side, instrument, price, shares, counter);
        return;
      end
      if (covered) begin
        bk.count[COUNT_COVERED]++;
        return;
      end
      insert(bk, set, -1, EVT_ADD, id, side, instrument, price, shares, counter);
    endfunction

    // Insert into the given way, or into the way that the state allows
    function void insert(bank_model bk, int set, int way, logic [3:0] kind, logic [63:0] id, logic side,
                         logic [14:0] instrument, logic [31:0] price, logic [23:0] shares, int counter);
      logic keep_mark;
      if (way < 0)
        way = bk.insert_way(set, kind == EVT_SNAP_ORDER);
      if (way < 0) begin
        bk.count[COUNT_SET_FULL]++;
        if (bk.state != STATE_NORMAL)
          bk.incomplete = 1;
        expect_event(kind, STATUS_SET_FULL, id, side, instrument, price, shares);
        return;
      end

      // An ADD that takes its own order's marked TOMB keeps the mark. The
      // order's record was dropped on an earlier use, so its last ADD at or
      // below S may still be to come and needs the way.
      keep_mark = kind == EVT_ADD && bk.table_row[set][way].state == ENTRY_TOMB &&
                  bk.table_row[set][way].order_id == id && bk.table_row[set][way].marked;
      bk.table_row[set][way].state      = (kind == EVT_SNAP_ORDER) ? ENTRY_SNAP : ENTRY_LIVE;
      bk.table_row[set][way].order_id   = id;
      bk.table_row[set][way].side       = side;
      bk.table_row[set][way].instrument = instrument;
      bk.table_row[set][way].price      = price;
      bk.table_row[set][way].shares     = shares;
      bk.table_row[set][way].marked     = keep_mark;
      bk.count[counter]++;
      expect_event(kind, STATUS_OK, id, side, instrument, price, shares);
    endfunction

    // ------------------------------------------------------------------------
    // Bank removals
    // ------------------------------------------------------------------------

    function void remove_op(logic [3:0] kind, logic [63:0] id, logic [47:0] seq, logic side,
                            logic [14:0] instrument, logic [31:0] price, logic [23:0] shares);
      bank_model bk;
      int set;
      int way;
      int state;
      logic chained;
      logic covered;
      bk      = bank[bank_of(id)];
      set     = set_of(id);
      way     = bk.hit_way(set, id);
      state   = (way >= 0) ? bk.table_row[set][way].state : ENTRY_FREE;
      chained = bk.chain[set].size() != 0;
      covered = bk.covers(seq);
      bk.take(seq);

      // At or below S a parked ADD of the same order may be ahead in the
      // chain, so a chained operation parks whatever it hits
      if (covered) begin
        if (chained)
          park(bk, set, kind, id, seq, side, instrument, price, shares);
        else if (state == ENTRY_LIVE)
          apply(bk, set, way, kind, seq, covered, shares, COUNT_APPLIED);
        else
          bk.count[COUNT_COVERED]++;
      end else if (bk.state == STATE_NORMAL) begin
        if (state == ENTRY_LIVE || state == ENTRY_SNAP)
          apply(bk, set, way, kind, seq, covered, shares, COUNT_APPLIED);
        else begin
          bk.count[COUNT_ORPHAN]++;
          expect_event(kind, STATUS_ORPHAN, id, side, instrument, price, shares);
        end
      end else begin
        if (state == ENTRY_FREE || state == ENTRY_TOMB || chained)
          park(bk, set, kind, id, seq, side, instrument, price, shares);
        else
          apply(bk, set, way, kind, seq, covered, shares, COUNT_APPLIED);
      end

      // Ops parked during the walk are walked as well
      if (bk.state == STATE_REPLAY)
        walk_chain(bank_of(id), set);
    endfunction

    function void park(bank_model bk, int set, logic [3:0] kind, logic [63:0] id, logic [47:0] seq,
                       logic side, logic [14:0] instrument, logic [31:0] price, logic [23:0] shares);
      parked_t slot;
      if (bk.pending >= PENDING_SLOTS) begin
        bk.count[COUNT_PENDING_FULL]++;
        bk.incomplete = 1;
        expect_event(kind, STATUS_PENDING_FULL, id, side, instrument, price, shares);
        return;
      end
      slot.kind       = kind;
      slot.order_id   = id;
      slot.seq        = seq;
      slot.side       = side;
      slot.instrument = instrument;
      slot.price      = price;
      slot.shares     = shares;
      bk.chain[set].push_back(slot);
      bk.pending++;
      if (bk.pending > bk.pending_peak)
        bk.pending_peak = bk.pending;
      bk.count[COUNT_PARKED]++;
    endfunction

    function void apply(bank_model bk, int set, int way, logic [3:0] kind, logic [47:0] seq,
                        logic at_or_below_s, logic [23:0] shares, int counter);
      logic [23:0] removed;
      logic        emptied;
      if (kind == EVT_DELETE)
        removed = bk.table_row[set][way].shares;
      else
        removed = (shares < bk.table_row[set][way].shares) ? shares : bk.table_row[set][way].shares;
      bk.table_row[set][way].shares -= removed;
      emptied = (kind == EVT_DELETE) || (bk.table_row[set][way].shares == 0);
      expect_event(kind, emptied ? STATUS_EMPTIED : STATUS_OK, bk.table_row[set][way].order_id,
                   bk.table_row[set][way].side, bk.table_row[set][way].instrument,
                   bk.table_row[set][way].price, removed);
      bk.count[counter]++;
      if (emptied) begin
        if (bk.keeps_tomb(at_or_below_s) && bk.table_row[set][way].state == ENTRY_LIVE) begin
          bk.table_row[set][way].state       = ENTRY_TOMB;
          bk.table_row[set][way].removed_seq = seq;
        end else begin
          bk.table_row[set][way].state  = ENTRY_FREE;
          bk.table_row[set][way].marked = 0;
        end
      end
    endfunction

    function void walk_chain(int b, int set);
      bank_model bk;
      parked_t   slot;
      int        way;
      int        state;
      logic      below;
      bk = bank[b];
      while (bk.chain[set].size() != 0) begin
        slot  = bk.chain[set].pop_front();
        bk.pending--;
        below = seq_at_or_before(slot.seq, bk.s);
        if (slot.kind == EVT_ADD) begin
          add(bk, set, slot.order_id, slot.seq, below, slot.side, slot.instrument, slot.price, slot.shares,
              COUNT_REPLAYED);
          continue;
        end
        way   = bk.hit_way(set, slot.order_id);
        state = (way >= 0) ? bk.table_row[set][way].state : ENTRY_FREE;
        if (state == ENTRY_LIVE)
          apply(bk, set, way, slot.kind, slot.seq, below, slot.shares, COUNT_REPLAYED);
        else if (below)
          bk.count[COUNT_COVERED]++;
        else if (state == ENTRY_SNAP)
          apply(bk, set, way, slot.kind, slot.seq, below, slot.shares, COUNT_REPLAYED);
        else begin
          bk.count[COUNT_ORPHAN]++;
          expect_event(slot.kind, STATUS_ORPHAN, slot.order_id, 1'b0, 15'd0, 32'd0, slot.shares);
        end
      end
    endfunction

  endclass

endpackage
