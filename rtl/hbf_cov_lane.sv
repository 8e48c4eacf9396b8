// Covariance lane

module hbf_cov_lane #(
  parameter bit PARK  = 1'b0,
  parameter bit MERGE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // schedule row, one cycle before the operands
  input  logic        valid,
  input  logic        first,
  input  logic        subtract,
  input  logic        emit,
  input  logic [5:0]  entry,
  input  logic        park,
  input  logic        merge,

  // operands {Q, I}
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,

  // partial sums between lanes
  input  logic [95:0] partner_sum,
  output logic [95:0] parked_sum,

  output logic        out_valid,
  output logic [5:0]  out_entry,
  output logic [47:0] out_re,
  output logic [47:0] out_im
);

  // control pipeline
  typedef struct packed {
    logic       first;
    logic       subtract;
    logic       emit;
    logic [5:0] entry;
    logic       park;
    logic       merge;
  } control_t;

  control_t multiply_control;
  control_t negate_control;
  control_t accumulate_control;
  control_t output_control;
  logic     multiply_valid;
  logic     negate_valid;
  logic     accumulate_valid;
  logic     output_stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid     <= 1'b0;
      negate_valid       <= 1'b0;
      accumulate_valid   <= 1'b0;
      output_stage_valid <= 1'b0;
    end else begin
      multiply_valid     <= valid;
      negate_valid       <= multiply_valid;
      accumulate_valid   <= negate_valid;
      output_stage_valid <= accumulate_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_control   <= '{first, subtract, emit, entry, park, merge};
    negate_control     <= multiply_control;
    accumulate_control <= negate_control;
    output_control     <= accumulate_control;
  end

  // partial products
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ir;
  logic signed [31:0] product_ri;

  assign a_re = operand_a[15:0];
  assign a_im = operand_a[31:16];
  assign b_re = operand_b[15:0];
  assign b_im = operand_b[31:16];

  always_ff @(posedge clk) begin
    product_rr <= a_re * b_re;
    product_ii <= a_im * b_im;
    product_ir <= a_im * b_re;
    product_ri <= a_re * b_im;
  end

  // signed product x * conj(y), negated ahead of the accumulator
  logic signed [32:0] term_re;
  logic signed [32:0] term_im;

  always_ff @(posedge clk) begin
    if (negate_control.subtract) begin
      term_re <= -(33'(product_rr) + 33'(product_ii));
      term_im <= 33'(product_ri) - 33'(product_ir);
    end else begin
      term_re <= 33'(product_rr) + 33'(product_ii);
      term_im <= 33'(product_ir) - 33'(product_ri);
    end
  end

  // Keep this loop to one select and one add: the negation is done above.
  logic signed [47:0] acc_re;
  logic signed [47:0] acc_im;

  always_ff @(posedge clk) begin
    acc_re <= (accumulate_control.first ? 48'sd0 : acc_re) + 48'(term_re);
    acc_im <= (accumulate_control.first ? 48'sd0 : acc_im) + 48'(term_im);
  end

  // park a partial first sum for the next lane
  if (PARK) begin : g_park
    hbf_en_reg #(.WIDTH(96)) u_parked (
      .clk,
      .scan_en,
      .enable (output_stage_valid && output_control.park),
      .d      ({acc_im, acc_re}),
      .q      (parked_sum)
    );
  end else begin : g_no_park
    assign parked_sum = '0;
  end

  // merge the partner's partial sum and emit
  logic [47:0] merge_re;
  logic [47:0] merge_im;

  if (MERGE) begin : g_merge
    assign merge_re = output_control.merge ? partner_sum[47:0] : 48'd0;
    assign merge_im = output_control.merge ? partner_sum[95:48] : 48'd0;
  end else begin : g_no_merge
    assign merge_re = 48'd0;
    assign merge_im = 48'd0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= output_stage_valid && output_control.emit;
  end

  // clock the output registers only for an emitted entry
  logic emit_clk;

  hbf_clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (output_stage_valid && output_control.emit),
    .test_enable (scan_en),
    .gclk        (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    out_entry <= output_control.entry;
    out_re    <= acc_re + merge_re;
    out_im    <= acc_im + merge_im;
  end

endmodule
