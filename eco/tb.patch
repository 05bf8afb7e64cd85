diff -ruN a/tb/ffbp_tb.sv b/tb/ffbp_tb.sv
--- a/tb/ffbp_tb.sv
+++ b/tb/ffbp_tb.sv
@@ -26,6 +26,7 @@
   localparam int STALL_ERROR = 4;
   localparam int NEGATIVE_RADICAND = 5;
   localparam int FLUSHING = 6;
+  localparam int SATURATED = 7;
   localparam int WRITE_IGNORED = 8;
 
   localparam logic [1:0] IDLE = 2'b00;
@@ -209,11 +210,15 @@
 
   // test case
 
+  // case folder, unless +cases= names another
+  string cases_dir = "tests/cases/";
   string case_name;
   logic [31:0] stage_words [0:15];
   logic [63:0] descriptor_mem [0:MAX_BEAMS-1];
   logic [255:0] parent_mem [0:MAX_PARENT-1];
   logic [144:0] child_mem [0:MAX_CHILD-1];
+  // saturation flag of each child beat
+  logic [3:0] saturated_mem [0:MAX_CHILD-1];
 
   logic [31:0] case_r0;
   logic [31:0] case_n;
@@ -223,7 +228,7 @@
   logic [31:0] case_scale;
   int case_beams;
   int case_lanes;
-  logic [5:0] case_status;
+  logic [7:0] case_status;
   int case_parent_beats;
   int case_child_beats;
   int beats_per_beam;
@@ -239,7 +244,7 @@
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {cases_dir, name, "/"};
     case_name = name;
     foreach (stage_words[i])
       stage_words[i] = 'x;
@@ -257,7 +262,7 @@
     case_scale = stage_words[5];
     case_beams = int'(stage_words[6]);
     case_lanes = int'(stage_words[7]);
-    case_status = stage_words[8][5:0];
+    case_status = stage_words[8][7:0];
     case_parent_beats = int'(stage_words[9]);
     case_child_beats = int'(stage_words[10]);
     beats_per_beam = int'(case_n) / 4;
@@ -275,8 +280,19 @@
     $readmemh({folder, "descriptors.hex"}, descriptor_mem, 0, case_beams - 1);
     if (case_parent_beats > 0)
       $readmemh({folder, "parent.hex"}, parent_mem, 0, case_parent_beats - 1);
-    if (case_child_beats > 0)
+    if (case_child_beats > 0) begin
       $readmemh({folder, "child.hex"}, child_mem, 0, case_child_beats - 1);
+      if (!file_exists({folder, "saturated.hex"})) begin
+        fail($sformatf("case %s has no %ssaturated.hex", name, folder));
+        finish_run();
+      end
+      $readmemh({folder, "saturated.hex"}, saturated_mem, 0, case_child_beats - 1);
+      for (int i = 0; i < case_child_beats; i++)
+        if ($isunknown(saturated_mem[i]) || saturated_mem[i] > 1) begin
+          fail($sformatf("case %s: saturated.hex line %0d is not 0 or 1", name, i));
+          break;
+        end
+    end
 
     for (int d = 0; d < case_beams; d++)
       if (descriptor_mem[d][62] != (d == case_beams - 1))
@@ -330,7 +346,13 @@
   int watched_beat = -1;
   int watched_refusals = 0;
   bit hold_group = 1'b0;
-  logic [5:0] stage_status = '0;
+  logic [7:0] stage_status = '0;
+  // first saturated child beat of the stage
+  bit saturation_seen = 1'b0;
+  realtime saturation_seen_time = 0.0;
+  // flags that the last stage left
+  logic [7:0] ended_status = '0;
+  bit check_kept_on = 1'b0;
   int child_burst = 0;
   bit parent_taken = 1'b0;
   bit descriptor_taken = 1'b0;
@@ -356,6 +378,9 @@
   bit group_gate = 1'b0;
   int flushed_parent = 0;
   int flushed_descriptor = 0;
+  // cases around the flush
+  string flush_first_case = "";
+  string flush_next_case = "basic";
 
   int child_next [0:MAX_BEAMS-1];
   int first_beam_parent = 0;
@@ -399,6 +424,7 @@
     check_children = case_child_beats > 0;
     child_expect_on = 1'b1;
     stage_status = case_status;
+    saturation_seen = 1'b0;
     withdraw_ok = case_status[STALL_ERROR];
 
     // a real source finishes the transfer it has started, so with
@@ -589,6 +615,10 @@
                      chd_beam, found, child_next[found], chd_last, chd_data, expected[144], expected[127:0]));
     end
 
+    if (saturated_mem[found * beats_per_beam + child_next[found]] == 4'h1 && !saturation_seen) begin
+      saturation_seen = 1'b1;
+      saturation_seen_time = $realtime;
+    end
     child_next[found] = child_next[found] + 1;
     if (child_next[found] == beats_per_beam)
       beams_completed = beams_completed + 1;
@@ -1019,6 +1049,41 @@
     count = int'(value);
   endtask
 
+  // SATURATED of a stage that ended early. When the case saturates but no
+  // saturated child beat has left, the flag depends on the pipeline, so it is
+  // read from STATUS if observed_ok is set and is a failure otherwise.
+  task automatic saturation_so_far(input string when, input bit observed_ok, output logic value);
+    logic [31:0] status;
+    if (saturation_seen) begin
+      value = 1'b1;
+    end else if (!case_status[SATURATED]) begin
+      value = 1'b0;
+    end else if (observed_ok) begin
+      // let the last flag change cross
+      fab_wait(6);
+      ahb_read(REG_STATUS, status);
+      value = status[SATURATED];
+      if ($isunknown(value))
+        fail($sformatf("STATUS %h %s: SATURATED is unknown", status, when));
+      $display("case %s %s: no child beat with a saturated contribution was delivered, SATURATED reads %b and must keep it",
+               case_name, when, value);
+    end else begin
+      value = 1'b0;
+      fail($sformatf("case %s %s: SATURATED is not determined, because no child beat with a saturated contribution was delivered",
+                     case_name, when));
+    end
+  endtask
+
+  // SATURATED while the stage runs
+  function automatic void check_running_saturation(logic [31:0] status);
+    if (!case_status[SATURATED] && status[SATURATED] !== 1'b0)
+      fail($sformatf("STATUS %h: SATURATED in case %s, which saturates no contribution", status, case_name));
+    // the crossing takes 4 fab_clk cycles, and 7 leave some margin
+    if (saturation_seen && $realtime > saturation_seen_time + 7 * 2.5 && status[SATURATED] !== 1'b1)
+      fail($sformatf("STATUS %h: SATURATED is not set %0.1f ns after a child beat with a saturated contribution left",
+                     status, $realtime - saturation_seen_time));
+  endfunction
+
   // Polls STATUS and BEAMS_DONE until the stage has ended with DONE,
   // CONFIG_ERROR or STALL_ERROR and BUSY clear.
   task automatic wait_stage_end(output logic [31:0] status);
@@ -1028,6 +1093,7 @@
     forever begin
       ahb_read(REG_STATUS, status);
       if (fab_cycle >= settle_until) begin
+        check_running_saturation(status);
         if (!status[BUSY] && (status[DONE] || status[CONFIG_ERROR] || status[STALL_ERROR]))
           break;
         if (!status[BUSY] && !idle_reported) begin
@@ -1045,9 +1111,10 @@
 
   task automatic finish_stage();
     logic [31:0] status;
-    logic [5:0] expected;
+    logic [7:0] expected;
+    logic saturated;
     int beams_done;
-    expected = stage_status & 6'b111100;
+    expected = stage_status & 8'b1011_1100;
     if (!expected[CONFIG_ERROR] && !expected[STALL_ERROR])
       expected[DONE] = 1'b1;
 
@@ -1057,8 +1124,15 @@
     end else begin
       wait_stage_end(status);
     end
-    if (status[5:0] !== expected)
-      fail($sformatf("STATUS %h at the end of case %s, expected bits 5:0 to be %b", status, case_name, expected));
+    // flag of a stall made by the test
+    if (stage_status[STALL_ERROR] && !case_status[STALL_ERROR]) begin
+      saturation_so_far("at the stall", 1'b0, saturated);
+      expected[SATURATED] = saturated;
+    end
+    if (status[7:0] !== expected)
+      fail($sformatf("STATUS %h at the end of case %s, expected bits 7:0 to be %b", status, case_name, expected));
+    stage_status[SATURATED] = expected[SATURATED];
+    ended_status = expected;
 
     // The stalled stage still offers its beats, which must not be taken.
     if (stage_status[STALL_ERROR]) begin
@@ -1096,6 +1170,7 @@
   // be closed 6 ns after the fab_clk edge that ends the write, which is 5.8 ns
   // after the write returns.
   task automatic abort_stage();
+    logic saturated;
     wait (child_count >= case_child_beats / 4);
     if (child_count >= case_child_beats)
       fail("the stage ended before the abort");
@@ -1109,7 +1184,10 @@
       end
     join_none
     fab_wait(10);
-    ahb_check(REG_STATUS, 32'h0);
+    saturation_so_far("after the abort", 1'b0, saturated);
+    ahb_check(REG_STATUS, 32'(saturated) << SATURATED);
+    stage_status = {saturated, 7'b0};
+    ended_status = stage_status;
     core_wait(100);
     feed_on = 1'b0;
     withdraw_ok = 1'b0;
@@ -1314,6 +1392,35 @@
         plan("holdorder", PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 60, 1'b0);
         plan_hold(25);
       end
+      "saturation": begin
+        plan("clipall", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+        plan("noclip", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+        plan("clipall", PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 70, 1'b0);
+        plan_last(STAGE_ABORT, 0);
+        plan("noclip", PAR_RANDOM, DSC_RANDOM, CHD_RANDOM, 50, 1'b0);
+        plan("clipall", PAR_RANDOM, DSC_RANDOM, CHD_RANDOM, 50, 1'b0);
+        plan("refused", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+        check_kept_on = 1'b1;
+      end
+      "saturation_lanes": begin
+        for (int lane = 0; lane < lanes; lane++) begin
+          plan($sformatf("clipfirst%0d", lane), PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+          plan($sformatf("cliplast%0d", lane), PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+          plan("noclip", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+        end
+        check_kept_on = 1'b1;
+      end
+      "saturation_edges": begin
+        plan("clipxhigh", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+        plan("clipnear", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+        plan("clipxlow", PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 50, 1'b0);
+        plan("clipnear", PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 50, 1'b0);
+        plan("clipyhigh", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+        plan("clipnear", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+        plan("clipylow", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+        plan("refused", PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+        check_kept_on = 1'b1;
+      end
       default: ;
     endcase
   endfunction
@@ -1433,6 +1540,7 @@
   endtask
 
   task automatic test_fab_reset();
+    logic saturated;
     start_mid_traffic();
 
     // fab reset alone
@@ -1467,6 +1575,9 @@
     ahb_add_read(REG_STATUS, 32'h0);
     ahb_go();
 
+    // flag of the aborted stage
+    saturation_so_far("after the fab reset", 1'b0, saturated);
+
     // release, then a write and its read back in the first cycles after it
     fab_tick();
     fab_rst_n = 1'b1;
@@ -1485,9 +1596,9 @@
     ahb_go();
     wait (!arm_request);
 
-    // the aborted stage leaves BUSY and DONE clear
+    // the aborted stage leaves BUSY and DONE clear and keeps SATURATED
     fab_wait(8);
-    ahb_check(REG_STATUS, 32'h0);
+    ahb_check(REG_STATUS, 32'(saturated) << SATURATED);
     core_wait(200);
     if (descriptor_sent != 0 || parent_sent != 0)
       fail("a transfer was taken after fab reset before ENABLE was written");
@@ -1553,13 +1664,15 @@
     start_case("basic");
   endtask
 
-  // Reads STATUS during a flush and compares bits 6:0 with FLUSHING and the
+  // Reads STATUS during a flush and compares bits 7:0 with FLUSHING and the
   // flags that the ended stage left.
-  task automatic check_flush_status(input bit flushing, input logic [5:0] kept, input string when);
+  task automatic check_flush_status(input bit flushing, input logic [7:0] kept, input string when);
     logic [31:0] status;
+    logic [7:0] expected;
+    expected = kept | (8'(flushing) << FLUSHING);
     ahb_read(REG_STATUS, status);
-    if (status[6:0] !== {flushing, kept})
-      fail($sformatf("STATUS %h %s, expected bits 6:0 to be %b", status, when, {flushing, kept}));
+    if (status[7:0] !== expected)
+      fail($sformatf("STATUS %h %s, expected bits 7:0 to be %b", status, when, expected));
   endtask
 
   // Flushes both ports after a stage that ended with its sources still
@@ -1568,7 +1681,7 @@
   // flush would discard their first transfers.
   // With flush_written set, CTRL was already written with FLUSH 1 and
   // ENABLE 0.
-  task automatic flush_ports(input bit one_write, input bit held_descriptor, input logic [5:0] kept,
+  task automatic flush_ports(input bit one_write, input bit held_descriptor, input logic [7:0] kept,
                              input bit flush_written);
     logic [31:0] status;
     int polls;
@@ -1608,7 +1721,7 @@
     // flush off, with ENABLE 1 or 0
     set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 70, 1'b0);
     if (one_write) begin
-      load_case("basic");
+      load_case(flush_next_case);
       ahb_clear();
       add_stage_writes();
       add_stage_reads();
@@ -1645,8 +1758,8 @@
     if (!parent_closed || !descriptor_closed)
       fail($sformatf("STATUS %h: FLUSHING reads 0 before the flush closed the ports (par_ready %s, dsc_ready %s)",
                      status, parent_closed ? "closed" : "open", descriptor_closed ? "closed" : "open"));
-    if (!one_write && status[5:0] !== kept)
-      fail($sformatf("STATUS %h at the end of the flush, expected bits 5:0 to be %b", status, kept));
+    if (!one_write && status[7:0] !== kept)
+      fail($sformatf("STATUS %h at the end of the flush, expected bits 7:0 to be %b", status, kept));
 
     // new stage
     if (one_write) begin
@@ -1654,14 +1767,14 @@
       arm_stage();
     end else begin
       group_gate = 1'b1;
-      start_case("basic");
+      start_case(flush_next_case);
     end
 
     // flags of the ended stage clear once the new stage has started
     wait (descriptor_sent >= 1);
     fab_wait(5);
     ahb_read(REG_STATUS, status);
-    if ((status[5:1] & kept[5:1] & ~case_status[5:1]) != 0)
+    if ((status[7:0] & kept & ~case_status & 8'b1011_1110) != 0)
       fail($sformatf("STATUS %h after the new stage took its first descriptor, flags %b of the ended stage are still set",
                      status, kept));
     flush_closing = 1'b0;
@@ -1671,10 +1784,12 @@
     logic [31:0] status;
     string first_case;
     bit held_descriptor;
-    logic [5:0] kept;
+    logic [7:0] kept;
+    logic saturated;
     keep_offers = 1'b1;
+    saturated = 1'b0;
     if (!$value$plusargs("abort_case=%s", first_case))
-      first_case = variant == "stall" ? "stallheld" : "workload";
+      first_case = flush_first_case != "" ? flush_first_case : variant == "stall" ? "stallheld" : "workload";
 
     // stage ended with a beat and a descriptor on their ports
     if (variant == "stall") begin
@@ -1708,13 +1823,16 @@
       end
       child_blocked = 1'b0;
       fab_wait(10);
-      ahb_check(REG_STATUS, 32'h0);
+      // an abort keeps SATURATED, and a core reset clears it
+      if (variant == "enable")
+        saturation_so_far("after the abort", 1'b0, saturated);
+      ahb_check(REG_STATUS, 32'(saturated) << SATURATED);
       withdraw_ok = 1'b0;
     end
     $display("%s abort at %0.1f ns after %0d child beats, holding parent beat %0d (valid %b) and descriptor %0d (valid %b)",
              variant, $realtime, child_count, parent_sent, par_valid, descriptor_sent, dsc_valid);
     held_descriptor = dsc_valid;
-    kept = variant == "stall" ? stage_status & 6'b111100 : 6'b0;
+    kept = variant == "stall" ? stage_status & 8'b1011_1100 : {saturated, 7'b0};
     if (variant == "stall" && !kept[STALL_ERROR])
       fail($sformatf("case %s does not end with STALL_ERROR", first_case));
     if (!par_valid || (!dsc_valid && descriptor_sent < case_beams))
@@ -1725,7 +1843,7 @@
     if ($test$plusargs("no_flush")) begin
       $display("restart without the flush");
       set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 70, 1'b0);
-      start_case("basic");
+      start_case(flush_next_case);
     end else begin
       flush_ports(variant != "enable", held_descriptor, kept, 1'b0);
     end
@@ -1838,6 +1956,7 @@
   task automatic skew_flush_ends();
     bit held_descriptor;
     string first_case;
+    logic saturated;
     if (!$value$plusargs("abort_case=%s", first_case))
       first_case = "partial3";
     keep_offers = 1'b1;
@@ -1866,8 +1985,12 @@
     $display("abort and flush at %0.1f ns after %0d child beats, holding parent beat %0d and descriptor %0d (valid %b)",
              $realtime, child_count, parent_sent, descriptor_sent, held_descriptor);
 
+    // The child port has been held since the start, so SATURATED is read from
+    // STATUS and must keep that value through the flush.
+    saturation_so_far("after the abort with the child port held", 1'b1, saturated);
+
     // 2 -> 1 inside the flush, then the new stage
-    flush_ports(1'b1, held_descriptor, 6'b0, 1'b1);
+    flush_ports(1'b1, held_descriptor, {saturated, 7'b0}, 1'b1);
     withdraw_ok = 1'b0;
     check_no_flushing("after the flush ended with CTRL 2 -> 1");
     finish_stage();
@@ -2011,6 +2134,155 @@
       fail("a transfer was taken during the register test");
   endtask
 
+  // saturation flag
+
+  // flags kept until ENABLE rises again
+  task automatic check_kept();
+    fab_wait(20);
+    ahb_check(REG_STATUS, 32'(ended_status));
+    ahb_write(REG_CTRL, 32'h0);
+    fab_wait(12);
+    ahb_clear();
+    ahb_add_read(REG_STATUS, 32'(ended_status));
+    ahb_add_read(REG_CTRL, 32'h0);
+    ahb_go();
+  endtask
+
+  // clipall running with SATURATED set
+  task automatic start_saturated_stage();
+    set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_RANDOM, 70, 1'b0);
+    start_case("clipall");
+    wait (saturation_seen);
+    fab_wait(7);
+    ahb_check(REG_STATUS, (32'h1 << SATURATED) | (32'h1 << BUSY));
+    if (child_count >= case_child_beats)
+      fail("the clipall stage ended before the reset");
+  endtask
+
+  // start the armed case after a reset
+  task automatic enable_after_reset(input string reason);
+    ahb_clear();
+    ahb_add_write(REG_CTRL, 32'h0);
+    add_stage_writes();
+    add_stage_reads();
+    ahb_go();
+    set_deadline(real'(stage_limit_ns()), reason);
+    enable_stage();
+  endtask
+
+  // a core reset in mid-traffic clears SATURATED
+  task automatic test_saturation_core_reset();
+    logic [31:0] status;
+    bit cleared;
+    start_saturated_stage();
+
+    // bit 7 falls once in back-to-back reads, and STATUS is 0 from the sixth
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
+      if ($isunknown(status[SATURATED]))
+        fail($sformatf("STATUS %h in read %0d after the core reset: SATURATED is unknown", status, i));
+      else if (cleared && status[SATURATED])
+        fail($sformatf("STATUS %h in read %0d after the core reset: SATURATED is set again", status, i));
+      if (status[SATURATED] === 1'b0)
+        cleared = 1'b1;
+      if (i >= 6 && status !== 32'h0)
+        fail($sformatf("STATUS %h in read %0d after the core reset, expected 0", status, i));
+    end
+
+    // release with the next case armed, then STATUS at once
+    load_case("noclip");
+    arm_request = 1'b1;
+    @(posedge core_clk);
+    #0.1;
+    core_rst_n = 1'b1;
+    wait (!arm_request);
+    ahb_clear();
+    ahb_add_read(REG_STATUS, 32'h0);
+    ahb_add_read(REG_STATUS, 32'h0);
+    ahb_go();
+    enable_after_reset("stage after the core reset");
+    finish_stage();
+    check_kept();
+  endtask
+
+  // Reads STATUS in every address phase across a register reset held for
+  // low_edges fab_clk edges. The reads during the reset return 0 and the next
+  // two return kept. With aborts set, the falling ENABLE aborts the running
+  // stage, whose ports must be closed 6 ns after the second edge.
+  task automatic status_across_fab_reset(input int low_edges, input logic [31:0] kept, input bit aborts);
+    ahb_clear();
+    for (int i = 0; i < low_edges; i++)
+      ahb_add_read(REG_STATUS, 32'h0);
+    ahb_add_read(REG_STATUS, kept);
+    ahb_add_read(REG_STATUS, kept);
+    fab_tick();
+    if (aborts)
+      withdraw_ok = 1'b1;
+    fork
+      begin
+        fab_rst_n = 1'b0;
+        fab_wait(low_edges);
+        fab_rst_n = 1'b1;
+      end
+      if (aborts) begin
+        @(posedge fab_clk);
+        @(posedge fab_clk);
+        #6.0;
+        ports_may_open = 1'b0;
+        child_expect_on = 1'b0;
+      end
+    join_none
+    ahb_go();
+  endtask
+
+  // a register reset keeps SATURATED in mid-traffic and after DONE
+  task automatic test_saturation_fab_reset();
+    start_saturated_stage();
+
+    // in mid-traffic
+    $display("fab reset at %0.1f ns after %0d child beats", $realtime, child_count);
+    set_deadline(2000.0, "fab reset");
+    status_across_fab_reset(10, 32'h1 << SATURATED, 1'b1);
+    ahb_clear();
+    ahb_add_read(REG_CTRL, 32'h0);
+    ahb_add_read(REG_R0, 32'h0);
+    ahb_go();
+    fab_wait(20);
+    ahb_check(REG_STATUS, 32'h1 << SATURATED);
+
+    // the next stage clears it
+    load_case("noclip");
+    arm_stage();
+    withdraw_ok = 1'b0;
+    enable_after_reset("stage after the fab reset");
+    finish_stage();
+
+    // after DONE, with the shortest reset
+    set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+    start_case("clipall");
+    finish_stage();
+    set_deadline(2000.0, "fab reset after DONE");
+    status_across_fab_reset(4, 32'(ended_status), 1'b0);
+    ahb_clear();
+    ahb_add_read(REG_CTRL, 32'h0);
+    ahb_add_read(REG_R0, 32'h0);
+    ahb_add_read(REG_STATUS, 32'(ended_status));
+    ahb_go();
+    set_traffic(PAR_ALWAYS, DSC_ALWAYS, CHD_HIGH, 100, 1'b0);
+    start_case("noclip");
+    finish_stage();
+  endtask
+
   // state between tests
 
   // Puts the drivers, monitors and stage state back as they are at time 0,
@@ -2068,6 +2340,12 @@
     group_gate = 1'b0;
     flushed_parent = 0;
     flushed_descriptor = 0;
+    flush_first_case = "";
+    flush_next_case = "basic";
+
+    saturation_seen = 1'b0;
+    ended_status = '0;
+    check_kept_on = 1'b0;
 
     first_beam_parent = 0;
     child_count = 0;
@@ -2120,6 +2398,8 @@
           default:
             finish_stage();
         endcase
+        if (check_kept_on)
+          check_kept();
       end
       if (test_name == "workload")
         print_figures();
@@ -2130,6 +2410,15 @@
       test_registers();
     end else if (test_name == "flush_enable" || test_name == "flush_stall" || test_name == "flush_reset") begin
       test_flush(test_name.substr(6, test_name.len() - 1));
+    end else if (test_name == "saturation_flush") begin
+      // abort clipall, flush, then noclip
+      flush_first_case = "clipall";
+      flush_next_case = "noclip";
+      test_flush("enable");
+    end else if (test_name == "saturation_core_reset") begin
+      test_saturation_core_reset();
+    end else if (test_name == "saturation_fab_reset") begin
+      test_saturation_fab_reset();
     end else if (test_name == "sync_skew") begin
       test_sync_skew();
     end else if (test_name == "fab_reset_edge") begin
@@ -2160,6 +2449,10 @@
       test_list = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if ($value$plusargs("cases=%s", cases_dir) && cases_dir.len() > 0
+        && cases_dir[cases_dir.len() - 1] != "/")
+      cases_dir = {cases_dir, "/"};
+    $display("cases from %s", cases_dir);
 
     // +test= takes one name or several, separated by commas
     start = 0;
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -10,13 +10,13 @@
   "+test=stalls +seed=2"
   "+test=backpressure,ready_after_valid"
   "+test=starved,hold_order"
-  "+test=drift,ring_edge"
-  "+test=errors"
-  "+test=partial,geometry"
-  "+test=core_reset,flush_reset"
-  "+test=fab_reset,fab_reset_edge"
+  "+test=drift,ring_edge,saturation_edges"
+  "+test=errors,saturation"
+  "+test=partial,geometry,saturation_lanes"
+  "+test=core_reset,flush_reset,saturation_core_reset"
+  "+test=fab_reset,fab_reset_edge,saturation_fab_reset"
   "+test=registers,sync_skew"
-  "+test=flush_enable,flush_stall"
+  "+test=flush_enable,flush_stall,saturation_flush"
 )
 
 # skew_tb holds one synchronizer a cycle late from outside the bench
