diff --git a/rtl/link_deserializer.sv b/rtl/link_deserializer.sv
--- a/rtl/link_deserializer.sv
+++ b/rtl/link_deserializer.sv
@@ -2,6 +2,8 @@ module link_deserializer (
     input  logic        port_clk,
     input  logic        link_rst_n,
     input  logic        accept,
+    input  logic        config_loaded,
+    input  logic [2:0]  lane_map,
     // verilator lint_off UNUSEDSIGNAL
     input  logic [13:0] beat_pair,
     // verilator lint_on UNUSEDSIGNAL
@@ -16,8 +18,9 @@ module link_deserializer (
     logic [1:0]  position;
     logic [1:0]  next_position;
 
-    // frame is read in the even beat only, so beat_pair[6] is not used
-    assign frame = beat_pair[13];
+    // frame is read in the even beat only, so beat_pair[6] is not used. Map 5 takes it
+    // from the spare lane's even beat, and only once loaded, because the copy has no reset
+    assign frame = config_loaded && lane_map == 3'd5 ? beat_pair[12] : beat_pair[13];
 
     // lane l of a pair at [2l +: 2], even beat below odd beat
     for (genvar l = 0; l < 6; l++) begin : g_pair_lane
diff --git a/rtl/merger.sv b/rtl/merger.sv
--- a/rtl/merger.sv
+++ b/rtl/merger.sv
@@ -12,8 +12,9 @@ module merger (
     // the serializer's input buffer
     localparam logic [3:0] CREDITS = 4'd8;
 
-    // parity of each source number, folded into the word parity
-    localparam logic [4:0] SOURCE_PARITY = 5'b10110;
+    // odd parity of each source number, folded into the word parity, so that a cycle
+    // without a grant keeps bit 35 at 0
+    localparam logic [4:0] SOURCE_PARITY = 5'b01001;
 
     logic [3:0]  credit_count;
     logic [3:0]  credit_next;
diff --git a/rtl/port_slice.sv b/rtl/port_slice.sv
--- a/rtl/port_slice.sv
+++ b/rtl/port_slice.sv
@@ -68,13 +68,15 @@ module port_slice #(
 
     // a disabled or not yet configured port writes nothing, not even a framing error
     link_deserializer u_deserializer (
-        .port_clk   (port_clk),
-        .link_rst_n (link_rst_n),
-        .accept     (port_enable && config_loaded),
-        .beat_pair  (beat_pair),
-        .word_lanes (word_lanes),
-        .word_done  (word_done),
-        .word_error (word_error)
+        .port_clk      (port_clk),
+        .link_rst_n    (link_rst_n),
+        .accept        (port_enable && config_loaded),
+        .config_loaded (config_loaded),
+        .lane_map      (lane_map),
+        .beat_pair     (beat_pair),
+        .word_lanes    (word_lanes),
+        .word_done     (word_done),
+        .word_error    (word_error)
     );
 
     lane_remap u_remap (
