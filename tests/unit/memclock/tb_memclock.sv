// Memory clock gating testbench

module tb_memclock;

  localparam int PINS = 16;
  localparam int FRAME = 128;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_OUTPUTS = 1024;
  localparam int MEASURE_FIRST = 32;
  localparam int MEASURE_FRAMES = 128;
  localparam int STALL_AFTER = 176;
  localparam int STALL_CYCLES = 40 * FRAME;
  localparam int STALL_QUIET = 16 * FRAME;
  localparam int BUSY_CYCLES = 1500;
  localparam int SCAN_WINDOW = 4 * FRAME;

  logic         clk = 1'b0;
  bit           running = 1'b1;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_type = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_ready;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [63:0]  out_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  int passed = 0;
  int failed = 0;

  // The clock stops at the end so that the run ends without a closing message.
  initial
    while (running)
      #5 clk = !clk;

  helicon_bf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_type   (in_type),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Macro clock pins and the enable of each pin's port, as the macro sees them
  string pin_name [PINS] = '{
    "fifo lower wclk", "fifo upper wclk", "fifo lower rclk", "fifo upper rclk",
    "ring lower clk", "ring upper clk", "sum re clk", "sum im clk",
    "lane 0 copy a wclk", "lane 0 copy a rclk", "lane 0 copy b wclk", "lane 0 copy b rclk",
    "lane 1 copy a wclk", "lane 1 copy a rclk", "lane 1 copy b wclk", "lane 1 copy b rclk"
  };

  logic [PINS-1:0] pin_clock;
  logic [PINS-1:0] pin_enable;

  assign pin_clock = {
    dut.g_lane[1].u_solver.u_copy_b.u_macro.rclk, dut.g_lane[1].u_solver.u_copy_b.u_macro.wclk,
    dut.g_lane[1].u_solver.u_copy_a.u_macro.rclk, dut.g_lane[1].u_solver.u_copy_a.u_macro.wclk,
    dut.g_lane[0].u_solver.u_copy_b.u_macro.rclk, dut.g_lane[0].u_solver.u_copy_b.u_macro.wclk,
    dut.g_lane[0].u_solver.u_copy_a.u_macro.rclk, dut.g_lane[0].u_solver.u_copy_a.u_macro.wclk,
    dut.u_slide.u_sum_im.u_macro.clk, dut.u_slide.u_sum_re.u_macro.clk,
    dut.u_slide.u_ring.u_upper.clk, dut.u_slide.u_ring.u_lower.clk,
    dut.u_input.u_fifo.u_upper.rclk, dut.u_input.u_fifo.u_lower.rclk,
    dut.u_input.u_fifo.u_upper.wclk, dut.u_input.u_fifo.u_lower.wclk
  };

  assign pin_enable = {
    dut.g_lane[1].u_solver.u_copy_b.u_macro.ren_in, dut.g_lane[1].u_solver.u_copy_b.u_macro.wen_in,
    dut.g_lane[1].u_solver.u_copy_a.u_macro.ren_in, dut.g_lane[1].u_solver.u_copy_a.u_macro.wen_in,
    dut.g_lane[0].u_solver.u_copy_b.u_macro.ren_in, dut.g_lane[0].u_solver.u_copy_b.u_macro.wen_in,
    dut.g_lane[0].u_solver.u_copy_a.u_macro.ren_in, dut.g_lane[0].u_solver.u_copy_a.u_macro.wen_in,
    dut.u_slide.u_sum_im.u_macro.ce_in, dut.u_slide.u_sum_re.u_macro.ce_in,
    dut.u_slide.u_ring.u_upper.ce_in, dut.u_slide.u_ring.u_lower.ce_in,
    dut.u_input.u_fifo.u_upper.ren_in, dut.u_input.u_fifo.u_lower.ren_in,
    dut.u_input.u_fifo.u_upper.wen_in, dut.u_input.u_fifo.u_lower.wen_in
  };

  // count rising edges at every pin
  int edges [PINS];

  for (genvar p = 0; p < PINS; p++) begin : g_count
    always @(posedge pin_clock[p])
      edges[p]++;
  end

  // Workload case
  logic [131:0] beats [MAX_BEATS];
  logic [63:0]  expected [MAX_OUTPUTS];
  logic [31:0]  counts [2];
  int           beat_count;
  int           output_count;

  // state of the checks, sampled once a cycle in the low phase
  int           cycle = 0;
  int           checked = 0;
  bit           checking = 1'b0;
  logic [PINS-1:0] enabled = '0;
  int           rule_errors [PINS];
  int           window_edges [PINS];
  int           outputs_taken = 0;
  int           output_errors = 0;
  bit           compare_outputs = 1'b1;

  // Sample the enables after the low-phase drive, where they hold until the next rising edge,
  // and judge the edges of the cycle before.
  initial begin
    for (int p = 0; p < PINS; p++) begin
      rule_errors[p] = 0;
      window_edges[p] = 0;
    end
    forever begin
      @(negedge clk);
      #1;
      cycle++;
      checked += int'(checking);
      for (int p = 0; p < PINS; p++) begin
        if (checking && edges[p] != int'(enabled[p])) begin
          rule_errors[p]++;
          if (rule_errors[p] <= 3)
            $display("  %s: %0d rising edges in cycle %0d, port enable %0b",
                     pin_name[p], edges[p], cycle, enabled[p]);
        end
        window_edges[p] += edges[p];
        edges[p] = 0;
      end
      enabled = pin_enable;
      if (compare_outputs && out_valid && out_ready) begin
        if (outputs_taken >= output_count || out_data !== expected[outputs_taken]) begin
          output_errors++;
          if (output_errors <= 3)
            $display("  output %0d is %h, expected %h", outputs_taken, out_data,
                     expected[outputs_taken]);
        end
        outputs_taken++;
      end
    end
  end

  // Start and read an edge window just after the monitor has judged the cycle. A caller that
  // drives a port after reading waits for the next falling edge.
  task automatic clear_window();
    #2;
    for (int p = 0; p < PINS; p++)
      window_edges[p] = 0;
  endtask

  task automatic read_window(output int copy [PINS]);
    #2;
    copy = window_edges;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  task automatic finish_test(string name, bit ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Offer one beat from the low phase until a rising edge takes it.
  task automatic send_beat(int index);
    in_valid = 1'b1;
    {in_type, in_data} = beats[index];
    while (!in_ready)
      @(negedge clk);
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // Send the case from its first beat. Paced, a sample's first beat leaves one frame after the
  // last sample's first beat, and configuration beats go at once.
  int samples_sent = 0;

  task automatic send_case(bit paced);
    int next_start;
    next_start = cycle;
    samples_sent = 0;
    for (int index = 0; index < beat_count; ) begin
      if (beats[index][128]) begin
        send_beat(index);
        index++;
      end else begin
        while (paced && cycle < next_start)
          @(negedge clk);
        next_start = cycle + FRAME;
        for (int beat = 0; beat < 8; beat++)
          send_beat(index + beat);
        index += 8;
        samples_sent++;
      end
    end
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // stimulus
  int measure_edges [PINS];
  int stall_edges [PINS];
  int busy_edges [PINS];
  int scan_edges [PINS];
  int stall_ready_low;
  bit ok;

  initial begin
    $readmemh("tests/cases/workload/in.hex", beats);
    $readmemh("tests/cases/workload/out.hex", expected);
    $readmemh("tests/cases/workload/count.hex", counts);
    beat_count = int'(counts[0]);
    output_count = int'(counts[1]);
    $display("memclock: workload, %0d beats, %0d outputs", beat_count, output_count);

    // Judge the clock pins from the first reset on, because the enables are unknown before it.
    apply_reset();
    checking = 1'b1;

    // workload at one sample a frame, with a long output stall part way
    fork
      send_case(1'b1);
      begin
        wait (samples_sent == MEASURE_FIRST);
        clear_window();
        $display("memclock: counting edges over frames %0d to %0d", MEASURE_FIRST,
                 MEASURE_FIRST + MEASURE_FRAMES - 1);
        wait_cycles(MEASURE_FRAMES * FRAME);
        read_window(measure_edges);

        wait (samples_sent == STALL_AFTER);
        $display("memclock: output stall of %0d cycles at cycle %0d", STALL_CYCLES, cycle);
        out_ready = 1'b0;
        wait_cycles(STALL_CYCLES - STALL_QUIET);
        clear_window();
        stall_ready_low = 0;
        for (int step = 0; step < STALL_QUIET; step++) begin
          wait_cycles(1);
          stall_ready_low += int'(!in_ready);
        end
        read_window(stall_edges);
        wait_cycles(1);
        out_ready = 1'b1;
      end
    join

    // every port is used and its edges per frame are printed
    ok = 1'b1;
    for (int p = 0; p < PINS; p++) begin
      $display("  %s %6d rising edges, %6.2f a frame", padded(pin_name[p], 20), measure_edges[p],
               real'(measure_edges[p]) / MEASURE_FRAMES);
      if (measure_edges[p] == 0)
        ok = 1'b0;
    end
    finish_test("every memory port is clocked on the workload", ok);

    ok = stall_ready_low == STALL_QUIET;
    for (int p = 0; p < PINS; p++)
      if (stall_edges[p] != 0) begin
        $display("  %s: %0d rising edges late in the stall", pin_name[p], stall_edges[p]);
        ok = 1'b0;
      end
    if (stall_ready_low != STALL_QUIET)
      $display("  in_ready high in %0d of the last %0d stall cycles", STALL_QUIET - stall_ready_low,
               STALL_QUIET);
    finish_test($sformatf("no memory clock edge in the last %0d cycles of the stall", STALL_QUIET), ok);

    for (int step = 0; step < 4000 && outputs_taken < output_count; step++)
      wait_cycles(1);
    wait_cycles(2 * FRAME);
    $display("memclock: %0d outputs taken, %0d wrong", outputs_taken, output_errors);
    finish_test("outputs match the workload", outputs_taken == output_count && output_errors == 0);

    // scan shift in the middle of gapless traffic
    compare_outputs = 1'b0;
    apply_reset();
    fork
      send_case(1'b0);
      begin
        wait_cycles(BUSY_CYCLES);
        clear_window();
        wait_cycles(SCAN_WINDOW);
        read_window(busy_edges);
        wait_cycles(1);
        ok = 1'b1;
        for (int p = 0; p < PINS; p++)
          if (busy_edges[p] == 0) begin
            $display("  %s: no rising edge before the shift", pin_name[p]);
            ok = 1'b0;
          end
        // Turn the design's assertions off, because the shift loads every gated register bank
        // and leaves the control state meaningless.
        $assertoff;
        $display("memclock: scan shift of %0d cycles at cycle %0d", SCAN_WINDOW, cycle);
        scan_en = 1'b1;
        clear_window();
        for (int step = 0; step < SCAN_WINDOW; step++) begin
          scan_in = 16'($urandom);
          wait_cycles(1);
        end
        read_window(scan_edges);
        wait_cycles(1);
        for (int p = 0; p < PINS; p++)
          if (scan_edges[p] != 0) begin
            $display("  %s: %0d rising edges with scan_en high", pin_name[p], scan_edges[p]);
            ok = 1'b0;
          end
        scan_en = 1'b0;
        scan_in = '0;
        finish_test("no memory clock edge with scan_en high, every port busy before", ok);
        wait_cycles(FRAME);
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    in_valid = 1'b0;
    wait_cycles(2);

    // edges against the enables over the whole run
    ok = 1'b1;
    for (int p = 0; p < PINS; p++)
      if (rule_errors[p] != 0) begin
        $display("  %s: %0d cycles break the rule", pin_name[p], rule_errors[p]);
        ok = 1'b0;
      end
    $display("memclock: %0d cycles checked", checked);
    finish_test("each memory clock pin rises in the cycles its port is enabled, and only then", ok);

    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

  // watchdog
  initial begin
    wait_cycles(200000);
    $display("FAIL watchdog at cycle %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
