// Output stage

module hbf_output_stage #(
  parameter int LANES = hbf_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_early,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       copy_valid,
  input  logic [LANES-1:0][2:0]  copy_index,
  input  logic [LANES-1:0][63:0] copy_w,
  input  logic [LANES-1:0][63:0] copy_s,
  input  logic [LANES-1:0][31:0] copy_r,
  input  logic                   reserve,
  output logic                   output_room,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [63:0]            out_data
);

  localparam int ENTRIES = 4;
  localparam int LAST_GROUP = 10;

  // Select the copying lane

  logic        copy;
  logic [2:0]  index;
  logic [63:0] weight_in;
  logic [63:0] sum_in;
  logic [31:0] scale_in;

  always_comb begin
    copy      = 1'b0;
    index     = '0;
    weight_in = '0;
    sum_in    = '0;
    scale_in  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (copy_valid[lane]) begin
        copy      = 1'b1;
        index     = index | copy_index[lane];
        weight_in = weight_in | copy_w[lane];
        sum_in    = sum_in | copy_s[lane];
        scale_in  = scale_in | copy_r[lane];
      end
    end
  end

  // Hold the copied window

  logic [7:0][63:0] weight;
  logic [7:0][63:0] sum;
  logic [31:0]      scale;

  for (genvar k = 0; k < 8; k++) begin : g_copy
    hbf_en_reg #(.WIDTH(64)) u_weight (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (copy && index == 3'(k)),
      .d       (weight_in),
      .q       (weight[k])
    );

    hbf_en_reg #(.WIDTH(64)) u_sum (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (copy && index == 3'(k)),
      .d       (sum_in),
      .q       (sum[k])
    );
  end

  logic start;

  assign start = copy && index == 3'd0;

  hbf_en_reg #(.WIDTH(32)) u_scale (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (start),
    .d       (scale_in),
    .q       (scale)
  );

  // Step through the schedule in groups of six cycles

  logic       active;
  logic [3:0] group;
  logic [2:0] phase;
  logic       finish;

  assign finish = active && group == 4'(LAST_GROUP) && phase == 3'd0;

  // The group adds the phase wrap as a carry, so it loads in every active cycle
  // with the other two.
  hbf_en_reg #(.WIDTH(8)) u_step (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rst || start || active),
    .d       (rst ? 8'd0 : start ? {1'b1, 4'd0, 3'd0}
              : {!finish, group + 4'(phase == 3'd5), phase == 3'd5 ? 3'd0 : phase + 3'd1}),
    .q       ({active, group, phase})
  );

  // Decode the schedule step
  //
  // Group g runs w'_g * r in phases 0 and 1, the products of s_g in phases 4
  // and 5 and in phases 2 and 3 of group g + 1. The adder forms the two cmulc
  // sums one group later and adds them into z in the group after that. A
  // result appears three steps after its operands are selected.

  logic [31:0] multiplier_y;
  logic [31:0] adder_y;
  logic [31:0] weight_real;
  logic [31:0] weight_imag;
  logic [31:0] product_held;
  logic [31:0] output_real;
  logic [31:0] output_imag;

  logic [2:0]  current;
  logic [2:0]  previous;
  logic [31:0] multiplier_a;
  logic [31:0] multiplier_b;
  logic [31:0] adder_a;
  logic [31:0] adder_b;
  logic        adder_subtract;
  logic        capture_real;
  logic        capture_imag;
  logic        capture_product;
  logic        capture_output_real;
  logic        capture_output_imag;
  logic        result_ready;

  assign current  = group[2:0];
  assign previous = 3'(group - 4'd1);

  always_comb begin
    multiplier_a        = '0;
    multiplier_b        = '0;
    adder_a             = '0;
    adder_b             = '0;
    adder_subtract      = 1'b0;
    capture_real        = 1'b0;
    capture_imag        = 1'b0;
    capture_product     = 1'b0;
    capture_output_real = 1'b0;
    capture_output_imag = 1'b0;
    result_ready        = 1'b0;

    case (phase)
      3'd0: begin
        multiplier_a        = weight[current][31:0];
        multiplier_b        = scale;
        adder_a             = product_held;
        adder_b             = multiplier_y;
        adder_subtract      = 1'b1;
        capture_output_imag = active && group >= 4'd3 && group < 4'(LAST_GROUP);
        result_ready        = finish;
      end
      3'd1: begin
        multiplier_a    = weight[current][63:32];
        multiplier_b    = scale;
        capture_product = active && group >= 4'd1 && group <= 4'd8;
      end
      3'd2: begin
        multiplier_a        = sum[previous][63:32];
        multiplier_b        = weight_real;
        adder_a             = product_held;
        adder_b             = multiplier_y;
        capture_output_real = active && group >= 4'd2 && group <= 4'd9;
      end
      3'd3: begin
        multiplier_a = sum[previous][31:0];
        multiplier_b = weight_imag;
        adder_a      = group == 4'd2 ? 32'd0 : output_imag;
        adder_b      = adder_y;
        capture_real = active && group <= 4'd7;
      end
      3'd4: begin
        multiplier_a = sum[current][31:0];
        multiplier_b = weight_real;
        capture_imag = active && group <= 4'd7;
      end
      default: begin
        multiplier_a    = sum[current][63:32];
        multiplier_b    = weight_imag;
        adder_a         = group == 4'd1 ? 32'd0 : output_real;
        adder_b         = adder_y;
        capture_product = active && group >= 4'd1 && group <= 4'd8;
      end
    endcase
  end

  // Register the operands and compute, with every stage clocked only while the
  // schedule runs

  logic        operand_valid;
  logic        operand_clk;
  logic [31:0] multiplier_a_q;
  logic [31:0] multiplier_b_q;
  logic [31:0] adder_a_q;
  logic [31:0] adder_b_q;
  logic        adder_subtract_q;

  always_ff @(posedge clk)
    operand_valid <= active;

  hbf_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    multiplier_a_q   <= multiplier_a;
    multiplier_b_q   <= multiplier_b;
    adder_a_q        <= adder_a;
    adder_b_q        <= adder_b;
    adder_subtract_q <= adder_subtract;
  end

  hbf_fp_mul u_multiplier (
    .clk     (clk),
    .scan_en (scan_en),
    .valid   (operand_valid),
    .a       (multiplier_a_q),
    .b       (multiplier_b_q),
    .y_valid (),
    .y       (multiplier_y)
  );

  hbf_fp_add u_adder (
    .clk      (clk),
    .scan_en  (scan_en),
    .valid    (operand_valid),
    .a        (adder_a_q),
    .b        (adder_b_q),
    .subtract (adder_subtract_q),
    .y_valid  (),
    .y        (adder_y)
  );

  // Capture intermediate results

  hbf_en_reg #(.WIDTH(32)) u_weight_real (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (capture_real),
    .d       (multiplier_y),
    .q       (weight_real)
  );

  hbf_en_reg #(.WIDTH(32)) u_weight_imag (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (capture_imag),
    .d       (multiplier_y),
    .q       (weight_imag)
  );

  hbf_en_reg #(.WIDTH(32)) u_product (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (capture_product),
    .d       (multiplier_y),
    .q       (product_held)
  );

  hbf_en_reg #(.WIDTH(32)) u_output_real (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (capture_output_real),
    .d       (adder_y),
    .q       (output_real)
  );

  hbf_en_reg #(.WIDTH(32)) u_output_imag (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (capture_output_imag),
    .d       (adder_y),
    .q       (output_imag)
  );

  // Buffer the results

  logic [ENTRIES-1:0][63:0] entry;
  logic [1:0]               write_pointer;
  logic [1:0]               read_pointer;
  logic [2:0]               held;
  logic                     take;
  logic                     load;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    hbf_en_reg #(.WIDTH(64)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (result_ready && write_pointer == 2'(k)),
      .d       ({adder_y, output_real}),
      .q       (entry[k])
    );
  end

  assign take = out_valid && out_ready;
  assign load = held != 3'd0 && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      held          <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(result_ready);
      read_pointer  <= read_pointer + 2'(load);
      held          <= held + 3'(result_ready) - 3'(load);
    end
  end

  // Count reserved and held results

  logic [2:0] pending;

  always_ff @(posedge clk) begin
    if (rst)
      pending <= '0;
    else
      pending <= pending + 3'(reserve) - 3'(take);
  end

  assign output_room = pending < 3'(ENTRIES);

  // Drive the port registers

  always_ff @(posedge clk) begin
    out_valid <= !rst_early && (load || (out_valid && !out_ready));
  end

  hbf_en_reg #(.WIDTH(64)) u_out_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load),
    .d       (entry[read_pointer]),
    .q       (out_data)
  );

  // Check the copy sequence and the bookkeeping

  logic [2:0]  expected_index;
  logic        copying;

  always_ff @(posedge clk) begin
    if (rst) begin
      copying        <= 1'b0;
      expected_index <= '0;
    end else if (copy) begin
      copying        <= index != 3'd7;
      expected_index <= index + 3'd1;
    end else begin
      copying        <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(copy_valid))
        else $error("output stage: two lanes copy in one cycle");
      assert (!copying || (copy && index == expected_index))
        else $error("output stage: copy sequence broken at index %0d", expected_index);
      assert (!(copy && !copying && index != 3'd0))
        else $error("output stage: copy starts at index %0d", index);
      assert (!(copy && index != 3'd0) || scale_in == scale)
        else $error("output stage: r changes during the copy");
      assert (!(start && active))
        else $error("output stage: copy of a new window while the last one is in progress");
      assert (!(reserve && !output_room))
        else $error("output stage: reservation without room");
      assert (!(result_ready && held == 3'(ENTRIES)))
        else $error("output stage: output buffer overflow");
    end
  end

endmodule
