// Register file testbench

module tb_regfile;

  localparam int LANES = hbf_pkg::LANES;
  localparam int PORTS = 2 * LANES;

  logic clk = 1'b0;
  bit running = 1'b1;
  logic scan_en = 1'b0;
  logic rf_write = 1'b0;
  logic [2:0] rf_row = '0;
  logic [127:0] rf_data = '0;
  logic load = 1'b0;
  logic [PORTS-1:0][4:0] read_channel = '0;
  logic [PORTS-1:0][31:0] read_data;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  // The clock stops at the end so that the run ends without a closing message.
  initial
    while (running)
      #5 clk = !clk;

  hbf_regfile #(.LANES(LANES)) u_dut (
    .clk          (clk),
    .scan_en      (scan_en),
    .rf_write     (rf_write),
    .rf_row       (rf_row),
    .rf_data      (rf_data),
    .load         (load),
    .read_channel (read_channel),
    .read_data    (read_data)
  );

  logic [31:0] next_model [32];
  logic [31:0] current_model [32];
  logic [31:0] expected [PORTS];
  logic        expected_valid = 1'b0;
  int          channel_seen [PORTS][32];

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

  // watchdog
  initial begin
    for (int step = 0; step < 5000 && running; step++)
      #1000;
    if (running) begin
      $display("FAIL watchdog");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
  end

  // Inputs change at the falling edge. The edge after takes them, and read_data
  // shows the channel given in that cycle at the next falling edge.
  task automatic step(int write_share, int load_share);
    if (expected_valid)
      for (int port = 0; port < PORTS; port++)
        if (read_data[port] !== expected[port]) begin
          errors++;
          if (errors < 10)
            $display("  port %0d read %h, expected %h at %0t", port, read_data[port], expected[port], $time);
        end

    rf_write = $urandom_range(99) < write_share;
    rf_row = 3'($urandom);
    rf_data = {$urandom, $urandom, $urandom, $urandom};
    load = $urandom_range(99) < load_share;
    for (int port = 0; port < PORTS; port++) begin
      read_channel[port] = 5'($urandom);
      expected[port] = current_model[read_channel[port]];
      channel_seen[port][read_channel[port]]++;
    end
    expected_valid = 1'b1;

    // the load takes the slot as it was before this edge's write
    if (load)
      current_model = next_model;
    if (rf_write)
      for (int lane = 0; lane < 4; lane++)
        next_model[4 * rf_row + lane] = rf_data[32 * lane +: 32];
    @(negedge clk);
  endtask

  initial begin
    $display("register file: LANES = %0d, %0d read ports", LANES, PORTS);
    @(negedge clk);

    // fill both slots
    for (int row = 0; row < 8; row++) begin
      rf_write = 1'b1;
      rf_row = 3'(row);
      rf_data = {$urandom, $urandom, $urandom, $urandom};
      for (int lane = 0; lane < 4; lane++)
        next_model[4 * row + lane] = rf_data[32 * lane +: 32];
      @(negedge clk);
    end
    rf_write = 1'b0;
    load = 1'b1;
    current_model = next_model;
    @(negedge clk);
    load = 1'b0;
    finish_test("fill");

    // frames of eight row writes with one load each
    for (int frame = 0; frame < 400; frame++) begin
      for (int cycle = 0; cycle < 24; cycle++)
        step(cycle < 8 ? 100 : 10, cycle == 20 ? 100 : 0);
    end
    finish_test("frames");

    // writes and loads at random, loads beside writes included
    for (int cycle = 0; cycle < 20000; cycle++)
      step(50, 20);
    finish_test("random");

    // hold with neither writes nor loads
    for (int cycle = 0; cycle < 500; cycle++)
      step(0, 0);
    finish_test("hold");

    // every port reached every channel
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < 32; channel++)
        if (channel_seen[port][channel] == 0) begin
          errors++;
          $display("  port %0d never read channel %0d", port, channel);
        end
    finish_test("coverage");

    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

endmodule
