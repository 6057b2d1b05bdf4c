// ============================================================================
// bru_foot_status.sv  Bank status capture and event counters
// ============================================================================

module bru_foot_status
  import bru_pkg::*;
#(
  localparam int SPINE_COUNTERS = 9,
  localparam int BANK_COUNTERS  = 8,
  localparam int COUNTERS       = SPINE_COUNTERS + BANKS * BANK_COUNTERS
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  // Bank status and count strobes
  input  logic [BANKS-1:0][2:0]               sts_state,
  input  logic [BANKS-1:0]                    sts_idle,
  input  logic [BANKS-1:0]                    sts_incomplete,
  input  logic [BANKS-1:0][BANK_COUNTERS-1:0] bank_strobe,

  // Spine count strobes
  input  logic                                count_message,
  input  logic                                count_duplicate,
  input  logic                                count_gap,
  input  logic                                count_join,
  input  logic                                count_framing,
  input  logic                                count_stale,
  input  logic                                count_episode,
  input  logic                                event_sent,
  input  logic                                count_bad_type,
  input  logic                                counter_clear,
  input  logic [COUNTERS-1:0]                 counter_read,
  input  logic                                axi_clk,
  input  logic [COUNTERS-1:0]                 read_select,

  // Captured status and counter values
  output logic [BANKS-1:0][2:0]               bank_state,
  output logic [BANKS-1:0]                    bank_idle,
  output logic [BANKS-1:0]                    bank_incomplete,
  output logic [COUNTERS-1:0][31:0]           counter
);

  // --------------------------------------------------------------------------
  // Capture registers
  // --------------------------------------------------------------------------
  logic [BANKS-1:0][BANK_COUNTERS-1:0] bank_strobe_seen;
  logic                                event_sent_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_state       <= {BANKS{STATE_CLEARING}};
      bank_idle        <= '0;
      bank_incomplete  <= '0;
      bank_strobe_seen <= '0;
      event_sent_seen  <= 1'b0;
    end else begin
      bank_state       <= sts_state;
      bank_idle        <= sts_idle;
      bank_incomplete  <= sts_incomplete;
      bank_strobe_seen <= bank_strobe;
      event_sent_seen  <= event_sent;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // Counter order follows the register map: spine counters first, then eight
  // per bank. A clear wins over an increment in the same cycle. A read
  // restarts the counter one cycle after its read cycle (counter_read, from
  // the AXI4-Lite slave), with the increments of the read cycle and of its own
  // cycle, which the read value does not include: the read cycle's increment
  // was counted at edge A and is taken out with the value. It is registered
  // at edge A (read_increment) from the AR decode of the AXI4-Lite slave.
  logic [COUNTERS-1:0] increment;

  assign increment = {bank_strobe_seen,
                      count_bad_type,
                      event_sent_seen,
                      count_episode,
                      count_stale,
                      count_framing,
                      count_join,
                      count_gap,
                      count_duplicate,
                      count_message};

  logic read_increment;

  always_ff @(posedge axi_clk) begin
    read_increment <= |(read_select & increment);
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_enable;
    logic        counter_clk;
    logic [31:0] value;

    assign counter_enable = increment[index] || counter_clear || counter_read[index] || !reset_n;

    bru_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!reset_n || counter_clear) begin
        value <= '0;
      end else if (counter_read[index]) begin
        value <= {30'd0, read_increment && increment[index], read_increment ^ increment[index]};
      end else begin
        value <= value + 1'b1;
      end
    end

    assign counter[index] = value;
  end

endmodule
