--- a/rtl/merger.sv
+++ b/rtl/merger.sv
@@ -10,12 +10,13 @@
 );
 
     // the serializer's input buffer
-    localparam logic [3:0] CREDITS = 4'd8;
+    localparam logic [3:0] CREDITS = 4'd10;
 
     // odd parity of each source number, folded into the word parity, so that a cycle
     // without a grant keeps bit 35 at 0
     localparam logic [4:0] SOURCE_PARITY = 5'b01001;
 
+    logic        credit_return;
     logic [3:0]  credit_count;
     logic [3:0]  credit_next;
     logic        credit_available;
@@ -62,12 +63,19 @@
         out_data <= {word_parity, source, event_word};
     end
 
-    // credits
+    // credits, each returned from a register at the pin
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            credit_return <= 1'b0;
+        else
+            credit_return <= out_credit;
+    end
+
     always_comb begin
         credit_next = credit_count;
-        if (out_credit && !granted && credit_count != CREDITS)
+        if (credit_return && !granted && credit_count != CREDITS)
             credit_next = credit_count + 4'd1;
-        if (!out_credit && granted)
+        if (!credit_return && granted)
             credit_next = credit_count - 4'd1;
     end
 
