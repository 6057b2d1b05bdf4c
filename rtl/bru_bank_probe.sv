// ============================================================================
// bru_bank_probe.sv  Table row register, forwarding and compares
// ============================================================================

module bru_bank_probe
  import bru_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                stage_read,

  input  logic [TAG_W-1:0]                    op_tag,
  input  logic [SHARES_W-1:0]                 op_shares,
  input  logic [SEQ_W-1:0]                    op_seq,
  input  logic                                op_walk,
  input  logic                                follows_on_set,
  input  logic [SEQ_W-1:0]                    snapshot_seq,
  input  logic                                snapshot_valid,
  input  logic                                snapshot_passed,

  // Table read data and the write in progress
  input  logic [WAYS-1:0][127:0]              read_data,
  input  logic                                table_write,
  input  logic [WAYS-1:0]                     write_way,
  input  logic [127:0]                        write_data,

  output logic [WAYS-1:0][1:0]                way_state,
  output logic [WAYS-1:0]                     way_hit,
  output logic [WAYS-1:0]                     way_covered,
  output logic [WAYS-1:0]                     way_oldest,
  output logic [WAYS-1:0]                     way_remains,
  output logic                                seq_covered,
  output logic [WAYS-1:0][127:ENTRY_SIDE_BIT] way_fields
);

  // A TOMB keeps its removal sequence in the price and shares fields
  localparam int REMOVAL_LSB = ENTRY_PRICE_LSB;

  logic                                row_clk;
  logic [WAYS-1:0][1:0]                state;
  logic [WAYS-1:0][127:ENTRY_SIDE_BIT] fields;
  logic [WAYS-1:0][SEQ_W-1:0]          removal_seq;
  logic [WAYS-1:0]                     hit;
  logic [WAYS-1:0]                     covered;
  logic [WAYS-1:0]                     tomb;
  logic [WAYS-1:0]                     remains;
  logic [WAYS-2:0][WAYS-1:0]           earlier;
  logic [WAYS-1:0]                     oldest;

  // --------------------------------------------------------------------------
  // Row with forwarding, and compares
  // --------------------------------------------------------------------------
  // An operation issued right behind another one on the same set reads the
  // row before that operation's write, which is in progress now: the written
  // entry replaces the way it goes to.
  for (genvar w = 0; w < WAYS; w++) begin : g_way

    logic [127:0] row;

    assign row            = (table_write & write_way[w] & follows_on_set) ? write_data : read_data[w];
    assign state[w]       = row[ENTRY_STATE_LSB +: 2];
    assign fields[w]      = row[127:ENTRY_SIDE_BIT];
    assign removal_seq[w] = row[REMOVAL_LSB +: SEQ_W];
    assign tomb[w]        = (row[ENTRY_STATE_LSB +: 2] == ENTRY_FREE) & row[ENTRY_TOMB_BIT];
    assign hit[w]         = ((row[ENTRY_STATE_LSB +: 2] != ENTRY_FREE) | row[ENTRY_TOMB_BIT]) &
                            (row[ENTRY_TAG_LSB +: TAG_W] == op_tag);
    assign covered[w]     = snapshot_valid & seq_at_or_before(removal_seq[w], snapshot_seq);
    assign remains[w]     = op_shares < row[ENTRY_SHARES_LSB +: SHARES_W];

  end

  // Oldest TOMB, the one to evict before START: each pair of ways is compared
  // once, and a tie goes to the lower way
  for (genvar w = 0; w < WAYS - 1; w++) begin : g_pair
    for (genvar v = w + 1; v < WAYS; v++) begin : g_other
      assign earlier[w][v] = seq_at_or_before(removal_seq[w], removal_seq[v]);
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_oldest

    logic [WAYS-1:0] beaten_by;

    for (genvar v = 0; v < WAYS; v++) begin : g_other
      if (v < w) begin : g_lower
        assign beaten_by[v] = tomb[v] & earlier[v][w];
      end else if (v > w) begin : g_higher
        assign beaten_by[v] = tomb[v] & ~earlier[w][v];
      end else begin : g_self
        assign beaten_by[v] = 1'b0;
      end
    end

    assign oldest[w] = tomb[w] & ~(|beaten_by);

  end

  // --------------------------------------------------------------------------
  // Probe register
  // --------------------------------------------------------------------------
  bru_clock_gate u_gate (
    .clk         (clk),
    .enable      (stage_read),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    way_state   <= state;
    way_fields  <= fields;
    way_hit     <= hit;
    way_covered <= covered;
    way_remains <= remains;
    way_oldest  <= oldest;
    seq_covered <= snapshot_valid & (op_walk | ~snapshot_passed) & seq_at_or_before(op_seq, snapshot_seq);
  end

endmodule
