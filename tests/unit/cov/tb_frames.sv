// Bench frame source and register file

module tb_frames #(
  parameter int LANES      = 2,
  parameter int MAX_FRAMES = 256
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [2*LANES-1:0][4:0]     read_channel,
  output logic [2*LANES-1:0][31:0]    read_data,
  output logic                        frame_start,
  output logic [7:0]                  frame_cycle,
  output hbf_pkg::frame_word_t        frame_word,
  output int                          frames,
  output int                          started
);

  localparam int F = hbf_pkg::frame_cycles(LANES);

  logic [31:0] samples [MAX_FRAMES*32];
  logic [52:0] words   [MAX_FRAMES];
  logic [31:0] counts  [2];
  logic [31:0] current [32];
  longint      start_cycle [MAX_FRAMES];
  longint      cycle;
  string       folder;
  int          gap;
  int          file;
  int          position;
  int          wait_cycles;

  // read the vectors
  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "give +vectors=FOLDER");
    if (!$value$plusargs("gap=%d", gap))
      gap = 0;
    for (int f = 0; f < MAX_FRAMES; f++)
      words[f] = '0;
    counts[0] = '0;
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/count.hex"}, counts);
    if (counts[0] == '0 || $isunknown(counts[0]))
      $fatal(1, "no frames in %s/count.hex", folder);
    file = $fopen({folder, "/frames.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({folder, "/frames.hex"}, words);
    end
    frames = int'(counts[0]);
    if (frames > MAX_FRAMES)
      $fatal(1, "%0d frames, bench holds %0d", frames, MAX_FRAMES);
    $display("frames: %0d from %s, gaps up to %0d cycles", frames, folder, gap);
  end

  always @(posedge clk)
    cycle <= rst ? 0 : cycle + 1;

  // start frames, gapless or with random gaps
  always @(posedge clk) begin
    if (rst) begin
      position    <= -1;
      wait_cycles <= 3;
      started     <= 0;
      frame_start <= 1'b0;
      frame_cycle <= 8'd0;
    end else if (position >= 0 && position < F - 1) begin
      position    <= position + 1;
      frame_start <= 1'b0;
      frame_cycle <= 8'(position + 1);
      if (position == 0) begin
        for (int c = 0; c < 32; c++)
          current[c] <= samples[32*(started-1) + c];
        frame_word <= words[started-1];
      end
    end else if (wait_cycles == 0 && started < frames) begin
      position    <= 0;
      frame_start <= 1'b1;
      frame_cycle <= 8'd0;
      started     <= started + 1;
      start_cycle[started] <= cycle + 1;
      wait_cycles <= gap == 0 ? 0 : $urandom_range(gap, 0);
    end else begin
      position    <= -1;
      frame_start <= 1'b0;
      frame_cycle <= 8'($urandom);
      if (wait_cycles > 0)
        wait_cycles <= wait_cycles - 1;
    end
  end

  // registered read ports
  always @(posedge clk) begin
    for (int p = 0; p < 2*LANES; p++)
      read_data[p] <= current[read_channel[p]];
  end

endmodule
