// FP32 reciprocal square root and reciprocal

module hbf_fp_rsqrt (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        start,
  input  logic        recip,
  input  logic [31:0] x,
  output logic        done,
  output logic [31:0] y
);

  localparam int LATENCY = 10;

  // Clock each stage only in the cycle in which it takes valid data. Stage k loads
  // when load[k-1] is set, and the last stage is the output register.
  logic [LATENCY-1:1] stage_valid;
  logic [LATENCY-1:0] load;
  logic [LATENCY:1]   stage_clk;

  assign load = {stage_valid, start};

  always_ff @(posedge clk) begin
    stage_valid <= load[LATENCY-2:0];
    done        <= stage_valid[LATENCY-1];
  end

  for (genvar k = 1; k <= LATENCY; k++) begin : g_stage_gate
    hbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k-1]),
      .test_enable (scan_en),
      .gclk        (stage_clk[k])
    );
  end

  // Classify and look up the segment

  logic       sign;
  logic [7:0] biased;
  logic       zero;
  logic       special;
  logic       nan;
  logic       odd;

  assign sign    = x[31];
  assign biased  = x[30:23];
  assign zero    = biased == 8'd0;
  assign special = biased == 8'hFF;
  assign nan     = special && x[22:0] != 23'd0;

  // An even biased exponent is an odd unbiased one.
  assign odd = !recip && !biased[0];

  logic [17:0] c0;
  logic [10:0] c1;

  hbf_fp_seed_table u_table (
    .recip (recip),
    .index ({odd, x[22:17]}),
    .c0    (c0),
    .c1    (c1)
  );

  // Set the result exponent for q in [2^29, 2^30)
  logic signed [9:0] exponent;

  assign exponent = recip ? 10'sd253 - $signed({2'b00, biased})
                          : $signed(10'((10'd379 + 10'(odd) - {2'b00, biased}) >> 1));

  // Carry flags down the pipe
  typedef struct packed {
    logic              sign;
    logic              nan;
    logic              inf;
    logic              zero;
    logic signed [9:0] exponent;
  } track_t;

  track_t track_in;

  always_comb begin
    track_in.sign     = recip && sign;
    track_in.nan      = nan || (!recip && sign && !zero);
    track_in.inf      = zero;
    track_in.zero     = special && !nan;
    track_in.exponent = exponent;
  end

  track_t      s1_track;
  logic        s1_recip;
  logic        s1_odd;
  logic [22:0] s1_fraction;
  logic [17:0] s1_c0;
  logic [10:0] s1_c1;

  always_ff @(posedge stage_clk[1]) begin
    s1_track    <= track_in;
    s1_recip    <= recip;
    s1_odd      <= odd;
    s1_fraction <= x[22:0];
    s1_c0       <= c0;
    s1_c1       <= c1;
  end

  // Interpolate the seed

  // Add 1023 before the shift so that one carry chain gives C0 - ((C1 * t) >> 10).
  logic [27:0] seed_scaled;

  assign seed_scaled = {s1_c0, 10'd0} + 28'd1023 - s1_c1 * s1_fraction[16:7];

  track_t      s2_track;
  logic        s2_recip;
  logic [24:0] s2_operand;
  logic [17:0] s2_seed;

  always_ff @(posedge stage_clk[2]) begin
    s2_track   <= s1_track;
    s2_recip   <= s1_recip;
    s2_operand <= s1_odd ? {1'b1, s1_fraction, 1'b0} : {1'b0, 1'b1, s1_fraction};
    s2_seed    <= seed_scaled[27:10];
  end

  // Form u * y0 in two halves

  track_t      s3_track;
  logic        s3_recip;
  logic [17:0] s3_seed;
  logic [33:0] s3_low;
  logic [33:0] s3_high;

  always_ff @(posedge stage_clk[3]) begin
    s3_track <= s2_track;
    s3_recip <= s2_recip;
    s3_seed  <= s2_seed;
    s3_low   <= s2_operand * s2_seed[8:0];
    s3_high  <= s2_operand * s2_seed[17:9];
  end

  // Finish g and the recip correction

  logic [42:0] first_product;
  logic [27:0] recip_negated;

  assign first_product = {9'd0, s3_low} + {s3_high, 9'd0};

  // The recip correction k - 2^30 lies within 18 signed bits for every input,
  // so only the low bits of D are formed.
  assign recip_negated = 28'd1023 - s3_low[27:0] - {s3_high[18:0], 9'd0};

  track_t      s4_track;
  logic        s4_recip;
  logic [17:0] s4_seed;
  logic [31:0] s4_g;
  logic [17:0] s4_recip_correction;

  always_ff @(posedge stage_clk[4]) begin
    s4_track            <= s3_track;
    s4_recip            <= s3_recip;
    s4_seed             <= s3_seed;
    s4_g                <= first_product[41:10];
    s4_recip_correction <= recip_negated[27:10];
  end

  // Form the low bits of g * y0
  //
  // r = 2^29 - ((g * h) >> 30) lies within 17 signed bits for every input, so
  // only the low 35 bits of g * y0 are formed and r is taken modulo 2^17.

  logic [40:0] second_low;
  logic [40:0] second_high;

  assign second_low  = s4_g * s4_seed[8:0];
  assign second_high = s4_g * s4_seed[17:9];

  track_t      s5_track;
  logic        s5_recip;
  logic [17:0] s5_seed;
  logic [17:0] s5_recip_correction;
  logic [34:0] s5_low;
  logic [25:0] s5_high;

  always_ff @(posedge stage_clk[5]) begin
    s5_track            <= s4_track;
    s5_recip            <= s4_recip;
    s5_seed             <= s4_seed;
    s5_recip_correction <= s4_recip_correction;
    s5_low              <= second_low[34:0];
    s5_high             <= second_high[25:0];
  end

  // Derive the rsqrt correction

  logic [34:0] rsqrt_negated;
  logic [17:0] correction;

  assign rsqrt_negated = 35'h3FFFF - s5_low - {s5_high, 9'd0};
  assign correction    = s5_recip ? s5_recip_correction
                                  : {rsqrt_negated[34], rsqrt_negated[34:18]};

  track_t      s6_track;
  logic        s6_recip;
  logic [17:0] s6_seed;
  logic [17:0] s6_correction;

  always_ff @(posedge stage_clk[6]) begin
    s6_track      <= s5_track;
    s6_recip      <= s5_recip;
    s6_seed       <= s5_seed;
    s6_correction <= correction;
  end

  // Form y0 * correction in two halves

  track_t             s7_track;
  logic               s7_recip;
  logic        [17:0] s7_seed;
  logic        [26:0] s7_low;
  logic signed [27:0] s7_high;

  always_ff @(posedge stage_clk[7]) begin
    s7_track <= s6_track;
    s7_recip <= s6_recip;
    s7_seed  <= s6_seed;
    s7_low   <= s6_seed * s6_correction[8:0];
    s7_high  <= $signed({1'b0, s6_seed}) * $signed(s6_correction[17:9]);
  end

  // Form q

  logic signed [48:0] scaled;
  logic        [30:0] quotient;

  assign scaled   = $signed({1'b0, s7_seed, 30'd0}) + $signed({22'd0, s7_low})
                    + (49'(s7_high) <<< 9);
  assign quotient = s7_recip ? scaled[47:17] : {scaled[47:18], 1'b0};

  track_t      s8_track;
  logic [30:0] s8_quotient;

  always_ff @(posedge stage_clk[8]) begin
    s8_track    <= s7_track;
    s8_quotient <= quotient;
  end

  // Round q to 24 bits

  logic [30:0] rounded;
  logic        tie;

  assign rounded = s8_quotient + 31'd32;
  assign tie     = s8_quotient[5:0] == 6'b100000;

  track_t            s9_track;
  logic signed [9:0] s9_exponent;
  logic       [22:0] s9_fraction;

  always_ff @(posedge stage_clk[9]) begin
    s9_track    <= s8_track;
    s9_exponent <= s8_track.exponent + $signed({9'd0, rounded[30]});
    s9_fraction <= {rounded[28:7], rounded[6] && !tie};
  end

  // Pack the result

  logic [31:0] result;

  hbf_fp_pack u_pack (
    .sign     (s9_track.sign),
    .exponent (s9_exponent),
    .fraction (s9_fraction),
    .nan      (s9_track.nan),
    .inf      (s9_track.inf),
    .zero     (s9_track.zero),
    .y        (result)
  );

  always_ff @(posedge stage_clk[10])
    y <= result;

endmodule
