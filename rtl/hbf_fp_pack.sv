// FP32 result packing

module hbf_fp_pack (
  input  logic              sign,
  input  logic signed [9:0] exponent,
  input  logic       [22:0] fraction,
  input  logic              nan,
  input  logic              inf,
  input  logic              zero,
  output logic       [31:0] y
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  logic underflow;
  logic overflow;

  assign underflow = exponent < 10'sd1;
  assign overflow  = exponent > 10'sd254;

  always_comb begin
    if (nan)
      y = CANONICAL_NAN;
    else if (inf || (overflow && !zero))
      y = {sign, 8'hFF, 23'd0};
    else if (zero || underflow)
      y = {sign, 31'd0};
    else
      y = {sign, exponent[7:0], fraction};
  end

endmodule
