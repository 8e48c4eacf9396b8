// helicon-bf beamformer

module helicon_bf #(
  parameter int LANES = hbf_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_type,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reset
  logic rst_early;
  logic rst;

  hbf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_early (rst_early),
    .rst       (rst)
  );

  // input stage
  logic         rf_write;
  logic [2:0]   rf_row;
  logic [127:0] rf_data;
  logic         next_full;
  logic         next_first;
  logic [2:0]   next_k;
  logic [31:0]  next_eps;
  logic         frame_start;

  hbf_input_stage u_input (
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

  // register file
  logic [2*LANES-1:0][4:0]  read_channel;
  logic [2*LANES-1:0][31:0] read_data;

  hbf_regfile #(.LANES(LANES)) u_regfile (
    .clk          (clk),
    .scan_en      (scan_en),
    .rf_write     (rf_write),
    .rf_row       (rf_row),
    .rf_data      (rf_data),
    .load         (frame_start),
    .read_channel (read_channel),
    .read_data    (read_data)
  );

  // frame sequencer
  logic [LANES-1:0][1:0]  buffer_open;
  logic [7:0]             frame_cycle;
  hbf_pkg::frame_word_t   frame_word;

  hbf_frame_seq #(.LANES(LANES)) u_frame_seq (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .next_full   (next_full),
    .next_first  (next_first),
    .next_k      (next_k),
    .next_eps    (next_eps),
    .buffer_open (buffer_open),
    .frame_start (frame_start),
    .frame_cycle (frame_cycle),
    .frame_word  (frame_word)
  );

  // covariance, sliding sum and converter
  logic        cw_valid;
  logic [1:0]  cw_lane;
  logic        cw_buffer;
  logic [5:0]  cw_addr;
  logic [63:0] cw_data;
  logic        cp_valid;
  logic [1:0]  cp_lane;
  logic        cp_buffer;
  logic [2:0]  cp_index;
  logic [31:0] cp_data;
  logic        cd_valid;
  logic [1:0]  cd_lane;
  logic        cd_buffer;

  logic [LANES-1:0]        entry_valid;
  logic [LANES-1:0][5:0]   entry_index;
  logic [LANES-1:0][47:0]  entry_re;
  logic [LANES-1:0][47:0]  entry_im;
  logic                    sum_valid;
  logic [2:0]              sum_index;
  logic [20:0]             sum_re;
  logic [20:0]             sum_im;
  logic                    slide_start;

  hbf_cov_unit #(.LANES(LANES)) u_cov (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .frame_cycle  (frame_cycle),
    .read_channel (read_channel),
    .read_data    (read_data),
    .entry_valid  (entry_valid),
    .entry_index  (entry_index),
    .entry_re     (entry_re),
    .entry_im     (entry_im),
    .sum_valid    (sum_valid),
    .sum_index    (sum_index),
    .sum_re       (sum_re),
    .sum_im       (sum_im),
    .slide_start  (slide_start)
  );

  logic        window_start;
  logic        window_complete;
  logic [31:0] window_eps;
  logic [1:0]  window_lane;
  logic        window_buffer;
  logic        update_valid;
  logic [5:0]  update_index;
  logic [47:0] update_re;
  logic [47:0] update_im;
  logic        pair_valid;
  logic [2:0]  pair_index;
  logic [20:0] pair_re;
  logic [20:0] pair_im;

  hbf_slide #(.LANES(LANES)) u_slide (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slide_start     (slide_start),
    .frame_word      (frame_word),
    .entry_valid     (entry_valid),
    .entry_index     (entry_index),
    .entry_re        (entry_re),
    .entry_im        (entry_im),
    .sum_valid       (sum_valid),
    .sum_index       (sum_index),
    .sum_re          (sum_re),
    .sum_im          (sum_im),
    .window_start    (window_start),
    .window_complete (window_complete),
    .window_eps      (window_eps),
    .window_lane     (window_lane),
    .window_buffer   (window_buffer),
    .update_valid    (update_valid),
    .update_index    (update_index),
    .update_re       (update_re),
    .update_im       (update_im),
    .pair_valid      (pair_valid),
    .pair_index      (pair_index),
    .pair_re         (pair_re),
    .pair_im         (pair_im)
  );

  hbf_convert u_convert (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .window_start    (window_start),
    .window_complete (window_complete),
    .window_eps      (window_eps),
    .window_lane     (window_lane),
    .window_buffer   (window_buffer),
    .update_valid    (update_valid),
    .update_index    (update_index),
    .update_re       (update_re),
    .update_im       (update_im),
    .pair_valid      (pair_valid),
    .pair_index      (pair_index),
    .pair_re         (pair_re),
    .pair_im         (pair_im),
    .cw_valid        (cw_valid),
    .cw_lane         (cw_lane),
    .cw_buffer       (cw_buffer),
    .cw_addr         (cw_addr),
    .cw_data         (cw_data),
    .cp_valid        (cp_valid),
    .cp_lane         (cp_lane),
    .cp_buffer       (cp_buffer),
    .cp_index        (cp_index),
    .cp_data         (cp_data),
    .cd_valid        (cd_valid),
    .cd_lane         (cd_lane),
    .cd_buffer       (cd_buffer)
  );

  // solver lanes
  logic [LANES-1:0]        start_request;
  logic [LANES-1:0]        start_grant;
  logic [LANES-1:0]        copy_valid;
  logic [LANES-1:0][2:0]   copy_index;
  logic [LANES-1:0][63:0]  copy_w;
  logic [LANES-1:0][63:0]  copy_s;
  logic [LANES-1:0][31:0]  copy_r;
  logic                    output_room;
  logic                    reserve;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_selected_write;
    logic lane_selected_pivot;
    logic lane_selected_done;

    assign lane_selected_write = cw_valid && (cw_lane == lane);
    assign lane_selected_pivot = cp_valid && (cp_lane == lane);
    assign lane_selected_done  = cd_valid && (cd_lane == lane);

    hbf_solver_lane #(.INDEX(lane)) u_solver (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .cw_valid      (lane_selected_write),
      .cw_buffer     (cw_buffer),
      .cw_addr       (cw_addr),
      .cw_data       (cw_data),
      .cp_valid      (lane_selected_pivot),
      .cp_buffer     (cp_buffer),
      .cp_index      (cp_index),
      .cp_data       (cp_data),
      .cd_valid      (lane_selected_done),
      .cd_buffer     (cd_buffer),
      .buffer_open   (buffer_open[lane]),
      .start_request (start_request[lane]),
      .start_grant   (start_grant[lane]),
      .copy_valid    (copy_valid[lane]),
      .copy_index    (copy_index[lane]),
      .copy_w        (copy_w[lane]),
      .copy_s        (copy_s[lane]),
      .copy_r        (copy_r[lane])
    );
  end

  hbf_solver_ctrl #(.LANES(LANES)) u_solver_ctrl (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start_request (start_request),
    .output_room   (output_room),
    .start_grant   (start_grant),
    .reserve       (reserve)
  );

  // output stage
  hbf_output_stage #(.LANES(LANES)) u_output (
    .clk         (clk),
    .rst         (rst),
    .rst_early   (rst_early),
    .scan_en     (scan_en),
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

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
