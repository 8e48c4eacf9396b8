// FP multiplier testbench

module fp_mul_tb;

  localparam int LATENCY = 2;
  localparam int SHOWN = 10;

  logic        clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic        valid = 1'b0;
  logic        y_valid;
  logic [31:0] y;

  hbf_fp_mul dut (
    .clk     (clk),
    .scan_en (1'b0),
    .valid   (valid),
    .a       (a),
    .b       (b),
    .y_valid (y_valid),
    .y       (y)
  );

  // Stop the clock at the end so that the simulation runs out of events
  // and the summary stays the last line.
  bit running = 1'b1;

  initial
    while (running)
      #1 clk = !clk;

  logic [95:0] vectors [$];
  int          passed = 0;
  int          failed = 0;

  task automatic load(input string path);
    int          file;
    string       text;
    logic [95:0] value;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("fmul: cannot open %s", path);
      return;
    end
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", value) == 1)
        vectors.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic check(input int number);
    logic [31:0] expected;

    expected = vectors[number][31:0];
    if (y === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= SHOWN)
        $display("fmul mismatch %0d: %08x * %08x gives %08x, expected %08x",
                 number, vectors[number][95:64], vectors[number][63:32], y, expected);
    end
    if ((number + 1) % 5000 == 0)
      $display("fmul: %0d vectors checked, %0d failed", number + 1, failed);
  endtask

  initial begin
    string path;

    if (!$value$plusargs("vectors=%s", path))
      path = "tests/vectors/fmul.hex";
    load(path);
    $display("fmul: %0d vectors from %s", vectors.size(), path);
    if (vectors.size() == 0)
      failed++;

    // Apply one vector a cycle and check each result LATENCY cycles later
    for (int cycle = 0; cycle < vectors.size() + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        check(cycle - LATENCY);
        if (!y_valid) begin
          $display("fmul: y_valid low for vector %0d", cycle - LATENCY);
          failed++;
        end
      end
      valid = cycle < vectors.size();
      if (cycle < vectors.size()) begin
        a = vectors[cycle][95:64];
        b = vectors[cycle][63:32];
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

endmodule
