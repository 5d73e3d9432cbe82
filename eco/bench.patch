diff --git a/tb/palila_rdm_tb.sv b/tb/palila_rdm_tb.sv
--- a/tb/palila_rdm_tb.sv
+++ b/tb/palila_rdm_tb.sv
@@ -32,7 +32,9 @@
   } credit_mode_t;
 
   // run options
+  // one test, or several separated by commas that run one after the other
   string test_name = "workload";
+  string test_names[$];
   int seed = 1;
   real clk_period_ns = 8.5;
   real clk_phase_ns = 1.3;
@@ -41,7 +43,7 @@
   real lane_delay_ns[4] = '{1.2, 2.4, 3.6, 4.4};
   real cfg_period_ns = 50.0;
   real cfg_phase_ns = 11.7;
-  real watchdog_ns = 300000.0;
+  real watchdog_ns = 0.0;
 
   // pins
   // resets start high and fall at 1 ns, so an asynchronous clear sees an edge
@@ -154,10 +156,13 @@
   lane_fault_t tx_fault[4] = '{LANE_HEALTHY, LANE_HEALTHY, LANE_HEALTHY, LANE_HEALTHY};
   int idle_noise[4] = '{1, 1, 1, 1};
   int word_sequence[4] = '{0, 0, 0, 0};
-  int rx_pairs[4] = '{0, 0, 0, 0};
-  word_beats_t rx_beats[4];
-  real rx_start_ns[4] = '{0.0, 0.0, 0.0, 0.0};
-  bit rx_ignored[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
+  frame_route_t frame_route[4] = '{FRAME_PIN, FRAME_PIN, FRAME_PIN, FRAME_PIN};
+  real word_launch_ns[4] = '{0.0, 0.0, 0.0, 0.0};
+  receiver_branch receivers[4][$];
+  change_record change_open[4];
+  change_record changes[4][$];
+  bit record_changes = 1'b0;
+  int changes_checked[4] = '{0, 0, 0, 0};
   real framing_log[4][$];
   string history[4][logic [31:0]];
   logic [31:0] history_order[4][$];
@@ -201,6 +206,11 @@
   int credit_extra = 0;
   int release_edges = 0;
   bit ready_seen = 1'b0;
+  bit core_reset_seen = 1'b0;
+
+  // first word after a port reset, watched at the output
+  logic [31:0] first_word[4];
+  bit first_word_delivered[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
 
   // reporting
 
@@ -302,6 +312,7 @@
   endfunction
 
   function automatic void core_reset_fell();
+    core_reset_seen = 1'b1;
     for (int s = 0; s < SOURCES; s++)
       streams[s].clear();
     counters.clear();
@@ -316,7 +327,7 @@
   function automatic void port_reset_fell(int n);
     real now = $realtime;
     port_fall_ns[n] = now;
-    rx_pairs[n] = 0;
+    restart_receiver(n);
     foreach (streams[n].pending[i])
       if (streams[n].pending[i].arrival_ns > now - PORT_LATENCY_NS)
         demote(streams[n].pending[i]);
@@ -390,6 +401,9 @@
       link_slot slot;
       receive_pair(g, launched[g], $realtime);
       slot = next_slot(g);
+      if (slot.even[6])
+        word_launch_ns[g] = $realtime;
+      slot = route_frame(slot, frame_route[g]);
       launched[g] = slot;
       #(lane_delay_ns[g]);
       port_frame[g] = slot.even[6];
@@ -488,21 +502,24 @@
 
   // receiver model, per completed beat pair
 
-  function automatic void framing_event(int n, real now, bit uncertain);
-    port_setting_t allowed[$];
+  // 0: not counted, 1: may be counted, 2: counted
+  function automatic int framing_outcome(int n, real now, bit uncertain, port_setting_t allowed[$]);
     int enabled = 0;
     if (!rst_n)
-      return;
-    settings_at(n, now, allowed);
+      return 0;
     foreach (allowed[i])
       if (allowed[i].enable)
         enabled++;
     if (enabled == 0)
-      return;
-    if (enabled < allowed.size() || now < core_rise_ns + SETTLE_NS || now < port_rise_ns[n] + SETTLE_NS)
-      uncertain = 1'b1;
+      return 0;
+    if (uncertain || enabled < allowed.size() || now < core_rise_ns + SETTLE_NS || now < port_rise_ns[n] + SETTLE_NS)
+      return 1;
+    return 2;
+  endfunction
+
+  function automatic void framing_event(int n, real now, bit certain);
     counters.framing_high[n]++;
-    if (!uncertain) begin
+    if (certain) begin
       counters.framing_low[n]++;
       framing_certain[n].push_back(now);
       if (framing_certain[n].size() > 64)
@@ -528,24 +545,25 @@
     end
   endfunction
 
-  function automatic void word_arrived(int n, word_beats_t beats, real start_ns, real now, bit ignored);
-    port_setting_t allowed[$];
+  // returns the word's id, or -1 when it is not accepted. A partial word is taken by only
+  // some branches of the receiver.
+  function automatic int word_arrived(int n, word_beats_t beats, real start_ns, real now, bit ignored, bit partial,
+                                      port_setting_t allowed[$]);
     expected_word word;
     int enabled = 0;
-    bit may = 1'b0;
+    bit may = partial;
     bit dropped = 1'b0;
     if (ignored || !rst_n || !port_rst_n[n]) begin
       remember(n, beats, now, $sformatf("not accepted (ignored %b, rst_n %b, port reset %b; first pair %0.1f ns, port reset rose %0.1f ns)",
                                         ignored, rst_n, port_rst_n[n], start_ns + port_period_ns[n], port_rise_ns[n]));
-      return;
+      return -1;
     end
-    settings_at(n, now, allowed);
     foreach (allowed[i])
       if (allowed[i].enable)
         enabled++;
     if (enabled == 0) begin
       remember(n, beats, now, "not accepted (port disabled)");
-      return;
+      return -1;
     end
     if (enabled < allowed.size())
       may = 1'b1;
@@ -594,35 +612,259 @@
       streams[n].add(word);
     remember(n, beats, now, $sformatf("id %0d, %s, %0d map choices", word.id, dropped ? "dropped" : may ? "may be lost" : "must arrive",
              word.data.size()));
+    return dropped ? -1 : word.id;
+  endfunction
+
+  function automatic void restart_receiver(int n);
+    receiver_branch branch = new();
+    receivers[n].delete();
+    receivers[n].push_back(branch);
+    change_open[n] = null;
   endfunction
 
+  function automatic bit receiving(int n);
+    foreach (receivers[n][i])
+      if (receivers[n][i].pairs > 0)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // the frame sources that a branch can read at this pair
+  function automatic void frame_sources(int n, real now, receiver_branch branch, output bit pin, output bit spare);
+    bit loaded = now > port_rise_ns[n] + PIN_FRAME_CYCLES * port_period_ns[n] + 0.01;
+    pin = !loaded || (!prompt_start[n] && now < copy_loaded_by_ns[n]);
+    spare = 1'b0;
+    foreach (branch.choices[i])
+      if (branch.choices[i].lane_map == 3'(MAP_SPARE_FRAME))
+        spare = loaded;
+      else
+        pin = 1'b1;
+  endfunction
+
+  // the branches of a change have met again: keep one, and the outcomes for the check
+  function automatic void close_change(int n);
+    receiver_branch kept = receivers[n][0];
+    if (record_changes && change_open[n] != null) begin
+      foreach (receivers[n][i])
+        change_open[n].branches.push_back(receivers[n][i]);
+      changes[n].push_back(change_open[n]);
+    end
+    change_open[n] = null;
+    kept = kept.copy();
+    kept.errors = 0;
+    kept.words.delete();
+    receivers[n].delete();
+    receivers[n].push_back(kept);
+  endfunction
+
+  // While one update is on its way the copy changes once, at a pair that the ports do not show,
+  // so each pair of the window starts a branch that reads the new copy from there on. Another
+  // branch starts where the frame source may change for another reason and the two frames differ.
   function automatic void receive_pair(int n, link_slot slot, real now);
     real half = port_period_ns[n] / 2.0;
     bit window;
+    port_setting_t allowed[$];
+    receiver_branch grown[$];
+    receiver_branch done[$];
+    int counted = 0;
+    int certain = 0;
+    bit loose = 1'b0;
+    bit converged = 1'b1;
     if (slot == null)
       return;
     if (!port_rst_n[n] || port_fall_ns[n] > now - half - 0.01 || port_rise_ns[n] > now - half - 0.01) begin
-      rx_pairs[n] = 0;
+      restart_receiver(n);
       return;
     end
     window = (now <= port_rise_ns[n] + IGNORE_PORT_CYCLES * port_period_ns[n] + 0.01);
-    if (slot.even[6]) begin
-      if (rx_pairs[n] > 0)
-        framing_event(n, now, rx_ignored[n] || window);
-      rx_beats[n][0] = slot.even;
-      rx_beats[n][1] = slot.odd;
-      rx_pairs[n] = 1;
-      rx_start_ns[n] = now - port_period_ns[n];
-      rx_ignored[n] = window;
-    end else if (rx_pairs[n] > 0) begin
-      rx_beats[n][2 * rx_pairs[n]] = slot.even;
-      rx_beats[n][2 * rx_pairs[n] + 1] = slot.odd;
-      rx_pairs[n]++;
-      if (rx_pairs[n] == 4) begin
-        rx_pairs[n] = 0;
-        word_arrived(n, rx_beats[n], rx_start_ns[n], now, rx_ignored[n]);
+    settings_at(n, now, allowed);
+
+    // outcomes count from the pair that opens a change
+    if (change_open[n] == null)
+      foreach (receivers[n][i]) begin
+        receivers[n][i].errors = 0;
+        receivers[n][i].words.delete();
+      end
+
+    // copy of each branch
+    foreach (receivers[n][i]) begin
+      receiver_branch branch = receivers[n][i];
+      if (allowed.size() != 2) begin
+        branch.choices = allowed;
+        branch.copy_switched = 1'b0;
+      end else if (!branch.copy_switched) begin
+        receiver_branch other = branch.copy();
+        branch.choices = '{allowed[0]};
+        other.choices = '{allowed[1]};
+        other.copy_switched = 1'b1;
+        grown.push_back(other);
       end
     end
+    foreach (grown[i])
+      receivers[n].push_back(grown[i]);
+    grown.delete();
+
+    // frame source of each branch
+    foreach (receivers[n][i]) begin
+      receiver_branch branch = receivers[n][i];
+      bit pin_possible;
+      bit spare_possible;
+      frame_sources(n, now, branch, pin_possible, spare_possible);
+      if (!pin_possible || !spare_possible) begin
+        branch.spare = spare_possible;
+        branch.source_switched = 1'b0;
+      end else if (!branch.source_switched && slot.even[6] != slot.even[5]) begin
+        receiver_branch other = branch.copy();
+        other.spare = !branch.spare;
+        other.source_switched = 1'b1;
+        grown.push_back(other);
+      end
+    end
+    foreach (grown[i])
+      receivers[n].push_back(grown[i]);
+    if (receivers[n].size() > 1 && change_open[n] == null) begin
+      change_open[n] = new();
+      change_open[n].start_ns = now;
+      change_open[n].exact = 1'b1;
+    end
+
+    // deserializer
+    foreach (receivers[n][i]) begin
+      receiver_branch branch = receivers[n][i];
+      bit frame = branch.spare ? slot.even[5] : slot.even[6];
+      if (frame) begin
+        if (branch.pairs > 0) begin
+          // A spare-lane frame at edge 5 that ends a word begun on the pin at edge 4 may or may
+          // not count, because the elastic buffer can still be held when the error reaches it.
+          bit pin_word_ended = prompt_start[n] && branch.spare && branch.pairs == 1 &&
+                               now <= port_rise_ns[n] + (PIN_FRAME_CYCLES + 1) * port_period_ns[n] + 0.01;
+          int outcome = framing_outcome(n, now, branch.ignored || window || pin_word_ended, branch.choices);
+          if (outcome > 0) begin
+            counted++;
+            branch.errors++;
+          end
+          if (outcome == 2)
+            certain++;
+          else if (outcome == 1)
+            loose = 1'b1;
+        end
+        branch.beats[0] = slot.even;
+        branch.beats[1] = slot.odd;
+        branch.pairs = 1;
+        branch.start_ns = now - port_period_ns[n];
+        branch.ignored = window;
+      end else if (branch.pairs > 0) begin
+        branch.beats[2 * branch.pairs] = slot.even;
+        branch.beats[2 * branch.pairs + 1] = slot.odd;
+        branch.pairs++;
+        if (branch.pairs == 4) begin
+          branch.pairs = 0;
+          done.push_back(branch);
+        end
+      end
+    end
+
+    // framing errors, certain only when every branch counts one
+    if (counted > 0) begin
+      framing_event(n, now, certain == receivers[n].size());
+      if (change_open[n] != null) begin
+        if (loose)
+          change_open[n].exact = 1'b0;
+        if (certain == receivers[n].size())
+          change_open[n].low_added++;
+        change_open[n].high_added++;
+      end
+    end
+
+    // completed words, each once however many branches complete it
+    while (done.size() > 0) begin
+      receiver_branch first = done[0];
+      receiver_branch group[$];
+      receiver_branch taking[$];
+      port_setting_t taken[$];
+      bit partial = 1'b0;
+      int id;
+      for (int i = done.size() - 1; i >= 0; i--)
+        if (done[i].start_ns == first.start_ns && done[i].beats == first.beats) begin
+          group.push_back(done[i]);
+          done.delete(i);
+        end
+      foreach (group[i]) begin
+        int enabled = 0;
+        foreach (group[i].choices[j])
+          if (group[i].choices[j].enable) begin
+            enabled++;
+            taken.push_back(group[i].choices[j]);
+          end
+        if (enabled > 0)
+          taking.push_back(group[i]);
+        if (enabled < group[i].choices.size())
+          partial = 1'b1;
+      end
+      if (taking.size() < receivers[n].size())
+        partial = 1'b1;
+      if (taken.size() == 0)
+        taken = first.choices;
+      id = word_arrived(n, first.beats, first.start_ns, now, first.ignored, partial, taken);
+      if (id >= 0)
+        foreach (taking[i])
+          taking[i].words.push_back(id);
+    end
+
+    if (receivers[n].size() > 1 && allowed.size() != 2) begin
+      foreach (receivers[n][i])
+        if (!receivers[n][i].same_state(receivers[n][0]))
+          converged = 1'b0;
+      if (converged)
+        close_change(n);
+    end
+
+    // branches that have met again go on as one, unless their outcomes are being kept
+    if (!record_changes)
+      for (int i = receivers[n].size() - 1; i > 0; i--)
+        for (int j = 0; j < i; j++)
+          if (receivers[n][i].same_state(receivers[n][j]) &&
+              receivers[n][i].copy_switched == receivers[n][j].copy_switched &&
+              receivers[n][i].source_switched == receivers[n][j].source_switched) begin
+            receivers[n].delete(i);
+            break;
+          end
+  endfunction
+
+  // after a change the port must have delivered exactly the words of one branch, and the
+  // framing counts are held to the branches that did
+  function automatic void check_change_records(int n);
+    foreach (changes[n][c]) begin
+      change_record change = changes[n][c];
+      int seen[$];
+      int delivered[$];
+      int low = -1;
+      int high = -1;
+      foreach (change.branches[i])
+        foreach (change.branches[i].words[j])
+          seen.push_back(change.branches[i].words[j]);
+      seen.sort();
+      seen = seen.unique();
+      foreach (seen[i])
+        if (streams[n].delivered_ids.exists(seen[i]))
+          delivered.push_back(seen[i]);
+      foreach (change.branches[i])
+        if (change.branches[i].same_words(delivered)) begin
+          if (low < 0 || change.branches[i].errors < low)
+            low = change.branches[i].errors;
+          if (change.branches[i].errors > high)
+            high = change.branches[i].errors;
+        end
+      if (low < 0)
+        fail($sformatf("port %0d: the words delivered around the change at %0.1f ns (%0d of %0d) fit no pair at which it can have taken effect",
+                       n, change.start_ns, delivered.size(), seen.size()));
+      else if (change.exact) begin
+        counters.framing_low[n] += low - change.low_added;
+        counters.framing_high[n] += high - change.high_added;
+      end
+    end
+    changes_checked[n] += changes[n].size();
+    changes[n].delete();
   endfunction
 
   // output bus, credits and hit bus
@@ -677,6 +919,8 @@
       lost_words++;
       return;
     end
+    if (source < PORTS && word[31:0] === first_word[source])
+      first_word_delivered[source] = 1'b1;
     if (word !== output_word(word[31:0], source))
       fail($sformatf("output parity wrong in %09h", word));
     matched = streams[source].take(word[31:0], alternative, skipped);
@@ -883,6 +1127,20 @@
     end
   end
 
+  // idle output word, also in core reset from its first clk edge. A core reset that falls
+  // after the edge clears out_valid at once but leaves out_data to the next edge.
+  always @(posedge clk) begin
+    bit in_reset;
+    in_reset = !rst_n;
+    #(SAMPLE_NS);
+    if (core_reset_seen && (in_reset || rst_n) && (in_reset || out_valid !== 1'b1) && out_data !== 36'd0) begin
+      if (in_reset)
+        fail($sformatf("out_data %09h in core reset", out_data));
+      else
+        fail($sformatf("out_data %09h with out_valid %b", out_data, out_valid));
+    end
+  end
+
   // ring model
 
   function automatic void ring_edge();
@@ -1078,7 +1336,7 @@
       #(20.0);
       idle = 1'b1;
       for (int n = 0; n < PORTS; n++)
-        if (slots[n].size() > 0 || rx_pairs[n] > 0 || traffic_mode[n] != TRAFFIC_OFF)
+        if (slots[n].size() > 0 || receiving(n) || traffic_mode[n] != TRAFFIC_OFF)
           idle = 1'b0;
     end while (!idle);
     #(100.0);
@@ -1138,7 +1396,7 @@
   endfunction
 
   task automatic wait_slots_empty(int n);
-    while (slots[n].size() > 0 || rx_pairs[n] > 0)
+    while (slots[n].size() > 0 || receiving(n))
       #(20.0);
     #(100.0);
   endtask
@@ -1164,6 +1422,7 @@
       tx_fault[n] = LANE_HEALTHY;
       error_percent[n] = 0;
       parity_inverted[n] = 1'b0;
+      frame_route[n] = FRAME_PIN;
     end
   endfunction
 
@@ -1311,8 +1570,8 @@
     wait_links_idle();
     #(1500.0);
 
-    // parity lane, maps 5 to 7
-    settings = make_settings(4'b1111, 4, 5, 6, 4);
+    // parity lane, and no remap
+    settings = make_settings(4'b1111, 4, 7, 7, 4);
     check_counters(settings);
     #(SETTLE_NS);
     tx_remapped[0] = 4;
@@ -1610,6 +1869,10 @@
     credit_mode = CREDIT_RANDOM;
     hit_mode = HIT_RATE;
 
+    // map 5 is among the values written, so the links frame on the spare lane too
+    for (int n = 0; n < PORTS; n++)
+      frame_route[n] = FRAME_BOTH;
+
     // distinct counts, then their complements in the low six bits
     first = make_settings(4'b0101, 0, 3, 5, 6);
     second = make_settings(4'b1010, 7, 4, 2, 1);
@@ -2001,6 +2264,266 @@
     default_transmitters();
   endtask
 
+  // frame strobe on the spare lane
+
+  function automatic void route_all(frame_route_t route);
+    for (int n = 0; n < PORTS; n++)
+      frame_route[n] = route;
+  endfunction
+
+  // map 5 at full rate with the frame pin stuck at 0 and then at 1, a core reset on the way,
+  // and map 6 last
+  task automatic test_spare_rate();
+    logic [400:0] bits;
+    int words_before[SOURCES];
+    reset_all(1000.0);
+    credit_mode = CREDIT_EXACT;
+    hit_mode = HIT_RATE;
+    route_all(FRAME_BOTH);
+    ring_access(settings_image(make_settings(4'b1111, 5, 5, 5, 5)), 1'b1, bits);
+    #(SETTLE_NS);
+    for (int n = 0; n < PORTS; n++) begin
+      traffic_mode[n] = TRAFFIC_STREAM;
+      error_percent[n] = 5;
+    end
+    #(1000.0);
+
+    for (int level = 0; level < 2; level++) begin
+      words_before = delivered_words;
+      route_all(level ? FRAME_SPARE_PIN_HIGH : FRAME_SPARE_PIN_LOW);
+      #(6000.0);
+      for (int n = 0; n < PORTS; n++)
+        if (delivered_words[n] - words_before[n] < 70)
+          fail($sformatf("port %0d delivered %0d words in 6 us with the frame pin stuck at %0d", n,
+                         delivered_words[n] - words_before[n], level));
+    end
+    pulse_core_reset(RESET_MIN_NS);
+    #(SETTLE_NS + 2000.0);
+
+    // map 6 frames on the pin, with random data on the spare lane
+    route_all(FRAME_BOTH);
+    ring_access(settings_image(make_settings(4'b1111, 6, 6, 6, 6)), 1'b1, bits);
+    #(SETTLE_NS);
+    route_all(FRAME_PIN);
+    #(3000.0);
+
+    for (int n = 0; n < PORTS; n++)
+      traffic_mode[n] = TRAFFIC_OFF;
+    wait_links_idle();
+    wait_drained(20000.0);
+    check_counters(default_settings());
+    default_transmitters();
+    finish_traffic();
+  endtask
+
+  // the update is sampled offset ns, within 5 ns, after port 0 launched the first pair of a word
+  task automatic update_at_offset(real offset);
+    real word_ns = 4.0 * port_period_ns[0];
+    real update_edge;
+    real best = 1.0e9;
+    int idle = 0;
+    // the update is driven after the next edge and sampled at the one after it
+    update_edge = cfg_phase_ns + cfg_period_ns * ($floor(($realtime - cfg_phase_ns) / cfg_period_ns) + 2.0);
+    for (int k = 0; k < 8; k++) begin
+      real phase = update_edge + k * cfg_period_ns - word_launch_ns[0];
+      real miss;
+      phase = phase - word_ns * $floor(phase / word_ns);
+      miss = phase - offset;
+      if (miss < 0.0)
+        miss = -miss;
+      if (word_ns - miss < miss)
+        miss = word_ns - miss;
+      if (miss < best) begin
+        best = miss;
+        idle = k;
+      end
+    end
+    ring_idle(idle);
+    ring_update();
+  endtask
+
+  // capture the snapshot and shift it out while the two blocks go in again
+  task automatic capture_and_prime(ring_settings_t blocks[2], ref int position, output ring_image_t image);
+    logic [400:0] bits = '0;
+    bit seen;
+    ring_step(1'b0, 1'b1, 1'b0, 1'b0, seen);
+    position = 0;
+    repeat (RING_BITS - 1) begin
+      ring_step(1'b1, 1'b0, 1'b0, block_stream(blocks, position), seen);
+      bits[position] = seen;
+      position++;
+    end
+    image = ring_decode(bits);
+    if (image.status !== 1'b1)
+      fail("snapshot status 0 long after the request");
+  endtask
+
+  // map 7 to 5 and back in streaming traffic, first with the frame pin stuck at 0, then at 1.
+  // The copy changes at a moment that the ports do not show, so the updates step through the
+  // word in 10 ns steps and the check allows the change at any pair.
+  task automatic test_map_change();
+    ring_settings_t blocks[2];
+    int position;
+    ring_image_t image;
+    int framing_before[4];
+    int low_before[4];
+    int high_before[4];
+    reset_all(1000.0);
+    credit_mode = CREDIT_EXACT;
+    hit_mode = HIT_RATE;
+    blocks[0] = default_settings();
+    blocks[1] = make_settings(4'b1111, 5, 5, 5, 5);
+    route_all(FRAME_BOTH);
+    for (int n = 0; n < PORTS; n++)
+      traffic_mode[n] = TRAFFIC_STREAM;
+    prime_ring(blocks, position);
+    ring_update();
+    #(SETTLE_NS);
+    record_changes = 1'b1;
+
+    for (int round = 0; round < 8; round++) begin
+      route_all((round < 4) ? FRAME_SPARE_PIN_LOW : FRAME_SPARE_PIN_HIGH);
+      #(200.0);
+      for (int step = 0; step < 2; step++) begin
+        advance_ring(blocks, position);
+        update_at_offset(20.0 * (round % 4) + 10.0 * step + 0.5);
+        #(SETTLE_NS + 300.0);
+      end
+      route_all(FRAME_BOTH);
+      #(400.0);
+    end
+
+    // The port enable and map 5 together, the pin stuck at 1: a framing error counts only if
+    // the copy that frames the pair also enables the port. The snapshot of each disabling
+    // update is read, since one change alone gives the framing errors that its words allow.
+    blocks[0] = make_settings(4'b0000, 7, 7, 7, 7);
+    blocks[1] = make_settings(4'b1111, 5, 5, 5, 5);
+    ring_snapshot();
+    ring_idle(SNAPSHOT_CYCLES);
+    capture_and_prime(blocks, position, image);
+    for (int n = 0; n < PORTS; n++) begin
+      check_change_records(n);
+      framing_before[n] = image.framing_errors[n];
+      low_before[n] = counters.framing_low[n];
+      high_before[n] = counters.framing_high[n];
+    end
+    ring_update();
+    #(SETTLE_NS);
+    route_all(FRAME_SPARE_PIN_HIGH);
+    for (int round = 0; round < 4; round++) begin
+      advance_ring(blocks, position);
+      update_at_offset(20.0 * round + 0.5);
+      #(SETTLE_NS + 300.0);
+      advance_ring(blocks, position);
+      ring_update();
+      #(SETTLE_NS + 300.0);
+      capture_and_prime(blocks, position, image);
+      for (int n = 0; n < PORTS; n++) begin
+        int added = int'(image.framing_errors[n]) - framing_before[n];
+        check_change_records(n);
+        if (added < counters.framing_low[n] - low_before[n] || added > counters.framing_high[n] - high_before[n])
+          fail($sformatf("port %0d counted %0d framing errors in a change to enable and map 5, expected %0d to %0d", n,
+                         added, counters.framing_low[n] - low_before[n], counters.framing_high[n] - high_before[n]));
+        framing_before[n] = image.framing_errors[n];
+        low_before[n] = counters.framing_low[n];
+        high_before[n] = counters.framing_high[n];
+      end
+    end
+    route_all(FRAME_BOTH);
+
+    for (int n = 0; n < PORTS; n++)
+      traffic_mode[n] = TRAFFIC_OFF;
+    wait_links_idle();
+    wait_drained(20000.0);
+    #(SETTLE_NS);
+    // 16 map changes, the enable alone, 8 enable and map changes
+    for (int n = 0; n < PORTS; n++) begin
+      check_change_records(n);
+      $display("port %0d: %0d copy changes checked", n, changes_checked[n]);
+      if (changes_checked[n] != 25)
+        fail($sformatf("bench: port %0d checked %0d copy changes in place of 25", n, changes_checked[n]));
+    end
+    record_changes = 1'b0;
+    check_counters(default_settings());
+    default_transmitters();
+    finish_traffic();
+  endtask
+
+  // port reset with map 5 and random data on the spare lane until the word whose first pair
+  // is captured on edge idle_slots + 2 after the release
+  task automatic spare_reset_with_first_word(int n, int idle_slots);
+    word_beats_t beats;
+    port_rst_n[n] = 1'b0;
+    slots[n].delete();
+    repeat (int'(RESET_MIN_NS / port_period_ns[n]) + idle_slots) begin
+      link_slot slot = idle_slot(n);
+      slot.spare_set = 1'b1;
+      slots[n].push_back(slot);
+    end
+    #(RESET_MIN_NS);
+    while (slots[n].size() > idle_slots)
+      void'(slots[n].pop_front());
+    beats = flip_bit(port_word(n, next_event(n)), 0, 3);
+    first_word[n] = received_data(beats, MAP_NONE);
+    first_word_delivered[n] = 1'b0;
+    queue_beats(n, beats);
+    port_rst_n[n] = 1'b1;
+  endtask
+
+  task automatic test_spare_reset();
+    logic [400:0] bits;
+    reset_all(1000.0);
+    credit_mode = CREDIT_RANDOM;
+    hit_mode = HIT_RATE;
+    route_all(FRAME_BOTH);
+    ring_access(settings_image(make_settings(4'b1111, 5, 5, 5, 5)), 1'b1, bits);
+    #(SETTLE_NS);
+    for (int n = 0; n < PORTS; n++) begin
+      traffic_mode[n] = TRAFFIC_RANDOM;
+      gap_max[n] = 1;
+      idle_noise[n] = 1;
+    end
+
+    // port resets alone, the pin stuck at 0 and then at 1. The pair at edge 4 is framed
+    // by the pin, so that word is lost uncounted with the pin at 0 and kept with it at 1.
+    for (int level = 0; level < 2; level++) begin
+      route_all(level ? FRAME_SPARE_PIN_HIGH : FRAME_SPARE_PIN_LOW);
+      #(1000.0);
+      for (int idle_slots = 2; idle_slots <= 4; idle_slots++)
+        for (int n = 0; n < PORTS; n++) begin
+          bit kept = (idle_slots > 2) || (level == 1);
+          #(2.9 * n + 0.41);
+          spare_reset_with_first_word(n, idle_slots);
+          #(SETTLE_NS + 1000.0);
+          if (first_word_delivered[n] != kept)
+            fail($sformatf("port %0d: first word %08h at edge %0d with the frame pin at %0d delivered %b, expected %b", n,
+                           first_word[n], idle_slots + 2, level, first_word_delivered[n], kept));
+        end
+    end
+
+    // ring and port resets together: the copies keep map 5 until the ring loads its default,
+    // and the links frame on the pin with random data on the spare lane
+    route_all(FRAME_BOTH);
+    #(1000.0);
+    cfg_rst_n = 1'b0;
+    route_all(FRAME_PIN);
+    for (int n = 0; n < PORTS; n++)
+      port_rst_n[n] = 1'b0;
+    #(RESET_MIN_NS);
+    for (int n = 0; n < PORTS; n++)
+      port_rst_n[n] = 1'b1;
+    #(600.0);
+    @(posedge cfg_clk);
+    #(CFG_DRIVE_NS);
+    cfg_rst_n = 1'b1;
+    ring_idle(RING_RELEASE_EDGES);
+    #(SETTLE_NS + 2000.0);
+
+    finish_traffic();
+    check_counters(default_settings());
+    default_transmitters();
+  endtask
+
   // minimum resets in random traffic
 
   task automatic all_resets(real length_ns);
@@ -2287,8 +2810,9 @@
     return real'(picos) / 1000.0;
   endfunction
 
-  function automatic void configure_run();
-    case (test_name)
+  function automatic void configure_run(string name);
+    real budget = 300000.0;
+    case (name)
       "reset_random": begin
         // periods within 0.5 %, so phases against clk drift
         for (int n = 0; n < PORTS; n++) begin
@@ -2301,25 +2825,42 @@
         cfg_phase_ns = random_ns(50.0);
       end
       "overflow":
-        watchdog_ns = 600000.0;
+        budget = 600000.0;
       "framing":
-        watchdog_ns = 2.0e6;
+        budget = 2.0e6;
       // ports in phase, so the long run has fewer time steps
       "saturate": begin
         for (int n = 0; n < PORTS; n++) begin
           port_phase_ns[n] = 3.1;
           lane_delay_ns[n] = 2.4;
         end
-        watchdog_ns = 10.0e6;
+        budget = 10.0e6;
       end
       default: ;
     endcase
+    watchdog_ns += budget;
   endfunction
 
+  // the next test of a run starts from every reset at once, with the links idle
+  task automatic reset_for_next_test();
+    default_transmitters();
+    stop_traffic();
+    credit_mode = CREDIT_EXACT;
+    for (int n = 0; n < PORTS; n++) begin
+      idle_noise[n] = 1;
+      gap_max[n] = 0;
+    end
+    hit_percent = 30;
+    rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    for (int n = 0; n < PORTS; n++)
+      port_rst_n[n] = 1'b0;
+  endtask
+
   // every test runs in a fork of its own, which Verilator builds as a separate
   // function; one function holding all tests takes most of the build time
-  task automatic run_test();
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload": fork test_workload(); join
       "lanes": fork test_lanes(); join
       "framing": fork test_framing(); join
@@ -2330,14 +2871,34 @@
       "reset_random": fork test_reset_random(); join
       "sweep_link": fork test_sweep_link(); join
       "sweep_ring": fork test_sweep_ring(); join
-      default: fail($sformatf("unknown test %s", test_name));
+      "spare_rate": fork test_spare_rate(); join
+      "map_change": fork test_map_change(); join
+      "spare_reset": fork test_spare_reset(); join
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  task automatic run_tests();
+    foreach (test_names[i]) begin
+      if (i > 0)
+        reset_for_next_test();
+      run_test(test_names[i]);
+    end
     if (bubbles > 0)
       fail($sformatf("%0d merge bubbles", bubbles));
     if (order_faults > 0)
       fail($sformatf("%0d grants out of round-robin order", order_faults));
   endtask
 
+  function automatic void split_test_names();
+    int start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        test_names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
   // run
 
   initial begin
@@ -2356,8 +2917,11 @@
       copy_values[n].push_back(SETTING_DEFAULT);
       since_ring[n].push_back(SETTING_DEFAULT);
       launched[n] = null;
+      restart_receiver(n);
     end
-    configure_run();
+    split_test_names();
+    foreach (test_names[i])
+      configure_run(test_names[i]);
 
     fork
       begin
@@ -2383,7 +2947,7 @@
       end
     join_none
 
-    run_test();
+    run_tests();
     finish_run();
   end
 
diff --git a/model/palila_rdm_model.sv b/model/palila_rdm_model.sv
--- a/model/palila_rdm_model.sv
+++ b/model/palila_rdm_model.sv
@@ -13,11 +13,14 @@
   localparam int EB_DEPTH = 32;
   localparam int COUNTER_MAX = 65535;
   localparam int MAP_NONE = 7;
+  localparam int MAP_SPARE_FRAME = 5;
   localparam real SETTLE_NS = 1000.0;
   localparam real RESET_MIN_NS = 400.0;
   localparam int SNAPSHOT_CYCLES = 8;
   localparam int STATUS_DROP_CYCLES = 4;
   localparam int IGNORE_PORT_CYCLES = 3;
+  // under map 5 the pair at the fourth edge after a port reset still reads the frame pin
+  localparam int PIN_FRAME_CYCLES = 4;
   localparam real RESTART_NS = 100.0;
   localparam int READY_FIRST_EDGE = 3;
   localparam int READY_LAST_EDGE = 8;
@@ -50,6 +53,14 @@
 
   localparam port_setting_t SETTING_DEFAULT = '{enable: 1'b1, lane_map: 3'd7};
 
+  // where the transmitter sends the frame strobe
+  typedef enum int {
+    FRAME_PIN,
+    FRAME_BOTH,
+    FRAME_SPARE_PIN_LOW,
+    FRAME_SPARE_PIN_HIGH
+  } frame_route_t;
+
   // link transmitter
 
   function automatic logic [7:0] nibble_parity(logic [31:0] data);
@@ -135,9 +146,10 @@
 
   // output word
 
+  // odd parity over bits 34 to 0
   function automatic logic [35:0] output_word(logic [31:0] data, int source);
     logic [34:0] body = {3'(source), data};
-    return {^body, body};
+    return {~^body, body};
   endfunction
 
   // bijection, so words stay unique
@@ -222,7 +234,7 @@
     return overlap_end - overlap_start >= RESET_MIN_NS - 0.01;
   endfunction
 
-  // a lane map of 5 or 6 acts as 7
+  // lane maps 5 and 6 replace no lane, as 7 does
   function automatic int effective_map(logic [2:0] lane_map);
     return (lane_map > 4) ? MAP_NONE : int'(lane_map);
   endfunction
@@ -320,13 +332,109 @@
   class link_slot;
     beat_t even;
     beat_t odd;
+    // the test has set the spare lane itself, so the frame route leaves it alone
+    bit spare_set;
 
     function new(beat_t even_beat, beat_t odd_beat);
       even = even_beat;
       odd = odd_beat;
+      spare_set = 1'b0;
+    endfunction
+  endclass
+
+  // a link framed on the spare lane alone leaves its odd beats random, since only the
+  // even sample frames
+  function automatic link_slot route_frame(link_slot slot, frame_route_t route);
+    link_slot routed;
+    if (route == FRAME_PIN)
+      return slot;
+    routed = new(slot.even, slot.odd);
+    routed.spare_set = slot.spare_set;
+    if (!slot.spare_set) begin
+      routed.even[5] = slot.even[6];
+      routed.odd[5] = (route == FRAME_BOTH) ? slot.odd[6] : 1'($urandom);
+    end
+    if (route != FRAME_BOTH) begin
+      routed.even[6] = (route == FRAME_SPARE_PIN_HIGH);
+      routed.odd[6] = (route == FRAME_SPARE_PIN_HIGH);
+    end
+    return routed;
+  endfunction
+
+  // one reading of a port's deserializer, with the copies that it may see
+  class receiver_branch;
+    int pairs;
+    word_beats_t beats;
+    real start_ns;
+    bit ignored;
+    bit spare;
+    port_setting_t choices[$];
+    bit copy_switched;
+    bit source_switched;
+    int errors;
+    int words[$];
+
+    function new();
+      pairs = 0;
+      beats = '0;
+      start_ns = 0.0;
+      ignored = 1'b0;
+      spare = 1'b0;
+      copy_switched = 1'b0;
+      source_switched = 1'b0;
+      errors = 0;
+    endfunction
+
+    function receiver_branch copy();
+      receiver_branch other = new();
+      other.pairs = pairs;
+      other.beats = beats;
+      other.start_ns = start_ns;
+      other.ignored = ignored;
+      other.spare = spare;
+      other.choices = choices;
+      other.copy_switched = copy_switched;
+      other.source_switched = source_switched;
+      other.errors = errors;
+      other.words = words;
+      return other;
+    endfunction
+
+    function bit same_state(receiver_branch other);
+      if (pairs != other.pairs || spare != other.spare || choices.size() != other.choices.size())
+        return 1'b0;
+      foreach (choices[i])
+        if (choices[i] != other.choices[i])
+          return 1'b0;
+      if (pairs == 0)
+        return 1'b1;
+      for (int b = 0; b < 2 * pairs; b++)
+        if (beats[b] != other.beats[b])
+          return 1'b0;
+      return start_ns == other.start_ns && ignored == other.ignored;
+    endfunction
+
+    function bit same_words(int delivered[$]);
+      if (words.size() != delivered.size())
+        return 1'b0;
+      foreach (words[i])
+        if (words[i] != delivered[i])
+          return 1'b0;
+      return 1'b1;
     endfunction
   endclass
 
+  // the branches of one change of copy or frame source, checked once its words have had
+  // time to leave
+  class change_record;
+    real start_ns;
+    // no framing error in it was uncertain for another reason
+    bit exact;
+    int low_added;
+    int high_added;
+    receiver_branch branches[$];
+  endclass
+
   // expected word streams
 
   typedef enum int {
