// Reciprocal square root and reciprocal testbench

module fp_rsqrt_tb;

  localparam int LATENCY = 10;
  localparam int SHOWN = 10;
  localparam int FLUSH = 12;

  logic        clk = 1'b0;
  logic        start = 1'b0;
  logic        recip = 1'b0;
  logic [31:0] x = '0;
  logic        done;
  logic [31:0] y;

  hbf_fp_rsqrt dut (
    .clk     (clk),
    .scan_en (1'b0),
    .start   (start),
    .recip   (recip),
    .x       (x),
    .done    (done),
    .y       (y)
  );

  // Stop the clock at the end so that the simulation runs out of events
  // and the summary stays the last line.
  bit running = 1'b1;

  initial
    while (running)
      #1 clk = !clk;

  // An operation is {start, recip, x, expected y}.
  typedef struct packed {
    logic        start;
    logic        recip;
    logic [31:0] x;
    logic [31:0] y;
  } operation_t;

  operation_t operations [$];
  int         passed = 0;
  int         failed = 0;
  int         counts [2] = '{0, 0};

  task automatic load(input string path, input logic function_recip, ref logic [63:0] lines [$]);
    int          file;
    string       text;
    logic [63:0] value;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("rsqrt: cannot open %s", path);
      return;
    end
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", value) == 1)
        lines.push_back(value);
    end
    $fclose(file);
    counts[function_recip] = lines.size();
  endtask

  task automatic check(input int number);
    operation_t operation;

    operation = operations[number];
    if (done !== operation.start) begin
      failed++;
      if (failed <= SHOWN)
        $display("rsqrt: done is %b in cycle %0d, expected %b", done, number, operation.start);
    end else if (operation.start) begin
      if (y === operation.y) begin
        passed++;
      end else begin
        failed++;
        if (failed <= SHOWN)
          $display("%s mismatch in cycle %0d: %08x gives %08x, expected %08x",
                   operation.recip ? "recip" : "rsqrt", number, operation.x, y, operation.y);
      end
    end
    if ((number + 1) % 5000 == 0)
      $display("rsqrt: %0d cycles checked, %0d failed", number + 1, failed);
  endtask

  initial begin
    string       rsqrt_path;
    string       recip_path;
    logic [63:0] rsqrt_lines [$];
    logic [63:0] recip_lines [$];
    int          rsqrt_next;
    int          recip_next;
    int          choice;

    rsqrt_next = 0;
    recip_next = 0;
    if (!$value$plusargs("rsqrt=%s", rsqrt_path))
      rsqrt_path = "tests/vectors/rsqrt.hex";
    if (!$value$plusargs("recip=%s", recip_path))
      recip_path = "tests/vectors/recip.hex";
    load(rsqrt_path, 1'b0, rsqrt_lines);
    load(recip_path, 1'b1, recip_lines);
    $display("rsqrt: %0d rsqrt vectors from %s", counts[0], rsqrt_path);
    $display("rsqrt: %0d recip vectors from %s", counts[1], recip_path);
    if (counts[0] == 0 || counts[1] == 0)
      failed++;

    // Flush the done pipe, which has no reset
    for (int cycle = 0; cycle < FLUSH; cycle++)
      operations.push_back('{start: 1'b0, recip: 1'b0, x: $urandom, y: '0});

    // Mix both functions in random order with idle cycles between them
    while (rsqrt_next < rsqrt_lines.size() || recip_next < recip_lines.size()) begin
      choice = $urandom_range(0, 9);
      if (choice == 0) begin
        operations.push_back('{start: 1'b0, recip: 1'($urandom), x: $urandom, y: '0});
      end else if ((choice < 6 && rsqrt_next < rsqrt_lines.size()) || recip_next == recip_lines.size()) begin
        operations.push_back('{start: 1'b1, recip: 1'b0, x: rsqrt_lines[rsqrt_next][63:32],
                               y: rsqrt_lines[rsqrt_next][31:0]});
        rsqrt_next++;
      end else begin
        operations.push_back('{start: 1'b1, recip: 1'b1, x: recip_lines[recip_next][63:32],
                               y: recip_lines[recip_next][31:0]});
        recip_next++;
      end
    end

    // Apply one operation a cycle and check each result LATENCY cycles later
    for (int cycle = 0; cycle < operations.size() + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY + FLUSH)
        check(cycle - LATENCY);
      if (cycle < operations.size()) begin
        start = operations[cycle].start;
        recip = operations[cycle].recip;
        x     = operations[cycle].x;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

endmodule
