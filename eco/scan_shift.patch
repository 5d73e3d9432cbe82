diff --git a/tests/scan/scan_shift_tb.sv b/tests/scan/scan_shift_tb.sv
--- a/tests/scan/scan_shift_tb.sv
+++ b/tests/scan/scan_shift_tb.sv
@@ -193,8 +193,9 @@ module scan_shift_tb;
     // output words
     logic [35:0] expected [$];
 
+    // odd parity on bit 35
     function automatic logic [35:0] output_word(logic [2:0] source, logic [31:0] event_word);
-        return {^{source, event_word}, source, event_word};
+        return {~^{source, event_word}, source, event_word};
     endfunction
 
     always @(negedge clk)
@@ -203,7 +204,7 @@ module scan_shift_tb;
             foreach (expected[index])
                 if (expected[index] == out_data)
                     found = index;
-            if (out_data[35] != ^out_data[34:0])
+            if (out_data[35] != ~^out_data[34:0])
                 fail($sformatf("out_data %h has wrong parity", out_data));
             if (found < 0) begin
                 fail($sformatf("unexpected out_data %h", out_data));
