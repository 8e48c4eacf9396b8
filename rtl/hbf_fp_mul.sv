// FP32 multiplier

module hbf_fp_mul (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        y_valid,
  output logic [31:0] y
);

  // Clock each stage only when it takes valid data
  logic s1_valid;
  logic s1_clk;
  logic y_clk;

  always_ff @(posedge clk) begin
    s1_valid <= valid;
    y_valid  <= s1_valid;
  end

  hbf_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gclk        (s1_clk)
  );

  hbf_clock_gate u_y_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gclk        (y_clk)
  );

  // Classify operands and form half products

  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic        zero_a;
  logic        zero_b;
  logic        special_a;
  logic        special_b;
  logic        nan_a;
  logic        nan_b;

  assign exponent_a    = a[30:23];
  assign exponent_b    = b[30:23];
  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22:0]};
  assign zero_a        = exponent_a == 8'd0;
  assign zero_b        = exponent_b == 8'd0;
  assign special_a     = exponent_a == 8'hFF;
  assign special_b     = exponent_b == 8'hFF;
  assign nan_a         = special_a && a[22:0] != 23'd0;
  assign nan_b         = special_b && b[22:0] != 23'd0;

  logic              s1_sign;
  logic              s1_nan;
  logic              s1_inf;
  logic              s1_zero;
  logic signed [9:0] s1_exponent;
  logic       [35:0] s1_product_low;
  logic       [35:0] s1_product_high;

  always_ff @(posedge s1_clk) begin
    s1_sign         <= a[31] ^ b[31];
    s1_nan          <= nan_a || nan_b || (special_a && zero_b) || (zero_a && special_b);
    s1_inf          <= special_a || special_b;
    s1_zero         <= zero_a || zero_b;
    s1_exponent     <= $signed({2'b00, exponent_a}) + $signed({2'b00, exponent_b}) - 10'sd127;
    s1_product_low  <= significand_a * significand_b[11:0];
    s1_product_high <= significand_a * significand_b[23:12];
  end

  // Sum the halves and round twice

  logic [47:0] product;
  logic [48:0] rounded_high;
  logic [47:0] rounded_low;
  logic        tie_high;
  logic        tie_low;
  logic        use_high;

  assign product      = {12'd0, s1_product_low} + {s1_product_high, 12'd0};
  assign rounded_high = {1'b0, product} + 49'h80_0000;
  assign rounded_low  = product + 48'h40_0000;
  assign tie_high     = product[23:0] == 24'h80_0000;
  assign tie_low      = product[22:0] == 23'h40_0000;

  // Round for a product in [1, 2) and in [2, 4). A product that rounds up into
  // [2, 4) at the low position gives the same result at the high one.
  assign use_high = rounded_low[47];

  logic       [22:0] fraction;
  logic signed [9:0] exponent;

  always_comb begin
    if (use_high) begin
      fraction = {rounded_high[46:25], rounded_high[24] && !tie_high};
      exponent = s1_exponent + 10'sd1 + $signed({9'd0, rounded_high[48]});
    end else begin
      fraction = {rounded_low[45:24], rounded_low[23] && !tie_low};
      exponent = s1_exponent;
    end
  end

  logic        nan;
  logic        inf;
  logic        zero;
  logic [31:0] result;

  // An infinity times zero is already in s1_nan.
  assign nan  = s1_nan;
  assign inf  = s1_inf && !s1_nan;
  assign zero = s1_zero && !s1_nan && !s1_inf;

  hbf_fp_pack u_pack (
    .sign     (s1_sign),
    .exponent (exponent),
    .fraction (fraction),
    .nan      (nan),
    .inf      (inf),
    .zero     (zero),
    .y        (result)
  );

  always_ff @(posedge y_clk) begin
    y <= result;
  end

endmodule
