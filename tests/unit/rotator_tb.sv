module rotator_tb;

  localparam int LATENCY = 10;
  localparam int DEPTH = 16384;

  logic clk = 1'b0;
  bit running = 1'b1;
  logic [31:0] sample;
  logic [15:0] phase;
  logic [31:0] rotated;

  logic [83:0] vectors [DEPTH];

  rotator dut (
    .clk(clk),
    .sample(sample),
    .phase(phase),
    .rotated(rotated)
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
      path = "tests/cases/unit/rotator.hex";
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < DEPTH && vectors[count][83:80] === 4'h1) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    passed = 0;
    failed = 0;
    sample = '0;
    phase = '0;
    for (int cycle = 0; cycle < count + LATENCY - 1; cycle++) begin
      if (cycle < count) begin
        sample = vectors[cycle][79:48];
        phase = vectors[cycle][47:32];
      end
      @(posedge clk);
      #1;
      if (cycle >= LATENCY - 1) begin
        int index;
        index = cycle - (LATENCY - 1);
        if (rotated === vectors[index][31:0]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("vector %0d: rotated %h, expected rotated %h",
                     index, rotated, vectors[index][31:0]);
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
