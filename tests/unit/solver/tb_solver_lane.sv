// Solver lane testbench

module tb_solver_lane;

  localparam int WORDS = 53;
  localparam int LIMIT = 64;
  localparam int TIMEOUT = 100000;
  localparam int BUFFER_WORDS = 36;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic running = 1'b1;

  // Stop the clock at the end, so that the summary stays the last line
  initial
    while (running)
      #1 clk = !clk;

  // Design under test with its start control

  logic        cw_valid = 1'b0;
  logic        cw_buffer = 1'b0;
  logic [5:0]  cw_addr = '0;
  logic [63:0] cw_data = '0;
  logic        cp_valid = 1'b0;
  logic        cp_buffer = 1'b0;
  logic [2:0]  cp_index = '0;
  logic [31:0] cp_data = '0;
  logic        cd_valid = 1'b0;
  logic        cd_buffer = 1'b0;
  logic [1:0]  buffer_open;
  logic        start_request;
  logic        start_grant;
  logic        copy_valid;
  logic [2:0]  copy_index;
  logic [63:0] copy_w;
  logic [63:0] copy_s;
  logic [31:0] copy_r;
  logic        output_room = 1'b1;
  logic        reserve;

  hbf_solver_lane #(.INDEX(0)) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .cw_valid      (cw_valid),
    .cw_buffer     (cw_buffer),
    .cw_addr       (cw_addr),
    .cw_data       (cw_data),
    .cp_valid      (cp_valid),
    .cp_buffer     (cp_buffer),
    .cp_index      (cp_index),
    .cp_data       (cp_data),
    .cd_valid      (cd_valid),
    .cd_buffer     (cd_buffer),
    .buffer_open   (buffer_open),
    .start_request (start_request),
    .start_grant   (start_grant),
    .copy_valid    (copy_valid),
    .copy_index    (copy_index),
    .copy_w        (copy_w),
    .copy_s        (copy_s),
    .copy_r        (copy_r)
  );

  hbf_solver_ctrl #(.LANES(1)) u_ctrl (
    .clk           (clk),
    .rst           (rst),
    .start_request (start_request),
    .output_room   (output_room),
    .start_grant   (start_grant),
    .reserve       (reserve)
  );

  // Windows from the model

  logic [63:0] data [1 + LIMIT * WORDS];
  int          windows;
  int          passed = 0;
  int          failed = 0;
  int unsigned state = 32'h2545_f491;

  function automatic int unsigned random_below(int unsigned limit);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % limit;
  endfunction

  function automatic logic [5:0] address_of(int word);
    return word < 28 ? 6'(word) : 6'(word + 8);
  endfunction

  // Write one window as the converter does: wait until its buffer is open at a
  // frame start, then 25 cycles at least, then the words in shuffled order.
  task automatic convert(input int number);
    int buffer;
    int base;
    int order [BUFFER_WORDS];
    int swap;
    int other;
    bit burst;

    buffer = number % 2;
    base = 1 + number * WORDS;
    burst = number % 3 == 1;
    for (int w = 0; w < BUFFER_WORDS; w++)
      order[w] = w;
    for (int w = BUFFER_WORDS - 1; w > 0; w--) begin
      other = int'(random_below(w + 1));
      swap = order[w];
      order[w] = order[other];
      order[other] = swap;
    end

    @(negedge clk);
    while (!buffer_open[buffer])
      @(negedge clk);
    repeat (25 + random_below(burst ? 200 : 40))
      @(negedge clk);

    for (int w = 0; w < BUFFER_WORDS; w++) begin
      cw_valid = 1'b1;
      cw_buffer = 1'(buffer);
      cw_addr = address_of(order[w]);
      cw_data = data[base + 8 + order[w]];
      cp_valid = w < 8;
      cp_buffer = 1'(buffer);
      cp_index = 3'(w);
      cp_data = data[base + w][31:0];
      @(negedge clk);
      cw_valid = 1'b0;
      cp_valid = 1'b0;
      if (!burst)
        repeat (random_below(4))
          @(negedge clk);
    end
    cd_valid = 1'b1;
    cd_buffer = 1'(buffer);
    @(negedge clk);
    cd_valid = 1'b0;
  endtask

  // Compare one copy of eight words with the model
  task automatic check(input int number);
    int base;
    int errors;
    logic [63:0] expected;

    base = 1 + number * WORDS;
    errors = 0;
    @(negedge clk);
    while (!copy_valid)
      @(negedge clk);
    for (int k = 0; k < 8; k++) begin
      if (!copy_valid || copy_index != 3'(k)) begin
        $display("window %0d: copy index %0d missing", number, k);
        errors++;
      end
      expected = data[base + 44 + k];
      if (copy_w !== expected) begin
        $display("window %0d: w'%0d %016x, expected %016x", number, k, copy_w, expected);
        errors++;
      end
      expected = data[base + 8 + 28 + k];
      if (copy_s !== expected) begin
        $display("window %0d: s%0d %016x, expected %016x", number, k, copy_s, expected);
        errors++;
      end
      if (copy_r !== data[base + 52][31:0]) begin
        $display("window %0d: r %08x, expected %08x", number, copy_r, data[base + 52][31:0]);
        errors++;
      end
      @(negedge clk);
    end
    if (errors == 0) begin
      passed++;
      $display("window %0d: pass", number);
    end else begin
      failed++;
      $display("window %0d: FAIL, %0d words differ", number, errors);
    end
  endtask

  // Program length, from the grant to the last copy
  int grant_cycle = 0;
  int cycle = 0;
  int length = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (start_grant)
      grant_cycle <= cycle;
    if (copy_valid && copy_index == 3'd7 && length == 0) begin
      length <= cycle - grant_cycle;
      $display("program length %0d cycles", cycle - grant_cycle);
    end
  end

  // Hold the output room low now and then, as a full output buffer does
  initial begin
    forever begin
      repeat (300 + random_below(600))
        @(negedge clk);
      output_room = 1'b0;
      repeat (random_below(400))
        @(negedge clk);
      output_room = 1'b1;
    end
  end

  // Watchdog
  initial begin
    repeat (TIMEOUT)
      @(posedge clk);
    $display("solver lane bench: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    running = 1'b0;
  end

  initial begin
    string path;

    if (!$value$plusargs("windows=%s", path)) begin
      $display("solver lane bench: give +windows=FILE");
      $display("0 passed, 1 failed");
      running = 1'b0;
    end
    $readmemh(path, data);
    windows = int'(data[0]);
    if (windows <= 0 || windows > LIMIT) begin
      $display("solver lane bench: no windows in %s", path);
      $display("0 passed, 1 failed");
      running = 1'b0;
    end
    $display("solver lane bench: %0d windows from %s", windows, path);

    repeat (4)
      @(negedge clk);
    rst = 1'b0;

    fork
      for (int n = 0; n < windows; n++)
        convert(n);
      for (int n = 0; n < windows; n++)
        check(n);
    join

    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

endmodule
