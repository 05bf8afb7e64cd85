module phase_mul_tb;

  localparam int LATENCY = 3;
  localparam int DEPTH = 16384;

  logic clk = 1'b0;
  bit running = 1'b1;
  logic [21:0] parent_range;
  logic [21:0] r;
  logic [23:0] scale;
  logic [15:0] phase;

  logic [91:0] vectors [DEPTH];

  phase_mul dut (
    .clk(clk),
    .parent_range(parent_range),
    .r(r),
    .scale(scale),
    .phase(phase)
  );

  initial begin
    while (running) begin
      #5 clk = ~clk;
    end
  end

  initial begin
    string path;
    int count;
    int passed;
    int failed;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/unit/phase_mul.hex";
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < DEPTH && vectors[count][91:88] === 4'h1) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    passed = 0;
    failed = 0;
    parent_range = '0;
    r = '0;
    scale = '0;
    for (int cycle = 0; cycle < count + LATENCY - 1; cycle++) begin
      if (cycle < count) begin
        parent_range = vectors[cycle][85:64];
        r = vectors[cycle][61:40];
        scale = vectors[cycle][39:16];
      end
      @(posedge clk);
      #1;
      if (cycle >= LATENCY - 1) begin
        int index;
        index = cycle - (LATENCY - 1);
        if (phase === vectors[index][15:0]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("vector %0d: phase %h, expected phase %h",
                     index, phase, vectors[index][15:0]);
          end
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    running = 1'b0;
  end

endmodule
