// Frame sequencer testbench

module tb_frame_seq;

  import hbf_pkg::*;

  localparam int LANES = hbf_pkg::LANES;
  localparam int FRAME = frame_cycles(LANES);

  logic clk = 1'b0;
  bit running = 1'b1;
  logic rst = 1'b1;
  logic next_full = 1'b0;
  logic next_first = 1'b0;
  logic [2:0] next_k = '0;
  logic [31:0] next_eps = '0;
  logic [LANES-1:0][1:0] buffer_open = '1;
  logic frame_start;
  logic [7:0] frame_cycle;
  frame_word_t frame_word;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  // The clock stops at the end so that the run ends without a closing message.
  initial
    while (running)
      #5 clk = !clk;

  hbf_frame_seq #(.LANES(LANES)) u_dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .next_full   (next_full),
    .next_first  (next_first),
    .next_k      (next_k),
    .next_eps    (next_eps),
    .buffer_open (buffer_open),
    .frame_start (frame_start),
    .frame_cycle (frame_cycle),
    .frame_word  (frame_word)
  );

  // stimulus settings of the running test
  int sample_delay_max = 0;
  int buffer_flip_share = 0;
  int buffer_hold = 0;
  int line_length_max = 20;
  int reset_share = 0;

  // reference state
  int          cycle = 0;
  int          last_start = -1;
  int          model_index = 0;
  int          model_count = 0;
  int          model_windows = 0;
  int          model_cycle = FRAME - 1;
  bit          start_due = 1'b0;
  bit          word_defined = 1'b0;
  bit          word_pending = 1'b0;
  frame_word_t word_expected;
  frame_word_t word_next;
  int          frames = 0;
  int          completing = 0;
  int          waited_on_buffer = 0;
  int          shortest_gap = 1 << 30;
  int          longest_gap = 0;

  // slot source
  bit          consumed = 1'b0;
  int          delay_left = 0;
  int          line_left = 0;
  logic [2:0]  line_k = '0;
  logic [31:0] line_eps = '0;
  int          hold_left [LANES][2];

  task automatic finish_test(string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s (%0d frames, %0d windows, %0d cycles waiting on a buffer, gaps %0d to %0d cycles)",
               name, frames, completing, waited_on_buffer, shortest_gap, longest_gap);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
    frames = 0;
    completing = 0;
    waited_on_buffer = 0;
    shortest_gap = 1 << 30;
    longest_gap = 0;
  endtask

  task automatic note_error(string text);
    errors++;
    if (errors < 10)
      $display("  cycle %0d: %s", cycle, text);
  endtask

  // watchdog
  initial begin
    for (int step = 0; step < 200000 && running; step++)
      #1000;
    if (running) begin
      $display("FAIL watchdog");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
  end

  function automatic int modulo(int value, int base);
    return ((value % base) + base) % base;
  endfunction

  function automatic int waiting_index();
    return next_first ? 0 : model_index + 1;
  endfunction

  function automatic bit waiting_completes();
    return waiting_index() >= 2 * next_k;
  endfunction

  function automatic frame_word_t expected_word();
    frame_word_t word;
    int index;
    index = waiting_index();
    word.eps = next_eps;
    word.k = next_k;
    word.first = next_first;
    word.subtract = index >= 2 * next_k + 1;
    word.complete = index >= 2 * next_k;
    word.slot_new = 4'(modulo(model_count, 10));
    word.slot_old = 4'(modulo(model_count - 2 * next_k - 1, 10));
    word.slot_centre = 4'(modulo(model_count - next_k, 10));
    word.lane = 2'(model_windows % LANES);
    word.buffer = 1'((model_windows / LANES) % 2);
    return word;
  endfunction

  // compare the outputs of this cycle with the reference
  task automatic check_cycle();
    if (word_pending) begin
      word_expected = word_next;
      word_defined = 1'b1;
      word_pending = 1'b0;
    end

    if (frame_start !== start_due)
      note_error($sformatf("frame_start is %b, expected %b", frame_start, start_due));

    if (frame_start) begin
      if (!next_full)
        note_error("frame started without a sample");
      if (last_start >= 0 && cycle - last_start < FRAME)
        note_error($sformatf("frames only %0d cycles apart", cycle - last_start));
      if (last_start >= 0) begin
        shortest_gap = cycle - last_start < shortest_gap ? cycle - last_start : shortest_gap;
        longest_gap = cycle - last_start > longest_gap ? cycle - last_start : longest_gap;
      end
      model_cycle = 0;
    end else if (model_cycle < FRAME - 1) begin
      model_cycle++;
    end

    if (frame_cycle !== 8'(model_cycle))
      note_error($sformatf("frame_cycle is %0d, expected %0d", frame_cycle, model_cycle));

    if (word_defined && frame_word !== word_expected)
      note_error($sformatf("frame word %h, expected %h", frame_word, word_expected));

    // take the sample of this frame into the reference
    if (frame_start) begin
      word_next = expected_word();
      word_pending = 1'b1;
      frames++;
      if (word_next.complete) begin
        completing++;
        model_windows++;
      end
      model_index = waiting_index();
      model_count++;
      last_start = cycle;
    end
  endtask

  // drive the slot, the buffers and the reset for this cycle
  task automatic drive();
    bit ended;

    rst = reset_share > 0 && $urandom_range(9999) < reset_share;

    if (consumed) begin
      next_full = 1'b0;
      consumed = 1'b0;
      delay_left = $urandom_range(sample_delay_max);
    end
    if (!next_full) begin
      if (delay_left > 0) begin
        delay_left--;
      end else begin
        if (line_left == 0) begin
          line_left = $urandom_range(line_length_max, 1);
          line_k = 3'($urandom_range(4));
          line_eps = $urandom;
          next_first = 1'b1;
        end else begin
          next_first = 1'b0;
        end
        line_left--;
        next_k = line_k;
        next_eps = line_eps;
        next_full = 1'b1;
      end
    end

    for (int lane = 0; lane < LANES; lane++)
      for (int buffer = 0; buffer < 2; buffer++)
        if (hold_left[lane][buffer] > 0) begin
          hold_left[lane][buffer]--;
        end else if ($urandom_range(99) < buffer_flip_share) begin
          buffer_open[lane][buffer] = !buffer_open[lane][buffer];
          hold_left[lane][buffer] = $urandom_range(buffer_hold);
        end

    // keep the slot through cycle 0 of its frame, as the input stage does
    consumed = frame_start;

    // The reset clears the slot and the reference with it.
    if (rst) begin
      next_full = 1'b0;
      line_left = 0;
      delay_left = 0;
      model_index = 0;
      model_count = 0;
      model_windows = 0;
      model_cycle = FRAME - 1;
      last_start = -1;
      word_defined = 1'b0;
      word_pending = 1'b0;
    end

    // predict the next cycle
    ended = last_start < 0 || cycle - last_start >= FRAME - 1;
    start_due = !rst && next_full && ended &&
                (!waiting_completes() || buffer_open[model_windows % LANES][(model_windows / LANES) % 2]);
    if (!rst && next_full && ended && !start_due)
      waited_on_buffer++;
  endtask

  task automatic run_frames(int count);
    int target;
    target = frames + count;
    while (frames < target) begin
      @(posedge clk);
      #1;
      cycle++;
      check_cycle();
      drive();
    end
  endtask

  task automatic apply_reset();
    @(posedge clk);
    #1;
    rst = 1'b1;
    next_full = 1'b0;
    line_left = 0;
    @(posedge clk);
    #1;
    rst = 1'b0;
    cycle++;
    model_index = 0;
    model_count = 0;
    model_windows = 0;
    model_cycle = FRAME - 1;
    last_start = -1;
    start_due = 1'b0;
    word_defined = 1'b0;
    word_pending = 1'b0;
    consumed = 1'b0;
  endtask

  initial begin
    $display("frame sequencer: LANES = %0d, F = %0d", LANES, FRAME);
    apply_reset();

    // samples always waiting, buffers open
    buffer_open = '1;
    sample_delay_max = 0;
    run_frames(400);
    if (longest_gap != FRAME || shortest_gap != FRAME)
      note_error($sformatf("full-rate gaps %0d to %0d, expected %0d", shortest_gap, longest_gap, FRAME));
    finish_test("full_rate");

    // random sample gaps and buffers
    sample_delay_max = 3 * FRAME;
    buffer_flip_share = 5;
    buffer_hold = 200;
    run_frames(1500);
    finish_test("random");

    // long buffer stalls with long windows
    sample_delay_max = 10;
    buffer_flip_share = 2;
    buffer_hold = 4 * FRAME;
    line_length_max = 40;
    run_frames(1500);
    if (waited_on_buffer == 0)
      note_error("no frame waited for a buffer");
    finish_test("buffer_stall");

    // short lines
    buffer_flip_share = 0;
    buffer_open = '1;
    line_length_max = 3;
    sample_delay_max = 2;
    run_frames(1500);
    finish_test("short_lines");

    // resets at random cycles
    line_length_max = 20;
    buffer_flip_share = 5;
    buffer_hold = 100;
    sample_delay_max = FRAME;
    reset_share = 10;
    run_frames(1500);
    reset_share = 0;
    finish_test("reset");

    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

endmodule
