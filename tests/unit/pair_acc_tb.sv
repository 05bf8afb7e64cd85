module pair_acc_tb;

  localparam int LATENCY = 2;
  localparam int DEPTH = 16384;

  logic clk = 1'b0;
  bit running = 1'b1;
  logic [31:0] sample;
  logic first;
  logic [31:0] child;

  logic [75:0] vectors [DEPTH];

  pair_acc dut (
    .clk(clk),
    .sample(sample),
    .first(first),
    .child(child)
  );

  initial begin
    while (running) begin
      #5 clk = ~clk;
    end
  end

  // Only vectors that carry a B sample hold an expected child. The child is
  // read after the edge that follows the one taking B.
  initial begin
    string path;
    int count;
    int passed;
    int failed;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/unit/pair_acc.hex";
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < DEPTH && vectors[count][75:72] === 4'h1) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    passed = 0;
    failed = 0;
    sample = '0;
    first = 1'b0;
    for (int cycle = 0; cycle < count + LATENCY - 1; cycle++) begin
      if (cycle < count) begin
        sample = vectors[cycle][71:40];
        first = vectors[cycle][36];
      end
      @(posedge clk);
      #1;
      if (cycle >= LATENCY - 1 && vectors[cycle - (LATENCY - 1)][32]) begin
        int index;
        index = cycle - (LATENCY - 1);
        if (child === vectors[index][31:0]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("vector %0d: A %h, B %h; got child %h; expected child %h",
                     index, vectors[index - 1][71:40], vectors[index][71:40], child, vectors[index][31:0]);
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
