diff --git a/rtl/packet_parser.sv b/rtl/packet_parser.sv
index 7aba1e0..4d2f5f3 100644
--- a/rtl/packet_parser.sv
+++ b/rtl/packet_parser.sv
@@ -60,6 +60,7 @@ module packet_parser (
   localparam logic [3:0] TYPE_AZIMUTH = 4'd4;
   localparam logic [3:0] TYPE_ELEVATION = 4'd5;
   localparam logic [3:0] TYPE_PLL = 4'd6;
+  localparam logic [3:0] TYPE_STATUS = 4'd7;
 
   localparam logic [3:0] RANGE_TABLE = 4'd8;
   localparam logic [3:0] AZIMUTH_TABLE = 4'd9;
@@ -142,6 +143,7 @@ module packet_parser (
   logic        pll_drop;
   logic        pll_applied;
   logic        error;
+  logic        error_clear;
 
   logic        cut;
   logic [3:0]  header_type;
@@ -197,6 +199,7 @@ module packet_parser (
     pll_drop = 1'b0;
     pll_applied = 1'b0;
     error = 1'b0;
+    error_clear = 1'b0;
 
     case (state)
       HEADER: begin
@@ -248,6 +251,10 @@ module packet_parser (
                   state_next = PLL_SETTINGS;
                 end
               end
+              TYPE_STATUS: begin
+                error_clear = word_last;
+                error = !word_last;
+              end
               default: begin
                 error = 1'b1;
               end
@@ -590,7 +597,7 @@ module packet_parser (
       ring_claim <= claim;
       ring_load <= load;
       elev_wr <= elevation_write;
-      status_error <= status_error || error;
+      status_error <= (status_error && !error_clear) || error;
     end
   end
 
