// ============================================================================
// bru_clocks.sv  Reset sequence and AXI clock divider
// ============================================================================

module bru_clocks (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  input  logic scan_en,
  output logic core_reset_n,
  output logic input_reset_n,
  output logic head_reset_n,
  output logic axi_clk,
  output logic axi_reset_n,
  output logic axi_core_ready,
  output logic axi_phase,
  output logic divider_reset_n
);

  logic       core_sync_n;
  logic       toggle;
  logic [2:0] axi_release;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  bru_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  // Every port is closed before the logic behind it enters reset: the AXI
  // readies fall at the next axi_clk edge, the input registers' readies one
  // cycle before the core reset, and the head registers its copy once more,
  // so evt_valid falls with the core reset. The head is released one cycle
  // after the rest.
  always_ff @(posedge clk) begin
    head_reset_n  <= core_sync_n;
    input_reset_n <= core_sync_n || head_reset_n;
    core_reset_n  <= core_sync_n || input_reset_n;
  end

  // --------------------------------------------------------------------------
  // Divide-by-two gate
  // --------------------------------------------------------------------------
  bru_sync u_divider_reset_sync (
    .clk (clk),
    .d   (s_axi_aresetn),
    .q   (divider_reset_n)
  );

  // The toggle is forced high only while both resets are asserted. The gate
  // then passes every clk edge, so the AXI synchronizer is clocked at power-on,
  // and a reset of one domain alone keeps the cadence.
  always_ff @(posedge clk) begin
    if (!core_reset_n && !divider_reset_n) begin
      toggle <= 1'b1;
    end else begin
      toggle <= !toggle;
    end
  end

  bru_clock_gate u_axi_divider (
    .clk         (clk),
    .enable      (toggle),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  assign axi_phase = toggle;

  // --------------------------------------------------------------------------
  // AXI reset
  // --------------------------------------------------------------------------
  // Feed the AXI synchronizer from three core flops behind the divider's
  // reset, not from the port, so that the AXI domain leaves reset only after
  // the gate has divided for a full axi_clk cycle. After a joint release the
  // gate passes consecutive clk edges until one edge after the divider's reset
  // rises, and an AXI flop released among them would get one clk period on a
  // path timed for two.
  always_ff @(posedge clk) begin
    if (!divider_reset_n) begin
      axi_release <= '0;
    end else begin
      axi_release <= {axi_release[1:0], 1'b1};
    end
  end

  bru_sync u_axi_reset_sync (
    .clk (axi_clk),
    .d   (axi_release[2]),
    .q   (axi_reset_n)
  );

  // Core reset seen at axi_clk edges
  always_ff @(posedge axi_clk) begin
    axi_core_ready <= core_sync_n;
  end

endmodule
