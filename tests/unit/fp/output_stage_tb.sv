// Output stage testbench

module output_stage_tb;

  localparam int LANES = hbf_pkg::LANES;
  localparam int PROGRAM = 100;
  localparam int SPACING = 64;
  localparam int LIMIT = 60;
  localparam int ENTRIES = 4;
  localparam int SHOWN = 10;
  localparam int WATCHDOG = 400000;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   rst_early = 1'b1;
  logic [LANES-1:0]       copy_valid = '0;
  logic [LANES-1:0][2:0]  copy_index = '0;
  logic [LANES-1:0][63:0] copy_w = '0;
  logic [LANES-1:0][63:0] copy_s = '0;
  logic [LANES-1:0][31:0] copy_r = '0;
  logic                   reserve = 1'b0;
  logic                   output_room;
  logic                   out_valid;
  logic                   out_ready = 1'b0;
  logic [63:0]            out_data;

  hbf_output_stage #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst         (rst),
    .rst_early   (rst_early),
    .scan_en     (1'b0),
    .copy_valid  (copy_valid),
    .copy_index  (copy_index),
    .copy_w      (copy_w),
    .copy_s      (copy_s),
    .copy_r      (copy_r),
    .reserve     (reserve),
    .output_room (output_room),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data)
  );

  // Stop the clock at the end so that the simulation runs out of events
  // and the summary stays the last line.
  bit running = 1'b1;

  initial
    while (running)
      #1 clk = !clk;

  // A window line holds r, w'_0 to w'_7, s_0 to s_7 and z, so word 0 is the
  // highest of each packed array.
  typedef struct packed {
    logic [31:0]      r;
    logic [7:0][63:0] w;
    logic [7:0][63:0] s;
    logic [63:0]      z;
  } window_t;

  typedef struct {
    int window;
    int lane;
    int copy_start;
  } flight_t;

  window_t windows [$];
  flight_t flights [$];
  logic [63:0] expected [$];
  int      passed = 0;
  int      failed = 0;
  int      discarded = 0;

  task automatic load(input string path);
    int      file;
    string   text;
    window_t value;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("output stage: cannot open %s", path);
      return;
    end
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", value) == 1)
        windows.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic fail(input string text);
    failed++;
    if (failed <= SHOWN)
      $display("output stage: %s", text);
  endtask

  // Plan the traffic. The output is free at first, then random, with a long
  // stall and a reset while results wait and one window is in flight.
  int stall_start;
  int stall_end;
  int reset_window;
  bit reset_done;

  function automatic logic ready_for(input int cycle, input int granted);
    if (granted < 200)
      return 1'b1;
    if (cycle >= stall_start && cycle < stall_end)
      return 1'b0;
    if (granted >= reset_window && !reset_done)
      return 1'b0;
    return 1'($urandom_range(0, 2) != 0);
  endfunction

  task automatic run();
    string       path;
    int          cycle;
    int          granted;
    int          next_lane;
    int          last_grant;
    int          last_copy;
    int          latency_min;
    int          latency_max;
    int          reset_cycles;
    int          transfers;
    int          held_peak;
    logic        waiting;
    logic [63:0] waiting_data;
    logic        reset_wanted;

    if (!$value$plusargs("vectors=%s", path))
      path = "output_stage.hex";
    load(path);
    $display("output stage: %0d windows from %s, LANES = %0d", windows.size(), path, LANES);
    if (windows.size() < 400) begin
      fail("too few windows to run the traffic plan");
      return;
    end

    cycle        = 0;
    granted      = 0;
    next_lane    = 0;
    last_grant   = -SPACING;
    last_copy    = -1;
    latency_min  = 1 << 30;
    latency_max  = 0;
    reset_cycles = 6;
    reset_done   = 1'b0;
    transfers    = 0;
    held_peak    = 0;
    waiting      = 1'b0;
    waiting_data = '0;
    stall_start  = 0;
    stall_end    = 0;
    reset_window = windows.size() - 150;

    while (granted < windows.size() || flights.size() != 0 || expected.size() != 0) begin
      @(negedge clk);
      cycle++;
      if (cycle > WATCHDOG) begin
        fail($sformatf("watchdog after %0d cycles, %0d results still expected", cycle, expected.size()));
        break;
      end

      // Check reset, hold rules and the transfer at the coming edge
      out_ready = rst_early ? 1'($urandom) : ready_for(cycle, granted);
      if (rst && out_valid)
        fail($sformatf("out_valid high in reset, cycle %0d", cycle));
      if (waiting && !rst_early && !rst) begin
        if (!out_valid)
          fail($sformatf("out_valid fell before the output was taken, cycle %0d", cycle));
        else if (out_data !== waiting_data)
          fail($sformatf("out_data changed while waiting, cycle %0d", cycle));
      end
      if (out_valid && out_ready) begin
        transfers++;
        if (expected.size() == 0) begin
          fail($sformatf("unexpected output %016x, cycle %0d", out_data, cycle));
        end else begin
          logic [63:0] want = expected.pop_front();
          if (out_data === want)
            passed++;
          else
            fail($sformatf("output %0d is %016x, expected %016x", transfers, out_data, want));
        end
      end
      waiting      = out_valid && !out_ready;
      waiting_data = out_data;

      // Measure from the last copy to the write into the output buffer
      if (dut.result_ready && last_copy >= 0) begin
        int latency = cycle - last_copy;
        latency_min = latency < latency_min ? latency : latency_min;
        latency_max = latency > latency_max ? latency : latency_max;
        if (latency > LIMIT)
          fail($sformatf("result %0d cycles after its last copy", latency));
        last_copy = -1;
      end

      if (expected.size() > held_peak)
        held_peak = expected.size();
      if (expected.size() > ENTRIES)
        fail($sformatf("%0d results held, cycle %0d", expected.size(), cycle));

      // Reset while results wait, dropping the windows in flight as the solver would
      reset_wanted = !reset_done && granted >= reset_window && expected.size() == ENTRIES
                     && flights.size() == 1;
      rst = rst_early;
      if (reset_wanted || (rst_early && reset_cycles > 0)) begin
        if (!rst_early) begin
          $display("output stage: reset in cycle %0d with %0d results held and %0d in flight",
                   cycle, expected.size() - flights.size(), flights.size());
          discarded += expected.size();
          expected.delete();
          flights.delete();
          reset_done = 1'b1;
        end
        rst_early = 1'b1;
        reset_cycles--;
      end else begin
        rst_early    = 1'b0;
        reset_cycles = 6;
      end

      // Drive the copy, with garbage on idle lanes
      copy_valid = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        copy_index[lane] = 3'($urandom);
        copy_w[lane]     = {$urandom, $urandom};
        copy_s[lane]     = {$urandom, $urandom};
        copy_r[lane]     = $urandom;
      end
      if (flights.size() != 0 && cycle >= flights[0].copy_start) begin
        int step = cycle - flights[0].copy_start;
        int lane = flights[0].lane;
        window_t window = windows[flights[0].window];
        copy_valid[lane] = 1'b1;
        copy_index[lane] = 3'(step);
        copy_w[lane]     = window.w[7 - step];
        copy_s[lane]     = window.s[7 - step];
        copy_r[lane]     = window.r;
        if (step == 7) begin
          last_copy = cycle;
          void'(flights.pop_front());
        end
      end

      // Grant a program as the solver control would
      reserve = 1'b0;
      if (!rst_early && !rst && granted < windows.size() && output_room
          && cycle - last_grant >= SPACING) begin
        reserve = 1'b1;
        flights.push_back('{window: granted, lane: next_lane, copy_start: cycle + PROGRAM - 8});
        expected.push_back(windows[granted].z);
        granted++;
        next_lane  = (next_lane + 1) % LANES;
        last_grant = cycle;
        if (granted == 400) begin
          stall_start = cycle;
          stall_end   = cycle + 3000;
        end
        if (granted % 100 == 0)
          $display("output stage: %0d windows granted, %0d outputs checked, %0d failed",
                   granted, passed, failed);
      end
    end

    $display("output stage: %0d outputs taken, %0d discarded by the reset, %0d results held at most",
             transfers, discarded, held_peak);
    $display("output stage: %0d to %0d cycles from the last copy to the output buffer",
             latency_min, latency_max);
    if (!reset_done)
      fail("the reset was never applied");
    if (passed + discarded != windows.size())
      fail($sformatf("%0d outputs checked and %0d discarded of %0d windows",
                     passed, discarded, windows.size()));
  endtask

  initial begin
    run();
    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

endmodule
