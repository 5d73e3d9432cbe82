--- a/tests/unit/merger_tb.sv
+++ b/tests/unit/merger_tb.sv
@@ -1,6 +1,6 @@
 module merger_tb;
 
-    localparam int CREDITS = 8;
+    localparam int CREDITS = 10;
     localparam int SLOTS = 64;
 
     logic         clk;
@@ -39,6 +39,7 @@
     int          errors;
     int          words_out;
     int          model_credit;
+    bit          model_return;
     int          model_last;
     bit          expect_valid;
     logic [35:0] expect_data;
@@ -105,6 +106,7 @@
 
         if (!rst_n) begin
             model_credit = CREDITS;
+            model_return = 1'b0;
             model_last = 4;
             expect_valid = 1'b0;
             if (out_valid)
@@ -136,9 +138,11 @@
                 model_last = grant_source;
                 delivered[grant_source]++;
             end
-            model_credit = model_credit - (expect_valid ? 1 : 0) + (out_credit ? 1 : 0);
+            // the count takes each credit from the register at the pin, one cycle after it came
+            model_credit = model_credit - (expect_valid ? 1 : 0) + (model_return ? 1 : 0);
             if (model_credit > CREDITS)
                 model_credit = CREDITS;
+            model_return = out_credit;
         end
     end
 
@@ -182,7 +186,7 @@
         errors = 0;
         words_out = 0;
         cycle_number = 0;
-        credit_delay = 6;
+        credit_delay = 7;
         credit_hold = 1'b0;
         for (int source = 0; source < 5; source++) begin
             next_number[source] = 0;
@@ -195,14 +199,15 @@
         rst_n = 1'b0;
         cycles(6);
         credit_force = 1'b0;
+        cycles(1);
         rst_n = 1'b1;
 
-        // every source saturated, credits back after six cycles
+        // every source saturated, credits back after seven cycles
         set_sources(100, 100, 100, 100, 100);
         cycles(40);
-        measure(2000, "saturated, r = 6", words);
+        measure(2000, "saturated, r = 7", words);
         if (words != 2000)
-            fail("one word per cycle not reached at r = 6");
+            fail("one word per cycle not reached at r = 7");
         for (int source = 0; source < 5; source++) begin
             if (delivered[source] < 400)
                 fail($sformatf("source %0d served %0d times", source, delivered[source]));
@@ -210,13 +215,13 @@
 
         // one cycle more in the loop costs throughput
         settle();
-        credit_delay = 7;
+        credit_delay = 8;
         set_sources(100, 100, 100, 100, 100);
         cycles(40);
-        measure(1800, "saturated, r = 7", words);
+        measure(1760, "saturated, r = 8", words);
         if (words != 1600)
-            fail("r = 7 did not give eight words in nine cycles");
-        credit_delay = 6;
+            fail("r = 8 did not give ten words in eleven cycles");
+        credit_delay = 7;
         settle();
 
         // empty sources are skipped
@@ -237,14 +242,14 @@
         // random arrivals and credit delays
         for (int round = 0; round < 12; round++) begin
             set_sources($urandom % 101, $urandom % 101, $urandom % 101, $urandom % 101, $urandom % 101);
-            credit_delay = 1 + (round % 6);
+            credit_delay = 1 + (round % 7);
             cycles(3000);
             settle();
         end
-        credit_delay = 6;
+        credit_delay = 7;
         settle();
 
-        // credits returned beyond the cap are lost: eight words and then nothing
+        // credits returned beyond the cap are lost: ten words and then nothing
         credit_force = 1'b1;
         cycles(30);
         credit_force = 1'b0;
@@ -260,10 +265,12 @@
         credit_force = 1'b0;
         settle();
 
-        // reset with credits outstanding
+        // reset with credits outstanding and, since one comes back in every cycle, one in the register
         set_sources(100, 100, 100, 100, 100);
         cycles(500);
         @(negedge clk);
+        if (!model_return)
+            fail("bench: no credit in the register before the reset");
         rst_n = 1'b0;
         cycles(3);
         rst_n = 1'b1;
