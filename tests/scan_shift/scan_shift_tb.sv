// ============================================================================
// scan_shift_tb.sv  Scan shift driver for one netlist level
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int WIDTH  = `SCAN_WIDTH;
  localparam int CYCLES = `SCAN_CYCLES;

  logic             clk;
  logic             scan_en;
  logic [WIDTH-1:0] scan_in;
  wire  [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] stimulus [0:CYCLES-1];
  integer           trace;

  // Other inputs float: with scan_en high, no scan mux or clock gate reads them
  `SCAN_DUT u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift at 100 MHz, scan_out sampled before each new bit
  initial begin
    $readmemb(`SCAN_STIMULUS, stimulus);
    trace   = $fopen(`SCAN_TRACE, "w");
    clk     = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #5;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $fdisplay(trace, "%b", scan_out);
      scan_in = stimulus[cycle];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fclose(trace);
    $display("SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
