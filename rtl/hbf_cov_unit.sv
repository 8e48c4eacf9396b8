// Covariance unit

module hbf_cov_unit #(
  parameter int LANES = hbf_pkg::LANES
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          frame_start,
  input  logic [7:0]                    frame_cycle,

  // register file read ports, two per lane
  output logic [2*LANES-1:0][4:0]       read_channel,
  input  logic [2*LANES-1:0][31:0]      read_data,

  // entries of the current sample
  output logic [LANES-1:0]              entry_valid,
  output logic [LANES-1:0][5:0]         entry_index,
  output logic [LANES-1:0][47:0]        entry_re,
  output logic [LANES-1:0][47:0]        entry_im,

  // subarray sums
  output logic                          sum_valid,
  output logic [2:0]                    sum_index,
  output logic [20:0]                   sum_re,
  output logic [20:0]                   sum_im,

  output logic                          slide_start
);

  localparam int F = hbf_pkg::frame_cycles(LANES);

  // frame window
  logic active;
  logic in_frame;

  assign in_frame = frame_start || active;

  always_ff @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else if (frame_start)
      active <= 1'b1;
    else if (frame_cycle == 8'(F - 1))
      active <= 1'b0;
  end

  // schedule rows
  logic [LANES-1:0][4:0] row_channel_a;
  logic [LANES-1:0][4:0] row_channel_b;
  logic [LANES-1:0]      row_first;
  logic [LANES-1:0]      row_subtract;
  logic [LANES-1:0]      row_emit;
  logic [LANES-1:0][5:0] row_entry;
  logic [LANES-1:0]      row_park;
  logic [LANES-1:0]      row_merge;
  logic                  row_sum_emit;
  logic                  row_slide_start;

  hbf_cov_schedule #(.LANES(LANES)) u_schedule (
    .frame_cycle,
    .channel_a   (row_channel_a),
    .channel_b   (row_channel_b),
    .first       (row_first),
    .subtract    (row_subtract),
    .emit        (row_emit),
    .entry       (row_entry),
    .park        (row_park),
    .merge       (row_merge),
    .sum_emit    (row_sum_emit),
    .slide_start (row_slide_start)
  );

  // register the row
  logic                  issue_valid;
  logic [LANES-1:0]      issue_first;
  logic [LANES-1:0]      issue_subtract;
  logic [LANES-1:0]      issue_emit;
  logic [LANES-1:0][5:0] issue_entry;
  logic [LANES-1:0]      issue_park;
  logic [LANES-1:0]      issue_merge;
  logic                  issue_sum_emit;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      slide_start <= 1'b0;
    end else begin
      issue_valid <= in_frame;
      slide_start <= in_frame && row_slide_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_channel[2*lane]   <= row_channel_a[lane];
      read_channel[2*lane+1] <= row_channel_b[lane];
    end
    issue_first    <= row_first;
    issue_subtract <= row_subtract;
    issue_emit     <= row_emit;
    issue_entry    <= row_entry;
    issue_park     <= row_park;
    issue_merge    <= row_merge;
    issue_sum_emit <= row_sum_emit;
  end

  // lanes
  logic [LANES-1:0][95:0] parked;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hbf_cov_lane #(
      .PARK  (LANES == 3 && lane < 2),
      .MERGE (LANES == 3 && lane > 0)
    ) u_lane (
      .clk,
      .rst,
      .scan_en,
      .valid       (issue_valid),
      .first       (issue_first[lane]),
      .subtract    (issue_subtract[lane]),
      .emit        (issue_emit[lane]),
      .entry       (issue_entry[lane]),
      .park        (issue_park[lane]),
      .merge       (issue_merge[lane]),
      .operand_a   (read_data[2*lane]),
      .operand_b   (read_data[2*lane+1]),
      .partner_sum (parked[lane == 0 ? 0 : lane - 1]),
      .parked_sum  (parked[lane]),
      .out_valid   (entry_valid[lane]),
      .out_entry   (entry_index[lane]),
      .out_re      (entry_re[lane]),
      .out_im      (entry_im[lane])
    );
  end

  // Subarray sums follow the operands of lane 0 on diagonal 0, which add
  // x[l] over the first sum and then x[i+24] and -x[i-1] for entry i.
  logic       accumulate_valid;
  logic       accumulate_first;
  logic       accumulate_subtract;
  logic       accumulate_emit;
  logic [2:0] accumulate_index;

  always_ff @(posedge clk) begin
    if (rst)
      accumulate_valid <= 1'b0;
    else
      accumulate_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    accumulate_first    <= issue_first[0];
    accumulate_subtract <= issue_subtract[0];
    accumulate_emit     <= issue_sum_emit;
    accumulate_index    <= issue_entry[0][2:0];
  end

  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [20:0] term_re;
  logic signed [20:0] term_im;
  logic signed [20:0] sum_acc_re;
  logic signed [20:0] sum_acc_im;

  assign operand_re = read_data[0][15:0];
  assign operand_im = read_data[0][31:16];
  assign term_re    = accumulate_subtract ? -21'(operand_re) : 21'(operand_re);
  assign term_im    = accumulate_subtract ? -21'(operand_im) : 21'(operand_im);

  always_ff @(posedge clk) begin
    sum_acc_re <= (accumulate_first ? 21'sd0 : sum_acc_re) + term_re;
    sum_acc_im <= (accumulate_first ? 21'sd0 : sum_acc_im) + term_im;
  end

  logic       hold_valid;
  logic [2:0] hold_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      sum_valid  <= 1'b0;
    end else begin
      hold_valid <= accumulate_valid && accumulate_emit;
      sum_valid  <= hold_valid;
    end
  end

  always_ff @(posedge clk)
    hold_index <= accumulate_index;

  // clock the sum outputs only for a finished sum
  logic sum_clk;

  hbf_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (hold_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_index <= hold_index;
    sum_re    <= sum_acc_re;
    sum_im    <= sum_acc_im;
  end

endmodule
