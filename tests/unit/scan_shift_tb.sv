`timescale 1ns/1ps

module scan_shift_tb;
  parameter int CHAINS = 8;
  parameter real PERIOD_NS = 10.0;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // design instance with scan_en high, resets released and other inputs at 0
  `include "dut.svh"

  // edge counters on every clock gate output
  `include "gates.svh"

  always #(PERIOD_NS / 2) shift_clock = ~shift_clock;

  int length [CHAINS];
  int parity [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int early_unknowns [CHAINS];
  bit sent [CHAINS][$];
  bit [31:0] state [CHAINS];

  // xorshift, one independent stream per chain
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    int seed;
    int longest;
    int extra;
    int cycles;
    int passed;
    int failed;
    int stopped;
    int forced;
    bit expected;
    bit value;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("extra=%d", extra)) extra = 64;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) length[chain] = 0;
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), parity[chain])) parity[chain] = 0;
      state[chain] = 32'h9e3779b9 * (chain + 1) ^ seed;
      if (state[chain] == 0) state[chain] = 1;
      if (length[chain] > longest) longest = length[chain];
    end

    // the longest chain is loaded twice over, so every chain compares at least its own length
    cycles = 2 * longest + extra;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] <= 0) continue;
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ parity[chain][0];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) unknowns[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("MISMATCH chain %0d cycle %0d scan_out %b expected %b", chain, cycle,
                       scan_out[chain], expected);
          end
        end else if ($isunknown(scan_out[chain])) begin
          early_unknowns[chain]++;
        end
        value = next_bit(chain);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) begin
        $display("chain %0d  missing", chain);
        failed++;
        continue;
      end
      $display("chain %0d  length %0d  parity %0d  checked %0d  mismatches %0d  unknown %0d  filling %0d  %s",
               chain, length[chain], parity[chain], checked[chain], mismatches[chain], unknowns[chain],
               early_unknowns[chain], mismatches[chain] == 0 ? "pass" : "FAIL");
      if (mismatches[chain] == 0) passed++;
      else failed++;
    end
    stopped = 0;
    forced = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_edges[gate] == 0) begin
        $display("clock gate %s passed no clock edge", gate_name[gate]);
        stopped++;
      end
      if (gate_forced[gate] > 0) forced++;
    end
    $display("clock gates %0d  stopped %0d  passing edges with ENA low %0d  %s", GATES, stopped, forced,
             stopped == 0 ? "pass" : "FAIL");
    if (stopped == 0) passed++;
    else failed++;

    $display("shift cycles %0d at %0.1f ns", cycles, PERIOD_NS);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("scan shift failed on %0d checks", failed);
    $finish;
  end
endmodule
