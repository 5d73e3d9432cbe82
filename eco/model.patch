--- a/model/palila_rdm_model.sv
+++ b/model/palila_rdm_model.sv
@@ -4,8 +4,8 @@
   localparam int SOURCES = 5;
   localparam int HIT_SOURCE = 4;
   localparam int RING_BITS = 401;
-  localparam int CREDIT_LIMIT = 8;
-  localparam int CREDIT_RETURN_CYCLES = 6;
+  localparam int CREDIT_LIMIT = 10;
+  localparam int CREDIT_RETURN_CYCLES = 7;
   localparam real PORT_LATENCY_NS = 400.0;
   localparam int HIT_LATENCY_CYCLES = 8;
   localparam int FIFO_HOLD_MIN = 1024;
@@ -239,27 +239,31 @@
     return (lane_map > 4) ? MAP_NONE : int'(lane_map);
   endfunction
 
-  // credit count C(t)
+  // credit count C(t) and credit register r(t)
 
   class credit_model;
     int count;
+    bit held;
 
     function new();
-      count = CREDIT_LIMIT;
+      reset();
     endfunction
 
     function void reset();
       count = CREDIT_LIMIT;
+      held = 1'b0;
     endfunction
 
     function bit can_grant();
       return count > 0;
     endfunction
 
+    // a credit seen at the pin reaches the count one cycle later, from the register
     function void step(bit grant, bit credit);
-      count = count - int'(grant) + int'(credit);
+      count = count - int'(grant) + int'(held);
       if (count > CREDIT_LIMIT)
         count = CREDIT_LIMIT;
+      held = credit;
     endfunction
   endclass
 
