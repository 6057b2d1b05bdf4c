diff -ru a/rtl/bru.sv b/rtl/bru.sv
--- a/rtl/bru.sv
+++ b/rtl/bru.sv
@@ -72,6 +72,7 @@
   logic axi_clk;
   logic axi_reset_n;
   logic axi_core_ready;
+  logic divider_reset_n;
 
   bru_clocks u_clocks (
     .clk            (clk),
@@ -84,7 +85,8 @@
     .axi_clk        (axi_clk),
     .axi_reset_n    (axi_reset_n),
     .axi_core_ready (axi_core_ready),
-    .axi_phase      (axi_phase)
+    .axi_phase      (axi_phase),
+    .divider_reset_n (divider_reset_n)
   );
 
   // --------------------------------------------------------------------------
@@ -258,6 +260,7 @@
   logic [BANKS-1:0]           bank_incomplete;
   logic [COUNTERS-1:0][31:0]  counter;
   logic                       counter_clear;
+  logic [COUNTERS-1:0]        counter_read;
   logic                       event_sent;
 
   bru_foot_status u_status (
@@ -278,6 +281,7 @@
     .event_sent      (event_sent),
     .count_bad_type  (count_bad_type),
     .counter_clear   (counter_clear),
+    .counter_read    (counter_read),
     .bank_state      (bank_state),
     .bank_idle       (bank_idle),
     .bank_incomplete (bank_incomplete),
@@ -294,6 +298,7 @@
     .core_reset_n    (core_reset_n),
     .axi_core_ready  (axi_core_ready),
     .axi_phase       (axi_phase),
+    .divider_reset_n (divider_reset_n),
     .s_axi_awvalid   (s_axi_awvalid),
     .s_axi_awready   (s_axi_awready),
     .s_axi_awaddr    (s_axi_awaddr),
@@ -326,7 +331,8 @@
     .bank_incomplete (bank_incomplete),
     .counter         (counter),
     .join_command    (join_command),
-    .counter_clear   (counter_clear)
+    .counter_clear   (counter_clear),
+    .counter_read    (counter_read)
   );
 
   // --------------------------------------------------------------------------
diff -ru a/rtl/bru_axi_slave.sv b/rtl/bru_axi_slave.sv
--- a/rtl/bru_axi_slave.sv
+++ b/rtl/bru_axi_slave.sv
@@ -13,6 +13,7 @@
   input  logic                      core_reset_n,
   input  logic                      axi_core_ready,
   input  logic                      axi_phase,
+  input  logic                      divider_reset_n,
 
   // AXI4-Lite
   input  logic                      s_axi_awvalid,
@@ -59,7 +60,8 @@
 
   // Core-domain commands
   output logic                      join_command,
-  output logic                      counter_clear
+  output logic                      counter_clear,
+  output logic [COUNTERS-1:0]       counter_read
 );
 
   // --------------------------------------------------------------------------
@@ -79,7 +81,7 @@
   localparam logic [9:0] ADDR_SPINE_COUNT  = 10'h010;
   localparam logic [9:0] ADDR_BANK_COUNT   = 10'h040;
 
-  localparam logic [31:0] ID_VALUE         = 32'h4252_5500;
+  localparam logic [31:0] ID_VALUE         = 32'h4252_5501;
   localparam int          SPINE_COUNTERS   = 9;
 
   // --------------------------------------------------------------------------
@@ -207,6 +209,32 @@
   end
 
   // --------------------------------------------------------------------------
+  // Clear on read
+  // --------------------------------------------------------------------------
+  // A counter read clears the counter at the axi_clk edge of its AR
+  // handshake, the same edge that takes its value. The strobe is decoded
+  // from the AR ports without a register and is high only while axi_phase is
+  // high, so the ports reach the counters over one axi_clk period (a
+  // multicycle path of two clk cycles in the constraints). While both resets
+  // are asserted the divider passes consecutive clk edges, and the AXI domain
+  // can still be out of reset for a few cycles after s_axi_aresetn falls, so
+  // the strobe is also held off while the divider's reset is asserted.
+  logic read_accept;
+
+  assign read_accept = s_axi_arvalid && s_axi_arready && axi_phase && divider_reset_n;
+
+  always_comb begin
+    counter_read = '0;
+    if (read_accept) begin
+      if ((read_word[9:4] == ADDR_SPINE_COUNT[9:4]) && (read_word[3:0] < 4'(SPINE_COUNTERS))) begin
+        counter_read[6'(read_word[3:0])] = 1'b1;
+      end else if (read_word[9:5] == ADDR_BANK_COUNT[9:5]) begin
+        counter_read[6'(SPINE_COUNTERS) + 6'(read_word[4:0])] = 1'b1;
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Read channel
   // --------------------------------------------------------------------------
   always_ff @(posedge axi_clk) begin
@@ -225,4 +253,13 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Checks
+  // --------------------------------------------------------------------------
+  // The multicycle path from the AR ports to the counters rests on these: a
+  // strobe only in a cycle that ends at an axi_clk edge, with the cycle
+  // before ending between two edges
+  assert property (@(posedge clk) (counter_read != '0) |-> axi_phase);
+  assert property (@(posedge clk) (counter_read != '0) |-> !$past(axi_phase));
+
 endmodule
diff -ru a/rtl/bru_clocks.sv b/rtl/bru_clocks.sv
--- a/rtl/bru_clocks.sv
+++ b/rtl/bru_clocks.sv
@@ -13,11 +13,11 @@
   output logic axi_clk,
   output logic axi_reset_n,
   output logic axi_core_ready,
-  output logic axi_phase
+  output logic axi_phase,
+  output logic divider_reset_n
 );
 
   logic       core_sync_n;
-  logic       divider_reset_n;
   logic       toggle;
   logic [2:0] axi_release;
 
diff -ru a/rtl/bru_foot_status.sv b/rtl/bru_foot_status.sv
--- a/rtl/bru_foot_status.sv
+++ b/rtl/bru_foot_status.sv
@@ -30,6 +30,7 @@
   input  logic                                event_sent,
   input  logic                                count_bad_type,
   input  logic                                counter_clear,
+  input  logic [COUNTERS-1:0]                 counter_read,
 
   // Captured status and counter values
   output logic [BANKS-1:0][2:0]               bank_state,
@@ -64,7 +65,9 @@
   // Counters
   // --------------------------------------------------------------------------
   // Counter order follows the register map: spine counters first, then eight
-  // per bank. A clear wins over an increment in the same cycle.
+  // per bank. A clear wins over an increment in the same cycle. A read
+  // restarts the counter from the increment of its own cycle, which the read
+  // value does not include.
   logic [COUNTERS-1:0] increment;
 
   assign increment = {bank_strobe_seen,
@@ -83,7 +86,7 @@
     logic        counter_clk;
     logic [31:0] value;
 
-    assign counter_enable = increment[index] || counter_clear || !reset_n;
+    assign counter_enable = increment[index] || counter_clear || counter_read[index] || !reset_n;
 
     bru_clock_gate u_gate (
       .clk         (clk),
@@ -95,6 +98,8 @@
     always_ff @(posedge counter_clk) begin
       if (!reset_n || counter_clear) begin
         value <= '0;
+      end else if (counter_read[index]) begin
+        value <= {31'd0, increment[index]};
       end else begin
         value <= value + 1'b1;
       end
