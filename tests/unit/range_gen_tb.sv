module range_gen_tb;

  localparam int LATENCY = 4;
  localparam int DEPTH = 16384;

  logic clk = 1'b0;
  bit running = 1'b1;
  logic [21:0] r;
  logic [22:0] product;
  logic [43:0] square;
  logic [43:0] radicand;
  logic negative;

  logic [143:0] vectors [DEPTH];

  range_gen dut (
    .clk(clk),
    .r(r),
    .product(product),
    .square(square),
    .radicand(radicand),
    .negative(negative)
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
      path = "tests/cases/unit/range_gen.hex";
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < DEPTH && vectors[count][143:140] === 4'h1) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    passed = 0;
    failed = 0;
    r = '0;
    product = '0;
    square = '0;
    for (int cycle = 0; cycle < count + LATENCY - 1; cycle++) begin
      if (cycle < count) begin
        r = vectors[cycle][137:116];
        product = vectors[cycle][114:92];
        square = vectors[cycle][91:48];
      end
      @(posedge clk);
      #1;
      if (cycle >= LATENCY - 1) begin
        int index;
        index = cycle - (LATENCY - 1);
        if (radicand === vectors[index][47:4] && negative === vectors[index][0]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("vector %0d: radicand %h, negative %h, expected radicand %h, negative %h",
                     index, radicand, negative, vectors[index][47:4], vectors[index][0]);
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
