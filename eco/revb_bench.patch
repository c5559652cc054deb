--- a/design.json
+++ b/design.json
@@ -63,17 +63,18 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload +seed=1",
-      "+test=registers +seed=1",
-      "+test=arming +seed=1",
-      "+test=arming +seed=2",
-      "+test=header +seed=1",
-      "+test=malformed +seed=1",
-      "+test=sequencer +seed=1",
-      "+test=sequencer +seed=2",
-      "+test=resets +seed=1",
-      "+test=resets +seed=2",
-      "+test=limits +seed=1"
+      "+test=workload +seed=1 +revb",
+      "+test=registers +seed=1 +revb",
+      "+test=arming +seed=1 +revb",
+      "+test=arming +seed=2 +revb",
+      "+test=header +seed=1 +revb",
+      "+test=malformed +seed=1 +revb",
+      "+test=sequencer +seed=1 +revb",
+      "+test=sequencer +seed=2 +revb",
+      "+test=resets +seed=1 +revb",
+      "+test=resets +seed=2 +revb",
+      "+test=limits +seed=1 +revb",
+      "+test=counted +seed=1 +revb"
     ]
   },
   "spec": "doc/plan.rst",
--- a/model/trig_model.sv
+++ b/model/trig_model.sv
@@ -10,6 +10,7 @@
 
   localparam int LATENCY        = 14;
   localparam int DECISION_EDGE  = 13;
+  localparam int HIT_EDGE       = 10;
   localparam int WINDOW_BYTES   = 20;
   localparam int WINDOW_LAST    = 7;
   localparam int NUM_COUNTERS   = 4;
@@ -35,14 +36,23 @@
   localparam bit [15:0] ADDR_RANGE         = 16'h0200;
   localparam bit [15:0] ADDR_MASK_CMP      = 16'h0400;
   localparam bit [15:0] ADDR_RESERVED      = 16'h0800;
+  localparam bit [15:0] ADDR_COUNTED       = 16'h0800;
   localparam bit [15:0] ADDR_SRAM          = 16'h1000;
 
   localparam bit [31:0] ID_VALUE      = 32'h5452_4947;
   localparam bit [7:0]  REVISION_CODE = 8'h0A;
+  localparam bit [7:0]  REVISION_B    = 8'h0B;
+
+  // Counted comparator c: VALUE at +4d, MASK at +16+4d, TARGET at +32, COUNT at +36
+  localparam int NUM_COUNTED    = 2;
+  localparam int COUNTED_SLOT   = 34;
+  localparam int COUNTED_STRIDE = 64;
+  localparam int OFFSET_TARGET  = 32;
+  localparam int OFFSET_COUNT   = 36;
 
   typedef enum int {
     REG_NONE, REG_ID, REG_REVISION, REG_CTRL, REG_STATUS,
-    REG_COUNTER, REG_TIMER, REG_CONFIG
+    REG_COUNTER, REG_TIMER, REG_CONFIG, REG_COUNT
   } reg_kind_e;
 
   // ----------------------------------------------------------------------------
@@ -105,6 +115,9 @@
 
   class trig_config;
 
+    // Rev B maps the counted comparators into the block that rev A reserves
+    static bit counted_present = 0;
+
     int unsigned num_mask_cmp       = 0;
     bit          num_mask_cmp_known = 0;
     bit [31:0]   value [int];
@@ -137,6 +150,11 @@
         offset = address & 16'h3F;
         return (offset < 32) ? REG_CONFIG : REG_NONE;
       end
+      if (counted_present && address >= ADDR_COUNTED && address < ADDR_COUNTED + COUNTED_STRIDE * NUM_COUNTED) begin
+        offset = address & 16'h3F;
+        if (offset < OFFSET_COUNT) return REG_CONFIG;
+        return (offset == OFFSET_COUNT) ? REG_COUNT : REG_NONE;
+      end
       if (address >= ADDR_SRAM && address < ADDR_SRAM + 6 * 4096) return REG_CONFIG;
       return REG_NONE;
     endfunction
@@ -148,6 +166,9 @@
       if (address >= ADDR_RULE && address < ADDR_RULE + 256) return 32'h9FFF_FFFF;
       if (address >= ADDR_RANGE && address < ADDR_RANGE + 16 * 12 && (address & 16'hF) == 8)
         return 32'h0000_0007;
+      if (address >= ADDR_COUNTED && address < ADDR_COUNTED + COUNTED_STRIDE * NUM_COUNTED
+          && (address & 16'h3F) == OFFSET_TARGET)
+        return 32'h0000_FFFF;
       return 32'hFFFF_FFFF;
     endfunction
 
@@ -271,6 +292,13 @@
     bit        running [NUM_TIMERS]   = '{default: 0};
     bit [1:0]  latch                  = 0;
     bit        triggered              = 0;
+    bit [15:0] count [NUM_COUNTED]    = '{default: 0};
+    // COUNT as a read sees it, and the value before the last counted match
+    bit [15:0] count_shown [NUM_COUNTED] = '{default: 0};
+    bit [15:0] count_prior [NUM_COUNTED] = '{default: 0};
+    bit        count_moved               = 0;
+    // Counted hits of the last three hit edges, newest in bits 1:0
+    bit [5:0]  counted_hits           = 0;
 
     bit        write_pending  = 0;
     realtime   performed_at   = 0;
@@ -293,6 +321,12 @@
       xtrig_out      = 0;
       count_action   = 0;
       count_sel      = 0;
+      foreach (count[c]) begin
+        count[c]       = 0;
+        count_shown[c] = 0;
+      end
+      count_moved    = 0;
+      counted_hits   = 0;
       foreach (counter[k]) counter[k] = 0;
       foreach (timer[j]) begin
         timer[j]   = 0;
@@ -315,6 +349,11 @@
       twin.running        = running;
       twin.latch          = latch;
       twin.triggered      = triggered;
+      twin.count          = count;
+      twin.count_shown    = count_shown;
+      twin.count_prior    = count_prior;
+      twin.count_moved    = count_moved;
+      twin.counted_hits   = counted_hits;
       twin.write_pending  = write_pending;
       twin.performed_at   = performed_at;
       twin.decision_stage = decision_stage;
@@ -334,6 +373,7 @@
       if (xtrig_stage != b.xtrig_stage || xtrig_out != b.xtrig_out) return 0;
       if (counter != b.counter || timer != b.timer || running != b.running) return 0;
       if (count_action != b.count_action || count_sel != b.count_sel) return 0;
+      if (count != b.count || count_shown != b.count_shown || counted_hits != b.counted_hits) return 0;
       if (history != b.history) return 0;
       return 1;
     endfunction
@@ -343,6 +383,7 @@
         REG_CTRL:    return {30'b0, default_keep, armed};
         REG_STATUS:  return {24'b0, latch, triggered, armed, state};
         REG_COUNTER: return counter[(address - ADDR_COUNTER) >> 2];
+        REG_COUNT:   return {16'b0, count_shown[(address - ADDR_COUNTED) / COUNTED_STRIDE]};
         REG_TIMER: begin
           longint value;
           value = timer[(address - ADDR_TIMER) >> 2];
@@ -380,6 +421,9 @@
     bit [1:0]     xtrig_prev   = 0;
     stream_word_t out_word     = '0;
 
+    // Packet at its hit edge
+    trig_packet   at_hit       = null;
+
     // Transfer in flight
     bit        transfer_open    = 0;
     bit        transfer_write   = 0;
@@ -591,24 +635,87 @@
       return result;
     endfunction
 
+    function bit counted_match(trig_packet packet, int c);
+      bit result;
+      result = 1;
+      for (int d = 0; d < 4; d++) begin
+        bit [31:0] value;
+        bit [31:0] mask;
+        value = config_words.get(ADDR_COUNTED + COUNTED_STRIDE * c + 4 * d);
+        mask  = config_words.get(ADDR_COUNTED + COUNTED_STRIDE * c + 16 + 4 * d);
+        for (int lane = 0; lane < 4; lane++) begin
+          int index;
+          index = 4 + 4 * d + lane;
+          if (mask[8*lane +: 8] != 0) begin
+            if (!packet.present[index]) result = 0;
+            if (((packet.bytes[index] ^ value[8*lane +: 8]) & mask[8*lane +: 8]) != 0) result = 0;
+          end
+        end
+      end
+      return result;
+    endfunction
+
+    // The packet at its hit edge is counted, and the hit on the TARGET-th counted match
+    // reaches the decision three edges later
+    function void count_matches(trig_branch b, bit armed_before);
+      bit [1:0] hits;
+      hits          = 0;
+      b.count_prior = b.count;
+      if (at_hit != null && armed_before) begin
+        for (int c = 0; c < NUM_COUNTED; c++) begin
+          bit [31:0] target;
+          if (counted_match(at_hit, c)) begin
+            target = config_words.get(ADDR_COUNTED + COUNTED_STRIDE * c + OFFSET_TARGET);
+            if (target != 0 && 32'(b.count[c]) + 1 == target) begin
+              hits[c]    = 1;
+              b.count[c] = 0;
+            end else if (b.count[c] != 16'hFFFF) begin
+              b.count[c]++;
+            end
+          end
+        end
+      end
+      b.counted_hits = {b.counted_hits[3:0], hits};
+      b.count_shown  = b.count;
+      b.count_moved  = (b.count != b.count_prior);
+    endfunction
+
+    // The specification does not fix the edge at which COUNT moves, so every counted
+    // match also gets a branch whose reads see the old value for one more edge
+    function void lag_counts();
+      trig_branch late [$];
+      foreach (branches[i]) begin
+        if (branches[i].count_moved) begin
+          trig_branch twin;
+          branches[i].count_moved = 0;
+          twin             = branches[i].copy();
+          twin.count_shown = branches[i].count_prior;
+          late.push_back(twin);
+        end
+      end
+      foreach (late[i]) branches.push_back(late[i]);
+    endfunction
+
     function bit [5:0] group_hits(trig_packet packet, int group);
       bit [5:0] bits;
       for (int i = 0; i < 6; i++) bits[i] = hit(packet, 6 * group + i);
       return bits;
     endfunction
 
-    function bit event_bit(trig_packet packet, bit [3:0] state, int code);
+    function bit event_bit(trig_packet packet, bit [3:0] state, int code, bit [1:0] counted);
       int        group;
       bit [9:0]  entry;
       bit [31:0] data;
       group = code / 8;
       entry = {state, group_hits(packet, group)};
+      // Counted hits belong to the branch, so the packet does not keep them
+      if (group == COUNTED_SLOT / 6) entry[COUNTED_SLOT % 6 +: 2] = counted;
       data  = config_words.get(ADDR_SRAM + 4096 * group + 4 * entry);
       return data[code % 8];
     endfunction
 
     function bit operand(trig_branch b, trig_packet packet, bit [5:0] code);
-      if (code < 48) return event_bit(packet, b.state, code);
+      if (code < 48) return event_bit(packet, b.state, code, b.counted_hits[5:4]);
       if (code < 52) return b.counter[code - 48] >= config_words.get(ADDR_COUNTER_LIMIT + 4 * (code - 48));
       // The count before edge e is e - t - 1, so e - t >= TIMER_LIMIT + 2 becomes the test below
       if (code < 54) begin
@@ -709,6 +816,7 @@
       end
       b.decision_stage = decision;
       b.xtrig_stage    = pulse;
+      if (trig_config::counted_present) count_matches(b, armed_before);
 
       // timers
       for (int j = 0; j < NUM_TIMERS; j++) begin
@@ -733,6 +841,11 @@
         b.latch     = 0;
         b.triggered = 0;
         foreach (b.counter[k]) b.counter[k] = 0;
+        foreach (b.count[c]) begin
+          b.count[c]       = 0;
+          b.count_shown[c] = 0;
+        end
+        b.count_moved = 0;
         foreach (b.timer[j]) begin
           b.timer[j]   = 0;
           b.running[j] = 0;
@@ -786,6 +899,9 @@
         decided = pipe.pop_front();
         line.push_back(word);
         out_word = line.pop_front();
+        at_hit   = null;
+        foreach (pipe[i])
+          if (pipe[i] != null && pipe[i].taken && pipe[i].sop_edge + HIT_EDGE - 1 == edge_index) at_hit = pipe[i];
 
         foreach (branches[i]) begin
           trig_branch b;
@@ -802,6 +918,7 @@
           next.push_back(b);
         end
         branches = next;
+        if (trig_config::counted_present) lag_counts();
         xtrig_prev = xtrig_in;
       end
 
@@ -1004,7 +1121,8 @@
     endfunction
 
     function bit [31:0] revision_word(int unsigned masked);
-      return {8'(metal_revision), 8'd12, 8'(masked), REVISION_CODE};
+      return {8'(metal_revision), 8'd12, 8'(masked),
+              trig_config::counted_present ? REVISION_B : REVISION_CODE};
     endfunction
 
     function string check_read(reg_kind_e kind, bit [15:0] address, bit [31:0] rdata);
@@ -1027,7 +1145,7 @@
                              config_words.num_mask_cmp);
           end
         end
-        REG_CTRL, REG_STATUS, REG_COUNTER, REG_TIMER: begin
+        REG_CTRL, REG_STATUS, REG_COUNTER, REG_TIMER, REG_COUNT: begin
           trig_branch kept [$];
           bit [31:0]  allowed [$];
           int         most;
--- a/tb/trig_tb.sv
+++ b/tb/trig_tb.sv
@@ -714,6 +714,7 @@
   `include "trig_tb_stream.svh"
   `include "trig_tb_programs.svh"
   `include "trig_tb_tests.svh"
+  `include "trig_tb_revb.svh"
 
   // ============================================================================
   // Run
@@ -750,9 +751,10 @@
     hresetn = 1'b1;
     read_reg(ADDR_ID, value);
     read_reg(ADDR_REVISION, value);
+    if (rev_b) program_counted_start();
 
     if (!(test_name inside {"workload", "registers", "arming", "header", "malformed", "sequencer", "resets",
-                            "limits", "first"}))
+                            "limits", "first", "counted"}))
       fail({"unknown test ", test_name});
     else begin
       test_started = 1;
--- /dev/null
+++ b/tb/trig_tb_revb.svh
@@ -0,0 +1,442 @@
+// ==============================================================================
+// trig_tb_revb.svh    Rev B counted comparator runs
+// ==============================================================================
+
+bit rev_b = 0;
+
+initial begin
+  rev_b = $test$plusargs("revb");
+  trig_config::counted_present = rev_b;
+end
+
+// ------------------------------------------------------------------------------
+// Addresses and programs
+// ------------------------------------------------------------------------------
+
+function automatic bit [15:0] counted_value_address(int c, int d);
+  return ADDR_COUNTED + COUNTED_STRIDE * c + 4 * d;
+endfunction
+
+function automatic bit [15:0] counted_mask_address(int c, int d);
+  return ADDR_COUNTED + COUNTED_STRIDE * c + 16 + 4 * d;
+endfunction
+
+function automatic bit [15:0] counted_target_address(int c);
+  return ADDR_COUNTED + COUNTED_STRIDE * c + OFFSET_TARGET;
+endfunction
+
+function automatic bit [15:0] counted_count_address(int c);
+  return ADDR_COUNTED + COUNTED_STRIDE * c + OFFSET_COUNT;
+endfunction
+
+task automatic program_counted(int c, bit [31:0] value [4], bit [31:0] mask [4], bit [15:0] target);
+  for (int d = 0; d < 4; d++) begin
+    queue_write(counted_value_address(c, d), value[d]);
+    queue_write(counted_mask_address(c, d), mask[d]);
+  end
+  queue_write(counted_target_address(c), {16'($urandom), target});
+  flush_writes();
+endtask
+
+// Every counted match, at the given TARGET
+task automatic program_counted_all(int c, bit [15:0] target);
+  bit [31:0] value [4];
+  bit [31:0] mask [4];
+  foreach (value[d]) begin
+    value[d] = $urandom;
+    mask[d]  = 0;
+  end
+  program_counted(c, value, mask, target);
+endtask
+
+function automatic bit [15:0] random_target();
+  case ($urandom_range(9))
+    0: return 16'h0000;
+    1: return 16'h0001;
+    2: return 16'hFFFF;
+    default: return 16'($urandom_range(2, 6));
+  endcase
+endfunction
+
+// A few mask bits in one or two header bytes, mostly in bytes 4 to 11, which even the
+// shortest packet carries, so that matches are frequent on any traffic
+task automatic program_counted_sparse(int c);
+  bit [31:0] value [4];
+  bit [31:0] mask [4];
+  foreach (value[d]) begin
+    value[d] = $urandom;
+    mask[d]  = 0;
+  end
+  repeat ($urandom_range(1, 2)) begin
+    int index;
+    index = ($urandom_range(3) == 0) ? $urandom_range(4, 19) : $urandom_range(4, 11);
+    mask[(index - 4) / 4][8 * (index % 4) +: 8] |= 8'h1 << $urandom_range(7);
+  end
+  if ($urandom_range(7) == 0) foreach (mask[d]) mask[d] = 0;
+  program_counted(c, value, mask, random_target());
+endtask
+
+// Aimed at a template under a random mask, so that mutated and short packets miss
+task automatic program_counted_template(int c, int t, bit [15:0] target);
+  bit [31:0] value [4];
+  bit [31:0] mask [4];
+  for (int d = 0; d < 4; d++) begin
+    mask[d] = 0;
+    for (int lane = 0; lane < 4; lane++)
+      if ($urandom_range(2) == 0) mask[d][8*lane +: 8] = ($urandom_range(1) == 0) ? 8'($urandom) : 8'hFF;
+    value[d] = (template_dword(t, 4 + 4 * d) & mask[d]) | ($urandom & ~mask[d]);
+  end
+  program_counted(c, value, mask, target);
+endtask
+
+// The configuration words have no reset, so every run starts by setting them. Rev A's
+// runs then see slots 34 and 35 hit under the model's eye.
+task automatic program_counted_start();
+  for (int c = 0; c < NUM_COUNTED; c++) program_counted_sparse(c);
+endtask
+
+// Slot 34 is event 40 and slot 35 event 41, and the fired rule's index gives both:
+// rule 0 both, rule 1 slot 34 alone, rule 2 slot 35 alone, rule 3 neither
+task automatic program_counted_rules();
+  for (int entry = 0; entry < 64; entry++)
+    queue_write(sram_address(5, entry), {24'($urandom), 6'($urandom), entry[5], entry[4]});
+  queue_write(rule_address(0, 0), rule_word(40, 0, 41, 0, 0) | ACT_TRIGGER | ACT_SLICE);
+  queue_write(rule_address(0, 1), rule_word(40, 0, 41, 1, 0) | ACT_TRIGGER);
+  queue_write(rule_address(0, 2), rule_word(40, 1, 41, 0, 0) | ACT_SLICE);
+  queue_write(rule_address(0, 3), rule_word(OP_ALWAYS, 0, OP_ALWAYS, 0, 0));
+  flush_writes();
+endtask
+
+// ------------------------------------------------------------------------------
+// Decisions of the counted rules, by evaluated packet
+// ------------------------------------------------------------------------------
+
+bit counted_watch = 0;
+int counted_seen  = 0;
+int counted_ordinals [NUM_COUNTED][$];
+
+always @(negedge core_clk) begin
+  if (counted_watch && core_rst_n && tx_valid && tx_sop && tx_decision[DEC_EVALUATED]) begin
+    bit [1:0] rule;
+    counted_seen++;
+    rule = tx_decision[DEC_RULE +: 2];
+    if (tx_decision[DEC_FIRED] && (rule == 0 || rule == 1)) counted_ordinals[0].push_back(counted_seen);
+    if (tx_decision[DEC_FIRED] && (rule == 0 || rule == 2)) counted_ordinals[1].push_back(counted_seen);
+  end
+end
+
+function automatic void watch_start();
+  counted_watch = 1;
+  counted_seen  = 0;
+  foreach (counted_ordinals[c]) counted_ordinals[c].delete();
+endfunction
+
+// Each packet since watch_start must match both comparators and be evaluated, from COUNT 0
+function automatic void watch_check(string what, int packets, int target [NUM_COUNTED]);
+  counted_watch = 0;
+  if (counted_seen != packets)
+    fail($sformatf("%s: %0d evaluated decisions, expected %0d", what, counted_seen, packets));
+  for (int c = 0; c < NUM_COUNTED; c++) begin
+    int_list_t expected;
+    if (target[c] != 0)
+      for (int k = target[c]; k <= packets; k += target[c]) expected.push_back(k);
+    if (counted_ordinals[c] != expected) begin
+      string seen;
+      seen = "";
+      foreach (counted_ordinals[c][i]) if (i < 6) seen = {seen, $sformatf(" %0d", counted_ordinals[c][i])};
+      fail($sformatf("%s: slot %0d hit %0d times, at packets%s, expected %0d times with TARGET %0d",
+                     what, COUNTED_SLOT + c, counted_ordinals[c].size(), seen, expected.size(), target[c]));
+    end
+  end
+endfunction
+
+task automatic expect_count(int c, bit [15:0] expected, string what);
+  bit [31:0] value;
+  read_reg(counted_count_address(c), value);
+  if (value != {16'b0, expected})
+    fail($sformatf("%s: CNT_COUNT %0d reads 0x%08h, expected 0x%04h", what, c, value, expected));
+endtask
+
+task automatic send_matching(int packets);
+  /*verilator unroll_disable*/
+  repeat (packets) builder.packet(packet_bytes(12), 0, no_gaps(), 0);
+  send();
+endtask
+
+// ==============================================================================
+// counted
+// ==============================================================================
+
+task automatic counted_directed();
+  int target [NUM_COUNTED];
+  int first;
+  int packets;
+
+  program_counted_rules();
+
+  // a count of 1 beside a count of N
+  target = '{1, $urandom_range(2, 7)};
+  packets = 3 * target[1] + $urandom_range(1, target[1] - 1);
+  program_counted_all(0, target[0]);
+  program_counted_all(1, target[1]);
+  arm(1);
+  watch_start();
+  send_matching(packets);
+  watch_check("count of 1 and of N", packets, target);
+  expect_count(0, 0, "TARGET 1");
+  expect_count(1, packets % target[1], "TARGET N");
+  disarm(1);
+  expect_count(1, packets % target[1], "TARGET N after disarming");
+
+  // a count kept over a disarm, and cleared by the next arming
+  target = '{$urandom_range(3, 9), $urandom_range(3, 9)};
+  program_counted_all(0, target[0]);
+  program_counted_all(1, target[1]);
+  arm(1);
+  first = $urandom_range(1, 2);
+  send_matching(first);
+  disarm(1);
+  expect_count(0, first, "before the re-arming");
+  expect_count(1, first, "before the re-arming");
+  core_cycles(40);
+  expect_count(0, first, "disarmed");
+  arm(1);
+  expect_count(0, 0, "after the re-arming");
+  expect_count(1, 0, "after the re-arming");
+  watch_start();
+  packets = target[0] + target[1];
+  send_matching(packets);
+  watch_check("count after a disarm and re-arm", packets, target);
+  disarm(1);
+
+  // a core reset clears the count and keeps the configuration
+  target = '{$urandom_range(3, 9), 0};
+  program_counted_all(0, target[0]);
+  program_counted_all(1, target[1]);
+  arm(1);
+  send_matching(target[0] - 1);
+  expect_count(0, target[0] - 1, "before the core reset");
+  core_reset(160.0);
+  hclk_cycles(10);
+  expect_count(0, 0, "after the core reset");
+  expect_count(1, 0, "after the core reset");
+  read_batch({ADDR_STATUS, counted_target_address(0), counted_value_address(0, 2),
+              counted_mask_address(0, 1), counted_target_address(1)});
+  arm(1);
+  watch_start();
+  packets = 2 * target[0];
+  send_matching(packets);
+  watch_check("count after a core reset", packets, target);
+  disarm(1);
+
+  // a core reset while packets are counted
+  arm(1);
+  builder.idle(3);
+  repeat (30) builder.packet(packet_bytes(12), 0, no_gaps(), 0);
+  send(0);
+  core_cycles($urandom_range(20, 80));
+  #($urandom_range(1300) / 100.0);
+  core_reset(160.0);
+  drain();
+  hclk_cycles(10);
+  expect_count(0, 0, "after a core reset in traffic");
+  expect_count(1, 0, "after a core reset in traffic");
+
+  // arming and disarming inside a train of matches three cycles apart, so that the CTRL
+  // edges meet hit edges and fall between hit and decision edges
+  /*verilator unroll_disable*/
+  for (int iteration = 0; iteration < 16; iteration++) begin
+    if (iteration % 4 == 0) begin
+      program_counted_all(0, $urandom_range(2, 3));
+      program_counted_all(1, (iteration % 8 == 0) ? 0 : $urandom_range(1, 4));
+    end
+    builder.idle($urandom_range(2));
+    /*verilator unroll_disable*/
+    repeat (30) builder.packet(packet_bytes(12), 0, no_gaps(), 0);
+    send(0);
+    core_cycles($urandom_range(4));
+    #($urandom_range(1300) / 100.0);
+    arm(1);
+    core_cycles($urandom_range(12));
+    #($urandom_range(1300) / 100.0);
+    disarm(1);
+    read_batch({counted_count_address(0), counted_count_address(1)});
+    drain();
+  end
+
+  // a mask on the first absent header byte, with value 0
+  // The lanes after the EOP are zeroed, so that a byte taken from them, or an absent byte
+  // taken as present, would match.
+  /*verilator unroll_disable*/
+  for (int length = 12; length < 20; length++) begin
+    bit [31:0] value [4];
+    bit [31:0] mask [4];
+    foreach (value[d]) begin
+      value[d] = $urandom;
+      mask[d]  = 0;
+    end
+    mask[(length - 4) / 4][8 * (length % 4) +: 8]  = 8'hFF;
+    value[(length - 4) / 4][8 * (length % 4) +: 8] = 8'h00;
+    target  = '{$urandom_range(1, 3), $urandom_range(1, 3)};
+    packets = $urandom_range(4, 7);
+    program_counted(0, value, mask, target[0]);
+    program_counted_all(1, target[1]);
+    arm(1);
+    watch_start();
+    /*verilator unroll_disable*/
+    repeat (packets) begin
+      builder.packet(packet_bytes(length), 0, no_gaps(), 0);
+      for (int lane = builder.next_lane; lane < 4; lane++) builder.current.data[8*lane +: 8] = 8'h00;
+    end
+    send();
+    watch_check($sformatf("absent byte %0d", length), packets, '{0, target[1]});
+    expect_count(0, 0, $sformatf("absent byte %0d", length));
+    expect_count(1, packets % target[1], $sformatf("absent byte %0d", length));
+    disarm(1);
+  end
+endtask
+
+// Registers of the counted comparators: defined bits, read-only COUNT, reserved words,
+// and ERROR for configuration writes while armed
+task automatic counted_registers();
+  bit [15:0] addresses [$];
+  bit [15:0] other [$];
+
+  disarm(1);
+  for (int c = 0; c < NUM_COUNTED; c++) begin
+    for (int d = 0; d < 4; d++) begin
+      addresses.push_back(counted_value_address(c, d));
+      addresses.push_back(counted_mask_address(c, d));
+    end
+    addresses.push_back(counted_target_address(c));
+    other.push_back(counted_count_address(c));
+  end
+  for (int a = ADDR_COUNTED + 16'h28; a < ADDR_COUNTED + 16'h40; a += 4) other.push_back(a);
+  for (int a = ADDR_COUNTED + 16'h68; a < ADDR_COUNTED + 16'h100; a += 4) other.push_back(a);
+  for (int pass = 0; pass < 2; pass++) begin
+    foreach (addresses[i])
+      queue_write(addresses[i], pass == 0 ? $urandom : ~model.config_words.value[addresses[i]]);
+    foreach (other[i]) queue_write(other[i], $urandom);
+    flush_writes();
+    read_batch(addresses);
+    read_batch(other);
+  end
+
+  arm(1);
+  bus_ops.delete();
+  foreach (addresses[i]) if (i % 3 == 0) bus_ops.push_back(make_op(1, addresses[i], $urandom));
+  bus_ops.push_back(make_op(1, counted_count_address(1), $urandom));
+  bus_run();
+  foreach (bus_ops[i]) if (!bus_ops[i].error) fail($sformatf("write to 0x%04h while armed answered OKAY",
+                                                           bus_ops[i].address));
+  disarm(1);
+  read_batch(addresses);
+endtask
+
+// Counted comparators aimed at the templates, on mixed traffic with SOPs too close to be
+// taken, armed and disarmed at random edges around the hit and decision edges
+task automatic counted_random();
+  make_templates();
+  program_comparators();
+  program_sram_random(4);
+  program_rules_random(4);
+  program_limits(4, 30);
+  /*verilator unroll_disable*/
+  for (int iteration = 0; iteration < 24; iteration++) begin
+    if (iteration % 4 == 0) begin
+      program_counted_template(0, $urandom_range(3), random_target());
+      if ($urandom_range(1)) program_counted_template(1, $urandom_range(3), random_target());
+      else program_counted_sparse(1);
+      if (iteration % 8 == 4) program_counted_rules();
+    end
+    /*verilator unroll_disable*/
+    repeat (20) begin
+      case ($urandom_range(6))
+        0: builder.packet(packet_bytes($urandom_range(1, 8)), $urandom_range(3), no_gaps(), 1);
+        1: builder.idle($urandom_range(1, 3));
+        2: begin
+          int_list_t gaps;
+          repeat ($urandom_range(4)) gaps.push_back($urandom_range(2) == 0 ? $urandom_range(1, 4) : 0);
+          builder.packet(packet_bytes($urandom_range(12, 24)), $urandom_range(3), gaps, 1);
+        end
+        3: builder.packet(packet_bytes($urandom_range(12, 30)), $urandom_range(3), no_gaps(), 1);
+        default: builder.packet(packet_bytes(12), 0, no_gaps(), 0);
+      endcase
+    end
+    send(0);
+    core_cycles($urandom_range(8));
+    #($urandom_range(1300) / 100.0);
+    arm($urandom_range(1));
+    core_cycles($urandom_range(30));
+    read_batch({counted_count_address(0), counted_count_address(1)});
+    core_cycles($urandom_range(20));
+    #($urandom_range(1300) / 100.0);
+    disarm($urandom_range(1));
+    read_batch({counted_count_address(0), counted_count_address(1), ADDR_STATUS});
+    drain();
+    read_batch({counted_count_address(0), counted_count_address(1)});
+  end
+endtask
+
+// TARGET 0xFFFF hits on match 65,535 and TARGET 0 saturates, from one stream of
+// shortest packets three cycles apart
+task automatic counted_long();
+  int        target [NUM_COUNTED];
+  int        packets;
+  int        polls;
+  bit [31:0] value;
+
+  disarm(1);
+  program_counted_rules();
+  target  = '{16'hFFFF, 0};
+  packets = 65537;
+  program_counted_all(0, target[0]);
+  program_counted_all(1, target[1]);
+  arm(1);
+  watch_start();
+  polls = 0;
+  /*verilator unroll_disable*/
+  for (int sent_packets = 0; sent_packets < packets; sent_packets += 1024) begin
+    int chunk;
+    chunk = (packets - sent_packets < 1024) ? packets - sent_packets : 1024;
+    while (drive_queue.size() > 1536) core_cycles(64);
+    /*verilator unroll_disable*/
+    repeat (chunk) builder.packet(packet_bytes(12), 0, no_gaps(), 0);
+    send(0);
+    if (sent_packets % 16384 == 8192) begin
+      read_reg(counted_count_address(0), value);
+      read_reg(counted_count_address(1), value);
+      polls++;
+    end
+  end
+  drain();
+  watch_check("count of 65,535 and saturation", packets, '{16'hFFFF, 0});
+  expect_count(0, 2, "TARGET 0xFFFF after 65,537 matches");
+  expect_count(1, 16'hFFFF, "TARGET 0 after 65,537 matches");
+  disarm(1);
+  expect_count(1, 16'hFFFF, "TARGET 0 after disarming");
+  require(polls >= 3, "reads of CNT_COUNT while counting");
+endtask
+
+task automatic test_counted();
+  make_templates();
+  program_comparators();
+  counted_directed();
+  counted_registers();
+  counted_random();
+  counted_long();
+  require(seen_evaluated > 65000, "evaluated packets");
+endtask
+
+// ------------------------------------------------------------------------------
+// Runs
+// ------------------------------------------------------------------------------
+
+initial begin
+  wait (test_started);
+  if (test_name == "counted") begin
+    if (!rev_b) fail("run counted needs the counted comparators of rev B (+revb)");
+    else test_counted();
+    test_finished = 1;
+  end
+end
