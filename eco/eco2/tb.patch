diff -ruN a/tb/ffbp_tb.sv b/tb/ffbp_tb.sv
--- a/tb/ffbp_tb.sv
+++ b/tb/ffbp_tb.sv
@@ -28,6 +28,12 @@
   localparam int FLUSHING = 6;
   localparam int SATURATED = 7;
   localparam int WRITE_IGNORED = 8;
+  localparam int CHILD_HELD = 9;
+
+  localparam int REVISION = 1;
+
+  // A hold reaches the flag in 2 core_clk cycles and a read in 4 fab_clk more.
+  localparam realtime HELD_DELAY = 2 * 1.0 + 4 * 2.5;
 
   localparam logic [1:0] IDLE = 2'b00;
   localparam logic [1:0] BUSY_TRANS = 2'b01;
@@ -38,7 +44,7 @@
   typedef enum int {PAR_ALWAYS, PAR_RANDOM, PAR_STARVED} parent_mode_t;
   typedef enum int {DSC_ALWAYS, DSC_RANDOM, DSC_SPACED} descriptor_mode_t;
   typedef enum int {CHD_HIGH, CHD_RANDOM, CHD_ALTERNATE, CHD_BURST, CHD_HELD, CHD_AFTER_VALID,
-                    CHD_STRETCH} child_mode_t;
+                    CHD_STRETCH, CHD_SHORT, CHD_PAUSE, CHD_PAUSE_OTHER} child_mode_t;
   typedef enum int {STAGE_FINISH, STAGE_ABORT, STAGE_RESTART, STAGE_HELD} stage_kind_t;
 
   logic core_clk = 1'b0;
@@ -134,11 +140,19 @@
   string test_name;
   int seed;
   int error_count = 0;
+  // stages whose CHILD_HELD the pins could not decide
+  int held_unchecked = 0;
   realtime deadline = 20000.0;
   string deadline_reason = "reset";
   int lanes = 0;
 
+  function automatic logic [31:0] info_word();
+    return (32'(REVISION) << 4) | 32'(lanes);
+  endfunction
+
   function automatic void finish_run();
+    if (held_unchecked > 0)
+      $display("CHILD_HELD was left uncompared at the end of %0d stages", held_unchecked);
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -383,6 +397,7 @@
   string flush_next_case = "basic";
 
   int child_next [0:MAX_BEAMS-1];
+  realtime beam_end_time [0:MAX_BEAMS-1];
   int first_beam_parent = 0;
   int child_count = 0;
   int beams_completed = 0;
@@ -391,6 +406,47 @@
   bit child_held_valid = 1'b0;
   logic [144:0] child_held = '0;
 
+  // The record of lane holds comes from the child pins. The packer pops a
+  // buffer in the cycle before its beat shows on the pins, and a lane
+  // finishes at most one beat in 8 cycles. Round robin pops a waiting beat
+  // within LANES pops, and only the first load after the push can find the
+  // grant empty, so a buffer can fill only where 8 cycles pop fewer than
+  // LANES beats with no empty load in the last 7. A buffer was full when the
+  // arbiter pops one lane in consecutive cycles, which it does only from a
+  // full buffer, or when more beats leave in a row than the lanes can finish
+  // meanwhile. A long refusal alone proves nothing, because a lane can wait
+  // hundreds of cycles for its window in mid-beam.
+  bit hold_possible = 1'b0;
+  realtime hold_possible_time = 0.0;
+  bit hold_proven = 1'b0;
+  realtime hold_proven_time = 0.0;
+  string hold_reason = "";
+  bit held_reported = 1'b0;
+  bit hold_record_stale = 1'b0;
+  logic [7:0] refused_edges = '0;
+  int refused_most = 0;
+  logic [7:0] pop_edges = '0;
+  logic [6:0] idle_edges = '1;
+  bit load_before = 1'b0;
+  int beam_pop_count [0:MAX_BEAMS-1];
+  longint beam_pops [0:MAX_BEAMS-1][0:7];
+  int burst_proof = 0;
+  int transfer_run = 0;
+  realtime transfer_run_time = 0.0;
+
+  // single pause of the child port
+  bit sink_pause_done = 1'b0;
+  int sink_pause_left = 0;
+
+  // Pops by lane, descriptor i going to lane i mod LANES, for a pause in
+  // which a lane other than lane 0 fills its buffer while lane 0 waits.
+  int other_descriptor = -1;
+  longint other_pop_cycle = 0;
+  int other_beats_left = 0;
+  bit sink_reopened = 1'b0;
+  longint sink_reopen_cycle = 0;
+  bit lane0_after_reopen = 1'b0;
+
   // core drivers
 
   function automatic void arm_now();
@@ -425,6 +481,9 @@
     child_expect_on = 1'b1;
     stage_status = case_status;
     saturation_seen = 1'b0;
+    sink_pause_done = 1'b0;
+    sink_pause_left = 0;
+    clear_lane_pops();
     withdraw_ok = case_status[STALL_ERROR];
 
     // a real source finishes the transfer it has started, so with
@@ -542,6 +601,54 @@
           child_burst = child_burst - 1;
         end
       end
+      CHD_SHORT: begin
+        // low for at most 7 - LANES cycles, then high for at least LANES + 1
+        if (child_burst == 0) begin
+          chd_ready = !chd_ready;
+          if (chd_ready)
+            child_burst = lanes + int'(next_random(random_child) % 8);
+          else
+            child_burst = int'(next_random(random_child) % (7 - lanes));
+        end else begin
+          child_burst = child_burst - 1;
+        end
+      end
+      CHD_PAUSE: begin
+        // Low for 48 cycles once the last beam alone is left and has sent a
+        // beat. Its lane then fills its buffer, and the arbiter pops that
+        // buffer twice in a row when the port opens.
+        if (!sink_pause_done && check_children && beams_completed == case_beams - 1
+            && child_count > case_child_beats - beats_per_beam) begin
+          sink_pause_done = 1'b1;
+          sink_pause_left = 48;
+        end
+        chd_ready = sink_pause_left == 0;
+        if (sink_pause_left > 0)
+          sink_pause_left = sink_pause_left - 1;
+      end
+      CHD_PAUSE_OTHER: begin
+        // Low for 48 cycles once the last beam of the second group, on lane
+        // LANES - 1, has popped a beat with three of its beam still to come.
+        // In case partial3 the other lanes then wait for their next windows
+        // in mid-beam, while that lane, with no beam in the last group, runs
+        // on and fills its buffer. If lane 0 pops nothing in the 2 LANES
+        // cycles after the port opens, its buffer was empty throughout the
+        // pause, and with the port high before and after it, lane 0 never
+        // filled its buffer in the stage.
+        if (!sink_pause_done && check_children && other_descriptor == 2 * lanes - 1
+            && other_pop_cycle == core_cycle - 1 && other_beats_left == 3) begin
+          sink_pause_done = 1'b1;
+          sink_pause_left = 48;
+        end
+        chd_ready = sink_pause_left == 0;
+        if (sink_pause_left > 0) begin
+          sink_pause_left = sink_pause_left - 1;
+          if (sink_pause_left == 0) begin
+            sink_reopened = 1'b1;
+            sink_reopen_cycle = core_cycle;
+          end
+        end
+      end
       default: ;
     endcase
     if (child_blocked)
@@ -620,8 +727,10 @@
       saturation_seen_time = $realtime;
     end
     child_next[found] = child_next[found] + 1;
-    if (child_next[found] == beats_per_beam)
+    if (child_next[found] == beats_per_beam) begin
+      beam_end_time[beams_completed] = $realtime;
       beams_completed = beams_completed + 1;
+    end
     if (found == 0 && child_next[0] == beats_per_beam)
       first_beam_parent = parent_sent;
     if (child_count == 0)
@@ -735,6 +844,138 @@
     end
   endfunction
 
+  // hold record
+
+  // taken up by the monitor at the next core_clk edge
+  function automatic void restart_hold_record();
+    hold_record_stale = 1'b1;
+  endfunction
+
+  function automatic void clear_hold_record();
+    hold_possible = 1'b0;
+    hold_proven = 1'b0;
+    hold_reason = "";
+    held_reported = 1'b0;
+    refused_edges = '0;
+    refused_most = 0;
+    pop_edges = '0;
+    idle_edges = '1;
+    for (int d = 0; d < MAX_BEAMS; d++)
+      beam_pop_count[d] = 0;
+    transfer_run = 0;
+    hold_record_stale = 1'b0;
+  endfunction
+
+  // transfers in a row that only a full buffer can feed, 0 if none can
+  function automatic int held_burst();
+    for (int run = 3; run <= 40; run++)
+      if (run - 1 - lanes * ((run + 4) / 8) > lanes)
+        return run;
+    return 0;
+  endfunction
+
+  function automatic void prove_hold(realtime when, string reason);
+    if (hold_proven)
+      return;
+    hold_proven = 1'b1;
+    hold_proven_time = when;
+    hold_reason = reason;
+    $display("case %s: %s held a lane by %0.1f ns", case_name, reason, when);
+  endfunction
+
+  function automatic void clear_lane_pops();
+    other_descriptor = -1;
+    other_pop_cycle = 0;
+    other_beats_left = 0;
+    sink_reopened = 1'b0;
+    sink_reopen_cycle = 0;
+    lane0_after_reopen = 1'b0;
+  endfunction
+
+  // a pop of descriptor d, whose beat is on the pins and not yet counted
+  function automatic void note_lane_pop(int d);
+    if (d % lanes == 0) begin
+      if (sink_reopened && core_cycle - 1 <= sink_reopen_cycle + 2 * lanes)
+        lane0_after_reopen = 1'b1;
+    end else begin
+      other_descriptor = d;
+      other_pop_cycle = core_cycle - 1;
+      other_beats_left = beats_per_beam - child_next[d] - 1;
+    end
+  endfunction
+
+  // descriptor of the beat on the pins, -1 if unknown
+  function automatic int descriptor_on_pins();
+    if (!check_children)
+      return -1;
+    for (int d = 0; d < case_beams; d++)
+      if (descriptor_mem[d][33:18] == chd_beam && child_next[d] < beats_per_beam)
+        return d;
+    return -1;
+  endfunction
+
+  // Runs before the monitor has counted this edge's transfer.
+  function automatic void follow_child_port(bit first_low);
+    bit refused;
+    bit popped;
+    int d;
+    longint first;
+    int span;
+    if (first_low) begin
+      clear_hold_record();
+      load_before = 1'b1;
+      return;
+    end
+    if (hold_record_stale)
+      clear_hold_record();
+    refused = chd_valid === 1'b1 && chd_ready === 1'b0;
+    refused_edges = {refused_edges[6:0], refused};
+    if ($countones(refused_edges) > refused_most)
+      refused_most = $countones(refused_edges);
+
+    // the previous edge, whose load shows on the pins now
+    popped = load_before && chd_valid === 1'b1;
+    pop_edges = {pop_edges[6:0], popped};
+    idle_edges = {idle_edges[5:0], load_before && !popped};
+    load_before = !refused;
+    if (!hold_possible && $countones(pop_edges) < lanes && idle_edges == '0) begin
+      hold_possible = 1'b1;
+      hold_possible_time = $realtime - 1.0;
+    end
+
+    // K pops of one beam within M cycles, of which the lane can have
+    // finished ceil((M - 2) / 8) meanwhile
+    if (popped) begin
+      d = descriptor_on_pins();
+      if (d >= 0)
+        note_lane_pop(d);
+      if (d >= 0) begin
+        beam_pops[d][beam_pop_count[d] % 8] = core_cycle - 1;
+        beam_pop_count[d] = beam_pop_count[d] + 1;
+        for (int k = 2; k <= 8 && k <= beam_pop_count[d]; k++) begin
+          first = beam_pops[d][(beam_pop_count[d] - k) % 8];
+          span = int'(core_cycle - first);
+          if (k - (span + 5) / 8 >= 2) begin
+            prove_hold($realtime - real'(core_cycle - first) - 1.0,
+                       $sformatf("%0d beats of one beam popped in %0d cycles", k, span));
+            break;
+          end
+        end
+      end
+    end
+
+    // transfers in a row
+    if (child_taken) begin
+      if (transfer_run == 0)
+        transfer_run_time = $realtime;
+      transfer_run = transfer_run + 1;
+      if (burst_proof > 0 && transfer_run == burst_proof)
+        prove_hold(transfer_run_time - 1.0, $sformatf("%0d child beats in a row", transfer_run));
+    end else begin
+      transfer_run = 0;
+    end
+  endfunction
+
   always @(posedge core_clk) begin
     bit first_low;
     core_cycle = core_cycle + 1;
@@ -745,6 +986,7 @@
     descriptor_taken = dsc_valid && dsc_ready === 1'b1;
     child_taken = chd_valid === 1'b1 && chd_ready;
     child_valid_seen = chd_valid === 1'b1;
+    follow_child_port(first_low);
     if (core_checks_on)
       check_core_edge(first_low);
     child_held_valid = chd_valid === 1'b1 && !child_taken;
@@ -799,6 +1041,8 @@
   bit transfer_resp [0:MAX_TRANSFERS-1];
   int transfer_waits [0:MAX_TRANSFERS-1];
   logic [31:0] transfer_rdata [0:MAX_TRANSFERS-1];
+  logic [MAX_TRANSFERS-1:0] transfer_held = '0;
+  realtime transfer_time [0:MAX_TRANSFERS-1];
 
   task automatic fab_tick();
     @(posedge fab_clk);
@@ -818,6 +1062,7 @@
 
   function automatic void ahb_clear();
     transfer_count = 0;
+    transfer_held = '0;
   endfunction
 
   function automatic void ahb_add(bit sel, logic [1:0] trans, bit write, logic [11:0] address,
@@ -885,8 +1130,32 @@
     endcase
   endfunction
 
+  // CHILD_HELD in STATUS sampled at read_time, or in a read that shows the
+  // stage ended, where the flag is final
+  function automatic void check_held(logic [31:0] status, realtime read_time, string when, bit ended);
+    if ($isunknown(status[CHILD_HELD]))
+      fail($sformatf("STATUS %h %s: CHILD_HELD is unknown", status, when));
+    else if (status[CHILD_HELD] && !(hold_possible && (ended || read_time > hold_possible_time)))
+      fail($sformatf("STATUS %h %s: CHILD_HELD is set, but no child buffer of case %s can have filled (at most %0d of 8 beats refused)",
+                     status, when, case_name, refused_most));
+    else if (!status[CHILD_HELD] && hold_proven && (ended || read_time >= hold_proven_time + HELD_DELAY))
+      fail($sformatf("STATUS %h %s: CHILD_HELD is clear, but %s in case %s held a lane", status, when, hold_reason, case_name));
+  endfunction
+
+  // counted once a stage, where its last compare would be
+  function automatic void note_held_end(string when);
+    if (hold_possible && !hold_proven && !held_reported) begin
+      held_unchecked = held_unchecked + 1;
+      $display("case %s %s: CHILD_HELD is not compared, because up to %0d of 8 child beats were refused and no hold was proven",
+               case_name, when, refused_most);
+    end
+    held_reported = 1'b1;
+  endfunction
+
   function automatic void check_transfer(int index);
     string label;
+    logic [31:0] data;
+    logic [31:0] expected;
     label = $sformatf("%s %s (trans %b size %b)", transfer_write[index] ? "write of" : "read of",
                       register_label(transfer_address[index]), transfer_trans[index], transfer_size[index]);
     if (transfer_expect[index] == RESP_OKAY && (transfer_resp[index] || transfer_waits[index] != 0))
@@ -895,8 +1164,16 @@
     if (transfer_expect[index] == RESP_ERROR && (!transfer_resp[index] || transfer_waits[index] != 1))
       fail($sformatf("%s: %s after %0d wait states, expected a two-cycle ERROR", label,
                      transfer_resp[index] ? "ERROR" : "OKAY", transfer_waits[index]));
-    if (transfer_check_data[index] && transfer_rdata[index] !== transfer_expected[index])
-      fail($sformatf("%s: hrdata %h, expected %h", label, transfer_rdata[index], transfer_expected[index]));
+    data = transfer_rdata[index];
+    expected = transfer_expected[index];
+    if (transfer_held[index]) begin
+      check_held(data, transfer_time[index], {"in the ", label}, 1'b0);
+      data[CHILD_HELD] = 1'b0;
+      expected[CHILD_HELD] = 1'b0;
+    end
+    if (transfer_check_data[index] && data !== expected)
+      fail($sformatf("%s: hrdata %h, expected %h%s", label, transfer_rdata[index], expected,
+                     transfer_held[index] ? " apart from CHILD_HELD" : ""));
   endfunction
 
   // Runs the transfer list with each address phase in the data phase of the
@@ -919,6 +1196,7 @@
         if (data_index >= 0) begin
           transfer_resp[data_index] = resp_sample;
           transfer_rdata[data_index] = rdata_sample;
+          transfer_time[data_index] = fab_edge_time;
         end
         data_index = -1;
         if (address_index < transfer_count) begin
@@ -976,6 +1254,18 @@
     ahb_go();
   endtask
 
+  // STATUS with CHILD_HELD taken from the hold record
+  function automatic void ahb_add_status(logic [31:0] expected);
+    ahb_add_read(REG_STATUS, expected);
+    transfer_held[transfer_count - 1] = 1'b1;
+  endfunction
+
+  task automatic ahb_check_status(input logic [31:0] expected);
+    ahb_clear();
+    ahb_add_status(expected);
+    ahb_go();
+  endtask
+
   // stage control
 
   longint settle_until = 0;
@@ -1022,6 +1312,7 @@
   // write: the rising edge needs its synchronizer and a few core cycles, and
   // the flags then take up to 4 fab_clk cycles back.
   task automatic enable_stage();
+    restart_hold_record();
     ahb_write(REG_CTRL, 32'h1);
     if (!case_status[CONFIG_ERROR])
       ports_may_open = 1'b1;
@@ -1094,6 +1385,7 @@
       ahb_read(REG_STATUS, status);
       if (fab_cycle >= settle_until) begin
         check_running_saturation(status);
+        check_held(status, fab_edge_time, "while the stage runs", 1'b0);
         if (!status[BUSY] && (status[DONE] || status[CONFIG_ERROR] || status[STALL_ERROR]))
           break;
         if (!status[BUSY] && !idle_reported) begin
@@ -1129,8 +1421,10 @@
       saturation_so_far("at the stall", 1'b0, saturated);
       expected[SATURATED] = saturated;
     end
-    if (status[7:0] !== expected)
-      fail($sformatf("STATUS %h at the end of case %s, expected bits 7:0 to be %b", status, case_name, expected));
+    check_held(status, fab_edge_time, $sformatf("at the end of case %s", case_name), 1'b1);
+    note_held_end("at the end");
+    if (status[8:0] !== 9'(expected))
+      fail($sformatf("STATUS %h at the end of case %s, expected bits 8:0 to be %b", status, case_name, 9'(expected)));
     stage_status[SATURATED] = expected[SATURATED];
     ended_status = expected;
 
@@ -1166,12 +1460,18 @@
     $display("case %s done at %0.1f ns: STATUS %h, %0d child beats", case_name, $realtime, status, child_count);
   endtask
 
-  // Clears ENABLE once a quarter of the child beats have left. The ports must
-  // be closed 6 ns after the fab_clk edge that ends the write, which is 5.8 ns
-  // after the write returns.
-  task automatic abort_stage();
+  // Clears ENABLE once a quarter of the child beats have left, and with
+  // after_hold set once a lane hold has been proven. The ports must be closed
+  // 6 ns after the fab_clk edge that ends the write, which is 5.8 ns after the
+  // write returns.
+  task automatic abort_stage(input bit after_hold);
     logic saturated;
     wait (child_count >= case_child_beats / 4);
+    if (after_hold) begin
+      wait (hold_proven || child_count >= case_child_beats);
+      if (!hold_proven)
+        fail($sformatf("case %s: no lane was held for the child port before the abort", case_name));
+    end
     if (child_count >= case_child_beats)
       fail("the stage ended before the abort");
     withdraw_ok = 1'b1;
@@ -1185,7 +1485,8 @@
     join_none
     fab_wait(10);
     saturation_so_far("after the abort", 1'b0, saturated);
-    ahb_check(REG_STATUS, 32'(saturated) << SATURATED);
+    ahb_check_status(32'(saturated) << SATURATED);
+    note_held_end("after the abort");
     stage_status = {saturated, 7'b0};
     ended_status = stage_status;
     core_wait(100);
@@ -1207,6 +1508,7 @@
     ahb_add_write(REG_CTRL, 32'h1);
     ahb_go();
     #3.3;
+    restart_hold_record();
     $display("case %s restarted at %0.1f ns after %0d descriptors", case_name, $realtime, descriptor_sent);
     ports_may_open = 1'b0;
     child_expect_on = 1'b0;
@@ -1286,6 +1588,8 @@
     descriptor_percent = percent;
     child_percent = percent;
     vary_rates = vary;
+    if (child == CHD_SHORT)
+      child_burst = 0;
   endfunction
 
   // stage plans
@@ -1300,6 +1604,7 @@
   stage_kind_t plan_kind [0:15];
   int plan_value [0:15];
   int plan_pause [0:15];
+  int plan_held [0:15];
 
   function automatic void plan(string name, parent_mode_t parent, descriptor_mode_t descriptor,
                                child_mode_t child, int percent, bit vary);
@@ -1312,6 +1617,7 @@
     plan_kind[plan_length] = STAGE_FINISH;
     plan_value[plan_length] = 0;
     plan_pause[plan_length] = 0;
+    plan_held[plan_length] = -1;
     plan_length = plan_length + 1;
   endfunction
 
@@ -1324,6 +1630,23 @@
     plan_pause[plan_length - 1] = cycles;
   endfunction
 
+  // the hold record that the stage is written to give: 0 no hold, 1 a hold,
+  // 2 a hold with lane 0 never full
+  function automatic void plan_record(int held);
+    plan_held[plan_length - 1] = held;
+  endfunction
+
+  function automatic void check_plan_record(int held);
+    if (held >= 1 && !hold_proven)
+      fail($sformatf("case %s: the child port proved no lane hold, so the test is not exercised", case_name));
+    if (held == 2 && !sink_reopened)
+      fail($sformatf("case %s: the child port did not pause while lane 0 waited, so the test is not exercised", case_name));
+    if (held == 2 && lane0_after_reopen)
+      fail($sformatf("case %s: lane 0 had a beat when the child port opened, so the test is not exercised", case_name));
+    if (held == 0 && hold_possible)
+      fail($sformatf("case %s: the child port refused %0d of 8 beats, so the test is not exercised", case_name, refused_most));
+  endfunction
+
   function automatic void plan_test(string name);
     case (name)
       "workload": begin
@@ -1421,6 +1744,24 @@
         plan("refused", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
         check_kept_on = 1'b1;
       end
+      "child_held": begin
+        plan("basic", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+        plan_record(0);
+        plan("basic", PAR_ALWAYS, DSC_ALWAYS, CHD_SHORT, 100, 1'b0);
+        plan_record(0);
+        plan("partial1", PAR_ALWAYS, DSC_ALWAYS, CHD_PAUSE, 100, 1'b0);
+        plan_record(1);
+        plan("partial3", PAR_ALWAYS, DSC_ALWAYS, CHD_PAUSE_OTHER, 100, 1'b0);
+        plan_record(2);
+        plan("refused", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+        plan_record(0);
+        plan("partial1", PAR_ALWAYS, DSC_ALWAYS, CHD_PAUSE, 100, 1'b0);
+        plan_last(STAGE_ABORT, 1);
+        plan_record(1);
+        plan("short", PAR_ALWAYS, DSC_ALWAYS, CHD_SHORT, 100, 1'b0);
+        plan_record(0);
+        check_kept_on = 1'b1;
+      end
       default: ;
     endcase
   endfunction
@@ -1539,6 +1880,38 @@
     enable_stage();
   endtask
 
+  // The pin is low at a single edge, below the 4-cycle minimum of a reset.
+  // The ports must still close from that edge until ENABLE rises again.
+  task automatic test_core_reset_pulse();
+    start_mid_traffic();
+
+    @(posedge core_clk);
+    #0.1;
+    if (par_ready !== 1'b1)
+      fail("par_ready was low when the one-cycle core reset began, so the test is not exercised");
+    core_rst_n = 1'b0;
+    $display("one-cycle core reset at %0.1f ns after %0d child beats", $realtime, child_count);
+    set_deadline(2000.0, "one-cycle core reset");
+    @(posedge core_clk);
+    #0.1;
+    core_rst_n = 1'b1;
+    arm_request = 1'b1;
+    wait (!arm_request);
+
+    // ENABLE is still 1, so nothing may be taken
+    core_wait(300);
+    if (descriptor_sent != 0 || parent_sent != 0)
+      fail("a transfer was taken after the one-cycle core reset without a new rising edge of ENABLE");
+    ahb_clear();
+    ahb_add_write(REG_STATUS, 32'h1 << WRITE_IGNORED);
+    ahb_add_write(REG_CTRL, 32'h0);
+    add_stage_reads();
+    ahb_go();
+
+    set_deadline(real'(stage_limit_ns()), "stage after the one-cycle core reset");
+    enable_stage();
+  endtask
+
   task automatic test_fab_reset();
     logic saturated;
     start_mid_traffic();
@@ -1592,13 +1965,14 @@
     ahb_add_read(REG_D_A, 32'h0);
     ahb_add_read(REG_D_B, 32'h0);
     ahb_add_read(REG_SCALE, 32'h0);
-    ahb_add_read(REG_INFO, 32'(lanes));
+    ahb_add_read(REG_INFO, info_word());
     ahb_go();
     wait (!arm_request);
 
     // the aborted stage leaves BUSY and DONE clear and keeps SATURATED
     fab_wait(8);
-    ahb_check(REG_STATUS, 32'(saturated) << SATURATED);
+    ahb_check_status(32'(saturated) << SATURATED);
+    note_held_end("after the fab reset");
     core_wait(200);
     if (descriptor_sent != 0 || parent_sent != 0)
       fail("a transfer was taken after fab reset before ENABLE was written");
@@ -1664,15 +2038,16 @@
     start_case("basic");
   endtask
 
-  // Reads STATUS during a flush and compares bits 7:0 with FLUSHING and the
-  // flags that the ended stage left.
+  // Reads STATUS during a flush and compares bits 9:0 with FLUSHING, the
+  // flags that the ended stage left and the hold record.
   task automatic check_flush_status(input bit flushing, input logic [7:0] kept, input string when);
     logic [31:0] status;
-    logic [7:0] expected;
-    expected = kept | (8'(flushing) << FLUSHING);
+    logic [8:0] expected;
+    expected = {1'b0, kept | (8'(flushing) << FLUSHING)};
     ahb_read(REG_STATUS, status);
-    if (status[7:0] !== expected)
-      fail($sformatf("STATUS %h %s, expected bits 7:0 to be %b", status, when, expected));
+    check_held(status, fab_edge_time, when, 1'b0);
+    if (status[8:0] !== expected)
+      fail($sformatf("STATUS %h %s, expected bits 8:0 to be %b", status, when, expected));
   endtask
 
   // Flushes both ports after a stage that ended with its sources still
@@ -1733,6 +2108,7 @@
       descriptor_sent = 0;
       parent_sent = 0;
       flush_expect_ready = 1'b0;
+      restart_hold_record();
       ahb_write(REG_CTRL, 32'h1);
       ports_may_open = 1'b1;
       group_gate = 1'b1;
@@ -1758,8 +2134,11 @@
     if (!parent_closed || !descriptor_closed)
       fail($sformatf("STATUS %h: FLUSHING reads 0 before the flush closed the ports (par_ready %s, dsc_ready %s)",
                      status, parent_closed ? "closed" : "open", descriptor_closed ? "closed" : "open"));
-    if (!one_write && status[7:0] !== kept)
-      fail($sformatf("STATUS %h at the end of the flush, expected bits 7:0 to be %b", status, kept));
+    if (!one_write) begin
+      check_held(status, fab_edge_time, "at the end of the flush", 1'b0);
+      if (status[8:0] !== 9'(kept))
+        fail($sformatf("STATUS %h at the end of the flush, expected bits 8:0 to be %b", status, 9'(kept)));
+    end
 
     // new stage
     if (one_write) begin
@@ -1777,6 +2156,7 @@
     if ((status[7:0] & kept & ~case_status & 8'b1011_1110) != 0)
       fail($sformatf("STATUS %h after the new stage took its first descriptor, flags %b of the ended stage are still set",
                      status, kept));
+    check_held(status, fab_edge_time, "after the new stage took its first descriptor", 1'b0);
     flush_closing = 1'b0;
   endtask
 
@@ -1826,7 +2206,8 @@
       // an abort keeps SATURATED, and a core reset clears it
       if (variant == "enable")
         saturation_so_far("after the abort", 1'b0, saturated);
-      ahb_check(REG_STATUS, 32'(saturated) << SATURATED);
+      ahb_check_status(32'(saturated) << SATURATED);
+      note_held_end("after the abort");
       withdraw_ok = 1'b0;
     end
     $display("%s abort at %0.1f ns after %0d child beats, holding parent beat %0d (valid %b) and descriptor %0d (valid %b)",
@@ -1885,6 +2266,7 @@
   // at the first core_clk edge after the write returns, which is early by
   // up to a cycle and never late.
   task automatic enable_seen(input logic [31:0] ctrl, input string when);
+    restart_hold_record();
     ahb_write(REG_CTRL, ctrl);
     settle_until = fab_cycle + 10;
     fork
@@ -1988,6 +2370,7 @@
     // The child port has been held since the start, so SATURATED is read from
     // STATUS and must keep that value through the flush.
     saturation_so_far("after the abort with the child port held", 1'b1, saturated);
+    note_held_end("after the abort");
 
     // 2 -> 1 inside the flush, then the new stage
     flush_ports(1'b1, held_descriptor, {saturated, 7'b0}, 1'b1);
@@ -2016,7 +2399,7 @@
     ahb_clear();
     for (int a = 0; a < 9; a++)
       ahb_add_read(12'(4 * a), 32'h0);
-    ahb_add_read(REG_INFO, 32'(lanes));
+    ahb_add_read(REG_INFO, info_word());
     ahb_go();
 
     // each stage register, read in the data phase of its write
@@ -2058,7 +2441,7 @@
     ahb_add_write(REG_INFO, 32'hFFFF_FFFF);
     ahb_add_read(REG_STATUS, 32'h0);
     ahb_add_read(REG_BEAMS_DONE, 32'h0);
-    ahb_add_read(REG_INFO, 32'(lanes));
+    ahb_add_read(REG_INFO, info_word());
     ahb_go();
 
     // IDLE, BUSY and unselected transfers have no effect
@@ -2139,11 +2522,11 @@
   // flags kept until ENABLE rises again
   task automatic check_kept();
     fab_wait(20);
-    ahb_check(REG_STATUS, 32'(ended_status));
+    ahb_check_status(32'(ended_status));
     ahb_write(REG_CTRL, 32'h0);
     fab_wait(12);
     ahb_clear();
-    ahb_add_read(REG_STATUS, 32'(ended_status));
+    ahb_add_status(32'(ended_status));
     ahb_add_read(REG_CTRL, 32'h0);
     ahb_go();
   endtask
@@ -2154,7 +2537,7 @@
     start_case("clipall");
     wait (saturation_seen);
     fab_wait(7);
-    ahb_check(REG_STATUS, (32'h1 << SATURATED) | (32'h1 << BUSY));
+    ahb_check_status((32'h1 << SATURATED) | (32'h1 << BUSY));
     if (child_count >= case_child_beats)
       fail("the clipall stage ended before the reset");
   endtask
@@ -2216,15 +2599,17 @@
   endtask
 
   // Reads STATUS in every address phase across a register reset held for
-  // low_edges fab_clk edges. The reads during the reset return 0 and the next
-  // two return kept. With aborts set, the falling ENABLE aborts the running
-  // stage, whose ports must be closed 6 ns after the second edge.
+  // low_edges fab_clk edges. The reads during the reset return 0, and after
+  // it STATUS returns kept around a read of INFO. With aborts set, the
+  // falling ENABLE aborts the running stage, whose ports must be closed 6 ns
+  // after the second edge.
   task automatic status_across_fab_reset(input int low_edges, input logic [31:0] kept, input bit aborts);
     ahb_clear();
     for (int i = 0; i < low_edges; i++)
       ahb_add_read(REG_STATUS, 32'h0);
-    ahb_add_read(REG_STATUS, kept);
-    ahb_add_read(REG_STATUS, kept);
+    ahb_add_status(kept);
+    ahb_add_read(REG_INFO, info_word());
+    ahb_add_status(kept);
     fab_tick();
     if (aborts)
       withdraw_ok = 1'b1;
@@ -2253,12 +2638,13 @@
     $display("fab reset at %0.1f ns after %0d child beats", $realtime, child_count);
     set_deadline(2000.0, "fab reset");
     status_across_fab_reset(10, 32'h1 << SATURATED, 1'b1);
+    note_held_end("after the fab reset");
     ahb_clear();
     ahb_add_read(REG_CTRL, 32'h0);
     ahb_add_read(REG_R0, 32'h0);
     ahb_go();
     fab_wait(20);
-    ahb_check(REG_STATUS, 32'h1 << SATURATED);
+    ahb_check_status(32'h1 << SATURATED);
 
     // the next stage clears it
     load_case("noclip");
@@ -2276,13 +2662,187 @@
     ahb_clear();
     ahb_add_read(REG_CTRL, 32'h0);
     ahb_add_read(REG_R0, 32'h0);
-    ahb_add_read(REG_STATUS, 32'(ended_status));
+    ahb_add_status(32'(ended_status));
     ahb_go();
     set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
     start_case("noclip");
     finish_stage();
   endtask
 
+  // child port hold
+
+  // partial1 running on after its paused child port has held a lane
+  task automatic start_held_stage();
+    logic [31:0] status;
+    set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_PAUSE, 100, 1'b0);
+    start_case("partial1");
+    wait (hold_proven || child_count >= case_child_beats);
+    fab_wait(6);
+    ahb_read(REG_STATUS, status);
+    check_running_saturation(status);
+    check_held(status, fab_edge_time, "with the stage held", 1'b0);
+    if ((status & ~(32'h1 << SATURATED | 32'h1 << CHILD_HELD)) !== 32'h1 << BUSY)
+      fail($sformatf("STATUS %h with the stage held, expected BUSY alone among bits 6:0 and 8", status));
+    if (!hold_proven)
+      fail("the paused child port held no lane in case partial1");
+    if (child_count >= case_child_beats)
+      fail("case partial1 ended before the reset");
+  endtask
+
+  // a core reset in mid-traffic clears CHILD_HELD
+  task automatic test_held_core_reset();
+    logic [31:0] status;
+    bit cleared;
+    start_held_stage();
+
+    // bit 9 falls once in back-to-back reads, and STATUS is 0 from the sixth
+    @(posedge core_clk);
+    #0.1;
+    core_rst_n = 1'b0;
+    $display("core reset at %0.1f ns after %0d child beats", $realtime, child_count);
+    set_deadline(2000.0, "core reset");
+    ahb_clear();
+    for (int i = 0; i < 12; i++)
+      ahb_add(1'b1, NONSEQ, 1'b0, REG_STATUS, WORD, '0, RESP_OKAY);
+    ahb_go();
+    cleared = 1'b0;
+    for (int i = 0; i < 12; i++) begin
+      status = transfer_rdata[i];
+      if ($isunknown(status[CHILD_HELD]))
+        fail($sformatf("STATUS %h in read %0d after the core reset: CHILD_HELD is unknown", status, i));
+      else if (cleared && status[CHILD_HELD])
+        fail($sformatf("STATUS %h in read %0d after the core reset: CHILD_HELD is set again", status, i));
+      if (status[CHILD_HELD] === 1'b0)
+        cleared = 1'b1;
+      if (i >= 6 && status !== 32'h0)
+        fail($sformatf("STATUS %h in read %0d after the core reset, expected 0", status, i));
+    end
+
+    // release with the next case armed, then STATUS and INFO at once
+    load_case("basic");
+    arm_request = 1'b1;
+    @(posedge core_clk);
+    #0.1;
+    core_rst_n = 1'b1;
+    wait (!arm_request);
+    ahb_clear();
+    ahb_add_read(REG_STATUS, 32'h0);
+    ahb_add_read(REG_INFO, info_word());
+    ahb_add_read(REG_STATUS, 32'h0);
+    ahb_go();
+    set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+    enable_after_reset("stage after the core reset");
+    finish_stage();
+  endtask
+
+  // a register reset in mid-traffic keeps CHILD_HELD
+  task automatic test_held_fab_reset();
+    logic saturated;
+    start_held_stage();
+    saturation_so_far("before the fab reset", 1'b1, saturated);
+
+    $display("fab reset at %0.1f ns after %0d child beats", $realtime, child_count);
+    set_deadline(2000.0, "fab reset");
+    status_across_fab_reset(10, 32'(saturated) << SATURATED, 1'b1);
+    note_held_end("after the fab reset");
+    ahb_clear();
+    ahb_add_read(REG_CTRL, 32'h0);
+    ahb_add_read(REG_R0, 32'h0);
+    ahb_go();
+    fab_wait(20);
+    ahb_check_status(32'(saturated) << SATURATED);
+
+    // the next stage clears it
+    load_case("basic");
+    arm_stage();
+    withdraw_ok = 1'b0;
+    set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+    enable_after_reset("stage after the fab reset");
+    finish_stage();
+  endtask
+
+  // A held stage ends with DONE, and the next case is offered and flushed
+  // before it starts.
+  task automatic test_held_flush();
+    keep_offers = 1'b1;
+    set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_PAUSE, 100, 1'b0);
+    start_case("partial1");
+    finish_stage();
+    check_plan_record(1);
+    ahb_write(REG_CTRL, 32'h0);
+
+    // the sources stop behind the beat and the descriptor on their ports
+    offer_next("basic");
+    feed_on = 1'b0;
+    flushed_parent = 0;
+    flushed_descriptor = 0;
+    flush_ports(1'b0, 1'b1, ended_status, 1'b0);
+    finish_stage();
+    ahb_write(REG_CTRL, 32'h0);
+    group_gate = 1'b0;
+    keep_offers = 1'b0;
+  endtask
+
+  // BEAMS_DONE rate
+
+  // Holds the child port while the last group finishes, so that its last
+  // beats leave together, and reads BEAMS_DONE back to back as it follows.
+  task automatic test_beams_done_rate();
+    localparam int READS = 32;
+    int first;
+    bit near_end;
+    int steps;
+    int most;
+    bit burst;
+    set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+    start_case("basic");
+
+    // every beam of the last group two beats from its end
+    first = case_beams - lanes;
+    near_end = 1'b0;
+    while (!near_end && child_count < case_child_beats) begin
+      @(posedge core_clk);
+      near_end = beams_completed <= first;
+      for (int d = first; d < case_beams; d++)
+        if (child_next[d] < beats_per_beam - 2)
+          near_end = 1'b0;
+    end
+    child_blocked = 1'b1;
+    core_wait(40);
+
+    ahb_clear();
+    for (int i = 0; i < READS; i++)
+      ahb_add(1'b1, NONSEQ, 1'b0, REG_BEAMS_DONE, WORD, '0, RESP_OKAY);
+    fork
+      begin
+        core_wait(8);
+        child_blocked = 1'b0;
+      end
+    join_none
+    ahb_go();
+
+    // four beams ending within 8 ns, well inside the reads
+    burst = 1'b0;
+    for (int k = 0; k + 3 < beams_completed; k++)
+      if (beam_end_time[k + 3] - beam_end_time[k] <= 8.0 && beam_end_time[k] > transfer_time[0]
+          && beam_end_time[k + 3] + 30.0 < transfer_time[READS - 1])
+        burst = 1'b1;
+    if (!burst)
+      fail("no four beams ended together while BEAMS_DONE was read, so the test is not exercised");
+
+    // a step at most every 4 core_clk cycles
+    for (int i = 0; i < READS; i++)
+      for (int j = i + 1; j < READS; j++) begin
+        steps = int'(transfer_rdata[j][15:0]) - int'(transfer_rdata[i][15:0]);
+        most = $rtoi((transfer_time[j] - transfer_time[i]) / 4.0) + 1;
+        if (steps > most) begin
+          fail($sformatf("BEAMS_DONE went from %0d to %0d in %0.1f ns, more than one step in 4 core_clk cycles",
+                         transfer_rdata[i][15:0], transfer_rdata[j][15:0], transfer_time[j] - transfer_time[i]));
+          return;
+        end
+      end
+  endtask
+
   // state between tests
 
   // Puts the drivers, monitors and stage state back as they are at time 0,
@@ -2347,6 +2907,11 @@
     ended_status = '0;
     check_kept_on = 1'b0;
 
+    clear_hold_record();
+    sink_pause_done = 1'b0;
+    sink_pause_left = 0;
+    clear_lane_pops();
+
     first_beam_parent = 0;
     child_count = 0;
     beams_completed = 0;
@@ -2364,16 +2929,19 @@
   task automatic run_test(input string name);
     logic [31:0] info;
     int errors_before;
+    int unchecked_before;
     test_name = name;
     errors_before = error_count;
+    unchecked_before = held_unchecked;
     seed_streams(seed);
     $display("test=%s seed=%0d", test_name, seed);
 
     reset_both();
     ahb_read(REG_INFO, info);
     lanes = int'(info[3:0]);
-    if (info[31:4] != 0 || lanes < 3 || lanes > 5)
-      fail($sformatf("INFO reads %h, expected LANES from 3 to 5", info));
+    if (info[31:8] != 0 || int'(info[7:4]) != REVISION || lanes < 3 || lanes > 5)
+      fail($sformatf("INFO reads %h, expected REVISION %0d and LANES from 3 to 5", info, REVISION));
+    burst_proof = held_burst();
 
     plan_test(test_name);
     if (plan_length > 0) begin
@@ -2386,7 +2954,7 @@
         hold_pause = 0;
         case (plan_kind[i])
           STAGE_ABORT:
-            abort_stage();
+            abort_stage(plan_value[i] != 0);
           STAGE_RESTART: begin
             restart_stage(plan_value[i]);
             finish_stage();
@@ -2398,6 +2966,8 @@
           default:
             finish_stage();
         endcase
+        if (plan_held[i] >= 0)
+          check_plan_record(plan_held[i]);
         if (check_kept_on)
           check_kept();
       end
@@ -2415,6 +2985,12 @@
       flush_first_case = "clipall";
       flush_next_case = "noclip";
       test_flush("enable");
+    end else if (test_name == "child_held_flush") begin
+      test_held_flush();
+    end else if (test_name == "child_held_core_reset") begin
+      test_held_core_reset();
+    end else if (test_name == "child_held_fab_reset") begin
+      test_held_fab_reset();
     end else if (test_name == "saturation_core_reset") begin
       test_saturation_core_reset();
     end else if (test_name == "saturation_fab_reset") begin
@@ -2424,18 +3000,24 @@
     end else if (test_name == "fab_reset_edge") begin
       test_fab_reset_edge();
       finish_stage();
-    end else if (test_name == "core_reset" || test_name == "fab_reset") begin
+    end else if (test_name == "core_reset" || test_name == "core_reset_pulse" || test_name == "fab_reset") begin
       if (test_name == "core_reset")
         test_core_reset();
+      else if (test_name == "core_reset_pulse")
+        test_core_reset_pulse();
       else
         test_fab_reset();
       finish_stage();
+    end else if (test_name == "beams_done_rate") begin
+      test_beams_done_rate();
+      finish_stage();
     end else begin
       fail({"unknown test ", test_name});
     end
 
     core_wait(20);
-    $display("test=%s ended at %0.1f ns with %0d errors", test_name, $realtime, error_count - errors_before);
+    $display("test=%s ended at %0.1f ns with %0d errors and CHILD_HELD uncompared in %0d stages", test_name, $realtime,
+             error_count - errors_before, held_unchecked - unchecked_before);
   endtask
 
   // main
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -13,10 +13,10 @@
   "+test=drift,ring_edge,saturation_edges"
   "+test=errors,saturation"
   "+test=partial,geometry,saturation_lanes"
-  "+test=core_reset,flush_reset,saturation_core_reset"
-  "+test=fab_reset,fab_reset_edge,saturation_fab_reset"
-  "+test=registers,sync_skew"
-  "+test=flush_enable,flush_stall,saturation_flush"
+  "+test=core_reset,core_reset_pulse,flush_reset,saturation_core_reset,child_held_core_reset"
+  "+test=fab_reset,fab_reset_edge,saturation_fab_reset,child_held_fab_reset"
+  "+test=registers,sync_skew,child_held,beams_done_rate"
+  "+test=flush_enable,flush_stall,saturation_flush,child_held_flush"
 )
 
 # skew_tb holds one synchronizer a cycle late from outside the bench
