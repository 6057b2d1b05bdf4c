// ============================================================================
// bru_bank_reset_tb.sv  Four-state reset check of the bank
// ============================================================================

`timescale 1ns/1ps

module bru_bank_reset_tb;

  localparam real HALF_PERIOD  = 0.588;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES = 600;
  localparam int  OUTPUTS      = 13;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         req_valid;
  logic [185:0] req_data;
  logic         req_credit;
  logic         ret_valid;
  logic [159:0] ret_data;
  logic         ret_credit;
  logic [2:0]   sts_state;
  logic         sts_idle;
  logic         sts_incomplete;
  logic         cnt_applied;
  logic         cnt_covered;
  logic         cnt_parked;
  logic         cnt_replayed;
  logic         cnt_orphan;
  logic         cnt_duplicate;
  logic         cnt_set_full;
  logic         cnt_pending_full;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  bru_bank dut (.*);

  // --------------------------------------------------------------------------
  // Clock and inputs
  // --------------------------------------------------------------------------
  // req_valid and the ret_credit pulse are low, request data is unknown, and
  // scan_en stays at 0 for the functional mode.
  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = !clk;
  end

  initial begin
    rst_n      = 1'b0;
    req_valid  = 1'b0;
    req_data   = 'x;
    ret_credit = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 'x;
  end

  // --------------------------------------------------------------------------
  // Checked outputs
  // --------------------------------------------------------------------------
  // ret_data is data qualified by ret_valid. scan_out is left out because the
  // flow stitches the chains and the RTL ties it low.
  string      names  [OUTPUTS] = '{"req_credit", "ret_valid", "sts_state", "sts_idle",
                                   "sts_incomplete", "cnt_applied", "cnt_covered",
                                   "cnt_parked", "cnt_replayed", "cnt_orphan",
                                   "cnt_duplicate", "cnt_set_full", "cnt_pending_full"};
  logic [7:0] values [OUTPUTS];
  int         widths [OUTPUTS] = '{1, 1, 3, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
  bit         seen   [OUTPUTS];
  string      text;

  always_comb begin
    values[0]  = 8'(req_credit);
    values[1]  = 8'(ret_valid);
    values[2]  = 8'(sts_state);
    values[3]  = 8'(sts_idle);
    values[4]  = 8'(sts_incomplete);
    values[5]  = 8'(cnt_applied);
    values[6]  = 8'(cnt_covered);
    values[7]  = 8'(cnt_parked);
    values[8]  = 8'(cnt_replayed);
    values[9]  = 8'(cnt_orphan);
    values[10] = 8'(cnt_duplicate);
    values[11] = 8'(cnt_set_full);
    values[12] = 8'(cnt_pending_full);
  end

  // --------------------------------------------------------------------------
  // Reset, release and check
  // --------------------------------------------------------------------------
  int unknown_outputs;
  int idle_cycle;

  initial begin
    unknown_outputs = 0;
    idle_cycle      = -1;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("XCHECK released rst_n at %.3f ns after %0d clk cycles", $realtime, RESET_CYCLES);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(values[index]) && !seen[index]) begin
          seen[index]     = 1'b1;
          unknown_outputs = unknown_outputs + 1;
          text            = "";
          for (int position = widths[index] - 1; position >= 0; position--) begin
            text = {text, $sformatf("%b", values[index][position])};
          end
          $display("XCHECK UNKNOWN %s = %s at %.3f ns", names[index], text, $realtime);
        end
      end

      if (idle_cycle < 0 && sts_idle === 1'b1) begin
        idle_cycle = cycle;
      end

      @(negedge clk);
    end

    $display("XCHECK sts_idle rose %0d cycles after release", idle_cycle);
    if (unknown_outputs == 0) begin
      $display("XCHECK PASS bru_bank: %0d control outputs known for %0d cycles after reset", OUTPUTS, CHECK_CYCLES);
    end else begin
      $display("XCHECK FAIL bru_bank: %0d control outputs unknown after reset", unknown_outputs);
    end
    $finish;
  end

endmodule
