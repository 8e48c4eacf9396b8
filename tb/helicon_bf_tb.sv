// helicon-bf top-level testbench

`timescale 1ns/1ps

module helicon_bf_tb;

  localparam int MAX_BEATS   = 8192;
  localparam int MAX_SAMPLES = MAX_BEATS / 8;
  localparam int MAX_OUTPUTS = 4096;

  typedef enum int {CONFIG_BEAT, FIRST_BEAT, MIDDLE_BEAT, LAST_BEAT} beat_kind_t;
  typedef enum int {INPUT_GAPLESS, INPUT_PACED, INPUT_GAPS, INPUT_RANDOM} input_mode_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  // Ports
  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         in_valid  = 1'b0;
  logic         in_ready;
  logic         in_type   = 1'b0;
  logic [127:0] in_data   = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [63:0]  out_data;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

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

  // Run settings
  string test_name       = "";
  string first_case      = "";
  int    seed            = 1;
  int    sample_period   = 128;
  int    expect_interval = 128;
  int    cycle_limit     = 0;
  int    idle_limit      = 0;
  real   period_ns       = 0.8928;

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8928;
    end
    forever begin
      /* verilator lint_off ZERODLY */
      #(period_ns / 2.0);
      /* verilator lint_on ZERODLY */
      clk = ~clk;
    end
  end

  // Cases
  logic [131:0] beat_mem_0 [MAX_BEATS];
  logic [131:0] beat_mem_1 [MAX_BEATS];
  logic [67:0]  out_mem_0  [MAX_OUTPUTS];
  logic [67:0]  out_mem_1  [MAX_OUTPUTS];
  logic [31:0]  count_mem  [2];

  string      case_name     [2] = '{"", ""};
  int         case_beats    [2] = '{0, 0};
  int         case_outputs  [2] = '{0, 0};
  int         case_samples  [2] = '{0, 0};
  int         case_lines    [2] = '{0, 0};
  beat_kind_t beat_kind     [2][MAX_BEATS];
  int         beat_sample   [2][MAX_BEATS];
  int         window_sample [2][MAX_OUTPUTS];
  int         window_line   [2][MAX_OUTPUTS];

  // Monitor state
  int   cycle                      = 0;
  int   low_run                    = 0;
  int   high_run                   = 0;
  int   last_low_run               = 0;
  bit   in_reset                   = 1'b0;
  bit   ready_seen                 = 1'b0;
  bit   stream_active              = 1'b0;
  int   active_slot                = 0;
  int   stream_accepted            = 0;
  int   stream_outputs             = 0;
  int   stream_first_accept_cycle  = 0;
  int   last_accept_cycle          = 0;
  int   last_handshake_cycle       = 0;
  bit   have_last_accept           = 1'b0;
  int   last_sample_accept_cycle   = 0;
  int   sample_accept_cycle [MAX_SAMPLES];
  int   load_cycle          [MAX_OUTPUTS];
  bit   previous_out_valid         = 1'b0;
  bit   previous_out_ready         = 1'b0;
  bit   previous_out_taken         = 1'b0;
  logic [63:0] previous_out_data   = '0;
  int   backpressure_run           = 0;
  int   backpressure_longest       = 0;
  int   errors                     = 0;
  int   first_error_cycle          = 0;
  bit   concluded                  = 1'b0;

  // Driver state
  input_mode_t input_mode          = INPUT_GAPLESS;
  ready_mode_t ready_mode          = READY_HIGH;
  bit   input_hold                 = 1'b0;
  bit   offering                   = 1'b0;
  int   offer_index                = 0;
  int   offer_percent              = 100;
  int   ready_percent              = 100;
  bit   have_first_offer           = 1'b0;
  int   first_offer_cycle          = 0;
  int   gap_extra                  = 0;
  logic [31:0] random_state        = 32'h1;

  // Pseudo-random numbers
  // The bench keeps its own xorshift generator so that a run repeats exactly
  // whatever the simulator does to $urandom.
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // Case access
  function automatic logic [131:0] beat_word(int slot, int index);
    return (slot == 0) ? beat_mem_0[index] : beat_mem_1[index];
  endfunction

  function automatic logic [63:0] expected_output(int slot, int index);
    return (slot == 0) ? out_mem_0[index][63:0] : out_mem_1[index][63:0];
  endfunction

  // Errors and verdict
  function automatic void fail(string message);
    if (errors < 10 && !concluded) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
    if (errors == 0) begin
      first_error_cycle = cycle;
    end
    errors++;
  endfunction

  // Print the verdict once, because $finish lets the calling process run on
  // until its next wait.
  function automatic void conclude();
    if (concluded) begin
      return;
    end
    concluded = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic string status();
    return $sformatf("%0d of %0d beats accepted, %0d of %0d outputs taken",
                     stream_accepted, case_beats[active_slot], stream_outputs, case_outputs[active_slot]);
  endfunction

  // Line tracking
  // Follow the interface rules for configuration and lines to find the sample
  // that completes each window, then compare the count with the case's own.
  function automatic void analyse_case(int slot);
    logic [131:0] word;
    int shadow_k;
    int shadow_n;
    bit in_line;
    int line_k;
    int line_n;
    int position;
    int beat_in_sample;
    int samples;
    int outputs;
    int lines;

    shadow_k = 2;
    shadow_n = 256;
    in_line = 1'b0;
    line_k = 0;
    line_n = 0;
    position = 0;
    beat_in_sample = 0;
    samples = 0;
    outputs = 0;
    lines = 0;

    for (int i = 0; i < case_beats[slot]; i++) begin
      word = beat_word(slot, i);
      beat_sample[slot][i] = samples;
      if (word[128]) begin
        beat_kind[slot][i] = CONFIG_BEAT;
        shadow_k = (word[34:32] > 3'd4) ? 4 : int'(word[34:32]);
        shadow_n = (word[63:48] == 16'd0) ? 65536 : int'(word[63:48]);
      end else if (beat_in_sample < 7) begin
        beat_kind[slot][i] = (beat_in_sample == 0) ? FIRST_BEAT : MIDDLE_BEAT;
        beat_in_sample++;
      end else begin
        beat_kind[slot][i] = LAST_BEAT;
        if (!in_line) begin
          in_line = 1'b1;
          line_k = shadow_k;
          line_n = shadow_n;
          position = 0;
        end
        if (position >= 2 * line_k) begin
          if (outputs < MAX_OUTPUTS) begin
            window_sample[slot][outputs] = samples;
            window_line[slot][outputs] = lines;
          end
          outputs++;
        end
        position++;
        if (position == line_n) begin
          in_line = 1'b0;
          lines++;
        end
        samples++;
        beat_in_sample = 0;
      end
    end

    if (in_line) begin
      lines++;
    end
    case_samples[slot] = samples;
    case_lines[slot] = lines;

    if (beat_in_sample != 0) begin
      fail($sformatf("case %s ends inside a sample", case_name[slot]));
    end
    if (samples > MAX_SAMPLES || outputs > MAX_OUTPUTS) begin
      fail($sformatf("case %s is larger than the bench holds", case_name[slot]));
    end
    if (outputs != case_outputs[slot]) begin
      fail($sformatf("case %s: count.hex gives %0d outputs, its lines give %0d",
                     case_name[slot], case_outputs[slot], outputs));
    end
  endfunction

  // Case loading
  task automatic load_case(int slot, string name);
    string folder;
    logic [131:0] word;
    logic [67:0] result;

    folder = {"tests/cases/", name, "/"};
    case_name[slot] = name;
    count_mem[0] = '1;
    count_mem[1] = '1;
    $readmemh({folder, "count.hex"}, count_mem);
    if (count_mem[0] == '1 || count_mem[1] == '1) begin
      fail($sformatf("cannot read %scount.hex", folder));
      conclude();
      return;
    end
    if (count_mem[0] == 0 || count_mem[0] >= MAX_BEATS || count_mem[1] >= MAX_OUTPUTS) begin
      fail($sformatf("%scount.hex gives %0d beats and %0d outputs, outside the bench's limits",
                     folder, count_mem[0], count_mem[1]));
      conclude();
      return;
    end
    case_beats[slot] = int'(count_mem[0]);
    case_outputs[slot] = int'(count_mem[1]);

    // Fill with a marker that no file line can hold, then read
    for (int i = 0; i < MAX_BEATS; i++) begin
      if (slot == 0) beat_mem_0[i] = '1;
      else beat_mem_1[i] = '1;
    end
    for (int i = 0; i < MAX_OUTPUTS; i++) begin
      if (slot == 0) out_mem_0[i] = '1;
      else out_mem_1[i] = '1;
    end
    if (slot == 0) begin
      $readmemh({folder, "in.hex"}, beat_mem_0);
      $readmemh({folder, "out.hex"}, out_mem_0);
    end else begin
      $readmemh({folder, "in.hex"}, beat_mem_1);
      $readmemh({folder, "out.hex"}, out_mem_1);
    end

    // Check line counts against count.hex
    for (int i = 0; i <= case_beats[slot]; i++) begin
      word = beat_word(slot, i);
      if (i < case_beats[slot] && word[131:129] != 3'd0) begin
        fail($sformatf("%sin.hex has %0d lines, count.hex says %0d", folder, i, case_beats[slot]));
        conclude();
        return;
      end
      if (i == case_beats[slot] && word[131:128] != 4'hF) begin
        fail($sformatf("%sin.hex has more lines than count.hex says (%0d)", folder, case_beats[slot]));
        conclude();
        return;
      end
    end
    for (int i = 0; i <= case_outputs[slot]; i++) begin
      result = (slot == 0) ? out_mem_0[i] : out_mem_1[i];
      if (i < case_outputs[slot] && result[67:64] != 4'h0) begin
        fail($sformatf("%sout.hex has %0d lines, count.hex says %0d", folder, i, case_outputs[slot]));
        conclude();
        return;
      end
      if (i == case_outputs[slot] && result[67:64] != 4'hF) begin
        fail($sformatf("%sout.hex has more lines than count.hex says (%0d)", folder, case_outputs[slot]));
        conclude();
        return;
      end
    end

    analyse_case(slot);
    $display("case %s: %0d beats, %0d samples in %0d lines, %0d outputs",
             name, case_beats[slot], case_samples[slot], case_lines[slot], case_outputs[slot]);
    if (errors != 0) begin
      conclude();
    end
  endtask

  // Monitor
  // Every check samples the ports at the rising edge, before the design
  // updates them. cycle is the number of that edge.
  always @(posedge clk) begin : monitor
    bit beat_taken;
    bit output_taken;
    bit fresh;
    int index;

    cycle++;

    // Follow rst_n as the synchronizer sees it
    if (!rst_n) begin
      low_run++;
      high_run = 0;
      ready_seen = 1'b0;
    end else begin
      if (low_run > 0) begin
        last_low_run = low_run;
      end
      low_run = 0;
      high_run++;
    end

    // The block is certainly in reset from the fifth edge that samples rst_n
    // low up to the third edge that samples it high again.
    in_reset = (!rst_n && low_run >= 5) || (rst_n && high_run <= 3 && last_low_run >= 4);

    if (in_reset && in_ready) begin
      fail("in_ready is high while the block is in reset");
    end
    if (in_reset && out_valid) begin
      fail("out_valid is high while the block is in reset");
    end

    // Check that in_ready rises three to four cycles after release
    if (rst_n && (high_run == 4 || high_run == 5) && in_ready) begin
      ready_seen = 1'b1;
    end
    if (rst_n && high_run == 5 && last_low_run >= 4 && !ready_seen) begin
      fail("in_ready did not rise within four cycles of rst_n rising");
    end

    beat_taken = in_valid && in_ready;
    output_taken = out_valid && out_ready;

    // Record accepted beats
    if (beat_taken && stream_active) begin
      index = stream_accepted;
      if (!offering || offer_index != index) begin
        fail($sformatf("bench lost track of the input stream at beat %0d", index));
      end
      if (index == 0) begin
        stream_first_accept_cycle = cycle;
      end
      if (beat_kind[active_slot][index] == LAST_BEAT) begin
        sample_accept_cycle[beat_sample[active_slot][index]] = cycle;
        last_sample_accept_cycle = cycle;
        have_last_accept = 1'b1;
      end
      stream_accepted++;
      last_accept_cycle = cycle;
      last_handshake_cycle = cycle;
    end

    // Note where each output was loaded, one edge before it is first seen
    fresh = out_valid && (!previous_out_valid || previous_out_taken);
    if (fresh && stream_active && stream_outputs < MAX_OUTPUTS) begin
      load_cycle[stream_outputs] = cycle - 1;
    end

    // Check that a waiting output holds
    if (stream_active && rst_n && high_run >= 5 && previous_out_valid && !previous_out_ready) begin
      if (!out_valid) begin
        fail($sformatf("out_valid fell before output %0d was taken", stream_outputs));
      end else if (out_data != previous_out_data) begin
        fail($sformatf("out_data changed from %016h to %016h while output %0d waited",
                       previous_out_data, out_data, stream_outputs));
      end
    end

    // Compare taken outputs
    if (output_taken && stream_active && !in_reset) begin
      if (stream_outputs >= case_outputs[active_slot]) begin
        fail($sformatf("extra output %016h after the %0d outputs of case %s",
                       out_data, case_outputs[active_slot], case_name[active_slot]));
      end else if (out_data != expected_output(active_slot, stream_outputs)) begin
        fail($sformatf("output %0d of case %s is %016h, expected %016h",
                       stream_outputs, case_name[active_slot], out_data,
                       expected_output(active_slot, stream_outputs)));
      end
      stream_outputs++;
      last_handshake_cycle = cycle;
      if (stream_outputs % 64 == 0) begin
        $display("cycle %0d: %0d of %0d outputs of %s checked",
                 cycle, stream_outputs, case_outputs[active_slot], case_name[active_slot]);
      end
    end

    // Measure back-pressure
    if (rst_n && high_run >= 5 && in_valid && !in_ready) begin
      backpressure_run++;
      if (backpressure_run > backpressure_longest) begin
        backpressure_longest = backpressure_run;
      end
    end else begin
      backpressure_run = 0;
    end

    previous_out_valid = out_valid;
    previous_out_ready = out_ready;
    previous_out_taken = output_taken;
    previous_out_data = out_data;

    // Watchdogs
    if (stream_active && cycle - last_handshake_cycle > idle_limit) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, %s", idle_limit, status()));
      conclude();
    end
    if (cycle_limit > 0 && cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run reached %0d cycles, %s", cycle_limit, status()));
      conclude();
    end

    // Stop soon after the first error
    if (errors > 0 && (errors >= 5 || cycle >= first_error_cycle + 64)) begin
      conclude();
    end
  end

  // Input pacing
  function automatic int draw_gap();
    int choice;
    choice = random_below(8);
    if (choice < 3) return 0;
    if (choice < 7) return random_below(sample_period);
    return random_below(4 * sample_period);
  endfunction

  function automatic bit may_offer(int index);
    beat_kind_t kind;
    int next_edge;

    kind = beat_kind[active_slot][index];
    next_edge = cycle + 1;
    case (input_mode)
      INPUT_GAPLESS: begin
        return 1'b1;
      end
      INPUT_PACED: begin
        if (kind == FIRST_BEAT && have_first_offer && next_edge < first_offer_cycle + sample_period) return 1'b0;
        if (kind == LAST_BEAT && have_last_accept && next_edge < last_sample_accept_cycle + sample_period) return 1'b0;
        return 1'b1;
      end
      INPUT_GAPS: begin
        if (kind == FIRST_BEAT) begin
          return !have_first_offer || next_edge >= first_offer_cycle + sample_period + gap_extra;
        end
        if (kind == LAST_BEAT && have_last_accept && next_edge < last_sample_accept_cycle + sample_period) return 1'b0;
        return random_below(100) < 75;
      end
      default: begin
        return random_below(100) < offer_percent;
      end
    endcase
  endfunction

  // Driver
  // Inputs change only at the falling edge, from the state the monitor
  // recorded at the rising edge before.
  function automatic void drive_cycle();
    logic [131:0] word;
    logic [31:0] junk;

    if (offering && stream_accepted > offer_index) begin
      offering = 1'b0;
    end
    if (input_hold) begin
      offering = 1'b0;
    end
    if (!offering && !input_hold && stream_active && stream_accepted < case_beats[active_slot]
        && may_offer(stream_accepted)) begin
      offering = 1'b1;
      offer_index = stream_accepted;
      if (beat_kind[active_slot][offer_index] == FIRST_BEAT) begin
        have_first_offer = 1'b1;
        first_offer_cycle = cycle + 1;
        gap_extra = draw_gap();
      end
    end

    // Drive junk while no beat is offered
    if (offering) begin
      word = beat_word(active_slot, offer_index);
      in_valid = 1'b1;
      in_type = word[128];
      in_data = word[127:0];
    end else begin
      in_valid = 1'b0;
      junk = random_word();
      in_type = junk[0];
      in_data = {random_word(), random_word(), random_word(), random_word()};
    end

    case (ready_mode)
      READY_HIGH: out_ready = 1'b1;
      READY_LOW: out_ready = 1'b0;
      default: out_ready = random_below(100) < ready_percent;
    endcase
  endfunction

  task automatic tick();
    @(negedge clk);
    drive_cycle();
  endtask

  task automatic run_for(int cycles);
    repeat (cycles) tick();
  endtask

  function automatic void start_stream(int slot);
    active_slot = slot;
    stream_active = 1'b1;
    stream_accepted = 0;
    stream_outputs = 0;
    offering = 1'b0;
    have_first_offer = 1'b0;
    have_last_accept = 1'b0;
    last_handshake_cycle = cycle;
    $display("cycle %0d: stream %s begins", cycle, case_name[slot]);
  endfunction

  // Reset pulse
  // Lower rst_n for exactly four rising edges. The old stream goes on for the
  // first three, in_valid is low at the fourth, and the next stream offers its
  // first beat from the cycle in which rst_n rises.
  task automatic pulse_reset(int next_slot, input_mode_t next_input, ready_mode_t next_ready);
    $display("cycle %0d: rst_n falls, %s", cycle, status());
    rst_n = 1'b0;
    tick();
    tick();
    input_hold = 1'b1;
    tick();
    @(negedge clk);
    rst_n = 1'b1;
    input_hold = 1'b0;
    input_mode = next_input;
    ready_mode = next_ready;
    start_stream(next_slot);
    drive_cycle();
  endtask

  // Stream completion
  // Wait for every beat and output, then long enough for one more window to
  // come out, with out_ready high, so that an extra output is seen.
  task automatic finish_stream();
    int tail_end;

    while (stream_accepted < case_beats[active_slot] || stream_outputs < case_outputs[active_slot]) begin
      tick();
    end
    ready_mode = READY_HIGH;
    tail_end = last_accept_cycle + 6 * expect_interval + 64;
    if (tail_end < cycle + 64) begin
      tail_end = cycle + 64;
    end
    while (cycle < tail_end) begin
      tick();
    end
    $display("cycle %0d: stream %s complete, %s", cycle, case_name[active_slot], status());
  endtask

  // Latency of every window
  function automatic void measure_latency(output int first, output int worst);
    int latency;
    int differing;
    int example;

    first = 0;
    worst = 0;
    differing = 0;
    example = 0;
    for (int j = 0; j < case_outputs[active_slot]; j++) begin
      latency = load_cycle[j] - sample_accept_cycle[window_sample[active_slot][j]];
      if (j == 0) begin
        first = latency;
      end
      if (latency > worst) begin
        worst = latency;
      end
      if (latency <= 0) begin
        fail($sformatf("output %0d appeared %0d cycles after its last beat", j, latency));
      end
      if (latency != first) begin
        if (differing == 0) begin
          example = j;
        end
        differing++;
      end
    end
    if (differing > 0) begin
      fail($sformatf("%0d windows differ from the first window's latency of %0d cycles (window %0d: %0d)",
                     differing, first, example,
                     load_cycle[example] - sample_accept_cycle[window_sample[active_slot][example]]));
    end
  endfunction

  // Tests
  task automatic run_workload();
    int first;
    int worst;
    int shortest;
    int longest;
    int interval;
    int outputs;

    finish_stream();
    outputs = case_outputs[active_slot];
    if (outputs < 4) begin
      fail($sformatf("case %s has too few outputs to measure an interval", case_name[active_slot]));
      return;
    end

    // Take the interval over the second half of the line
    shortest = 0;
    longest = 0;
    for (int j = outputs / 2; j < outputs; j++) begin
      if (window_line[active_slot][j] == window_line[active_slot][j - 1]) begin
        interval = load_cycle[j] - load_cycle[j - 1];
        if (shortest == 0 || interval < shortest) shortest = interval;
        if (interval > longest) longest = interval;
      end
    end
    if (shortest != expect_interval || longest != expect_interval) begin
      fail($sformatf("output interval is %0d to %0d cycles, expected %0d", shortest, longest, expect_interval));
    end
    measure_latency(first, worst);
    $display("FIGURE output_interval_cycles %0d", longest);
    $display("FIGURE window_latency_cycles %0d", worst);
    if (worst > 5 * expect_interval) begin
      fail($sformatf("window latency of %0d cycles exceeds %0d", worst, 5 * expect_interval));
    end
  endtask

  task automatic run_stalls();
    // Stall the output until the FIFO is full
    run_for(40 * expect_interval);
    $display("cycle %0d: in_ready stayed low for up to %0d cycles, %s", cycle, backpressure_longest, status());
    if (backpressure_longest < 500) begin
      fail($sformatf("in_ready stayed low for only %0d cycles while out_ready was low", backpressure_longest));
    end

    // Mix random gaps and random out_ready
    input_mode = INPUT_RANDOM;
    offer_percent = 60;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    run_for(20 * expect_interval);

    // Stall again
    input_mode = INPUT_GAPLESS;
    ready_mode = READY_LOW;
    run_for(24 * expect_interval);
    $display("cycle %0d: second stall released, %s", cycle, status());

    // Finish with random traffic
    input_mode = INPUT_RANDOM;
    offer_percent = 70;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    while (stream_accepted < case_beats[active_slot]) begin
      tick();
    end
    finish_stream();
  endtask

  task automatic run_gaps();
    int first;
    int worst;

    finish_stream();
    measure_latency(first, worst);
    $display("window latency %0d cycles for all %0d windows, worst %0d",
             first, case_outputs[active_slot], worst);
    if (worst > 5 * expect_interval) begin
      fail($sformatf("window latency of %0d cycles exceeds %0d", worst, 5 * expect_interval));
    end
  endtask

  task automatic run_reset();
    // Wait for the first output, then hold the next one
    while (stream_outputs == 0) begin
      tick();
      if (stream_accepted == case_beats[active_slot]) begin
        fail($sformatf("case %s was sent before its first output came", case_name[active_slot]));
        return;
      end
    end
    ready_mode = READY_LOW;

    // Reset in the middle of a sample while an output waits
    while (!(previous_out_valid && !previous_out_ready && offering
             && beat_kind[active_slot][offer_index] == MIDDLE_BEAT)) begin
      tick();
      if (stream_accepted == case_beats[active_slot]) begin
        fail($sformatf("case %s was sent before a second output waited", case_name[active_slot]));
        return;
      end
    end
    pulse_reset(1, INPUT_GAPLESS, READY_HIGH);
    finish_stream();
  endtask

  task automatic run_reset_cycles();
    int offsets [12] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 40, 1150};

    foreach (offsets[i]) begin
      while (stream_accepted == 0) begin
        tick();
      end
      while (cycle < stream_first_accept_cycle + offsets[i]) begin
        tick();
      end
      pulse_reset((i == $size(offsets) - 1) ? 1 : 0, INPUT_GAPLESS, READY_HIGH);
    end
    finish_stream();
  endtask

  // Scenario
  task automatic run_test();
    string second_case;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", first_case));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sample_period=%d", sample_period));
    void'($value$plusargs("expect_interval=%d", expect_interval));
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 32'h1;
    end

    // Choose the cases
    second_case = "";
    case (test_name)
      "workload": begin
        if (first_case == "") first_case = "workload";
        input_mode = INPUT_PACED;
      end
      "lines", "range", "short", "singular", "eps": begin
        if (first_case == "") first_case = test_name;
      end
      "stalls": begin
        if (first_case == "") first_case = "stress";
        ready_mode = READY_LOW;
      end
      "gaps": begin
        if (first_case == "") first_case = "stress";
        input_mode = INPUT_GAPS;
      end
      "reset": begin
        if (first_case == "") first_case = "reset_a";
        second_case = "reset_b";
        input_mode = INPUT_PACED;
      end
      "reset_cycles": begin
        if (first_case == "") first_case = "reset_a";
        second_case = "reset_b";
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        conclude();
        return;
      end
    endcase
    $display("test %s, seed %0d, sample period %0d, expected interval %0d, clock %0.4f ns",
             test_name, seed, sample_period, expect_interval, period_ns);

    load_case(0, first_case);
    if (second_case != "" && !concluded) begin
      load_case(1, second_case);
    end
    if (concluded) begin
      return;
    end

    // Set the watchdogs
    idle_limit = 8000 + 8 * ((sample_period > expect_interval) ? sample_period : expect_interval);
    if (!$value$plusargs("timeout_cycles=%d", cycle_limit)) begin
      cycle_limit = 40000 + 4 * (case_samples[0] + case_samples[1])
                    * ((sample_period > 256) ? sample_period : 256);
    end

    // Hold reset for eight edges, then offer the first beat as rst_n rises
    repeat (7) tick();
    @(negedge clk);
    rst_n = 1'b1;
    start_stream(0);
    drive_cycle();

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "gaps": run_gaps();
      "reset": run_reset();
      "reset_cycles": run_reset_cycles();
      default: finish_stream();
    endcase

    $display("FIGURE cycles %0d", cycle);
  endtask

  initial begin
    run_test();
    conclude();
  end

endmodule
