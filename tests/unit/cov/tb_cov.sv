// Covariance unit bench

module tb_cov;

  localparam int LANES      = hbf_pkg::LANES;
  localparam int MAX_FRAMES = 256;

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

  logic [LANES-1:0]        entry_valid;
  logic [LANES-1:0][5:0]   entry_index;
  logic [LANES-1:0][47:0]  entry_re;
  logic [LANES-1:0][47:0]  entry_im;
  logic                    sum_valid;
  logic [2:0]              sum_index;
  logic [20:0]             sum_re;
  logic [20:0]             sum_im;
  logic                    slide_start;

  hbf_cov_unit #(.LANES(LANES)) dut (
    .clk,
    .rst,
    .scan_en (1'b0),
    .frame_start,
    .frame_cycle,
    .read_channel,
    .read_data,
    .entry_valid,
    .entry_index,
    .entry_re,
    .entry_im,
    .sum_valid,
    .sum_index,
    .sum_re,
    .sum_im,
    .slide_start
  );

  logic [95:0] expected_entries [MAX_FRAMES*36];
  logic [41:0] expected_sums    [MAX_FRAMES*8];
  string       folder;

  initial begin
    void'($value$plusargs("vectors=%s", folder));
    $readmemh({folder, "/entries.hex"}, expected_entries);
    $readmemh({folder, "/sums.hex"}, expected_sums);
  end

  // Entries of one frame all leave the lanes before those of the next, so
  // each is counted against the oldest frame that still lacks some.
  int entry_frame = 0;
  int entry_count = 0;
  int sum_frame   = 0;
  int sum_count   = 0;
  int frame_errors [MAX_FRAMES];
  bit [35:0] entry_seen;
  bit [7:0]  sum_seen;
  int passed = 0;
  int failed = 0;

  initial
    for (int f = 0; f < MAX_FRAMES; f++)
      frame_errors[f] = 0;

  task automatic close_frame(input int f);
    if (frame_errors[f] == 0) begin
      passed++;
      if (f % 8 == 7 || f == frames - 1)
        $display("frame %0d: 36 entries and 8 subarray sums match", f);
    end else begin
      failed++;
      $display("frame %0d: %0d mismatches", f, frame_errors[f]);
    end
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (entry_valid[lane]) begin
          automatic int e = int'(entry_index[lane]);
          automatic logic [95:0] got = {entry_im[lane], entry_re[lane]};
          automatic logic [95:0] want = expected_entries[36*entry_frame + e];
          if (entry_frame >= frames) begin
            $display("ERROR: entry %0d from lane %0d after the last frame", e, lane);
            failed++;
          end else begin
            if (e > 35 || entry_seen[e]) begin
              $display("ERROR: frame %0d entry %0d repeated or out of range", entry_frame, e);
              frame_errors[entry_frame]++;
            end else if (got !== want) begin
              $display("ERROR: frame %0d entry %0d lane %0d: got %h, want %h",
                       entry_frame, e, lane, got, want);
              frame_errors[entry_frame]++;
            end
            entry_seen[e] = 1'b1;
            entry_count++;
            if (entry_count == 36) begin
              entry_count = 0;
              entry_seen  = '0;
              entry_frame++;
            end
          end
        end
      end

      if (sum_valid) begin
        automatic int i = int'(sum_index);
        automatic logic [41:0] got = {sum_im, sum_re};
        if (sum_frame >= frames) begin
          $display("ERROR: subarray sum after the last frame");
          failed++;
        end else begin
          if (sum_seen[i]) begin
            $display("ERROR: frame %0d subarray sum %0d repeated", sum_frame, i);
            frame_errors[sum_frame]++;
          end else if (got !== expected_sums[8*sum_frame + i]) begin
            $display("ERROR: frame %0d subarray sum %0d: got %h, want %h", sum_frame, i, got,
                     expected_sums[8*sum_frame + i]);
            frame_errors[sum_frame]++;
          end
          sum_seen[i] = 1'b1;
          sum_count++;
          if (sum_count == 8) begin
            sum_count = 0;
            sum_seen  = '0;
            sum_frame++;
          end
        end
      end
    end
  end

  // close each frame once both of its streams are in
  int closed = 0;

  always @(posedge clk) begin
    while (closed < entry_frame && closed < sum_frame) begin
      close_frame(closed);
      closed++;
    end
  end

  // run and judge
  initial begin
    entry_seen = '0;
    sum_seen   = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (frames > 0);
    $display("covariance unit at LANES = %0d", LANES);
    fork
      wait (closed == frames);
      begin
        repeat (frames * 400 + 2000) @(posedge clk);
        $display("ERROR: watchdog, %0d of %0d frames checked", closed, frames);
      end
    join_any
    repeat (300) @(posedge clk);
    if (closed != frames || entry_count != 0 || sum_count != 0) begin
      $display("ERROR: %0d of %0d frames complete", closed, frames);
      failed += frames - closed;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
