diff -ru a/rtl/bru.sv b/rtl/bru.sv
--- a/rtl/bru.sv	2026-12-25 06:29:06.993464259 +0000
+++ b/rtl/bru.sv	2026-12-25 06:31:42.049767240 +0000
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
@@ -258,6 +260,8 @@
   logic [BANKS-1:0]           bank_incomplete;
   logic [COUNTERS-1:0][31:0]  counter;
   logic                       counter_clear;
+  logic [COUNTERS-1:0]        counter_read;
+  logic [COUNTERS-1:0]        read_select;
   logic                       event_sent;
 
   bru_foot_status u_status (
@@ -278,6 +282,9 @@
     .event_sent      (event_sent),
     .count_bad_type  (count_bad_type),
     .counter_clear   (counter_clear),
+    .counter_read    (counter_read),
+    .axi_clk         (axi_clk),
+    .read_select     (read_select),
     .bank_state      (bank_state),
     .bank_idle       (bank_idle),
     .bank_incomplete (bank_incomplete),
@@ -294,6 +301,7 @@
     .core_reset_n    (core_reset_n),
     .axi_core_ready  (axi_core_ready),
     .axi_phase       (axi_phase),
+    .divider_reset_n (divider_reset_n),
     .s_axi_awvalid   (s_axi_awvalid),
     .s_axi_awready   (s_axi_awready),
     .s_axi_awaddr    (s_axi_awaddr),
@@ -326,7 +334,9 @@
     .bank_incomplete (bank_incomplete),
     .counter         (counter),
     .join_command    (join_command),
-    .counter_clear   (counter_clear)
+    .counter_clear   (counter_clear),
+    .counter_read    (counter_read),
+    .read_select     (read_select)
   );
 
   // --------------------------------------------------------------------------
diff -ru a/rtl/bru_axi_slave.sv b/rtl/bru_axi_slave.sv
--- a/rtl/bru_axi_slave.sv	2026-12-25 06:29:06.993634418 +0000
+++ b/rtl/bru_axi_slave.sv	2026-12-25 06:47:35.226749731 +0000
@@ -13,6 +13,7 @@
   input  logic                      core_reset_n,
   input  logic                      axi_core_ready,
   input  logic                      axi_phase,
+  input  logic                      divider_reset_n,
 
   // AXI4-Lite
   input  logic                      s_axi_awvalid,
@@ -59,7 +60,9 @@
 
   // Core-domain commands
   output logic                      join_command,
-  output logic                      counter_clear
+  output logic                      counter_clear,
+  output logic [COUNTERS-1:0]       counter_read,
+  output logic [COUNTERS-1:0]       read_select
 );
 
   // --------------------------------------------------------------------------
@@ -79,7 +82,7 @@
   localparam logic [9:0] ADDR_SPINE_COUNT  = 10'h010;
   localparam logic [9:0] ADDR_BANK_COUNT   = 10'h040;
 
-  localparam logic [31:0] ID_VALUE         = 32'h4252_5500;
+  localparam logic [31:0] ID_VALUE         = 32'h4252_5501;
   localparam int          SPINE_COUNTERS   = 9;
 
   // --------------------------------------------------------------------------
@@ -207,6 +210,49 @@
   end
 
   // --------------------------------------------------------------------------
+  // Clear on read
+  // --------------------------------------------------------------------------
+  // The AR handshake of a counter's address at edge A registers the counter's
+  // index beside this slave. The status unit registers the counter's
+  // increment of the read cycle at the same edge, selected by read_select.
+  // In the core cycle after edge A, which is the one with axi_phase low, the
+  // index restarts that counter with the read cycle's increment and its own.
+  // No AR port reaches a counter without a register, and each path is timed
+  // in one clk cycle. While the divider's reset is asserted (both resets
+  // together let the divider pass consecutive clk edges, and the AXI domain
+  // can still be out of reset for a few cycles after s_axi_aresetn falls) a
+  // read is not registered, so it does not clear.
+  logic                read_taken;
+  logic                read_bank;
+  logic [4:0]          read_index;
+
+  always_comb begin
+    read_select = '0;
+    if ((read_word[9:4] == ADDR_SPINE_COUNT[9:4]) && (read_word[3:0] < 4'(SPINE_COUNTERS))) begin
+      read_select[6'(read_word[3:0])] = 1'b1;
+    end else if (read_word[9:5] == ADDR_BANK_COUNT[9:5]) begin
+      read_select[6'(SPINE_COUNTERS) + 6'(read_word[4:0])] = 1'b1;
+    end
+  end
+
+  always_ff @(posedge axi_clk) begin
+    read_taken     <= s_axi_arvalid && s_axi_arready && divider_reset_n && (read_select != '0);
+    read_bank      <= (read_word[9:5] == ADDR_BANK_COUNT[9:5]);
+    read_index     <= read_word[4:0];
+  end
+
+  always_comb begin
+    counter_read = '0;
+    if (read_taken && !axi_phase) begin
+      if (read_bank) begin
+        counter_read[6'(SPINE_COUNTERS) + 6'(read_index)] = 1'b1;
+      end else begin
+        counter_read[6'(read_index[3:0])] = 1'b1;
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Read channel
   // --------------------------------------------------------------------------
   always_ff @(posedge axi_clk) begin
diff -ru a/rtl/bru_clocks.sv b/rtl/bru_clocks.sv
--- a/rtl/bru_clocks.sv	2026-12-25 06:29:06.994601320 +0000
+++ b/rtl/bru_clocks.sv	2026-12-25 06:29:06.998992625 +0000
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
--- a/rtl/bru_foot_status.sv	2026-12-25 06:29:06.994823327 +0000
+++ b/rtl/bru_foot_status.sv	2026-12-25 06:31:42.049119545 +0000
@@ -30,6 +30,9 @@
   input  logic                                event_sent,
   input  logic                                count_bad_type,
   input  logic                                counter_clear,
+  input  logic [COUNTERS-1:0]                 counter_read,
+  input  logic                                axi_clk,
+  input  logic [COUNTERS-1:0]                 read_select,
 
   // Captured status and counter values
   output logic [BANKS-1:0][2:0]               bank_state,
@@ -64,7 +67,12 @@
   // Counters
   // --------------------------------------------------------------------------
   // Counter order follows the register map: spine counters first, then eight
-  // per bank. A clear wins over an increment in the same cycle.
+  // per bank. A clear wins over an increment in the same cycle. A read
+  // restarts the counter one cycle after its read cycle (counter_read, from
+  // the AXI4-Lite slave), with the increments of the read cycle and of its own
+  // cycle, which the read value does not include: the read cycle's increment
+  // was counted at edge A and is taken out with the value. It is registered
+  // at edge A (read_increment) from the AR decode of the AXI4-Lite slave.
   logic [COUNTERS-1:0] increment;
 
   assign increment = {bank_strobe_seen,
@@ -78,12 +86,18 @@
                       count_duplicate,
                       count_message};
 
+  logic read_increment;
+
+  always_ff @(posedge axi_clk) begin
+    read_increment <= |(read_select & increment);
+  end
+
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
     logic        counter_enable;
     logic        counter_clk;
     logic [31:0] value;
 
-    assign counter_enable = increment[index] || counter_clear || !reset_n;
+    assign counter_enable = increment[index] || counter_clear || counter_read[index] || !reset_n;
 
     bru_clock_gate u_gate (
       .clk         (clk),
@@ -95,6 +109,8 @@
     always_ff @(posedge counter_clk) begin
       if (!reset_n || counter_clear) begin
         value <= '0;
+      end else if (counter_read[index]) begin
+        value <= {30'd0, read_increment && increment[index], read_increment ^ increment[index]};
       end else begin
         value <= value + 1'b1;
       end
