// Common cells testbench

module tb_common;

  logic clk = 1'b0;
  bit running = 1'b1;
  logic rst_n = 1'b0;
  logic rst_early;
  logic rst;
  logic scan_en = 1'b0;
  logic enable = 1'b0;
  logic [15:0] d = '0;
  logic [15:0] q;
  logic [15:0] source = '0;
  logic [15:0] middle;
  logic [15:0] sink;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  // The clock stops at the end so that the run ends without a closing message.
  initial
    while (running)
      #5 clk = !clk;

  hbf_reset_sync u_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_early (rst_early),
    .rst       (rst)
  );

  hbf_en_reg #(.WIDTH(16)) u_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable),
    .d       (d),
    .q       (q)
  );

  // ungated to gated to ungated, one edge each
  always_ff @(posedge clk)
    source <= source + 16'd1;

  hbf_en_reg #(.WIDTH(16)) u_middle (
    .clk     (clk),
    .scan_en (1'b0),
    .enable  (1'b1),
    .d       (source),
    .q       (middle)
  );

  always_ff @(posedge clk)
    sink <= middle;

  task automatic finish_test(string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  task automatic expect_bit(string what, logic value, logic wanted);
    if (value !== wanted) begin
      errors++;
      $display("  %s is %b, expected %b at %0t", what, value, wanted, $time);
    end
  endtask

  // watchdog
  initial begin
    for (int step = 0; step < 1000 && running; step++)
      #1000;
    if (running) begin
      $display("FAIL watchdog");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
  end

  initial begin
    logic [15:0] model;

    $display("common cells: reset synchronizer, clock gate, gated bank");

    // reset entry and exit
    repeat (6) @(negedge clk);
    expect_bit("rst_early in reset", rst_early, 1'b1);
    expect_bit("rst in reset", rst, 1'b1);
    rst_n = 1'b1;
    @(negedge clk);
    expect_bit("rst_early after 1 edge", rst_early, 1'b1);
    expect_bit("rst after 1 edge", rst, 1'b1);
    @(negedge clk);
    expect_bit("rst_early after 2 edges", rst_early, 1'b0);
    expect_bit("rst after 2 edges", rst, 1'b1);
    @(negedge clk);
    expect_bit("rst after 3 edges", rst, 1'b0);
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    expect_bit("rst_early 1 edge into reset", rst_early, 1'b0);
    @(negedge clk);
    expect_bit("rst_early 2 edges into reset", rst_early, 1'b1);
    expect_bit("rst 2 edges into reset", rst, 1'b0);
    @(negedge clk);
    expect_bit("rst 3 edges into reset", rst, 1'b1);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    finish_test("reset_sync");

    // load only where enabled
    model = q;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk);
      if (q !== model) begin
        errors++;
        $display("  bank holds %h, expected %h in cycle %0d", q, model, cycle);
      end
      enable = 1'($urandom_range(1));
      d = 16'($urandom);
      if (enable)
        model = d;
    end
    enable = 1'b0;
    finish_test("en_reg_enable");

    // ignore enable pulses while the clock is high
    d = 16'h5A5A;
    for (int cycle = 0; cycle < 50; cycle++) begin
      @(posedge clk);
      #1 enable = 1'b1;
      #2 enable = 1'b0;
      @(negedge clk);
      if (q !== model) begin
        errors++;
        $display("  bank took a pulse in the high phase: %h", q);
      end
    end
    finish_test("clock_gate_glitch");

    // scan_en opens the gate
    scan_en = 1'b1;
    for (int cycle = 0; cycle < 20; cycle++) begin
      d = 16'($urandom);
      @(negedge clk);
      if (q !== d) begin
        errors++;
        $display("  bank closed with scan_en high: %h, expected %h", q, d);
      end
    end
    scan_en = 1'b0;
    finish_test("clock_gate_scan");

    // one edge of delay through the gated stage
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      if (cycle > 3 && sink !== source - 16'd2) begin
        errors++;
        $display("  gated stage skew: source %h middle %h sink %h", source, middle, sink);
      end
    end
    finish_test("gated_ordering");

    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

endmodule
