// Input stage testbench

module tb_input_stage;

  import hbf_pkg::*;

  typedef struct packed {
    logic         kind;
    logic [127:0] data;
  } beat_t;

  typedef struct packed {
    logic [7:0][127:0] rows;
    logic              first;
    logic [2:0]        k;
    logic [31:0]       eps;
  } sample_t;

  typedef struct packed {
    logic        first;
    logic [2:0]  k;
    logic [31:0] eps;
  } line_t;

  logic clk = 1'b0;
  bit running = 1'b1;
  logic rst_n = 1'b0;
  logic rst_early;
  logic rst;
  logic scan_en = 1'b0;
  logic in_valid = 1'b0;
  logic in_type = 1'b0;
  logic [127:0] in_data = '0;
  logic in_ready;
  logic rf_write;
  logic [2:0] rf_row;
  logic [127:0] rf_data;
  logic next_full;
  logic next_first;
  logic [2:0] next_k;
  logic [31:0] next_eps;
  logic frame_start = 1'b0;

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

  hbf_input_stage u_dut (
    .clk         (clk),
    .rst         (rst),
    .rst_early   (rst_early),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_type     (in_type),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .rf_write    (rf_write),
    .rf_row      (rf_row),
    .rf_data     (rf_data),
    .next_full   (next_full),
    .next_first  (next_first),
    .next_k      (next_k),
    .next_eps    (next_eps),
    .frame_start (frame_start)
  );

  // stimulus settings of the running test
  int valid_share = 100;
  int consume_delay_max = 0;
  int consume_stall = 0;

  // beats still to send and the reference of what they give
  beat_t   stream [$];
  sample_t expected [$];
  line_t   directed [$];

  logic [31:0]       shadow_eps;
  logic [2:0]        shadow_k;
  int                shadow_n;
  logic [31:0]       line_eps;
  logic [2:0]        line_k;
  int                line_n;
  int                beat_count;
  int                sample_index;
  logic [7:0][127:0] beat_rows;

  // what the slot has been given
  logic [7:0][127:0] captured;
  int                captured_rows = 0;
  int                consume_wait = 0;
  bit                saw_reset = 1'b0;

  // counters for the report
  int samples_checked = 0;
  int beats_accepted = 0;
  int ready_low_cycles = 0;
  int resets = 0;
  int latency_shortest = 0;
  int latency_longest = 0;
  int latency_start = -1;
  int cycle = 0;
  int last_consume = -1;
  int refill_shortest = 0;
  int refill_longest = 0;

  task automatic finish_test(string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s (%0d beats, %0d samples, %0d cycles with in_ready low, %0d resets)",
               name, beats_accepted, samples_checked, ready_low_cycles, resets);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
    consume_wait = 0;
    samples_checked = 0;
    beats_accepted = 0;
    ready_low_cycles = 0;
    resets = 0;
  endtask

  task automatic note_error(string text);
    errors++;
    if (errors < 10)
      $display("  cycle %0d: %s", cycle, text);
  endtask

  // watchdog
  initial begin
    for (int step = 0; step < 100000 && running; step++)
      #1000;
    if (running) begin
      $display("FAIL watchdog");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
  end

  // reference of the stream, beat by beat in the order of acceptance
  function automatic void model_reset();
    shadow_eps = EPS_RESET;
    shadow_k = K_RESET;
    shadow_n = int'(N_RESET);
    line_eps = EPS_RESET;
    line_k = K_RESET;
    line_n = int'(N_RESET);
    beat_count = 0;
    sample_index = 0;
    expected.delete();
  endfunction

  function automatic void model_accept(beat_t beat);
    logic [7:0] exponent;
    if (beat.kind) begin
      exponent = beat.data[30:23];
      if (beat.data[31] || exponent == 8'hFF)
        shadow_eps = EPS_RESET;
      else
        shadow_eps = exponent == 8'h00 ? 32'h0 : beat.data[31:0];
      shadow_k = beat.data[34:32] > 3'd4 ? 3'd4 : beat.data[34:32];
      shadow_n = beat.data[63:48] == 16'd0 ? 65536 : int'(beat.data[63:48]);
    end else begin
      beat_rows[beat_count] = beat.data;
      beat_count++;
      if (beat_count == 8) begin
        beat_count = 0;
        if (sample_index == 0) begin
          line_eps = shadow_eps;
          line_k = shadow_k;
          line_n = shadow_n;
        end
        expected.push_back('{rows: beat_rows, first: sample_index == 0, k: line_k, eps: line_eps});
        sample_index++;
        if (sample_index == line_n)
          sample_index = 0;
      end
    end
  endfunction

  // stream builders
  function automatic beat_t config_beat(logic [31:0] eps, logic [2:0] k, logic [15:0] n);
    beat_t beat;
    beat.kind = 1'b1;
    beat.data = {$urandom, $urandom, $urandom, $urandom};
    beat.data[31:0] = eps;
    beat.data[34:32] = k;
    beat.data[63:48] = n;
    return beat;
  endfunction

  function automatic beat_t sample_beat();
    beat_t beat;
    beat.kind = 1'b0;
    beat.data = {$urandom, $urandom, $urandom, $urandom};
    return beat;
  endfunction

  function automatic void push_samples(int count);
    for (int sample = 0; sample < count; sample++)
      for (int beat = 0; beat < 8; beat++)
        stream.push_back(sample_beat());
  endfunction

  function automatic logic [31:0] random_eps();
    case ($urandom_range(7))
      0: return 32'h8000_0000;
      1: return 32'h7F80_0000;
      2: return 32'hFF80_0000;
      3: return 32'h7FC0_0001;
      4: return $urandom_range(1) ? {9'h000, 23'($urandom)} : {9'h100, 23'($urandom)};
      5: return {1'b1, 8'($urandom_range(254, 1)), 23'($urandom)};
      default: return {1'b0, 8'($urandom_range(254, 1)), 23'($urandom)};
    endcase
  endfunction

  // random traffic: samples with configuration beats anywhere, lines of 1 to 12
  function automatic void push_random(int samples);
    for (int sample = 0; sample < samples; sample++)
      for (int beat = 0; beat < 8; beat++) begin
        while ($urandom_range(99) < 4)
          stream.push_back(config_beat(random_eps(), 3'($urandom), 16'($urandom_range(12, 1))));
        stream.push_back(sample_beat());
      end
  endfunction

  // watch the rows of the slot, then consume it
  task automatic check_slot();
    if (frame_start) begin
      frame_start = 1'b0;
      captured_rows = 0;
    end

    // rows arrive in order and the slot is full after the last
    if (captured_rows == 8 && !next_full)
      note_error("slot not full after eight rows");
    if (next_full && captured_rows != 8)
      note_error($sformatf("slot full after %0d rows", captured_rows));
    if (next_full && latency_start >= 0) begin
      latency_shortest = cycle - latency_start < latency_shortest ? cycle - latency_start : latency_shortest;
      latency_longest = cycle - latency_start > latency_longest ? cycle - latency_start : latency_longest;
      latency_start = -1;
    end
    if (rf_write) begin
      if (next_full)
        note_error("row written into a full slot");
      if (captured_rows >= 8 || rf_row != 3'(captured_rows))
        note_error($sformatf("row %0d written after %0d rows", rf_row, captured_rows));
      else
        captured[captured_rows] = rf_data;
      captured_rows++;
    end

    if (!next_full)
      return;
    if (consume_wait > 0) begin
      consume_wait--;
      return;
    end

    // compare with the reference and pulse frame_start
    if (expected.size() == 0) begin
      note_error("slot full with no sample expected");
    end else begin
      sample_t want;
      want = expected.pop_front();
      if (captured !== want.rows)
        note_error("sample rows differ");
      if (next_first !== want.first || next_k !== want.k || next_eps !== want.eps)
        note_error($sformatf("line %b/%0d/%h, expected %b/%0d/%h",
                             next_first, next_k, next_eps, want.first, want.k, want.eps));
      samples_checked++;
    end
    if (directed.size() > 0) begin
      line_t line;
      line = directed.pop_front();
      if (next_first !== line.first || next_k !== line.k || next_eps !== line.eps)
        note_error($sformatf("directed case: line %b/%0d/%h, expected %b/%0d/%h",
                             next_first, next_k, next_eps, line.first, line.k, line.eps));
    end
    frame_start = 1'b1;
    if (last_consume >= 0) begin
      refill_shortest = cycle - last_consume < refill_shortest ? cycle - last_consume : refill_shortest;
      refill_longest = cycle - last_consume > refill_longest ? cycle - last_consume : refill_longest;
    end
    last_consume = cycle;
    consume_wait = consume_stall > 0 ? consume_stall : $urandom_range(consume_delay_max);
  endtask

  // One cycle of the bench, at the falling edge. Outputs are those of this cycle,
  // and inputs set here are taken at the next rising edge.
  task automatic bench_cycle();
    cycle++;

    // Reset discards every beat accepted so far. Before the first reset the
    // synchronizer is still unknown, so nothing is checked.
    if (rst !== 1'b0) begin
      if (rst === 1'b1 && in_ready !== 1'b0)
        note_error("in_ready not low during reset");
      if (!saw_reset)
        resets++;
      saw_reset = 1'b1;
      model_reset();
      captured_rows = 0;
      frame_start = 1'b0;
      latency_start = -1;
    end else begin
      if (saw_reset && !in_ready)
        note_error("in_ready low in the first cycle after reset");
      saw_reset = 1'b0;
      if (!in_ready)
        ready_low_cycles++;
      check_slot();
    end

    // offer the head of the stream, or withdraw it
    in_valid = stream.size() > 0 && $urandom_range(99) < valid_share;
    if (in_valid) begin
      in_type = stream[0].kind;
      in_data = stream[0].data;
    end else begin
      in_type = 1'($urandom);
      in_data = {$urandom, $urandom, $urandom, $urandom};
    end
    if (in_valid && in_ready && rst === 1'b0) begin
      model_accept(stream.pop_front());
      beats_accepted++;
      if (!in_type && beat_count == 0)
        latency_start = cycle;
    end
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((stream.size() > 0 || expected.size() > 0 || next_full) && waited < limit) begin
      @(negedge clk);
      bench_cycle();
      waited++;
    end
    if (waited == limit)
      note_error($sformatf("not drained: %0d beats and %0d samples left", stream.size(), expected.size()));
    repeat (4) begin
      @(negedge clk);
      bench_cycle();
    end
  endtask

  // Call at a falling edge after bench_cycle: rst_n falls for the next rising edge.
  task automatic reset_block(int low_cycles);
    stream.delete();
    directed.delete();
    rst_n = 1'b0;
    repeat (low_cycles) begin
      @(negedge clk);
      bench_cycle();
    end
    rst_n = 1'b1;
    repeat (5) begin
      @(negedge clk);
      bench_cycle();
    end
  endtask

  initial begin
    $display("input stage: FIFO of 64 beats, register file rows, line configuration");
    model_reset();
    reset_block(6);
    finish_test("reset_values");

    // random valid gaps, quick consumer
    valid_share = 60;
    consume_delay_max = 20;
    push_random(600);
    drain(200000);
    finish_test("random_stalls");

    // in_valid held high while the consumer stalls, so the FIFO fills
    valid_share = 100;
    consume_stall = 400;
    push_random(60);
    drain(200000);
    consume_stall = 0;
    if (ready_low_cycles < 1000)
      note_error("FIFO never filled");
    finish_test("fifo_full");

    // one sample at a time, and the fill latency
    valid_share = 100;
    consume_delay_max = 0;
    latency_shortest = 1 << 30;
    latency_longest = 0;
    latency_start = -1;
    for (int sample = 0; sample < 200; sample++) begin
      push_samples(1);
      repeat (20) begin
        @(negedge clk);
        bench_cycle();
      end
    end
    drain(20000);
    if (latency_shortest != 5 || latency_longest != 5)
      note_error($sformatf("last beat to full slot in %0d to %0d cycles, expected 5",
                           latency_shortest, latency_longest));
    $display("  last beat accepted to slot full: %0d to %0d cycles", latency_shortest, latency_longest);
    finish_test("fill_latency");

    // back-to-back samples refill the slot in ten cycles
    valid_share = 100;
    consume_delay_max = 0;
    push_samples(100);
    repeat (100) begin
      @(negedge clk);
      bench_cycle();
    end
    last_consume = -1;
    refill_shortest = 1 << 30;
    refill_longest = 0;
    drain(20000);
    if (refill_shortest != 10 || refill_longest != 10)
      note_error($sformatf("slot refilled in %0d to %0d cycles, expected 10", refill_shortest, refill_longest));
    $display("  frame_start to next full slot: %0d to %0d cycles", refill_shortest, refill_longest);
    finish_test("refill_rate");

    // configuration beats pass a full slot without filling the FIFO
    consume_stall = 3000;
    push_samples(2);
    for (int beat = 0; beat < 500; beat++)
      stream.push_back(config_beat(random_eps(), 3'($urandom), 16'($urandom_range(12, 1))));
    repeat (600) begin
      @(negedge clk);
      bench_cycle();
    end
    if (ready_low_cycles > 0)
      note_error($sformatf("in_ready low for %0d cycles behind configuration beats", ready_low_cycles));
    if (stream.size() != 0)
      note_error($sformatf("%0d configuration beats not taken", stream.size()));
    consume_stall = 0;
    consume_wait = 0;
    push_samples(3);
    drain(20000);
    finish_test("config_passes_full_slot");

    // A one-sample line stands between two configuration beats.
    reset_block(4);
    valid_share = 70;
    consume_delay_max = 5;
    stream.push_back(config_beat(32'h3F80_0000, 3'd1, 16'd3));
    push_samples(3);
    stream.push_back(config_beat(32'h4000_0000, 3'd0, 16'd1));
    push_samples(1);
    stream.push_back(config_beat(32'h4040_0000, 3'd2, 16'd2));
    push_samples(4);
    directed = '{'{1'b1, 3'd1, 32'h3F80_0000}, '{1'b0, 3'd1, 32'h3F80_0000}, '{1'b0, 3'd1, 32'h3F80_0000},
                 '{1'b1, 3'd0, 32'h4000_0000},
                 '{1'b1, 3'd2, 32'h4040_0000}, '{1'b0, 3'd2, 32'h4040_0000},
                 '{1'b1, 3'd2, 32'h4040_0000}, '{1'b0, 3'd2, 32'h4040_0000}};
    drain(20000);
    finish_test("one_sample_line");

    // A beat inside a line's first sample applies to that line, inside a later one to the next.
    reset_block(4);
    stream.push_back(config_beat(32'h3F80_0000, 3'd3, 16'd2));
    for (int beat = 0; beat < 4; beat++)
      stream.push_back(sample_beat());
    stream.push_back(config_beat(32'h4000_0000, 3'd4, 16'd3));
    for (int beat = 0; beat < 4; beat++)
      stream.push_back(sample_beat());
    for (int beat = 0; beat < 5; beat++)
      stream.push_back(sample_beat());
    stream.push_back(config_beat(32'h4080_0000, 3'd1, 16'd1));
    for (int beat = 0; beat < 3; beat++)
      stream.push_back(sample_beat());
    push_samples(2);
    directed = '{'{1'b1, 3'd4, 32'h4000_0000}, '{1'b0, 3'd4, 32'h4000_0000}, '{1'b0, 3'd4, 32'h4000_0000},
                 '{1'b1, 3'd1, 32'h4080_0000}};
    drain(20000);
    finish_test("mid_sample_config");

    // Back-to-back configuration beats, of which the last counts.
    reset_block(4);
    stream.push_back(config_beat(32'h3F80_0000, 3'd1, 16'd5));
    stream.push_back(config_beat(32'h4000_0000, 3'd2, 16'd6));
    stream.push_back(config_beat(32'h4040_0000, 3'd3, 16'd1));
    push_samples(1);
    stream.push_back(config_beat(32'h4080_0000, 3'd0, 16'd9));
    stream.push_back(config_beat(32'h40A0_0000, 3'd4, 16'd1));
    push_samples(2);
    directed = '{'{1'b1, 3'd3, 32'h4040_0000}, '{1'b1, 3'd4, 32'h40A0_0000}, '{1'b1, 3'd4, 32'h40A0_0000}};
    drain(20000);
    finish_test("back_to_back_config");

    // reset values in the first line
    reset_block(4);
    push_samples(2);
    directed = '{'{1'b1, K_RESET, EPS_RESET}, '{1'b0, K_RESET, EPS_RESET}};
    drain(20000);
    finish_test("reset_config");

    // out-of-range fields
    reset_block(4);
    stream.push_back(config_beat(32'h3F80_0000, 3'd5, 16'd1));
    push_samples(1);
    stream.push_back(config_beat(32'h8000_0000, 3'd6, 16'd1));
    push_samples(1);
    stream.push_back(config_beat(32'hBF80_0000, 3'd7, 16'd1));
    push_samples(1);
    stream.push_back(config_beat(32'h7F80_0000, 3'd0, 16'd1));
    push_samples(1);
    stream.push_back(config_beat(32'h7FC0_0000, 3'd1, 16'd1));
    push_samples(1);
    stream.push_back(config_beat(32'h0000_0001, 3'd2, 16'd1));
    push_samples(1);
    stream.push_back(config_beat(32'h0080_0000, 3'd3, 16'd1));
    push_samples(1);
    directed = '{'{1'b1, 3'd4, 32'h3F80_0000}, '{1'b1, 3'd4, EPS_RESET}, '{1'b1, 3'd4, EPS_RESET},
                 '{1'b1, 3'd0, EPS_RESET}, '{1'b1, 3'd1, EPS_RESET}, '{1'b1, 3'd2, 32'h0},
                 '{1'b1, 3'd3, 32'h0080_0000}};
    drain(20000);
    finish_test("out_of_range");

    // N = 0 runs a line of 65536 samples
    reset_block(4);
    valid_share = 100;
    consume_delay_max = 0;
    stream.push_back(config_beat(32'h3F80_0000, 3'd0, 16'd0));
    push_samples(65537);
    directed.push_back('{1'b1, 3'd0, 32'h3F80_0000});
    for (int sample = 1; sample < 65536; sample++)
      directed.push_back('{1'b0, 3'd0, 32'h3F80_0000});
    directed.push_back('{1'b1, 3'd0, 32'h3F80_0000});
    drain(2000000);
    finish_test("line_of_65536");

    // resets at random points of the traffic
    valid_share = 80;
    consume_delay_max = 30;
    for (int round = 0; round < 40; round++) begin
      push_random(20);
      repeat ($urandom_range(1500)) begin
        @(negedge clk);
        bench_cycle();
      end
      reset_block($urandom_range(8, 4));
    end
    push_random(50);
    drain(100000);
    finish_test("reset_in_traffic");

    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

endmodule
