module sqrt_pipe_tb;

  localparam int LATENCY = 12;
  localparam int DEPTH = 16384;

  logic clk = 1'b0;
  bit running = 1'b1;
  logic [43:0] radicand;
  logic [21:0] root;

  logic [71:0] vectors [DEPTH];

  sqrt_pipe dut (
    .clk(clk),
    .radicand(radicand),
    .root(root)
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
      path = "tests/cases/unit/sqrt_pipe.hex";
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < DEPTH && vectors[count][71:68] === 4'h1) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    passed = 0;
    failed = 0;
    radicand = '0;
    for (int cycle = 0; cycle < count + LATENCY - 1; cycle++) begin
      if (cycle < count) begin
        radicand = vectors[cycle][67:24];
      end
      @(posedge clk);
      #1;
      if (cycle >= LATENCY - 1) begin
        int index;
        index = cycle - (LATENCY - 1);
        if (root === vectors[index][21:0]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("vector %0d: root %h, expected root %h",
                     index, root, vectors[index][21:0]);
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
