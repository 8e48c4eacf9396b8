// Converter to FP32

module hbf_convert (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        frame_start,

  // window of the frame
  input  logic        window_start,
  input  logic        window_complete,
  input  logic [31:0] window_eps,
  input  logic [1:0]  window_lane,
  input  logic        window_buffer,

  // updated running sums
  input  logic        update_valid,
  input  logic [5:0]  update_index,
  input  logic [47:0] update_re,
  input  logic [47:0] update_im,

  // centre subarray sums
  input  logic        pair_valid,
  input  logic [2:0]  pair_index,
  input  logic [20:0] pair_re,
  input  logic [20:0] pair_im,

  // solver buffer writes
  output logic        cw_valid,
  output logic [1:0]  cw_lane,
  output logic        cw_buffer,
  output logic [5:0]  cw_addr,
  output logic [63:0] cw_data,

  // loaded diagonal
  output logic        cp_valid,
  output logic [1:0]  cp_lane,
  output logic        cp_buffer,
  output logic [2:0]  cp_index,
  output logic [31:0] cp_data,

  output logic        cd_valid,
  output logic [1:0]  cd_lane,
  output logic        cd_buffer
);

  localparam logic [31:0] EIGHTH = 32'h3E00_0000;

  assign cw_lane   = window_lane;
  assign cw_buffer = window_buffer;
  assign cp_lane   = window_lane;
  assign cp_buffer = window_buffer;
  assign cd_lane   = window_lane;
  assign cd_buffer = window_buffer;

  // exact trace
  logic        update_diagonal;
  logic [2:0]  diagonal_count;
  logic [47:0] trace;
  logic        trace_ready;

  assign update_diagonal = update_valid && update_index < 6'd8;

  hbf_en_reg #(.WIDTH(3)) u_diagonal_count (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst || window_start || update_diagonal),
    .d       (rst || window_start ? 3'd0 : diagonal_count + 3'd1),
    .q       (diagonal_count)
  );

  always_ff @(posedge clk) begin
    if (rst)
      trace_ready <= 1'b0;
    else
      trace_ready <= update_diagonal && diagonal_count == 3'd7;
  end

  hbf_en_reg #(.WIDTH(48)) u_trace (
    .clk,
    .scan_en,
    .enable (update_diagonal),
    .d      ((diagonal_count == 3'd0 ? 48'd0 : trace) + update_re),
    .q      (trace)
  );

  // Entries arrive every other cycle at most, so the trace takes the real
  // converter in the cycle after the last diagonal entry.
  logic [31:0] convert_re;
  logic [31:0] convert_im;

  hbf_fp_from_int #(.WIDTH(48)) u_convert_re (
    .clk,
    .scan_en,
    .valid   (update_valid || trace_ready),
    .a       (trace_ready ? trace : update_re),
    .y_valid (),
    .y       (convert_re)
  );

  hbf_fp_from_int #(.WIDTH(48)) u_convert_im (
    .clk,
    .scan_en,
    .valid   (update_valid),
    .a       (update_im),
    .y_valid (),
    .y       (convert_im)
  );

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(trace_ready && update_valid))
        else $error("trace conversion meets an entry");
    end
  end

  logic       convert_valid;
  logic       converted_valid;
  logic [5:0] convert_index;
  logic [5:0] converted_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      convert_valid   <= 1'b0;
      converted_valid <= 1'b0;
    end else begin
      convert_valid   <= update_valid;
      converted_valid <= convert_valid;
    end
  end

  always_ff @(posedge clk) begin
    convert_index   <= update_index;
    converted_index <= convert_index;
  end

  // keep the converted diagonal
  logic [31:0] diagonal [8];

  for (genvar j = 0; j < 8; j++) begin : g_diagonal
    hbf_en_reg #(.WIDTH(32)) u_diagonal (
      .clk,
      .scan_en,
      .enable (converted_valid && converted_index == 6'(j)),
      .d      (convert_re),
      .q      (diagonal[j])
    );
  end

  // Form delta = fmul(fmul(eps, fp(T)), 1/8) on one multiplier: fp(T) comes
  // out of the real converter two cycles after trace_ready, the first product
  // two cycles after that.
  logic [5:0]  loading_stage;
  logic [31:0] product;
  logic [31:0] delta;

  always_ff @(posedge clk) begin
    if (rst)
      loading_stage <= '0;
    else
      loading_stage <= {loading_stage[4:0], trace_ready};
  end

  hbf_fp_mul u_multiply (
    .clk,
    .scan_en,
    .valid   (loading_stage[1] || loading_stage[3]),
    .a       (loading_stage[3] ? product : window_eps),
    .b       (loading_stage[3] ? EIGHTH : convert_re),
    .y_valid (),
    .y       (product)
  );

  hbf_en_reg #(.WIDTH(32)) u_delta (
    .clk,
    .scan_en,
    .enable (loading_stage[5]),
    .d      (product),
    .q      (delta)
  );

  // load the diagonal, one pivot a cycle
  logic       pivot_run;
  logic [2:0] pivot_index;
  logic [1:0] pivot_stage;
  logic [2:0] pivot_stage_index [2];
  logic [31:0] loaded;

  always_ff @(posedge clk) begin
    if (rst)
      pivot_run <= 1'b0;
    else if (loading_stage[5])
      pivot_run <= 1'b1;
    else if (pivot_index == 3'd7)
      pivot_run <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst || !pivot_run)
      pivot_index <= 3'd0;
    else
      pivot_index <= pivot_index + 3'd1;
  end

  hbf_fp_add u_add (
    .clk,
    .scan_en,
    .valid    (pivot_run),
    .a        (diagonal[pivot_index]),
    .b        (delta),
    .subtract (1'b0),
    .y_valid  (),
    .y        (loaded)
  );

  always_ff @(posedge clk) begin
    if (rst)
      pivot_stage <= '0;
    else
      pivot_stage <= {pivot_stage[0], pivot_run};
  end

  always_ff @(posedge clk) begin
    pivot_stage_index[0] <= pivot_index;
    pivot_stage_index[1] <= pivot_stage_index[0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      cp_valid <= 1'b0;
    else
      cp_valid <= pivot_stage[1] && window_complete;
  end

  logic pivot_clk;

  hbf_clock_gate u_pivot_gate (
    .clk         (clk),
    .enable      (pivot_stage[1]),
    .test_enable (scan_en),
    .gclk        (pivot_clk)
  );

  always_ff @(posedge pivot_clk) begin
    cp_index <= pivot_stage_index[1];
    cp_data  <= loaded;
  end

  // convert the centre sums
  logic [31:0] pair_fp_re;
  logic [31:0] pair_fp_im;
  logic [1:0]  pair_stage;
  logic [2:0]  pair_stage_index [2];

  hbf_fp_from_int #(.WIDTH(21)) u_pair_re (
    .clk,
    .scan_en,
    .valid   (pair_valid),
    .a       (pair_re),
    .y_valid (),
    .y       (pair_fp_re)
  );

  hbf_fp_from_int #(.WIDTH(21)) u_pair_im (
    .clk,
    .scan_en,
    .valid   (pair_valid),
    .a       (pair_im),
    .y_valid (),
    .y       (pair_fp_im)
  );

  always_ff @(posedge clk) begin
    if (rst)
      pair_stage <= '0;
    else
      pair_stage <= {pair_stage[0], pair_valid};
  end

  always_ff @(posedge clk) begin
    pair_stage_index[0] <= pair_index;
    pair_stage_index[1] <= pair_stage_index[0];
  end

  // write the buffer: entries and pairs never share a cycle
  logic entry_write;
  logic pair_write;

  assign entry_write = converted_valid && converted_index >= 6'd8;
  assign pair_write  = pair_stage[1];

  always_ff @(posedge clk) begin
    if (rst)
      cw_valid <= 1'b0;
    else
      cw_valid <= (entry_write || pair_write) && window_complete;
  end

  // Diagonal entries open the gate too, and their words are never sent.
  logic write_clk;

  hbf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (converted_valid || pair_stage[1]),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (pair_write) begin
      cw_addr <= 6'd36 + 6'(pair_stage_index[1]);
      cw_data <= {pair_fp_im, pair_fp_re};
    end else begin
      cw_addr <= converted_index - 6'd8;
      cw_data <= {convert_im, convert_re};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(entry_write && pair_write))
        else $error("converter entry and subarray sum writes in one cycle");
    end
  end

  // signal the window done after 36 words and 8 pivots
  logic [5:0] word_count;
  logic [3:0] pivot_count;
  logic       done;

  hbf_en_reg #(.WIDTH(6)) u_word_count (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst || window_start || cw_valid),
    .d       (rst || window_start ? 6'd0 : word_count + 6'd1),
    .q       (word_count)
  );

  hbf_en_reg #(.WIDTH(4)) u_pivot_count (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst || window_start || cp_valid),
    .d       (rst || window_start ? 4'd0 : pivot_count + 4'd1),
    .q       (pivot_count)
  );

  always_ff @(posedge clk) begin
    if (rst || window_start) begin
      done        <= 1'b0;
      cd_valid    <= 1'b0;
    end else begin
      cd_valid    <= !done && word_count + 6'(cw_valid) == 6'd36
                     && pivot_count + 4'(cp_valid) == 4'd8;
      if (word_count + 6'(cw_valid) == 6'd36 && pivot_count + 4'(cp_valid) == 4'd8)
        done <= 1'b1;
    end
  end

  // check that a complete window is done before the next one starts
  logic pending;

  always_ff @(posedge clk) begin
    if (rst)
      pending <= 1'b0;
    else if (window_start)
      pending <= window_complete;
    else if (cd_valid)
      pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst && window_start) begin
      assert (!pending)
        else $error("converter window started before the previous one was done");
    end
  end

  // check that a window's first write keeps clear of its frame start
  logic [7:0] frame_age;

  always_ff @(posedge clk) begin
    if (rst)
      frame_age <= 8'hFF;
    else if (frame_start)
      frame_age <= 8'd1;
    else if (frame_age != 8'hFF)
      frame_age <= frame_age + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst && cw_valid && word_count == 6'd0) begin
      assert (frame_age >= 8'd25)
        else $error("first converter write %0d cycles after frame start", frame_age);
    end
  end

endmodule
