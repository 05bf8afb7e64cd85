`timescale 1ns/1ps

module skew_tb;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam int FLUSHING = 6;

  ffbp_tb bench ();

  string late;
  bit enable_late = 1'b0;
  bit flush_late = 1'b0;
  bit window_seen = 1'b0;

  function automatic void skew_fail(string message);
    bench.fail(message);
    $display("BENCH FAIL: %s", message);
    $error("%s", message);
  endfunction

  // late synchronizer
  initial begin
    if (!$value$plusargs("late=%s", late))
      late = "enable";
    enable_late = late == "enable";
    flush_late = late == "flush";
    if (!enable_late && !flush_late)
      skew_fail({"+late= names no synchronizer: ", late});
    $display("%s synchronizer late", late);
    bench.enable_watched = 1'b1;
  end

  always @(bench.dut.u_sequencer.enable_sync)
    bench.enable_resolved = bench.dut.u_sequencer.enable_sync;

  int enable_hold = 0;
  int flush_hold = 0;
  logic enable_held = 1'b0;
  logic flush_held = 1'b0;
  int enable_skews = 0;
  int flush_skews = 0;

  // A late synchronizer resolves each change one core_clk cycle after the
  // other one. Its output is forced to the old value from the edge at which
  // the first flop takes the change, so that q never shows the new value
  // early, and released after the second edge, a cycle later than it would
  // have changed.
  always @(posedge bench.core_clk) begin
    #0.05;
    if (enable_hold > 0) begin
      if (bench.dut.u_sequencer.enable_sync !== enable_held)
        skew_fail("the held ENABLE synchronizer output does not reach the sequencer");
      enable_hold = enable_hold - 1;
      if (enable_hold == 0)
        release bench.dut.u_sequencer.u_enable_sync.q;
    end
    if (bench.sync_skew_on && enable_late && enable_hold == 0
        && bench.dut.u_sequencer.u_enable_sync.stage1_q !== bench.dut.u_sequencer.u_enable_sync.stage2_q) begin
      enable_held = bench.dut.u_sequencer.u_enable_sync.stage2_q;
      force bench.dut.u_sequencer.u_enable_sync.q = enable_held;
      enable_hold = 2;
      enable_skews = enable_skews + 1;
    end

    if (flush_hold > 0) begin
      if (bench.dut.u_sequencer.flush_sync !== flush_held)
        skew_fail("the held flush synchronizer output does not reach the sequencer");
      flush_hold = flush_hold - 1;
      if (flush_hold == 0)
        release bench.dut.u_sequencer.u_flush_sync.q;
    end
    if (bench.sync_skew_on && flush_late && flush_hold == 0
        && bench.dut.u_sequencer.u_flush_sync.stage1_q !== bench.dut.u_sequencer.u_flush_sync.stage2_q) begin
      flush_held = bench.dut.u_sequencer.u_flush_sync.stage2_q;
      force bench.dut.u_sequencer.u_flush_sync.q = flush_held;
      flush_hold = 2;
      flush_skews = flush_skews + 1;
    end
  end

  // late count
  always @(negedge bench.sync_skew_on) begin
    window_seen = 1'b1;
    $display("%0d enable and %0d flush changes resolved late", enable_skews, flush_skews);
    if ((enable_late ? enable_skews : flush_skews) < 2 || (enable_late ? flush_skews : enable_skews) != 0)
      skew_fail($sformatf("%0d enable and %0d flush changes resolved late, expected only the %s synchronizer late",
                          enable_skews, flush_skews, late));
  end

  final
    if (!window_seen)
      $display("BENCH FAIL: no sync_skew test ran, so no synchronizer was delayed");

  // CTRL as written on the bus. A flush counts as written from the write of
  // FLUSH 1 with ENABLE 0 until a later STATUS read shows FLUSHING 0.
  bit data_phase = 1'b0;
  bit data_write = 1'b0;
  logic [11:0] data_address = '0;
  logic [1:0] ctrl_written = 2'b00;
  bit flush_written = 1'b0;

  always @(posedge bench.fab_clk) begin
    if (bench.ahb_hready) begin
      if (data_phase && bench.ahb_hresp === 1'b0) begin
        if (data_write && data_address == REG_CTRL) begin
          ctrl_written = bench.ahb_hwdata[1:0];
          if (ctrl_written == 2'b10)
            flush_written = 1'b1;
        end
        if (!data_write && data_address == REG_STATUS && ctrl_written != 2'b10
            && bench.ahb_hrdata[FLUSHING] === 1'b0)
          flush_written = 1'b0;
      end
      data_phase = bench.ahb_hsel && bench.ahb_htrans[1];
      data_write = bench.ahb_hwrite;
      data_address = bench.ahb_haddr;
    end
    if (!bench.fab_rst_n)
      ctrl_written = 2'b00;
  end

  // STATUS reads can miss a flush of one or two cycles, so the core-domain
  // bit is watched at every edge as well.
  always @(posedge bench.core_clk)
    if (bench.sync_skew_on && !flush_written && bench.dut.u_sequencer.status[FLUSHING] === 1'b1)
      skew_fail("the sequencer's FLUSHING is set with no flush written");

endmodule
