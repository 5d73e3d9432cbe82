--- a/model/credit_link.m
+++ b/model/credit_link.m
@@ -1,5 +1,5 @@
 const
-  CREDITS : 3;
+  CREDITS : 4;
   RETURN_DELAY : 1;
 
 type
@@ -11,6 +11,7 @@
   reset_seen : boolean;
   waiting : boolean;
   credit : credit_t;
+  held : boolean;
   out_valid : boolean;
   owed : array [age_t] of boolean;
 
@@ -30,6 +31,7 @@
 begin
   waiting := false;
   credit := CREDITS;
+  held := false;
   out_valid := false;
   for k : age_t do
     owed[k] := false;
@@ -81,13 +83,15 @@
       endif;
     endif;
 
-    -- merger grant and credit count
+    -- merger grant and credit count, which takes the credit from the register
     grant := waiting & credit > 0;
     cover "credit returned in a grant cycle" grant & returned;
-    if credit - (grant ? 1 : 0) + (returned ? 1 : 0) > CREDITS then
+    cover "registered credit counted in a grant cycle" grant & held;
+    if credit - (grant ? 1 : 0) + (held ? 1 : 0) > CREDITS then
       error "credit returned to a full count";
     endif;
-    credit := credit - (grant ? 1 : 0) + (returned ? 1 : 0);
+    credit := credit - (grant ? 1 : 0) + (held ? 1 : 0);
+    held := returned;
     out_valid := grant;
 
     -- source keeps its word until it is granted
@@ -113,6 +117,7 @@
 begin
   cover "reset with a word on out_valid" out_valid;
   cover "reset with credits owed" owed_count() > 0;
+  cover "reset with a credit in the register" held;
   in_reset := true;
   clear_link();
 end;
@@ -126,7 +131,7 @@
 end;
 
 invariant "credits are conserved"
-  in_reset | credit + (out_valid ? 1 : 0) + owed_count() = CREDITS
+  in_reset | credit + (held ? 1 : 0) + (out_valid ? 1 : 0) + owed_count() = CREDITS
 
 invariant "one word per cycle while words wait"
   in_reset | !waiting | credit > 0
@@ -135,4 +140,4 @@
   !waiting
 
 cover "count at its floor while a word waits"
-  waiting & credit = CREDITS - RETURN_DELAY - 1
+  waiting & credit = CREDITS - RETURN_DELAY - 2
--- a/model/run.sh
+++ b/model/run.sh
@@ -70,10 +70,11 @@
 
 # smallest colliding size, then the serializer contract
 check credit_link credit_link pass
-check credit_link_contract credit_link pass CREDITS=8 RETURN_DELAY=6
+check credit_link_contract credit_link pass CREDITS=10 RETURN_DELAY=7
 
-# a credit returned one cycle after the contract must break one word per cycle
-check credit_link_late credit_link "one word per cycle while words wait" CREDITS=8 RETURN_DELAY=7
+# a credit returned one cycle after the contract, or two credits fewer, must break one word per cycle
+check credit_link_late credit_link "one word per cycle while words wait" CREDITS=10 RETURN_DELAY=8
+check credit_link_short credit_link "one word per cycle while words wait" CREDITS=8 RETURN_DELAY=7
 
 check fifo_pipeline fifo_pipeline pass
 check fifo_pipeline_depth8 fifo_pipeline pass DEPTH=8 SEQ=15
