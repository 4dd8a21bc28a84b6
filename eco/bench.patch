diff --git a/tb/comb_tb.sv b/tb/comb_tb.sv
index 8a11ee2..78090a0 100644
--- a/tb/comb_tb.sv
+++ b/tb/comb_tb.sv
@@ -15,7 +15,6 @@ module comb_tb;
   localparam real POST_NS      = 150.0;
   localparam int  DECODER_DEPTH = 16;
   localparam int  BURST_TRIES   = 12;
-  localparam int  OVERFLOW_BURST = 12;
   localparam int  DUP_CLOSE_CYCLES = 24;
   localparam int  OVERFLOW_TRIES = 10;
 
@@ -397,6 +396,16 @@ module comb_tb;
       for (int k = 0; k < 4; k++) lane_queue[4 * part + k].push_back('0);
   endfunction
 
+  function automatic void push_filler(int lane, int count);
+    lane_word_t word;
+    word = '0;
+    word.valid = 1'b1;
+    for (int number = 0; number < count; number++) begin
+      word.data = sync_free($urandom());
+      lane_queue[lane].push_back(word);
+    end
+  endfunction
+
   function automatic void send(codeblock cb, int idle_before = 0, int idle_after = 0, bit rebuild = 1);
     int         part;
     lane_word_t word;
@@ -1229,6 +1238,17 @@ module comb_tb;
     note($sformatf("RP_EVENTS_%0d %s: overflow %0d realign %0d hdr_bad %0d abort %0d", part, what, overflow, realign, hdr_bad, aborts));
   endtask
 
+  task automatic check_overflow(int part, int discards, string what);
+    int overflow;
+    int realign;
+    int hdr_bad;
+    int aborts;
+    read_events(part, overflow, realign, hdr_bad, aborts);
+    if (overflow != discards || realign != 0 || hdr_bad != 0 || aborts != 0)
+      fail($sformatf("RP_EVENTS_%0d after %s: overflow %0d realign %0d hdr_bad %0d abort %0d; expected overflow %0d, nothing else",
+                     part, what, overflow, realign, hdr_bad, aborts, discards));
+  endtask
+
   task automatic check_events_least(int part, int least_overflow, int least_realign, int least_hdr_bad, int least_aborts);
     int overflow;
     int realign;
@@ -1309,6 +1329,31 @@ module comb_tb;
     end
   endtask
 
+  // ==========================================================================
+  // Overfill
+  // ==========================================================================
+  task automatic wait_lanes_sampled(int lane);
+    while (!links_idle()) @(posedge lane_clk[lane]);
+    repeat (4) @(posedge lane_clk[lane]);
+  endtask
+
+  // Resumes core_clk and queues count words on a lane, the first one sampled midway between core edges
+  // number and number + 1 after the resume. A word queued at a falling lane edge is sampled two rising edges
+  // later.
+  task automatic resume_core(int lane, int count, int number);
+    @(negedge lane_clk[lane]);
+    fork
+      begin
+        #(5.0 * lane_half[lane] - core_half - (real'(number) - 0.5) * core_period);
+        core_pause = 0;
+      end
+      begin
+        @(negedge lane_clk[lane]);
+        push_filler(lane, count);
+      end
+    join
+  endtask
+
   // ==========================================================================
   // Run: workload
   // ==========================================================================
@@ -2065,6 +2110,77 @@ module comb_tb;
       wait_outputs(1);
     end
     check_counters(0, 0, 0, 0, 0, 0);
+
+    // overflow events, one for each discard
+
+    // A lane that goes on sending into a full buffer of 32 words. About 40 words are dropped while core_clk
+    // stands and a few more after the resume, until the lane side sees the first read. The deskew needs more
+    // than 32 cycles to empty that buffer, so every drop falls into one discard.
+    wait_links_idle();
+    core_cycles(40);
+    reg_write(12'h088, 32'h0);
+    core_pause = 1;
+    push_filler(9, 100);
+    while (lane_queue[9].size() > 28) @(posedge lane_clk[9]);
+    core_pause = 0;
+    wait_links_idle();
+    core_cycles(100);
+    check_overflow(2, 1, "a long overfill of lane 9");
+
+    // Lanes 12 to 15 each drop an odd number of words while core_clk stands, which leaves every overflow
+    // toggle moved. The four overflows reach the deskew in the same cycle after the resume.
+    reg_write(12'h08C, 32'h0);
+    core_pause = 1;
+    for (int lane = 12; lane < 16; lane++) push_filler(lane, 33 + 2 * (lane - 12));
+    wait_lanes_sampled(12);
+    core_pause = 0;
+    core_cycles(100);
+    check_overflow(3, 1, "overflows of lanes 12 to 15 in one cycle");
+
+    // Lane 8 drops one word while core_clk stands, and its overflow reaches the deskew at the third core edge
+    // after the resume. Lane 10 holds 32 words and takes two more just after that edge, before it has seen
+    // the first read, so both are dropped while the discard empties the buffers.
+    reg_write(12'h088, 32'h0);
+    core_pause = 1;
+    push_filler(8, 33);
+    push_filler(10, 32);
+    wait_lanes_sampled(10);
+    resume_core(10, 2, 3);
+    core_cycles(100);
+    check_overflow(2, 1, "a second overflow while the discard of partition 2 empties its buffers");
+
+    // both partitions combine again
+    set_carrier(4, 4'b1100, 3000, 7, 6);
+    e = make_key(4, 6, 4'b1100);
+    for (int part = 2; part < 4; part++) send(e.contrib[part], 0, 8);
+    wait_links_idle();
+    wait_outputs(0);
+    check_counters(0, 0, 0, 0, 0, 0);
+    for (int part = 2; part < 4; part++) check_overflow(part, 1, "a codeblock after the discards");
+
+    // Lane 2 drops three words while core_clk stands and lane 13 drops 65, so both toggles move. On lane 13
+    // a write pointer that went on past a full buffer would have lapped the read pointer twice by then.
+    reg_write(12'h080, 32'h0);
+    reg_write(12'h08C, 32'h0);
+    core_pause = 1;
+    push_filler(2, 35);
+    push_filler(13, 97);
+    wait_lanes_sampled(13);
+    core_pause = 0;
+    core_cycles(100);
+    check_overflow(0, 1, "an overfill of lane 2");
+    check_overflow(3, 1, "65 words dropped on lane 13");
+
+    // partitions 0 and 3 combine again
+    set_carrier(4, 4'b1001, 3000, 7, 6);
+    e = make_key(4, 6, 4'b1001);
+    send(e.contrib[0], 0, 8);
+    send(e.contrib[3], 0, 8);
+    wait_links_idle();
+    wait_outputs(0);
+    check_counters(0, 0, 0, 0, 0, 0);
+    check_overflow(0, 1, "a codeblock after the overfill of lane 2");
+    check_overflow(3, 1, "a codeblock after the overfill of lane 13");
     check_quiet_status();
   endtask
 
@@ -2097,8 +2213,8 @@ module comb_tb;
 
     // Each lane alone, in the middle of traffic. The reset lane may restart behind a header that the others
     // hold, and they then overflow once; the discard that follows starts all four lanes together, so there is
-    // no realignment. The design counts every word dropped while the discard empties the buffers, so the bench
-    // allows up to OVERFLOW_BURST overflow events for that one discard.
+    // no realignment. Words dropped while that discard empties the buffers count nothing, so a reset gives one
+    // overflow event at most. Whether it gives one depends on where the reset meets the traffic.
     core_cycles(300);
     for (int lane = 0; lane < 16; lane++) begin
       core_cycles($urandom_range(300, 150));
@@ -2109,7 +2225,7 @@ module comb_tb;
       core_cycles(120);
       read_events(lane / 4, overflow, realign, hdr_bad, aborts);
       aborts_seen[lane / 4] += aborts;
-      if (overflow > OVERFLOW_BURST || realign != 0 || hdr_bad != 0 || aborts > 1)
+      if (overflow > 1 || realign != 0 || hdr_bad != 0 || aborts > 1)
         fail($sformatf("RP_EVENTS_%0d after a reset of lane %0d: overflow %0d realign %0d hdr_bad %0d abort %0d",
                        lane / 4, lane, overflow, realign, hdr_bad, aborts));
     end
@@ -2118,7 +2234,7 @@ module comb_tb;
     wait_links_idle();
     core_cycles(100);
     for (int part = 0; part < 4; part++) begin
-      check_events(part, OVERFLOW_BURST, 0, 0, 0, 1);
+      check_events(part, 1, 0, 0, 0, 1);
       if (aborts_seen[part] == 0) fail($sformatf("no abort marker from partition %0d over four lane resets", part));
     end
     for (int part = 0; part < 4; part++) reg_write(12'h080 + 12'(4 * part), 32'h0);
@@ -2201,6 +2317,32 @@ module comb_tb;
       wait_outputs(1);
       check_events(lane / 4, 0, 0, 0, lane % 4 + 1, lane % 4 + 1);
     end
+
+    // An overflow in the first core cycle after a lane reset ends starts a discard of its own and counts once.
+    // Lane 5 stays in reset until the core side has seen it. core_clk then stands while lane 7 fills and
+    // lane 5 leaves reset on the lane side, and lane 5 runs again at the fifth core edge after the resume.
+    // Lane 7 takes two more words, the first sampled between the second and third edges, so that its
+    // overflow rises at that fifth edge too.
+    wait_links_idle();
+    core_cycles(40);
+    reg_write(12'h084, 32'h0);
+    @(negedge lane_clk[5]);
+    lane_rst_n[5] = 1'b0;
+    core_cycles(16);
+    core_pause = 1;
+    push_filler(7, 32);
+    wait_lanes_sampled(7);
+    repeat (10) @(negedge lane_clk[5]);
+    lane_rst_n[5] = 1'b1;
+    repeat (4) @(negedge lane_clk[5]);
+    resume_core(7, 2, 2);
+    core_cycles(100);
+    check_overflow(1, 1, "an overflow as the reset of lane 5 ends");
+    e = make_key(5, 3, 4'b0010);
+    send(e.contrib[1], 0, 6);
+    wait_links_idle();
+    wait_outputs(1);
+    check_overflow(1, 1, "a codeblock after the reset of lane 5");
     check_quiet_status();
     note($sformatf("%0d keys of background traffic", traffic_keys));
   endtask
@@ -2308,7 +2450,7 @@ module comb_tb;
   task automatic restart_events(string what);
     for (int part = 0; part < 4; part++) begin
       show_events(part, what);
-      check_events(part, OVERFLOW_BURST, 0, 0, 0, 0);
+      check_events(part, 1, 0, 0, 0, 0);
     end
   endtask
 
