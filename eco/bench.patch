--- a/tb/palila_rdm_tb.sv
+++ b/tb/palila_rdm_tb.sv
@@ -6,6 +6,7 @@
   localparam real CFG_SAMPLE_NS = 25.0;
   localparam real HIT_INTERVAL_NS = 20.0;
   localparam int FAILURE_LIMIT = 20;
+  localparam int SERIALIZER_WORDS = 10;
 
   // the ring may still ignore operations for a few edges after cfg_rst_n rises,
   // so the bench only shifts there and treats the ring contents as unknown
@@ -199,11 +200,17 @@
   real hit_next_ns = 0.0;
   int hit_sequence = 0;
 
-  // serializer
+  // serializer, which holds each word until the cycle in which it returns the word's credit
+  typedef struct packed {
+    logic [35:0] word;
+    longint credit_cycle;
+  } serializer_entry_t;
+
   credit_mode_t credit_mode = CREDIT_EXACT;
-  longint credit_due[$];
+  serializer_entry_t serializer_buffer[$];
   bit credit_sent = 1'b0;
   int credit_extra = 0;
+  bit reset_credit = 1'b0;
   int release_edges = 0;
   bit ready_seen = 1'b0;
   bit core_reset_seen = 1'b0;
@@ -316,7 +323,7 @@
     for (int s = 0; s < SOURCES; s++)
       streams[s].clear();
     counters.clear();
-    credit_due.delete();
+    serializer_buffer.delete();
     for (int n = 0; n < PORTS; n++) begin
       accepted_words[n] = 0;
       armed_delivered[n] = 0;
@@ -1024,17 +1031,28 @@
     end
   endfunction
 
+  function automatic void serializer_take(logic [35:0] word);
+    serializer_entry_t entry;
+    if (serializer_buffer.size() >= SERIALIZER_WORDS)
+      fail($sformatf("serializer buffer overrun: word %09h arrived with %0d words held", word,
+                     serializer_buffer.size()));
+    entry.word = word;
+    entry.credit_cycle = cycle + CREDIT_RETURN_CYCLES;
+    if (credit_mode == CREDIT_RANDOM)
+      entry.credit_cycle = cycle + $urandom_range(1, CREDIT_RETURN_CYCLES);
+    // one credit per cycle, so no credit may fall due with or before the one ahead of it
+    if (serializer_buffer.size() > 0 && entry.credit_cycle <= serializer_buffer[$].credit_cycle)
+      entry.credit_cycle = serializer_buffer[$].credit_cycle + 1;
+    serializer_buffer.push_back(entry);
+  endfunction
+
+  // a spurious credit frees no word in the buffer
   function automatic void drive_credit();
     credit_sent = 1'b0;
-    case (credit_mode)
-      CREDIT_EXACT:
-        credit_sent = (credit_due.size() > 0 && credit_due[0] <= cycle);
-      CREDIT_RANDOM:
-        credit_sent = (credit_due.size() > 0 && (credit_due[0] <= cycle || $urandom_range(0, 2) == 0));
-      default: ;
-    endcase
+    if (credit_mode != CREDIT_STALL)
+      credit_sent = (serializer_buffer.size() > 0 && serializer_buffer[0].credit_cycle <= cycle);
     if (credit_sent)
-      void'(credit_due.pop_front());
+      void'(serializer_buffer.pop_front());
     else if (credit_extra > 0) begin
       credit_sent = 1'b1;
       credit_extra--;
@@ -1059,13 +1077,13 @@
       if (hit_ready !== 1'b0)
         fail("hit_ready not 0 during core reset");
       credits.reset();
-      credit_due.delete();
+      serializer_buffer.delete();
       last_granted = HIT_SOURCE;
       release_edges = 0;
       ready_seen = 1'b0;
       drive_hit();
       credit_sent = 1'b0;
-      out_credit = 1'($urandom);
+      out_credit = reset_credit ? 1'b1 : 1'($urandom);
       return;
     end
 
@@ -1089,7 +1107,7 @@
       if (out_data[34:32] <= HIT_SOURCE)
         check_round_robin(int'(out_data[34:32]), previous_edge_ns, cycle - 1);
       deliver(out_data);
-      credit_due.push_back(cycle + CREDIT_RETURN_CYCLES);
+      serializer_take(out_data);
       if (in_window)
         window_words++;
     end else if (credits.can_grant() && word_overdue(previous_edge_ns, cycle - 1)) begin
@@ -1525,6 +1543,114 @@
       fail($sformatf("%s: %0.3f words per cycle", phase, rate));
   endtask
 
+  // credits
+
+  function automatic int words_delivered();
+    int total = 0;
+    for (int s = 0; s < SOURCES; s++)
+      total += delivered_words[s];
+    return total;
+  endfunction
+
+  // with no credit returned, the merger sends exactly CREDIT_LIMIT words and stops
+  task automatic expect_credit_words(string phase);
+    int words_before = words_delivered();
+    int words;
+    wait_core_cycles(200);
+    words = words_delivered() - words_before;
+    $display("%s: %0d words with no credit returned", phase, words);
+    if (words != CREDIT_LIMIT)
+      fail($sformatf("%s: %0d words sent on %0d credits", phase, words, CREDIT_LIMIT));
+    credit_mode = CREDIT_EXACT;
+  endtask
+
+  // the core reset falls just after an edge, while the credit taken at that edge is in the register
+  task automatic reset_with_credit_held();
+    @(posedge clk);
+    #(SAMPLE_NS + 0.5);
+    if (!credits.held)
+      fail("bench: no credit in the register when the core reset fell");
+    credit_mode = CREDIT_STALL;
+    pulse_core_reset(RESET_MIN_NS);
+  endtask
+
+  task automatic test_credits();
+    longint cycle_before;
+    int words_before;
+    int words;
+    reset_all(1000.0);
+    credit_mode = CREDIT_EXACT;
+    hit_mode = HIT_HELD;
+    for (int n = 0; n < PORTS; n++)
+      traffic_mode[n] = TRAFFIC_STREAM;
+
+    // credits on the full count after reset
+    credit_mode = CREDIT_STALL;
+    pulse_core_reset(RESET_MIN_NS);
+    expect_credit_words("after a core reset");
+
+    // every credit returned at the contract's limit
+    #(2000.0);
+    @(posedge clk);
+    cycle_before = cycle;
+    words_before = words_delivered();
+    wait_core_cycles(3000);
+    words = words_delivered() - words_before;
+    $display("credits returned after %0d cycles: %0d words in %0d cycles", CREDIT_RETURN_CYCLES, words,
+             cycle - cycle_before);
+    if (longint'(words) != cycle - cycle_before)
+      fail($sformatf("%0d words in %0d cycles with every credit returned after %0d cycles", words,
+                     cycle - cycle_before, CREDIT_RETURN_CYCLES));
+
+    // core reset with every credit outstanding
+    credit_mode = CREDIT_STALL;
+    wait_core_cycles(40);
+    if (serializer_buffer.size() != CREDIT_LIMIT)
+      fail($sformatf("the merger stopped with %0d words in the serializer, expected %0d", serializer_buffer.size(),
+                     CREDIT_LIMIT));
+    pulse_core_reset(RESET_MIN_NS);
+    expect_credit_words("after a core reset with every credit outstanding");
+
+    // core reset with a credit in the register, then with one in the reset's last cycle
+    #(2000.0);
+    reset_with_credit_held();
+    expect_credit_words("after a core reset with a credit in the register");
+    #(2000.0);
+    credit_mode = CREDIT_STALL;
+    reset_credit = 1'b1;
+    pulse_core_reset(RESET_MIN_NS);
+    reset_credit = 1'b0;
+    expect_credit_words("after a core reset with a credit in each of its cycles");
+
+    // random return delays in random traffic
+    #(2000.0);
+    credit_mode = CREDIT_RANDOM;
+    hit_mode = HIT_RANDOM;
+    for (int n = 0; n < PORTS; n++) begin
+      traffic_mode[n] = TRAFFIC_RANDOM;
+      gap_max[n] = 1;
+    end
+    #(6000.0);
+
+    // spurious credits on the full count
+    stop_traffic();
+    credit_mode = CREDIT_EXACT;
+    wait_links_idle();
+    wait_drained(20000.0);
+    wait_core_cycles(20);
+    if (credits.count != CREDIT_LIMIT || credits.held || serializer_buffer.size() > 0)
+      fail($sformatf("bench: credit count %0d and %0d words held by the serializer after the traffic drained",
+                     credits.count, serializer_buffer.size()));
+    credit_extra = 1;
+    wait_core_cycles(4);
+    credit_extra = 3;
+    wait_core_cycles(8);
+    credit_mode = CREDIT_STALL;
+    hit_mode = HIT_HELD;
+    expect_credit_words("after spurious credits on the full count");
+    finish_traffic();
+  endtask
+
   // beat naming, parity errors and lane remap
 
   task automatic test_lanes();
@@ -2114,8 +2240,10 @@
 
     // credits outstanding
     credit_mode = CREDIT_STALL;
-    while (credits.count > 0)
+    for (int i = 0; i < 500 && credits.count > 0; i++)
       @(posedge clk);
+    if (credits.count > 0)
+      fail($sformatf("%0d credits unused after 500 cycles of traffic", credits.count));
     wait_core_cycles(20);
     pulse_core_reset(RESET_MIN_NS);
     credit_mode = CREDIT_EXACT;
@@ -2874,6 +3002,7 @@
       "spare_rate": fork test_spare_rate(); join
       "map_change": fork test_map_change(); join
       "spare_reset": fork test_spare_reset(); join
+      "credits": fork test_credits(); join
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
