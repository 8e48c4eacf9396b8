// Signed integer to FP32 conversion

module hbf_fp_from_int #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             valid,
  input  logic [WIDTH-1:0] a,
  output logic             y_valid,
  output logic [31:0]      y
);

  localparam int COUNT_BITS = $clog2(WIDTH);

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

  // Take magnitude and count leading zeros

  logic             negative;
  logic [WIDTH-1:0] magnitude;
  logic [COUNT_BITS-1:0] leading_zeros;

  assign negative  = a[WIDTH-1];
  assign magnitude = negative ? -a : a;

  always_comb begin
    leading_zeros = COUNT_BITS'(WIDTH - 1);
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (magnitude[bit_index])
        leading_zeros = COUNT_BITS'(WIDTH - 1 - bit_index);
    end
  end

  logic                  s1_sign;
  logic                  s1_zero;
  logic [WIDTH-1:0]      s1_magnitude;
  logic [COUNT_BITS-1:0] s1_leading_zeros;

  always_ff @(posedge s1_clk) begin
    s1_sign          <= negative;
    s1_zero          <= a == '0;
    s1_magnitude     <= magnitude;
    s1_leading_zeros <= leading_zeros;
  end

  // Normalize and round

  logic [WIDTH-1:0]  normalized;
  logic [22:0]       fraction;
  logic signed [9:0] exponent;

  assign normalized = s1_magnitude << s1_leading_zeros;

  if (WIDTH > 24) begin : g_round
    localparam int DROP = WIDTH - 24;

    logic [WIDTH:0] rounded;
    logic           tie;

    assign rounded = {1'b0, normalized} + ((WIDTH + 1)'(1) << (DROP - 1));
    assign tie     = normalized[DROP-1:0] == (DROP'(1) << (DROP - 1));

    assign fraction = {rounded[WIDTH-2:DROP+1], rounded[DROP] && !tie};
    assign exponent = 10'sd127 + 10'(WIDTH - 1) - $signed(10'(s1_leading_zeros))
                      + $signed({9'd0, rounded[WIDTH]});
  end else begin : g_exact
    assign fraction = 23'(normalized[WIDTH-2:0]) << (24 - WIDTH);
    assign exponent = 10'sd127 + 10'(WIDTH - 1) - $signed(10'(s1_leading_zeros));
  end

  logic [31:0] result;

  hbf_fp_pack u_pack (
    .sign     (s1_sign),
    .exponent (exponent),
    .fraction (fraction),
    .nan      (1'b0),
    .inf      (1'b0),
    .zero     (s1_zero),
    .y        (result)
  );

  always_ff @(posedge y_clk) begin
    y <= result;
  end

endmodule
