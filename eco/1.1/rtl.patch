--- a/rtl/isu.sv
+++ b/rtl/isu.sv
@@ -128,6 +128,8 @@
   logic [1:0] count_stray_branches;
   logic       count_launch;
   logic       count_retire;
+  logic       count_pipe0_stall;
+  logic       count_pipe1_stall;
 
   // register access from the ring
   logic        reg_valid;
@@ -350,9 +352,15 @@
     .count_stray_returns  (count_stray_returns),
     .count_stray_branches (count_stray_branches),
     .count_launch         (count_launch),
-    .count_retire         (count_retire)
+    .count_retire         (count_retire),
+    .count_pipe0_stall    (count_pipe0_stall),
+    .count_pipe1_stall    (count_pipe1_stall)
   );
 
+  // pipe back-pressure
+  assign count_pipe0_stall = pipe0_valid & ~pipe0_ready;
+  assign count_pipe1_stall = pipe1_valid & ~pipe1_ready;
+
   isu_ring_node u_ring_node (
     .ring_clk       (ring_clk),
     .ring_reset     (ring_reset),
--- a/rtl/isu_config.sv
+++ b/rtl/isu_config.sv
@@ -30,7 +30,9 @@
   input  logic [2:0]  count_stray_returns,
   input  logic [1:0]  count_stray_branches,
   input  logic        count_launch,
-  input  logic        count_retire
+  input  logic        count_retire,
+  input  logic        count_pipe0_stall,
+  input  logic        count_pipe1_stall
 );
 
   localparam logic [7:0] ADDR_ID             = 8'h00;
@@ -49,6 +51,8 @@
   localparam logic [7:0] ADDR_LAUNCHES       = 8'h17;
   localparam logic [7:0] ADDR_RETIRES        = 8'h18;
   localparam logic [7:0] ADDR_CYCLES         = 8'h19;
+  localparam logic [7:0] ADDR_PIPE0_STALLS   = 8'h1A;
+  localparam logic [7:0] ADDR_PIPE1_STALLS   = 8'h1B;
 
   localparam logic [31:0] BLOCK_ID = 32'h015C_1A55;
   localparam logic [6:0]  MAX_WARP_LIMIT = 7'd64;
@@ -109,6 +113,8 @@
   logic [1:0] event_stray_branches;
   logic       event_launch;
   logic       event_retire;
+  logic       event_pipe0_stall;
+  logic       event_pipe1_stall;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -121,6 +127,8 @@
       event_stray_branches <= '0;
       event_launch <= 1'b0;
       event_retire <= 1'b0;
+      event_pipe0_stall <= 1'b0;
+      event_pipe1_stall <= 1'b0;
     end
     else begin
       event_clause <= count_clause;
@@ -132,6 +140,8 @@
       event_stray_branches <= count_stray_branches;
       event_launch <= count_launch;
       event_retire <= count_retire;
+      event_pipe0_stall <= count_pipe0_stall;
+      event_pipe1_stall <= count_pipe1_stall;
     end
   end
 
@@ -148,7 +158,9 @@
                    | (|event_stray_returns)
                    | (|event_stray_branches)
                    | event_launch
-                   | event_retire;
+                   | event_retire
+                   | event_pipe0_stall
+                   | event_pipe1_stall;
   assign counter_enable = reset | count_clear | any_event;
 
   isu_clock_gate u_counter_gate (
@@ -168,6 +180,8 @@
   logic [31:0] stray_branches;
   logic [31:0] launches;
   logic [31:0] retires;
+  logic [31:0] pipe0_stalls;
+  logic [31:0] pipe1_stalls;
 
   always_ff @(posedge counter_clk) begin
     if (reset || count_clear) begin
@@ -180,6 +194,8 @@
       stray_branches <= '0;
       launches <= '0;
       retires <= '0;
+      pipe0_stalls <= '0;
+      pipe1_stalls <= '0;
     end
     else begin
       clauses <= clauses + 32'(event_clause);
@@ -191,6 +207,8 @@
       stray_branches <= stray_branches + 32'(event_stray_branches);
       launches <= launches + 32'(event_launch);
       retires <= retires + 32'(event_retire);
+      pipe0_stalls <= pipe0_stalls + 32'(event_pipe0_stall);
+      pipe1_stalls <= pipe1_stalls + 32'(event_pipe1_stall);
     end
   end
 
@@ -240,6 +258,8 @@
         ADDR_LAUNCHES:       reg_rdata = launches;
         ADDR_RETIRES:        reg_rdata = retires;
         ADDR_CYCLES:         reg_rdata = cycles;
+        ADDR_PIPE0_STALLS:   reg_rdata = pipe0_stalls;
+        ADDR_PIPE1_STALLS:   reg_rdata = pipe1_stalls;
         default:             reg_error = 1'b1;
       endcase
     end
