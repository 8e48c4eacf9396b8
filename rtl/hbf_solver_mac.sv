// Solver complex multiply-accumulate

module hbf_solver_mac #(
  parameter int ENTRIES = 8
) (
  input  logic        clk,
  input  logic        scan_en,

  // operand sources
  input  logic [63:0] port_a_data,
  input  logic [63:0] port_b_data,
  input  logic [31:0] pivot,
  input  logic [31:0] factor,
  input  logic [31:0] root_output,

  // control, each in the cycle its stage needs it
  input  logic [1:0]  operand_a_select,
  input  logic [1:0]  operand_b_select,
  input  logic        square,
  input  logic        scale,
  input  logic        multiply_low,
  input  logic        multiply_high,
  input  logic [2:0]  term_select,
  input  logic [2:0]  term_entry,
  input  logic        factor_select,
  input  logic        bypass_square,
  input  logic        bypass_term,
  input  logic        bypass_factor,
  input  logic        product_real_subtract,
  input  logic        product_imag_subtract,
  input  logic [2:0]  lead_select,
  input  logic [2:0]  lead_entry,
  input  logic        chain,
  input  logic        accumulate_subtract,
  input  logic        entry_write,
  input  logic [2:0]  entry_index,

  output logic [63:0] scale_output,
  output logic [63:0] result
);

  localparam logic [31:0] ONE  = 32'h3F80_0000;
  localparam logic [31:0] ZERO = 32'h0000_0000;

  logic [31:0] product [4];
  logic [31:0] product_sum [2];
  logic [31:0] accumulated [2];

  assign scale_output = {product[3], product[2]};
  assign result = {accumulated[1], accumulated[0]};

  // Accumulator register file

  logic [63:0] entry [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    hbf_en_reg #(.WIDTH(64)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (entry_write && entry_index == 3'(e)),
      .d       (result),
      .q       (entry[e])
    );
  end

  // Operand selection

  logic [63:0] operand_a;
  logic [63:0] operand_b;
  logic [63:0] term;
  logic [31:0] factor_value;

  always_comb begin
    case (operand_a_select)
      2'd0:    operand_a = port_a_data;
      2'd1:    operand_a = port_b_data;
      default: operand_a = scale_output;
    endcase
  end

  always_comb begin
    case (operand_b_select)
      2'd0:    operand_b = port_a_data;
      2'd1:    operand_b = port_b_data;
      default: operand_b = scale_output;
    endcase
  end

  always_comb begin
    case (term_select)
      3'd0:    term = entry[term_entry];
      3'd1:    term = result;
      3'd2:    term = port_a_data;
      3'd3:    term = port_b_data;
      3'd4:    term = scale_output;
      default: term = {ZERO, ONE};
    endcase
  end

  assign factor_value = factor_select ? root_output : factor;

  // Stage valid bits
  //   multiply_low and multiply_high come with the operand selects, a cycle before the
  //   multipliers. The first-term register loads with the real product adder's first stage.

  logic operand_low_valid;
  logic operand_high_valid;
  logic lead_load;
  logic product_low_valid;
  logic product_high_valid;
  logic sum_real_valid;
  logic low_clk;
  logic high_clk;
  logic lead_clk;

  always_ff @(posedge clk) begin
    operand_low_valid  <= multiply_low;
    operand_high_valid <= multiply_high;
    lead_load          <= product_low_valid;
  end

  hbf_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (multiply_low),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  hbf_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (multiply_high),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  hbf_clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (lead_load),
    .test_enable (scan_en),
    .gclk        (lead_clk)
  );

  // Operand registers
  //   mac:    x0 = ar*br, x1 = ai*bi, x2 = ai*br, x3 = ar*bi
  //   square: x0 = ar*ar, x1 = ai*ai
  //   scale:  x2 = tr*s,  x3 = ti*s

  logic [31:0] x0a;
  logic [31:0] x0b;
  logic [31:0] x1a;
  logic [31:0] x1b;
  logic [31:0] x2a;
  logic [31:0] x2b;
  logic [31:0] x3a;
  logic [31:0] x3b;

  always_ff @(posedge low_clk) begin
    x0a <= operand_a[31:0];
    x0b <= square ? operand_a[31:0] : operand_b[31:0];
    x1a <= operand_a[63:32];
    x1b <= square ? operand_a[63:32] : operand_b[63:32];
  end

  always_ff @(posedge high_clk) begin
    x2a <= scale ? term[31:0] : operand_a[63:32];
    x2b <= scale ? factor_value : operand_b[31:0];
    x3a <= scale ? term[63:32] : operand_a[31:0];
    x3b <= scale ? factor_value : operand_b[63:32];
  end

  // Multipliers, with one bypass on each input

  logic [31:0] m0a;
  logic [31:0] m0b;
  logic [31:0] m1a;
  logic [31:0] m1b;
  logic [31:0] m2a;
  logic [31:0] m2b;
  logic [31:0] m3a;
  logic [31:0] m3b;

  assign m0a = bypass_square ? product[2] : x0a;
  assign m0b = bypass_square ? product[2] : x0b;
  assign m1a = bypass_square ? product[3] : x1a;
  assign m1b = bypass_square ? product[3] : x1b;
  assign m2a = bypass_term ? accumulated[0] : x2a;
  assign m2b = bypass_factor ? root_output : x2b;
  assign m3a = bypass_term ? accumulated[1] : x3a;
  assign m3b = bypass_factor ? root_output : x3b;

  hbf_fp_mul u_mul0 (
    .clk     (clk),
    .scan_en (scan_en),
    .valid   (operand_low_valid),
    .a       (m0a),
    .b       (m0b),
    .y_valid (product_low_valid),
    .y       (product[0])
  );

  hbf_fp_mul u_mul1 (
    .clk     (clk),
    .scan_en (scan_en),
    .valid   (operand_low_valid),
    .a       (m1a),
    .b       (m1b),
    .y_valid (),
    .y       (product[1])
  );

  hbf_fp_mul u_mul2 (
    .clk     (clk),
    .scan_en (scan_en),
    .valid   (operand_high_valid),
    .a       (m2a),
    .b       (m2b),
    .y_valid (product_high_valid),
    .y       (product[2])
  );

  hbf_fp_mul u_mul3 (
    .clk     (clk),
    .scan_en (scan_en),
    .valid   (operand_high_valid),
    .a       (m3a),
    .b       (m3b),
    .y_valid (),
    .y       (product[3])
  );

  // Product sums
  // The imaginary part of cmul is formed as ai*br + ar*bi, the reverse of the
  // spec's order, which is the same because IEEE addition is commutative.

  hbf_fp_add u_add_real (
    .clk      (clk),
    .scan_en  (scan_en),
    .valid    (product_low_valid),
    .a        (product[0]),
    .b        (product[1]),
    .subtract (product_real_subtract),
    .y_valid  (sum_real_valid),
    .y        (product_sum[0])
  );

  hbf_fp_add u_add_imag (
    .clk      (clk),
    .scan_en  (scan_en),
    .valid    (product_high_valid),
    .a        (product[2]),
    .b        (product[3]),
    .subtract (product_imag_subtract),
    .y_valid  (),
    .y        (product_sum[1])
  );

  // First-term register

  logic [63:0] lead;
  logic [63:0] lead_next;

  always_comb begin
    case (lead_select)
      3'd0:    lead_next = entry[lead_entry];
      3'd1:    lead_next = result;
      3'd2:    lead_next = {ZERO, pivot};
      3'd3:    lead_next = {ZERO, ONE};
      3'd5:    lead_next = port_a_data;
      3'd6:    lead_next = port_b_data;
      default: lead_next = {ZERO, ZERO};
    endcase
  end

  always_ff @(posedge lead_clk)
    lead <= lead_next;

  // Accumulating adders

  logic [31:0] total_real;
  logic [31:0] total_imag;

  assign total_real = chain ? accumulated[0] : lead[31:0];
  assign total_imag = chain ? accumulated[1] : lead[63:32];

  // A square leaves the imaginary sum stale, and its imaginary result is never read.
  hbf_fp_add u_accumulate_real (
    .clk      (clk),
    .scan_en  (scan_en),
    .valid    (sum_real_valid),
    .a        (total_real),
    .b        (product_sum[0]),
    .subtract (accumulate_subtract),
    .y_valid  (),
    .y        (accumulated[0])
  );

  hbf_fp_add u_accumulate_imag (
    .clk      (clk),
    .scan_en  (scan_en),
    .valid    (sum_real_valid),
    .a        (total_imag),
    .b        (product_sum[1]),
    .subtract (accumulate_subtract),
    .y_valid  (),
    .y        (accumulated[1])
  );

endmodule
