// Frame sequencer

module hbf_frame_seq #(
  parameter int LANES = hbf_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  next_full,
  input  logic                  next_first,
  input  logic [2:0]            next_k,
  input  logic [31:0]           next_eps,
  input  logic [LANES-1:0][1:0] buffer_open,
  output logic                  frame_start,
  output logic [7:0]            frame_cycle,
  output hbf_pkg::frame_word_t  frame_word
);

  localparam int FRAME = hbf_pkg::frame_cycles(LANES);
  localparam logic [7:0] LAST_CYCLE = 8'(FRAME - 1);
  localparam logic [1:0] LAST_LANE  = 2'(LANES - 1);

  // find the ring slot a number of samples back
  function automatic logic [3:0] slot_back(logic [3:0] slot, logic [3:0] distance);
    logic [4:0] wrapped;
    wrapped = {1'b0, slot} + 5'd10 - {1'b0, distance};
    return wrapped >= 5'd10 ? 4'(wrapped - 5'd10) : wrapped[3:0];
  endfunction

  logic [3:0]           sample_index;
  logic [3:0]           sample_slot;
  logic [1:0]           window_lane;
  logic                 window_buffer;
  logic [3:0]           index;
  logic [3:0]           span;
  logic                 complete;
  logic                 subtract;
  logic                 buffer_free;
  logic                 start;
  hbf_pkg::frame_word_t word;

  // place the waiting sample in its line
  // The index stops at 9 because no K reaches further back than 2K + 1 = 9.
  assign index    = next_first ? 4'd0 : (sample_index == 4'd9 ? 4'd9 : sample_index + 4'd1);
  assign span     = {next_k, 1'b0};
  assign complete = index >= span;
  assign subtract = index > span;

  // apply the start rule
  // The decision is registered, so buffer_open is judged in the cycle before frame_start.
  assign buffer_free = buffer_open[window_lane][window_buffer];

  // check the lane index that the read takes for granted
  // The lane counter wraps at LAST_LANE, so buffer_open is never read past its last lane.
  always_ff @(posedge clk)
    if (!rst)
      assert (int'(window_lane) < LANES)
        else $error("window lane %0d outside the %0d lanes", window_lane, LANES);
  assign start       = next_full && frame_cycle == LAST_CYCLE && (!complete || buffer_free);

  always_ff @(posedge clk)
    if (rst)
      frame_start <= 1'b0;
    else
      frame_start <= start;

  // count the frame, then hold at its last cycle
  // The gate opens on a waiting sample rather than on start, which is too deep
  // for a gate enable. The count saturates, so a cycle that opens the gate
  // without a start leaves it at its last cycle.
  hbf_en_reg #(.WIDTH(8)) u_frame_cycle (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst || next_full || frame_cycle != LAST_CYCLE),
    .d       (rst ? LAST_CYCLE : start ? 8'd0
              : frame_cycle == LAST_CYCLE ? LAST_CYCLE : frame_cycle + 8'd1),
    .q       (frame_cycle)
  );

  // advance the sample counters
  hbf_en_reg #(.WIDTH(8)) u_sample (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst || frame_start),
    .d       (rst ? 8'd0 : {index, sample_slot == 4'd9 ? 4'd0 : sample_slot + 4'd1}),
    .q       ({sample_index, sample_slot})
  );

  // advance the window counters
  hbf_en_reg #(.WIDTH(3)) u_window (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst || (frame_start && complete)),
    .d       (rst ? 3'd0
              : window_lane == LAST_LANE ? {2'd0, !window_buffer} : {window_lane + 2'd1, window_buffer}),
    .q       ({window_lane, window_buffer})
  );

  // assemble the frame control word
  always_comb begin
    word.eps         = next_eps;
    word.k           = next_k;
    word.first       = next_first;
    word.subtract    = subtract;
    word.complete    = complete;
    word.slot_new    = sample_slot;
    word.slot_old    = slot_back(sample_slot, span + 4'd1);
    word.slot_centre = slot_back(sample_slot, {1'b0, next_k});
    word.lane        = window_lane;
    word.buffer      = window_buffer;
  end

  // latch the frame control word
  hbf_en_reg #(.WIDTH($bits(hbf_pkg::frame_word_t))) u_word (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (frame_start),
    .d       (word),
    .q       (frame_word)
  );

  // check the slot handshake
  always_ff @(posedge clk)
    if (!rst)
      assert (!(frame_start && !next_full))
        else $error("frame started without a complete sample");

endmodule
