// Sliding sum and converter bench

module tb_chain;

  localparam int LANES       = hbf_pkg::LANES;
  localparam int MAX_FRAMES  = 256;
  localparam int MAX_WINDOWS = 256;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic [2*LANES-1:0][4:0]  read_channel;
  logic [2*LANES-1:0][31:0] read_data;
  logic                     frame_start;
  logic [7:0]               frame_cycle;
  hbf_pkg::frame_word_t     frame_word;
  int                       frames;
  int                       started;

  tb_frames #(.LANES(LANES), .MAX_FRAMES(MAX_FRAMES)) u_frames (.*);

  // units under test
  logic [LANES-1:0]        entry_valid;
  logic [LANES-1:0][5:0]   entry_index;
  logic [LANES-1:0][47:0]  entry_re;
  logic [LANES-1:0][47:0]  entry_im;
  logic                    sum_valid;
  logic [2:0]              sum_index;
  logic [20:0]             sum_re;
  logic [20:0]             sum_im;
  logic                    slide_start;
  logic                    window_start;
  logic                    window_complete;
  logic [31:0]             window_eps;
  logic [1:0]              window_lane;
  logic                    window_buffer;
  logic                    update_valid;
  logic [5:0]              update_index;
  logic [47:0]             update_re;
  logic [47:0]             update_im;
  logic                    pair_valid;
  logic [2:0]              pair_index;
  logic [20:0]             pair_re;
  logic [20:0]             pair_im;
  logic                    cw_valid;
  logic [1:0]              cw_lane;
  logic                    cw_buffer;
  logic [5:0]              cw_addr;
  logic [63:0]             cw_data;
  logic                    cp_valid;
  logic [1:0]              cp_lane;
  logic                    cp_buffer;
  logic [2:0]              cp_index;
  logic [31:0]             cp_data;
  logic                    cd_valid;
  logic [1:0]              cd_lane;
  logic                    cd_buffer;
  logic                    scan_en = 1'b0;

  hbf_cov_unit #(.LANES(LANES)) u_cov (.*);
  hbf_slide #(.LANES(LANES)) u_slide (.*);
  hbf_convert u_convert (.*);

  // expected values
  logic [52:0] words_in      [MAX_FRAMES];
  logic [95:0] updates       [MAX_WINDOWS*36];
  logic [41:0] pairs         [MAX_WINDOWS*8];
  logic [63:0] buffer_words  [MAX_WINDOWS*44];
  logic [31:0] pivots        [MAX_WINDOWS*8];
  logic [31:0] counts        [2];
  int          windows;
  int          window_frame  [MAX_WINDOWS];
  string       folder;

  initial begin
    void'($value$plusargs("vectors=%s", folder));
    $readmemh({folder, "/frames.hex"}, words_in);
    $readmemh({folder, "/updates.hex"}, updates);
    $readmemh({folder, "/pairs.hex"}, pairs);
    $readmemh({folder, "/words.hex"}, buffer_words);
    $readmemh({folder, "/pivots.hex"}, pivots);
    $readmemh({folder, "/count.hex"}, counts);
    windows = 0;
    for (int f = 0; f < int'(counts[0]); f++) begin
      hbf_pkg::frame_word_t word;
      word = words_in[f];
      if (word.complete) begin
        window_frame[windows] = f;
        windows++;
      end
    end
    if (windows != int'(counts[1]))
      $fatal(1, "frames hold %0d windows, model gives %0d", windows, counts[1]);
  end

  function automatic hbf_pkg::frame_word_t word_of_window(input int w);
    return words_in[window_frame[w]];
  endfunction

  int errors [MAX_WINDOWS];
  int passed = 0;
  int failed = 0;

  initial
    for (int w = 0; w < MAX_WINDOWS; w++)
      errors[w] = 0;

  task automatic mismatch(input int w, input string text);
    $display("ERROR: window %0d: %s", w, text);
    if (w < MAX_WINDOWS)
      errors[w]++;
    else
      failed++;
  endtask

  // running sums: 36 updates every frame, checked in complete windows
  int        update_frame  = 0;
  int        update_count  = 0;
  int        update_window = 0;
  bit [35:0] update_seen   = '0;

  always @(posedge clk) begin
    if (!rst && update_valid) begin
      automatic hbf_pkg::frame_word_t word = words_in[update_frame];
      automatic int e = int'(update_index);
      if (update_seen[e])
        mismatch(update_window, $sformatf("entry %0d updated twice", e));
      update_seen[e] = 1'b1;
      if (word.complete && {update_im, update_re} !== updates[36*update_window + e])
        mismatch(update_window, $sformatf("running sum %0d: got %h, want %h", e,
                                          {update_im, update_re},
                                          updates[36*update_window + e]));
      update_count++;
      if (update_count == 36) begin
        update_count = 0;
        update_seen  = '0;
        update_frame++;
        if (word.complete)
          update_window++;
      end
    end
  end

  // centre subarray sums
  int pair_window = 0;
  int pair_count  = 0;

  always @(posedge clk) begin
    if (!rst && pair_valid) begin
      automatic int i = int'(pair_index);
      if ({pair_im, pair_re} !== pairs[8*pair_window + i])
        mismatch(pair_window, $sformatf("subarray sum %0d: got %h, want %h", i,
                                        {pair_im, pair_re}, pairs[8*pair_window + i]));
      pair_count++;
      if (pair_count == 8) begin
        pair_count = 0;
        pair_window++;
      end
    end
  end

  // converter words, pivots and done
  int        write_window = 0;
  int        write_count  = 0;
  int        pivot_count  = 0;
  bit [43:0] write_seen   = '0;
  bit [7:0]  pivot_seen   = '0;
  int        done_window  = 0;
  int        first_write  [MAX_WINDOWS];

  always @(posedge clk) begin
    if (!rst && cw_valid) begin
      automatic hbf_pkg::frame_word_t word = word_of_window(write_window);
      automatic int a = int'(cw_addr);
      if (write_count == 0) begin
        first_write[write_window] = int'(u_frames.cycle - u_frames.start_cycle[window_frame[write_window]]);
        if (first_write[write_window] < 25)
          mismatch(write_window, $sformatf("first write %0d cycles after frame start",
                                           first_write[write_window]));
      end
      if (!((a < 28) || (a >= 36 && a < 44)) || write_seen[a])
        mismatch(write_window, $sformatf("write to address %0d", a));
      else if (cw_data !== buffer_words[44*write_window + a])
        mismatch(write_window, $sformatf("word %0d: got %h, want %h", a, cw_data,
                                         buffer_words[44*write_window + a]));
      if (cw_lane !== word.lane || cw_buffer !== word.buffer)
        mismatch(write_window, "word to the wrong lane or buffer");
      write_seen[a] = 1'b1;
      write_count++;
    end

    if (!rst && cp_valid) begin
      automatic hbf_pkg::frame_word_t word = word_of_window(write_window);
      automatic int j = int'(cp_index);
      if (pivot_seen[j])
        mismatch(write_window, $sformatf("pivot %0d written twice", j));
      else if (cp_data !== pivots[8*write_window + j])
        mismatch(write_window, $sformatf("pivot %0d: got %h, want %h", j, cp_data,
                                         pivots[8*write_window + j]));
      if (cp_lane !== word.lane || cp_buffer !== word.buffer)
        mismatch(write_window, "pivot to the wrong lane or buffer");
      pivot_seen[j] = 1'b1;
      pivot_count++;
    end

    if (!rst && cd_valid) begin
      automatic hbf_pkg::frame_word_t word = word_of_window(write_window);
      if (write_count != 36 || pivot_count != 8)
        mismatch(write_window, $sformatf("done after %0d words and %0d pivots",
                                         write_count, pivot_count));
      if (cd_lane !== word.lane || cd_buffer !== word.buffer)
        mismatch(write_window, "done to the wrong lane or buffer");
      if (errors[write_window] == 0) begin
        passed++;
        if (write_window % 8 == 7 || write_window == windows - 1)
          $display("window %0d: sums, centre sums, words and pivots match, first write at %0d",
                   write_window, first_write[write_window]);
      end else begin
        failed++;
        $display("window %0d: %0d mismatches", write_window, errors[write_window]);
      end
      write_count = 0;
      pivot_count = 0;
      write_seen  = '0;
      pivot_seen  = '0;
      write_window++;
      done_window = write_window;
    end
  end

  // run and judge
  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (frames > 0);
    $display("sliding sum and converter at LANES = %0d, %0d windows", LANES, windows);
    fork
      wait (done_window == windows && started == frames);
      begin
        repeat (frames * 400 + 2000) @(posedge clk);
        $display("ERROR: watchdog, %0d of %0d windows done", done_window, windows);
      end
    join_any
    repeat (400) @(posedge clk);
    if (done_window != windows || update_frame != frames || pair_window != windows) begin
      $display("ERROR: %0d of %0d windows done, %0d of %0d frames summed, %0d pair sets",
               done_window, windows, update_frame, frames, pair_window);
      failed += windows - done_window + 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
