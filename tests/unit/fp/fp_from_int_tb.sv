// Integer conversion testbench

module fp_from_int_tb;

  localparam int LATENCY = 2;
  localparam int SHOWN = 10;

  logic        clk = 1'b0;
  logic [47:0] a = '0;
  logic [31:0] y_wide;
  logic [31:0] y_entry;
  logic [31:0] y_sum;
  logic        valid = 1'b0;
  logic [2:0]  y_valid;

  // Run the widths of a windowed sum, a spatial entry and a subarray sum side by side.
  hbf_fp_from_int #(.WIDTH(48)) dut_wide (
    .clk     (clk),
    .scan_en (1'b0),
    .valid   (valid),
    .a       (a),
    .y_valid (y_valid[0]),
    .y       (y_wide)
  );

  hbf_fp_from_int #(.WIDTH(37)) dut_entry (
    .clk     (clk),
    .scan_en (1'b0),
    .valid   (valid),
    .a       (a[36:0]),
    .y_valid (y_valid[1]),
    .y       (y_entry)
  );

  hbf_fp_from_int #(.WIDTH(21)) dut_sum (
    .clk     (clk),
    .scan_en (1'b0),
    .valid   (valid),
    .a       (a[20:0]),
    .y_valid (y_valid[2]),
    .y       (y_sum)
  );

  // Stop the clock at the end so that the simulation runs out of events
  // and the summary stays the last line.
  bit running = 1'b1;

  initial
    while (running)
      #1 clk = !clk;

  logic [79:0] vectors [$];
  int          passed = 0;
  int          failed = 0;
  int          narrow [2] = '{0, 0};

  task automatic load(input string path);
    int          file;
    string       text;
    logic [79:0] value;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("from_int: cannot open %s", path);
      return;
    end
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", value) == 1)
        vectors.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic compare(input int number, input int width, input logic [31:0] got);
    logic [31:0] expected;

    expected = vectors[number][31:0];
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= SHOWN)
        $display("from_int%0d mismatch %0d: %012x gives %08x, expected %08x",
                 width, number, vectors[number][79:32], got, expected);
    end
  endtask

  // A value that fits the narrow width converts to the same result there.
  function automatic bit fits(input logic [47:0] value, input int width);
    logic signed [47:0] signed_value;

    signed_value = value;
    return signed_value >= -(48'sd1 <<< (width - 1)) && signed_value < (48'sd1 <<< (width - 1));
  endfunction

  task automatic check(input int number);
    compare(number, 48, y_wide);
    if (fits(vectors[number][79:32], 37)) begin
      compare(number, 37, y_entry);
      narrow[0]++;
    end
    if (fits(vectors[number][79:32], 21)) begin
      compare(number, 21, y_sum);
      narrow[1]++;
    end
    if ((number + 1) % 5000 == 0)
      $display("from_int: %0d vectors checked, %0d failed", number + 1, failed);
  endtask

  initial begin
    string path;

    if (!$value$plusargs("vectors=%s", path))
      path = "tests/vectors/from_int48.hex";
    load(path);
    $display("from_int: %0d vectors from %s", vectors.size(), path);
    if (vectors.size() == 0)
      failed++;

    // Apply one vector a cycle and check each result LATENCY cycles later
    for (int cycle = 0; cycle < vectors.size() + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        check(cycle - LATENCY);
        if (y_valid != 3'b111) begin
          $display("from_int: y_valid %b for vector %0d", y_valid, cycle - LATENCY);
          failed++;
        end
      end
      valid = cycle < vectors.size();
      if (cycle < vectors.size())
        a = vectors[cycle][79:32];
    end

    $display("from_int: %0d at 48 bits, %0d also at 37 bits, %0d also at 21 bits",
             vectors.size(), narrow[0], narrow[1]);
    if (narrow[0] == 0 || narrow[1] == 0)
      failed++;
    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

endmodule
