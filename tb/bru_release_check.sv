// ============================================================================
// bru_release_check.sv  axi_clk spacing after the AXI reset release
// ============================================================================

// This file is bound into the clock and reset block and reports through the
// bench, so it runs on the RTL only and is left out of the bench files that
// are also simulated as netlists.

module bru_release_check (
  input logic clk,
  input logic axi_clk,
  input logic axi_reset_n
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime clk_last     = 0.0;
  realtime clk_period   = 0.0;
  realtime axi_last     = -1.0;
  realtime released_at  = -1.0;
  logic    released     = 1'b0;
  logic    spaced;

  always @(posedge clk) begin
    if (clk_last > 0.0)
      clk_period = $realtime - clk_last;
    clk_last = $realtime;
  end

  // Release seen at the axi_clk edge that raises the synchronizer output
  always @(posedge axi_reset_n) begin
    released    = 1'b1;
    released_at = $realtime;
  end

  always @(negedge axi_reset_n)
    released = 1'b0;

  // From that edge on, every axi_clk period spans two clk periods
  always @(posedge axi_clk) begin
    spaced = !released || axi_last < released_at || clk_period == 0.0 ||
             $realtime - axi_last > 1.5 * clk_period;
    assert (spaced)
    else bru_tb.fail($sformatf("axi_clk edges at %0.3f ns and %0.3f ns, one clk period apart, after the AXI reset released at %0.3f ns",
                               axi_last, $realtime, released_at));
    axi_last = $realtime;
  end

endmodule

bind bru_clocks bru_release_check u_release_check (
  .clk         (clk),
  .axi_clk     (axi_clk),
  .axi_reset_n (axi_reset_n)
);
