diff -ruN a/tb/ffbp_tb.sv b/tb/ffbp_tb.sv
--- a/tb/ffbp_tb.sv
+++ b/tb/ffbp_tb.sv
@@ -41,12 +41,32 @@
   localparam logic [1:0] SEQ = 2'b11;
   localparam logic [2:0] WORD = 3'b010;
 
-  typedef enum int {PAR_ALWAYS, PAR_RANDOM, PAR_STARVED} parent_mode_t;
-  typedef enum int {DSC_ALWAYS, DSC_RANDOM, DSC_SPACED} descriptor_mode_t;
+  typedef enum int {PAR_ALWAYS, PAR_RANDOM, PAR_STARVED, PAR_LATE} parent_mode_t;
+  typedef enum int {DSC_ALWAYS, DSC_RANDOM, DSC_SPACED, DSC_GAP} descriptor_mode_t;
   typedef enum int {CHD_HIGH, CHD_RANDOM, CHD_ALTERNATE, CHD_BURST, CHD_HELD, CHD_AFTER_VALID,
                     CHD_STRETCH, CHD_SHORT, CHD_PAUSE, CHD_PAUSE_OTHER} child_mode_t;
   typedef enum int {STAGE_FINISH, STAGE_ABORT, STAGE_RESTART, STAGE_HELD} stage_kind_t;
 
+  // sequences that a stage plan can ask for, checked after the stage
+  localparam int SCENE_NONE = 0;
+  // DSC_GAP and PAR_LATE on a stage whose last group is one beam
+  localparam int SCENE_LATE_PARENT = 1;
+  // the last group of one beam offered while two full groups wait
+  localparam int SCENE_LAST_WAITING = 2;
+  // spaced descriptors while the first parent beat is offered and refused
+  localparam int SCENE_SPACED = 3;
+
+  // refusals in a row after which a stage with no other way on stalls
+  localparam int STALL_CYCLES = 16;
+
+  // The sequences as the checks require them, whatever the drivers were
+  // set to: a wait of LAST_GAP cycles before the last descriptor of group
+  // 3, the first parent beat LATE_START cycles after group 2 is in, and
+  // spaced descriptors SPACED_CYCLES apart.
+  localparam int LAST_GAP = 8;
+  localparam int LATE_START = 150;
+  localparam int SPACED_CYCLES = 32;
+
   logic core_clk = 1'b0;
   logic fab_clk = 1'b0;
   logic core_rst_n = 1'b0;
@@ -327,6 +347,8 @@
   // core domain state, shared by the drivers and the monitor
 
   longint core_cycle = 0;
+  // the first core_clk edge that sampled core_rst_n high after a reset
+  realtime core_release_time = 0.0;
   bit core_checks_on = 1'b0;
   bit core_reset_sample = 1'b0;
   bit core_reset_previous = 1'b0;
@@ -353,6 +375,33 @@
   int descriptor_total = 0;
   int descriptor_limit = 0;
   int descriptor_spacing = 200;
+  // DSC_GAP: every descriptor at once, but gap_cycles idle cycles before
+  // descriptor gap_descriptor
+  int gap_descriptor = -1;
+  int gap_cycles = 0;
+  int gap_left = 0;
+  int gap_waited = 0;
+  // PAR_LATE: nothing until late_descriptors descriptors are taken and
+  // late_wait more cycles have passed, then a beat in every parent_every-th
+  // cycle
+  int late_descriptors = 0;
+  int late_wait = 0;
+  int parent_every = 7;
+  longint late_start_cycle = -1;
+  // first parent offer of the stage, and the descriptors taken by then
+  longint first_offer_cycle = -1;
+  int first_offer_descriptors = 0;
+  // refusals of a parent beat whose group's descriptors are not all taken
+  int unknown_refused_run = 0;
+  int unknown_refused_most = 0;
+  // Full groups known behind the group being fed when the descriptor
+  // before the end-of-stage one was taken, that one's group included, or -1
+  // before, and the cycle in which the end-of-stage descriptor was first
+  // offered.
+  int closing_groups_waiting = -1;
+  longint end_offer_cycle = -1;
+  // stages of the test that gave their planned sequence
+  int scene_hits = 0;
   longint descriptor_cycle [0:MAX_BEAMS-1];
   longint last_descriptor_cycle = 0;
   longint first_ready_cycle = 0;
@@ -403,6 +452,8 @@
   int beams_completed = 0;
   longint first_child_cycle = 0;
   longint last_child_cycle = 0;
+  // core_clk cycle of the stage's last parent transfer
+  longint last_parent_cycle = 0;
   bit child_held_valid = 1'b0;
   logic [144:0] child_held = '0;
 
@@ -464,6 +515,15 @@
     refused_run = 0;
     watched_beat = -1;
     watched_refusals = 0;
+    gap_left = gap_cycles;
+    gap_waited = 0;
+    late_start_cycle = -1;
+    first_offer_cycle = -1;
+    first_offer_descriptors = 0;
+    unknown_refused_run = 0;
+    unknown_refused_most = 0;
+    closing_groups_waiting = -1;
+    end_offer_cycle = -1;
 
     // the held-group stage stops short of the second group's last
     // descriptor and first parent beat
@@ -477,6 +537,7 @@
     beams_completed = 0;
     first_child_cycle = 0;
     last_child_cycle = 0;
+    last_parent_cycle = 0;
     check_children = case_child_beats > 0;
     child_expect_on = 1'b1;
     stage_status = case_status;
@@ -521,12 +582,18 @@
       return;
     if (descriptor_mode == DSC_SPACED && core_cycle < last_descriptor_cycle + descriptor_spacing)
       return;
+    if (descriptor_mode == DSC_GAP && descriptor_sent == gap_descriptor && gap_left > 0) begin
+      gap_left = gap_left - 1;
+      gap_waited = gap_waited + 1;
+      return;
+    end
+    if (descriptor_sent == descriptor_total - 1 && end_offer_cycle < 0)
+      end_offer_cycle = core_cycle;
     dsc_valid = 1'b1;
     dsc_data = descriptor_mem[descriptor_sent];
   endfunction
 
   function automatic void drive_parent();
-    int group_end;
     if (parent_taken && parent_mode == PAR_STARVED)
       parent_gap = 6 + int'(next_random(random_parent) % 16);
     if (par_valid && !parent_taken)
@@ -540,11 +607,9 @@
         return;
       end
 
-    // With spaced descriptors a beat waits until its group is known, because
-    // a refused beat would soon count as a stall.
-    group_end = (parent_sent / (lanes * int'(case_p) / 4) + 1) * lanes;
-    if (descriptor_mode == DSC_SPACED && descriptor_sent < group_end && descriptor_sent < descriptor_total)
-      return;
+    // A beat is offered as the parent mode says, also while its group's
+    // descriptors are still to come, as with spaced descriptors. The engine
+    // refuses it until the group is known, and that refusal is no stall.
     case (parent_mode)
       PAR_RANDOM: begin
         if (!chance(random_parent, parent_percent))
@@ -556,8 +621,19 @@
           return;
         end
       end
+      PAR_LATE: begin
+        if (late_start_cycle < 0 && descriptor_sent >= late_descriptors)
+          late_start_cycle = descriptor_cycle[late_descriptors - 1] + longint'(late_wait);
+        if (late_start_cycle < 0 || core_cycle < late_start_cycle
+            || (core_cycle - late_start_cycle) % longint'(parent_every) != 0)
+          return;
+      end
       default: ;
     endcase
+    if (first_offer_cycle < 0) begin
+      first_offer_cycle = core_cycle;
+      first_offer_descriptors = descriptor_sent;
+    end
     par_valid = 1'b1;
     par_data = parent_mem[parent_sent];
   endfunction
@@ -739,6 +815,13 @@
     child_count = child_count + 1;
   endfunction
 
+  // descriptors taken once the group of parent beat b is known
+  function automatic int group_end(int b);
+    int last;
+    last = (b / (lanes * int'(case_p) / 4) + 1) * lanes;
+    return last < case_beams ? last : case_beams;
+  endfunction
+
   function automatic void check_core_edge(bit first_low);
     bit reset_acting;
     bit stage_over;
@@ -792,6 +875,16 @@
         descriptor_closed = 1'b1;
     end
 
+    // a parent beat refused while its group's descriptors are still to come
+    if (stage_over && !flush_open && !parent_stale && par_valid && par_ready === 1'b0 && case_p > 0
+        && descriptor_sent < group_end(parent_sent)) begin
+      unknown_refused_run = unknown_refused_run + 1;
+      if (unknown_refused_run > unknown_refused_most)
+        unknown_refused_most = unknown_refused_run;
+    end else begin
+      unknown_refused_run = 0;
+    end
+
     // transfers
     if (descriptor_taken && (flush_open || descriptor_stale)) begin
       if (!flush_open)
@@ -805,6 +898,8 @@
         fail($sformatf("descriptor %0d taken while the port must be closed", descriptor_sent));
       if (descriptor_sent < MAX_BEAMS)
         descriptor_cycle[descriptor_sent] = core_cycle;
+      if (descriptor_sent == case_beams - 2 && case_p > 0)
+        closing_groups_waiting = (descriptor_sent + 1) / lanes - parent_sent / (lanes * int'(case_p) / 4) - 1;
       last_descriptor_cycle = core_cycle;
       descriptor_sent = descriptor_sent + 1;
     end
@@ -825,6 +920,7 @@
       if (parent_sent == watched_beat)
         watched_refusals = refused_run;
       parent_sent = parent_sent + 1;
+      last_parent_cycle = core_cycle;
     end
     if (!par_valid || parent_taken)
       refused_run = 0;
@@ -982,6 +1078,8 @@
     core_reset_previous = core_reset_sample;
     core_reset_sample = core_rst_n;
     first_low = !core_reset_sample && core_reset_previous;
+    if (core_reset_sample && !core_reset_previous)
+      core_release_time = $realtime;
     parent_taken = par_valid && par_ready === 1'b1;
     descriptor_taken = dsc_valid && dsc_ready === 1'b1;
     child_taken = chd_valid === 1'b1 && chd_ready;
@@ -1447,6 +1545,13 @@
                          descriptor_mem[d][33:18], d, child_next[d], beats_per_beam));
     end
 
+    // DONE is set at the second edge after the later of the last child and
+    // parent transfers, and the core's count of finished beams, which steps
+    // once in 4 cycles, can trail it by up to 36 cycles when beams of N = 8
+    // end together
+    if (expected[DONE])
+      while (core_cycle < (last_child_cycle > last_parent_cycle ? last_child_cycle : last_parent_cycle) + 2 + 36)
+        core_wait(1);
     fab_wait(4);
     read_beams_done(beams_done);
     if (beams_done != beams_completed)
@@ -1520,9 +1625,12 @@
   // Leaves the second group without its last descriptor until its lanes
   // wait on their samples, then offers the group's first parent beat and,
   // some cycles later, the missing descriptor, so that the beat is refused
-  // for the given number of cycles. The delay from the closing descriptor to
-  // par_ready is measured on the first group. The descriptor is offered in
-  // a cycle with dsc_ready high, which alternates while the port is idle.
+  // for the given number of cycles, all but the last few of them while its
+  // group is not yet known. A beat refused for that reason counts towards no
+  // stall, however long, so the stage ends with DONE. The delay from the
+  // closing descriptor to par_ready is measured on the first group. The
+  // descriptor is offered in a cycle with dsc_ready high, which alternates
+  // while the port is idle.
   task automatic refuse_group(input int refusals);
     int group_beats;
     int latency;
@@ -1560,10 +1668,6 @@
     if (refused != refusals)
       fail($sformatf("the parent port refused the held beat for %0d cycles, the test needs %0d",
                      refused, refusals));
-    if (refused >= 16) begin
-      stage_status[STALL_ERROR] = 1'b1;
-      withdraw_ok = 1'b1;
-    end
   endtask
 
   task automatic start_case(input string name);
@@ -1605,6 +1709,8 @@
   int plan_value [0:15];
   int plan_pause [0:15];
   int plan_held [0:15];
+  int plan_spacing [0:15];
+  int plan_scene [0:15];
 
   function automatic void plan(string name, parent_mode_t parent, descriptor_mode_t descriptor,
                                child_mode_t child, int percent, bit vary);
@@ -1618,6 +1724,8 @@
     plan_value[plan_length] = 0;
     plan_pause[plan_length] = 0;
     plan_held[plan_length] = -1;
+    plan_spacing[plan_length] = 200;
+    plan_scene[plan_length] = SCENE_NONE;
     plan_length = plan_length + 1;
   endfunction
 
@@ -1636,6 +1744,71 @@
     plan_held[plan_length - 1] = held;
   endfunction
 
+  // cycles between spaced descriptors
+  function automatic void plan_space(int cycles);
+    plan_spacing[plan_length - 1] = cycles;
+  endfunction
+
+  // the sequence of transfers that the stage is written to give
+  function automatic void plan_sequence(int scene);
+    plan_scene[plan_length - 1] = scene;
+  endfunction
+
+  // The end-of-stage descriptor, alone in its group, offered at once after
+  // the group before it closed, with that group and one more waiting behind
+  // the group whose parent beats were being taken.
+  function automatic bit last_group_waits();
+    return closing_groups_waiting >= 2 && case_beams >= 2 && end_offer_cycle == descriptor_cycle[case_beams - 2];
+  endfunction
+
+  // Fails when the stage did not give the sequence that its plan asks for.
+  function automatic void check_scene(int scene);
+    int interval;
+    case (scene)
+      SCENE_LATE_PARENT: begin
+        if (case_beams % lanes != 1)
+          fail($sformatf("case %s has %0d beams, so its last group is not one beam, and the test is not exercised",
+                         case_name, case_beams));
+        interval = int'(descriptor_cycle[4 * lanes - 1] - descriptor_cycle[4 * lanes - 2]);
+        if (gap_descriptor != 4 * lanes - 1 || gap_waited < LAST_GAP || interval <= LAST_GAP)
+          fail($sformatf("case %s: the descriptor source waited %0d cycles before descriptor %0d, taken %0d cycles after the one before, the test needs a wait of %0d before descriptor %0d",
+                         case_name, gap_waited, gap_descriptor, interval, LAST_GAP, 4 * lanes - 1));
+        if (first_offer_cycle < descriptor_cycle[3 * lanes - 1] + longint'(LATE_START) || first_offer_descriptors < 3 * lanes)
+          fail($sformatf("case %s: the first parent beat was offered %0d cycles after descriptor %0d was taken, with %0d descriptors taken, the test needs %0d cycles",
+                         case_name, first_offer_cycle - descriptor_cycle[3 * lanes - 1], 3 * lanes - 1,
+                         first_offer_descriptors, LATE_START));
+        if (!last_group_waits())
+          fail($sformatf("case %s: %0d full groups waited behind the fed one as the last group arrived (offered at cycle %0d, the closing descriptor before it taken at %0d), the test needs 2 and an offer at once",
+                         case_name, closing_groups_waiting, end_offer_cycle, descriptor_cycle[case_beams - 2]));
+      end
+      SCENE_LAST_WAITING: begin
+        if (case_beams % lanes != 1)
+          fail($sformatf("case %s has %0d beams, so its last group is not one beam, and the test is not exercised",
+                         case_name, case_beams));
+        // counted here and checked for the whole test
+        if (last_group_waits())
+          scene_hits = scene_hits + 1;
+        $display("case %s: %0d full groups waited behind the fed one as the last group arrived",
+                 case_name, closing_groups_waiting);
+      end
+      SCENE_SPACED: begin
+        if (first_offer_descriptors != 0)
+          fail($sformatf("case %s: the first parent beat was offered after %0d descriptors, not from the stage start, so the test is not exercised",
+                         case_name, first_offer_descriptors));
+        if (unknown_refused_most < 2 * STALL_CYCLES)
+          fail($sformatf("case %s: a parent beat whose group was not yet known was refused for at most %0d cycles in a row, the test needs %0d",
+                         case_name, unknown_refused_most, 2 * STALL_CYCLES));
+        for (int d = 1; d < descriptor_sent && d < MAX_BEAMS; d++)
+          if (descriptor_cycle[d] - descriptor_cycle[d - 1] <= longint'(SPACED_CYCLES)) begin
+            fail($sformatf("case %s: descriptor %0d was taken %0d cycles after the one before, the test needs more than %0d",
+                           case_name, d, descriptor_cycle[d] - descriptor_cycle[d - 1], SPACED_CYCLES));
+            break;
+          end
+      end
+      default: ;
+    endcase
+  endfunction
+
   function automatic void check_plan_record(int held);
     if (held >= 1 && !hold_proven)
       fail($sformatf("case %s: the child port proved no lane hold, so the test is not exercised", case_name));
@@ -1664,7 +1837,9 @@
         plan("basic", PAR_ALWAYS, DSC_ALWAYS, CHD_ALTERNATE, 50, 1'b0);
         plan("workload", PAR_ALWAYS, DSC_ALWAYS, CHD_BURST, 50, 1'b0);
         plan("partial1", PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 25, 1'b0);
+        // the first parent beat waits for 3 LANES spaced descriptors
         plan("short", PAR_ALWAYS, DSC_SPACED, CHD_HELD, 100, 1'b0);
+        plan_sequence(SCENE_SPACED);
       end
       "starved": begin
         plan("starved", PAR_STARVED, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
@@ -1685,6 +1860,8 @@
         plan_last(STAGE_HELD, 15);
         plan("basic", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
         plan_last(STAGE_HELD, 16);
+        plan("basic", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+        plan_last(STAGE_HELD, 40);
         for (int delay = 0; delay < 8; delay++) begin
           plan("basic", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
           plan_last(STAGE_RESTART, delay);
@@ -1744,6 +1921,38 @@
         plan("refused", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
         check_kept_on = 1'b1;
       end
+      "last_group_one": begin
+        // Four full groups and a last one of one beam, whose beams all read
+        // past their windows and never wait. The descriptors go at once but
+        // for a wait before the last of group 3, and the parent beats start
+        // only 150 cycles after group 2 is in, one in every seventh cycle,
+        // so that groups wait for their beats when the last group arrives.
+        gap_descriptor = 4 * lanes - 1;
+        gap_cycles = LAST_GAP;
+        late_descriptors = 3 * lanes;
+        late_wait = LATE_START;
+        parent_every = 7;
+        plan("lastone", PAR_LATE, DSC_GAP, CHD_HIGH, 100, 1'b0);
+        plan_sequence(SCENE_LATE_PARENT);
+      end
+      "last_group_one_random": begin
+        // beams that read their windows, a parent beat in about one cycle in
+        // seven and a child port ready in every second cycle
+        for (int i = 0; i < 8; i++) begin
+          plan("lastrand", PAR_RANDOM, DSC_ALWAYS, CHD_ALTERNATE, 14, 1'b0);
+          plan_sequence(SCENE_LAST_WAITING);
+        end
+      end
+      "descriptor_pause": begin
+        // each descriptor 32 cycles after the one before, while lane 0 waits
+        // for the first parent beat, which is offered from the start
+        plan("spaced", PAR_ALWAYS, DSC_SPACED, CHD_HIGH, 100, 1'b0);
+        plan_space(SPACED_CYCLES);
+        plan_sequence(SCENE_SPACED);
+        plan("short", PAR_ALWAYS, DSC_SPACED, CHD_SHORT, 100, 1'b0);
+        plan_space(SPACED_CYCLES);
+        plan_sequence(SCENE_SPACED);
+      end
       "child_held": begin
         plan("basic", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
         plan_record(0);
@@ -2843,6 +3052,132 @@
       end
   endtask
 
+  // ENABLE after a core reset
+
+  // Holds core_rst_n low for 6 core_clk edges with ENABLE 0, then writes CTRL
+  // with ENABLE 1 so that the fab_clk edge that ends the write's data phase
+  // comes after lead whole core_clk cycles and less than one more from the
+  // first core_clk edge that samples the pin high, before it for a lead of
+  // -1. The pin rises 0.1 ns after the core_clk edge before that one, and
+  // the core sees the write 2 or 3 core_clk edges after it ends, so with a
+  // lead of -1 too it sees the rise after that edge. A fab_clk edge falls at
+  // one of two offsets within a core_clk cycle, one below half a cycle and
+  // one above, taking turns, and late picks the one above. The sources of
+  // the loaded case start at the release. Returns the time from that
+  // core_clk edge to the edge that ended the data phase.
+  task automatic enable_after_release(input int lead, input bit late, output realtime landed);
+    realtime write_end;
+    realtime release_edge;
+    @(posedge core_clk);
+    #0.1;
+    core_rst_n = 1'b0;
+    set_deadline(2000.0, "core reset before the ENABLE write");
+    core_wait(6);
+
+    // The write starts 2 fab_clk cycles after this drive point, and its data
+    // phase ends 2 cycles after that. core_clk rises at 0.5 ns past every
+    // whole ns.
+    fab_tick();
+    write_end = fab_edge_time + 4 * 2.5;
+    release_edge = real'($rtoi(write_end - 0.5)) + 0.5;
+    if ((write_end - release_edge >= 0.5) != late) begin
+      fab_tick();
+      write_end = fab_edge_time + 4 * 2.5;
+      release_edge = real'($rtoi(write_end - 0.5)) + 0.5;
+    end
+    if (release_edge >= write_end)
+      release_edge = release_edge - 1.0;
+    release_edge = release_edge - real'(lead);
+    // released 0.1 ns after the core_clk edge before that one
+    fork
+      begin
+        do begin
+          @(posedge core_clk);
+        end while ($realtime < release_edge - 1.5);
+        #0.1;
+        core_rst_n = 1'b1;
+      end
+    join_none
+    arm_request = 1'b1;
+    fab_wait(2);
+    set_deadline(real'(stage_limit_ns()), "stage enabled after the core reset");
+    enable_stage();
+    // with a lead of -1 the edge comes after the write
+    wait (core_reset_sample);
+    landed = transfer_time[0] - core_release_time;
+    $display("ENABLE write ended %0.2f ns from the first core_clk edge with core_rst_n high (edge at %0.1f ns, write ended at %0.1f ns)",
+             landed, core_release_time, transfer_time[0]);
+    if (!(landed > real'(lead) && landed <= real'(lead) + 1.0))
+      fail($sformatf("the ENABLE write ended %0.2f ns from the first core_clk edge with core_rst_n high, the test needs more than %0d and at most %0d ns",
+                     landed, lead, lead + 1));
+  endtask
+
+  // Starts a stage with ENABLE written from 1 core_clk cycle before to 4
+  // cycles after the first core_clk edge that samples core_rst_n high, at
+  // both offsets of the two clocks, and then checks that an ENABLE held at 1
+  // through a core reset starts nothing.
+  task automatic test_enable_after_release();
+    realtime landed;
+    int hits;
+    logic [31:0] status;
+    hits = 0;
+    set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+    load_case("short");
+    set_deadline(2000.0, "stage registers");
+    ahb_clear();
+    ahb_add_write(REG_CTRL, 32'h0);
+    add_stage_writes();
+    add_stage_reads();
+    ahb_go();
+
+    for (int i = 0; i < 10; i++) begin
+      enable_after_release(i / 2 - 1, i[0], landed);
+      if (landed > 0.0 && landed <= 1.0)
+        hits = hits + 1;
+      for (int cycle = 0; cycle < 100 && descriptor_sent == 0; cycle++)
+        core_wait(1);
+      if (descriptor_sent == 0) begin
+        ahb_read(REG_STATUS, status);
+        fail($sformatf("STATUS %h: the ENABLE write that ended %0.2f ns from the first core_clk edge with core_rst_n high started no stage",
+                       status, landed));
+        feed_on = 1'b0;
+        ports_may_open = 1'b0;
+        child_expect_on = 1'b0;
+      end else begin
+        finish_stage();
+      end
+      // ENABLE stays at 1 after the last stage
+      if (i < 9)
+        ahb_write(REG_CTRL, 32'h0);
+    end
+    if (hits < 2)
+      fail($sformatf("%0d ENABLE writes ended within a core_clk cycle after the first core_clk edge with core_rst_n high, the test needs 2",
+                     hits));
+
+    // ENABLE held at 1 through a core reset starts nothing
+    @(posedge core_clk);
+    #0.1;
+    core_rst_n = 1'b0;
+    set_deadline(2000.0, "core reset with ENABLE held");
+    core_wait(6);
+    arm_request = 1'b1;
+    @(posedge core_clk);
+    #0.1;
+    core_rst_n = 1'b1;
+    wait (!arm_request);
+    core_wait(300);
+    if (descriptor_sent != 0 || parent_sent != 0)
+      fail("a transfer was taken after a core reset with ENABLE held at 1");
+    ahb_clear();
+    ahb_add_read(REG_STATUS, 32'h0);
+    ahb_add_read(REG_CTRL, 32'h1);
+    ahb_add_write(REG_CTRL, 32'h0);
+    ahb_go();
+    set_deadline(real'(stage_limit_ns()), "stage after the core reset with ENABLE held");
+    enable_stage();
+    finish_stage();
+  endtask
+
   // state between tests
 
   // Puts the drivers, monitors and stage state back as they are at time 0,
@@ -2888,6 +3223,12 @@
     child_blocked = 1'b0;
     pause_count = 0;
     hold_pause = 0;
+    descriptor_spacing = 200;
+    gap_descriptor = -1;
+    gap_cycles = 0;
+    late_descriptors = 0;
+    late_wait = 0;
+    parent_every = 7;
 
     keep_offers = 1'b0;
     parent_stale = 1'b0;
@@ -2917,12 +3258,14 @@
     beams_completed = 0;
     first_child_cycle = 0;
     last_child_cycle = 0;
+    last_parent_cycle = 0;
     child_held_valid = 1'b0;
 
     error_first_previous = 1'b0;
     settle_until = 0;
     stalls_on_bus = 1'b0;
     plan_length = 0;
+    scene_hits = 0;
     sync_skew_on = 1'b0;
   endtask
 
@@ -2949,6 +3292,7 @@
         set_traffic(plan_parent[i], plan_descriptor[i], plan_child[i], plan_percent[i], plan_vary[i]);
         hold_group = plan_kind[i] == STAGE_HELD;
         hold_pause = plan_pause[i];
+        descriptor_spacing = plan_spacing[i];
         start_case(plan_case[i]);
         hold_group = 1'b0;
         hold_pause = 0;
@@ -2968,9 +3312,12 @@
         endcase
         if (plan_held[i] >= 0)
           check_plan_record(plan_held[i]);
+        check_scene(plan_scene[i]);
         if (check_kept_on)
           check_kept();
       end
+      if (test_name == "last_group_one_random" && scene_hits == 0)
+        fail("in no stage did the last group arrive while two full groups waited, so the test is not exercised");
       if (test_name == "workload")
         print_figures();
       if (test_name == "ring_edge")
@@ -3008,6 +3355,8 @@
       else
         test_fab_reset();
       finish_stage();
+    end else if (test_name == "enable_after_release") begin
+      test_enable_after_release();
     end else if (test_name == "beams_done_rate") begin
       test_beams_done_rate();
       finish_stage();
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -9,11 +9,11 @@
   "+test=stalls +seed=1"
   "+test=stalls +seed=2"
   "+test=backpressure,ready_after_valid"
-  "+test=starved,hold_order"
+  "+test=starved,hold_order,descriptor_pause"
   "+test=drift,ring_edge,saturation_edges"
   "+test=errors,saturation"
-  "+test=partial,geometry,saturation_lanes"
-  "+test=core_reset,core_reset_pulse,flush_reset,saturation_core_reset,child_held_core_reset"
+  "+test=partial,geometry,saturation_lanes,last_group_one,last_group_one_random"
+  "+test=core_reset,core_reset_pulse,flush_reset,saturation_core_reset,child_held_core_reset,enable_after_release"
   "+test=fab_reset,fab_reset_edge,saturation_fab_reset,child_held_fab_reset"
   "+test=registers,sync_skew,child_held,beams_done_rate"
   "+test=flush_enable,flush_stall,saturation_flush,child_held_flush"
