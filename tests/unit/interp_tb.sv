module interp_tb;

  localparam int LATENCY = 3;
  localparam int DEPTH = 16384;

  logic clk = 1'b0;
  bit running = 1'b1;
  logic [31:0] first;
  logic [31:0] second;
  logic [7:0] fraction;
  logic zero;
  logic [31:0] sample;

  logic [111:0] vectors [DEPTH];

  interp dut (
    .clk(clk),
    .first(first),
    .second(second),
    .fraction(fraction),
    .zero(zero),
    .sample(sample)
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
      path = "tests/cases/unit/interp.hex";
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < DEPTH && vectors[count][111:108] === 4'h1) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    passed = 0;
    failed = 0;
    first = '0;
    second = '0;
    fraction = '0;
    zero = '0;
    for (int cycle = 0; cycle < count + LATENCY - 1; cycle++) begin
      if (cycle < count) begin
        first = vectors[cycle][107:76];
        second = vectors[cycle][75:44];
        fraction = vectors[cycle][43:36];
        zero = vectors[cycle][32];
      end
      @(posedge clk);
      #1;
      if (cycle >= LATENCY - 1) begin
        int index;
        index = cycle - (LATENCY - 1);
        if (sample === vectors[index][31:0]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("vector %0d: sample %h, expected sample %h",
                     index, sample, vectors[index][31:0]);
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
