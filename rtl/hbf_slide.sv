// Sliding sum

module hbf_slide #(
  parameter int LANES = hbf_pkg::LANES
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     slide_start,
  input  hbf_pkg::frame_word_t     frame_word,

  // entries from the lanes
  input  logic [LANES-1:0]         entry_valid,
  input  logic [LANES-1:0][5:0]    entry_index,
  input  logic [LANES-1:0][47:0]   entry_re,
  input  logic [LANES-1:0][47:0]   entry_im,

  // subarray sums of the current sample
  input  logic                     sum_valid,
  input  logic [2:0]               sum_index,
  input  logic [20:0]              sum_re,
  input  logic [20:0]              sum_im,

  // window of this frame
  output logic                     window_start,
  output logic                     window_complete,
  output logic [31:0]              window_eps,
  output logic [1:0]               window_lane,
  output logic                     window_buffer,

  // updated running sums
  output logic                     update_valid,
  output logic [5:0]               update_index,
  output logic [47:0]              update_re,
  output logic [47:0]              update_im,

  // centre sample's subarray sums
  output logic                     pair_valid,
  output logic [2:0]               pair_index,
  output logic [20:0]              pair_re,
  output logic [20:0]              pair_im
);

  localparam int TERM = 37;
  localparam int QUEUE_WIDTH = 6 + 2 * TERM;

  localparam logic [2:0] RING_OLD    = 3'd1;
  localparam logic [2:0] RING_CENTRE = 3'd2;
  localparam logic [2:0] RING_NEW    = 3'd3;
  localparam logic [2:0] RING_SUMS   = 3'd4;

  // Every macro access comes from the generated steps. The generator keeps
  // the steps of a frame and their pipeline within F cycles, so one frame's
  // accesses never meet those of the next, whatever the gap between them.
  logic       running;
  logic [7:0] step;

  logic       row_sum_read;
  logic [5:0] row_sum_entry;
  logic [1:0] row_pop_lane;
  logic [2:0] row_re_select;
  logic [2:0] row_im_select;
  logic [2:0] row_ring_op;
  logic [4:0] row_ring_word;
  logic       row_pair_load;
  logic [2:0] row_pair_index;
  logic [1:0] row_pair_slot;
  logic       row_last;

  hbf_slide_schedule #(.LANES(LANES)) u_schedule (
    .step,
    .sum_read   (row_sum_read),
    .sum_entry  (row_sum_entry),
    .pop_lane   (row_pop_lane),
    .re_select  (row_re_select),
    .im_select  (row_im_select),
    .ring_op    (row_ring_op),
    .ring_word  (row_ring_word),
    .pair_load  (row_pair_load),
    .pair_index (row_pair_index),
    .pair_slot  (row_pair_slot),
    .last       (row_last)
  );

  always_ff @(posedge clk) begin
    if (rst)
      running <= 1'b0;
    else if (slide_start)
      running <= 1'b1;
    else if (row_last)
      running <= 1'b0;
  end

  hbf_en_reg #(.WIDTH(8)) u_step (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (slide_start || running),
    .d       (slide_start ? 8'd0 : step + 8'd1),
    .q       (step)
  );

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(slide_start && running && !row_last))
        else $error("slide started while the previous frame's steps run");
    end
  end

  // latch the frame word and ring bases
  function automatic logic [7:0] slot_base(input logic [3:0] slot);
    return 8'(slot) * 8'd25;
  endfunction

  logic       frame_first;
  logic       frame_subtract;
  logic [7:0] base_new;
  logic [7:0] base_old;
  logic [7:0] base_centre;

  hbf_en_reg #(.WIDTH(62)) u_frame (
    .clk,
    .scan_en,
    .enable (slide_start),
    .d      ({frame_word.eps, frame_word.lane, frame_word.buffer, frame_word.complete,
              frame_word.first, frame_word.subtract, slot_base(frame_word.slot_new),
              slot_base(frame_word.slot_old), slot_base(frame_word.slot_centre)}),
    .q      ({window_eps, window_lane, window_buffer, window_complete,
              frame_first, frame_subtract, base_new, base_old, base_centre})
  );

  always_ff @(posedge clk) begin
    if (rst)
      window_start <= 1'b0;
    else
      window_start <= slide_start;
  end

  // queue the lanes' entries
  logic [3:0][QUEUE_WIDTH-1:0] queue_head;
  logic [LANES-1:0]                  queue_pop;

  for (genvar lane = LANES; lane < 4; lane++) begin : g_no_queue
    assign queue_head[lane] = '0;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    hbf_slide_queue #(.WIDTH(QUEUE_WIDTH), .DEPTH(4)) u_queue (
      .clk,
      .rst,
      .scan_en,
      .push      (entry_valid[lane]),
      .push_data ({entry_index[lane], entry_im[lane][TERM-1:0], entry_re[lane][TERM-1:0]}),
      .pop       (queue_pop[lane]),
      .head      (queue_head[lane])
    );

    always_ff @(posedge clk) begin
      if (!rst && entry_valid[lane]) begin
        assert (entry_re[lane][47:TERM-1] == {(48-TERM+1){entry_re[lane][TERM-1]}}
                && entry_im[lane][47:TERM-1] == {(48-TERM+1){entry_im[lane][TERM-1]}})
          else $error("covariance entry %0d exceeds %0d bits", entry_index[lane], TERM);
      end
    end
  end

  // entry pipeline: read, pop, add, update
  logic       read_valid;
  logic [5:0] read_entry;
  logic [1:0] read_lane;
  logic [2:0] read_re_select;
  logic [2:0] read_im_select;
  logic       pop_valid;
  logic [5:0] pop_entry;
  logic [1:0] pop_lane;
  logic [2:0] pop_re_select;
  logic [2:0] pop_im_select;
  logic       add_valid;
  logic [5:0] add_entry;
  logic       add_off_diagonal;

  logic [QUEUE_WIDTH-1:0] popped;
  logic [TERM-1:0]        popped_re;
  logic [TERM-1:0]        popped_im;
  logic                   popped_off_diagonal;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid   <= 1'b0;
      pop_valid    <= 1'b0;
      add_valid    <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      read_valid   <= running && row_sum_read;
      pop_valid    <= read_valid;
      add_valid    <= pop_valid;
      update_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_entry       <= row_sum_entry;
    read_lane        <= row_pop_lane;
    read_re_select   <= row_re_select;
    read_im_select   <= row_im_select;
    pop_entry        <= read_entry;
    pop_lane         <= read_lane;
    pop_re_select    <= read_re_select;
    pop_im_select    <= read_im_select;
  end

  // clock the add and update stages only for an entry
  logic add_clk;
  logic update_clk;

  hbf_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (pop_valid),
    .test_enable (scan_en),
    .gclk        (add_clk)
  );

  hbf_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gclk        (update_clk)
  );

  always_ff @(posedge add_clk) begin
    add_entry        <= pop_entry;
    add_off_diagonal <= popped_off_diagonal;
  end

  always_ff @(posedge update_clk)
    update_index <= add_entry;

  // pop the entry's lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      queue_pop[lane] = pop_valid && pop_lane == 2'(lane);
  end

  assign popped              = queue_head[pop_lane];
  assign popped_re           = popped[TERM-1:0];
  assign popped_im           = popped[2*TERM-1:TERM];
  assign popped_off_diagonal = pop_entry >= 6'd8;

  always_ff @(posedge clk) begin
    if (!rst && pop_valid) begin
      assert (popped[QUEUE_WIDTH-1:2*TERM] == pop_entry)
        else $error("slide expected entry %0d, lane %0d gave %0d", pop_entry, pop_lane,
                    popped[QUEUE_WIDTH-1:2*TERM]);
    end
  end

  // Old and new terms of a sample are packed three to a ring word in the
  // order of the steps. Two words of each are held, by word parity, so that
  // an entry whose parts straddle two words finds both.
  logic [TERM-1:0] old_term [8];
  logic [TERM-1:0] new_term [6];
  logic [TERM-1:0] add_old_re;
  logic [TERM-1:0] add_old_im;
  logic [TERM-1:0] add_new_re;
  logic [TERM-1:0] add_new_im;

  for (genvar i = 0; i < 6; i++) begin : g_new_term
    hbf_en_reg #(.WIDTH(TERM)) u_new_term (
      .clk,
      .scan_en,
      .enable (pop_valid && (pop_re_select == 3'(i)
                             || (popped_off_diagonal && pop_im_select == 3'(i)))),
      .d      (pop_re_select == 3'(i) ? popped_re : popped_im),
      .q      (new_term[i])
    );
  end

  always_ff @(posedge add_clk) begin
    add_new_re <= popped_re;
    add_new_im <= popped_off_diagonal ? popped_im : '0;
    add_old_re <= old_term[pop_re_select];
    add_old_im <= old_term[pop_im_select];
  end

  // Add the new term and take off the old one. Diagonal entries never read
  // the imaginary macro, so their imaginary part is forced to zero.
  logic [63:0] sum_data_re;
  logic [63:0] sum_data_im;
  logic [47:0] kept_re;
  logic [47:0] kept_im;
  logic [47:0] taken_re;
  logic [47:0] taken_im;

  assign kept_re  = frame_first ? 48'd0 : sum_data_re[47:0];
  assign kept_im  = frame_first || !add_off_diagonal ? 48'd0 : sum_data_im[47:0];
  assign taken_re = frame_subtract ? 48'(signed'(add_old_re)) : 48'd0;
  assign taken_im = frame_subtract && add_off_diagonal ? 48'(signed'(add_old_im)) : 48'd0;

  always_ff @(posedge update_clk) begin
    update_re <= kept_re + 48'(signed'(add_new_re)) - taken_re;
    update_im <= kept_im + 48'(signed'(add_new_im)) - taken_im;
  end

  // running-sum port: reads from the steps, writes three cycles later
  logic       sum_enable_re;
  logic       sum_enable_im;
  logic       sum_write;
  logic [6:0] sum_address;
  logic       write_back;

  assign write_back = add_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_enable_re <= 1'b0;
      sum_enable_im <= 1'b0;
      sum_write     <= 1'b0;
    end else if (write_back) begin
      sum_enable_re <= 1'b1;
      sum_enable_im <= add_off_diagonal;
      sum_write     <= 1'b1;
    end else begin
      sum_enable_re <= running && row_sum_read;
      sum_enable_im <= running && row_sum_read && row_sum_entry >= 6'd8;
      sum_write     <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    sum_address <= write_back ? 7'(add_entry) : 7'(row_sum_entry);
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_back && running && row_sum_read))
        else $error("running-sum read meets a write");
    end
  end

  hbf_sram_sum u_sum_re (
    .clk,
    .scan_en,
    .enable     (sum_enable_re),
    .write      (sum_write),
    .addr       (sum_address),
    .write_data ({16'd0, update_re}),
    .read_data  (sum_data_re)
  );

  hbf_sram_sum u_sum_im (
    .clk,
    .scan_en,
    .enable     (sum_enable_im),
    .write      (sum_write),
    .addr       (sum_address),
    .write_data ({16'd0, update_im}),
    .read_data  (sum_data_im)
  );

  // Hold the subarray sums until their ring writes. Word 24 (s_6, s_7)
  // reuses the slots of word 22, which has been written by then.
  function automatic logic [2:0] sum_slot(input logic [2:0] index);
    case (index)
      3'd0:    return 3'd0;
      3'd1:    return 3'd1;
      3'd2:    return 3'd2;
      3'd3:    return 3'd3;
      3'd4:    return 3'd4;
      3'd5:    return 3'd5;
      3'd6:    return 3'd0;
      default: return 3'd1;
    endcase
  endfunction

  logic [41:0] sum_term [6];

  for (genvar i = 0; i < 6; i++) begin : g_sum_term
    hbf_en_reg #(.WIDTH(42)) u_sum_term (
      .clk,
      .scan_en,
      .enable (sum_valid && sum_slot(sum_index) == 3'(i)),
      .d      ({sum_im, sum_re}),
      .q      (sum_term[i])
    );
  end

  // ring requests
  logic         ring_enable;
  logic         ring_write;
  logic [7:0]   ring_address;
  logic [127:0] ring_write_data;
  logic [127:0] ring_read_data;
  logic         ring_parity;
  logic         ring_request;
  logic [7:0]   ring_base;
  logic [127:0] ring_next_data;

  assign ring_parity  = row_ring_word[0];
  assign ring_request = running && row_ring_op != 3'd0
                        && (row_ring_op != RING_OLD || frame_subtract)
                        && (row_ring_op != RING_CENTRE || window_complete);

  always_comb begin
    case (row_ring_op)
      RING_OLD:    ring_base = base_old;
      RING_CENTRE: ring_base = base_centre;
      default:     ring_base = base_new;
    endcase
  end

  always_comb begin
    if (row_ring_op == RING_SUMS)
      ring_next_data = {2'd0, sum_term[3*ring_parity+2], sum_term[3*ring_parity+1],
                        sum_term[3*ring_parity]};
    else
      ring_next_data = {17'd0, new_term[3*ring_parity+2], new_term[3*ring_parity+1],
                        new_term[3*ring_parity]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_enable <= 1'b0;
      ring_write  <= 1'b0;
    end else begin
      ring_enable <= ring_request;
      ring_write  <= ring_request && (row_ring_op == RING_NEW || row_ring_op == RING_SUMS);
    end
  end

  // Clock the request registers only for a request. The enable decodes the step
  // counter through the schedule, as ring_enable's own input does.
  logic ring_clk;

  hbf_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_request),
    .test_enable (scan_en),
    .gclk        (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring_address    <= ring_base + 8'(row_ring_word);
    ring_write_data <= ring_next_data;
  end

  hbf_sram_ring u_ring (
    .clk,
    .scan_en,
    .enable     (ring_enable),
    .write      (ring_write),
    .addr       (ring_address),
    .write_data (ring_write_data),
    .read_data  (ring_read_data)
  );

  // catch read data two cycles after the request
  logic [2:0] ring_op_issued;
  logic [2:0] ring_op_waiting;
  logic [2:0] ring_op_data;
  logic       ring_parity_issued;
  logic       ring_parity_waiting;
  logic       ring_parity_data;
  logic       ring_capture_old;
  logic       ring_capture_centre;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_op_issued  <= 3'd0;
      ring_op_waiting <= 3'd0;
      ring_op_data    <= 3'd0;
    end else begin
      ring_op_issued  <= ring_request ? row_ring_op : 3'd0;
      ring_op_waiting <= ring_op_issued;
      ring_op_data    <= ring_op_waiting;
    end
  end

  always_ff @(posedge clk) begin
    ring_parity_issued  <= ring_parity;
    ring_parity_waiting <= ring_parity_issued;
    ring_parity_data    <= ring_parity_waiting;
  end

  assign ring_capture_old    = ring_op_data == RING_OLD;
  assign ring_capture_centre = ring_op_data == RING_CENTRE;

  assign old_term[6] = '0;
  assign old_term[7] = '0;

  for (genvar i = 0; i < 6; i++) begin : g_old_term
    hbf_en_reg #(.WIDTH(TERM)) u_old_term (
      .clk,
      .scan_en,
      .enable (ring_capture_old && ring_parity_data == 1'(i / 3)),
      .d      (ring_read_data[TERM*(i%3) +: TERM]),
      .q      (old_term[i])
    );
  end

  logic [125:0] centre;

  hbf_en_reg #(.WIDTH(126)) u_centre (
    .clk,
    .scan_en,
    .enable (ring_capture_centre),
    .d      (ring_read_data[125:0]),
    .q      (centre)
  );

  // send the centre sums one pair at a time
  always_ff @(posedge clk) begin
    if (rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= running && row_pair_load && window_complete;
  end

  logic pair_clk;

  hbf_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (running && row_pair_load && window_complete),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_index <= row_pair_index;
    case (row_pair_slot)
      2'd0:    {pair_im, pair_re} <= centre[41:0];
      2'd1:    {pair_im, pair_re} <= centre[83:42];
      default: {pair_im, pair_re} <= centre[125:84];
    endcase
  end

endmodule
