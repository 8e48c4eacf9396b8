// FP32 adder

module hbf_fp_add (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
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

  // Classify operands

  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        zero_a;
  logic        zero_b;
  logic        special_a;
  logic        special_b;
  logic        nan_a;
  logic        nan_b;
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;

  assign sign_a      = a[31];
  assign sign_b      = b[31] ^ subtract;
  assign exponent_a  = a[30:23];
  assign exponent_b  = b[30:23];
  assign zero_a      = exponent_a == 8'd0;
  assign zero_b      = exponent_b == 8'd0;
  assign special_a   = exponent_a == 8'hFF;
  assign special_b   = exponent_b == 8'hFF;
  assign nan_a       = special_a && a[22:0] != 23'd0;
  assign nan_b       = special_b && b[22:0] != 23'd0;

  // Subnormal inputs count as zeros of their sign.
  assign magnitude_a = zero_a ? 31'd0 : a[30:0];
  assign magnitude_b = zero_b ? 31'd0 : b[30:0];

  // Order operands by magnitude
  logic       a_larger;
  logic       equal;
  logic [8:0] difference_ab;
  logic [8:0] difference_ba;

  assign a_larger      = magnitude_a >= magnitude_b;
  assign equal         = magnitude_a == magnitude_b;
  assign difference_ab = {1'b0, exponent_a} - {1'b0, exponent_b};
  assign difference_ba = {1'b0, exponent_b} - {1'b0, exponent_a};

  logic        large_sign;
  logic [7:0]  large_exponent;
  logic [23:0] large_significand;
  logic [23:0] small_significand;
  logic [7:0]  shift;
  logic [4:0]  shift_clamped;

  always_comb begin
    if (a_larger) begin
      large_sign        = sign_a;
      large_exponent    = exponent_a;
      large_significand = {!zero_a, a[22:0] & {23{!zero_a}}};
      small_significand = {!zero_b, b[22:0] & {23{!zero_b}}};
      shift             = zero_b ? 8'd31 : difference_ab[7:0];
    end else begin
      large_sign        = sign_b;
      large_exponent    = exponent_b;
      large_significand = {!zero_b, b[22:0] & {23{!zero_b}}};
      small_significand = {!zero_a, a[22:0] & {23{!zero_a}}};
      shift             = zero_a ? 8'd31 : difference_ba[7:0];
    end
  end

  assign shift_clamped = shift > 8'd31 ? 5'd31 : shift[4:0];

  // Align with guard, round and sticky bits below the significand. The sticky bit
  // is the OR of everything at or below its own position.
  logic [52:0] aligned_wide;
  logic [26:0] small_aligned;

  assign aligned_wide  = {small_significand, 29'd0} >> shift_clamped;
  assign small_aligned = {aligned_wide[52:27], aligned_wide[26] || aligned_wide[25:0] != 26'd0};

  logic        s1_effective_subtract;
  logic        s1_near;
  logic        s1_sign;
  logic [7:0]  s1_exponent;
  logic [26:0] s1_large;
  logic [26:0] s1_small;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero;
  logic        s1_zero_sign;

  always_ff @(posedge s1_clk) begin
    s1_effective_subtract <= sign_a ^ sign_b;
    s1_near               <= shift_clamped <= 5'd1;
    s1_sign               <= large_sign;
    s1_exponent           <= large_exponent;
    s1_large              <= {large_significand, 3'd0};
    s1_small              <= small_aligned;
    s1_nan                <= nan_a || nan_b || (special_a && special_b && (sign_a ^ sign_b));
    s1_inf                <= special_a || special_b;
    s1_inf_sign           <= special_a ? sign_a : sign_b;
    s1_zero               <= equal && ((sign_a ^ sign_b) || magnitude_a == 31'd0);
    s1_zero_sign          <= sign_a && sign_b;
  end

  // Add and round at three positions

  logic [27:0] sum;
  logic [28:0] rounded_1;
  logic [28:0] rounded_2;
  logic [28:0] rounded_3;

  assign sum       = s1_effective_subtract ? {1'b0, s1_large} - {1'b0, s1_small}
                                           : {1'b0, s1_large} + {1'b0, s1_small};
  assign rounded_1 = {1'b0, sum} + 29'd2;
  assign rounded_2 = {1'b0, sum} + 29'd4;
  assign rounded_3 = {1'b0, sum} + 29'd8;

  logic       [22:0] fraction_rounded;
  logic signed [9:0] exponent_rounded;
  logic signed [9:0] exponent_large;

  assign exponent_large = $signed({2'b00, s1_exponent});

  // A sum that rounds up into the next binade gives the same result at the higher position.
  always_comb begin
    if (rounded_2[27]) begin
      fraction_rounded = {rounded_3[26:5], rounded_3[4] && sum[3:0] != 4'b1000};
      exponent_rounded = exponent_large + 10'sd1 + $signed({9'd0, rounded_3[28]});
    end else if (rounded_1[26]) begin
      fraction_rounded = {rounded_2[25:4], rounded_2[3] && sum[2:0] != 3'b100};
      exponent_rounded = exponent_large;
    end else begin
      fraction_rounded = {rounded_1[24:3], rounded_1[2] && sum[1:0] != 2'b10};
      exponent_rounded = exponent_large - 10'sd1;
    end
  end

  // Operands within one binade of each other subtract exactly, so the
  // cancelled difference needs a shift but no rounding.
  logic [25:0] difference;
  logic [4:0]  leading_zeros;
  logic [25:0] normalized;
  logic        exact;

  assign difference = sum[25:0];
  assign exact      = s1_near && s1_effective_subtract && sum[27:26] == 2'b00;

  always_comb begin
    leading_zeros = 5'd25;
    for (int bit_index = 0; bit_index <= 25; bit_index++) begin
      if (difference[bit_index])
        leading_zeros = 5'(25 - bit_index);
    end
  end

  assign normalized = difference << leading_zeros;

  logic       [22:0] fraction;
  logic signed [9:0] exponent;

  always_comb begin
    if (exact) begin
      fraction = normalized[24:2];
      exponent = exponent_large - 10'sd1 - $signed({5'd0, leading_zeros});
    end else begin
      fraction = fraction_rounded;
      exponent = exponent_rounded;
    end
  end

  logic        nan;
  logic        inf;
  logic        zero;
  logic        sign;
  logic [31:0] result;

  assign nan  = s1_nan;
  assign inf  = s1_inf && !s1_nan;
  assign zero = s1_zero && !s1_inf && !s1_nan;
  assign sign = s1_inf ? s1_inf_sign : (s1_zero ? s1_zero_sign : s1_sign);

  hbf_fp_pack u_pack (
    .sign     (sign),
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
